# Bad ECO edits: a spare with one input left on its tie

proc eco_apply {} {
  eco_gate spare_g0_oai21 {A1 spare_g0_lo B spare_g0_lo} eco_check_output
}

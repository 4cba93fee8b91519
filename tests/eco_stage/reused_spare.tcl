# Bad ECO edits: one spare wired twice

proc eco_apply {} {
  eco_gate spare_g0_nand2_0 {A spare_g0_hi B spare_g0_hi} eco_check_first
  eco_gate spare_g0_nand2_0 {A spare_g0_lo B spare_g0_hi} eco_check_second
}

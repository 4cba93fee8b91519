# Bad ECO edits: a spare with one input left on its tie

set eco_endpoint_nets {_24852_}

proc eco_apply {} {
  eco_gate spare_g0_oai21 {A1 net1597 B _11383_} eco_check_output
}

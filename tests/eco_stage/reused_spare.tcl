# Bad ECO edits: one spare wired twice

set eco_endpoint_nets {_24852_}

proc eco_apply {} {
  eco_gate spare_g0_nand2_0 {A net1597 B _11383_} eco_check_first
  eco_gate spare_g0_nand2_0 {A net1597 B _11354_} eco_check_second
}

# Test ECO edits: spare gates wired among themselves

# Three gates of spare group 0 take their inputs from the group's own tie
# nets and from each other, and the last output drives nothing, so no net of
# the design changes. Every name here is made by the spare stage, so it holds
# across rebuilds of the netlist.

proc eco_apply {} {
  # chain a NAND, an inverter and a NOR
  eco_gate spare_g0_nand2_1 {A spare_g0_hi B spare_g0_hi} eco_test_low
  eco_gate spare_g0_inv_1 {A eco_test_low} eco_test_high
  eco_gate spare_g0_nor2_1 {A eco_test_high B spare_g0_lo} eco_test_out
}

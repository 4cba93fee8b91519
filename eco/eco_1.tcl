# ECO 1 edits on release 1.1's routed top

# Every edit names the cells and nets of release 1.1's final netlist, and
# uses spare group 0, which stands beside the APB registers.

# D inputs of the registers whose next state changes: apb_pslverr,
# shadow_shift[0] to [3], apb_prdata[0] and [1]
set eco_endpoint_nets {_24852_ _11580_ _11582_ _11584_ _11586_ _11408_ _11416_}

proc eco_apply {} {
  # Flag a write above 8 to SHIFT: pwrite, the full SHIFT decode and the
  # comparison of the whole write data with 8.
  # net1597    apb_pwrite, buffered
  # _11354_    address is not SHIFT
  # _11383_    apb_pwdata > 8
  # _11388_    error of the access decision, with the SHIFT refusal in it

  # End a clamped write without pslverr: error and not (pwrite, SHIFT, above 8).
  eco_gate spare_g0_nand2_0 {A net1597 B _11383_} eco_1_write_over_n
  eco_gate spare_g0_oai21 {A1 eco_1_write_over_n A2 _11354_ B _11388_} eco_1_error_n
  eco_gate spare_g0_inv_0 {A eco_1_error_n} eco_1_error
  eco_connect _43123_ A1 eco_1_error

  # Clamp the written value to 8: clear bits 2 to 0 and set bit 3 when above 8.
  # Bits 2 to 0 take rst_n and not above 8 in place of rst_n (net2925) in
  # their load term, and bit 3 takes pwdata[3] or above 8 (net1583 is pwdata[3]).
  eco_gate spare_g0_nor2_0 {A net2217 B _11383_} eco_1_shift_low_enable
  eco_connect _30512_ A3 eco_1_shift_low_enable
  eco_connect _30514_ A3 eco_1_shift_low_enable
  eco_connect _30516_ A3 eco_1_shift_low_enable
  eco_gate spare_g0_ao22 {A1 net1583 A2 spare_g0_hi B1 _11383_ B2 spare_g0_hi} eco_1_shift_3
  eco_connect _30518_ A2 eco_1_shift_3

  # ID revision 2: clear read bit 0 and set read bit 1 at the ID address.
  # _11362_   address is not ID, an input of the AND that gives read bit 0 low
  # _11414_   read bit 1 low, before its inverter _30347_, which the new gate replaces
  eco_connect _30337_ E spare_g0_hi
  eco_disconnect _30347_ Y
  eco_gate spare_g0_nand2_1 {A _11414_ B _11362_} _11415_
}

# Slice power grid

source [file join [file dirname [info script]] setup.tcl]
load_stage 1_floorplan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 follow the rows. Straps on M5 and M6 cross the whole slice, over the
# banks as well, and the M6 straps are the pins on which the top's grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The rows beside a register file start at its halo, where the nearest M5
# strap of one net can lie 5 um away, and a clock buffer at a row's end then
# dropped 1.06% on VSS. Give each side of every register file its own M5
# pair just inside the rows.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $regfile_master} continue
  set box [$inst getBBox]
  set right [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo + 0.3}]
  set left [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo - 0.3 - 0.312}]
  foreach start [list $left $right] {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $start -number_of_straps 1
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# A register file draws 1.2 mW through its M4 bars, and with only the core's one M5
# strap over it the drop at its centre was 1.7%. Each gets M5 straps of its own at
# a fifth of the core pitch, joined to the core's M6 straps above. The grid has no
# halo, because a halo cuts the core straps beside the macro and leaves the rows
# there fed from one side.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells $regfile_master -halo {0 0 0 0}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

# memories: their M4 supply bars join the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2 2 2 2} -default
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# Drop the supply vias that land on a macro's M4 bar within 48 nm of one of its
# signal pins in line with it. The bar ends 24 nm from the pin row, and a strap
# crossing that end gave a via whose M4 pad stood 32 nm from the router's wire
# on the pin, against the deck's 40 nm end-to-end rule (M4.S.2), which the
# technology LEF does not carry. Every bar keeps the other vias along it.
set pin_gap [ord::microns_to_dbu 0.048]
set pin_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend pin_boxes [list [expr {[$box xMin] - $pin_gap}] [$box yMin] [expr {[$box xMax] + $pin_gap}] [$box yMax]]
  }
}
set dropped 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      foreach shape [$sbox getViaBoxes] {
        if {[[$shape getTechLayer] getName] ne "M4"} continue
        foreach pin $pin_boxes {
          lassign $pin x0 y0 x1 y1
          if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
            odb::dbSBox_destroy $sbox
            incr dropped
            break
          }
        }
        break
      }
    }
  }
}
puts "pdn: $dropped supply vias beside macro pins dropped"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn

# Top power grid

source [file join [file dirname [info script]] setup.tcl]

load_stage 1_floorplan

set block [ord::get_db_block]
proc microns {value} { ord::dbu_to_microns $value }

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Start the wide M7 straps east of the frame bus, so that no supply shape or
# via lands on its tracks.
set bus_east 0.0
foreach bterm [$block getBTerms] {
  if {[string match fbus_* [$bterm getName]]} {
    set bus_east [expr {max($bus_east, [microns [[$bterm getBBox] xMax]])}]
  }
}
set m7_offset [expr {$bus_east + $m7_pitch / 2}]
puts "grid: frame bus ends at x $bus_east um, M7 straps start at $m7_offset um"

# Under the bus, narrow M7 straps run along the tracks that the bus leaves
# free between its bits, VDD and VSS in turn on every bus_strap_step-th of
# them, and 0 leaves them out. Without them the cells under the bus, in the
# strips and at the west end of the spine, draw their supply along 70 um of M6
# and drop up to 48% of the supply. Use every fourth free track: with every
# second one, 16 stretches of the bus found no free track near their own,
# detoured east of the bus and broke the slew limit.
set first_bit [[$block findBTerm "fbus_in\[0\]"] getBBox]
set first_bit_x [microns [expr {([$first_bit xMin] + [$first_bit xMax]) / 2}]]
set track_pitch [microns [[[ord::get_db_tech] findLayer $bus_layer] getPitch]]
set bit_pitch [expr {$bus_pitch_tracks * $track_pitch}]
set bus_bits [llength [get_ports fbus_in*]]
set bus_strap_offset [expr {$first_bit_x + $track_pitch - $bus_strap_width / 2}]
if {$bus_strap_step > 0} {
  set bus_strap_pitch [expr {$bus_strap_step * $bit_pitch}]
  set bus_strap_pairs [expr {$bus_bits / (2 * $bus_strap_step)}]
  puts [format "grid: %d pairs of %.3f um straps on %s between the bus bits from x %.3f um" $bus_strap_pairs $bus_strap_width $bus_layer $bus_strap_offset]
}

# core grid up to the M9 pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_top_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] -pitch $m5_pitch -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset $m7_offset
if {$bus_strap_step > 0} {
  add_pdn_stripe -grid core -layer $bus_layer -width $bus_strap_width -spacing [expr {$bus_strap_pitch - $bus_strap_width}] -pitch [expr {2 * $bus_strap_pitch}] \
    -offset $bus_strap_offset -number_of_straps $bus_strap_pairs

  # Outside the slices the strips and the spine's west end take a second set
  # halfway between, starting with VSS, so that each strap keeps the net of
  # the strap on its track over the slices.
  add_pdn_stripe -grid core -layer $bus_layer -width $bus_strap_width -spacing [expr {$bus_strap_pitch - $bus_strap_width}] -pitch [expr {2 * $bus_strap_pitch}] \
    -offset [expr {$bus_strap_offset + $bus_strap_pitch / 2}] -number_of_straps $bus_strap_pairs -starts_with GROUND
}
add_pdn_stripe -grid core -layer M8 -width $upper_width -spacing [expr {$upper_pitch / 2 - $upper_width}] -pitch $upper_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $upper_width -spacing [expr {$upper_pitch / 2 - $upper_width}] -pitch $upper_pitch -offset [expr {$upper_pitch / 4}]

# Space the cuts above M6, because the default via arrays break the cut
# spacing rules of V6 to V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Land M7 straps on the slices' M6 pins. Under the frame bus they start east
# of it, elsewhere at the slice's own edge.
set under_bus {}
set clear {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  if {[microns [[$inst getBBox] xMin]] < $bus_east} {
    lappend under_bus [$inst getName]
    set slice_x [microns [[$inst getBBox] xMin]]
  } else {
    lappend clear [$inst getName]
  }
}
define_pdn_grid -name slices_under_bus -macro -instances $under_bus -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid slices_under_bus -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset [expr {$m7_offset - $slice_x}]
if {$bus_strap_step > 0} {
  add_pdn_stripe -grid slices_under_bus -layer $bus_layer -width $bus_strap_width -spacing [expr {$bus_strap_pitch - $bus_strap_width}] -pitch [expr {2 * $bus_strap_pitch}] \
    -offset [expr {$bus_strap_offset - $slice_x}] -number_of_straps $bus_strap_pairs
}
define_pdn_grid -name slices -macro -instances $clear -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid slices -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
foreach grid {slices_under_bus slices} {
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch 0.078
}
puts "grid: slices under the bus $under_bus, others $clear"

# Trackers: M5 straps land on their M4 pins. The halo keeps the core's straps
# off their sides only, because a halo above and below them cut the core's M5
# straps short of the last row under each tracker, and a clock buffer there drew
# its supply along 20 um of rail (3.1% of VDD at sign-off).
define_pdn_grid -name trackers -macro -cells $tracker_master -voltage_domains CORE \
  -halo [list $macro_halo 0 $macro_halo 0]
add_pdn_stripe -grid trackers -layer M5 -width $m5_width -spacing [expr {$lower_pitch / 2 - $m5_width}] -pitch $lower_pitch -offset [expr {$lower_pitch / 4}]
add_pdn_connect -grid trackers -layers {M4 M5}
add_pdn_connect -grid trackers -layers {M5 M6}

pdngen

# The grid trims each narrow strap to its last via and leaves the V7 cut 9 nm
# from the strap's end, short of the 11 nm of M7 that the rule asks for.
# Extend both ends by 20 nm, inside the die.
if {$bus_strap_step > 0} {
  set strap_layer [[ord::get_db_tech] findLayer $bus_layer]
  set strap_dbu [ord::microns_to_dbu $bus_strap_width]
  set reach [ord::microns_to_dbu 0.02]
  set die [$block getDieArea]
  set extended 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $strap_layer || [$box getDX] != $strap_dbu} continue
        set bottom [expr {max([$box yMin] - $reach, [$die yMin])}]
        set top [expr {min([$box yMax] + $reach, [$die yMax])}]
        odb::dbSBox_create $swire $strap_layer [$box xMin] $bottom [$box xMax] $top STRIPE
        odb::dbSBox_destroy $box
        incr extended
      }
    }
  }
  puts "grid: extended $extended narrow straps past their end vias"
}

# check each supply net
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_pdn

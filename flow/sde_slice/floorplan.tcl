# Slice floorplan

source [file join [file dirname [info script]] setup.tcl]

# netlist and libraries
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

# macro sizes
set bank [[ord::get_db] findMaster $bank_master]
set bank_width [microns [$bank getWidth]]
set bank_height [microns [$bank getHeight]]
set regfile [[ord::get_db] findMaster $regfile_master]
set regfile_width [microns [$regfile getWidth]]
set site [[[ord::get_db] findMaster $tap_master] getSite]
set site_width [microns [$site getWidth]]

# Each half holds two rows of four facing pairs. A pair is one bank mirrored beside one
# upright, with their pin edges facing across one channel, and pairs stand back to back,
# across the centre line too.
set pair_width [expr {2 * $bank_width + $bank_channel}]
set core_width $slice_width
set core_height $slice_height
if {$core_width < 8 * $pair_width} {
  error [format "floorplan: eight bank pairs need %.3f um, the fixed outline is %.3f um wide" [expr {8 * $pair_width}] $core_width]
}

# cell area after the scan swap, and the layout's growth by taps, tree and repair
proc area {master} { expr {[microns [$master getWidth]] * [microns [$master getHeight]]} }
set cell_area 0.0
set scan_growth 0.0
set flops 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [area $master]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_growth [expr {$scan_growth + [area $scan_master] - [area $master]}]
    incr flops
  }
}
set final_area [expr {($cell_area + $scan_growth) * $layout_growth}]

# Cross-check the fixed outline against the netlist. The routed cells are expected to
# fill the target share of the core less the macros, and a netlist that would move
# that share by more than the tolerance stops here instead of moving the outline.
set utilization [expr {$final_area / ($core_width * $core_height - $macro_area)}]
puts [format "floorplan: %d flops, cells %.0f um2, expected routed %.0f um2, macros %.0f um2" $flops $cell_area $final_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, expected utilization %.2f%% (target %.1f%%)" $core_width $core_height [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  error [format "floorplan: expected utilization %.2f%% leaves %.1f%% by more than %.1f points" [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
}

initialize_floorplan -die_area [list 0 0 $core_width $core_height] -core_area [list 0 0 $core_width $core_height] -site [$site getName]
source $platform/openRoad/make_tracks.tcl

# Bank rows sit along the north edge. A macro's origin is kept on the M4 pitch so that its
# pins fall on tracks.
set track 0.048
set upper_row_y [expr {floor(($core_height - $bank_height) / $track) * $track}]

# The rows stand a small gap apart, because a bank's lowest pin lies 0.048 um above its edge
# and its wire would come too near the supply bar and obstruction at the top of the bank
# below.
set lower_row_y [expr {$upper_row_y - $bank_height - $bank_row_gap}]

# Banks: angles 0 and 1 belong to pipe 0 in the west half, angles 2 and 3 to pipe 1 in the
# east half. Within a half, set 0 takes the upper row and set 1 the lower one, and a pair
# holds the two angles of one pixel.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  set name [$inst getName]
  if {![regexp {u_set\\?\[(\d+)\\?\].*u_bank\\?\[(\d+)\\?\]} $name -> set_index bank_index]} {
    error "floorplan: bank $name does not name its set and bank"
  }
  lappend banks [list $set_index $bank_index $inst]
}
if {[llength $banks] != 32} {
  error "floorplan: found [llength $banks] banks, not 32"
}
foreach entry $banks {
  lassign $entry set_index bank_index inst
  set pixel [expr {$bank_index / 4}]
  set angle [expr {$bank_index % 4}]
  set half [expr {$angle / 2}]
  set pair_x [expr {($half * 4 + $pixel) * $pair_width}]
  set y [expr {$set_index == 0 ? $upper_row_y : $lower_row_y}]
  if {$angle % 2 == 0} {
    set x $pair_x
    set orientation MY
  } else {
    set x [expr {$pair_x + $bank_width + $bank_channel}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Accumulators stand either side of the centre line, with their pins facing it, clear of the
# pin span in the east quarter. They are lifted off the south edge to leave a corridor for the
# links of pipe 0, which run east beneath them to the pins.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $regfile_master} continue
  set name [$inst getName]
  if {![regexp {u_pipe\\?\[(\d+)\\?\]} $name -> pipe]} {
    error "floorplan: accumulator $name does not name its pipe"
  }
  set centre_x [expr {$core_width * ($pipe == 0 ? 0.375 : 0.625)}]
  set x [expr {floor(($centre_x - $regfile_width / 2) / $site_width) * $site_width}]
  set orientation [expr {$pipe == 0 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $accumulator_lift] -orientation $orientation -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Every pin is on the south edge, in its east quarter, so that one pin set serves all four
# copies of the slice.
place_slice_pins

# taps and row cuts around the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# scan flops in place of plain ones
source [file join [file dirname [info script]] .. common scan_swap.tcl]

save_stage 1_floorplan

# Top floorplan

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

set db [ord::get_db]
set block [ord::get_db_block]
proc microns {value} { ord::dbu_to_microns $value }
proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# view sizes
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set slice [$db findMaster $slice_master]
set slice_width [microns [$slice getWidth]]
set slice_height [microns [$slice getHeight]]
set tracker [$db findMaster $tracker_master]
set tracker_width [microns [$tracker getWidth]]
set tracker_height [microns [$tracker getHeight]]
puts "floorplan: slice $slice_width x $slice_height um, tracker $tracker_width x $tracker_height um"

# Stack the south strip, the south slices, the spine, the north slices and the
# north strip. Across, the two slice columns and their channel are followed by
# the tracker column, which holds three trackers and two channels.
set strip [snap $strip_height $row_height]
set spine [snap $spine_height $row_height]
set column_width [expr {3 * $tracker_width + $tracker_channel + $east_channel}]
set needed_width [snap [expr {2 * $slice_width + $slice_channel + $column_gap + $column_width}] $site_width]
set needed_height [snap [expr {2 * $strip + 2 * $slice_height + $spine}] $row_height]
puts [format "floorplan: die %.3f x %.3f um, strips %.2f um, spine %.2f um, column %.2f um" $die_width $die_height $strip $spine $column_width]

# Check the fixed die against the views, which must fill it as they did at the freeze.
if {abs($needed_width - $die_width) > 1e-3 || abs($needed_height - $die_height) > 1e-3} {
  error [format "floorplan: the slices and trackers need %.3f x %.3f um, the fixed die is %.3f x %.3f um" $needed_width $needed_height $die_width $die_height]
}

initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# slice positions
set south_y $strip
set spine_y0 [expr {$south_y + $slice_height}]
set spine_y1 [expr {$spine_y0 + $spine}]
set north_y $spine_y1
set north_top [expr {$north_y + $slice_height}]
set spine_centre [expr {($spine_y0 + $spine_y1) / 2}]
set west_x 0.0
set east_x [expr {$slice_width + $slice_channel}]
set east_end [expr {$east_x + $slice_width}]

# Mirror the slices in pairs, so that every link pin meets the centre of the
# spine. The placement command moves each slice by less than a track pitch so
# that its pins fall on the top's tracks, because the mirrored copies' pins
# lay between tracks and had no access for the router.
place_macro -macro_name u_slice_nw -location "$west_x $north_y" -orientation R0
place_macro -macro_name u_slice_ne -location "$east_x $north_y" -orientation MY
place_macro -macro_name u_slice_sw -location "$west_x $south_y" -orientation MX
place_macro -macro_name u_slice_se -location "$east_x $south_y" -orientation R180
set east_box [[$block findInst u_slice_ne] getBBox]
set east_x [microns [$east_box xMin]]
set east_end [microns [$east_box xMax]]

# find the trackers
set trackers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tracker_master} {
    lappend trackers [$inst getName]
  }
}
set trackers [lsort -dictionary $trackers]
if {[llength $trackers] != 3} {
  error "floorplan: expected three trackers, found [llength $trackers]"
}

# Stand the trackers upright, centred on the spine. The first two face each
# other across the pin channel and the third faces the channel at the east edge.
set column_x [expr {$east_end + $column_gap}]
set tracker_y [snap [expr {$spine_centre - $tracker_height / 2}] $row_height]
set tracker_top [expr {$tracker_y + $tracker_height}]
set tracker_x [list $column_x \
  [expr {$column_x + $tracker_width + $tracker_channel}] \
  [expr {$column_x + 2 * $tracker_width + $tracker_channel}]]
foreach name $trackers x $tracker_x orient {MY R0 MY} {
  place_macro -macro_name $name -location "$x $tracker_y" -orientation $orient
  set box [[$block findInst $name] getBBox]
  puts "floorplan: $name at [microns [$box xMin]] [microns [$box yMin]], $orient"
}
set tracker_y [microns [$box yMin]]
set tracker_top [microns [$box yMax]]
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep cells out of the channels between slices and beside the column. Their
# rows go too, so that no tap is left under a blockage.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo_y
set channels [list \
  [list $slice_width $south_y $east_x $spine_y0] \
  [list $slice_width $north_y $east_x $north_top] \
  [list $east_end $tracker_y $column_x $tracker_top]]
foreach box $channels {
  create_blockage -region $box
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  set dropped 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] >= $x0 && [$row_box xMax] <= $x1 && [$row_box yMax] > $y0 && [$row_box yMin] < $y1} {
      odb::dbRow_destroy $row
      incr dropped
    }
  }
  puts "floorplan: channel [lmap value $box {format %.2f $value}] blocked, $dropped rows dropped"
}

# Put bit i of the frame bus on every other M7 track, in on the north edge and
# out exactly below it on the south edge, over the west part of the slices.
set bus [[ord::get_db_tech] findLayer $bus_layer]
set tracks [lsort -integer [[$block findTrackGrid $bus] getGridX]]
set bus_bits [llength [get_ports fbus_in*]]
set first 0
while {[microns [lindex $tracks $first]] < $west_x + $bus_margin} {
  incr first
}
set pin_size [list [microns [$bus getWidth]] [expr {4 * [microns [$bus getPitch]]}]]
for {set bit 0} {$bit < $bus_bits} {incr bit} {
  set x [microns [lindex $tracks [expr {$first + $bit * $bus_pitch_tracks}]]]
  place_pin -pin_name "fbus_in\[$bit\]" -layer $bus_layer -location "$x $die_height" -pin_size $pin_size -force_to_die_boundary
  place_pin -pin_name "fbus_out\[$bit\]" -layer $bus_layer -location "$x 0" -pin_size $pin_size -force_to_die_boundary
}
set bus_x0 [microns [lindex $tracks $first]]
set bus_x1 $x
puts "floorplan: frame bus on $bus_layer from x $bus_x0 to $bus_x1 um"

# Put the other pins on the west and east ends of the spine, but the scan
# outputs on the west end of the south strip, where the chains end.
set west_pins [lmap port [get_ports {clk rst_n pclk presetn s_axis_* apb_* scan_in* scan_en test_mode}] {get_full_name $port}]
set scan_pins [lmap port [get_ports scan_out*] {get_full_name $port}]
set east_pins [lmap port [get_ports m_axis_*] {get_full_name $port}]
set_io_pin_constraint -pin_names $west_pins -region "left:$spine_y0-$spine_y1"
set_io_pin_constraint -pin_names $scan_pins -region "left:0-$strip"
set_io_pin_constraint -pin_names $east_pins -region "right:$spine_y0-$spine_y1"
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -min_distance 2 -min_distance_in_tracks

# Give each frame-bus station a region under its stretch of the bus: station 1
# in the north strip, station 2 in the spine and station 3 in the south strip.
set station_x0 [expr {max(0.0, $bus_x0 - $station_margin)}]
set station_x1 [expr {$bus_x1 + $station_margin}]
set station_boxes [list \
  u_fbus_st1 [list $station_x0 [expr {$die_height - $strip}] $station_x1 $die_height] \
  u_fbus_st2 [list $station_x0 $spine_y0 $station_x1 $spine_y1] \
  u_fbus_st3 [list $station_x0 0 $station_x1 $strip]]
foreach {station box} $station_boxes {
  set region [odb::dbRegion_create $block $station]
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  odb::dbGroup_create $region $station
  puts "floorplan: $station region [lmap value $box {format %.2f $value}]"
}
fill_station_groups

# taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo_y

report_design_area
save_stage 1_floorplan

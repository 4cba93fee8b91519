# Slice finish

source [file join [file dirname [info script]] setup.tcl]
set clock_tree_built 1
load_corners 5_2_route

# Buffer the inputs that setup repair after the tree hung logic on, and route
# the change, because every switching port needs a buffer at its pin.
if {[llength [bare_inputs {scan_en test_mode}]]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -start_incremental
  set bare [buffer_bare_inputs $port_buffer {scan_en test_mode}]
  detailed_placement
  foreach name $bare {
    foreach net [list [[ord::get_db_block] findNet $name] [[ord::get_db_block] findNet [regsub -all {[^A-Za-z0-9_]} $name _]_port]] {
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $reports/6_eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
}

# fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# check the finished layout with the router's checker
drt::check_drc -output_file $reports/6_final_drc.rpt
set drc_file [open $reports/6_final_drc.rpt]
set markers [regexp -all {violation type:} [read $drc_file]]
close $drc_file
set drc_file [open $reports/6_final_drc.rpt a]
puts $drc_file "violations: $markers"
close $drc_file
puts "route 6_final: $markers violations by the router's checker"

# measure the cells with taps over the core less the memories
set block [ord::get_db_block]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "area 6_final: cells with taps %.0f um2, core less memories %.0f um2, utilization %.1f%%" \
  [expr {$cell_area / $dbu2}] [expr {($core_area - $macro_area) / $dbu2}] [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 6_final
write_verilog -remove_cells $fill_cells $results/6_final.v

# extract and time the routed slice
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
write_sdc $results/6_final.sdc
report_clock_arrivals 6_final
report_stage_timing 6_final

# Top final layout

source [file join [file dirname [info script]] setup.tcl]

load_corners 5_route
read_tree_constraints

# The tree stage lifts the first and last stations' flops a whole tree level
# at a time, which can leave a station further before the registers' mean
# than sign-off's port skew allows at SS (5% of the period). Where a station's
# earliest flop lies more than 5 ps inside that limit on the routed layout,
# give each of its clock copies the regular-threshold twin, which has the same
# footprint and pins, so that no wire moves. Sign-off read this layout within
# 1 ps of the timer here on release 1.4.2's first station.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_route.spef
}
set station_bound [expr {0.05 * [get_property [get_clocks clk] period] - 5.0}]

proc station_offset {station} {
  set arrivals {}
  set flops {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    if {[string match $station.* [get_full_name $pin]]} {
      lappend flops $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [expr {[tcl::mathfunc::min {*}$flops] - $mean}]
}

foreach station {u_fbus_st1 u_fbus_st3} {
  set offset [station_offset $station]
  puts [format "final: %s earliest flop at %+.1f ps from the registers' mean (bound %.1f ps)" $station $offset $station_bound]
  if {$offset >= -$station_bound} continue
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_[string map {. _} $station]_* [$inst getName]]} continue
    set twin [string map {_75t_L _75t_R _75t_SL _75t_R} [[$inst getMaster] getName]]
    $inst swapMaster [[ord::get_db] findMaster $twin]
    puts "final: [$inst getName] now $twin"
  }
  puts [format "final: %s earliest flop at %+.1f ps" $station [station_offset $station]]
}

# fill every row
filler_placement $fill_cells
global_connect
check_placement -verbose

# router check of the finished layout
drt::check_drc -output_file $reports/6_final_drc.rpt
set drc_file [open $reports/6_final_drc.rpt]
set markers [regexp -all {violation type:} [read $drc_file]]
close $drc_file
set drc_file [open $reports/6_final_drc.rpt a]
puts $drc_file "violations: $markers"
close $drc_file
puts "route 6_final: $markers violations by the router's checker"

# Write the layout and its netlist before extraction, which drops the
# router's patches.
save_stage 6_final
write_verilog -remove_cells $fill_cells $results/6_final.v

# write the constraints for the hand-off
write_sdc $results/6_final.sdc

# extract and time both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}
report_clock_arrivals 6_final
report_clock_skew -digits 1
report_stage_timing 6_final
report_design_area

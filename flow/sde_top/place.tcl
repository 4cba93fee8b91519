# Top placement

source [file join [file dirname [info script]] setup.tcl]

load_stage 2_pdn
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan flops
source [file join [file dirname [info script]] .. common scan_swap.tcl]
fill_station_groups
global_connect

# stations under their bits
source [file join [file dirname [info script]] bus_place.tcl]

# first placement, then chains by location
global_placement -timing_driven -density $place_density -skip_io
foreach inst $bus_cells {
  $inst setPlacementStatus PLACED
}
source [file join [file dirname [info script]] scan_stitch.tcl]

# spare groups, legalised with the rest
source [file join [file dirname [info script]] spares.tcl]
global_connect
save_stage 3_1_global

# Drive each long stretch of the frame bus from a strong cell in its station
# and leave the wire unbuffered, because no cell can stand over the slices.
set block [ord::get_db_block]
set bus_nets 0
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    if {![regexp {^(INV|BUF)x\d+_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> kind flavour]} continue
    set net [[$inst findITerm Y] getNet]
    set far 0
    foreach iterm [$net getITerms] {
      set load_group [[$iterm getInst] getGroup]
      if {$load_group ne "NULL" && $load_group ne $group} {
        set far 1
      }
    }
    if {!$far} continue
    $inst swapMaster [[ord::get_db] findMaster ${kind}x${bus_drive}_ASAP7_75t_$flavour]
    $net setDoNotTouch 1
    incr bus_nets
  }
}
puts "place: $bus_nets frame-bus stretches driven by x$bus_drive cells and left unbuffered"

# Buffer the ports and repair slew and load before the first report, because
# the placer leaves high-fanout nets unbuffered.
estimate_parasitics -placement
buffer_ports -inputs -outputs
fill_station_groups
repair_design
report_placed_timing 3_2_design

# Repair setup once before legalizing. The synchronous core reset reaches
# some 8,000 flops from one synchroniser, and only timing repair builds its
# tree for slack, so that what still misses after it is logic depth.
repair_timing -setup
report_design_area
report_placed_timing 3_2_repair
save_stage 3_2_repair

# legal placement
adopt_station_buffers
detailed_placement
check_placement -verbose
report_placed_timing 3_place

# reports of the level's own tool, where it has them
set hook [file join tools $::env(DESIGN_NAME)_place.tcl]
if {[file exists $hook]} {
  source $hook
}

save_stage 3_place
write_verilog $results/3_place.v

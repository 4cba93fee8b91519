# Top metal-only ECO

source [file join [file dirname [info script]] setup.tcl]

# Read the routed and filled database of the frozen release, which must
# already be in the ECO's folder as its start. ECO_EDITS names the edit file.
set eco_edits $::env(ECO_EDITS)
set eco_name [file rootname [file tail $eco_edits]]
load_corners 6_final_start
read_tree_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Edit procedures: every net whose pins change is listed, so that its wires
# can be taken up and routed again. No cell is created, moved or resized.
set touched {}
set spares_used {}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    puts "eco: new net $name"
  }
  return $net
}

proc eco_iterm {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: cell $inst_name ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

proc eco_disconnect {inst_name pin} {
  set iterm [eco_iterm $inst_name $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend ::touched [$net getName]
    set keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $keep
  }
  puts "eco: $inst_name/$pin off [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
}

proc eco_connect {inst_name pin net_name} {
  set iterm [eco_iterm $inst_name $pin]
  set inst [$iterm getInst]
  set keep_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  eco_disconnect $inst_name $pin
  set net [eco_net $net_name]
  set keep_net [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $keep_net
  $inst setDoNotTouch $keep_inst
  lappend ::touched $net_name
  puts "eco: $inst_name/$pin on $net_name"
}

# Wire a spare gate: each input to its net and the output to a net, new or not.
proc eco_gate {inst_name inputs output} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL" || ![string match spare_* $inst_name]} {
    error "eco: $inst_name is not a spare cell"
  }
  if {$inst_name in $::spares_used} {
    error "eco: spare $inst_name is used twice"
  }
  dict for {pin net_name} $inputs {
    eco_connect $inst_name $pin $net_name
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $inputs [[$iterm getMTerm] getName]]} {
      error "eco: input [[$iterm getMTerm] getName] of $inst_name is left on its tie"
    }
    if {[$iterm isOutputSignal]} {
      eco_connect $inst_name [[$iterm getMTerm] getName] $output
    }
  }
  lappend ::spares_used $inst_name
}

# Print the worst setup path at SS and hold path at FF into the D inputs of
# the registers that the ECO changes. An edit file may list none.
proc report_endpoints {label} {
  if {[llength $::eco_endpoint_nets] == 0} {
    puts "eco $label: no endpoint nets listed"
    return
  }
  set nets [get_nets $::eco_endpoint_nets]
  foreach {corner delay} {slow max fast min} {
    set paths [find_timing_paths -through $nets -path_delay $delay -corner $corner -group_path_count 100 -endpoint_path_count 1]
    foreach path $paths {
      puts [format "eco %s %s %s: %s %.1f ps" $label $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  }
}

# apply the edits
set eco_endpoint_nets {}
source $eco_edits
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_endpoints before
global_route -start_incremental
eco_apply
set touched [lsort -unique $touched]
puts "eco: [llength $spares_used] spares used: [join $spares_used {, }]"
puts "eco: [llength $touched] nets touched: [join $touched {, }]"
if {[llength [$block getInsts]] != $cells_before} {
  error "eco: the cell count moved from $cells_before to [llength [$block getInsts]]"
}

# Take up the wires of every touched net, route them again from global
# routing, and leave every other net's wires as they are.
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/${eco_name}_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# check the finished layout
check_placement -verbose
drt::check_drc -output_file $reports/6_final_drc.rpt
set drc_file [open $reports/6_final_drc.rpt]
set markers [regexp -all {violation type:} [read $drc_file]]
close $drc_file
set drc_file [open $reports/6_final_drc.rpt a]
puts $drc_file "violations: $markers"
close $drc_file
puts "route $eco_name: $markers violations by the router's checker"

# write the layout, its netlist and constraints
save_stage 6_final
write_verilog -remove_cells $fill_cells $results/6_final.v
write_sdc $results/6_final.sdc
set spares_file [open $reports/spares_used.txt w]
foreach name $spares_used {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $spares_file [format "%s %s %.3f %.3f" $name [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $spares_file
set touched_file [open $reports/nets_touched.txt w]
puts $touched_file [join $touched \n]
close $touched_file

# extract and time both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}
report_stage_timing 6_final
report_endpoints after
report_design_area

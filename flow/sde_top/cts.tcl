# Top clock tree

source [file join [file dirname [info script]] setup.tcl]

load_corners 3_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# Lift the station fences for good. The tree builder and the repairs place
# their buffers outside every fence, and leaf buffers at a strip's edge left
# the station flops with clock slews near 300 ps, while hold buffers found no
# room beside the frame-bus inputs.
set stations {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    lappend stations $inst
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# Take the trackers off their clock net while the tree is built, because the
# tree builder would give them a macro tree of their own and clock them well
# before the flops that read and write them.
set trackers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tracker_master} continue
  set pin [$inst findITerm clk]
  dict set trackers [$inst getName] [$pin getNet]
  $pin disconnect
}
puts "tree: [dict size $trackers] trackers off the clock"

# tree options of the level's own tool, where it has them
set tree_options {}
set hook [file join tools $::env(DESIGN_NAME)_cts.tcl]
if {[file exists $hook]} {
  source $hook
}

# Build the trees of clk and pclk. The tree builder balances the slices by the
# insertion delay of their views, so it clocks their pins that much earlier.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable {*}$tree_options

# Hang each tracker on the leaf of its own gated branch that clocks the flop
# nearest to its clock pin, so that it is clocked with the flops around it.
proc leaf_nets {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[bus_repeater $inst]} {
      lappend leaves {*}[leaf_nets [[$inst findITerm Y] getNet]]
    } elseif {[[$inst getMaster] isSequential]} {
      lappend leaves [list $net $inst]
    }
  }
  return $leaves
}

set tracker_leaves {}
dict for {name net} $trackers {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf [leaf_nets $net] {
    lassign $leaf leaf_net flop
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf_net]
    }
  }
  if {$best eq ""} {
    error "tree: no leaf found under [$net getName] for $name"
  }

  # Drive the tracker from a copy of that leaf's buffer, fed from the same net.
  # Its clock pin takes 25 fF, as much as forty flops, and two trackers hung on
  # one leaf took that leaf's flops to a clock slew of 64 ps at TT.
  set leaf_net [lindex $best 1]
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set buffer_name "clkbuf_tracker_[llength [dict keys $tracker_leaves]]"
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $buffer_name]
  lassign [$leaf_buffer getLocation] leaf_x leaf_y
  $buffer setLocation $leaf_x $leaf_y
  $buffer setOrient [$leaf_buffer getOrient]
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  set tracker_net [odb::dbNet_create $block "clknet_tracker_[llength [dict keys $tracker_leaves]]"]
  $tracker_net setSigType CLOCK
  [$buffer findITerm Y] connect $tracker_net
  $pin connect $tracker_net
  dict set tracker_leaves $name $buffer_name
  puts [format "tree: %s on %s, beside %s, %.1f um from its nearest flop" $name $buffer_name [$leaf_buffer getName] [ord::dbu_to_microns [lindex $best 0]]]
}
global_connect

# time the tree
read_tree_constraints
estimate_parasitics -placement

# mean arrival at the top's core registers
proc register_mean {pattern} {
  set arrivals {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    if {![string match $pattern [get_full_name $pin]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set ::register_mean [register_mean *]
puts [format "tree: core registers' mean arrival %.1f ps at the slow corner" $::register_mean]

# Clock the first and last stations' flops early, one level of the tree up at
# a time, until their mean lies the station lead before the registers' mean.
# The first station's data comes from the frame-bus inputs at the registers'
# mean clock arrival, and with no shared clock path to credit,
# each input needed some 60 ps of hold delay at FF, which the slow corner then
# pays three times over against its setup budget. The last station's branch
# crosses the south slice on one 155 um M7 wire that no repeater can break, and
# its flops, which drive the frame-bus outputs, came 38 ps after the port
# registers' mean at SS, over what sign-off allows.
#
# A station's leaves move up by a copy of the buffer at the level they skip,
# placed on that buffer and fed from its input net, so that the long wire to
# the station hangs on a driver of its own. Hooking the leaves straight onto
# the upper net loaded that net with the station's wire and pins, and on one
# tree left a branch through the spine 90 to 108 ps late.
proc clock_ancestors {net} {
  set chain {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![bus_repeater $driver]} break
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

proc clock_copy {tag buffer} {
  set name "clkbuf_[string map {. _} $tag]_[$buffer getName]"
  set block [ord::get_db_block]
  set copy [$block findInst $name]
  if {$copy ne "NULL"} {
    return [[$copy findITerm Y] getNet]
  }
  set copy [odb::dbInst_create $block [$buffer getMaster] $name]
  lassign [$buffer getLocation] x y
  $copy setLocation $x $y
  $copy setOrient [$buffer getOrient]
  $copy setPlacementStatus PLACED
  $copy setSourceType TIMING
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  set net [odb::dbNet_create $block "clknet_[string map {. _} $tag]_[$buffer getName]"]
  $net setSigType CLOCK
  [$copy findITerm Y] connect $net
  return $net
}

proc clock_copies_prune {pattern} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

foreach station {u_fbus_st1 u_fbus_st3} {
  set station_leaves {}
  foreach inst [$block getInsts] {
    if {[string match $station.* [$inst getName]] && [[$inst getMaster] isSequential]} {
      set leaf_net [[$inst findITerm CLK] getNet]
      foreach iterm [$leaf_net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set station_leaves [[$iterm getInst] getName] [$iterm getInst]
        }
      }
    }
  }
  set ancestors {}
  set home {}
  dict for {name leaf} $station_leaves {
    dict set ancestors $name [clock_ancestors [[$leaf findITerm A] getNet]]
    dict set home $name [[$leaf findITerm A] getNet]
  }

  set last_offset ""
  set last_level 0
  for {set level 0} {$level <= 3} {incr level} {
    set offset [expr {[register_mean $station.*] - $::register_mean}]
    puts [format "tree: %s flops at %+.1f ps from the mean, %d levels up" $station $offset $level]

    # Take a level back where it brought the flops no earlier. On one tree
    # three levels up left station 3 later and spread its flops over 110 ps.
    if {$last_offset ne "" && $offset >= $last_offset} {
      dict for {name leaf} $station_leaves {
        set chain [dict get $ancestors $name]
        if {$last_level == 0} {
          [$leaf findITerm A] connect [dict get $home $name]
        } else {
          [$leaf findITerm A] connect [clock_copy $station [lindex $chain $last_level]]
        }
      }
      clock_copies_prune clkbuf_u_fbus_st*
      estimate_parasitics -placement
      puts [format "tree: %s back to %+.1f ps, %d levels up" $station \
        [expr {[register_mean $station.*] - $::register_mean}] $last_level]
      break
    }
    if {($level > 0 && $offset <= -$station_clock_lead) || $level == 3} break
    set last_offset $offset
    set last_level $level

    # Hang each leaf on a copy of the buffer one level further up.
    set next [expr {$level + 1}]
    dict for {name leaf} $station_leaves {
      set chain [dict get $ancestors $name]
      if {$next < [llength $chain]} {
        [$leaf findITerm A] connect [clock_copy $station [lindex $chain $next]]
      }
    }
    clock_copies_prune clkbuf_u_fbus_st*
    estimate_parasitics -placement
  }
}
set ::register_mean [register_mean *]
puts [format "tree: core registers' mean arrival %.1f ps with the stations moved" $::register_mean]

# Move the latest leaf whose registers come more than late_leaf_limit after
# the mean onto an earlier net of its clock, one leaf at a time, where that
# brings its registers nearer the mean and its input slew stays within
# late_leaf_slew. The tree of the 666 ps netlist leaves the velocity path's
# east branch, nine buffers deep, 21 ps late at its latest leaf, and each move
# loads the net above the others, so that some twenty leaves follow. Without
# the moves the stream inputs kept 1.0 ps of setup at sign-off, and 9.6 ps
# with them.
proc leaf_mean {leaf} {
  set arrivals {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![[$inst getMaster] isSequential] || [[$inst getMaster] getType] eq "BLOCK"} continue
    set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc clock_tag {name} {
  if {[regexp {_(clk|pclk|_[0-9]+_)$} $name -> tag]} {
    return $tag
  }
  return ""
}

# Try a late leaf on each candidate net and keep the one that brings its
# registers nearest the mean, if that is nearer than where it stood.
proc move_leaf {leaf before candidates} {
  set input [$leaf findITerm A]
  set old_net [$input getNet]
  set best [list [expr {abs($before - $::register_mean)}] $old_net $before 0.0]
  foreach net $candidates {
    $input connect $net
    estimate_parasitics -placement
    set after [leaf_mean $leaf]
    set slew [get_property [get_pins [$leaf getName]/A] slew_max_rise]
    if {$slew <= $::late_leaf_slew && abs($after - $::register_mean) < [lindex $best 0]} {
      set best [list [expr {abs($after - $::register_mean)}] $net $after $slew]
    }
  }
  $input connect [lindex $best 1]
  estimate_parasitics -placement
  return [expr {[lindex $best 1] ne $old_net ? [lrange $best 1 end] : ""}]
}

set tried {}
for {set move 1} {$move <= $late_leaf_moves} {incr move} {
  set latest ""
  foreach inst [$block getInsts] {
    if {![bus_repeater $inst] || ![string match clkbuf_* [$inst getName]] || [$inst getName] in $tried} continue
    set mean [leaf_mean $inst]
    if {$mean ne "" && $mean - $::register_mean > $late_leaf_limit && ($latest eq "" || $mean > [lindex $latest 1])} {
      set latest [list $inst $mean]
    }
  }
  if {$latest eq ""} break
  lassign $latest leaf before

  # Candidates: the net above the leaf's driver, and the nets of the same
  # clock within reach whose drivers switch early enough to take the lateness out.
  set tag [clock_tag [$leaf getName]]
  set input_pin [get_pins [$leaf getName]/A]
  set wanted [expr {[get_property $input_pin arrival_max_rise] - ($before - $::register_mean)}]
  lassign [$leaf getLocation] leaf_x leaf_y
  set candidates {}
  foreach iterm [[[$leaf findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [bus_repeater [$iterm getInst]]} {
      lappend candidates [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set nearby {}
  foreach inst [$block getInsts] {
    if {$inst eq $leaf || ![bus_repeater $inst] || ![string match clkbuf_* [$inst getName]]} continue
    if {[clock_tag [$inst getName]] ne $tag} continue
    lassign [$inst getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]]
    if {$distance > $late_leaf_reach} continue
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    if {$arrival > $wanted || $arrival < $wanted - 40.0} continue
    lappend nearby [list $distance [[$inst findITerm Y] getNet]]
  }
  foreach entry [lrange [lsort -real -index 0 $nearby] 0 3] {
    lappend candidates [lindex $entry 1]
  }
  set result [move_leaf $leaf $before [lsort -unique $candidates]]
  if {$result eq ""} {
    lappend tried [$leaf getName]
    puts [format "tree: %s stays at %+.1f ps, %d candidate nets" [$leaf getName] [expr {$before - $::register_mean}] [llength $candidates]]
  } else {
    lassign $result net after slew
    puts [format "tree: %s from %+.1f to %+.1f ps on %s, input slew %.1f ps" [$leaf getName] \
      [expr {$before - $::register_mean}] [expr {$after - $::register_mean}] [$net getName] $slew]
  }
  set ::register_mean [register_mean *]
}
puts [format "tree: core registers' mean arrival %.1f ps with the late leaves lifted" $::register_mean]

# Keep the stations' flops, bus drivers and port buffers where they stand from
# here on, because the three cycles of the frame bus rest on their strips and
# timing repair would move a station's flops out of its strip.
foreach inst $stations {
  $inst setPlacementStatus FIRM
}
puts "tree: [llength $stations] station cells held in place"

# Take the insertion delay of the slice from its slow view, at the slew that
# its clock pin will see.
proc slice_insertion_delay {slew} {
  foreach file $::env(SLOW_LIB_FILES) {
    if {[string match *$::slice_master* [file tail $file]]} {
      set view [open $file]
      set text [read $view]
      close $view
    }
  }
  set clock_pin [string range $text [string first {pin("clk")} $text] end]
  set arc [string range $clock_pin [string first "max_clock_tree_path" $clock_pin] end]
  regexp {cell_rise\((\w+)\)\s*\x7b\s*values\("([^"]+)"\)} $arc -> template values
  regexp [string map [list @ $template] {lu_table_template\(@\)\s*\x7b[^\x7d]*index_1\("([^"]+)"\)}] $text -> slews
  set slews [split $slews ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
  set low [lindex $slews [expr {$i - 1}]]
  set high [lindex $slews $i]
  set fraction [expr {min(1.0, max(0.0, double($slew - $low) / ($high - $low)))}]
  return [expr {[lindex $values [expr {$i - 1}]] + $fraction * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
}

# Offset of a slice's registers from that mean, by its pin and the insertion
# delay of its slow view at the pin's slew.
proc slice_offset {pin} {
  set arrival [get_property $pin arrival_max_rise]
  set insertion [slice_insertion_delay [get_property $pin slew_max_rise]]
  return [expr {$arrival + $insertion - $::register_mean}]
}

# Delay each slice's clock pin by a buffer, where one brings its registers
# nearer the target offset. The tree builder hangs the slices three buffers
# from the root, which is as near as its buffer levels come to their insertion
# delay, and the south pair's leaf drives a shorter wire, so they came about
# 16 ps earlier than the north pair and both early. Each candidate cell is
# tried in turn and the nearest kept.
set block [ord::get_db_block]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $slice_master" *] -filter "name == clk"] {
  set slice [get_full_name [get_cells -of_objects $pin]]
  set offset [slice_offset $pin]

  # Lift a slice that comes after its target by a copy of the buffer above its
  # leaf, as the stations are lifted, because a delay buffer can only delay
  # it. Two levels up put the slices 30 to 45 ps earlier after routing than
  # the estimate, so one is the most.
  set iterm [$block findITerm [get_full_name $pin]]
  set chain [clock_ancestors [$iterm getNet]]
  for {set level 1} {$offset > $slice_clock_target && $level <= $slice_lift_levels && $level < [llength $chain]} {incr level} {
    set old_net [$iterm getNet]
    $iterm connect [clock_copy $slice [lindex $chain $level]]
    estimate_parasitics -placement
    set lifted [slice_offset $pin]
    puts [format "tree: %s registers from %+.1f to %+.1f ps, %d levels up" $slice $offset $lifted $level]
    if {$lifted >= $offset} {
      $iterm connect $old_net
      clock_copies_prune clkbuf_${slice}_*
      estimate_parasitics -placement
      break
    }
    clock_copies_prune clkbuf_${slice}_*
    set offset $lifted
  }
  set best [list [expr {abs($offset - $slice_clock_target)}] none $offset]
  set name clkdelay_$slice
  set leaf [[[$block findITerm [get_full_name $pin]] getNet] getName]
  set leaf_driver [get_cells -of_objects [get_pins -of_objects [get_nets $leaf] -filter "direction == output"]]
  lassign [[$block findInst [get_full_name $leaf_driver]] getLocation] x y
  insert_buffer -load_pins $pin -buffer_cell [lindex $slice_delay_cells 0] -buffer_name $name -net_name clknet_$name \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  foreach cell $slice_delay_cells {
    replace_cell [get_full_name $buffer] $cell
    estimate_parasitics -placement
    set delayed [slice_offset $pin]
    if {abs($delayed - $slice_clock_target) < [lindex $best 0]} {
      set best [list [expr {abs($delayed - $slice_clock_target)}] $cell $delayed]
    }
  }
  lassign $best distance cell delayed
  if {$cell eq "none"} {
    set inst [$block findInst [get_full_name $buffer]]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    [$block findITerm [get_full_name $pin]] connect $input_net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    estimate_parasitics -placement
  } else {
    replace_cell [get_full_name $buffer] $cell
    [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    estimate_parasitics -placement
  }
  puts [format "tree: %s registers at %+.1f ps from the mean, %+.1f ps behind %s (target %+.1f ps)" \
    $slice $offset [slice_offset $pin] $cell $slice_clock_target]
}

report_clock_arrivals 4_1_tree
report_stage_timing 4_1_tree
save_stage 4_1_tree

# Repair setup at the slow corner and hold at both, and keep a margin of hold
# for the wires that routing adds. This repair keeps its default padding of
# ends that meet the margin, because with only missed ends padded the crowded
# station rows sent fixes back and left 757 ends up to 37 ps short.
repair_timing -setup
repair_hold $hold_margin
report_design_area

# legal placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_arrivals 4_cts
report_clock_skew -digits 1
report_stage_timing 4_cts

save_stage 4_cts

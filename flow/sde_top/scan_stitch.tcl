# Top scan chains by location

# Each top chain starts where the slice chains from its scan_in pin end, at
# the centre of the spine. The flops are put in one order that sweeps the top
# from there and ends at the west edge, and are dealt out to the chains in
# turn, so that no hop between two flops of a chain is much longer than the
# height of a slice and every chain ends near the scan pins. Flops of the APB
# clock come first on the last chain, between lockup latches, so that no chain
# crosses between the clocks without one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stripe [expr {int(5.0 * $dbu)}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow a flop's clock back through clock gates and buffers to its port.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Follow scan_in through the slices to the open end of their chain.
proc chain_head {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        set next [[$inst findITerm "scan_out\[$bit\]"] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return $net
    }
    set net $next
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Remove the cells that drove a scan output before the chain took it.
proc sweep {net} {
  if {[llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      sweep $input
    }
  }
}

# Order flops in stripes of x, up and down in turn, west to east or back.
proc snake {flops direction} {
  set keyed {}
  set sign [expr {$direction eq "east" ? 1 : -1}]
  foreach flop $flops {
    lassign $flop x y inst
    set band [expr {$sign * ($x / $::stripe)}]
    set along [expr {$band % 2 ? -$y : $y}]
    lappend keyed [list $band $along $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# areas of the top, from the slices' outlines
set spine_y0 0
set spine_y1 [[$block getDieArea] yMax]
set column_x 0
set centre_x [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  set box [$inst getBBox]
  set column_x [expr {max($column_x, [$box xMax])}]
  set centre_x [expr {min($centre_x, [$box xMax])}]
  if {[$box yMin] > [[$block getDieArea] yMax] / 2} {
    set spine_y1 [expr {min($spine_y1, [$box yMin])}]
  } else {
    set spine_y0 [expr {max($spine_y0, [$box yMax])}]
  }
}
set centre_y [expr {($spine_y0 + $spine_y1) / 2}]

proc area_of {x y} {
  if {$x > $::column_x} {
    return [expr {$y >= $::centre_y ? "column_north" : "column_south"}]
  } elseif {$y > $::spine_y1} {
    return north_strip
  } elseif {$y < $::spine_y0} {
    return south_strip
  } elseif {$x >= $::centre_x} {
    return [expr {$y >= $::centre_y ? "spine_out" : "spine_back"}]
  }
  return spine_west
}

# Keep each synchroniser's second stage right behind its first, so that the
# first stage feeds nothing but the second.
set second_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[regexp {^(.*)\.stage2(\$.*)?$} [$inst getName] -> prefix]} {
    dict set second_stages $prefix $inst
  }
}

proc with_second_stages {order} {
  set result {}
  foreach inst $order {
    lappend result $inst
    if {[regexp {^(.*)\.stage1(\$.*)?$} [$inst getName] -> prefix] && [dict exists $::second_stages $prefix]} {
      lappend result [dict get $::second_stages $prefix]
    }
  }
  return $result
}

# collect the scan flops by clock, second stages aside
set paired [dict values $second_stages]
set by_clock [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {$inst in $paired} continue
  set clock [clock_port $inst]
  if {![dict exists $by_clock $clock]} {
    error "scan stitch: [$inst getName] is clocked from '$clock'"
  }
  set box [$inst getBBox]
  dict lappend by_clock $clock [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set apb_flops [dict get $by_clock pclk]
puts "scan stitch: [llength [dict get $by_clock clk]] core and [llength $apb_flops] APB flops, [llength $paired] second stages ride behind their first"

# Order the areas in one sweep: east along the upper half of the spine, round
# the column, back along the lower half, west to the strips, then up, down and
# down again through the north strip, the west end of the spine and the south
# strip.
set areas [dict create spine_out {} column_north {} column_south {} spine_back {} spine_middle {} north_strip {} spine_end {} south_strip {}]
set directions {spine_out east column_north east column_south west spine_back west spine_middle west north_strip west spine_end east south_strip west}
set flops_by_area {}
foreach flop [dict get $by_clock clk] {
  lassign $flop x y
  dict lappend flops_by_area [area_of $x $y] $flop
}
set strips_x 0
dict for {area flops} $flops_by_area {
  if {$area in {north_strip south_strip}} {
    foreach flop $flops {
      set strips_x [expr {max($strips_x, [lindex $flop 0])}]
    }
  }
}
dict for {area flops} $flops_by_area {
  if {$area eq "spine_west"} {
    foreach flop $flops {
      dict lappend areas [expr {[lindex $flop 0] > $strips_x ? "spine_middle" : "spine_end"}] $flop
    }
  } else {
    dict set areas $area $flops
  }
}
set core_order {}
dict for {area flops} $areas {
  puts "scan stitch: [llength $flops] core flops in $area, ordered [dict get $directions $area]ward"
  lappend core_order {*}[snake $flops [dict get $directions $area]]
}

# Deal the core flops out in turn, each to the chain that is furthest behind
# its share. The last chain's share is smaller by the APB flops, so it still
# reaches the west end with the others.
set total [expr {[llength $core_order] + [llength $apb_flops] + [llength $paired]}]
set per_chain [expr {double($total) / $scan_chains}]
set last [expr {$scan_chains - 1}]
set apb_order [with_second_stages [snake $apb_flops west]]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set dealt($chain) {}
  set count($chain) 0
  set share($chain) [expr {$chain == $last ? $per_chain - [llength $apb_order] : $per_chain}]
}
foreach inst $core_order {
  set behind 0
  for {set chain 1} {$chain < $scan_chains} {incr chain} {
    if {$count($chain) / $share($chain) < $count($behind) / $share($behind)} {
      set behind $chain
    }
  }
  lappend dealt($behind) $inst
  incr count($behind) [llength [with_second_stages [list $inst]]]
}

# A latch on the launching clock, open while it is low, holds the data for
# half a cycle where a chain passes between the clocks.
proc lockup {net clock name near} {
  set latch [odb::dbInst_create $::block [[ord::get_db] findMaster $::lockup_master] $name]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect $clock
  $latch setLocation {*}[$near getLocation]
  $latch setPlacementStatus PLACED
  return [output_net $latch Q]
}

proc link {previous order} {
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  return $previous
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [with_second_stages $dealt($chain)]
  set head [chain_head $chain]
  set previous $head
  set length [llength $order]

  # The last chain takes the APB flops first, between two lockup latches.
  if {$chain == $last && [llength $apb_order] > 0} {
    set source [[driver_of $head] getInst]
    set clock [$source findITerm clk]
    if {$clock eq "NULL"} {
      set clock [$source findITerm CLK]
    }
    set previous [lockup $previous [$clock getNet] scan_lockup_core [lindex $apb_order 0]]
    set previous [link $previous $apb_order]
    set apb_end [lindex $apb_order end]
    set previous [lockup $previous [[$apb_end findITerm CLK] getNet] scan_lockup_apb $apb_end]
    incr length [llength $apb_order]
  }
  set previous [link $previous $order]

  # end on scan_out
  set out [$block findBTerm "scan_out\[$chain\]"]
  set old [$out getNet]
  $out disconnect
  $out connect $previous
  if {$old ne "NULL"} {
    sweep $old
  }
  puts "scan stitch: chain $chain has $length flops after [$head getName]"
}

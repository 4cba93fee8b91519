# Top spare cells

# Spare groups give a later metal-only fix of the spine gates and flops to
# use. Every cell is named spare_g<N>_<kind>, its inputs are tied within its
# group and its outputs stay open.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_share 0.01
set spare_kinds {
  nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 inv_0 INVx2 inv_1 INVx2
  aoi21 AOI21x1 oai21 OAI21x1 aoi22 AOI22x1 oai22 OAI22x1 ao22 AO22x1 flop_0 SDFHx1 flop_1 SDFHx1
}
set spare_flavour R
set spare_row_width [expr {int(4.0 * $dbu)}]

# Tie the inputs of the NOR and OAI cells high and all others low, so that
# every spare rests with its output at a fixed level and the group holds a
# tie cell of each polarity for the fix itself.
set tied_high {NOR2x1 OAI21x1 OAI22x1}

# blocks that must each have a group beside them, by instance-name prefix
set spare_anchors {
  u_spine.u_apb_regs.
  u_spine.u_settings.
  u_spine.u_velocity_path.u_egress.
  u_spine.u_velocity_path.u_solver.
  u_spine.u_ingest.
  u_spine.u_velocity_path.u_tracker.
}

# areas closed to spares: the station fences and the macros with their halos
set closed {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo_x [expr {int($macro_halo * $dbu)}]
set halo_y [expr {int($macro_halo_y * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend closed [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}

proc is_closed {x y} {
  foreach box $::closed {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Count the spine's standard cells: logic outside the stations, without taps,
# end caps, ties and macros.
set logic {}
set named {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst getGroup] ne "NULL"} continue
  set name [$inst getName]
  if {[string match u_fbus_st* $name]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend logic [list $x $y $name]
  if {[string match u_spine.* $name]} {
    lappend named [list $x $y [string map {\\ {}} $name]]
  }
}
set spine_cells [llength $logic]
set group_size [expr {[llength $spare_kinds] / 2}]
set group_count [expr {max([llength $spare_anchors], int(round($spine_cells * $spare_share / $group_size)))}]
puts "spares: $spine_cells spine cells, so [expr {$group_count * $group_size}] spares in $group_count groups of $group_size and two tie cells"

# Anchor one group at the middle of each block above: the cell of the block
# nearest to the mean of its cells.
proc nearest {x y points} {
  set best ""
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set found $point
    }
  }
  return $found
}

set open_points [lmap point $logic {
  if {[is_closed {*}[lrange $point 0 1]]} continue
  set point
}]
set centres {}
foreach prefix $spare_anchors {
  set members [lmap point $named {
    if {![string match $prefix* [lindex $point 2]] || [is_closed {*}[lrange $point 0 1]]} continue
    set point
  }]
  if {[llength $members] == 0} {
    error "spares: no placed cell named $prefix*"
  }
  set mean_x [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 0}]] / [llength $members]}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]] / [llength $members]}]
  lappend centres [lrange [nearest $mean_x $mean_y $members] 0 1]
}
set anchored [llength $centres]

# Spread the other groups over the spine's logic by k-means on every third
# cell, with the anchored groups held where they are. The free groups start
# at even steps through the cells sorted by x.
set sample {}
set index 0
foreach point [lsort -integer -index 0 $open_points] {
  if {[incr index] % 3 == 0} {
    lappend sample [lrange $point 0 1]
  }
}
set free [expr {$group_count - $anchored}]
for {set i 0} {$i < $free} {incr i} {
  lappend centres [lindex $sample [expr {int(($i + 0.5) * [llength $sample] / $free)}]]
}
for {set pass 0} {$pass < 12} {incr pass} {
  for {set i 0} {$i < $group_count} {incr i} {
    set sum_x($i) 0
    set sum_y($i) 0
    set owned($i) 0
  }
  foreach point $sample {
    lassign $point x y
    set best ""
    for {set i 0} {$i < $group_count} {incr i} {
      lassign [lindex $centres $i] cx cy
      set distance [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set owner $i
      }
    }
    incr sum_x($owner) $x
    incr sum_y($owner) $y
    incr owned($owner)
  }
  for {set i $anchored} {$i < $group_count} {incr i} {
    if {$owned($i) > 0} {
      lset centres $i [list [expr {$sum_x($i) / $owned($i)}] [expr {$sum_y($i) / $owned($i)}]]
    }
  }
}
set centres [lmap centre $centres {lrange [nearest {*}$centre $open_points] 0 1}]

# Name each free group's block by the most common block among the 25 named
# cells nearest to it.
proc block_near {x y} {
  set keyed [lmap point $::named {
    list [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}] [lindex $point 2]
  }]
  set votes {}
  foreach entry [lrange [lsort -integer -index 0 $keyed] 0 24] {
    set parts [split [lindex $entry 1] .]
    set depth [expr {[lindex $parts 1] eq "u_velocity_path" ? 3 : 2}]
    regsub {\[.*} [join [lrange $parts 1 [expr {$depth - 1}]] .] {} block
    dict incr votes $block
  }
  set best ""
  dict for {block count} $votes {
    if {$best eq "" || $count > [dict get $votes $best]} {
      set best $block
    }
  }
  return $best
}

# Place each group in rows of at most 4 um about its centre, the tie cells
# at the ends, for detailed placement to legalise.
proc row_at {y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  error "spares: no row at y [ord::dbu_to_microns $y]"
}

proc add_cell {name cell} {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$::spare_flavour]
  if {$master eq "NULL"} {
    error "spares: no cell ${cell}_ASAP7_75t_$::spare_flavour"
  }
  return [odb::dbInst_create $::block $master $name]
}

set core_clock [[$block findBTerm clk] getNet]
set apb_clock [[$block findBTerm pclk] getNet]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [$block getRows]
set placed 0
for {set group 0} {$group < $group_count} {incr group} {
  lassign [lindex $centres $group] cx cy
  set prefix spare_g$group
  if {$group < $anchored} {
    set near [join [lrange [split [lindex $spare_anchors $group] .] 1 end-1] .]
  } else {
    set near [block_near $cx $cy]
  }
  set high [add_cell ${prefix}_tiehi TIEHIx1]
  set low [add_cell ${prefix}_tielo TIELOx1]
  set high_net [odb::dbNet_create $block ${prefix}_hi]
  set low_net [odb::dbNet_create $block ${prefix}_lo]
  [$high findITerm H] connect $high_net
  [$low findITerm L] connect $low_net
  set cells [list $high]

  # Tie every input. A flop takes the clock of its block, pclk beside the
  # APB registers, so that it is timed and stands on the tree like any other.
  foreach {kind cell} $spare_kinds {
    set inst [add_cell ${prefix}_$kind $cell]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal]} continue
      if {$pin eq "CLK"} {
        $iterm connect [expr {$near eq "u_apb_regs" ? $apb_clock : $core_clock}]
      } elseif {$cell in $tied_high} {
        $iterm connect $high_net
      } else {
        $iterm connect $low_net
      }
    }
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
    lappend cells $inst
  }
  lappend cells $low
  foreach inst [list $high $low] {
    $inst setDoNotTouch 1
  }
  foreach net [list $high_net $low_net] {
    $net setDoNotTouch 1
  }

  # Lay the cells out row by row, alternately above and below the centre row.
  set first [row_at $cy]
  set first_index [lsearch -exact $rows $first]
  set lines {{}}
  set width 0
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$width + $cell_width > $spare_row_width} {
      lappend lines {}
      set width 0
    }
    lset lines end [concat [lindex $lines end] [list $inst]]
    incr width $cell_width
  }
  set step 0
  foreach line $lines {
    set row [lindex $rows [expr {$first_index + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]]
    incr step
    set line_width [tcl::mathop::+ {*}[lmap inst $line {[$inst getMaster] getWidth}]]
    set origin [[$row getBBox] xMin]
    set x [expr {$origin + (($cx - $line_width / 2 - $origin) / $site_width) * $site_width}]
    foreach inst $line {
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
      incr placed
    }
  }
  puts [format "spares: %s at (%.1f, %.1f) um beside %s" $prefix [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy] $near]
}
puts "spares: $placed cells placed in $group_count groups"

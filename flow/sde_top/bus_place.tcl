# Frame-bus stations by bit

# Stand the flop of bit i of each station, and the inverter that it drives,
# right under the pins of bit i, so that every stretch of the bus runs straight
# down its own M7 track. Left to the placer, the stations crowded their flops
# into the west 40 um, and 971 nets had to cross 598 tracks over the NW slice.
# The bits take the rows of a band in turn, and the cells stay fixed through
# global placement, after which legalizing moves them little.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# x of each bit from its pins
set bit_x {}
foreach bterm [$block getBTerms] {
  if {[regexp {^fbus_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    set box [$bterm getBBox]
    dict set bit_x $bit [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}

# flop and inverter of each bit and station
set cells {}
set bus_cells {}
foreach inst [$block getInsts] {
  if {![regexp {^(u_fbus_st\d)\.bus_out\\?\[(\d+)\\?\]} [$inst getName] -> station bit]} continue
  set pair [list $inst]
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst && [bus_repeater $load] && [$load getGroup] eq [$inst getGroup]} {
      lappend pair $load
    }
  }
  dict set cells $station $bit $pair
}

# Take a band of bus_band_rows rows in the middle of each station's region,
# across the bus.
foreach region [$block getRegions] {
  set station [$region getName]
  set box [lindex [$region getBoundaries] 0]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
      lappend rows [list [$row_box yMin] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set first [expr {max(0, ([llength $rows] - $bus_band_rows) / 2)}]
  set band [lrange $rows $first [expr {$first + $bus_band_rows - 1}]]

  # cells that stand in the band already, such as taps
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set inst_box [$inst getBBox]
    foreach entry $band {
      lassign $entry y row
      if {[$inst_box yMin] <= $y && [$inst_box yMax] > $y} {
        dict lappend taken $y [list [$inst_box xMin] [$inst_box xMax]]
      }
    }
  }

  # bit i goes to row i mod the band, at its own x or the first free site east of it
  set cursor {}
  set placed 0
  foreach bit [lsort -integer [dict keys [dict get $cells $station]]] {
    lassign [lindex $band [expr {$bit % [llength $band]}]] y row
    set origin [[$row getBBox] xMin]
    foreach inst [dict get $cells $station $bit] {
      set width [[$inst getMaster] getWidth]
      set x [expr {[dict get $bit_x $bit] - [[[lindex [dict get $cells $station $bit] 0] getMaster] getWidth] / 2}]
      if {[dict exists $cursor $y]} {
        set x [expr {max($x, [dict get $cursor $y])}]
      }
      set x [expr {$origin + int(ceil(double($x - $origin) / $site_width)) * $site_width}]
      if {[dict exists $taken $y]} {
        foreach span [lsort -integer -index 0 [dict get $taken $y]] {
          lassign $span x0 x1
          if {$x < $x1 && $x + $width > $x0} {
            set x [expr {$origin + int(ceil(double($x1 - $origin) / $site_width)) * $site_width}]
          }
        }
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend bus_cells $inst
      dict set cursor $y [expr {$x + $width}]
      incr placed
    }
  }
  puts "bus: $station has $placed cells in [llength $band] rows from y [ord::dbu_to_microns [lindex $band 0 0]] um"
}

# Scan chains by clock leaf

# A hop between flops on different clock branches loses the skew of the branches and the
# derate of the clock path that they do not share, and hold repair pads it with delay cells.
# Once the tree exists the chains are stitched again leaf by leaf, so that nearly every hop
# stays within one leaf. The chains keep their count, their ports and their buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_stripe [expr {5.0 * $dbu}]
set flop_stripe [expr {1.0 * $dbu}]

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Name the gate or port at the head of a clock net's buffers.
proc clock_source {net} {
  while {[set driver [net_driver $net]] ne "NULL" && [is_repeater $driver]} {
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$driver eq "NULL" ? "port" : [$driver getName]}]
}

# Order {x y item} entries in stripes of alternating direction, upwards or downwards.
proc stripes {entries stripe direction} {
  set keyed {}
  foreach entry $entries {
    lassign $entry x y item
    set band [expr {int($y / $stripe)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $item]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 -$direction $keyed]
  return [lmap entry $keyed { lindex $entry 2 }]
}

# Order pieces of leaves by their centres, and the flops of each piece, in one direction.
proc leaf_order {pieces direction} {
  set entries {}
  foreach piece $pieces {
    set xs [lmap flop $piece { lindex $flop 0 }]
    set ys [lmap flop $piece { lindex $flop 1 }]
    lappend entries [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
      [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}] $piece]
  }
  set order {}
  foreach piece [stripes $entries $::leaf_stripe $direction] {
    lappend order {*}[stripes $piece $::flop_stripe $direction]
  }
  return $order
}

# Remove the repeaters that fed nothing but scan inputs of the old chains.
proc sweep_repeaters {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} return
  }
  set driver [net_driver $net]
  if {$driver ne "NULL" && ![is_repeater $driver]} return
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} return
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  if {$input ne "NULL"} {
    sweep_repeaters [$input getName]
  }
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The scan input net a chain starts from, behind the port buffer where there is one.
proc chain_head {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? [$iterm getInst] : [continue]} }]
  if {[llength $loads] == 1 && [string match *port_buffer [[lindex $loads 0] getName]]} {
    return [[[lindex $loads 0] findITerm Y] getNet]
  }
  return $net
}

# flops by leaf
set leaves [dict create]
set leaf_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set leaf [[[$inst findITerm CLK] getNet] getName]
  dict lappend leaves $leaf [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  dict set leaf_of $inst $leaf
}

# Line the leaves up by the x of their centres and the flops of a leaf by x.
set entries {}
dict for {leaf flops} $leaves {
  set xs [lmap flop $flops { lindex $flop 0 }]
  lappend entries [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] $leaf]
}
set sequence {}
foreach entry [lsort -real -index 0 $entries] {
  lappend sequence {*}[lsort -integer -index 0 [dict get $leaves [lindex $entry 1]]]
}
set per_chain [expr {int(ceil(double([llength $sequence]) / $scan_chains))}]

# take the old chains apart
set old_nets {}
foreach entry $sequence {
  set iterm [[lindex $entry 2] findITerm SI]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict set old_nets [$net getName] 1
    $iterm disconnect
  }
}

# Each chain takes a slab of leaves, climbs through the west half of its pieces and comes down
# through the east half, so that both of its ends lie near the south edge.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set slab [lrange $sequence [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set pieces [dict create]
  foreach flop $slab {
    dict lappend pieces [dict get $leaf_of [lindex $flop 2]] $flop
  }
  set west {}
  set east {}
  set count 0
  foreach piece [dict values $pieces] {
    if {$count + [llength $piece] / 2.0 <= [llength $slab] / 2.0} {
      lappend west $piece
    } else {
      lappend east $piece
    }
    incr count [llength $piece]
  }
  set order [concat [leaf_order $west increasing] [leaf_order $east decreasing]]

  # link the flops from scan_in to the buffer of scan_out
  set previous [chain_head $chain]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set buffer [$block findInst "scan_out_buffer_$chain"]
  if {$buffer eq "NULL"} {
    error "scan stitch: chain $chain has no scan_out_buffer_$chain"
  }
  set input [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $previous
  if {$input ne "NULL"} {
    dict set old_nets [$input getName] 1
  }

  # count the hops by the clock branches they join
  set hops [dict create leaf 0 gate 0 other 0]
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    set from_leaf [dict get $leaf_of $from]
    set to_leaf [dict get $leaf_of $to]
    if {$from_leaf eq $to_leaf} {
      dict incr hops leaf
    } elseif {[clock_source [$block findNet $from_leaf]] eq [clock_source [$block findNet $to_leaf]]} {
      dict incr hops gate
    } else {
      dict incr hops other
    }
  }
  puts [format "scan stitch: chain %d has %d flops, %d hops within a leaf, %d between leaves of one gate, %d across gates" \
    $chain [llength $order] [dict get $hops leaf] [dict get $hops gate] [dict get $hops other]]
}

set removed [llength [$block getInsts]]
foreach name [dict keys $old_nets] {
  sweep_repeaters $name
}
puts "scan stitch: [expr {$removed - [llength [$block getInsts]]}] repeaters of the old chains removed"

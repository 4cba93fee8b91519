# Scan chains by location

# The scan flops are cut into $scan_chains vertical slabs of equal count. Each chain climbs
# the west half of its slab and comes down the east half, in stripes that alternate their
# direction, so that both of its ends lie near the south edge where the scan pins are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stripe [expr {5.0 * $dbu}]
set buffer_master [[ord::get_db] findMaster $scan_buffer]

proc snake {flops direction} {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set band [expr {int($y / $::stripe)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 -$direction $keyed]
  return [lmap entry $keyed { lindex $entry 2 }]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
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

# Remove what drove a scan output before the chain took it: the buffer and the tie cell.
proc sweep {net} {
  if {[llength [$net getBTerms]] > 0} return
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} return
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

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set flops [lsort -integer -index 0 $flops]
set per_chain [expr {int(ceil(double([llength $flops]) / $scan_chains))}]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set slab [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set middle [expr {[llength $slab] / 2}]
  set order [concat [snake [lrange $slab 0 [expr {$middle - 1}]] increasing] [snake [lrange $slab $middle end] decreasing]]

  # link the flops from scan_in to scan_out
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  # A buffer at the pin keeps the port's load off the last flop, whose output also has
  # functional loads.
  set out [$block findBTerm "scan_out\[$chain\]"]
  set old [$out getNet]
  $out disconnect
  if {$old ne "NULL"} {
    sweep $old
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $out connect $out_net
  set pin_box [$out getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  puts "scan stitch: chain $chain has [llength $order] flops"
}

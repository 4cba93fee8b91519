# Top settings

source [file join [file dirname [info script]] .. common stage.tcl]

# The die was fixed at the RTL freeze, so that no netlist change, ECO or tool
# update can move the hardened block's outline or its pins.
set die_width 412.614
set die_height 360.450

# floorplan
set tracker_master fakeram7_2048x39
set slice_master sde_slice
set strip_height 8.1
set spine_height 40.0
set slice_channel 10.0
set column_gap 2.0
set tracker_channel 12.0
set east_channel 12.0
set macro_halo 2.0
set macro_halo_y 0.54

# frame bus
set bus_layer M7
set bus_margin 4.0
set bus_pitch_tracks 2
set station_margin 48.0
set bus_band_rows 16

# pins
set pin_hor_layers {M4}
set pin_ver_layers {M5 M7}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set supply_top_layer M9
set routing_adjustment 0.25
set fill_cells [concat {*}[lmap flavour {R L SL} { list DECAPx10_ASAP7_75t_$flavour DECAPx4_ASAP7_75t_$flavour DECAPx1_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# grid
set rail_width 0.018
set m5_width 0.12
set m6_width 0.288
set m7_width 0.544
set upper_width 2.0
set lower_pitch 10.8

# The frame-bus stations draw about 12 W/mm2 in the strips and the spine's west
# end. Their rails reach an M5 strap of either net within 1.35 um, and the M5
# straps an M6 strap within 2.7 um, which keeps their drop near 1%.
set m5_pitch 2.7
set m6_pitch 5.4
set m7_pitch 10.8
set upper_pitch 6.0
set m6_offset 0.54
set m8_offset 0.675
set bus_strap_width 0.032
set bus_strap_step 4

# scan
set scan_chains $::env(SCAN_CHAINS)
set scan_exempt {u_spine.u_core_reset.* u_spine.u_apb_reset.* scan_lockup_*}
set lockup_master DLLx1_ASAP7_75t_R

# placement
set place_density 0.55
set bus_drive 6

# clock tree
set clock_wire_layer M5
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set hold_margin 5

# Clock the first and last frame-bus stations at least 10 ps before the
# registers' mean in the tree's placement estimate.
set station_clock_lead 10.0
set late_leaf_limit 20.0
set late_leaf_slew 150.0
set late_leaf_moves 200
set late_leaf_reach 40.0

# Aim each slice's registers 5 ps before the top's register mean in the tree's
# placement estimate, because routing and extraction put them 1 to 10 ps later
# against the top's registers than the estimate does, and flat timing allows
# 10 ps either way.
set slice_clock_target -5.0
set slice_lift_levels 1
set slice_delay_cells [concat {*}[lmap size {2 3 4 6f 8 12} { list BUFx${size}_ASAP7_75t_L BUFx${size}_ASAP7_75t_R }]]
set global_route_hold_margin 0
set test_mode_buffer BUFx6f_ASAP7_75t_R
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Repair hold with the delay cells freed for this repair alone. The strips lie
# far out on the tree, and the frame-bus inputs there need about 50 ps of hold
# at FF, which these cells give with a quarter of the buffers.
proc repair_hold {margin {options {}}} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin {*}$options
  set_dont_use $::hold_cells
}

# Read the constraints behind the built tree. The port budgets count from the
# mean arrival at the registers, so they are set again once the tree stands.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $::clock_wire_layer
}

# Put each frame-bus station's cells into the group of its region, with the
# buffers and inverters between them and the bus pins or the next station, so
# that every stretch of the bus starts at a driver beside its flop. The scan
# swap and the port buffers make new cells, so this runs again after them.
proc bus_repeater {inst} {
  regexp {^(INV|BUF)x} [[$inst getMaster] getName]
}

proc fill_station_groups {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set station [$region getName]
    set group [$block findGroup $station]
    set members {}
    foreach inst [$block getInsts] {
      if {[string match "$station.*" [$inst getName]]} {
        lappend members $inst
      }
    }
    set seen {}
    while {[llength $members] > 0} {
      set inst [lindex $members 0]
      set members [lrange $members 1 end]
      if {[dict exists $seen $inst]} continue
      dict set seen $inst 1
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {D QN A Y}} continue
        if {[lsearch -not -glob [lmap port [$net getBTerms] {$port getName}] fbus_*] >= 0} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[bus_repeater $neighbour] && [$neighbour getGroup] in [list NULL $group]} {
            lappend members $neighbour
          }
        }
      }
    }
    puts "stations: $station holds [llength [$group getInsts]] cells"
  }
}

# Give every buffer and inverter whose loads all lie in one station's group to
# that group too, if it only clocks them, enables their scan or drives other
# repeaters, or if its own driver lies in the group as well. With move, a
# buffer that stands outside the station's region moves to the middle of its
# loads. Legalizing then keeps these buffers beside the station's flops,
# because other cells keep out of the station regions and a buffer left
# outside would stand at the region's edge.
proc adopt_station_buffers {{move 1}} {
  set block [ord::get_db_block]
  set adopted 1
  set total 0
  while {$adopted > 0} {
    set adopted 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![bus_repeater $inst] || [$inst isFixed]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
      set group ""
      set data 0
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set load_group [$load getGroup]
        if {$load_group eq "NULL" || ($group ne "" && $load_group ne $group)} {
          set group ""
          break
        }
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {CLK SE} && !([bus_repeater $load] && $pin eq "A")} {
          set data 1
        }
        set group $load_group
        lassign [$load getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      if {$group eq ""} continue
      if {$data} {
        set input [[$inst findITerm A] getNet]
        set driver_group ""
        foreach iterm [$input getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver_group [[$iterm getInst] getGroup]
          }
        }
        if {$driver_group ne $group} continue
      }
      $group addInst $inst
      set box [lindex [[$group getRegion] getBoundaries] 0]
      lassign [$inst getLocation] x y
      if {$move && ($x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax])} {
        $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      }
      incr adopted
    }
    incr total $adopted
  }
  puts "stations: $total buffers joined the groups of their loads"
}

# Top settings

source [file join [file dirname [info script]] .. common stage.tcl]

# outline
set tracker_master fakeram7_2048x39
set slice_master sde_slice
set strip_height 5.4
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

# pins
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set supply_top_layer M9

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# grid
set rail_width 0.018
set m5_width 0.12
set m6_width 0.288
set m7_width 0.544
set upper_width 1.6
set lower_pitch 10.8
set m7_pitch 10.8
set upper_pitch 21.6

# scan
set scan_chains $::env(SCAN_CHAINS)
set scan_exempt {u_spine.u_core_reset.* u_spine.u_apb_reset.* scan_lockup_*}
set lockup_master DLLx1_ASAP7_75t_R

# placement
set place_density 0.55
set bus_drive 4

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

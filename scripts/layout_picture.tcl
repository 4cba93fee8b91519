# Layout picture

# technology, cells, macros and the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(PICTURE_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set level $::env(PICTURE_LEVEL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "picture: $level from $::env(PICTURE_DEF)"

# Give the box of some instances in um, as x1 y1 x2 y2.
proc box_of {insts} {
  if {[llength $insts] == 0} {
    puts "picture: error: a group to be labelled has no instance"
    exit 1
  }
  set box {}
  foreach inst $insts {
    set bbox [$inst getBBox]
    set corners [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {$box eq {}} {
      set box $corners
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
        [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
    }
  }
  return [lmap value $box {expr {double($value) / $::dbu}}]
}

proc centre_x {box} {
  return [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
}

proc centre_y {box} {
  return [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
}

# Sort the placed logic into the groups that the picture tells apart. Fill,
# taps, decaps and ties are left out, but for the spares' own ties.
set groups [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" && ![[$inst getMaster] isBlock] && ![string match spare_g* $name]} {
    continue
  }
  if {$level eq "top"} {
    if {$master eq "sde_slice"} {
      set group slice
    } elseif {$master eq "fakeram7_2048x39"} {
      set group tracker
    } elseif {[regexp {^u_fbus_st([0-9])[.]} $name match station]} {
      set group station$station
    } elseif {[string match spare_g* $name]} {
      set group spare
    } else {
      set group logic
    }
  } else {
    if {$master eq "fakeram7_256x32"} {
      regexp {^u_set\[([0-9])\]} $name match set
      set group bank$set
    } elseif {$master eq "fakeregfile_64x64"} {
      set group accumulator
    } elseif {[regexp {^u_pipe\[([0-9])\]} $name match pipe]} {
      set group pipe$pipe
    } else {
      set group logic
    }
  }
  dict lappend groups $group $inst
}
dict for {group insts} $groups {
  puts "picture: $group: [llength $insts] instances"
}

# Colour each group by a highlight group of the viewer, and label it.
if {$level eq "top"} {
  set colours {logic 7 station1 1 station2 5 station3 2 tracker 3 slice 4 spare 0}
} else {
  set colours {bank0 4 bank1 3 accumulator 0 pipe0 1 pipe1 2}
}
set labels {}
if {$level eq "top"} {
  foreach inst [dict get $groups slice] {
    set box [box_of [list $inst]]
    set placement [dict get {R0 R0 MY MY MX MX R180 R180} [$inst getOrient]]
    set name [string range [$inst getName] [string length u_slice_] end]
    lappend labels [list [expr {[lindex $box 2] - 55}] [centre_y $box] "[string toupper $name] slice ($placement)" 16]
  }
  set slices [box_of [dict get $groups slice]]
  set north [lmap inst [dict get $groups slice] {expr {[[$inst getBBox] yMin] / double($dbu)}}]
  set south [lmap inst [dict get $groups slice] {expr {[[$inst getBBox] yMax] / double($dbu)}}]
  set spine_y [expr {([tcl::mathfunc::max {*}$north] + [tcl::mathfunc::min {*}$south]) / 2}]
  lappend labels [list [expr {[lindex $slices 2] - 80}] [expr {$spine_y - 14}] "spine" 16]
  set trackers [box_of [dict get $groups tracker]]
  lappend labels [list [centre_x $trackers] [centre_y $trackers] "trackers" 14]
  lappend labels [list [centre_x $trackers] [expr {[lindex $trackers 3] + 20}] "tracker column" 12]
  set bus [box_of [concat {*}[lmap station {1 2 3} {dict get $groups station$station}]]]
  lappend labels [list [centre_x $bus] [expr {[lindex $slices 1] + 0.75 * ([lindex $slices 3] - [lindex $slices 1])}] "frame bus (M7)" 13]
  foreach station {1 2 3} {
    set box [box_of [dict get $groups station$station]]
    lappend labels [list [expr {[lindex $box 2] + 3}] [centre_y $box] "station $station" 12 "left center"]
  }

  # Mark each spare group by its number, and list the colours in a legend
  # over the NE slice.
  set spare_groups {}
  foreach inst [dict get $groups spare] {
    regexp {^spare_g([0-9]+)_} [$inst getName] match number
    dict lappend spare_groups $number $inst
  }
  dict for {number insts} $spare_groups {
    set box [box_of $insts]
    lappend labels [list [centre_x $box] [expr {[lindex $box 3] + 1}] "g$number" 9 "bottom center" yellow]
  }
  set legend_x [expr {[lindex $slices 2] - 150}]
  set legend_y [expr {[lindex $slices 3] - 8}]
  set legend [list slices red trackers magenta "spine logic" blue "station 1" yellow "station 2" dark_green "station 3" cyan \
    "spare groups g0 to g[expr {[dict size $spare_groups] - 1}], [llength [dict get $groups spare]] cells with their ties" green]
  foreach {text colour} $legend {
    lappend labels [list $legend_x $legend_y "\u25a0" 12 "left center" $colour]
    lappend labels [list [expr {$legend_x + 6}] $legend_y $text 11 "left center"]
    set legend_y [expr {$legend_y - 7}]
  }
} else {
  # Label the banks of each set and pipe, bank K holding angle K mod 4 and
  # pipe 0 reading angles 0 and 1.
  foreach set {0 1} {
    foreach pipe {0 1} {
      set banks {}
      foreach inst [dict get $groups bank$set] {
        regexp {u_bank\\?\[([0-9]+)\\?\]} [$inst getName] match bank
        if {($bank % 4) / 2 == $pipe} {
          lappend banks $inst
        }
      }
      set box [box_of $banks]
      lappend labels [list [centre_x $box] [centre_y $box] "set $set banks of pipe $pipe" 13]
    }
  }
  foreach pipe {0 1} {
    set xs [lmap inst [dict get $groups pipe$pipe] {centre_x [box_of [list $inst]]}]
    set box [box_of [dict get $groups pipe$pipe]]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    lappend labels [list $x [expr {[lindex $box 3] - 12}] "pipe $pipe" 16]
  }
  set box [box_of [dict get $groups accumulator]]
  lappend labels [list [centre_x $box] [expr {[lindex $box 3] + 5}] "accumulators" 12]
  set pins [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bterm
  }]
  set xs [lmap bterm $pins {expr {[[$bterm getBBox] xMin] / double($dbu)}}]
  set pin_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  lappend labels [list $pin_x 6 "pin edge" 12]
}

# Draw the picture inside the viewer, with supply, fill and the wires below
# the top signal layer hidden, so that the groups stand out.
proc draw {} {
  gui::set_display_controls "Layers/*" visible false
  if {$::env(PICTURE_WIRE_LAYER) ne ""} {
    gui::set_display_controls "Layers/$::env(PICTURE_WIRE_LAYER)" visible true
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Misc/Instances/names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  dict for {group colour} $::colours {
    foreach inst [dict get $::groups $group] {
      gui::highlight_inst [$inst getName] $colour
    }
  }
  foreach label $::labels {
    lassign $label x y text size anchor colour
    if {$anchor eq ""} {
      set anchor center
    }
    if {$colour eq ""} {
      set colour white
    }
    gui::add_label $x $y $text $anchor $colour $size
  }
  gui::fit
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
}
gui::show draw false
if {![file exists $::env(PICTURE_PNG)]} {
  puts "picture: error: no picture written"
  exit 1
}
puts "picture: [file size $::env(PICTURE_PNG)] bytes in $::env(PICTURE_PNG)"

# Via resistances for extraction

# Take the cut resistances from the platform's settings, because the
# technology LEF gives the vias none.
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $settings] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kohms}]
    puts "rc: $layer [expr {1000.0 * $kohms}] ohm a cut"
  }
}
close $settings

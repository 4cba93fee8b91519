# Parasitics of a final layout

set_thread_count $::env(NUM_CORES)

# read the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(RC_LEFS)] {
  read_lef $lef
}
read_def $::env(RC_DEF)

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

# extract with the kit's rules, whose first model serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RC_SPEF)
puts "rc: wrote $::env(RC_SPEF)"

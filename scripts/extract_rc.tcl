# Parasitics of a final layout

set_thread_count $::env(NUM_CORES)

# read the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(RC_LEFS)] {
  read_lef $lef
}
read_def $::env(RC_DEF)

# set the via resistances
source [file join [file dirname [info script]] via_resistance.tcl]

# extract with the kit's rules, whose first model serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RC_SPEF)
puts "rc: wrote $::env(RC_SPEF)"

# Parasitics of a final layout at each corner

set_thread_count $::env(NUM_CORES)
set design $::env(DESIGN_NAME)
set folder $::env(SPEF_DIR)
file mkdir $folder

# read the layout
puts "spef: reading $::env(SPEF_DB)"
read_db $::env(SPEF_DB)

# set the via resistances
source [file join [file dirname [info script]] via_resistance.tcl]

# The kit's extraction rules hold one model, so every corner's file carries
# the same parasitics. The files are still named by corner, so that a tool
# reads each corner's timing with its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $::env(SPEF_CORNERS) {
  write_spef $folder/${design}_$corner.spef
  puts "spef: wrote $folder/${design}_$corner.spef"
}

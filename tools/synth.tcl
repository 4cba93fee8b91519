# gatesyn synthesis of one level

set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

# libraries, macros last because the first one sets the time unit
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# registers pair by name and polarity with the RTL, so the rtl and equivalence checks can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources and black boxes
set options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(VERILOG_FILES)

# level settings
set level_hook [file join [file dirname [info script]] ${top}_synth.tcl]
if {[file exists $level_hook]} {
  puts "synth: sourcing $level_hook"
  source $level_hook
}

# constraints in the flow's own mode, with scan_en and test_mode left free
read_sdc -read_dir $::env(SIGNOFF_HOME) $::env(SDC_FILE)

puts "synth: building $top"
synthesize -stages $results/stages

report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_checks.txt
report_memories > $reports/synth_memories.txt
write_netlist $results/$top.v
report_results

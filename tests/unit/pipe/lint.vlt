`verilator_config
// The ICG model is a latch by design.
lint_off -rule LATCH -file "*models/ICGx1_ASAP7_75t_R.v"

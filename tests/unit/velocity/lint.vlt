`verilator_config
// The package serves every unit, and the ICG model is a latch by design.
lint_off -rule UNUSEDPARAM -file "*rtl/sde_pkg.sv"
lint_off -rule LATCH -file "*models/ICGx1_ASAP7_75t_R.v"

rtl/sde_pkg.sv
models/fakeram7_2048x39.v
models/ICGx1_ASAP7_75t_R.v
rtl/sde_clock_gate.sv
rtl/sde_greater.sv
rtl/sde_maxfreq.sv
rtl/sde_gather.sv
rtl/sde_solver_round.sv
rtl/sde_solver.sv
rtl/sde_record_station.sv
rtl/sde_tracker_ram.sv
rtl/sde_tracker.sv
rtl/sde_egress.sv
rtl/sde_velocity_path.sv

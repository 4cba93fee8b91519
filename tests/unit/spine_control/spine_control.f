--timescale 1ps/1ps
rtl/sde_pkg.sv
rtl/sde_sync.sv
rtl/sde_reset_sync.sv
rtl/sde_clock_gate.sv
models/ICGx1_ASAP7_75t_R.v
rtl/sde_handshake_source.sv
rtl/sde_ingest.sv
rtl/sde_settings.sv
rtl/sde_core_bridge.sv
rtl/sde_apb_regs.sv
rtl/sde_fbus_station.sv
tests/unit/spine_control/tb_spine_control.sv

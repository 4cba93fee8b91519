rtl/sde_pkg.sv
models/fakeram7_256x32.v
models/fakeregfile_64x64.v
models/ICGx1_ASAP7_75t_R.v
rtl/sde_clock_gate.sv
rtl/sde_reset_sync.sv
rtl/sde_bank.sv
rtl/sde_loader.sv
rtl/sde_sequencer.sv
rtl/sde_xbar.sv
rtl/sde_window.sv
rtl/sde_twiddle_mult.sv
rtl/sde_fft_stage.sv
rtl/sde_fft64.sv
rtl/sde_power.sv
rtl/sde_accum_ram.sv
rtl/sde_accum.sv
rtl/sde_spectrum_link.sv
rtl/sde_pipe.sv
rtl/sde_slice.sv
tests/unit/slice/tb_slice.sv

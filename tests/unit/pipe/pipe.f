models/ICGx1_ASAP7_75t_R.v
models/fakeregfile_64x64.v
rtl/sde_clock_gate.sv
rtl/sde_window.sv
rtl/sde_fft_stage.sv
rtl/sde_twiddle_mult.sv
rtl/sde_fft64.sv
rtl/sde_power.sv
rtl/sde_accum_ram.sv
rtl/sde_accum.sv
rtl/sde_spectrum_link.sv
rtl/sde_pipe.sv
tests/unit/pipe/sde_pipe_tb.sv

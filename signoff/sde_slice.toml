# Karst-SDE slice: implementation
include = "signoff/sde_slice.limits.toml"
design = "designs/sde_slice.json"

[files]
synth = "build/sde_slice/synth/sde_slice.v"
def = "build/sde_slice/6_final.def"
gds = "build/sde_slice/6_final.gds"

# Speed grade of release 1.4: clk at 1.5 GHz in func
[[goal]]
figure = "period_ns"
max = 0.6667

# Power on the sustained workload at TT, release 1.3 (219.9 mW at release 1.2)
[[goal]]
figure = "power_mw"
max = 140.0

[[mode]]
name = "func"
sdc = ["constraints/sde_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sde_slice.sdc"]

# Port budgets of the slice, by interface, from the worst of its four placements
# (doc/integration.rst, Slice port budgets). The first entry that names a port binds it.

# Spectrum links and credits must hold 22 ps past the clock for the top's capture.
[[timing.port]]
name = "sp*"
modes = ["func"]
output_ns = [-0.022, 0.3996]

[[timing.port]]
name = "sp*"
modes = ["shift"]
output_ns = [-0.022, 3.0]

[[timing.port]]
name = "ld_free"
modes = ["func"]
output_ns = [-0.022, 0.3996]

[[timing.port]]
name = "ld_free"
modes = ["shift"]
output_ns = [-0.022, 3.0]

# Scan outputs leave the top half a period and 118 ps for its lockup latch, and
# hold as the links do.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.022, 0.451]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.022, 3.0]

# Loader, pipe_hold and scan inputs arrive 60% of the period after the clock and
# may change from it on.
[[timing.port]]
name = "ld_*"
modes = ["func", "shift"]
input_pct = [0, 60]

[[timing.port]]
name = "pipe_hold"
modes = ["func", "shift"]
input_pct = [0, 60]

[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_pct = [0, 60]

# The status output leaves within 40% of the period into the top's synchroniser.
[[timing.port]]
name = "sts_busy"
modes = ["func", "shift"]
output_pct = [0, 60]

# drivers and loads of every port
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The reset pin asserts asynchronously and is released by the slice's own synchroniser.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin into the slice's reset synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchroniser, so the tester drives every flop's reset from the pin and holds it steady while it shifts"

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# The slice's own testbench compares every spectrum bin with the reference model,
# which the top testbench sees only through velocity records.
[[extra_bench]]
top = "sde_slice_tb"
files = ["tb/sde_slice_tb.sv"]
plusargs = ["+test=stream", "+test=hold", "+test=malformed", "+test=reset", "+test=reset_access", "+test=release_access",
  "+test=scan"]
timescale = "1ns/1ps"

# The top's tracker memory, for the testbench that tests the slice where it stands
[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after placement"

# The twiddle table lists all 64 exponents, but the first multiplier only selects
# k1 * m (k1 up to 3, m up to 15) and the second only 4 * k2 * s (k2 and s up to 3),
# so no input reaches these 33 entries.
[[coverage.exclude]]
module = "sde_twiddle_mult"
text = [
  "6'd17: twiddle", "6'd19: twiddle", "6'd23: twiddle", "6'd25: twiddle", "6'd29: twiddle", "6'd31: twiddle",
  "6'd32: twiddle", "6'd34: twiddle", "6'd35: twiddle", "6'd37: twiddle", "6'd38: twiddle", "6'd40: twiddle",
  "6'd41: twiddle", "6'd43: twiddle", "6'd44: twiddle", "6'd46: twiddle", "6'd47: twiddle", "6'd48: twiddle",
  "6'd49: twiddle", "6'd50: twiddle", "6'd51: twiddle", "6'd52: twiddle", "6'd53: twiddle", "6'd54: twiddle",
  "6'd55: twiddle", "6'd56: twiddle", "6'd57: twiddle", "6'd58: twiddle", "6'd59: twiddle", "6'd60: twiddle",
  "6'd61: twiddle", "6'd62: twiddle", "6'd63: twiddle"
]
reason = "exponents that neither twiddle multiplier can form from its slot index"

# Karst-SDE top level: implementation
include = "signoff/sde_top.limits.toml"
design = "designs/sde_top.json"
patience = 2

[files]
synth = "build/sde_top/synth/sde_top.v"
def = "build/sde_top/6_final.def"
gds = "build/sde_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sde_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sde_top.sdc"]

# The port budgets of the stream and frame-bus ports hold in shift too, where
# only the scan ports carry data.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fbus_*"
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# In shift pclk runs at 5 ns, and APB keeps 40% of the period outside, as in func.
[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan data gets 40% of the core period outside in every mode.
[[timing.port]]
name = "scan_in*"
input_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
output_pct = [0, 40]
load_ff = 4.0

# clocks, resets and test controls
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The resets assert asynchronously and are released by the spine's synchronisers
# and by each slice's own.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "core and APB reset pins into their reset synchronisers"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the synchronisers, so the tester drives every flop's reset from the pins and holds them steady while it shifts"

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# memories inside the slice
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "sde_slice"
lef = "build/sde_slice/views/sde_slice.lef"
gds = "build/sde_slice/6_final.gds"
lib = { slow = "build/sde_slice/views/sde_slice_SS.lib", typical = "build/sde_slice/views/sde_slice_TT.lib", fast = "build/sde_slice/views/sde_slice_FF.lib" }

# The flow swaps every flop for a scan flop after the floorplan and stitches the
# chains after the first placement. Each top chain starts at the open end of the
# slice chains that its scan_in feeds, and the RTL ties scan_out low until then.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_core", "scan_lockup_apb"]
reason = "lockup latches where the last chain passes from the core clock to the APB clock and back"

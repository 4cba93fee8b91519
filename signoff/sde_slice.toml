# Karst-SDE slice: implementation
include = "signoff/sde_slice.limits.toml"
design = "designs/sde_slice.json"

[files]
synth = "build/sde_slice/synth/sde_slice.v"
def = "build/sde_slice/6_final.def"
gds = "build/sde_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sde_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sde_slice.sdc"]

# Port budgets of the slice: inputs arrive 60% of the period after the clock, and outputs
# must leave within 40% of it, in every mode.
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

# The top's tracker memory, for the testbench that tests the slice where it stands
[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after placement"

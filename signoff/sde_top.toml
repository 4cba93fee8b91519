# Karst-SDE top level: implementation
include = "signoff/sde_top.limits.toml"
design = "designs/sde_top.json"
patience = 2

# The slice's abstract and timing views; -D slice_views=FOLDER times the top
# against another copy of them.
[vars]
slice_views = "build/sde_slice/views"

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
scheme = "other"
from = ["rst_n"]
to = ["u_slice_ne.rst_n", "u_slice_nw.rst_n", "u_slice_se.rst_n", "u_slice_sw.rst_n"]
modes = ["func"]
reason = "each slice releases the core reset through its own reset synchroniser, which the slice's own sign-off checks"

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

# Single status, request and acknowledge bits pass between clk and pclk through
# the two-flop synchronisers of the receiving side.
[[crossing]]
scheme = "synchroniser"
from = ["u_slice_ne.sts_busy", "u_slice_nw.sts_busy", "u_slice_se.sts_busy", "u_slice_sw.sts_busy", "u_spine.u_apb_regs.g_status[0].u_sync.stage2", "u_spine.u_apb_regs.u_clear_source.req", "u_spine.u_apb_regs.u_settings_source.req", "u_spine.u_apb_regs.u_trk_source.req", "u_spine.u_core_bridge.clear_ack", "u_spine.u_core_bridge.reset_report", "u_spine.u_core_bridge.trk_ack", "u_spine.u_ingest.errors", "u_spine.u_settings.cur_gen", "u_spine.u_settings.settings_ack", "u_spine.u_settings.settings_valid", "u_spine.u_velocity_path.u_tracker.clearing"]
reason = "busy and error flags, the settings, tracker and clear requests and their acknowledges, each a single bit into a synchroniser"

# The data of the four-phase handshakes stays unchanged from the request until
# the acknowledge, and the receiving side takes it on the edge that its
# synchronised request or acknowledge allows.
[[crossing]]
scheme = "qualified"
from = ["u_spine.u_apb_regs.bundle_shift", "u_spine.u_apb_regs.bundle_p", "u_spine.u_apb_regs.bundle_floor"]
to = ["u_spine.u_settings.cfg_shift", "u_spine.u_settings.cfg_p", "u_spine.u_settings.cfg_floor"]
reason = "the settings bundle, held while settings_req is high and written into the core's copy on the accept that follows the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_apb_regs.trk_region", "u_spine.u_apb_regs.trk_clear"]
to = ["u_spine.u_core_bridge.trk_region", "u_spine.u_core_bridge.trk_clear"]
reason = "the tracker request's region and operation, held while trk_req is high and taken at the launch that follows the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_core_bridge.trk_snapshot"]
to = ["u_spine.u_apb_regs.snapshot"]
reason = "the tracker word, held while trk_ack is high and taken by the APB side once the synchronised acknowledge is seen"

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
lef = "$slice_views/sde_slice.lef"
gds = "build/sde_slice/6_final.gds"
lib = { slow = "$slice_views/sde_slice_SS.lib", typical = "$slice_views/sde_slice_TT.lib", fast = "$slice_views/sde_slice_FF.lib" }

# The flow swaps every flop for a scan flop after the floorplan and stitches the
# chains after the first placement. Each top chain starts at the open end of the
# slice chains that its scan_in feeds, and the RTL ties scan_out low until then.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after placement"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[59]", "m_axis_tdata[60]", "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]"]
reason = "record bits 63:59 are zero by the record layout of the interface guide"

[[allow]]
what = "unread_input"
names = ["s_axis_tuser[13]", "s_axis_tuser[14]", "s_axis_tuser[15]"]
reason = "the region is s_axis_tuser[12:0], and bits 15:13 are unused by the interface guide"

[[allow]]
what = "latch"
names = ["scan_lockup_core", "scan_lockup_apb"]
reason = "lockup latches where the last chain passes from the core clock to the APB clock and back"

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

# The SoC feeds the top through flip-chip bumps on the M9 straps: pads of 16 um
# at a pitch of 27.0 um both ways, in columns that alternate VDD and VSS (104
# on VDD, 91 on VSS). Each bump feeds its strap at points spread under its
# pad. The points are written by make top-bumps.
[power]
sources.VDD = [["M9", 7.3, 5.5], ["M9", 7.3, 9.5], ["M9", 7.3, 13.5], ["M9", 7.3, 17.5], ["M9", 7.3, 21.5], ["M9", 7.3, 32.5], ["M9", 7.3, 36.5], ["M9", 7.3, 40.5], ["M9", 7.3, 44.5], ["M9", 7.3, 48.5], ["M9", 7.3, 59.5], ["M9", 7.3, 63.5], ["M9", 7.3, 67.5], ["M9", 7.3, 71.5], ["M9", 7.3, 75.5], ["M9", 7.3, 86.5], ["M9", 7.3, 90.5], ["M9", 7.3, 94.5], ["M9", 7.3, 98.5], ["M9", 7.3, 102.5], ["M9", 7.3, 113.5], ["M9", 7.3, 117.5], ["M9", 7.3, 121.5], ["M9", 7.3, 125.5], ["M9", 7.3, 129.5], ["M9", 7.3, 140.5], ["M9", 7.3, 144.5], ["M9", 7.3, 148.5], ["M9", 7.3, 152.5], ["M9", 7.3, 156.5], ["M9", 7.3, 167.5], ["M9", 7.3, 171.5], ["M9", 7.3, 175.5], ["M9", 7.3, 179.5], ["M9", 7.3, 183.5], ["M9", 7.3, 194.5], ["M9", 7.3, 198.5], ["M9", 7.3, 202.5], ["M9", 7.3, 206.5], ["M9", 7.3, 210.5], ["M9", 7.3, 221.5], ["M9", 7.3, 225.5], ["M9", 7.3, 229.5], ["M9", 7.3, 233.5], ["M9", 7.3, 237.5], ["M9", 7.3, 248.5], ["M9", 7.3, 252.5], ["M9", 7.3, 256.5], ["M9", 7.3, 260.5], ["M9", 7.3, 264.5], ["M9", 7.3, 275.5], ["M9", 7.3, 279.5], ["M9", 7.3, 283.5], ["M9", 7.3, 287.5], ["M9", 7.3, 291.5], ["M9", 7.3, 302.5], ["M9", 7.3, 306.5], ["M9", 7.3, 310.5], ["M9", 7.3, 314.5], ["M9", 7.3, 318.5], ["M9", 7.3, 329.5], ["M9", 7.3, 333.5], ["M9", 7.3, 337.5], ["M9", 7.3, 341.5], ["M9", 7.3, 345.5], ["M9", 61.3, 5.5], ["M9", 61.3, 9.5], ["M9", 61.3, 13.5], ["M9", 61.3, 17.5], ["M9", 61.3, 21.5], ["M9", 61.3, 32.5], ["M9", 61.3, 36.5], ["M9", 61.3, 40.5], ["M9", 61.3, 44.5], ["M9", 61.3, 48.5], ["M9", 61.3, 59.5], ["M9", 61.3, 63.5], ["M9", 61.3, 67.5], ["M9", 61.3, 71.5], ["M9", 61.3, 75.5], ["M9", 61.3, 86.5], ["M9", 61.3, 90.5], ["M9", 61.3, 94.5], ["M9", 61.3, 98.5], ["M9", 61.3, 102.5], ["M9", 61.3, 113.5], ["M9", 61.3, 117.5], ["M9", 61.3, 121.5], ["M9", 61.3, 125.5], ["M9", 61.3, 129.5], ["M9", 61.3, 140.5], ["M9", 61.3, 144.5], ["M9", 61.3, 148.5], ["M9", 61.3, 152.5], ["M9", 61.3, 156.5], ["M9", 61.3, 167.5], ["M9", 61.3, 171.5], ["M9", 61.3, 175.5], ["M9", 61.3, 179.5], ["M9", 61.3, 183.5], ["M9", 61.3, 194.5], ["M9", 61.3, 198.5], ["M9", 61.3, 202.5], ["M9", 61.3, 206.5], ["M9", 61.3, 210.5], ["M9", 61.3, 221.5], ["M9", 61.3, 225.5], ["M9", 61.3, 229.5], ["M9", 61.3, 233.5], ["M9", 61.3, 237.5], ["M9", 61.3, 248.5], ["M9", 61.3, 252.5], ["M9", 61.3, 256.5], ["M9", 61.3, 260.5], ["M9", 61.3, 264.5], ["M9", 61.3, 275.5], ["M9", 61.3, 279.5], ["M9", 61.3, 283.5], ["M9", 61.3, 287.5], ["M9", 61.3, 291.5], ["M9", 61.3, 302.5], ["M9", 61.3, 306.5], ["M9", 61.3, 310.5], ["M9", 61.3, 314.5], ["M9", 61.3, 318.5], ["M9", 61.3, 329.5], ["M9", 61.3, 333.5], ["M9", 61.3, 337.5], ["M9", 61.3, 341.5], ["M9", 61.3, 345.5], ["M9", 115.3, 5.5], ["M9", 115.3, 9.5], ["M9", 115.3, 13.5], ["M9", 115.3, 17.5], ["M9", 115.3, 21.5], ["M9", 115.3, 32.5], ["M9", 115.3, 36.5], ["M9", 115.3, 40.5], ["M9", 115.3, 44.5], ["M9", 115.3, 48.5], ["M9", 115.3, 59.5], ["M9", 115.3, 63.5], ["M9", 115.3, 67.5], ["M9", 115.3, 71.5], ["M9", 115.3, 75.5], ["M9", 115.3, 86.5], ["M9", 115.3, 90.5], ["M9", 115.3, 94.5], ["M9", 115.3, 98.5], ["M9", 115.3, 102.5], ["M9", 115.3, 113.5], ["M9", 115.3, 117.5], ["M9", 115.3, 121.5], ["M9", 115.3, 125.5], ["M9", 115.3, 129.5], ["M9", 115.3, 140.5], ["M9", 115.3, 144.5], ["M9", 115.3, 148.5], ["M9", 115.3, 152.5], ["M9", 115.3, 156.5], ["M9", 115.3, 167.5], ["M9", 115.3, 171.5], ["M9", 115.3, 175.5], ["M9", 115.3, 179.5], ["M9", 115.3, 183.5], ["M9", 115.3, 194.5], ["M9", 115.3, 198.5], ["M9", 115.3, 202.5], ["M9", 115.3, 206.5], ["M9", 115.3, 210.5], ["M9", 115.3, 221.5], ["M9", 115.3, 225.5], ["M9", 115.3, 229.5], ["M9", 115.3, 233.5], ["M9", 115.3, 237.5], ["M9", 115.3, 248.5], ["M9", 115.3, 252.5], ["M9", 115.3, 256.5], ["M9", 115.3, 260.5], ["M9", 115.3, 264.5], ["M9", 115.3, 275.5], ["M9", 115.3, 279.5], ["M9", 115.3, 283.5], ["M9", 115.3, 287.5], ["M9", 115.3, 291.5], ["M9", 115.3, 302.5], ["M9", 115.3, 306.5], ["M9", 115.3, 310.5], ["M9", 115.3, 314.5], ["M9", 115.3, 318.5], ["M9", 115.3, 329.5], ["M9", 115.3, 333.5], ["M9", 115.3, 337.5], ["M9", 115.3, 341.5], ["M9", 115.3, 345.5], ["M9", 169.3, 5.5], ["M9", 169.3, 9.5], ["M9", 169.3, 13.5], ["M9", 169.3, 17.5], ["M9", 169.3, 21.5], ["M9", 169.3, 32.5], ["M9", 169.3, 36.5], ["M9", 169.3, 40.5], ["M9", 169.3, 44.5], ["M9", 169.3, 48.5], ["M9", 169.3, 59.5], ["M9", 169.3, 63.5], ["M9", 169.3, 67.5], ["M9", 169.3, 71.5], ["M9", 169.3, 75.5], ["M9", 169.3, 86.5], ["M9", 169.3, 90.5], ["M9", 169.3, 94.5], ["M9", 169.3, 98.5], ["M9", 169.3, 102.5], ["M9", 169.3, 113.5], ["M9", 169.3, 117.5], ["M9", 169.3, 121.5], ["M9", 169.3, 125.5], ["M9", 169.3, 129.5], ["M9", 169.3, 140.5], ["M9", 169.3, 144.5], ["M9", 169.3, 148.5], ["M9", 169.3, 152.5], ["M9", 169.3, 156.5], ["M9", 169.3, 167.5], ["M9", 169.3, 171.5], ["M9", 169.3, 175.5], ["M9", 169.3, 179.5], ["M9", 169.3, 183.5], ["M9", 169.3, 194.5], ["M9", 169.3, 198.5], ["M9", 169.3, 202.5], ["M9", 169.3, 206.5], ["M9", 169.3, 210.5], ["M9", 169.3, 221.5], ["M9", 169.3, 225.5], ["M9", 169.3, 229.5], ["M9", 169.3, 233.5], ["M9", 169.3, 237.5], ["M9", 169.3, 248.5], ["M9", 169.3, 252.5], ["M9", 169.3, 256.5], ["M9", 169.3, 260.5], ["M9", 169.3, 264.5], ["M9", 169.3, 275.5], ["M9", 169.3, 279.5], ["M9", 169.3, 283.5], ["M9", 169.3, 287.5], ["M9", 169.3, 291.5], ["M9", 169.3, 302.5], ["M9", 169.3, 306.5], ["M9", 169.3, 310.5], ["M9", 169.3, 314.5], ["M9", 169.3, 318.5], ["M9", 169.3, 329.5], ["M9", 169.3, 333.5], ["M9", 169.3, 337.5], ["M9", 169.3, 341.5], ["M9", 169.3, 345.5], ["M9", 223.3, 5.5], ["M9", 223.3, 9.5], ["M9", 223.3, 13.5], ["M9", 223.3, 17.5], ["M9", 223.3, 21.5], ["M9", 223.3, 32.5], ["M9", 223.3, 36.5], ["M9", 223.3, 40.5], ["M9", 223.3, 44.5], ["M9", 223.3, 48.5], ["M9", 223.3, 59.5], ["M9", 223.3, 63.5], ["M9", 223.3, 67.5], ["M9", 223.3, 71.5], ["M9", 223.3, 75.5], ["M9", 223.3, 86.5], ["M9", 223.3, 90.5], ["M9", 223.3, 94.5], ["M9", 223.3, 98.5], ["M9", 223.3, 102.5], ["M9", 223.3, 113.5], ["M9", 223.3, 117.5], ["M9", 223.3, 121.5], ["M9", 223.3, 125.5], ["M9", 223.3, 129.5], ["M9", 223.3, 140.5], ["M9", 223.3, 144.5], ["M9", 223.3, 148.5], ["M9", 223.3, 152.5], ["M9", 223.3, 156.5], ["M9", 223.3, 167.5], ["M9", 223.3, 171.5], ["M9", 223.3, 175.5], ["M9", 223.3, 179.5], ["M9", 223.3, 183.5], ["M9", 223.3, 194.5], ["M9", 223.3, 198.5], ["M9", 223.3, 202.5], ["M9", 223.3, 206.5], ["M9", 223.3, 210.5], ["M9", 223.3, 221.5], ["M9", 223.3, 225.5], ["M9", 223.3, 229.5], ["M9", 223.3, 233.5], ["M9", 223.3, 237.5], ["M9", 223.3, 248.5], ["M9", 223.3, 252.5], ["M9", 223.3, 256.5], ["M9", 223.3, 260.5], ["M9", 223.3, 264.5], ["M9", 223.3, 275.5], ["M9", 223.3, 279.5], ["M9", 223.3, 283.5], ["M9", 223.3, 287.5], ["M9", 223.3, 291.5], ["M9", 223.3, 302.5], ["M9", 223.3, 306.5], ["M9", 223.3, 310.5], ["M9", 223.3, 314.5], ["M9", 223.3, 318.5], ["M9", 223.3, 329.5], ["M9", 223.3, 333.5], ["M9", 223.3, 337.5], ["M9", 223.3, 341.5], ["M9", 223.3, 345.5], ["M9", 277.3, 5.5], ["M9", 277.3, 9.5], ["M9", 277.3, 13.5], ["M9", 277.3, 17.5], ["M9", 277.3, 21.5], ["M9", 277.3, 32.5], ["M9", 277.3, 36.5], ["M9", 277.3, 40.5], ["M9", 277.3, 44.5], ["M9", 277.3, 48.5], ["M9", 277.3, 59.5], ["M9", 277.3, 63.5], ["M9", 277.3, 67.5], ["M9", 277.3, 71.5], ["M9", 277.3, 75.5], ["M9", 277.3, 86.5], ["M9", 277.3, 90.5], ["M9", 277.3, 94.5], ["M9", 277.3, 98.5], ["M9", 277.3, 102.5], ["M9", 277.3, 113.5], ["M9", 277.3, 117.5], ["M9", 277.3, 121.5], ["M9", 277.3, 125.5], ["M9", 277.3, 129.5], ["M9", 277.3, 140.5], ["M9", 277.3, 144.5], ["M9", 277.3, 148.5], ["M9", 277.3, 152.5], ["M9", 277.3, 156.5], ["M9", 277.3, 167.5], ["M9", 277.3, 171.5], ["M9", 277.3, 175.5], ["M9", 277.3, 179.5], ["M9", 277.3, 183.5], ["M9", 277.3, 194.5], ["M9", 277.3, 198.5], ["M9", 277.3, 202.5], ["M9", 277.3, 206.5], ["M9", 277.3, 210.5], ["M9", 277.3, 221.5], ["M9", 277.3, 225.5], ["M9", 277.3, 229.5], ["M9", 277.3, 233.5], ["M9", 277.3, 237.5], ["M9", 277.3, 248.5], ["M9", 277.3, 252.5], ["M9", 277.3, 256.5], ["M9", 277.3, 260.5], ["M9", 277.3, 264.5], ["M9", 277.3, 275.5], ["M9", 277.3, 279.5], ["M9", 277.3, 283.5], ["M9", 277.3, 287.5], ["M9", 277.3, 291.5], ["M9", 277.3, 302.5], ["M9", 277.3, 306.5], ["M9", 277.3, 310.5], ["M9", 277.3, 314.5], ["M9", 277.3, 318.5], ["M9", 277.3, 329.5], ["M9", 277.3, 333.5], ["M9", 277.3, 337.5], ["M9", 277.3, 341.5], ["M9", 277.3, 345.5], ["M9", 331.3, 5.5], ["M9", 331.3, 9.5], ["M9", 331.3, 13.5], ["M9", 331.3, 17.5], ["M9", 331.3, 21.5], ["M9", 331.3, 32.5], ["M9", 331.3, 36.5], ["M9", 331.3, 40.5], ["M9", 331.3, 44.5], ["M9", 331.3, 48.5], ["M9", 331.3, 59.5], ["M9", 331.3, 63.5], ["M9", 331.3, 67.5], ["M9", 331.3, 71.5], ["M9", 331.3, 75.5], ["M9", 331.3, 86.5], ["M9", 331.3, 90.5], ["M9", 331.3, 94.5], ["M9", 331.3, 98.5], ["M9", 331.3, 102.5], ["M9", 331.3, 113.5], ["M9", 331.3, 117.5], ["M9", 331.3, 121.5], ["M9", 331.3, 125.5], ["M9", 331.3, 129.5], ["M9", 331.3, 140.5], ["M9", 331.3, 144.5], ["M9", 331.3, 148.5], ["M9", 331.3, 152.5], ["M9", 331.3, 156.5], ["M9", 331.3, 167.5], ["M9", 331.3, 171.5], ["M9", 331.3, 175.5], ["M9", 331.3, 179.5], ["M9", 331.3, 183.5], ["M9", 331.3, 194.5], ["M9", 331.3, 198.5], ["M9", 331.3, 202.5], ["M9", 331.3, 206.5], ["M9", 331.3, 210.5], ["M9", 331.3, 221.5], ["M9", 331.3, 225.5], ["M9", 331.3, 229.5], ["M9", 331.3, 233.5], ["M9", 331.3, 237.5], ["M9", 331.3, 248.5], ["M9", 331.3, 252.5], ["M9", 331.3, 256.5], ["M9", 331.3, 260.5], ["M9", 331.3, 264.5], ["M9", 331.3, 275.5], ["M9", 331.3, 279.5], ["M9", 331.3, 283.5], ["M9", 331.3, 287.5], ["M9", 331.3, 291.5], ["M9", 331.3, 302.5], ["M9", 331.3, 306.5], ["M9", 331.3, 310.5], ["M9", 331.3, 314.5], ["M9", 331.3, 318.5], ["M9", 331.3, 329.5], ["M9", 331.3, 333.5], ["M9", 331.3, 337.5], ["M9", 331.3, 341.5], ["M9", 331.3, 345.5], ["M9", 385.3, 5.5], ["M9", 385.3, 9.5], ["M9", 385.3, 13.5], ["M9", 385.3, 17.5], ["M9", 385.3, 21.5], ["M9", 385.3, 32.5], ["M9", 385.3, 36.5], ["M9", 385.3, 40.5], ["M9", 385.3, 44.5], ["M9", 385.3, 48.5], ["M9", 385.3, 59.5], ["M9", 385.3, 63.5], ["M9", 385.3, 67.5], ["M9", 385.3, 71.5], ["M9", 385.3, 75.5], ["M9", 385.3, 86.5], ["M9", 385.3, 90.5], ["M9", 385.3, 94.5], ["M9", 385.3, 98.5], ["M9", 385.3, 102.5], ["M9", 385.3, 113.5], ["M9", 385.3, 117.5], ["M9", 385.3, 121.5], ["M9", 385.3, 125.5], ["M9", 385.3, 129.5], ["M9", 385.3, 140.5], ["M9", 385.3, 144.5], ["M9", 385.3, 148.5], ["M9", 385.3, 152.5], ["M9", 385.3, 156.5], ["M9", 385.3, 167.5], ["M9", 385.3, 171.5], ["M9", 385.3, 175.5], ["M9", 385.3, 179.5], ["M9", 385.3, 183.5], ["M9", 385.3, 194.5], ["M9", 385.3, 198.5], ["M9", 385.3, 202.5], ["M9", 385.3, 206.5], ["M9", 385.3, 210.5], ["M9", 385.3, 221.5], ["M9", 385.3, 225.5], ["M9", 385.3, 229.5], ["M9", 385.3, 233.5], ["M9", 385.3, 237.5], ["M9", 385.3, 248.5], ["M9", 385.3, 252.5], ["M9", 385.3, 256.5], ["M9", 385.3, 260.5], ["M9", 385.3, 264.5], ["M9", 385.3, 275.5], ["M9", 385.3, 279.5], ["M9", 385.3, 283.5], ["M9", 385.3, 287.5], ["M9", 385.3, 291.5], ["M9", 385.3, 302.5], ["M9", 385.3, 306.5], ["M9", 385.3, 310.5], ["M9", 385.3, 314.5], ["M9", 385.3, 318.5], ["M9", 385.3, 329.5], ["M9", 385.3, 333.5], ["M9", 385.3, 337.5], ["M9", 385.3, 341.5], ["M9", 385.3, 345.5]]
sources.VSS = [["M9", 34.3, 5.5], ["M9", 34.3, 9.5], ["M9", 34.3, 13.5], ["M9", 34.3, 17.5], ["M9", 34.3, 21.5], ["M9", 34.3, 32.5], ["M9", 34.3, 36.5], ["M9", 34.3, 40.5], ["M9", 34.3, 44.5], ["M9", 34.3, 48.5], ["M9", 34.3, 59.5], ["M9", 34.3, 63.5], ["M9", 34.3, 67.5], ["M9", 34.3, 71.5], ["M9", 34.3, 75.5], ["M9", 34.3, 86.5], ["M9", 34.3, 90.5], ["M9", 34.3, 94.5], ["M9", 34.3, 98.5], ["M9", 34.3, 102.5], ["M9", 34.3, 113.5], ["M9", 34.3, 117.5], ["M9", 34.3, 121.5], ["M9", 34.3, 125.5], ["M9", 34.3, 129.5], ["M9", 34.3, 140.5], ["M9", 34.3, 144.5], ["M9", 34.3, 148.5], ["M9", 34.3, 152.5], ["M9", 34.3, 156.5], ["M9", 34.3, 167.5], ["M9", 34.3, 171.5], ["M9", 34.3, 175.5], ["M9", 34.3, 179.5], ["M9", 34.3, 183.5], ["M9", 34.3, 194.5], ["M9", 34.3, 198.5], ["M9", 34.3, 202.5], ["M9", 34.3, 206.5], ["M9", 34.3, 210.5], ["M9", 34.3, 221.5], ["M9", 34.3, 225.5], ["M9", 34.3, 229.5], ["M9", 34.3, 233.5], ["M9", 34.3, 237.5], ["M9", 34.3, 248.5], ["M9", 34.3, 252.5], ["M9", 34.3, 256.5], ["M9", 34.3, 260.5], ["M9", 34.3, 264.5], ["M9", 34.3, 275.5], ["M9", 34.3, 279.5], ["M9", 34.3, 283.5], ["M9", 34.3, 287.5], ["M9", 34.3, 291.5], ["M9", 34.3, 302.5], ["M9", 34.3, 306.5], ["M9", 34.3, 310.5], ["M9", 34.3, 314.5], ["M9", 34.3, 318.5], ["M9", 34.3, 329.5], ["M9", 34.3, 333.5], ["M9", 34.3, 337.5], ["M9", 34.3, 341.5], ["M9", 34.3, 345.5], ["M9", 88.3, 5.5], ["M9", 88.3, 9.5], ["M9", 88.3, 13.5], ["M9", 88.3, 17.5], ["M9", 88.3, 21.5], ["M9", 88.3, 32.5], ["M9", 88.3, 36.5], ["M9", 88.3, 40.5], ["M9", 88.3, 44.5], ["M9", 88.3, 48.5], ["M9", 88.3, 59.5], ["M9", 88.3, 63.5], ["M9", 88.3, 67.5], ["M9", 88.3, 71.5], ["M9", 88.3, 75.5], ["M9", 88.3, 86.5], ["M9", 88.3, 90.5], ["M9", 88.3, 94.5], ["M9", 88.3, 98.5], ["M9", 88.3, 102.5], ["M9", 88.3, 113.5], ["M9", 88.3, 117.5], ["M9", 88.3, 121.5], ["M9", 88.3, 125.5], ["M9", 88.3, 129.5], ["M9", 88.3, 140.5], ["M9", 88.3, 144.5], ["M9", 88.3, 148.5], ["M9", 88.3, 152.5], ["M9", 88.3, 156.5], ["M9", 88.3, 167.5], ["M9", 88.3, 171.5], ["M9", 88.3, 175.5], ["M9", 88.3, 179.5], ["M9", 88.3, 183.5], ["M9", 88.3, 194.5], ["M9", 88.3, 198.5], ["M9", 88.3, 202.5], ["M9", 88.3, 206.5], ["M9", 88.3, 210.5], ["M9", 88.3, 221.5], ["M9", 88.3, 225.5], ["M9", 88.3, 229.5], ["M9", 88.3, 233.5], ["M9", 88.3, 237.5], ["M9", 88.3, 248.5], ["M9", 88.3, 252.5], ["M9", 88.3, 256.5], ["M9", 88.3, 260.5], ["M9", 88.3, 264.5], ["M9", 88.3, 275.5], ["M9", 88.3, 279.5], ["M9", 88.3, 283.5], ["M9", 88.3, 287.5], ["M9", 88.3, 291.5], ["M9", 88.3, 302.5], ["M9", 88.3, 306.5], ["M9", 88.3, 310.5], ["M9", 88.3, 314.5], ["M9", 88.3, 318.5], ["M9", 88.3, 329.5], ["M9", 88.3, 333.5], ["M9", 88.3, 337.5], ["M9", 88.3, 341.5], ["M9", 88.3, 345.5], ["M9", 142.3, 5.5], ["M9", 142.3, 9.5], ["M9", 142.3, 13.5], ["M9", 142.3, 17.5], ["M9", 142.3, 21.5], ["M9", 142.3, 32.5], ["M9", 142.3, 36.5], ["M9", 142.3, 40.5], ["M9", 142.3, 44.5], ["M9", 142.3, 48.5], ["M9", 142.3, 59.5], ["M9", 142.3, 63.5], ["M9", 142.3, 67.5], ["M9", 142.3, 71.5], ["M9", 142.3, 75.5], ["M9", 142.3, 86.5], ["M9", 142.3, 90.5], ["M9", 142.3, 94.5], ["M9", 142.3, 98.5], ["M9", 142.3, 102.5], ["M9", 142.3, 113.5], ["M9", 142.3, 117.5], ["M9", 142.3, 121.5], ["M9", 142.3, 125.5], ["M9", 142.3, 129.5], ["M9", 142.3, 140.5], ["M9", 142.3, 144.5], ["M9", 142.3, 148.5], ["M9", 142.3, 152.5], ["M9", 142.3, 156.5], ["M9", 142.3, 167.5], ["M9", 142.3, 171.5], ["M9", 142.3, 175.5], ["M9", 142.3, 179.5], ["M9", 142.3, 183.5], ["M9", 142.3, 194.5], ["M9", 142.3, 198.5], ["M9", 142.3, 202.5], ["M9", 142.3, 206.5], ["M9", 142.3, 210.5], ["M9", 142.3, 221.5], ["M9", 142.3, 225.5], ["M9", 142.3, 229.5], ["M9", 142.3, 233.5], ["M9", 142.3, 237.5], ["M9", 142.3, 248.5], ["M9", 142.3, 252.5], ["M9", 142.3, 256.5], ["M9", 142.3, 260.5], ["M9", 142.3, 264.5], ["M9", 142.3, 275.5], ["M9", 142.3, 279.5], ["M9", 142.3, 283.5], ["M9", 142.3, 287.5], ["M9", 142.3, 291.5], ["M9", 142.3, 302.5], ["M9", 142.3, 306.5], ["M9", 142.3, 310.5], ["M9", 142.3, 314.5], ["M9", 142.3, 318.5], ["M9", 142.3, 329.5], ["M9", 142.3, 333.5], ["M9", 142.3, 337.5], ["M9", 142.3, 341.5], ["M9", 142.3, 345.5], ["M9", 196.3, 5.5], ["M9", 196.3, 9.5], ["M9", 196.3, 13.5], ["M9", 196.3, 17.5], ["M9", 196.3, 21.5], ["M9", 196.3, 32.5], ["M9", 196.3, 36.5], ["M9", 196.3, 40.5], ["M9", 196.3, 44.5], ["M9", 196.3, 48.5], ["M9", 196.3, 59.5], ["M9", 196.3, 63.5], ["M9", 196.3, 67.5], ["M9", 196.3, 71.5], ["M9", 196.3, 75.5], ["M9", 196.3, 86.5], ["M9", 196.3, 90.5], ["M9", 196.3, 94.5], ["M9", 196.3, 98.5], ["M9", 196.3, 102.5], ["M9", 196.3, 113.5], ["M9", 196.3, 117.5], ["M9", 196.3, 121.5], ["M9", 196.3, 125.5], ["M9", 196.3, 129.5], ["M9", 196.3, 140.5], ["M9", 196.3, 144.5], ["M9", 196.3, 148.5], ["M9", 196.3, 152.5], ["M9", 196.3, 156.5], ["M9", 196.3, 167.5], ["M9", 196.3, 171.5], ["M9", 196.3, 175.5], ["M9", 196.3, 179.5], ["M9", 196.3, 183.5], ["M9", 196.3, 194.5], ["M9", 196.3, 198.5], ["M9", 196.3, 202.5], ["M9", 196.3, 206.5], ["M9", 196.3, 210.5], ["M9", 196.3, 221.5], ["M9", 196.3, 225.5], ["M9", 196.3, 229.5], ["M9", 196.3, 233.5], ["M9", 196.3, 237.5], ["M9", 196.3, 248.5], ["M9", 196.3, 252.5], ["M9", 196.3, 256.5], ["M9", 196.3, 260.5], ["M9", 196.3, 264.5], ["M9", 196.3, 275.5], ["M9", 196.3, 279.5], ["M9", 196.3, 283.5], ["M9", 196.3, 287.5], ["M9", 196.3, 291.5], ["M9", 196.3, 302.5], ["M9", 196.3, 306.5], ["M9", 196.3, 310.5], ["M9", 196.3, 314.5], ["M9", 196.3, 318.5], ["M9", 196.3, 329.5], ["M9", 196.3, 333.5], ["M9", 196.3, 337.5], ["M9", 196.3, 341.5], ["M9", 196.3, 345.5], ["M9", 250.3, 5.5], ["M9", 250.3, 9.5], ["M9", 250.3, 13.5], ["M9", 250.3, 17.5], ["M9", 250.3, 21.5], ["M9", 250.3, 32.5], ["M9", 250.3, 36.5], ["M9", 250.3, 40.5], ["M9", 250.3, 44.5], ["M9", 250.3, 48.5], ["M9", 250.3, 59.5], ["M9", 250.3, 63.5], ["M9", 250.3, 67.5], ["M9", 250.3, 71.5], ["M9", 250.3, 75.5], ["M9", 250.3, 86.5], ["M9", 250.3, 90.5], ["M9", 250.3, 94.5], ["M9", 250.3, 98.5], ["M9", 250.3, 102.5], ["M9", 250.3, 113.5], ["M9", 250.3, 117.5], ["M9", 250.3, 121.5], ["M9", 250.3, 125.5], ["M9", 250.3, 129.5], ["M9", 250.3, 140.5], ["M9", 250.3, 144.5], ["M9", 250.3, 148.5], ["M9", 250.3, 152.5], ["M9", 250.3, 156.5], ["M9", 250.3, 167.5], ["M9", 250.3, 171.5], ["M9", 250.3, 175.5], ["M9", 250.3, 179.5], ["M9", 250.3, 183.5], ["M9", 250.3, 194.5], ["M9", 250.3, 198.5], ["M9", 250.3, 202.5], ["M9", 250.3, 206.5], ["M9", 250.3, 210.5], ["M9", 250.3, 221.5], ["M9", 250.3, 225.5], ["M9", 250.3, 229.5], ["M9", 250.3, 233.5], ["M9", 250.3, 237.5], ["M9", 250.3, 248.5], ["M9", 250.3, 252.5], ["M9", 250.3, 256.5], ["M9", 250.3, 260.5], ["M9", 250.3, 264.5], ["M9", 250.3, 275.5], ["M9", 250.3, 279.5], ["M9", 250.3, 283.5], ["M9", 250.3, 287.5], ["M9", 250.3, 291.5], ["M9", 250.3, 302.5], ["M9", 250.3, 306.5], ["M9", 250.3, 310.5], ["M9", 250.3, 314.5], ["M9", 250.3, 318.5], ["M9", 250.3, 329.5], ["M9", 250.3, 333.5], ["M9", 250.3, 337.5], ["M9", 250.3, 341.5], ["M9", 250.3, 345.5], ["M9", 304.3, 5.5], ["M9", 304.3, 9.5], ["M9", 304.3, 13.5], ["M9", 304.3, 17.5], ["M9", 304.3, 21.5], ["M9", 304.3, 32.5], ["M9", 304.3, 36.5], ["M9", 304.3, 40.5], ["M9", 304.3, 44.5], ["M9", 304.3, 48.5], ["M9", 304.3, 59.5], ["M9", 304.3, 63.5], ["M9", 304.3, 67.5], ["M9", 304.3, 71.5], ["M9", 304.3, 75.5], ["M9", 304.3, 86.5], ["M9", 304.3, 90.5], ["M9", 304.3, 94.5], ["M9", 304.3, 98.5], ["M9", 304.3, 102.5], ["M9", 304.3, 113.5], ["M9", 304.3, 117.5], ["M9", 304.3, 121.5], ["M9", 304.3, 125.5], ["M9", 304.3, 129.5], ["M9", 304.3, 140.5], ["M9", 304.3, 144.5], ["M9", 304.3, 148.5], ["M9", 304.3, 152.5], ["M9", 304.3, 156.5], ["M9", 304.3, 167.5], ["M9", 304.3, 171.5], ["M9", 304.3, 175.5], ["M9", 304.3, 179.5], ["M9", 304.3, 183.5], ["M9", 304.3, 194.5], ["M9", 304.3, 198.5], ["M9", 304.3, 202.5], ["M9", 304.3, 206.5], ["M9", 304.3, 210.5], ["M9", 304.3, 221.5], ["M9", 304.3, 225.5], ["M9", 304.3, 229.5], ["M9", 304.3, 233.5], ["M9", 304.3, 237.5], ["M9", 304.3, 248.5], ["M9", 304.3, 252.5], ["M9", 304.3, 256.5], ["M9", 304.3, 260.5], ["M9", 304.3, 264.5], ["M9", 304.3, 275.5], ["M9", 304.3, 279.5], ["M9", 304.3, 283.5], ["M9", 304.3, 287.5], ["M9", 304.3, 291.5], ["M9", 304.3, 302.5], ["M9", 304.3, 306.5], ["M9", 304.3, 310.5], ["M9", 304.3, 314.5], ["M9", 304.3, 318.5], ["M9", 304.3, 329.5], ["M9", 304.3, 333.5], ["M9", 304.3, 337.5], ["M9", 304.3, 341.5], ["M9", 304.3, 345.5], ["M9", 358.3, 5.5], ["M9", 358.3, 9.5], ["M9", 358.3, 13.5], ["M9", 358.3, 17.5], ["M9", 358.3, 21.5], ["M9", 358.3, 32.5], ["M9", 358.3, 36.5], ["M9", 358.3, 40.5], ["M9", 358.3, 44.5], ["M9", 358.3, 48.5], ["M9", 358.3, 59.5], ["M9", 358.3, 63.5], ["M9", 358.3, 67.5], ["M9", 358.3, 71.5], ["M9", 358.3, 75.5], ["M9", 358.3, 86.5], ["M9", 358.3, 90.5], ["M9", 358.3, 94.5], ["M9", 358.3, 98.5], ["M9", 358.3, 102.5], ["M9", 358.3, 113.5], ["M9", 358.3, 117.5], ["M9", 358.3, 121.5], ["M9", 358.3, 125.5], ["M9", 358.3, 129.5], ["M9", 358.3, 140.5], ["M9", 358.3, 144.5], ["M9", 358.3, 148.5], ["M9", 358.3, 152.5], ["M9", 358.3, 156.5], ["M9", 358.3, 167.5], ["M9", 358.3, 171.5], ["M9", 358.3, 175.5], ["M9", 358.3, 179.5], ["M9", 358.3, 183.5], ["M9", 358.3, 194.5], ["M9", 358.3, 198.5], ["M9", 358.3, 202.5], ["M9", 358.3, 206.5], ["M9", 358.3, 210.5], ["M9", 358.3, 221.5], ["M9", 358.3, 225.5], ["M9", 358.3, 229.5], ["M9", 358.3, 233.5], ["M9", 358.3, 237.5], ["M9", 358.3, 248.5], ["M9", 358.3, 252.5], ["M9", 358.3, 256.5], ["M9", 358.3, 260.5], ["M9", 358.3, 264.5], ["M9", 358.3, 275.5], ["M9", 358.3, 279.5], ["M9", 358.3, 283.5], ["M9", 358.3, 287.5], ["M9", 358.3, 291.5], ["M9", 358.3, 302.5], ["M9", 358.3, 306.5], ["M9", 358.3, 310.5], ["M9", 358.3, 314.5], ["M9", 358.3, 318.5], ["M9", 358.3, 329.5], ["M9", 358.3, 333.5], ["M9", 358.3, 337.5], ["M9", 358.3, 341.5], ["M9", 358.3, 345.5]]

# Each slice draws the power that its own sign-off measured on the workload at
# TT (218.7 mW), which sign-off does not take from that run by itself here.
[power.macro_mw]
sde_slice = 218.7

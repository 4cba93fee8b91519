# Karst-SDE top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 74000                  # twice the planned 37,000: spine 35,000 and frame-bus stations

[timing]

# Core clock, functional: 1.4 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

# APB clock, functional: 100 MHz, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Scan shift: 200 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# Ingest stream, west edge
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Output stream, east edge
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Frame bus, north in and south out
[[timing.port]]
name = "fbus_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# APB, west edge, on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 1.5              # top share of the 2.5% total; the slice holds 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_2048x39 = 2.5

# Sustained workload: cycles per region block per slice, 24,576 plus 10% changeover
[[goal]]
figure = "bench_region_cycles"
max = 27033

# Die fixed at the RTL freeze: 412.614 x 360.450 um
[[goal]]
figure = "die_area_um2"
min = 148726.0
max = 148727.5

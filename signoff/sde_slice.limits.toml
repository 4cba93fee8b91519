# Karst-SDE slice: limits from the specification
kind = "block"
kit = "asap7"
cells = 116000                 # twice the planned 58,000

[timing]

# Core clock, functional: 1.4 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

# Scan shift: 200 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

[limits]
ir_drop_pct = 1.0              # slice share of the 2.5% total

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_256x32 = 1.0
fakeregfile_64x64 = 1.2

# Outline fixed at the RTL freeze: 157.788 x 152.010 um, 63% utilization when routed
[[goal]]
figure = "die_area_um2"
min = 23985.0
max = 23986.0

# mtp_port: limits of the specification
kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# SRAM power for analysis
[power]
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeram7_256x32 = 0.7
macro_mw.fakeram_32x46 = 0.3
macro_mw.fakeram7_64x28 = 0.3

# Core clock by mode
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# Outline at 53% utilization of the frozen design's routed area
[[goal]]
figure = "die_area_um2"
max = 28850

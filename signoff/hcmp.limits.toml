# Kurtatsch-HCMP block top: the specification's limits
kind = "block"
kit = "asap7"

# planned size of the top's own logic: twice its estimate of 17,000 cells
cells = 34000

# static drop: the top's share of the 3% budget
[limits]
ir_drop_pct = 1.0

# the top uses M1 to M7
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# staging memory estimate for drop analysis
[power]
macro_mw.fakeram_256x64 = 2.5

# short-range TDC clock
[[timing.clock]]
name = "clk_tdc_a"
modes = ["short", "long"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# long-range TDC clock
[[timing.clock]]
name = "clk_tdc_b"
modes = ["short", "long"]
period_ns = 1.6
uncertainty_ns = [0.010, 0.048]

# packetizer word clock
[[timing.clock]]
name = "clk_rd"
modes = ["short", "long"]
period_ns = 3.2
uncertainty_ns = [0.010, 0.096]

# fabric clock
[[timing.clock]]
name = "hclk"
modes = ["short", "long"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

# scan shift clock
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# outside drive and load of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# pixel die, short-range
[[timing.port]]
name = "pix_*"
modes = ["short"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# pixel die, long-range
[[timing.port]]
name = "pix_*"
modes = ["long"]
input_ns = [0.0, 1.04]
output_ns = [0.0, 1.04]

# readout stream to the packetizer
[[timing.port]]
name = "rd_*"
modes = ["short", "long"]
input_ns = [0.0, 1.44]
output_ns = [0.0, 1.44]

# AHB-Lite and its interrupt
[[timing.port]]
name = ["h*", "irq"]
modes = ["short", "long"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# every port during scan shift, against the tester's strobe
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# sustained event rate of the workload
[[goal]]
figure = "bench_events_per_pixel_cycle"
min = 0.99

# outline at RTL freeze: eight lanes at 54% and the top's own area at 52%,
# from the routed cell and memory areas (lanes 5,757 um2 each, top 8,766 um2)
[[goal]]
figure = "die_area_um2"
max = 104600

# Kurtatsch-HCMP lane partition: the specification's limits
kind = "block"
kit = "asap7"

# planned size: twice the lane estimate of 24,000 cells
cells = 48000

# static drop: the lane's share of the 3% budget
[limits]
ir_drop_pct = 2.0

# lanes use M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# bank estimate for drop analysis
[power]
macro_mw.fakeregfile_64x64 = 1.2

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

# scan shift clock
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# outline at RTL freeze: 54% of the core outside the notch, from the routed
# cell and bank area (5,757 um2), with the notch and the core margin
[[goal]]
figure = "die_area_um2"
max = 11720

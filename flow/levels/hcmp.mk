# Top flow settings
# Only the top's stages hash this file.

# Floorplan
# The lanes abut, since nothing runs between them: the top's wires cross the lanes on M6 and M7 and
# its cells stand in the strips.
TOP_UTIL ?= 0.52
TOP_CHANNEL ?= 0.0

# Power grid
TOP_M7_PITCH ?= 5.4

# Placement
# The top is sized for its routed database: its clock tree stage adds clock gate copies, delay and
# hold buffers, about 15% of its cell area. Sized for placement (1.06), its south strip overflowed
# global routing (834 in the placement estimate) and ended at 54.7% after the tree; with 1.25 the
# tree stage ended at 51.3%.
PLACE_GROWTH_hcmp := 1.25
PLACE_REPAIR_TIMING_hcmp := 1

# Top trunks
# The trunk buffers stand in the south strip's rows under the lanes' clock pins. The top's own tree
# is delayed at its root until it arrives within MATCH_TOLERANCE ps of the lanes' flops, less
# MATCH_OFFSET.
TRUNK_BUFFER_hcmp := BUFx16f_ASAP7_75t_SL
TRUNK_Y_hcmp := 8.1
DELAY_BUFFER_hcmp := BUFx4_ASAP7_75t_SL
MATCH_TOLERANCE_hcmp := 15
MATCH_OFFSET_hcmp := 25
# A top clock gate with more flops than this is copied, one copy for each group of flops.
GATE_FLOPS_hcmp := 16
# A leaf of the top's TDC tree whose flops arrive more than this many ps before the mean of the
# top's TDC flops at the slow corner is delayed.
LEAF_EARLY_hcmp := 20
export LEAF_EARLY = $(LEAF_EARLY_$(LEVEL))
# Nets of 32 to 64 sinks spread over this many um or more give their farther half to a buffer
# (see flow/cts/top.tcl).
SPREAD_SPAN_hcmp := 50
SPREAD_BUFFER_hcmp := BUFx4_ASAP7_75t_L
export SPREAD_SPAN = $(SPREAD_SPAN_$(LEVEL))
export SPREAD_BUFFER = $(SPREAD_BUFFER_$(LEVEL))

# Repair margins, in ps
# Every direct scan connection (clock to QN of 32 ps at FF) misses a 15 ps hold margin as soon as its
# two flops' clocks differ a little, and 4,313 hold buffers went into the south strip.
SETUP_MARGIN_hcmp := 20
# Hold keeps 15 ps, since the ECO's SLVT swaps of top run 14 took one path at FF from about 5 ps to
# -0.5 ps.
HOLD_MARGIN_hcmp := 15
HOLD_BUFFER_PERCENT_hcmp := 20
HOLD_MODES_hcmp := short shift
# The pixel inputs are held at global route by stepping the cell that drives each one's port
# buffer (see flow/cts/hold.tcl), an SLVT BUFx4 hold cell where the tree stage's hold session put
# one. Into the port buffer's input, about 1 fF, HB1xp67 to HB4xp67 RVT take about 16, 24, 31 and
# 40 ps at FF and 30, 44, 59 and 80 ps at SS, against about 99 ps of setup slack that these inputs
# had at SS in top run 21 without the HB4xp67 hold cells (about 108 ps each at SS, added in front
# of the lane pin) that its repair gave them.
HOLD_SLOW_INPUTS_hcmp := pix_valid* pix_bin*
HOLD_SLOW_CELLS_hcmp := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export HOLD_SLOW_INPUTS = $(HOLD_SLOW_INPUTS_$(LEVEL))
export HOLD_SLOW_CELLS = $(HOLD_SLOW_CELLS_$(LEVEL))

# Corners of each session
# The top's TDC clock is generated inside it, behind its switch, and with both corners loaded its
# latency mixes them, which showed hold misses at the fast corner that sign-off, one corner at a
# time, does not see. The top's main sessions therefore load the slow corner alone and repair setup,
# and its hold sessions the fast corner alone.
MAIN_CORNERS_hcmp := slow
HOLD_CORNERS_hcmp := fast

# Routing
# With the staging memories' lower parts in the south strip (top run 12), the strip's crossings of
# their columns ran on M6 alone: global routing ended at 124 overflow, design repair on that
# congested incremental route had not finished its first round after 25 minutes, and three rounds of
# detailed routing left 768 markers. With the memories in the notches above the strip, the
# placement's estimate fell from 163 to 26 overflow, and with the higher south strip to none (see
# TOP_STRIP_MIN), so the top's global route must end without overflow again, repairs at global route
# with its hold sessions, and routes to the end. Where congestion is allowed, the hold sessions route
# in three rounds alone, which left congestion that stopped their incremental route (GRT-0232).
ROUTE_LAYER_ADJUSTMENT_hcmp := M2-M4 0.25 M5-M7 0.0
GROUTE_ALLOW_CONGESTION_hcmp := 0
GROUTE_REPAIR_hcmp := 1
# Design repair at global route keeps 30% of slew in hand (see flow/route/groute.tcl).
GROUTE_SLEW_MARGIN_hcmp := 30
export GROUTE_SLEW_MARGIN = $(GROUTE_SLEW_MARGIN_$(LEVEL))
GROUTE_HOLD_MODES_hcmp := $(HOLD_MODES_hcmp)
# The hold sessions route again, and the detailed router follows the last route, on which top run 16
# read 7 pins over the slew limit that the first session's repair had mended: design repair runs
# once more on the last route (see flow/route/slew.tcl).
# The trunk of clk_tdc_b then takes guides on M5 to M7, since the global router leads the trunk nets
# into the lanes' clock pins on M2 and the others on M4, and each picosecond of their wires counts in
# the clock switch's duty-cycle distortion (see flow/route/trunk_guides.tcl). The trunk of
# clk_tdc_a keeps the global router's guides: its lanes' clocks would come earlier, and the short
# mode's pixel inputs have the least setup margin of the design.
GROUTE_AFTER_hcmp := flow/route/slew.tcl flow/route/trunk_guides.tcl
TRUNK_GUIDE_PORTS_hcmp := clk_tdc_b
export TRUNK_GUIDE_PORTS = $(TRUNK_GUIDE_PORTS_$(LEVEL))
DRT_END_ITERATION_hcmp := 64

# ECO
# The read chain from the far staging memories to the coder missed setup by 71 ps after routing in
# top run 14, on cells that the repairs had left RVT. The ECO stage swaps the cells of paths with
# less than 30 ps of setup slack to SLVT for up to four rounds, with no change to the wires: on
# top run 14's routed database two rounds at 15 ps took 448 cells and setup from -71.0 to +18.2 ps
# at SS, and flat timing, which reads the lanes' inputs about 20 ps worse than their views, still
# missed by 3.9 ps on one control input.
ECO_SETUP_ROUNDS_hcmp := 4
ECO_SETUP_MARGIN_hcmp := 30
export ECO_SETUP_ROUNDS = $(ECO_SETUP_ROUNDS_$(LEVEL))
export ECO_SETUP_MARGIN = $(ECO_SETUP_MARGIN_$(LEVEL))

# South strip
# The lowest south strip, in um, whatever the utilization target asks. With 2.16 um channels between
# the lanes (top run 13) the target gave 42 rows (11.34 um), and up to 764 nets cross one column of the
# strip (x = 220 um in the placement's net boxes): its global route began with 12,115 overflow and
# ended at 57 only by detours over the lanes, which put setup at -758 ps before repair, so the strip
# was held at 16.2 um. With the lanes abutted the target itself gives 58 rows (15.66 um).
TOP_STRIP_MIN_hcmp := 0
TOP_STRIP_MIN ?= $(TOP_STRIP_MIN_hcmp)
export TOP_STRIP_MIN

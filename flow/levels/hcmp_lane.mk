# Lane flow settings
# Only the lane's stages hash this file.

# Placement
# The lane is sized for its routed database. Sized for its placement (growth 1.0, 54.0% placed), lane
# run 6 ended at 58.9% after routing: the tree, repair and hold buffers added 14% of cell area.
PLACE_GROWTH_hcmp_lane := 1.14
PLACE_REPAIR_TIMING_hcmp_lane := 0

# Repair margins, in ps
# Flat timing reads hold inside a lane a few ps worse than the lane alone, so hold keeps 15 ps.
SETUP_MARGIN_hcmp_lane := 20
HOLD_MARGIN_hcmp_lane := 15
HOLD_BUFFER_PERCENT_hcmp_lane := 20
# The long mode is left to the short mode's margin. Repaired on its own, it put hold buffers on the
# pixel inputs that the long mode's 520 ps allow and the short mode's 310 ps don't (-44 ps).
HOLD_MODES_hcmp_lane := shift
# The lane loads both corners in every session.
MAIN_CORNERS_hcmp_lane :=
HOLD_CORNERS_hcmp_lane :=

# Routing
ROUTE_LAYER_ADJUSTMENT_hcmp_lane := 0.25
GROUTE_ALLOW_CONGESTION_hcmp_lane := 0
GROUTE_REPAIR_hcmp_lane := 1
GROUTE_HOLD_MODES_hcmp_lane := $(HOLD_MODES_hcmp_lane)
DRT_END_ITERATION_hcmp_lane := 64

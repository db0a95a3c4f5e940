# Start of the clock tree stage at either level
# Read the placed database, the shared procedures and the main mode (short) before the trees are
# built, and set the routing layers. flow/cts/cts.tcl (lane) and flow/cts/top.tcl (top) source it.

set level $::env(LEVEL)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
puts "== cts $level: reading $build/5_place.odb"
read_db $build/5_place.odb
source flow/cts/corners.tcl
source flow/floorplan/query.tcl
source flow/cts/tree.tcl
set block [ord::get_db_block]

# The main mode before the trees
set ::clock_tree_built 0
source constraints/$level/short.sdc
read_wire_models
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)

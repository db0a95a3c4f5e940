# Clock trees

source flow/cts/start.tcl

# Repair the test controls and ties, and take the memories off the clock nets
set memory_pins [prepare_clock_nets $block]

# Build the tree
# The builder balances the gated branches against the free tree with delay buffers. Raising the
# gates up the free tree instead spread the flops over 157 ps, against 39 ps balanced.
set start [clock seconds]
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets -dont_use_dummy_load
puts "== cts $level: tree built in [expr {[clock seconds] - $start}] s"
estimate_parasitics -placement
set ::env(STAGE) cts
read_mode short

# Drive the tree and hang the memories
drive_root [$block findInst u_clock.u_test_mux.u_mux] $::env(CTS_ROOT_BUFFER)
hang_memories $block $memory_pins $::env(CTS_ROOT_BUFFER)
fast_clock_entry $block {clk_tdc_a clk_tdc_b scan_clk} {u_clock.u_switch.u_gate_a.u_icg \
  u_clock.u_switch.u_gate_b.u_icg u_clock.u_switch.u_merge u_clock.u_test_mux.u_mux} $::env(CTS_ROOT_BUFFER)

# Legalize the tree buffers
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
estimate_parasitics -placement

# Time the tree
# Insertion is taken over the flops behind the multiplexer, from the clock pin.
set arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk_tdc] {
  lappend arrivals [expr {[dict get $corners slow] * 1e12}]
}
set arrivals [lsort -real $arrivals]
set insertion [format "insertion at the slow corner over %d clock pins: min %.1f, mean %.1f, max %.1f ps" \
  [llength $arrivals] [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end]]
puts "== cts $level: $insertion"
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency -include_internal_latency > $reports/cts_latency.rpt
set before [report_mode short "after the tree"]
write_paths $reports/cts_short_before.rpt

# Repair setup, then hold
set start [clock seconds]
# Nets of high fanout read far less slew from placement than once routed: in lane run 7 two nets of
# 92 and 65 pins read 139 to 164 ps here and 320 to 353 ps extracted, against a limit of 320 ps. The
# repair therefore splits every net of more than 64 sinks.
set_max_fanout 64 [current_design]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 200
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
puts "== cts $level: repair in [expr {[clock seconds] - $start}] s"

close_tree_stage [list $insertion $before]

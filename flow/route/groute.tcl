# Global routing

set session_db 6_1_cts.odb
set session_note ""
source flow/route/session.tcl
read_mode short

# Route globally
# Rip-up and reroute must end without overflow, since detailed routing starts only from a clean
# global route. Neither level allows congestion (GROUTE_ALLOW_CONGESTION is 0 for both).
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set_layer_adjustments
set start [clock seconds]
global_route -congestion_iterations 30 -congestion_report_file $reports/groute_congestion.rpt -verbose \
  {*}[congestion_flag]
puts "== groute $level: global route in [expr {[clock seconds] - $start}] s"

# Time the routes
estimate_parasitics -global_routing
set before [report_mode short "at global route"]
write_paths $reports/groute_short_before.rpt

# Repair what the routes moved
# A level may leave this out (GROUTE_REPAIR = 0): at the top, with its congested global route, design
# repair on the incremental route had not finished its first round after 25 minutes.
set start [clock seconds]
if {!$::env(GROUTE_REPAIR)} {
  puts "== groute $level: no repair at global route (GROUTE_REPAIR = 0)"
} else {
# The global route's wires understate slew on nets of high fanout: in lane run 7 two nets of 92 and
# 65 pins read 229 to 248 ps here and 320 to 353 ps once extracted from the routes, against a limit
# of 320 ps. A level may ask for a wider slew margin (GROUTE_SLEW_MARGIN, in percent, 10 unless
# set): the top takes 30%. At the lane, design repair with that margin ran for more than ten minutes
# on one core, so the lane splits its nets of more than 64 sinks after the tree instead.
set slew_margin [expr {[info exists ::env(GROUTE_SLEW_MARGIN)] && $::env(GROUTE_SLEW_MARGIN) ne "" ? \
  $::env(GROUTE_SLEW_MARGIN) : 10}]
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
# With the slow corner alone, hold is left to the hold sessions at the fast corner.
if {"fast" in $flow_corners} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair.rpt {*}[congestion_flag]
puts "== groute $level: repair in [expr {[clock seconds] - $start}] s"
}
check_placement -verbose
global_connect

estimate_parasitics -global_routing
set after [report_mode short "after repair"]
write_paths $reports/groute_short.rpt
set channel [open $reports/groute_summary.txt w]
puts $channel $before
puts $channel $after
close $channel

write_db $build/6_2_groute.odb
puts "== groute $level: wrote $build/6_2_groute.odb"

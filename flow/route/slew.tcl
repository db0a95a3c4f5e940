# Design repair on the last global route
# Each hold session of the global route stage routes the whole design again, and the detailed
# router follows the routes of the last session. Design repair in groute.tcl judges the first route
# only: in top run 16 it ended with no slew violation left at a margin of 30%, but the stage's
# database, timed on its last route, read 7 pins over 320 ps at SS (up to 428.4 ps at place9925/A,
# on line_seed[24], whose driver takes 51 fF of wire across lanes 3 and 4), and after routing 2 pins
# stayed over the limit (330.7 ps at _23112_/A and 320.6 ps at place9925/A), which the ECO's flavour
# swaps could not mend. This session, which a level runs after its hold sessions (GROUTE_AFTER),
# routes once more, repairs slew and capacitance with the level's margin on that route, and leaves
# its route as the one that the detailed router follows. It reports the pins over their limits
# before and after, and the short mode's timing.

set session_db 6_2_groute.odb
set session_note " for design repair on the last route"
source flow/route/session.tcl
read_mode short

# Count the pins over their slew or capacitance limit
proc limit_violations {file} {
  report_check_types -max_slew -max_capacitance -violators -digits 1 > $file
  set channel [open $file]
  set count [regexp -all -line {\(VIOLATED\)$} [read $channel]]
  close $channel
  return $count
}

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set_layer_adjustments
global_route -congestion_iterations 30 {*}[congestion_flag]
estimate_parasitics -global_routing
set before [report_mode short "at the last global route"]
set before_count [limit_violations $reports/groute_slew_before.rpt]
puts "== groute $level: $before_count slew and capacitance violations on the last route"

set slew_margin [expr {[info exists ::env(GROUTE_SLEW_MARGIN)] && $::env(GROUTE_SLEW_MARGIN) ne "" ? \
  $::env(GROUTE_SLEW_MARGIN) : 10}]
set start [clock seconds]
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_slew.rpt {*}[congestion_flag]
puts "== groute $level: design repair with a slew margin of $slew_margin% in [expr {[clock seconds] - $start}] s"
check_placement -verbose
global_connect

estimate_parasitics -global_routing
set after [report_mode short "after design repair on the last route"]
set after_count [limit_violations $reports/groute_slew_after.rpt]
puts "== groute $level: $after_count slew and capacitance violations after design repair"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/groute_slew_short.rpt
set channel [open $reports/groute_summary.txt a]
puts $channel $before
puts $channel "$before_count slew and capacitance violations at the last global route"
puts $channel $after
puts $channel "$after_count slew and capacitance violations after design repair on it"
close $channel

write_db $build/6_2_groute.odb
puts "== groute $level: wrote $build/6_2_groute.odb"

# Hold repair of one mode, after the clock tree (STAGE cts) or at global route (STAGE groute)

set mode $::env(MODE)
set stage $::env(STAGE)
set routed [expr {$stage eq "groute"}]
set session_db [dict get {cts 6_1_cts.odb groute 6_2_groute.odb} $stage]
set session_note " for the $mode mode"
source flow/route/session.tcl
read_mode $mode

# Time the placement, or route again to time the wires
if {$routed} {
  set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
  set_layer_adjustments
  # A level that allows congestion routes here only to time the wires, in three rounds.
  global_route -congestion_iterations [expr {[llength [congestion_flag]] ? 3 : 30}] {*}[congestion_flag]
  estimate_parasitics -global_routing
  set before [report_mode $mode "at global route"]
} else {
  estimate_parasitics -placement
  set before [report_mode $mode "before hold repair"]
}

# Leave the functional ports to the main mode
# Its budgets are the tightest, so its own repair already holds these paths. Repaired here, where
# the budget is 520 ps or more, the pixel inputs took hold buffers that broke the main mode's
# 310 ps by 44 ps. The resets stay, because only the shift mode checks their removal. The main mode
# repairs its own ports here when its main session loads the slow corner alone.
# The bus inputs stay too. In the shift mode their budget counts from the mean arrival of scan_clk
# over the whole block, which the bus registers' branch reaches later than the mean of hclk, so the
# main mode's repair did not hold them: top run 15 missed hold in shift by up to 10.8 ps at FF on
# haddr and hready into the bus slave. Their setup budget in the main mode is half of hclk's
# 5,000 ps, so hold buffers on them cost it nothing.
if {$mode ne "short"} {
  set functional_inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(scan_|clk_|hclk$)|_rst_n$|^hresetn$|^h(sel|addr|trans|write|size|burst|prot|wdata|ready)} [get_full_name $port]]} {
      lappend functional_inputs $port
    }
  }
  set functional_outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend functional_outputs $port
    }
  }
  set_false_path -hold -from $functional_inputs
  set_false_path -hold -to $functional_outputs
}

# Repair hold where this mode sees it
# Shift paths run into the scan inputs, which the functional modes hold still.
set start [clock seconds]
if {$routed} {
  global_route -start_incremental
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
puts "== $stage $level: $mode hold repair in [expr {[clock seconds] - $start}] s"

# Legalize the new buffers
if {$routed} {
  detailed_placement
  global_route -end_incremental {*}[congestion_flag]
} else {
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
}
check_placement -verbose
global_connect

if {$routed} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set after [report_mode $mode "after hold repair"]
if {!$routed} {
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/cts_$mode.rpt
}
set channel [open $reports/${stage}_summary.txt a]
puts $channel $before
puts $channel $after
close $channel

write_db $build/$session_db
puts "== $stage $level: wrote $build/$session_db"

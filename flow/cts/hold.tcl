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

# Inputs with a slow-corner budget
# This session loads the fast corner alone, so the repair below judges setup at FF, and its hold
# buffer (HB4xp67) takes about 2.4 times as long at SS. After the tree stage, the setup repair of
# the global route stage follows at SS and can resize what it put in (the pixel inputs' hold cells
# of top run 20 ended as SLVT BUFx4). After the global route stage nothing does: in top run 21 it
# gave 321 pixel inputs an HB4xp67 each there, about 108 ps at SS, and their 310 ps budget at SS
# failed by 9.4 ps in sign-off. At global route, therefore, the inputs that HOLD_SLOW_INPUTS names
# (a level's setting, port patterns) are left out of the repair and held after it, in the main
# mode. Each of their endpoints under the margin is reached from its port through an input buffer
# that drives it alone; the cell that drives that input buffer, if it drives nothing else, steps
# one cell down the list HOLD_SLOW_CELLS per round, until the endpoint keeps the margin or the list
# ends, and where there is no such cell the list's first is put in front of the input buffer. The
# input buffer stays, so the endpoint's transition stays within the lane's input limit (a scratch
# run that stepped the input buffer itself broke it, and design repair then buffered 164 of them
# again). The level's settings give the list and what its cells cost at SS. An endpoint that the
# list leaves under the margin is counted here and left to the ECO's hold sessions and sign-off.
# The steps come after the repair because a repair that follows a cell change in the same session
# stops on the estimator's state (EST-0104).
set slow_inputs [expr {[info exists ::env(HOLD_SLOW_INPUTS)] ? $::env(HOLD_SLOW_INPUTS) : ""}]
set slow_ports [expr {$routed && $mode eq "short" && $slow_inputs ne "" ? [get_ports $slow_inputs] : ""}]
if {[llength $slow_ports]} {
  set_false_path -hold -from $slow_ports
}

if {$routed} {
  global_route -start_incremental
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
puts "== $stage $level: $mode hold repair in [expr {[clock seconds] - $start}] s"

# Step the input buffers of the slow-budget inputs
proc slow_input_ends {ports} {
  return [find_timing_paths -from $ports -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $::env(HOLD_MARGIN)]
}
if {[llength $slow_ports]} {
  unset_path_exceptions -hold -from $slow_ports
  set ladder $::env(HOLD_SLOW_CELLS)
  set under [llength [slow_input_ends $slow_ports]]
  set stepped 0
  set inserted 0
  for {set round 1} {$round <= [llength $ladder]} {incr round} {
    set changes 0
    foreach path_end [slow_input_ends $slow_ports] {
      set endpoint [get_full_name [$path_end pin]]
      set net [get_nets -of_objects [$path_end pin]]
      set drivers [get_pins -of_objects $net -filter "direction == output"]
      set loads [get_pins -of_objects $net -filter "direction == input"]
      if {[llength $drivers] != 1 || [llength $loads] != 1} {
        puts "== $stage $level: $endpoint has no input buffer of its own"
        continue
      }
      set input_buffer [get_cells -of_objects $drivers]
      set input_pin [get_pins -of_objects $input_buffer -filter "direction == input"]
      set feed [get_nets -of_objects $input_pin]
      set feeders [get_pins -quiet -of_objects $feed -filter "direction == output"]
      set fed [get_pins -of_objects $feed -filter "direction == input"]
      set cell ""
      if {[llength $feeders] == 1 && [llength $fed] == 1} {
        set cell [get_cells -of_objects $feeders]
        set master [get_property $cell ref_name]
        set rung [lsearch -exact $ladder $master]
        if {$rung < 0 && ![string match "BUF*" $master]} {
          set cell ""
        }
      }
      if {$cell eq ""} {
        set db_inst [sta::sta_to_db_inst $input_buffer]
        lassign [$db_inst getLocation] x y
        insert_buffer -buffer_cell [lindex $ladder 0] -net [get_full_name $feed] \
          -load_pins [list [get_full_name $input_pin]] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name slow_hold_$inserted
        incr inserted
      } elseif {$rung + 1 < [llength $ladder]} {
        replace_cell $cell [lindex [get_lib_cells */[lindex $ladder [expr {$rung + 1}]]] 0]
      } else {
        continue
      }
      incr changes
    }
    if {$changes == 0} {
      break
    }
    incr stepped $changes
    puts "== $stage $level: round $round, $changes cells stepped or put in front of input buffers for hold"
  }
  puts "== $stage $level: $under endpoints of $slow_inputs under $::env(HOLD_MARGIN) ps after the repair, $stepped steps ($inserted cells put in), [llength [slow_input_ends $slow_ports]] left"
}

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

# Slow and fast corners

# Read each corner's cells and macros
# The macros and the lanes' views of one corner go with it. The memories have a typical view alone,
# which both corners read and the constraints derate. FLOW_CORNERS may name one corner alone: with
# both loaded, a clock generated inside the top mixes their latencies (the slow one reaches the fast
# corner up to the generated clock's pin), so the top repairs setup with the slow corner alone and
# hold with the fast corner alone, each in a session of its own.
set flow_corners [expr {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne "" ? $::env(FLOW_CORNERS) : "slow fast"}]
define_corners {*}$flow_corners
foreach corner $flow_corners {
  set kind [dict get {slow SLOW fast FAST} $corner]
  foreach lib [concat $::env(FLOW_LIB_$kind) $::env(MACRO_LIBS) $::env(BLOCK_LIBS_$kind)] {
    read_liberty -corner $corner $lib
  }
}
puts "== $::env(STAGE) $::env(LEVEL): corners $flow_corners"
set_thread_count $::env(THREADS)

# Read the wire models
# Clock wires are estimated on M5, where the trees run, instead of the platform's mean of all layers.
proc read_wire_models {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Read a mode's constraints
# The constraints measure port budgets from the mean clock arrival once the tree is built, so the
# clocks are propagated before they are read.
proc read_mode {mode} {
  set ::clock_tree_built 1
  set sdc constraints/$::env(LEVEL)/$mode.sdc
  set files [list $sdc]
  if {$mode eq "shift"} {
    lappend files constraints/$::env(LEVEL)/scan.sdc
  }
  foreach file $files {
    uplevel #0 [list source $file]
  }
  set_propagated_clock [all_clocks]
  puts "== $::env(STAGE) $::env(LEVEL): $mode constraints from [join $files {, }]"
}

# Slack in ps of one check over both corners
proc slack_ps {side} {
  return [expr {[sta::worst_slack_cmd $side] * 1e12}]
}

proc tns_ps {side} {
  return [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
}

# Print and keep the slack of a mode
proc report_mode {mode tag} {
  set setup [slack_ps max]
  set hold [slack_ps min]
  set line [format "%s: %s, setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" \
    $tag $mode $setup [tns_ps max] $hold [tns_ps min]]
  puts "== $::env(STAGE) $::env(LEVEL): $line"
  return $line
}

# Write a stage's worst paths of both checks to one report
proc write_paths {file} {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $file
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $file
}

# Global routing adjustments
# ROUTE_LAYER_ADJUSTMENT is one fraction for every routing layer, or pairs of a layer range and its
# fraction.
proc set_layer_adjustments {} {
  set value $::env(ROUTE_LAYER_ADJUSTMENT)
  if {[llength $value] == 1} {
    set value [list $::env(MIN_LAYER)-$::env(MAX_LAYER) $value]
  }
  foreach {layers fraction} $value {
    set_global_routing_layer_adjustment $layers $fraction
  }
}

# The global router's flag for a level that allows congestion
proc congestion_flag {} {
  return [expr {$::env(GROUTE_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
}

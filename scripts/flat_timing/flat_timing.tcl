# Flat timing of one mode and corner

source scripts/flat_timing/read_design.tcl
read_mode
check_annotation

set reports $::env(REPORT_DIR)
file mkdir $reports
set report_prefix $reports/[string map {" " _} $label]

# Worst path of a side, as {slack_ps startpoint endpoint}, or empty without a path
proc worst_path {side args} {
  set worst {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [expr {[$end slack] * 1e12}]
    if {[llength $worst] == 0 || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
    }
  }
  return $worst
}

proc describe {worst} {
  if {[llength $worst] == 0} {
    return "no path"
  }
  lassign $worst slack from to
  return [format "%.1f ps from %s to %s" $slack $from $to]
}

# Check every path of the mode
puts "== $check $label: timing"
set start [clock seconds]
foreach {side name} {max setup min hold} {
  set worst [worst_path $side]
  set failing [sta::endpoint_violation_count $side]
  set ok [expr {[llength $worst] > 0 && [lindex $worst 0] >= 0.0 && $failing == 0}]
  report_item $ok "$label $name: worst [describe $worst], $failing endpoints failing"
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_prefix.$name.rpt
  if {!$ok} {
    puts "== $check $label: worst $name paths, all in $report_prefix.$name.rpt"
    set ends [sta::find_timing_paths -path_delay $side -slack_max 0 -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    foreach end [lrange $ends 0 9] {
      puts [format "   %8.1f ps  %s -> %s" [expr {[$end slack] * 1e12}] \
        [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
    }
  }
}
puts "== $check $label: all paths timed in [expr {[clock seconds] - $start}] s"

# Check the wires between the levels
# Each lane's drain link is a group of its own. Control and status of all lanes form one group
# each. A group is found by its lane pins, so a group without a path means that the names have
# changed and fails.
set groups {}
foreach instance $blocks {
  lappend groups "drain link $instance" [get_pins $instance/dl_*]
}
lappend groups control [get_pins [lmap instance $blocks {format %s/ctl_* $instance}]]
lappend groups status [get_pins [lmap instance $blocks {format %s/st_* $instance}]]
foreach {group pins} $groups {
  set setup [worst_path max -through $pins]
  set hold [worst_path min -through $pins]
  set ok [expr {[llength $setup] > 0 && [llength $hold] > 0 && [lindex $setup 0] >= 0.0 && [lindex $hold 0] >= 0.0}]
  set text [format "%s %s (%d pins): setup %s, hold %s" $label $group [llength $pins] \
    [expr {[llength $setup] ? [format "%.1f ps" [lindex $setup 0]] : "no path"}] \
    [expr {[llength $hold] ? [format "%.1f ps" [lindex $hold 0]] : "no path"}]]
  report_item $ok $text
  if {!$ok} {
    puts "   setup [describe $setup]"
    puts "   hold [describe $hold]"
  }
  foreach side {max min} {
    report_checks -path_delay $side -through $pins -group_path_count 1 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $report_prefix.groups.rpt
  }
}

# Check slew and capacitance on every pin, across the levels
# Each level's sign-off checks its own pins against their limits, and reads the other level through
# its views: the top's nets into the lanes end on the lanes' first cells, which only this flat
# reading sees. A report without its summary lines fails.
set limits_file $report_prefix.limits.rpt
report_check_types -max_slew -max_capacitance -violators -digits 1 > $limits_file
set channel [open $limits_file]
set text [read $channel]
close $channel
set over {}
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit value slack]} {
    lappend over [list $pin $limit $value]
  } elseif {[string match *VIOLATED* $line]} {
    report_item 0 "$label slew and capacitance: unparsed report line '$line'"
  }
}
set worst [lindex [lsort -real -decreasing -index 2 [lmap item $over {
  list [lindex $item 0] [lindex $item 1] [expr {[lindex $item 2] - [lindex $item 1]}]}]] 0]
report_item [expr {[llength $over] == 0}] [format "%s slew and capacitance: %d pins over their limits%s" \
  $label [llength $over] [expr {[llength $over] ? [format ", worst %s by %.1f over %.1f" \
  [lindex $worst 0] [lindex $worst 2] [lindex $worst 1]] : ""}]]
if {[llength $over]} {
  set inside 0
  foreach item $over {
    if {[lindex [split [lindex $item 0] /] 0] in $blocks} {
      incr inside
    }
  }
  puts "   $inside of them inside the lanes, all in $limits_file"
}

report_total
exit [expr {$failed > 0}]

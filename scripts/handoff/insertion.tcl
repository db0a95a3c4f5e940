# Hand-off clock insertion

source scripts/flat_timing/read_design.tcl

if {[llength $::env(MODE_SDC)] == 0} {
  cannot_run "$label: no constraint files"
}

# Read the mode as sign-off reads it, then take off every derate
# The insertion is stated without variation, as the chip's clock tree tool balances it.
read_mode
check_annotation
unset_timing_derate
read_all_parasitics

# Find the source port of every clock
# A generated clock counts from its master's port, which the timer gives only in its written
# constraints.
file mkdir [file dirname $::env(LATENCY_OUTPUT)]
set written $::env(LATENCY_OUTPUT).sdc
write_sdc -no_timestamp $written
set port_of [dict create]
set port_pin [dict create]
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  set source [lindex [get_property $clock sources] 0]
  if {![$clock is_generated] && [$source is_top_level_port]} {
    dict set port_of [get_name $clock] [get_full_name $source]
    dict set port_pin [get_full_name $source] [list $source [get_name $clock]]
  }
}
set channel [open $written r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^create_generated_clock -name (\S+) -source \[get_ports \{?([^\}\]]+)\}?\]} $line -> name port]} {
    dict set port_of $name $port
  }
}
close $channel
file delete $written
puts "== $check $label: clocks and their pins: $port_of"

# Collect the clock sinks
# A sink is a clock pin of a cell that passes the clock no further: a flop, a memory, or a flop of
# a switch's own synchronizers.
sta::worst_slack_cmd max
set sinks {}
foreach instance [sta::network_leaf_instances] {
  set inputs {}
  set passes 0
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![sta::is_clock $pin]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      set passes 1
    }
  }
  $pins finish
  if {!$passes} {
    lappend sinks {*}$inputs
  }
}
puts "== $check $label: [llength $sinks] clock sinks"

# Latest rising arrival of each clock at a pin, in ps from the clock's edge
proc rising_arrivals {pin} {
  set found [dict create]
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name]} {
      continue
    }
    set time [expr {([$path arrival] - [[sta::find_clock $name] time rise]) * 1e12}]
    if {![dict exists $found $name] || $time > [dict get $found $name]} {
      dict set found $name $time
    }
  }
  $paths finish
  return $found
}

# Count the clock paths of either edge at a pin
proc clock_paths {pin} {
  set count 0
  foreach edge {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
      if {[string match "*(clock *" [[$paths next] tag]]} {
        incr count
      }
    }
    $paths finish
  }
  return $count
}

# Measure the insertion from the clock pin to every sink
# A sink that no clock reaches in this mode, such as a switch flop behind a clock pin held low, is
# left out and counted. A sink that sees only an inverted clock can't be measured here.
set times [dict create]
set strays {}
set idle {}
set inverted {}
foreach pin $sinks {
  set arrivals [rising_arrivals $pin]
  if {[dict size $arrivals] == 0} {
    if {[clock_paths $pin] == 0} {
      lappend idle [get_full_name $pin]
    } else {
      lappend inverted [get_full_name $pin]
    }
    continue
  }
  dict for {name time} $arrivals {
    if {![dict exists $port_of $name]} {
      lappend strays "[get_full_name $pin] ($name)"
      continue
    }
    dict lappend times $name $time
  }
}
if {[llength $strays] > 0} {
  cannot_run "$label: [llength $strays] sinks on a clock without a pin: [first_few $strays 3]"
}
if {[llength $inverted] > 0} {
  cannot_run "$label: [llength $inverted] sinks see only an inverted clock: [first_few $inverted 3]"
}
if {[llength $idle] > 0} {
  puts "note: $label: [llength $idle] sinks have no clock in this mode and are left out: [first_few $idle 3]"
}

set rows {}
dict for {name values} $times {
  set port [dict get $port_of $name]
  if {![dict exists $port_pin $port]} {
    cannot_run "$label: $name counts from $port, which is not the source of a clock"
  }
  lassign [dict get $port_pin $port] pin master
  set at_port [rising_arrivals $pin]
  if {![dict exists $at_port $master]} {
    cannot_run "$label: $master has no arrival at $port"
  }
  set port_time [dict get $at_port $master]
  set values [lsort -real [lmap value $values {expr {$value - $port_time}}]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend rows [format "%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $port $name $corner [llength $values] \
    [lindex $values 0] $mean [lindex $values end]]
  puts [format "== %s %s: %s from %s to %d sinks, %.1f to %.1f ps, mean %.1f ps" $check $label $name $port \
    [llength $values] [lindex $values 0] [lindex $values end] $mean]
}

# Write the insertion table
set output $::env(LATENCY_OUTPUT)
set channel [open $output.part w]
puts $channel [join [lsort $rows] "\n"]
close $channel
file rename -force $output.part $output
report_item [expr {[llength $rows] > 0}] \
  "$label: clock insertion table [file tail $output], [llength $rows] rows, [llength $idle] sinks without a clock"

report_total
exit [expr {$failed > 0}]

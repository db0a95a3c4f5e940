# Lane timing view read-back

set passed 0
set failed 0
proc report_item {ok text} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $text"
  } else {
    incr failed
    puts "FAIL $text"
  }
}

# Port groups and the arcs that each bit needs
set groups {
  dl_* output {clock-to-output}
  st_* output {clock-to-output}
  ctl_* input {setup hold}
}
set clock_pins {clk_tdc_a clk_tdc_b scan_clk}

set delays [dict create]
foreach corner $::env(VIEW_CORNERS) {
  set path [format $::env(VIEW_PATTERN) $corner]
  puts "== lane-views check $corner: reading $path"
  if {![file exists $path]} {
    report_item 0 "$corner view: $path is missing"
    continue
  }
  if {[catch {read_liberty $path} message]} {
    report_item 0 "$corner view: OpenSTA cannot read it ($message)"
    continue
  }
  set cell [get_lib_cells -quiet hcmp_lane_$corner/hcmp_lane]
  if {$cell eq ""} {
    report_item 0 "$corner view: no cell hcmp_lane in library hcmp_lane_$corner"
    continue
  }
  report_item 1 "$corner view: OpenSTA reads hcmp_lane_$corner/hcmp_lane"

  # Collect the arcs of every port, by kind and clock pin
  set arcs [dict create]
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    switch -- $role {
      "Reg Clk to Q" { set kind clock-to-output }
      setup { set kind setup }
      hold { set kind hold }
      default { continue }
    }
    dict lappend arcs [[$arc_set to] name] $kind [[$arc_set from] name]
  }

  # Check each group bit by bit
  foreach {pattern direction kinds} $groups {
    set ports {}
    foreach port [get_lib_pins -quiet hcmp_lane_$corner/hcmp_lane/$pattern] {
      if {![$port is_bus] && [get_property $port direction] eq $direction} {
        lappend ports [get_property $port name]
      }
    }
    set missing {}
    set clocks {}
    foreach port $ports {
      set found [expr {[dict exists $arcs $port] ? [dict get $arcs $port] : {}}]
      foreach kind $kinds {
        set seen 0
        foreach {arc_kind clock} $found {
          if {$arc_kind eq $kind} {
            set seen 1
            if {$clock ni $clocks} {
              lappend clocks $clock
            }
          }
        }
        if {!$seen} {
          lappend missing "$port ($kind)"
        }
      }
    }
    set text "$corner view: [llength $ports] $direction bits of $pattern with [join $kinds { and }] arcs"
    if {[llength $ports] == 0} {
      report_item 0 "$text: no such port"
    } elseif {[llength $missing] > 0} {
      report_item 0 "$text: [llength $missing] missing, first [lrange $missing 0 4]"
    } else {
      set absent {}
      foreach clock $clock_pins {
        if {$clock ni $clocks} {
          lappend absent $clock
        }
      }
      report_item [expr {[llength $absent] == 0}] \
        "$text, against [join [lsort $clocks] {, }][expr {[llength $absent] ? ", none against [join $absent {, }]" : ""}]"
    }
  }

  # Every data input carries the slew limit that the top must hold (see write.tcl)
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set inputs 0
  set unlimited {}
  foreach {-> name body} [regexp -all -inline {pin\("([^"]+)"\) \{\n\s*direction : input;\n([^\n]*)\n} $text] {
    if {[string match *clock* $body]} {
      continue
    }
    incr inputs
    if {![regexp {max_transition : ([0-9.]+);} $body -> limit] || $limit <= 0} {
      lappend unlimited $name
    }
  }
  if {$inputs == 0} {
    report_item 0 "$corner view: no data input found for the slew limit"
  } else {
    report_item [expr {[llength $unlimited] == 0}] \
      "$corner view: [expr {$inputs - [llength $unlimited]}] of $inputs data inputs with a max_transition[expr {[llength $unlimited] ? ", first without [lrange $unlimited 0 4]" : ""}]"
  }

  # Keep the clock-to-output of dl_valid at the smallest load for the corner comparison
  set start [string first {pin("dl_valid")} $text]
  set end [string first {pin(} $text [expr {$start + 1}]]
  if {$start < 0} {
    continue
  }
  foreach group [split [string map {timing() \x01} [string range $text $start $end]] \x01] {
    if {[regexp {related_pin : "clk_tdc_a";\s*timing_type : rising_edge;\s*cell_rise\([^)]*\) \{\s*index_1\([^)]*\);\s*values\("([0-9.]+)} \
        $group -> value]} {
      dict set delays $corner $value
    }
  }
}

# Compare the corners
if {[dict size $delays] == 3} {
  lassign [lmap corner {SS TT FF} {dict get $delays $corner}] slow typical fast
  report_item [expr {$slow > $typical && $typical > $fast}] \
    [format "dl_valid from clk_tdc_a: %.1f ps at SS, %.1f at TT, %.1f at FF, slowest first" $slow $typical $fast]
} else {
  report_item 0 "dl_valid from clk_tdc_a: found in [dict size $delays] of 3 views"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]

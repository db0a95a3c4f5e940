# Lane timing view of one corner

# Slew at the lane's inputs
# Without a slew limit on the view's inputs the top left its control nets to the lanes unbuffered:
# in flat timing of lane run 9 and top run 16, 103 pins inside the lanes read over 320 ps at SS, up
# to 1,012.8 ps, and the lanes' first cells (hold buffers among them) got so slow that setup missed
# by 115.7 ps where the views, characterized at no input slew, showed it met. Each data input of the
# view therefore gets a max_transition, which the top's design repair and sign-off hold, and its
# setup constraints are found with that slew at the input. Hold constraints keep the input slew of
# zero, which gives the earliest arrival inside the lane and so the larger hold requirement.
# The pixel inputs (pix_*) take VIEW_PIXEL_SLEW_PS (60 ps unless set): the top drives each from a
# port buffer beside the lane's north edge, at 10 to 16 ps in top run 16, and their budget from the
# pixel ports is the tightest of the lane's inputs. With 200 ps there, top run 17's placement
# upsized those buffers for the 42 to 70 ps of setup that the limit costs, its hold sessions then
# put 115 to 130 ps hold cells behind them, and 372 pixel inputs missed setup by up to 143.5 ps at
# global route. Every other data input takes VIEW_INPUT_SLEW_PS (200 ps unless set).
# The hand-off's lane views (scripts/handoff/view.tcl) take the same limits from these procedures:
# with ::view_procs_only set, this script defines them and returns.
proc view_input_slews {} {
  set input_slew [expr {[info exists ::env(VIEW_INPUT_SLEW_PS)] && $::env(VIEW_INPUT_SLEW_PS) ne "" ? \
    $::env(VIEW_INPUT_SLEW_PS) : 200}]
  set pixel_slew [expr {[info exists ::env(VIEW_PIXEL_SLEW_PS)] && $::env(VIEW_PIXEL_SLEW_PS) ne "" ? \
    $::env(VIEW_PIXEL_SLEW_PS) : 60}]
  set pixel_inputs [get_ports -quiet pix_*]
  set pixel_inputs [lmap port $pixel_inputs {expr {[get_property $port direction] eq "input" ? $port : [continue]}}]
  if {[llength $pixel_inputs] == 0} {
    error "no pixel input pix_* found"
  }
  set other_inputs [lmap port [all_inputs -no_clocks] {expr {$port in $pixel_inputs ? [continue] : $port}}]
  set_input_transition -max $input_slew $other_inputs
  set_input_transition -max $pixel_slew $pixel_inputs
  return [list $pixel_slew $input_slew [llength $pixel_inputs] [llength $other_inputs]]
}

# Write the slew limits into a view's text
# The pixel inputs and their buses first; a clock pin says "clock : true" before its capacitance.
# Returns the text and the counts of pixel and other entries that took a limit.
proc view_slew_limits {text pixel_slew input_slew} {
  set pixel_count [regsub -all {((?:pin|bus)\("pix_[^"]*"\) \{\n(?:\s*bus_type : \w+;\n)?(\s*)direction : input;\n)(\s*capacitance :)} \
    $text "\\1\\2max_transition : [format %.1f $pixel_slew];\n\\3" text]
  set count [regsub -all {(\n(\s*)direction : input;\n)(\s*capacitance :)} $text \
    "\\1\\2max_transition : [format %.1f $input_slew];\n\\3" text]
  if {$pixel_count == 0 || $count == 0} {
    error "the view's inputs took no max_transition ($pixel_count pixel, $count other)"
  }
  return [list $text $pixel_count $count]
}

# Put the timing groups of each pin in one order
# write_timing_model gives a pin's arcs in an order that changed from one session to the next on
# one layout (lane run 10 and its repeat differed in nothing else), and the top's stages hash the
# views. The order means nothing to a reader of the view, so each run of groups is sorted by its
# text.
proc sort_timing_groups {text} {
  set lines [split $text \n]
  set sorted {}
  set index 0
  set count [llength $lines]
  while {$index < $count} {
    if {![regexp {^\s*timing\(\) \{\s*$} [lindex $lines $index]]} {
      lappend sorted [lindex $lines $index]
      incr index
      continue
    }
    set groups {}
    while {$index < $count && [regexp {^\s*timing\(\) \{\s*$} [lindex $lines $index]]} {
      set first $index
      set depth 0
      while {$index < $count} {
        set line [lindex $lines $index]
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        incr index
        if {$depth == 0} {
          break
        }
      }
      lappend groups [join [lrange $lines $first [expr {$index - 1}]] \n]
    }
    lappend sorted {*}[lsort $groups]
  }
  return [join $sorted \n]
}
if {[info exists ::view_procs_only] && $::view_procs_only} {
  return
}

set corner $::env(VIEW_CORNER)
set source $::env(VIEW_SOURCE)
set output $::env(VIEW_OUTPUT)
puts "== lane-views $corner: reading $source"
read_db $source
set block [ord::get_db_block]

# Read the corner's cells and the banks
# The banks have a typical view alone, which view.sdc derates at every corner.
suppress_message STA 1212
foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
set_thread_count $::env(THREADS)

read_sdc $::env(VIEW_SDC)
puts "== lane-views $corner: constraints from $::env(VIEW_SDC)"

# Slew at the lane's inputs (see view_input_slews above)
lassign [view_input_slews] pixel_slew input_slew pixel_inputs other_inputs
puts "== lane-views $corner: setup constraints with $pixel_slew ps at $pixel_inputs pixel inputs and $input_slew ps at $other_inputs other data inputs, hold with none"

# Find out whether the clock tree is built
set largest 0
foreach net [get_nets -quiet -of_objects [all_registers -clock_pins]] {
  set largest [expr {max($largest, [[sta::sta_to_db_net $net] getITermCount] - 1)}]
}
set tree_built [expr {$largest <= $::env(VIEW_TREE_FANOUT)}]
puts "== lane-views $corner: the largest clock net drives $largest clock pins"

# Stand in for a missing clock tree
# Before the tree is built one net drives thousands of clock pins, which put several ns into every
# arc and into the view's clock tree paths. The clocks are made ideal with the lane's planned latency
# instead, and the clock tree paths are set to that latency after writing, so that a top that removes
# them from ideal clocks gets consistent arcs.
set planned $::env(VIEW_PLANNED_LATENCY_PS)
if {!$tree_built} {
  unset_propagated_clock [all_clocks]
  set_clock_latency $planned [all_clocks]
  puts "== lane-views $corner: no clock tree yet, ideal clocks with $planned ps of latency"
}

# Take parasitics from the wires, or estimate them from placement
source $::env(PLATFORM_DIR)/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # Give the cuts the platform's resistance, which the kit's extraction rules leave out
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  # The timer takes the extraction in full only through a SPEF, as the final stage and sign-off
  # read it. Read straight from the extractor, the lane's clock tree arrived about 80 ps earlier
  # at the slow corner than in sign-off's timing of the same layout.
  set spef [file rootname $output].spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics "extracted from the routed wires"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "== lane-views $corner: parasitics $parasitics"

write_timing_model -library_name hcmp_lane_$corner -cell_name hcmp_lane $output

# Label the view with its source
set channel [open $output r]
set text [sort_timing_groups [read $channel]]
close $channel
set note "Generated by flow/views/write.tcl from [file tail $source], parasitics $parasitics"
if {!$tree_built} {
  append note ", ideal clocks with $planned ps of latency, an estimate until the clock tree is built"
  set value "values(\"[format %.1f $planned]\");"
  set count [regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*)values\("[^"]*"\);(\s*\}\s*cell_fall\(scalar\) \{\s*)values\("[^"]*"\);} \
    $text "\\1$value\\2$value" text]
  puts "== lane-views $corner: $count clock tree paths set to $planned ps"
}
regsub {comment\s*: "[^"]*";} $text "comment : \"$note\";" text
lassign [view_slew_limits $text $pixel_slew $input_slew] text pixel_count count
puts "== lane-views $corner: max_transition of $pixel_slew ps on $pixel_count pixel entries, $input_slew ps on $count other data inputs"
set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "== lane-views $corner: wrote $output"

# Mean clock latency of the lane's flops
# A view gives the earliest and the latest clock tree path of each clock pin, but the top matches
# its own flops to the lane's flops as a whole, which sit nearer the mean. The mean from clk_tdc_a,
# over every flop and memory clock pin that all three clock pins reach (the domain behind the lane's
# switch and test multiplexer), goes into a file beside the view. It takes the top's late derate,
# which the view's arcs get from the top's constraints.
set_timing_derate -late 1.05
sta::worst_slack_cmd max
set arrivals {}
set sinks {}
if {$tree_built} {
  set sinks [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"]
} else {
  # Ideal clocks carry the planned latency alone.
  set arrivals [lrepeat 1000 [expr {double($planned)}]]
}
foreach pin $sinks {
  set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {$clocks ne [lsort {clk_tdc_a clk_tdc_b scan_clk}]} {
    continue
  }
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> found] && $found eq "clk_tdc_a"} {
      set time [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  if {$latest ne ""} {
    lappend arrivals $latest
  }
}
if {[llength $arrivals] < 1000} {
  error "only [llength $arrivals] lane clock pins have an arrival from clk_tdc_a behind the switch"
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set latency_file [file rootname $output].latency
set channel [open $latency_file w]
puts $channel "# Generated by flow/views/write.tcl from [file tail $source]: clock arrival from clk_tdc_a in ps at $corner"
puts $channel "# over [llength $arrivals] clock pins behind the lane's switch, with a late derate of 5%"
puts $channel [format "mean %.1f\nmin %.1f\nmax %.1f" $mean [lindex $arrivals 0] [lindex $arrivals end]]
close $channel
puts [format "== lane-views %s: mean clock latency %.1f ps (%.1f to %.1f) over %d pins, in %s" \
  $corner $mean [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals] $latency_file]

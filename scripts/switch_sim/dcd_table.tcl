# Duty-cycle distortion of the clock switch paths

# Read both levels as the flat timing check does
source scripts/flat_timing/read_design.tcl
check_annotation

# Drive the ports as the SDF session does
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Clock both sources at their pins, so that every pin of their trees names its source
create_clock -name clk_tdc_a -period 1.0 [get_ports clk_tdc_a]
create_clock -name clk_tdc_b -period 1.6 [get_ports clk_tdc_b]
set_propagated_clock [all_clocks]

# Take the delays that the timed simulation takes from each triple
if {![info exists ::env(SWITCH_TIMED_PICK_$corner)]} {
  cannot_run "$label: no triple value is named for the corner $corner (SWITCH_TIMED_PICK_$corner)"
}
set pick $::env(SWITCH_TIMED_PICK_$corner)
if {$pick ni {max min}} {
  cannot_run "$label: SWITCH_TIMED_PICK_$corner must be max or min, not $pick"
}
set budget [expr {[info exists ::env(SWITCH_DCD_BUDGET_PS)] ? $::env(SWITCH_DCD_BUDGET_PS) : ""}]
if {![string is double -strict $budget]} {
  cannot_run "$label: SWITCH_DCD_BUDGET_PS is not a number: $budget"
}
puts "== $check $label: $pick delays, budget $budget ps"

# Find the path from a clock pin to a multiplexer output
# Walk back from the output, at each pin taking the edge whose driver carries the source's clock.
# A cell's conditional arcs and its single-direction arcs are skipped, because the timed
# simulation keeps only the unconditional arc of each pin pair.
proc source_path {output source} {
  set edges {}
  set pin $output
  while {[get_full_name $pin] ne $source} {
    set found ""
    foreach edge [get_timing_edges -to $pin] {
      set from [get_property $edge from_pin]
      if {[get_full_name $from] eq [get_full_name $pin] || [$edge cond] ne ""} {
        continue
      }
      if {[get_property $edge sense] ni {positive_unate negative_unate}} {
        continue
      }
      set directions [lsort -unique [lmap arc [$edge timing_arcs] {$arc to_edge_name}]]
      if {[llength $directions] != 2} {
        continue
      }
      if {$source in [lmap clock [get_property $from clocks] {get_full_name $clock}]} {
        set found $edge
        break
      }
    }
    if {$found eq "" || [llength $edges] > 100} {
      return {}
    }
    set edges [linsert $edges 0 $found]
    set pin [get_property $found from_pin]
  }
  return $edges
}

# Name the instance part of a pin, or the top for a port
proc owner {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_lane[0-9]+)/} $name -> lane]} {
    return $lane
  }
  return top
}

proc flip {direction} {
  return [expr {$direction eq "rise" ? "fall" : "rise"}]
}

# Multiplexer outputs
set outputs [list top u_clock.u_switch.u_merge/Y]
foreach lane $blocks {
  lappend outputs $lane $lane/u_clock.u_switch.u_merge/Y
}

set traced 0
set mismatches {}
set largest_difference 0.0
set worst 0.0
set worst_name ""
set worst_derated 0.0
set derated_name ""

# Derate each path by sign-off's OCV, its rising edge one way and its falling edge the other,
# because the two edges are driven by different transistors
set derate 0.05

foreach {name output_name} $outputs {
  set output [get_pins -quiet $output_name]
  if {$output eq ""} {
    report_item 0 "$label: $name has no pin $output_name"
    continue
  }
  foreach source {clk_tdc_a clk_tdc_b} {
    set edges [source_path $output $source]
    if {[llength $edges] == 0} {
      report_item 0 "$label: no path from $source to $name's $output_name"
      continue
    }
    incr traced

    # Follow the pin's rising and falling edge through every stage
    puts "== $check $label: $name from $source, [llength $edges] stages, ps"
    puts [format "   %-64s %-22s %8s %8s %9s %9s %8s %8s" stage cell rise fall fall-rise sum "slew r" "slew f"]
    set rise_edge rise
    set fall_edge fall
    set rise_sum 0.0
    set fall_sum 0.0
    set top_part ""
    set port [get_property [lindex $edges 0] from_pin]
    set rise_start [get_property $port arrival_${pick}_rise]
    set fall_start [get_property $port arrival_${pick}_fall]
    foreach edge $edges {
      set from [get_property $edge from_pin]
      set to [get_property $edge to_pin]
      if {[get_property $edge sense] eq "negative_unate"} {
        set rise_edge [flip $rise_edge]
        set fall_edge [flip $fall_edge]
      }
      set rise_delay [get_property $edge delay_${pick}_$rise_edge]
      set fall_delay [get_property $edge delay_${pick}_$fall_edge]
      set rise_sum [expr {$rise_sum + $rise_delay}]
      set fall_sum [expr {$fall_sum + $fall_delay}]
      if {[$edge role] eq "wire"} {
        set stage "wire to [get_full_name $to]"
        set cell ""
        set slews [list "" ""]
        if {[owner $from] ne [owner $to]} {
          append stage " (lane port)"
        }
      } else {
        set stage "[get_full_name $to] from [get_property $from lib_pin_name]"
        set cell [get_property [get_cells -of_objects $to] ref_name]
        set slews [list [format %.2f [get_property $to slew_${pick}_$rise_edge]] \
          [format %.2f [get_property $to slew_${pick}_$fall_edge]]]
      }
      puts [format "   %-64s %-22s %8.2f %8.2f %9.2f %9.2f %8s %8s" $stage $cell $rise_delay $fall_delay \
        [expr {$fall_delay - $rise_delay}] [expr {$fall_sum - $rise_sum}] {*}$slews]

      # Keep the top's share of a lane path, up to its port
      if {$top_part eq "" && [owner $to] ne [owner [get_property [lindex $edges 0] from_pin]]} {
        set top_part [expr {$fall_sum - $rise_sum}]
      }

      # Compare the sums with the arrivals at the merge cell's input, the last pin of one source
      # The arrivals take the worst of every arc of the clock gates, among them the fall arc of a
      # low enable, which the simulation does not apply. It is about 0.1 ps later at SS, so the sums
      # are held to half the simulation's 1 ps resolution.
      if {$edge eq [lindex $edges end-1]} {
        set rise_arrival [expr {[get_property $to arrival_${pick}_$rise_edge] - $rise_start}]
        set fall_arrival [expr {[get_property $to arrival_${pick}_$fall_edge] - $fall_start}]
        set difference [expr {max(abs($rise_arrival - $rise_sum), abs($fall_arrival - $fall_sum))}]
        set largest_difference [expr {max($largest_difference, $difference)}]
        if {$difference > 0.5} {
          lappend mismatches [format "%s from %s: sums %.2f/%.2f ps, arrivals %.2f/%.2f ps" $name $source \
            $rise_sum $fall_sum $rise_arrival $fall_arrival]
        }
      }
    }
    set total [expr {$fall_sum - $rise_sum}]
    if {$top_part eq ""} {
      set top_part $total
    }
    puts [format "   %-64s %-22s %8.2f %8.2f %9.2f" total "" $rise_sum $fall_sum $total]
    set derated [expr {abs($total) + $derate * ($rise_sum + $fall_sum)}]
    set result($name,$source) [list $rise_sum $fall_sum $top_part [expr {$total - $top_part}] $total $derated]
    if {abs($total) > abs($worst) || $worst_name eq ""} {
      set worst $total
      set worst_name "$name from $source"
    }
    if {$derated > $worst_derated} {
      set worst_derated $derated
      set derated_name "$name from $source"
    }
  }
}

# Totals per output
# A positive total is a falling edge later than the rising one, which shortens the low phase.
puts "== $check $label: fall less rise latency per output, ps"
puts [format "   %-8s %8s %8s %8s %8s %8s %8s   %8s %8s %8s %8s %8s %8s   %8s %8s" output "A rise" "A fall" "A top" \
  "A lane" "A total" "A derated" "B rise" "B fall" "B top" "B lane" "B total" "B derated" largest derated]
foreach {name output_name} $outputs {
  if {![info exists result($name,clk_tdc_a)] || ![info exists result($name,clk_tdc_b)]} {
    continue
  }
  set a $result($name,clk_tdc_a)
  set b $result($name,clk_tdc_b)
  set largest [expr {max(abs([lindex $a 4]), abs([lindex $b 4]))}]
  set largest_derated [expr {max([lindex $a 5], [lindex $b 5])}]
  puts [format "   %-8s %8.2f %8.2f %8.2f %8.2f %8.2f %9.2f   %8.2f %8.2f %8.2f %8.2f %8.2f %9.2f   %8.2f %8.2f" $name {*}$a {*}$b \
    $largest $largest_derated]
}

set expected [expr {2 * [dict size $outputs]}]
report_item [expr {$traced == $expected}] \
  "$label: $traced of $expected paths traced from clk_tdc_a and clk_tdc_b to the multiplexer outputs"
report_item [expr {[llength $mismatches] == 0 && $traced > 0}] \
  [format "%s: stage sums within %.2f ps of the arrivals at the merge inputs%s" $label $largest_difference \
    [expr {[llength $mismatches] ? ", [llength $mismatches] over 0.5 ps: [first_few $mismatches 2]" : ""}]]
report_item [expr {$traced == $expected && $worst_derated <= $budget}] \
  [format "%s: largest distortion %.2f ps (%s), %.2f ps derated (%s), against the budget of %s ps" $label \
    [expr {abs($worst)}] $worst_name $worst_derated $derated_name $budget]
report_total

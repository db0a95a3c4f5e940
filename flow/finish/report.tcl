# Final timing of one mode

set level $::env(LEVEL)
set build $::env(BUILD)
set mode $::env(MODE)
set reports $build/reports
read_db $build/6_final.odb
source flow/cts/corners.tcl

# Extract the wires once for both corners
# The kit's extraction rules have no via resistance, so the cuts take the platform's values first.
set cuts {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
foreach {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final_$mode.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final_$mode.spef
}
file delete $build/6_final_$mode.spef
read_mode $mode
set summary [report_mode $mode "final"]

# Report the worst paths of each check
write_paths $reports/final_$mode.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/final_$mode.rpt

# Measure insertion and skew over the flops and memories of each clock
set lines [list $summary]
dict for {clock pins} [::clock_arrival::latencies] {
  foreach corner {slow fast} {
    set arrivals {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        lappend arrivals [expr {[dict get $corners $corner] * 1e12}]
      }
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set arrivals [lsort -real $arrivals]
    set low [lindex $arrivals 0]
    set high [lindex $arrivals end]
    lappend lines [format "%s %s %s: %d clock pins, insertion %.1f to %.1f ps, mean %.1f, spread %.1f ps" $mode $clock \
      $corner [llength $arrivals] $low $high [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [expr {$high - $low}]]
    puts "== finish $level: [lindex $lines end]"
  }
}
set channel [open $reports/final_summary_$mode.txt w]
puts $channel [join $lines "\n"]
close $channel

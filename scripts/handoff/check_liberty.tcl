# Hand-off Liberty read-back

source scripts/handoff/common.tcl

set design $::env(DESIGN)

# Read the netlist's ports
set ports [netlist_ports $::env(NETLIST) $design]
puts "== handoff-liberty $design: [llength $ports] port bits in $::env(NETLIST)"
if {[llength $ports] == 0} {
  report_item 0 "$design: no ports found in $::env(NETLIST)"
}

# Read each view and check its pins and arcs
# Every clock pin that the view's mode runs must have setup arcs to some input and clock-to-output
# arcs to some output.
set delays [dict create]
foreach entry $::env(VIEWS) {
  lassign $entry path corner mode clocks
  set name [file rootname [file tail $path]]
  if {![file readable $path]} {
    report_item 0 "$name: $path is missing"
    continue
  }
  if {[catch {read_liberty $path} error]} {
    report_item 0 "$name: OpenSTA cannot read it ($error)"
    continue
  }
  set cell [get_lib_cells -quiet $name/$design]
  if {$cell eq ""} {
    report_item 0 "$name: no cell $design in library $name"
    continue
  }

  set pins {}
  foreach pin [get_lib_pins -quiet $name/$design/*] {
    if {![$pin is_bus]} {
      lappend pins [get_property $pin name]
    }
  }
  set pins [lsort $pins]
  set missing [absent $ports $pins]
  set extra [absent $pins $ports]
  report_item [expr {[llength $pins] > 0 && [llength $missing] == 0 && [llength $extra] == 0}] \
    [format "%s: %d pins, the netlist's ports%s%s" $name [llength $pins] \
      [expr {[llength $missing] ? ", [llength $missing] missing ([first_few $missing 3])" : ""}] \
      [expr {[llength $extra] ? ", [llength $extra] not in the netlist ([first_few $extra 3])" : ""}]]

  set kinds [dict create]
  foreach arc_set [$cell timing_arc_sets] {
    switch -- [$arc_set role] {
      "Reg Clk to Q" { set kind output }
      setup { set kind setup }
      default { continue }
    }
    dict set kinds [[$arc_set from] name] $kind 1
  }
  set short {}
  if {[llength $clocks] == 0} {
    lappend short "no clock pin named for mode $mode"
  }
  foreach clock $clocks {
    foreach kind {setup output} {
      if {![dict exists $kinds $clock $kind]} {
        lappend short "$clock ($kind)"
      }
    }
  }
  report_item [expr {[llength $short] == 0}] [format "%s: setup and clock-to-output arcs against %s%s" \
    $name [join $clocks ", "] [expr {[llength $short] ? ", none for [join $short {, }]" : ""}]]

  # Keep the mean clock-to-output at the smallest load for the corner comparison
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set values [regexp -all -inline {timing_type : rising_edge;\s*cell_rise\([^)]*\) \{\s*index_1\([^)]*\);\s*values\("([0-9.]+)} $text]
  set firsts [lmap {-> value} $values {set value}]
  if {[llength $firsts] > 0} {
    dict set delays $mode $corner [expr {[tcl::mathop::+ {*}$firsts] / [llength $firsts]}]
  }
}

# Compare the corners of each mode
dict for {mode by_corner} $delays {
  set corners $::env(CORNERS)
  if {[dict size $by_corner] != [llength $corners]} {
    report_item 0 "$design $mode: clock-to-output found in [dict size $by_corner] of [llength $corners] views"
    continue
  }
  set series [lmap corner $corners {dict get $by_corner $corner}]
  set falling 1
  for {set index 1} {$index < [llength $series]} {incr index} {
    if {[lindex $series $index] >= [lindex $series [expr {$index - 1}]]} {
      set falling 0
    }
  }
  report_item $falling "$design $mode: mean clock-to-output [join [lmap corner $corners value $series {format {%.1f ps at %s} $value $corner}] {, }], slowest first"
}

report_total
exit [expr {$failed > 0}]

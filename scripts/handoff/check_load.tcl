# Hand-off netlist, parasitics and constraints in one timer

source scripts/handoff/common.tcl

set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set label "$design $mode $corner"
foreach file [concat $::env(CORNER_LIBS) $::env(BLOCK_LIBS) $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    cannot_run "$label: $file is missing"
  }
}

# Read the corner's Liberty, with the lane's view at the top
puts "== handoff-load $label: reading the $corner Liberty"
suppress_msg 1212
read_corner_liberty [concat $::env(CORNER_LIBS) $::env(BLOCK_LIBS)] $::env(LIBERTY_WORK)

# Link the netlist
puts "== handoff-load $label: linking $::env(NETLIST)"
read_verilog $::env(NETLIST)
if {![link_design $design]} {
  cannot_run "$label: $design does not link"
}
report_item 1 "$label: [file tail $::env(NETLIST)] links with [llength [get_cells *]] cells"

# Read the parasitics
# A driver whose net reaches no load, such as an unused input, carries no parasitics.
puts "== handoff-load $label: reading $::env(SPEF)"
sta::redirect_string_begin
set code [catch {read_spef_file $::env(SPEF)} error]
set messages [sta::redirect_string_end]
if {$code || [regexp -line {^Error.*$} $messages line]} {
  cannot_run "$label: [file tail $::env(SPEF)] stops with: [expr {$code ? $error : $line}]"
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
  cannot_run "$label: report_parasitic_annotation gave no count"
}
set loaded {}
foreach line [lrange [split $text "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend loaded $name
  }
}
report_item [expr {[llength $loaded] == 0}] [format "%s: %s annotates every loaded net, %d drivers without loads%s" \
  $label [file tail $::env(SPEF)] [expr {$count - [llength $loaded]}] \
  [expr {[llength $loaded] ? ", [llength $loaded] loaded nets without: [first_few $loaded 3]" : ""}]]

# Read the constraints
# Any warning counts, since it is a constraint that matches nothing or is not applied.
puts "== handoff-load $label: reading $::env(SDC)"
sta::redirect_string_begin
set code [catch {read_sdc $::env(SDC)} error]
set messages [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
if {$code} {
  lappend warnings $error
}
report_item [expr {[llength $warnings] == 0}] [format "%s: %s reads with %d clocks%s" $label [file tail $::env(SDC)] \
  [llength [all_clocks]] [expr {[llength $warnings] ? ", [llength $warnings] messages: [first_few $warnings 2]" : ""}]]

# Time the mode
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
report_item [expr {abs($setup) < 1e-3 && abs($hold) < 1e-3}] \
  [format "%s: timed, worst setup slack %.1f ps, worst hold slack %.1f ps" $label [expr {$setup * 1e12}] [expr {$hold * 1e12}]]

report_total
exit [expr {$failed > 0}]

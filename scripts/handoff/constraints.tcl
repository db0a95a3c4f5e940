# Hand-off constraints of one mode and corner

source scripts/handoff/common.tcl

set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set label "$design $mode $corner"

if {[llength $::env(MODE_SDC)] == 0} {
  cannot_run "$label: no constraint files"
}
foreach file [concat $::env(LAYOUT_DB) $::env(DESIGN_SPEF) $::env(CORNER_LIBS) $::env(BLOCK_LIBS) $::env(MODE_SDC)] {
  if {![file readable $file]} {
    cannot_run "$label: $file is missing"
  }
}

# Read the corner's Liberty
puts "== handoff-sdc $label: reading the $corner Liberty"
suppress_message STA 1212
read_corner_liberty [concat $::env(CORNER_LIBS) $::env(BLOCK_LIBS)] $::env(LIBERTY_WORK)

# Read the layout and its parasitics
puts "== handoff-sdc $label: reading $::env(LAYOUT_DB) and $::env(DESIGN_SPEF)"
read_db $::env(LAYOUT_DB)
if {[catch {read_spef_file $::env(DESIGN_SPEF)} error]} {
  cannot_run "$label: $::env(DESIGN_SPEF) stops with: $error"
}

# Read the mode as sign-off reads it, once the tree is built
set ::clock_tree_built 1
foreach file $::env(MODE_SDC) {
  puts "== handoff-sdc $label: reading $file"
  if {[catch {uplevel #0 [list source $file]} error]} {
    cannot_run "$label: $file stops with: $error"
  }
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Write the constraints as the timer holds them
set output $::env(SDC_OUTPUT)
file mkdir [file dirname $output]
write_sdc -no_timestamp $output.part
file rename -force $output.part $output
set channel [open $output r]
set commands 0
foreach line [split [read $channel] "\n"] {
  if {[regexp {^[a-z_]+ } $line]} {
    incr commands
  }
}
close $channel
report_item [expr {$commands > 0}] "$label: [file tail $output], $commands commands"
report_total
exit [expr {$failed > 0}]

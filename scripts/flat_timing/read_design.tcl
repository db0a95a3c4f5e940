# Read a level with its blocks, one corner

source scripts/flowcheck/common.tcl
suppress_msg 1212
fconfigure stdout -buffering line

set check $::env(CHECK)
set mode $::env(MODE)
set corner $::env(CORNER)
set label "$mode $corner"

if {![info exists ::env(CORNER_LIBS_$corner)]} {
  cannot_run "$label: no Liberty is named for the corner $corner"
}
set corner_libs $::env(CORNER_LIBS_$corner)
foreach file [concat $::env(NETLISTS) $::env(DESIGN_SPEF) $::env(BLOCK_SPEF) $corner_libs] {
  if {![file readable $file]} {
    cannot_run "$label: $file is missing"
  }
}

# Read the corner's Liberty, the sequential views without the clock gates' held-open condition
puts "== $check $label: reading the $corner Liberty"
read_corner_liberty $corner_libs $::env(LIBERTY_WORK)

# Link the netlists
set design $::env(DESIGN)
puts "== $check $label: linking $design from [join $::env(NETLISTS) {, }]"
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
if {![link_design $design]} {
  cannot_run "$label: $design does not link"
}

# Find the hardened blocks
set block_module $::env(BLOCK)
set blocks {}
if {$block_module ne ""} {
  set blocks [lsort [lmap cell [get_cells -quiet -filter "ref_name == $block_module" *] {get_full_name $cell}]]
  if {[llength $blocks] == 0} {
    cannot_run "$label: no instance of $block_module in $design"
  }
  puts "== $check $label: [llength $blocks] instances of $block_module: [join $blocks {, }]"
}

# Read the parasitics, a block's once for every instance
# The divider is taken from each file, as the extractor may write another than the netlist's.
proc read_parasitics {file {path ""}} {
  set channel [open $file r]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  if {$path eq ""} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
  sta::set_path_divider /
}

proc read_all_parasitics {} {
  read_parasitics $::env(DESIGN_SPEF)
  foreach instance $::blocks {
    read_parasitics $::env(BLOCK_SPEF) $instance
  }
}

puts "== $check $label: reading parasitics of $design and of [llength $blocks] blocks"
read_all_parasitics

# Check that every loaded net is annotated
# Drivers of nets that reach no load, such as unused inputs, carry no parasitics and are left out.
# A driver whose net can't be found counts as loaded.
proc check_annotation {} {
  global label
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
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend loaded $name
    }
  }
  report_item [expr {[llength $loaded] == 0}] [format "%s: parasitics on every loaded net, %d unannotated drivers without loads%s" \
    $label [expr {$count - [llength $loaded]}] \
    [expr {[llength $loaded] ? ", [llength $loaded] with loads: [first_few $loaded 3]" : ""}]]
}

# Read the mode's constraints as sign-off does, after the tree
# The parasitics are read again at the end, because a set_load after the first timing update is
# not seen until they are.
proc read_mode {} {
  global check label
  set ::clock_tree_built 1
  foreach file [concat $::env(MODE_SDC) $::env(EXTRA_SDC)] {
    puts "== $check $label: reading $file"
    if {[catch {uplevel #0 [list source $file]} error]} {
      cannot_run "$label: $file stops with: $error"
    }
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_all_parasitics
}

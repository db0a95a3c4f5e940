# ECO on the routed database
# The repairs of the tree and global route stages judge slew and capacitance from estimated wires.
# Extracted from the routes, a few long or high-fanout nets exceed the limits that the estimate kept
# (lane run 7: 45 pins of two nets up to 353 ps against 320 ps). This stage extracts the routed
# database and gives the driver of each net over its limit the SLVT flavour of its master, which has
# the same outline and pins, so that no wire changes. It repeats while that removes violations, for
# at most ECO_ROUNDS rounds (3), and reports what is left. A level may also swap the cells of its
# failing setup paths in the same way. A database without a change passes through unchanged, as a
# copy of the routed database.
#
# Design repair with new buffers and an incremental detailed route was tried first: on lane run 7 it
# placed 3 cells and took the wires off 6 nets, but the router then took up every net again and had
# 405,717 markers halfway through its first pass.

set level $::env(LEVEL)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
puts "== eco $level: reading $build/6_3_route.odb"
read_db $build/6_3_route.odb
set block [ord::get_db_block]
source flow/cts/corners.tcl
read_wire_models

# Extract the routes for every loaded corner
# The kit's extraction rules have no via resistance, so the cuts take the platform's values first.
set cuts {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
foreach {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
proc extract_routes {tag} {
  global build flow_corners
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $build/6_4_eco_$tag.spef
  write_spef $spef
  foreach corner $flow_corners {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

# Count the pins over their slew or capacitance limit
proc limit_violations {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set channel [open $file]
  set count [regexp -all -line {\(VIOLATED\)$} [read $channel]]
  close $channel
  return $count
}

extract_routes routed
read_mode short
set before [report_mode short "routed"]
set before_count [limit_violations $reports/eco_before.rpt]
puts "== eco $level: $before_count slew and capacitance violations after routing"

# Name the drivers of the nets over their limits
proc violating_drivers {file} {
  set drivers {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^(\S+)\s+.*\(VIOLATED\)$} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $pin_name]
    }
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      dict set drivers [get_full_name $inst] $inst
    }
  }
  close $channel
  return $drivers
}

set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
set count $before_count
set swapped 0
set swaps {}
for {set round 1} {$round <= $rounds && $count > 0} {incr round} {
  set changes 0
  dict for {name inst} [violating_drivers $reports/eco_before.rpt] {
    set master [get_property $inst ref_name]
    if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} faster]} {
      puts "== eco $level: $name ($master) drives a net over its limit and has no faster flavour"
      continue
    }
    set cell [get_lib_cells -quiet */$faster]
    if {$cell eq ""} {
      continue
    }
    replace_cell $inst [lindex $cell 0]
    lappend swaps [[sta::sta_to_db_inst $inst] getName] $faster
    puts "== eco $level: round $round, $name from $master to $faster"
    incr changes
  }
  if {$changes == 0} {
    break
  }
  incr swapped $changes
  set count [limit_violations $reports/eco_before.rpt]
  puts "== eco $level: round $round, $changes drivers swapped, $count slew and capacitance violations left"
}
file rename -force $reports/eco_before.rpt $reports/eco_after.rpt

# Swap the cells of failing setup paths to SLVT
# A level may ask for rounds of this (ECO_SETUP_ROUNDS, none unless set). Each round gives every
# RVT or LVT cell on the worst path to each failing endpoint in the main mode its SLVT flavour,
# and stops when no endpoint fails or no cell is left to swap.
set setup_rounds [expr {[info exists ::env(ECO_SETUP_ROUNDS)] && $::env(ECO_SETUP_ROUNDS) ne "" ? \
  $::env(ECO_SETUP_ROUNDS) : 0}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne "" ? \
  $::env(ECO_SETUP_MARGIN) : 0.0}]
set setup_swapped 0
for {set round 1} {$round <= $setup_rounds} {incr round} {
  set failing [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  if {[llength $failing] == 0} {
    break
  }
  set faster_cells [dict create]
  foreach path_end $failing {
    foreach pin [[$path_end path] pins] {
      if {[sta::is_clock $pin]} {
        continue
      }
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq ""} {
        continue
      }
      set master [get_property $inst ref_name]
      if {[regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} faster] && [get_lib_cells -quiet */$faster] ne ""} {
        dict set faster_cells [get_full_name $inst] [list $inst $faster]
      }
    }
  }
  if {[dict size $faster_cells] == 0} {
    break
  }
  dict for {name entry} $faster_cells {
    lassign $entry inst faster
    replace_cell $inst [lindex [get_lib_cells */$faster] 0]
    lappend swaps [[sta::sta_to_db_inst $inst] getName] $faster
  }
  incr setup_swapped [dict size $faster_cells]
  puts [format "== eco %s: setup round %d, %d failing endpoints, %d cells swapped to SLVT, WNS now %.1f ps" \
    $level $round [llength $failing] [dict size $faster_cells] [slack_ps max]]
}
if {$setup_rounds > 0} {
  puts "== eco $level: $setup_swapped cells on failing setup paths swapped to SLVT"
}
set after [report_mode short "after the ECO"]
puts "== eco $level: $swapped drivers swapped to SLVT, $before_count violations before and $count after"
if {$count > 0} {
  puts "== eco $level: left for sign-off: see $reports/eco_after.rpt"
}

# Write the routed database with the swaps
# Extraction drops the router's patches (the small shapes that meet the minimum area) from the
# database in memory, and a lane written from it failed the sign-off's routing rules with 6,463
# Min_Area markers on M2. So the stage applies the swaps to a fresh copy of the routed database.
if {[llength $swaps] == 0} {
  # The copy keeps the routed database's date, so it takes the present one for make.
  file copy -force $build/6_3_route.odb $build/6_4_eco.odb
  file mtime $build/6_4_eco.odb [clock seconds]
} else {
  set routed [odb::dbDatabase_create]
  odb::read_db $routed $build/6_3_route.odb
  set routed_block [[$routed getChip] getBlock]
  foreach {name master} $swaps {
    [$routed_block findInst $name] swapMaster [$routed findMaster $master]
  }
  odb::write_db $routed $build/6_4_eco.odb
}
puts "== eco $level: wrote $build/6_4_eco.odb"

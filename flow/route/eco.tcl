# ECO on the routed database
# The repairs of the tree and global route stages judge slew and capacitance from estimated wires.
# Extracted from the routes, a few long or high-fanout nets can exceed the limits that the estimate
# kept. This stage extracts the routed database and gives the driver of each net over its limit the
# SLVT flavour of its master, which has the same outline and pins, so that no wire changes. It
# repeats while that removes violations, for at most ECO_ROUNDS rounds (3), and reports what is
# left. A level may also swap the cells of its failing setup paths in the same way. Every level then
# times hold at the fast corner, one mode a session, and slows the cells of paths under a margin to
# RVT where setup allows (see "Hold at the fast corner" below). A database without a change passes
# through unchanged, as a copy of the routed database.
#
# Flavour swaps change no wire, which is why they come first: an incremental detailed route after
# design repair with new buffers takes up every net of the die again. A level that names its hold
# cells may still ask for a few edits that move wires (see "Edits that move wires" below): those run
# in a session of their own with every other cell locked, and the router's passes then cover the
# whole die, about as long as the first detailed route.

set level $::env(LEVEL)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set hold_mode [expr {[info exists ::env(ECO_HOLD_MODE)] ? $::env(ECO_HOLD_MODE) : ""}]
set edit_list [expr {[info exists ::env(ECO_EDIT_LIST)] ? $::env(ECO_EDIT_LIST) : ""}]
set source [expr {$hold_mode eq "" && $edit_list eq "" ? "$build/6_3_route.odb" : "$build/6_4_eco.odb"}]
puts "== eco $level: reading $source"
read_db $source
set block [ord::get_db_block]
source flow/cts/corners.tcl
read_wire_models

# Placement and routing session of the edits
# The main session runs this part as a session of its own (ECO_EDIT_LIST set, see "Edits that move
# wires" below) on the written database, whose router patches are intact. Every other cell is
# locked while the edited ones are legalized, the wires of the nets at their pins are taken off, and
# the router routes those nets again along new guides.
if {$edit_list ne ""} {
  set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
  set_layer_adjustments
  global_route -congestion_iterations 30 {*}[congestion_flag]
  global_route -start_incremental
  set statuses {}
  foreach inst [$block getInsts] {
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  set edited {}
  set rerouted_insts {}
  set channel [open $edit_list]
  foreach line [split [string trim [read $channel]] "\n"] {
    switch [lindex $line 0] {
      swap {
        lassign $line -> name master
        set inst [$block findInst $name]
        $inst swapMaster [[ord::get_db] findMaster $master]
        lappend edited $inst
      }
      reroute {
        lappend rerouted_insts [$block findInst [lindex $line 1]]
      }
      buffer {
        lassign $line -> net loads x y master name
        set names [dict create]
        foreach inst [$block getInsts] {
          dict set names [$inst getName] 1
        }
        insert_buffer -buffer_cell $master -net $net -load_pins $loads -location [list $x $y] -buffer_name $name
        foreach inst [$block getInsts] {
          if {![dict exists $names [$inst getName]]} {
            lappend edited $inst
          }
        }
      }
    }
  }
  close $channel
  foreach inst $edited {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  set rerouted 0
  foreach inst [concat $edited $rerouted_insts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
  }
  global_route -end_incremental {*}[congestion_flag]
  set start [clock seconds]
  detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
  set markers 0
  if {[file exists $reports/eco_route_drc.rpt]} {
    set channel [open $reports/eco_route_drc.rpt]
    set markers [regexp -all -line {^violation type:} [read $channel]]
    close $channel
  }
  puts "== eco $level: [llength $edited] cells placed, $rerouted nets routed again in [expr {[clock seconds] - $start}] s, $markers router markers"
  write_db $build/6_4_eco.odb
  puts "== eco $level: wrote $build/6_4_eco.odb"
  exit
}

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

extract_routes [expr {$hold_mode eq "" ? "routed" : "hold_$hold_mode"}]

# Hold session of one mode at the fast corner
# The stage runs this part of the script as a session of its own for each mode (ECO_HOLD_MODE set,
# the fast corner alone, see "Hold at the fast corner" below). It lists every endpoint under the hold
# margin with the cells of its worst path in a file for the main session, and ends.
if {$hold_mode ne ""} {
  read_mode $hold_mode
  set margin $::env(ECO_HOLD_MARGIN)
  set list [open $::env(ECO_HOLD_LIST) w]
  set count 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin] {
    set slack [expr {[$path_end slack] * 1e12}]
    set endpoint [get_full_name [$path_end pin]]
    set cells {}
    foreach pin [[$path_end path] pins] {
      if {[sta::is_clock $pin]} {
        continue
      }
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst ne "" && [get_full_name $inst] ni $cells} {
        lappend cells [get_full_name $inst]
      }
    }
    puts $list [list $endpoint [format %.1f $slack] $cells]
    incr count
  }
  close $list
  puts [format "== eco %s: hold in %s at %s, WNS %.1f ps, %d endpoints under %s ps" \
    $level $hold_mode $flow_corners [slack_ps min] $count $margin]
  exit
}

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
proc write_eco_db {swaps} {
  global build level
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
    odb::dbDatabase_destroy $routed
  }
  puts "== eco $level: wrote $build/6_4_eco.odb"
}
write_eco_db $swaps

# Hold at the fast corner
# The hold sessions of the tree and global route stages repair hold on estimated wires. After
# detailed routing the top's clock arrives earlier at FF, and with it the mean arrival that the
# pixel inputs' budget counts from, so hold that was met at global route can be lost in sign-off,
# and flat timing reads the lanes' inputs a few ps worse than their views. So every level's routed
# database is timed again at the fast corner in each mode (short, long and shift), each in a session
# of its own, since the top's clock generated behind its switch mixes the corners' latencies when
# both are loaded. The cells on the worst path to each endpoint under ECO_HOLD_MARGIN ps (8 unless
# set) take the RVT flavour of their master (from SLVT or LVT), which has the same outline and pins,
# so that no wire changes. A cell takes it only where its outputs keep ECO_HOLD_SETUP_GUARD ps of
# setup slack (40 unless set) in the main session, and goes back to its flavour where, with the
# round's other swaps, they keep less than half of that. A later round reaches the cells of the
# paths that are worst after it. The stage does this for at most ECO_HOLD_ROUNDS rounds (2), times
# hold once more, and reports what is left.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne "" ? \
  $::env(ECO_HOLD_MARGIN) : 8}]
set hold_guard [expr {[info exists ::env(ECO_HOLD_SETUP_GUARD)] && $::env(ECO_HOLD_SETUP_GUARD) ne "" ? \
  $::env(ECO_HOLD_SETUP_GUARD) : 40}]
set hold_rounds [expr {[info exists ::env(ECO_HOLD_ROUNDS)] && $::env(ECO_HOLD_ROUNDS) ne "" ? \
  $::env(ECO_HOLD_ROUNDS) : 2}]
set hold_modes {short long shift}

# Time hold in each mode in a session of its own, and gather the endpoints under the margin
proc hold_sessions {round} {
  global build level reports hold_margin hold_modes
  set found {}
  foreach mode $hold_modes {
    set list $reports/eco_hold_${mode}.txt
    set log $build/logs/6_4_eco_hold_${mode}_$round.log
    file delete $list
    if {[catch {exec env ECO_HOLD_MODE=$mode ECO_HOLD_MARGIN=$hold_margin ECO_HOLD_LIST=$list FLOW_CORNERS=fast \
        [info nameofexecutable] -exit -no_init -no_splash -threads $::env(THREADS) flow/route/eco.tcl >& $log} error]} {
      error "the hold session of $mode (round $round) failed, see $log: $error"
    }
    if {![file exists $list]} {
      error "the hold session of $mode (round $round) wrote no list, see $log"
    }
    set channel [open $log]
    set summary [regexp -inline -line {^== eco .*: hold in .*$} [read $channel]]
    close $channel
    if {$summary eq ""} {
      error "the hold session of $mode (round $round) left no summary, see $log"
    }
    puts "[lindex $summary 0] (round $round)"
    set channel [open $list]
    foreach line [split [string trim [read $channel]] "\n"] {
      if {$line ne ""} {
        lappend found [linsert $line 0 $mode]
      }
    }
    close $channel
  }
  return $found
}

# The least setup slack at a cell's outputs, in ps, or nothing where no output is timed
proc output_setup_slack {inst} {
  set setup ""
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && ($setup eq "" || $pin_slack < $setup)} {
      set setup $pin_slack
    }
  }
  return $setup
}

set hold_swapped 0
for {set round 1} {1} {incr round} {
  set found [hold_sessions $round]
  if {[llength $found] == 0 || $round > $hold_rounds} {
    break
  }
  set slower_cells [dict create]
  set guarded 0
  foreach entry $found {
    lassign $entry mode endpoint slack cells
    foreach name $cells {
      if {[dict exists $slower_cells $name]} {
        continue
      }
      set inst [get_cells -quiet $name]
      if {$inst eq ""} {
        continue
      }
      set master [get_property $inst ref_name]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} {
        continue
      }
      set target ${stem}R
      if {[get_lib_cells -quiet */$target] eq ""} {
        continue
      }
      set setup [output_setup_slack $inst]
      if {$setup eq "" || $setup < $hold_guard} {
        incr guarded
        continue
      }
      dict set slower_cells $name [list $inst $target $master]
    }
  }
  if {[dict size $slower_cells] == 0} {
    puts "== eco $level: hold round $round, [llength $found] endpoints under $hold_margin ps, no cell to slow ($guarded held by their setup slack)"
    break
  }
  dict for {name entry} $slower_cells {
    lassign $entry inst target
    replace_cell $inst [lindex [get_lib_cells */$target] 0]
  }
  # Take back the swaps whose outputs now keep less than half of the guard
  set reverted 0
  dict for {name entry} $slower_cells {
    lassign $entry inst target master
    set setup [output_setup_slack $inst]
    if {$setup ne "" && $setup < $hold_guard / 2.0} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      dict unset slower_cells $name
      incr reverted
    }
  }
  dict for {name entry} $slower_cells {
    lassign $entry inst target
    lappend swaps [[sta::sta_to_db_inst $inst] getName] $target
  }
  incr hold_swapped [dict size $slower_cells]
  set violations [limit_violations $reports/eco_hold.rpt]
  file delete $reports/eco_hold.rpt
  puts [format "== eco %s: hold round %d, %d endpoints under %s ps, %d cells slowed to RVT (%d held by their setup slack, %d taken back), setup WNS now %.1f ps, %d slew and capacitance violations" \
    $level $round [llength $found] $hold_margin [dict size $slower_cells] $guarded $reverted [slack_ps max] $violations]
  if {[dict size $slower_cells] == 0} {
    break
  }
  write_eco_db $swaps
}
# Edits that move wires
# Flavour swaps cannot slow a path whose cells are RVT already, such as a pixel input behind an RVT
# hold cell, nor speed up an SLVT driver whose net is over its slew limit. Where a level names its
# hold cells (HOLD_SLOW_CELLS, slowest last), a hold cell on the worst path to an endpoint left
# under the margin steps to the next, where its output keeps the setup guard, and a net still over
# its limit whose driver has no faster flavour gets a copy of its driver halfway to its loads. A
# session of its own then places them and routes their nets again, and the hold sessions time the
# result.
set ladder [expr {[info exists ::env(HOLD_SLOW_CELLS)] ? $::env(HOLD_SLOW_CELLS) : ""}]
set edits {}
if {[llength $ladder]} {
  set stepped [dict create]
  foreach entry $found {
    lassign $entry mode endpoint slack cells
    foreach name $cells {
      set inst [get_cells -quiet $name]
      if {$inst eq "" || [dict exists $stepped $name]} {
        continue
      }
      set rung [lsearch -exact $ladder [get_property $inst ref_name]]
      if {$rung < 0 || $rung + 1 >= [llength $ladder]} {
        continue
      }
      set setup [output_setup_slack $inst]
      if {$setup eq "" || $setup < $hold_guard} {
        continue
      }
      dict set stepped $name [list $inst [lindex $ladder $rung] [lindex $ladder [expr {$rung + 1}]]]
    }
  }
  # Step the cells in this session too, and take back each step whose outputs now keep less than
  # half of the setup guard: a step costs its path the difference of the two cells' delays at SS,
  # and flat timing reads a pixel input into a lane some 20 ps worse than the lane's view, so a step
  # that leaves less than half the guard in this session can miss setup there.
  dict for {name entry} $stepped {
    lassign $entry inst master target
    replace_cell $inst [lindex [get_lib_cells */$target] 0]
  }
  set taken_back 0
  dict for {name entry} $stepped {
    lassign $entry inst master target
    set setup [output_setup_slack $inst]
    if {$setup ne "" && $setup < $hold_guard / 2.0} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      puts [format "== eco %s: step of %s to %s taken back, %.1f ps of setup left" $level $name $target $setup]
      incr taken_back
      continue
    }
    lappend edits [list swap [[sta::sta_to_db_inst $inst] getName] $target]
  }
  limit_violations $reports/eco_edit.rpt
  set inserted 0
  dict for {name inst} [violating_drivers $reports/eco_edit.rpt] {
    set master [get_property $inst ref_name]
    if {![string match *_ASAP7_75t_SL $master]} {
      continue
    }
    set driver [get_pins -of_objects $inst -filter "direction == output"]
    set net [get_nets -of_objects $driver]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] -> x y
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] -> load_x load_y
      incr sum_x $load_x
      incr sum_y $load_y
    }
    set x [ord::dbu_to_microns [expr {($x + $sum_x / [llength $loads]) / 2}]]
    set y [ord::dbu_to_microns [expr {($y + $sum_y / [llength $loads]) / 2}]]
    lappend edits [list buffer [get_full_name $net] [lmap load $loads {get_full_name $load}] $x $y $master eco_slew_$inserted]
    incr inserted
  }
  file delete $reports/eco_edit.rpt
}
if {[llength $edits]} {
  set list $reports/eco_edits.txt
  set log $build/logs/6_4_eco_edit.log
  # The router can stop with DRT-1231 on a pin of a cell that no edit touched, whose access the
  # legalized cells beside it changed. The session then
  # runs again with the wires of that cell's nets taken off too, at most ECO_EDIT_TRIES times (3).
  set tries [expr {[info exists ::env(ECO_EDIT_TRIES)] && $::env(ECO_EDIT_TRIES) ne "" ? $::env(ECO_EDIT_TRIES) : 3}]
  for {set try 1} {1} {incr try} {
    set channel [open $list w]
    foreach edit $edits {
      puts $channel $edit
    }
    close $channel
    if {![catch {exec env ECO_EDIT_LIST=$list [info nameofexecutable] -exit -no_init -no_splash -threads $::env(THREADS) \
        flow/route/eco.tcl >& $log} error]} {
      break
    }
    set channel [open $log]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} [read $channel]]
    close $channel
    set added 0
    foreach {-> name} $pins {
      if {[lsearch -exact $edits [list reroute $name]] < 0} {
        lappend edits [list reroute $name]
        incr added
      }
    }
    if {$added == 0 || $try >= $tries} {
      error "the edit session failed (try $try), see $log: $error"
    }
    file rename -force $log $build/logs/6_4_eco_edit_$try.log
    puts "== eco $level: edit session try $try stopped with DRT-1231 on $added cells, their nets are routed again too"
  }
  set channel [open $log]
  set summary [regexp -inline -line {^== eco .*: .* cells placed, .*$} [read $channel]]
  close $channel
  if {$summary eq ""} {
    error "the edit session left no summary, see $log"
  }
  puts [format "== eco %s: %d hold cells stepped, %d buffers for slew, see %s" $level \
    [llength [lsearch -all -index 0 $edits swap]] [llength [lsearch -all -index 0 $edits buffer]] $list]
  puts [lindex $summary 0]
  set found [hold_sessions [expr {$round + 1}]]
}

set left [llength $found]
puts "== eco $level: $hold_swapped cells slowed for hold, $left endpoints under $hold_margin ps left at the fast corner"
if {$left > 0} {
  set channel [open $reports/eco_hold_left.txt w]
  foreach entry $found {
    puts $channel $entry
  }
  close $channel
  puts "== eco $level: left for sign-off: see $reports/eco_hold_left.txt"
}
report_mode short [expr {[llength $edits] ? "after the hold swaps, before the edits" : "after the hold swaps"}]

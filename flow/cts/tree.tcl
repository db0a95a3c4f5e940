# Clock tree helpers

proc pin_name {iterm} {
  return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Prepare the clock nets for the tree builder, and return the memories' clock pins
proc prepare_clock_nets {block} {
  # Buffer the test controls
  # Case analysis holds scan_en and scan_mode in every mode, so no repair has seen their slew. The
  # scan enable reaches every scanned flop and clock gate from one port buffer (117 ns of slew).
  set test_controls [get_ports {scan_en scan_mode}]
  unset_case_analysis $test_controls
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 $test_controls

  # Split the tie cells
  # A constant net is never repaired, and one tie cell drove the set pins of 189 flops (0.8 ns of
  # slew).
  set ties {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TIEHI* $name]} {
      dict set ties $name/H 1
    } elseif {[string match TIELO* $name]} {
      dict set ties $name/L 1
    }
  }
  foreach port [dict keys $ties] {
    repair_tie_fanout -max_fanout 8 $port
  }

  # Take the memories off the clock nets
  # The tree builder would give them a macro tree of their own, clocked well before the flops. They
  # go back onto the register tree once it is built. A lane at the top keeps its clock pins.
  set memory_pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "hcmp_lane"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in $::env(MEMORY_CLOCK_PINS)} {
        lappend memory_pins $iterm
        $iterm disconnect
      }
    }
  }
  puts "== cts $::env(LEVEL): [llength $memory_pins] memory clock pins taken off their nets"
  return $memory_pins
}

# Add a clock buffer on a net, placed at a spot in dbu, and return its output net
proc clock_buffer {master_name name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set site [ord::microns_to_dbu 0.054]
  set row [ord::microns_to_dbu 0.27]
  $inst setLocation [expr {$x / $site * $site}] [expr {$y / $row * $row}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Clock gate above a clock net, or nothing for the free tree
proc gate_above {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![string match clk* [plain_name $inst]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Leaf buffers of the free register tree, as a list of buffer, x and y in dbu
proc free_leaves {block} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clk* [plain_name $inst]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set flops 0
    set others 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr flops
      } else {
        incr others
      }
    }
    if {$flops > 0 && $others == 0 && [gate_above $net] eq ""} {
      lassign [$output getAvgXY] -> x y
      lappend leaves [list $inst $x $y]
    }
  }
  return $leaves
}

# Hang each memory on the register tree, through a leaf buffer of its own
# A memory clock pin loads 25 fF, so two of them on a flop leaf slowed its flops by 40 ps and
# broke the clock slew limit. The memory's buffer takes its input where the nearest free leaf
# buffer does, so the memory sits at the flops' depth.
# With tap = output, the buffer takes its input from the nearest leaf's output instead, one level
# deeper: at the top a leaf's input net can come from a buffer 85 um away, and that branch took 224 ps
# at global route.
proc hang_memories {block memory_pins buffer {leaf_pattern *} {tap input}} {
  set memories [dict create]
  foreach iterm $memory_pins {
    dict lappend memories [$iterm getInst] $iterm
  }
  # Keep the memories on their own clock's tree
  # At the top the leaves of the clk_rd and hclk trees and the trunks' taps, which also drive the
  # clock switches' source flops, look like free leaves too. A trunk's tap runs some 450 ps ahead
  # of the top's own tree.
  set leaves {}
  foreach leaf [free_leaves $block] {
    set name [plain_name [lindex $leaf 0]]
    if {[string match $leaf_pattern $name] && ![string match *trunk* $name]} {
      lappend leaves $leaf
    }
  }
  set index 0
  dict for {memory pins} $memories {
    lassign [[lindex $pins 0] getAvgXY] found x y
    if {!$found} {
      set box [$memory getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set nearest [lindex [lsort -integer -index 0 [lmap leaf $leaves {
      list [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}] [lindex $leaf 0]}]] 0 1]
    set parent [[$nearest findITerm [expr {$tap eq "output" ? "Y" : "A"}]] getNet]
    set output [clock_buffer $buffer clkbuf_memory_$index $parent $x $y]
    foreach iterm $pins {
      $iterm connect $output
    }
    puts "== $::env(STAGE) $::env(LEVEL): [plain_name $memory] on its own buffer beside [plain_name $nearest]"
    incr index
  }
}

# Drive the root of a tree from beside its multiplexer
# The tree builder puts its first buffer at the middle of the sinks, so the multiplexer itself
# would drive the wire up to it.
proc drive_root {mux buffer} {
  set output [$mux findITerm Y]
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [pin_name $iterm]
    }
  }
  lassign [$output getAvgXY] -> x y
  insert_buffer -buffer_cell $buffer -net [$net getName] -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkbuf_root_[$net getName]
}

# Drive each clock switch straight from its source's port buffer
# The tree builder gives the raw source net a tree of its own up to the switch's clock gate, two
# BUFx12 or about 45 ps at the slow corner in lane run 8, which every flop behind the switch carries.
# The port buffer takes the root buffer's master instead and drives the gate and the switch's own
# flops' delay chain itself. The switch's gates, merge and test multiplexer take SLVT cells.
proc fast_clock_entry {block ports switch_cells buffer} {
  set master [[ord::get_db] findMaster $buffer]
  set removed 0
  foreach port $ports {
    set bterm [$block findBTerm $port]
    set port_buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    $port_buffer swapMaster $master
    set root [[$port_buffer findITerm Y] getNet]
    set pattern "clkbuf_*_[$root getName]"
    while {1} {
      set found ""
      foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal] && [string match $pattern [[$iterm getInst] getName]]} {
          set found [$iterm getInst]
          break
        }
      }
      if {$found eq ""} {
        break
      }
      set output [[$found findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $root
        }
      }
      odb::dbInst_destroy $found
      odb::dbNet_destroy $output
      incr removed
    }
  }
  foreach name $switch_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no clock switch cell $name"
    }
    set faster [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_SL]
    $inst swapMaster [[ord::get_db] findMaster $faster]
  }
  puts "== $::env(STAGE) $::env(LEVEL): [llength $ports] port buffers drive their switches, $removed source tree buffers removed"
}

# Legalize a tree stage's repair, report it and write the stage's database
# The summary holds the lines given, then the short mode's slack after the repair.
proc close_tree_stage {lines} {
  set level $::env(LEVEL)
  set build $::env(BUILD)
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  mirror_cells [ord::get_db_block] "cts $level"
  check_placement -verbose
  global_connect
  estimate_parasitics -placement

  lappend lines [report_mode short "after repair"]
  write_paths $build/reports/cts_short.rpt
  set channel [open $build/reports/cts_summary.txt w]
  puts $channel [join $lines \n]
  close $channel

  write_db $build/6_1_cts.odb
  puts "== cts $level: wrote $build/6_1_cts.odb"
}

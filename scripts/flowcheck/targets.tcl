# Floorplan and scan targets

source scripts/flowcheck/common.tcl

# Targets by level
# Chains are counted on each clock tree, which is named by the source clock that reaches its root.
set targets {
  hcmp_lane {utilization 54.0 placed 49.5 chains {tdc 4} clocks {clk_tdc_a clk_tdc_b scan_clk}}
  hcmp {utilization 52.0 placed 49.0 channel 10.0 outline {2.7 3.3} chains {tdc 2 clk_rd 1 hclk 1} clocks {clk_tdc_a clk_tdc_b clk_rd hclk scan_clk}}
}

# Stage of the database
# The placed database is held within two points of its placed goal, which leaves room for the tree
# and repair buffers. The final database must be within one point of the utilization target, and is
# also held to the share of SLVT cells. Both levels are sized for their final databases: the top's
# tree stage adds about 15% of cell area (clock gate copies, delay and hold buffers), and the lane's
# tree, repair and hold buffers added 14% in lane run 6, so the placed goals lie lower.
set stage [expr {[info exists ::env(TARGETS_STAGE)] ? $::env(TARGETS_STAGE) : "placed"}]
set tolerance [dict get {placed 2.0 final 1.0} $stage]
set check [dict get {placed flow-targets final final-targets} $stage]

set level $::env(LEVEL)
set database $::env(TARGETS_DB)
set target [dict get $targets $level]
puts "== $check $level: reading $database"
read_db $database
set block [ord::get_db_block]
set macros [macro_instances $block]
set core [polygon_rects [outline_points $block core]]
set die_points [outline_points $block die]
set die_bottom [[$block getDieArea] yMin]

# Utilization
# Standard cells, taps and buffers included, and macros, over the core. A notched core is measured
# by its polygon, and at the top the lanes' outlines are taken out of it. Fillers and decap cells,
# which the kit's LEF classes as spacers, are left out.
set cell_area 0.0
set macro_area 0.0
set lane_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  } elseif {[$master getName] eq "hcmp_lane"} {
    foreach rect [footprint $inst] {
      set lane_area [expr {$lane_area + [shared_area $rect $core]}]
    }
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set own_area [expr {[rects_area $core] - $lane_area}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $own_area}]
set goal [dict get $target utilization]
if {$stage eq "placed" && [dict exists $target placed]} {
  set goal [dict get $target placed]
}
report_item [expr {abs($utilization - $goal) <= $tolerance}] [format \
  "utilization: %.1f%% (cells %.0f um2, macros %.0f um2, area %.0f um2), target %.0f%% within %.0f to %.0f%%" \
  $utilization [square_microns $cell_area] [square_microns $macro_area] [square_microns $own_area] \
  $goal [expr {$goal - $tolerance}] [expr {$goal + $tolerance}]]

# Keep-outs around the memories
# No cell may stand within the floorplan's halo of a bank or staging memory.
lassign $::env(MACRO_HALO) halo_x halo_y
set halo_x [ord::microns_to_dbu $halo_x]
set halo_y [ord::microns_to_dbu $halo_y]
set keep_outs {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "hcmp_lane"} {
    continue
  }
  lassign [box_of $inst] left bottom right top
  lappend keep_outs [list [plain_name $inst] [list [expr {$left - $halo_x}] [expr {$bottom - $halo_y}] \
    [expr {$right + $halo_x}] [expr {$top + $halo_y}]]]
}

# Keep the channels between lanes plain
# A channel runs between one lane's east edge and the next one's west edge, over the height that
# both edges share.
set lanes {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "hcmp_lane"} {
    lappend lanes [list [lindex [box_of $inst] 0] $inst]
  }
}
set lanes [lsort -integer -index 0 $lanes]
set channels {}
proc edge_span {rects x} {
  set low {}
  set high {}
  foreach rect $rects {
    lassign $rect left bottom right top
    if {$left == $x || $right == $x} {
      set low [expr {$low eq "" ? $bottom : min($low, $bottom)}]
      set high [expr {$high eq "" ? $top : max($high, $top)}]
    }
  }
  return [list $low $high]
}
foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
  set west_inst [lindex $west 1]
  set east_inst [lindex $east 1]
  set west_right [lindex [box_of $west_inst] 2]
  set east_left [lindex [box_of $east_inst] 0]
  lassign [edge_span [footprint $west_inst] $west_right] low_a high_a
  lassign [edge_span [footprint $east_inst] $east_left] low_b high_b
  lappend channels [list "channel [plain_name $west_inst] to [plain_name $east_inst]" \
    [list $west_right [expr {max($low_a, $low_b)}] $east_left [expr {min($high_a, $high_b)}]]]
}

# Check the channel widths
if {[dict exists $target channel]} {
  set widest 0.0
  set wide {}
  foreach entry $channels {
    lassign $entry name box
    set width [expr {[lindex $box 2] - [lindex $box 0]}]
    set widest [expr {max($widest, $width)}]
    if {$width > [ord::microns_to_dbu [dict get $target channel]]} {
      lappend wide "$name [microns $width] um"
    }
  }
  report_item [expr {[llength $channels] > 0 && [llength $wide] == 0}] [format \
    "channels: %d between lanes, the widest %s um, at most %.1f um%s" [llength $channels] [microns $widest] \
    [dict get $target channel] [expr {[llength $wide] ? ", not [first_few $wide 3]" : ""}]]
}

# Check the outline's aspect ratio
if {[dict exists $target outline]} {
  lassign [dict get $target outline] lowest highest
  set die [$block getDieArea]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  report_item [expr {$ratio >= $lowest && $ratio <= $highest}] [format \
    "outline: %s x %s um, %.2f : 1, within %.1f to %.1f : 1" [microns [$die dx]] [microns [$die dy]] $ratio \
    $lowest $highest]
}

# Look for cells in the keep-outs and channels
foreach {kind areas} [list halo $keep_outs channel $channels] {
  set intruders [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    lassign [box_of $inst] left bottom right top
    foreach entry $areas {
      lassign $entry name box
      lassign $box box_left box_bottom box_right box_top
      if {$left < $box_right && $box_left < $right && $bottom < $box_top && $box_bottom < $top} {
        dict lappend intruders $name [plain_name $inst]
      }
    }
  }
  if {[llength $areas] == 0} {
    continue
  }
  if {$kind eq "halo"} {
    set text "keep-outs: no cell within [microns $halo_x] x [microns $halo_y] um of [llength $areas] memories"
  } else {
    set text "keep-outs: no cell in the [llength $areas] channels between lanes"
  }
  set found {}
  dict for {name cells} $intruders {
    lappend found "[llength $cells] at $name ([first_few $cells 2])"
  }
  report_item [expr {[dict size $intruders] == 0}] "$text[expr {[llength $found] ? ", [first_few $found 3]" : ""}]"
}

# Sides of the outline
# Each edge of the die polygon faces away from the inside, whichever way the polygon runs.
set count [expr {[llength $die_points] / 2}]
set twice_area 0
for {set index 0} {$index < $count} {incr index} {
  set next [expr {($index + 1) % $count}]
  set twice_area [expr {$twice_area + [lindex $die_points [expr {2 * $index}]] * [lindex $die_points [expr {2 * $next + 1}]] \
    - [lindex $die_points [expr {2 * $next}]] * [lindex $die_points [expr {2 * $index + 1}]]}]
}
set turn [expr {$twice_area > 0 ? 1 : -1}]
set edges {}
for {set index 0} {$index < $count} {incr index} {
  set next [expr {($index + 1) % $count}]
  lassign [lrange $die_points [expr {2 * $index}] [expr {2 * $index + 1}]] x1 y1
  lassign [lrange $die_points [expr {2 * $next}] [expr {2 * $next + 1}]] x2 y2
  if {$y1 == $y2} {
    set side [expr {($x2 - $x1) * $turn > 0 ? "south" : "north"}]
  } else {
    set side [expr {($y2 - $y1) * $turn > 0 ? "east" : "west"}]
  }
  lappend edges [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}] $side]
}

# Find each pin's side and position
set pin_side [dict create]
set pin_x [dict create]
set pin_layer [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  foreach box $boxes {
    dict lappend pin_layer $name [[$box getTechLayer] getName]
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength $boxes] == 0} {
    dict set pin_side $name none
    continue
  }
  lassign [rect_of [lindex $boxes 0]] left bottom right top
  set center_x [expr {($left + $right) / 2}]
  set center_y [expr {($bottom + $top) / 2}]
  dict set pin_x $name $center_x
  set side off
  foreach edge $edges {
    lassign $edge low_x low_y high_x high_y edge_side
    if {$low_y == $high_y && $bottom <= $low_y && $low_y <= $top && $low_x <= $center_x && $center_x <= $high_x} {
      set side $edge_side
    } elseif {$low_x == $high_x && $left <= $low_x && $low_x <= $right && $low_y <= $center_y && $center_y <= $high_y} {
      set side $edge_side
    }
  }
  dict set pin_side $name $side
}

# Check the pin sides
# Pixel ports stand on the north edge, and every other port on the south edge.
set wrong {}
set north 0
set south 0
dict for {name side} $pin_side {
  set wanted [expr {[string match pix_* $name] ? "north" : "south"}]
  if {$side ne $wanted} {
    lappend wrong "$name $side"
  } elseif {$wanted eq "north"} {
    incr north
  } else {
    incr south
  }
}
report_item [expr {[dict size $pin_side] > 0 && [llength $wrong] == 0}] \
  "pins: $north pix_* pins north and $south others south[expr {[llength $wrong] ? ", [llength $wrong] not: [first_few $wrong]" : ""}]"

# Check the pixel order
# Pixel k owns pix_valid[k], pix_gate[k] and pix_bin[8k+7:8k], and every pixel lies west of the next.
set pixels 0
while {[dict exists $pin_x "pix_valid\[$pixels\]"]} {
  incr pixels
}
set disorder {}
set previous_east ""
for {set pixel 0} {$pixel < $pixels} {incr pixel} {
  set names [list "pix_valid\[$pixel\]" "pix_gate\[$pixel\]"]
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend names "pix_bin\[[expr {8 * $pixel + $bit}]\]"
  }
  set xs {}
  foreach name $names {
    if {[dict exists $pin_x $name]} {
      lappend xs [dict get $pin_x $name]
    } else {
      lappend disorder "$name has no pin"
    }
  }
  set xs [lsort -integer $xs]
  if {$previous_east ne "" && [lindex $xs 0] <= $previous_east} {
    lappend disorder "pixel $pixel starts at [microns [lindex $xs 0]] um, west of pixel [expr {$pixel - 1}]"
  }
  set previous_east [lindex $xs end]
}
report_item [expr {$pixels > 0 && [llength $disorder] == 0}] \
  "pins: $pixels pixels in order from west to east[expr {[llength $disorder] ? ", [first_few $disorder 3]" : ""}]"

# Check the clock pins against the middle fifth of the south edge
# The south edge is the outline's lowest edge, east of a notch where there is one.
set south_low ""
set south_high ""
foreach edge $edges {
  lassign $edge low_x low_y high_x high_y side
  if {$side eq "south" && $low_y == $die_bottom} {
    set south_low [expr {$south_low eq "" ? $low_x : min($south_low, $low_x)}]
    set south_high [expr {$south_high eq "" ? $high_x : max($south_high, $high_x)}]
  }
}
set fifth_low [expr {$south_low + 0.4 * ($south_high - $south_low)}]
set fifth_high [expr {$south_low + 0.6 * ($south_high - $south_low)}]
set clock_names [dict get $target clocks]
set astray {}
set clock_xs {}
foreach name $clock_names {
  if {![dict exists $pin_x $name]} {
    lappend astray "$name has no pin"
    continue
  }
  set x [dict get $pin_x $name]
  lappend clock_xs $x
  if {[dict get $pin_side $name] ne "south" || $x < $fifth_low || $x > $fifth_high} {
    lappend astray "$name at [microns $x] um"
  }
}
report_item [expr {[llength $astray] == 0}] [format "pins: %s within %s to %s um of the south edge%s" \
  [join $clock_names {, }] [microns $fifth_low] [microns $fifth_high] \
  [expr {[llength $astray] ? ", not [first_few $astray]" : ""}]]

# Check the bus groups against the clock pins at the top
# Readout pins stand west of the clocks, AHB-Lite pins and irq east of them.
if {$level eq "hcmp" && [llength $clock_xs] > 0} {
  set clock_west [lindex [lsort -integer $clock_xs] 0]
  set clock_east [lindex [lsort -integer $clock_xs] end]
  set misplaced_west {}
  set misplaced_east {}
  set readout 0
  set bus 0
  dict for {name x} $pin_x {
    if {[string match rd_* $name]} {
      incr readout
      if {$x >= $clock_west} {
        lappend misplaced_west $name
      }
    } elseif {([string match h* $name] && $name ne "hclk") || $name eq "irq"} {
      incr bus
      if {$x <= $clock_east} {
        lappend misplaced_east $name
      }
    }
  }
  report_item [expr {$readout > 0 && [llength $misplaced_west] == 0}] \
    "pins: $readout rd_* pins west of the clocks[expr {[llength $misplaced_west] ? ", not [first_few $misplaced_west]" : ""}]"
  report_item [expr {$bus > 0 && [llength $misplaced_east] == 0}] \
    "pins: $bus h* and irq pins east of the clocks[expr {[llength $misplaced_east] ? ", not [first_few $misplaced_east]" : ""}]"
}

# Macro orientation
# In a lane the west column of banks is mirrored so that its pins face east, toward the lane's
# middle, and the east column is not. At the top every lane is upright, and every staging memory
# stands upright and mirrored so that its pins face east.
proc pin_facing {inst} {
  lassign [box_of $inst] left bottom right top
  set sum 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lassign [box_of $iterm] pin_left pin_bottom pin_right pin_top
      set sum [expr {$sum + ($pin_left + $pin_right) / 2.0}]
      incr pins
    }
  }
  if {$pins == 0} {
    return none
  }
  return [expr {$sum / $pins > ($left + $right) / 2.0 ? "east" : "west"}]
}
lassign [rect_of [$block getCoreArea]] core_left core_bottom core_right core_top
set middle [expr {($core_left + $core_right) / 2.0}]
foreach inst $macros {
  set master [[$inst getMaster] getName]
  lassign [box_of $inst] left bottom right top
  if {$master eq "hcmp_lane"} {
    set want R0
    set facing any
    set place "lane"
  } elseif {$level eq "hcmp_lane"} {
    set west [expr {($left + $right) / 2.0 < $middle}]
    set want [expr {$west ? "MY" : "R0"}]
    set facing [expr {$west ? "east" : "west"}]
    set place [expr {$west ? "west column" : "east column"}]
  } else {
    set want MY
    set facing east
    set place "staging memory"
  }
  set orient [$inst getOrient]
  set faces [pin_facing $inst]
  set ok [expr {$orient eq $want && ($facing eq "any" || $faces eq $facing)}]
  set text "orientation: [plain_name $inst] ($place) is $orient"
  if {$facing ne "any"} {
    append text " with pins facing $faces"
  }
  report_item $ok "$text[expr {$ok ? "" : ", wants $want[expr {$facing eq "any" ? "" : " facing $facing"}]"}]"
}

# Scan chains
# The scan report gives each chain's length and clock tree. Each chain is traced here from its
# scan_in port through the SI pins to its scan_out port, across any buffers that placement added.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF} $master]} {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
          }
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Find the source clock behind a tree's root
# The root's inputs are traced back through logic and clock gates to the input ports.
proc root_sources {block root} {
  set inst [$block findInst $root]
  if {$inst eq "NULL"} {
    return [list $root]
  }
  set ports {}
  set seen [dict create]
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    set gate [regexp {^ICG} [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {$gate && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set net [$iterm getNet]
      foreach bterm [$net getBTerms] {
        lappend ports [$bterm getName]
      }
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$driver isOutputSignal] && ([regexp {^ICG} [$master getName]] || ![$master isSequential])} {
          lappend pending $source
        }
      }
    }
  }
  return [lsort -unique $ports]
}

proc tree_class {sources} {
  if {"clk_tdc_a" in $sources || "clk_tdc_b" in $sources} {
    return tdc
  }
  foreach clock {clk_rd hclk} {
    if {$clock in $sources} {
      return $clock
    }
  }
  return "unknown ([join $sources {, }])"
}

set report $::env(SCAN_REPORT)
set rows {}
if {[file exists $report]} {
  set channel [open $report r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\d+)\s+(\d+)\s+(\S+)\s+(\S+)} $line -> chain length tree first]} {
      lappend rows [list $chain $length $tree $first]
    }
  }
  close $channel
}
if {[llength $rows] == 0} {
  report_item 0 "chains: no chain in $report, so the scan targets cannot be checked"
} else {
  # Count the chains and their lengths on each tree
  set per_tree [dict create]
  foreach row $rows {
    lassign $row chain length tree first
    dict lappend per_tree $tree $length
  }
  set by_class [dict create]
  dict for {tree lengths} $per_tree {
    set class [tree_class [root_sources $block $tree]]
    dict incr by_class $class [llength $lengths]
    set lengths [lsort -integer $lengths]
    report_item [expr {[lindex $lengths end] - [lindex $lengths 0] <= 1}] \
      "chains: [llength $lengths] on the $class tree at $tree, lengths [lindex $lengths 0] to [lindex $lengths end]"
  }
  set plan [dict get $target chains]
  set counts [lmap {class number} $plan {format "%d on %s" [expr {[dict exists $by_class $class] ? [dict get $by_class $class] : 0}] $class}]
  set match [expr {[dict size $by_class] == [dict size $plan]}]
  dict for {class number} $plan {
    if {![dict exists $by_class $class] || [dict get $by_class $class] != $number} {
      set match 0
    }
  }
  report_item $match "chains: [join $counts {, }], planned [join [lmap {class number} $plan {format "%d on %s" $number $class}] {, }]"

  # Trace every chain in the database
  set on_chain [dict create]
  set faults {}
  foreach row $rows {
    lassign $row chain length tree first
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
      lappend faults "chain $chain has no scan_in port"
      continue
    }
    set net [$bterm getNet]
    set traced 0
    set end ""
    while {$net ne "NULL" && $traced <= $length} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        set end "[llength $loads] scan loads after [expr {$traced ? "flop $traced" : "scan_in"}]"
        break
      }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      incr traced
      set name [plain_name $object]
      if {[dict exists $on_chain $name]} {
        set end "$name is on chains [dict get $on_chain $name] and $chain"
        break
      }
      dict set on_chain $name $chain
      set net [[$object findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]" || $traced != $length} {
      lappend faults "chain $chain: $traced of $length flops traced, ends at [expr {$end eq "" ? "nothing" : $end}]"
    }
  }
  set scan_flops 0
  set off_chain {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      incr scan_flops
      if {![dict exists $on_chain [plain_name $inst]]} {
        lappend off_chain [plain_name $inst]
      }
    }
  }
  if {[llength $off_chain] > 0} {
    lappend faults "[llength $off_chain] scan flops on no chain ([first_few $off_chain 3])"
  }
  report_item [expr {$scan_flops > 0 && [llength $faults] == 0}] \
    "chains: $scan_flops scan flops, each on exactly one of [llength $rows] traced chains[expr {[llength $faults] ? ", [first_few $faults 3]" : ""}]"
}

# Routing layers
# The flow's signal layers must lie within the specification's top layer. Signal pins and wires may
# not rise above the flow's MAX_LAYER, nor supply pins and wires above the specification's top
# supply layer, which carries the straps.
set limits [open $::env(LIMITS) r]
set limit_text [read $limits]
close $limits
set allowed [expr {[regexp {\ntop_layer\s*=\s*"(\w+)"} $limit_text -> name] ? $name : "none"}]
set supply_allowed [expr {[regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limit_text -> name] ? $name : $allowed}]
set setting $::env(MAX_LAYER)
set tech [[ord::get_db] getTech]
proc routing_level {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  return [expr {$layer eq "NULL" ? 0 : [$layer getRoutingLevel]}]
}
set ceiling [routing_level $setting]
set supply_ceiling [routing_level $supply_allowed]
report_item [expr {$ceiling > 0 && $ceiling <= [routing_level $allowed]}] \
  "layers: the flow's MAX_LAYER is $setting, the specification's top layer $allowed"

# Check the pins against their ceilings
set high_pins {}
dict for {name layers} $pin_layer {
  set supply [expr {[[$block findBTerm $name] getSigType] in {POWER GROUND}}]
  foreach layer [lsort -unique $layers] {
    if {[routing_level $layer] > ($supply ? $supply_ceiling : $ceiling)} {
      lappend high_pins "$name $layer"
    }
  }
}
report_item [expr {$ceiling > 0 && $supply_ceiling > 0 && [llength $high_pins] == 0}] [format \
  "layers: %d pins, signals on %s or below and supplies on %s or below%s" [dict size $pin_layer] $setting \
  $supply_allowed [expr {[llength $high_pins] ? ", not [first_few $high_pins]" : ""}]]

# Check every wire and via
# A via counts on its upper layer.
set highest [dict create]
set shapes 0
foreach net [$block getNets] {
  set limit [expr {[$net getSigType] in {POWER GROUND} ? $supply_ceiling : $ceiling}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr shapes
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $limit} {
        dict incr highest "[$net getName] [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      incr shapes
      set layer [$decoder getLayer]
      if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      }
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        dict incr highest "[$net getName] [$layer getName]"
      }
    }
  }
}
set above [lmap {key number} $highest {format "%s (%d)" $key $number}]
report_item [expr {[llength $above] == 0}] [format \
  "layers: %d wire and via shapes, signals on %s or below and supplies on %s or below%s" $shapes $setting \
  $supply_allowed [expr {[llength $above] ? ", [dict size $highest] nets not: [first_few $above]" : ""}]]

# Share of SLVT cells
# Cells with a signal pin are counted, so taps, fillers and decap cells are not. The top also gives
# the figure of the whole block, with every lane counted from the lane's own database.
proc flavour_counts {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

proc share_text {what cells slvt} {
  return [format "%s %d of %d cells, %.1f%%" $what $slvt $cells [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]
}

if {$stage eq "final"} {
  set limit $::env(SLVT_SHARE_MAX)
  lassign [flavour_counts $block] cells slvt
  set figures [list [share_text "own" $cells $slvt]]
  set ok [expr {$cells > 0 && 100.0 * $slvt <= $limit * $cells}]
  set lane_count [llength $lanes]
  if {$lane_count > 0} {
    if {[info exists ::env(LANE_DB)] && [file exists $::env(LANE_DB)]} {
      set lane_database [odb::dbDatabase_create]
      odb::read_db $lane_database $::env(LANE_DB)
      lassign [flavour_counts [[$lane_database getChip] getBlock]] lane_cells lane_slvt
      odb::dbDatabase_destroy $lane_database
      set cells [expr {$cells + $lane_count * $lane_cells}]
      set slvt [expr {$slvt + $lane_count * $lane_slvt}]
      lappend figures [share_text "with $lane_count lanes of $::env(LANE_DB)" $cells $slvt]
      set ok [expr {$ok && 100.0 * $slvt <= $limit * $cells}]
    } else {
      set ok 0
      lappend figures "the lanes' database is missing"
    }
  }
  report_item $ok "SLVT: [join $figures {, }], at most $limit%"
}

report_total
exit [expr {$failed > 0}]

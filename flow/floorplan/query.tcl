# Floorplan queries

# Instance name without the netlist's escapes
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc cells_of_master {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Name prefix up to the first index, and the index
# The index is the first one in brackets, or else the digits that end the first numbered component.
proc indexed_prefix {name} {
  if {[regexp {^(.*?\[(\d+)\])} $name -> prefix index]} {
    return [list $prefix $index]
  }
  if {[regexp {^(.*?[A-Za-z_](\d+))(\.|$)} $name -> prefix index]} {
    return [list $prefix $index]
  }
  error "$name carries no index"
}

# Banks as a list of pixel and instance, by pixel
# The pixel is the first index in the bank's name, and the name up to that index is the prefix of
# the pixel's own cells, unless LANE_PIXEL_PATTERN gives them (with %p for the pixel).
proc bank_instances {block} {
  global pixel_prefix
  set banks {}
  foreach inst [cells_of_master $block $::env(BANK_MACRO)] {
    lassign [indexed_prefix [plain_name $inst]] prefix pixel
    set pixel_prefix($pixel) "$prefix."
    lappend banks [list $pixel $inst]
  }
  set banks [lsort -integer -index 0 $banks]
  if {[llength $banks] != $::env(PIXELS)} {
    error "[llength $banks] banks for $::env(PIXELS) pixels"
  }
  return [concat {*}$banks]
}

proc pixel_cells {block pixel} {
  global pixel_prefix
  if {[info exists ::env(LANE_PIXEL_PATTERN)] && $::env(LANE_PIXEL_PATTERN) ne ""} {
    set pattern [string map [list %p $pixel] $::env(LANE_PIXEL_PATTERN)]
  } else {
    set pattern "[string map {\[ \\\[ \] \\\]} $pixel_prefix($pixel)]*"
  }
  return [unit_cells $block $pattern]
}

# Standard cells whose plain name matches a glob
proc unit_cells {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

# Port names that match a list of globs, in the order of the globs
proc port_names {block patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $names} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Flops that a port reaches through buffers and inverters alone
proc port_flops {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set found {}
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        set input [$iterm isInputSignal]
        set toward_port [expr {[$bterm getIoType] eq "OUTPUT"}]
        if {$input == $toward_port} {
          continue
        }
        if {[$master isSequential]} {
          lappend found $inst
          continue
        }
        set signals {}
        foreach other [$inst getITerms] {
          if {[$other getSigType] eq "SIGNAL"} {
            lappend signals $other
          }
        }
        if {[llength $signals] != 2} {
          continue
        }
        foreach other $signals {
          if {$other ne $iterm && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

# Seed a set of cells over a box for global placement
# Global placement starts from these spots and keeps each unit near them. The cells stay unplaced, so
# that nothing before placement takes them for legal. Fences were tried and left
# the repair and clock buffers of later stages outside any group.
proc seed_box {insts box {mark 1}} {
  lassign $box left bottom right top
  set left [ord::microns_to_dbu $left]
  set bottom [ord::microns_to_dbu $bottom]
  set width [expr {[ord::microns_to_dbu $right] - $left}]
  set height [expr {[ord::microns_to_dbu $top] - $bottom}]
  foreach inst $insts {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    $inst setLocation [expr {$left + int(rand() * $width)}] [expr {$bottom + int(rand() * $height)}]
    if {$mark} {
      $inst setUserFlag1
    }
  }
}

# Seed the cells that synthesis left without a unit name
# Mapped logic loses its hierarchy, so each such cell starts at the mean spot of the seeded, fixed
# or macro cells that it shares a net with, over a few passes outward from the named flops. Nets of
# more than 16 pins and cells still unreached keep the spot they had.
proc seed_by_connection {block passes} {
  set spots [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED} || [$inst getUserFlag1]} {
      set box [$inst getBBox]
      dict set spots [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  for {set pass 0} {$pass < $passes} {incr pass} {
    set found [dict create]
    foreach inst [$block getInsts] {
      if {[dict exists $spots [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} {
          continue
        }
        foreach other [$net getITerms] {
          set name [[$other getInst] getName]
          if {[dict exists $spots $name]} {
            lassign [dict get $spots $name] x y
            incr sum_x $x
            incr sum_y $y
            incr count
          }
        }
      }
      if {$count > 0} {
        dict set found [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
    dict for {name spot} $found {
      lassign $spot x y
      set jitter [ord::microns_to_dbu 1.0]
      [$block findInst $name] setLocation [expr {$x + int((rand() - 0.5) * $jitter)}] \
        [expr {$y + int((rand() - 0.5) * $jitter)}]
      dict set spots $name $spot
    }
  }
  return [dict size $spots]
}

# Cells lined up in a few rows from a starting row, evenly across a span
# Direction 1 fills rows upward and -1 downward. Each cell takes the first free site at or after its
# spot, so the cells are legal without running the legalizer on an unplaced netlist.
proc line_up {block insts from to first_row direction row_count} {
  set count [llength $insts]
  if {$count == 0} {
    return
  }
  set site [ord::microns_to_dbu 0.054]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set used [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend used [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set per_row [expr {int(ceil(double($count) / $row_count))}]
  set step [expr {($to - $from) / $per_row}]
  set index 0
  foreach inst $insts {
    set y [ord::microns_to_dbu [expr {$first_row + $direction * ($index / $per_row) * 0.27}]]
    set width [[$inst getMaster] getWidth]
    set x [ord::microns_to_dbu [expr {$from + ($index % $per_row) * $step}]]
    set placed 0
    foreach segment [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}] {
      lassign $segment low high orient
      set x [expr {max($x, $low)}]
      set x [expr {$low + (($x - $low + $site - 1) / $site) * $site}]
      set taken [expr {[dict exists $used $y] ? [dict get $used $y] : {}}]
      while {$x + $width <= $high} {
        set clash 0
        foreach interval $taken {
          lassign $interval left right
          if {$x < $right && $left < $x + $width} {
            set clash 1
            set x [expr {$low + (($right - $low + $site - 1) / $site) * $site}]
            break
          }
        }
        if {!$clash} {
          set placed 1
          break
        }
      }
      if {$placed} {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict lappend used $y [list $x [expr {$x + $width}]]
        break
      }
    }
    if {!$placed} {
      error "no free site for [plain_name $inst] in the row at [ord::dbu_to_microns $y] um"
    }
    incr index
  }
}

# Pins spread evenly along a north or south edge, on M5 tracks
proc spread_pins {names edge from to height} {
  set step [expr {($to - $from) / [llength $names]}]
  set y [expr {$edge eq "north" ? $height : 0.0}]
  set x [expr {$from + $step / 2.0}]
  foreach name $names {
    set track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M5 -location [list $track $y] -pin_size {0.024 0.24} \
      -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# Report the floorplan's sizes and its utilization before placement
# The usable area is the core without the lane's notch, or the top's core without the lanes.
proc report_floorplan {block level die_width die_height core_width core_height usable} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "hcmp_lane"} {
      continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  puts [format "== floorplan %s: die %.3f x %.3f um (%.2f : 1), core %.3f x %.3f um, usable %.0f um2" \
    $level $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $usable]
  puts [format "== floorplan %s: cells and taps %.0f um2, macros %.0f um2, utilization %.1f%% before placement" \
    $level $cells $macros [expr {100.0 * ($cells + $macros) / $usable}]]
}

# Outline of a lane master as boxes in its own coordinates, in dbu
# The lane's abstract draws its notched outline on the OVERLAP layer. A master read without that
# layer has lost the polygon, and then the notch of the flow's settings stands in.
proc lane_outline {master} {
  set boxes {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "OVERLAP"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] > 0} {
    return $boxes
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set notch_x [ord::microns_to_dbu $::env(LANE_NOTCH_WIDTH)]
  set notch_y [ord::microns_to_dbu $::env(LANE_NOTCH_HEIGHT)]
  if {![info exists ::outline_noted]} {
    puts "== note: [$master getName] has no OVERLAP outline, so the notch of the settings is used"
    set ::outline_noted 1
  }
  return [list [list 0 $notch_y $width $height] [list $notch_x 0 $width $notch_y]]
}

# Boxes of an outline moved to where an instance stands
# Macros here are never turned by 90 degrees, so a mirror about each axis is all there is.
proc placed_boxes {inst boxes} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set origin [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "[plain_name $inst] is turned ($orient)"
  }
  set placed {}
  foreach box $boxes {
    lassign $box left bottom right top
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top
    }
    lappend placed [list [expr {[$origin xMin] + $left}] [expr {[$origin yMin] + $bottom}] \
      [expr {[$origin xMin] + $right}] [expr {[$origin yMin] + $top}]]
  }
  return $placed
}

proc boxes_area {boxes} {
  set area 0.0
  foreach box $boxes {
    lassign $box left bottom right top
    set area [expr {$area + [ord::dbu_to_microns [expr {$right - $left}]] * [ord::dbu_to_microns [expr {$top - $bottom}]]}]
  }
  return $area
}

# Mirror cells about their vertical axis where that shortens their nets
# This stands in for optimize_mirroring, which took its candidates in an order that changed from one
# session to the next: from one legalized placement it mirrored 8,164 cells in some runs of the
# lane's placement stage and 8,165 in others (runs/placement_repeat.rst). The steps are the same,
# but nets of equal length are taken in name order. Candidates are the movable core cells with a pin
# on the edge of a net's box, taken from the longest net down, and a cell keeps its mirror image
# only where that shortens its nets. Supply and special nets, and nets of more than 100 pins, are
# left out.
proc mirror_cells {block label} {
  set flip {R0 MY MY R0 MX R180 R180 MX}
  set boxes [dict create]
  set lengths {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getITerms]] > 100} {
      continue
    }
    set box [$net getTermBBox]
    set length [expr {[$box dx] + [$box dy]}]
    dict set boxes [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $length]
    lappend lengths [list [$net getName] $length]
  }
  set order [lsort -integer -decreasing -index 1 [lsort -index 0 $lengths]]

  # Find the candidates
  set candidates {}
  set seen [dict create]
  foreach entry $order {
    set net [$block findNet [lindex $entry 0]]
    lassign [dict get $boxes [lindex $entry 0]] x_min y_min x_max y_max
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$inst isCore] || [$inst isFixed] || [dict exists $seen [$inst getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found && ($x == $x_min || $x == $x_max || $y == $y_min || $y == $y_max)} {
        lappend candidates $inst
        dict set seen [$inst getName] 1
      }
    }
  }

  # Mirror each candidate, and undo it where its nets grow
  set before [tcl::mathop::+ 0 {*}[lmap entry $lengths {lindex $entry 1}]]
  set mirrored 0
  foreach inst $candidates {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $boxes [$net getName]]} {
        lappend nets $net
      }
    }
    set old_length 0
    foreach net $nets {
      incr old_length [lindex [dict get $boxes [$net getName]] 4]
    }
    set orient [$inst getOrient]
    $inst setLocationOrient [dict get $flip $orient]
    set new_length 0
    set new_boxes {}
    foreach net $nets {
      set box [$net getTermBBox]
      set length [expr {[$box dx] + [$box dy]}]
      incr new_length $length
      lappend new_boxes [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $length]
    }
    if {$new_length >= $old_length} {
      $inst setLocationOrient $orient
    } else {
      dict for {name box} $new_boxes {
        dict set boxes $name $box
      }
      incr mirrored
    }
  }
  set after 0
  dict for {name box} $boxes {
    incr after [lindex $box 4]
  }
  puts [format "== %s: mirrored %d of %d candidate cells, net length %.1f um before and %.1f um after" \
    $label $mirrored [llength $candidates] [ord::dbu_to_microns $before] [ord::dbu_to_microns $after]]
  return $mirrored
}

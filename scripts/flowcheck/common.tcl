# Flow check helpers

set passed 0
set failed 0

# Print one checked item and count it
proc report_item {ok text} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $text"
  } else {
    incr failed
    puts "FAIL $text"
  }
}

proc report_total {} {
  global passed failed
  puts "$passed passed, $failed failed"
}

# First few entries of a list, for a failure message
proc first_few {items {count 5}} {
  set text [join [lrange $items 0 [expr {$count - 1}]] ", "]
  if {[llength $items] > $count} {
    append text ", ..."
  }
  return $text
}

proc microns {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc square_microns {value} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$value / double($dbu) / $dbu}]
}

# Modes and their constraint files from the level's sign-off configuration
proc signoff_modes {path} {
  set channel [open $path r]
  set modes {}
  set section ""
  set name ""
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*\[+([^\]]+)\]+} $line -> section]} {
      set name ""
    } elseif {$section eq "mode" && [regexp {^\s*name\s*=\s*"([^"]+)"} $line -> value]} {
      set name $value
    } elseif {$section eq "mode" && $name ne "" && [regexp {^\s*sdc\s*=\s*\[(.*)\]} $line -> files]} {
      lappend modes $name [regexp -all -inline {[^",\s]+} $files]
    }
  }
  close $channel
  return $modes
}

# Outline polygons
# Points come as a flat list x y x y ... in database units, without repeated or collinear points.
proc outline_points {block which} {
  set polygon [expr {$which eq "die" ? [$block getDieAreaPolygon] : [$block getCoreAreaPolygon]}]
  set points [$polygon getPoints]
  set raw {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend raw [list [$point x] [$point y]]
  }
  if {[lindex $raw 0] eq [lindex $raw end]} {
    set raw [lrange $raw 0 end-1]
  }
  set count [llength $raw]
  set flat {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $raw [expr {($index + $count - 1) % $count}]] previous_x previous_y
    lassign [lindex $raw $index] x y
    lassign [lindex $raw [expr {($index + 1) % $count}]] next_x next_y
    if {($previous_x == $x && $x == $next_x) || ($previous_y == $y && $y == $next_y)} {
      continue
    }
    lappend flat $x $y
  }
  return $flat
}

# Cut a rectilinear polygon into horizontal slabs, each a rectangle {left bottom right top}
proc polygon_rects {points} {
  set count [expr {[llength $points] / 2}]
  set edges {}
  set levels {}
  for {set index 0} {$index < $count} {incr index} {
    set x [lindex $points [expr {2 * $index}]]
    set y [lindex $points [expr {2 * $index + 1}]]
    set next [expr {($index + 1) % $count}]
    set next_x [lindex $points [expr {2 * $next}]]
    set next_y [lindex $points [expr {2 * $next + 1}]]
    if {$x == $next_x && $y != $next_y} {
      lappend edges [list $x [expr {min($y, $next_y)}] [expr {max($y, $next_y)}]]
    }
    lappend levels $y
  }
  set levels [lsort -integer -unique $levels]
  set rects {}
  foreach bottom [lrange $levels 0 end-1] top [lrange $levels 1 end] {
    set middle [expr {($bottom + $top) / 2.0}]
    set crossings {}
    foreach edge $edges {
      lassign $edge x low high
      if {$low < $middle && $middle < $high} {
        lappend crossings $x
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      lappend rects [list $left $bottom $right $top]
    }
  }
  return $rects
}

proc rects_area {rects} {
  set area 0.0
  foreach rect $rects {
    lassign $rect left bottom right top
    set area [expr {$area + double($right - $left) * ($top - $bottom)}]
  }
  return $area
}

# Area that a rectangle shares with a set of rectangles that do not overlap each other
proc shared_area {box rects} {
  lassign $box box_left box_bottom box_right box_top
  set area 0.0
  foreach rect $rects {
    lassign $rect left bottom right top
    set width [expr {min($right, $box_right) - max($left, $box_left)}]
    set height [expr {min($top, $box_top) - max($bottom, $box_bottom)}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + double($width) * $height}]
    }
  }
  return $area
}

proc box_of {object} {
  return [rect_of [$object getBBox]]
}

proc rect_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Place a rectangle of a master's outline by an instance's orientation
# A quarter turn is illegal here, and the instance's bounding box stands in for it.
proc placed_rect {rect inst} {
  lassign $rect left bottom right top
  lassign [box_of $inst] inst_left inst_bottom inst_right inst_top
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    return [box_of $inst]
  }
  if {$orient in {MY R180}} {
    set xs [list [expr {$inst_right - $right}] [expr {$inst_right - $left}]]
  } else {
    set xs [list [expr {$inst_left + $left}] [expr {$inst_left + $right}]]
  }
  if {$orient in {MX R180}} {
    set ys [list [expr {$inst_top - $top}] [expr {$inst_top - $bottom}]]
  } else {
    set ys [list [expr {$inst_bottom + $bottom}] [expr {$inst_bottom + $top}]]
  }
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs 1] [lindex $ys 1]]
}

# Outline of a hardened block, as rectangles in its own coordinates
# A notched lane is only a rectangle in its abstract, so its outline comes from its own database.
# Without one, the master's bounding box stands in.
proc block_outline {master} {
  global block_outlines
  set name [$master getName]
  if {[info exists block_outlines($name)]} {
    return $block_outlines($name)
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set rects [list [list 0 0 $width $height]]
  set source "its bounding box"
  if {$name eq "hcmp_lane" && [info exists ::env(LANE_DB)] && [file exists $::env(LANE_DB)]} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $::env(LANE_DB)
    set lane [[$database getChip] getBlock]
    set die [rect_of [$lane getDieArea]]
    lassign $die left bottom right top
    if {$right - $left == $width && $top - $bottom == $height} {
      set rects {}
      foreach rect [polygon_rects [outline_points $lane die]] {
        lassign $rect rect_left rect_bottom rect_right rect_top
        lappend rects [list [expr {$rect_left - $left}] [expr {$rect_bottom - $bottom}] \
          [expr {$rect_right - $left}] [expr {$rect_top - $bottom}]]
      }
      set source "the outline in $::env(LANE_DB)"
    } else {
      set source "its bounding box, since $::env(LANE_DB) has another size"
    }
    odb::dbDatabase_destroy $database
  }
  puts [format "== outline of %s: %d rectangles, %.1f um2, from %s" $name [llength $rects] \
    [square_microns [rects_area $rects]] $source]
  set block_outlines($name) $rects
  return $rects
}

# Footprint of a macro or block instance, as placed rectangles
proc footprint {inst} {
  set master [$inst getMaster]
  set rects {}
  foreach rect [block_outline $master] {
    lappend rects [placed_rect $rect $inst]
  }
  return $rects
}

# Macros and hardened blocks of a design
proc macro_instances {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Stop the session with a failed item
# A missing input or an unreadable report must never turn into a pass.
proc cannot_run {text} {
  report_item 0 $text
  report_total
  exit 1
}

# Read a corner's Liberty
# The kit's clock gate gives its falling arc a condition that holds whenever the gate is open. With
# scan_en held high in shift, OpenSTA then drops the unconditional arc and passes no rising edge, so
# every gated register would be left unclocked. The sequential views are therefore read from
# run-time copies without that condition, in the folder WORK, as sign-off and the flow read them.
proc read_corner_liberty {libs work} {
  file mkdir $work
  foreach lib $libs {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set copy $work/[file tail $lib]
      if {![file exists $copy]} {
        set channel [open $lib r]
        set text [read $channel]
        close $channel
        regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
        set partial $copy.[pid]
        set channel [open $partial w]
        puts -nonewline $channel $text
        close $channel
        file rename -force $partial $copy
      }
      set lib $copy
    }
    read_liberty $lib
  }
}

# Guides of the named clock trunks on the upper layers
#
# The trunk of each lane clock (flow/cts/top.tcl) runs along the channel under the lanes: a port
# buffer, one buffer halfway to each group of four lanes, one over the group's middle and one over
# each pair, which drives the pair's two clock pins. The global router takes the clock layer range
# (CLOCK_MIN_LAYER up) only for a clock net that drives no register clock pin. The lane views mark
# their clock pins as register clocks, so the nets into them are routed as signals, from M2 up, and
# the nets between the trunk buffers, which do take the clock range, are led along M4 with jogs.
# Every picosecond of trunk wire and every slower edge at the next buffer counts twice in the clock
# switch's duty-cycle distortion: once as a difference of the rising and falling delays, and once
# in the 5% derate on the sum of the two latencies (see "Clock switch" in the interface guide).
#
# This session, which the top runs after its last global route (GROUTE_AFTER), gives every net of
# the trunks of the ports in TRUNK_GUIDE_PORTS new guides for the detailed router: the pin guides
# that the global router wrote, a stack of guides from each pin's layer up to M7 in the pin's cell
# of the routing grid (with M2 to M4 in the cells around a standard cell's pin, for its access),
# and M5, M6 and M7 over the rectangle that holds the net's pins, one grid cell wider at each end
# and four below and above, but not above a lane's pin. Each horizontal run of the trunk then lies
# on M6 at double width and spacing (the trunks' non-default rule), and each vertical run on M5 or
# M7. The global router's usage still counts the old routes of these nets; the detailed router
# settles the difference. The report groute_trunk_guides.txt gives each net's guides before and
# after.

set level $::env(LEVEL)
set build $::env(BUILD)
set reports $build/reports
puts "== groute $level: reading $build/6_2_groute.odb for the trunks' guides"
read_db $build/6_2_groute.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set ports [expr {[info exists ::env(TRUNK_GUIDE_PORTS)] ? $::env(TRUNK_GUIDE_PORTS) : ""}]
if {[llength $ports] == 0} {
  error "TRUNK_GUIDE_PORTS names no port"
}

# The routing layers by level
set layers [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set layers [$layer getRoutingLevel] $layer
  }
}
foreach needed {1 2 3 4 5 6 7} {
  if {![dict exists $layers $needed]} {
    error "the technology has no routing layer of level $needed"
  }
}
proc layer_of {level} {
  return [dict get $::layers $level]
}

# Find the trunk nets of a port
# The nets that the trunk buffers drive (trunk_PORT_LEVEL_INDEX, LEVEL 1 to 3) and the port
# buffer's net, which drives the first level.
proc trunk_nets {port} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    if {[regexp "^trunk_${port}_\[1-3\]_\[0-9\]+\$" [$inst getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
      if {[string match trunk_${port}_1_* [$inst getName]]} {
        lappend nets [[$inst findITerm A] getNet]
      }
    }
  }
  set nets [lsort -unique $nets]
  set unique {}
  foreach net $nets {
    if {$net eq "NULL"} {
      error "a trunk buffer of $port has an unconnected pin"
    }
    if {[lsearch -exact [lmap n $unique {$n getName}] [$net getName]] < 0} {
      lappend unique $net
    }
  }
  return $unique
}

# Guide length per layer of a net, in um, as "M2 12.5 M3 4.0 ..."
proc guide_lengths {net} {
  set lengths [dict create]
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {[$guide getViaLayer] ne "NULL" && [[$guide getViaLayer] getName] ne [$layer getName]} {
      continue
    }
    set box [$guide getBox]
    set length [expr {max([$box dx], [$box dy])}]
    dict incr lengths [$layer getName] $length
  }
  set text {}
  foreach name [lsort [dict keys $lengths]] {
    lappend text "$name [format %.1f [ord::dbu_to_microns [dict get $lengths $name]]]"
  }
  return [join $text ", "]
}

set nets {}
foreach port $ports {
  set port_nets [trunk_nets $port]
  if {[llength $port_nets] != 9} {
    error "the trunk of $port has [llength $port_nets] nets, not 9 (the port buffer's and eight)"
  }
  lappend nets {*}$port_nets
}

# The routing grid's cell
# Every guide of the global router is a whole number of grid cells; the smallest side of any guide
# of these nets is one cell.
set cell 0
foreach net $nets {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set side [expr {min([$box dx], [$box dy])}]
    if {$cell == 0 || $side < $cell} {
      set cell $side
    }
  }
}
if {$cell <= 0} {
  error "the trunk nets have no guides"
}
foreach net $nets {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$value % $cell != 0} {
        error "guide of [$net getName] off the grid of [ord::dbu_to_microns $cell] um: [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
puts "== groute $level: routing grid cell [ord::dbu_to_microns $cell] um"

proc add_guide {net level via_level x0 y0 x1 y1} {
  odb::dbGuide_create $net [layer_of $level] [layer_of $via_level] [odb::new_Rect $x0 $y0 $x1 $y1] 0
}

set channel [open $reports/groute_trunk_guides.txt w]
puts $channel "Guide length per layer (um) of the trunk nets of $ports, before and after flow/route/trunk_guides.tcl"
foreach net $nets {
  set before [guide_lengths $net]

  # Keep the pin guides, and take their layers and boxes
  set pins {}
  foreach guide [$net getGuides] {
    if {[$guide isConnectedToTerm]} {
      set box [$guide getBox]
      lappend pins [list [[$guide getLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      odb::dbGuide_destroy $guide
    }
  }
  set pin_count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[llength $pins] < $pin_count} {
    error "[$net getName] has [llength $pins] pin guides for $pin_count pins"
  }

  # A stack from each pin's layer up to M7, and the access layers around a standard cell's pin
  set xs {}
  set ys {}
  foreach pin [lsort -unique $pins] {
    lassign $pin pin_level x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
    for {set lev $pin_level} {$lev <= 7} {incr lev} {
      add_guide $net $lev $lev $x0 $y0 $x1 $y1
      if {$lev < 7} {
        add_guide $net $lev [expr {$lev + 1}] $x0 $y0 $x1 $y1
      }
    }
    if {$pin_level < 2} {
      foreach lev {2 3 4} {
        add_guide $net $lev $lev [expr {$x0 - $cell}] [expr {$y0 - $cell}] [expr {$x1 + $cell}] [expr {$y1 + $cell}]
        add_guide $net $lev [expr {$lev + 1}] [expr {$x0 - $cell}] [expr {$y0 - $cell}] [expr {$x1 + $cell}] [expr {$y1 + $cell}]
      }
    }
  }

  # M5 to M7 over the pins' rectangle
  # Four grid cells below it, and above it too where no pin is a lane's, so that the router can
  # pass other nets' wires and the grid's M6 straps.
  set on_lane 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set on_lane 1
    }
  }
  set x0 [expr {[tcl::mathfunc::min {*}$xs] - $cell}]
  set x1 [expr {[tcl::mathfunc::max {*}$xs] + $cell}]
  set y0 [expr {max(0, [tcl::mathfunc::min {*}$ys] - 4 * $cell)}]
  set y1 [expr {[tcl::mathfunc::max {*}$ys] + ($on_lane ? 0 : 4 * $cell)}]
  foreach lev {5 6 7} {
    add_guide $net $lev $lev $x0 $y0 $x1 $y1
    if {$lev < 7} {
      add_guide $net $lev [expr {$lev + 1}] $x0 $y0 $x1 $y1
    }
  }
  set line "[$net getName]: $pin_count pins, area [format %.2f [ord::dbu_to_microns $x0]] [format %.2f [ord::dbu_to_microns $y0]] [format %.2f [ord::dbu_to_microns $x1]] [format %.2f [ord::dbu_to_microns $y1]] um\n  before: $before\n  after:  [guide_lengths $net]"
  puts "== groute $level: $line"
  puts $channel $line
}
close $channel
puts "== groute $level: new guides for [llength $nets] trunk nets of $ports"

write_db $build/6_2_groute.odb
puts "== groute $level: wrote $build/6_2_groute.odb"

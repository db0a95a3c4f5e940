# Placement

set level $::env(LEVEL)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
puts "== place $level: reading $build/4_pdn.odb"
read_db $build/4_pdn.odb
source flow/floorplan/read_libs.tcl
source flow/floorplan/query.tcl
set block [ord::get_db_block]
if {$::env(BLOCK_LIBS) eq "" && $level eq "hcmp"} {
  puts "== place $level: no lane timing view yet, so paths into and out of the lanes are not timed"
}

# Read the main mode's constraints
read_sdc $::env(PLACE_SDC_SHORT)
source $::env(PLATFORM_DIR)/setRC.tcl
puts "== place $level: constraints from $::env(PLACE_SDC_SHORT)"

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# Buffer the ports that buffer_ports skips
# It leaves out clocks, inputs under case analysis and ports on a block without a timing view, and
# every port must still have a buffer between it and any logic. Ports that reach nothing stay bare.
set port_buffer $::env(PORT_BUFFER)
set buffer_master [[ord::get_db] findMaster $port_buffer]
set inserted 0
set bare {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    lappend bare [$bterm getName]
    continue
  }
  if {[llength $iterms] == 1 && [[[lindex $iterms 0] getInst] getMaster] eq $buffer_master} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell $port_buffer -net [$net getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name "port_buffer_$inserted"
  incr inserted
}
puts "== place $level: $inserted more port buffers inserted, [llength $bare] ports reach nothing ([join [lrange $bare 0 7] { }])"

# Fix the pixel port buffers in the north strip
# Each lane's buffers stand in the strip's lowest free row over that lane, in the order of their
# pins, so that the 350 ps pixel budget keeps short wires.
if {$level eq "hcmp"} {
  set first_row 0
  set lane_spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hcmp_lane"} {
      set box [$inst getBBox]
      set first_row [expr {max($first_row, [$box yMax] + [ord::microns_to_dbu 0.54])}]
      lappend lane_spans [list [$box xMin] [$box xMax]]
    }
  }
  set fixed 0
  foreach span $lane_spans {
    lassign $span left right
    set buffers {}
    foreach bterm [$block getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {![string match pix_* [$bterm getName]] || $x < $left || $x > $right} {
        continue
      }
      foreach iterm [[$bterm getNet] getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
          lappend buffers [list $x [$iterm getInst]]
        }
      }
    }
    set buffers [lmap entry [lsort -integer -index 0 $buffers] {lindex $entry 1}]
    line_up $block $buffers [ord::dbu_to_microns $left] [ord::dbu_to_microns $right] \
      [ord::dbu_to_microns $first_row] 1 1
    foreach inst $buffers {
      $inst setPlacementStatus FIRM
    }
    incr fixed [llength $buffers]
  }
  puts "== place $level: $fixed pixel port buffers fixed in the north strip at [ord::dbu_to_microns $first_row] um"
}

# Start global placement from the floorplan's seeds
# It puts every unplaced cell at the core's centre, which at the top lies inside a lane, so the
# seeded cells are marked placed first.
set seeded 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] in {NONE UNPLACED} && ([$box xMin] > 0 || [$box yMin] > 0)} {
    $inst setPlacementStatus PLACED
    incr seeded
  }
}
puts "== place $level: $seeded cells start from their seeds"

# Hide the staging memories from global placement
# It adds up the areas of fixed macros, so a memory inside its lane's box counts twice and the
# free area comes out far too small (GPL-0301 at 276%). While it runs, the memories' master is
# typed COVER, which it skips. Their pins still pull on their nets, and no row lies under them.
set hidden {}
if {$level eq "hcmp"} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "hcmp_lane"} {
      lappend hidden $master
      $master setType COVER
    }
  }
}

# Place globally
# Timing drives the placement, which starts from the floorplan's seeds, so each unit stays where
# the floorplan put it.
set start [clock seconds]
global_placement -skip_initial_place -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
puts "== place $level: global placement in [expr {[clock seconds] - $start}] s"
foreach master $hidden {
  $master setType BLOCK
}

# Free the cells that the floorplan fixed, and lift the half-density bands
# The bands at the macro pins only thin out global placement. The legalizer reads a partial
# blockage as no row at all, which would strand the end caps there and keep hold buffers out later.
# The blockage that the notched outline brings stays.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100.0 && ![$blockage isSystemReserved]} {
    odb::dbBlockage_destroy $blockage
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Repair slew, capacitance and fanout
set start [clock seconds]
repair_design -slew_margin 10 -cap_margin 10
puts "== place $level: design repair in [expr {[clock seconds] - $start}] s"

# Repair setup on the estimated wires
# The top's coder and sequencer fan out to hundreds of flops, which design repair buffers for
# slew alone.
if {$::env(PLACE_REPAIR_TIMING)} {
  set start [clock seconds]
  estimate_parasitics -placement
  repair_timing -setup
  puts "== place $level: setup repair in [expr {[clock seconds] - $start}] s"
}

# Legalize
set start [clock seconds]
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
mirror_cells $block "place $level"
check_placement -verbose
puts "== place $level: detailed placement in [expr {[clock seconds] - $start}] s"

# Tie the port and repair buffers to the supplies
global_connect

write_db $build/5_place.odb
puts "== place $level: wrote $build/5_place.odb"

# Estimate congestion
# Rip-up and reroute stops after ten rounds. The lane needs three, and at the top each round takes
# minutes while the overflow barely moves.
set start [clock seconds]
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $reports/place_congestion.rpt -verbose
puts "== place $level: global route estimate in [expr {[clock seconds] - $start}] s"

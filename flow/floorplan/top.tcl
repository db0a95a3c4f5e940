# Top floorplan

source flow/floorplan/read_netlist.tcl
source flow/floorplan/query.tcl

set site_width 0.054
set row_height 0.27
set inset_x [expr {4 * $site_width}]
set inset_y [expr {2 * $row_height}]

# Find the lanes and the staging memories
# A staging memory belongs to the lane whose index comes first in its name.
set lanes {}
set staging [dict create]
set own_cells 0.0
set staging_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "hcmp_lane"} {
    lassign [indexed_prefix [plain_name $inst]] -> index
    lappend lanes [list $index $inst]
  } elseif {[$master isBlock]} {
    lassign [indexed_prefix [plain_name $inst]] prefix index
    if {[dict exists $staging $index]} {
      error "lane $index has two staging memories"
    }
    dict set staging $index $inst
    set staging_prefix($index) "$prefix."
    set staging_area [expr {$staging_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  } else {
    set own_cells [expr {$own_cells + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set lanes [lsort -integer -index 0 $lanes]
set lane_count [llength $lanes]
set lane_master [[lindex $lanes 0 1] getMaster]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set memory_master [[dict get $staging 0] getMaster]
set memory_width [ord::dbu_to_microns [$memory_master getWidth]]
set memory_height [ord::dbu_to_microns [$memory_master getHeight]]

# Read the notch from the lane's outline
set outline [lane_outline $lane_master]
set lane_area [boxes_area $outline]
set notch_width $lane_width
set notch_height $lane_height
foreach box $outline {
  lassign $box left bottom right top
  if {$bottom == 0} {
    set notch_width [expr {min($notch_width, [ord::dbu_to_microns $left])}]
  }
  if {$left == 0} {
    set notch_height [expr {min($notch_height, [ord::dbu_to_microns $bottom])}]
  }
}
puts [format "== floorplan %s: %d lanes of %.3f x %.3f um with a notch of %.3f x %.3f um, %s (%.2f x %.2f um) in each notch" \
  $level $lane_count $lane_width $lane_height $notch_width $notch_height [$memory_master getName] \
  $memory_width $memory_height]
if {$notch_width < $memory_width + 4.3} {
  error "the notch leaves less than 4 um beside the staging memory for its pin wires"
}

# Row of lanes
# The lane pitch is a multiple of 0.432 um, which keeps every lane's sites and M1 to M6 tracks on the
# top's, with a plain channel of at least TOP_CHANNEL between lanes (none: the lanes abut). The lanes
# have nothing on M7.
set grid_x 0.432
set lane_pitch [expr {ceil(($lane_width + $::env(TOP_CHANNEL)) / $grid_x) * $grid_x}]
set channel [expr {$lane_pitch - $lane_width}]
set margin $grid_x
set die_width [expr {2 * $margin + ($lane_count - 1) * $lane_pitch + $lane_width}]
# The core's west and east edges are those of the outer lanes, one grid step inside the die. With
# the core 0.216 um inside the die, pdngen left an M6 channel between the core's edge and lane 0's
# staging memory that it could not repair (PDN-0179). Four grid steps, as before, put the die of
# top run 23 at 105,012 um2, over the outline's goal of 104,600 um2.
set inset_x $margin
set core_width [expr {$die_width - 2 * $inset_x}]

# South strip and north strip
# Each memory stands upright in its lane's notch, wholly above the south strip, so that the strip's
# wires pass under the memories on every layer. The north strip holds the pixel port buffers in six
# rows, two of which go to the tap halo above the lanes. The south strip holds nearly all the top's
# own cells: it is as high as the utilization target asks, but no lower than TOP_STRIP_MIN, which
# its crossings of the memories' columns need (up to 615 nets at one column in top run 12, on M2,
# M4 and M6).
set core_bottom $inset_y
set north_rows 6
set north_strip [expr {$north_rows * $row_height}]
set own_needed [expr {($own_cells * $::env(PLACE_GROWTH) + $staging_area) / $::env(TOP_UTIL)}]
set fixed_area [expr {$core_width * ($lane_height + $north_strip) - $lane_count * $lane_area}]
set strip_rows [expr {int(ceil(($own_needed - $fixed_area) / $core_width / $row_height))}]
set strip_min_rows [expr {int(ceil($::env(TOP_STRIP_MIN) / $row_height))}]
puts [format "== floorplan %s: the utilization target asks for a south strip of %d rows, TOP_STRIP_MIN for %d" \
  $level $strip_rows $strip_min_rows]
set strip_rows [expr {max($strip_rows, $strip_min_rows)}]
set lane_y [expr {$core_bottom + $strip_rows * $row_height}]
set memory_y [expr {ceil(($lane_y + 2 * $row_height) / 0.048) * 0.048}]
set memory_top [expr {$memory_y + $memory_height}]
if {$memory_top + $row_height > $lane_y + $notch_height} {
  error [format "the staging memory (%.3f um) does not fit the lane's notch (%.3f um) above the strip" \
    $memory_height $notch_height]
}
set die_height [expr {$lane_y + $lane_height + $north_strip + $inset_y}]
puts [format "== floorplan %s: lanes at y = %.3f um, a south strip of %d rows, north strip %d rows" \
  $level $lane_y $strip_rows $north_rows]

initialize_floorplan -site $::env(SITE) -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $inset_x $inset_y [expr {$die_width - $inset_x}] [expr {$die_height - $inset_y}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set core_left $inset_x
set core_right [expr {$die_width - $inset_x}]
set core_top [expr {$die_height - $inset_y}]

# Place the lanes
set lane_left [dict create]
foreach entry $lanes {
  lassign $entry index inst
  set x [expr {$margin + $index * $lane_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $lane_y] -orientation R0
  $inst setPlacementStatus FIRM
  dict set lane_left $index $x
}

# Place each staging memory in its lane's notch
# The memory is mirrored so that its pins face east, into the gap beside it. place_macro compares
# bounding boxes and refuses a spot inside the lane's box, so the overlap is allowed here and the
# notched outlines are checked after placement instead.
# The next lane's east edge is the notch's west wall, and its last M2 and M4 tracks lie within the
# spacing of the memory's blockage, so the memory keeps 0.24 um from it.
set memory_offset 0.24
dict for {index inst} $staging {
  set x [expr {[dict get $lane_left $index] + $memory_offset}]
  place_macro -macro_name [$inst getName] -location [list $x $memory_y] -orientation MY -allow_overlap
  $inst setPlacementStatus FIRM
}
puts [format "== floorplan %s: %d staging memories in the notches, %.3f um above the strip, %.3f um clear of the notch top and %.3f um of the notch side" \
  $level [dict size $staging] [expr {$memory_y - $lane_y}] [expr {$lane_y + $notch_height - $memory_top}] [expr {$notch_width - $memory_offset - $memory_width}]]

# Keep the channels and the end margins plain
for {set index 0} {$index <= $lane_count} {incr index} {
  if {$index == 0} {
    set left 0.0
    set right $margin
  } else {
    set left [expr {$margin + ($index - 1) * $lane_pitch + $lane_width}]
    set right [expr {$index == $lane_count ? $die_width : $left + $channel}]
  }
  if {$right - $left > 0.01} {
    create_blockage -region [list $left $lane_y $right [expr {$lane_y + $lane_height}]]
  }
}

# Keep room at the staging memory pins
# As in the lane, each memory input takes hold buffers, so the band along its pin edge stays at half
# density in the south strip.
set pin_band 4.0
dict for {index inst} $staging {
  set right [expr {[dict get $lane_left $index] + $memory_offset + $memory_width}]
  create_blockage -region [list $right $core_bottom [expr {$right + $pin_band}] $lane_y] -max_density 50
}

# Take the rows out of the lanes' band
# The lanes cover the core from edge to edge between the strips. tapcell's own cut left rows inside
# lane boxes once a staging memory stood clear of its lane's west edge, so every row that overlaps
# the lanes' band goes first.
set band_bottom [ord::microns_to_dbu $lane_y]
set band_top [ord::microns_to_dbu [expr {$lane_y + $lane_height}]]
set removed_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $band_bottom && [$box yMin] < $band_top} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
puts "== floorplan $level: $removed_rows rows inside the lanes' band removed"

# Insert taps and end caps
# Rows shorter than 5 um, in the channels and the end margins, are dropped. The lanes' boxes cut the
# rows, so the gap beside each memory in its notch stays free for the memory's pin wires.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x 1.08 -halo_width_y 0.54 -row_min_width 5
set tap_count [llength [cells_of_master $block $::env(TAP_CELL)]]
puts "== floorplan $level: [llength [$block getRows]] rows, $tap_count taps and end caps"

# Place the pixel pins above their lanes
# Each top pin stands straight above the lane pin that it feeds, so the port buffer in the north
# strip and both wires stay short.
foreach entry $lanes {
  lassign $entry index inst
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(pix_\w+)\[(\d+)\]$} $pin -> name bit]} {
      continue
    }
    lassign [$iterm getAvgXY] -> x
    set top_bit [expr {$index * ($name eq "pix_bin" ? 8 * $::env(PIXELS) : $::env(PIXELS)) + $bit}]
    place_pin -pin_name "$name\[$top_bit\]" -layer M5 -location [list [ord::dbu_to_microns $x] $die_height] \
      -pin_size {0.024 0.24} -force_to_die_boundary
  }
}

# Place the south pins
# The clocks stand mid-south, the readout stream west of them and AHB-Lite east, each with its
# reset. The scan pins of lanes 0 to 3 lie further west and those of lanes 4 to 7 and of the top's
# own chains further east.
set middle [expr {$die_width / 2.0}]
spread_pins {clk_rd clk_tdc_a scan_clk clk_tdc_b hclk} south [expr {$middle - 2.5}] [expr {$middle + 2.5}] $die_height
set readout [port_names $block {rd_rst_n rd_valid rd_last rd_ready rd_data* tdc_rst_n}]
spread_pins $readout south [expr {$middle - 40.0}] [expr {$middle - 3.0}] $die_height
set ahb [port_names $block {hresetn hsel htrans* hwrite hsize* hburst* hprot* haddr* hwdata* hready hreadyout hresp hrdata* irq}]
spread_pins $ahb south [expr {$middle + 3.0}] [expr {$middle + 95.0}] $die_height
set lane_chains 0
foreach mterm [$lane_master getMTerms] {
  if {[string match {scan_in*} [$mterm getName]]} {
    incr lane_chains
  }
}
set chains_west [expr {$lane_count / 2 * $lane_chains}]
set west_scan {scan_mode scan_en}
set east_scan {}
foreach name [port_names $block {scan_in* scan_out*}] {
  regexp {\[(\d+)\]} $name -> chain
  if {$chain < $chains_west} {
    lappend west_scan $name
  } else {
    lappend east_scan $name
  }
}
spread_pins $west_scan south [expr {$core_left + 1.0}] [expr {$middle - 41.0}] $die_height
spread_pins $east_scan south [expr {$middle + 96.0}] [expr {$core_right - 1.0}] $die_height

# Seed the staging writes and the central logic
# Every cell starts in the south strip. Each lane's staging cells share its memory's name prefix
# and start in the rows beside the memory, under the lane's drain link pins. The central units
# start around the clock pins.
set strip_top [expr {$lane_y - 0.54}]
expr {srand(1)}
seed_box [unit_cells $block *] [list $core_left $core_bottom $core_right $strip_top] 0
dict for {index inst} $staging {
  set left [expr {[dict get $lane_left $index] + $memory_width + 1.08}]
  set right [expr {[dict get $lane_left $index] + ($notch_width + $lane_width) / 2.0}]
  set pattern "[string map {\[ \\\[ \] \\\]} $staging_prefix($index)]*"
  set cells [unit_cells $block $pattern]
  seed_box $cells [list $left $core_bottom $right $strip_top]
  puts [format "== floorplan %s: lane %d has %d staging cells, seeded over %.1f x %.1f um" \
    $level $index [llength $cells] [expr {$right - $left}] [expr {$strip_top - $core_bottom}]]
}
set central {}
foreach pattern $::env(TOP_CENTRAL_PATTERNS) {
  lappend central {*}[unit_cells $block $pattern]
}
seed_box $central [list [expr {$middle - 100.0}] $core_bottom [expr {$middle + 100.0}] $strip_top]
puts "== floorplan $level: [llength $central] central cells seeded around the clock pins"
set seeded [seed_by_connection $block 4]
puts "== floorplan $level: $seeded cells seeded from the named units and their nets"

# Report the top's own area
# That is the core without the lanes' notched outlines, so each notch counts, and its memory in it.
set core_height [expr {$core_top - $core_bottom}]
set own_area [expr {$core_width * $core_height - $lane_count * $lane_area}]
puts [format "== floorplan %s: lane pitch %.3f um, channels %.3f um, lane outline %.0f um2" \
  $level $lane_pitch $channel $lane_area]
report_floorplan $block $level $die_width $die_height $core_width $core_height $own_area
write_db $build/3_floorplan.odb
puts "== floorplan $level: wrote $build/3_floorplan.odb"

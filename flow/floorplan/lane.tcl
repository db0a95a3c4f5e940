# Lane floorplan

source flow/floorplan/read_netlist.tcl
source flow/floorplan/query.tcl

# Size the core
# The width is fixed by the top's row of lanes. The notch in the south-west corner holds the lane's
# staging memory at the top, so it is taken out of the core before the height is found from the
# utilization target. PLACE_GROWTH stands for the taps, port buffers, clock tree, repair and hold
# buffers that the flow adds to the synthesized cells, so that the routed lane meets the target.
set site_width 0.054
set row_height 0.27
set inset_x [expr {4 * $site_width}]
set inset_y [expr {2 * $row_height}]
set lane_width $::env(LANE_WIDTH)
set notch_width $::env(LANE_NOTCH_WIDTH)
set notch_height $::env(LANE_NOTCH_HEIGHT)
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [expr {$lane_width - 2 * $inset_x}]
set notch_area [expr {$notch_width * $notch_height}]
set core_area [expr {($cell_area * $::env(PLACE_GROWTH) + $macro_area) / $::env(LANE_UTIL) + $notch_area}]
set rows [expr {int(ceil($core_area / $core_width / $row_height))}]
set lane_height [expr {$rows * $row_height + 2 * $inset_y}]
if {[info exists ::env(LANE_HEIGHT)] && $::env(LANE_HEIGHT) ne ""} {
  set lane_height $::env(LANE_HEIGHT)
}
puts [format "== floorplan %s: cells %.0f um2, banks %.0f um2, lane %.3f x %.3f um, notch %.3f x %.3f um" \
  $level $cell_area $macro_area $lane_width $lane_height $notch_width $notch_height]

# Make the notched outline and its rows
# The core keeps the same inset from the notch as from the other edges, so that no rail lies on
# the outline, where it would lose its vias.
set core_left $inset_x
set core_right [expr {$lane_width - $inset_x}]
set core_bottom $inset_y
set core_top [expr {$lane_height - $inset_y}]
set step_x [expr {$notch_width + $inset_x}]
set step_y [expr {$notch_height + $inset_y}]
set die [list $notch_width 0 $lane_width 0 $lane_width $lane_height 0 $lane_height 0 $notch_height \
  $notch_width $notch_height]
set core [list $step_x $core_bottom $core_right $core_bottom $core_right $core_top $core_left $core_top \
  $core_left $step_y $step_x $step_y]
initialize_floorplan -site $::env(SITE) -die_area $die -core_area $core
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Bands along the edges
# The north band holds the port flops and their buffers, within 10 um of the edge. The south-east
# block beside the notch holds the drain link flops, the transposer and the clock multiplexer. At
# 69.12 um wide the lane is 169 um high, which leaves 2.1 um between the banks of a column under a
# north band of 5.4 um.
set north_band 5.4
set south_band 12.0
set middle [expr {$lane_width / 2.0}]
set south_middle [expr {($notch_width + $lane_width) / 2.0}]

# Place the banks
# Pixels 0 to 3 stand in the west column and 4 to 7 in the east one, pixel 0 and 4 at the top. The
# west column is mirrored so that every pin faces inward. Both columns start above the notch. The
# bank's M4 pins sit on the M4 tracks when its origin is on a multiple of 0.048 um.
set banks [bank_instances $block]
set bank_width 8.36
set bank_height 28.0
set bank_count [expr {[llength $banks] / 2}]
set column_count [expr {$bank_count / 2}]
set top_edge [expr {$core_top - $north_band}]
set bottom_edge [expr {max($core_bottom + $south_band, $step_y + 1.08)}]
set bank_gap [expr {($top_edge - $bottom_edge - $column_count * $bank_height) / ($column_count - 1)}]
if {$bank_gap < 2.0} {
  error "the lane is too short for two columns of $column_count banks above the notch"
}
set bank_boxes [dict create]
foreach {pixel inst} $banks {
  set column [expr {$pixel / $column_count}]
  set slot [expr {$pixel % $column_count}]
  set y [expr {$top_edge - $bank_height - $slot * ($bank_height + $bank_gap)}]
  set y [expr {floor($y / 0.048) * 0.048}]
  if {$column == 0} {
    set x $core_left
    set orientation MY
  } else {
    set x [expr {$core_right - $bank_width}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  dict set bank_boxes $pixel [list $x $y [expr {$x + $bank_width}] [expr {$y + $bank_height}] $column]
}
puts "== floorplan $level: [llength [dict keys $bank_boxes]] banks, [format %.2f $bank_gap] um apart, from [format %.2f $bottom_edge] um up"

# Keep room at the bank pins
# Every input of a bank takes about five hold buffers at each corner, so global placement holds a
# 4 um band along its pin edge to half density. Rows stop 1.08 um short of the other edges.
set pin_band 4.0
dict for {pixel box} $bank_boxes {
  lassign $box left bottom right top column
  if {$column == 0} {
    create_blockage -region [list $right $bottom [expr {$right + $pin_band}] $top] -max_density 50
  } else {
    create_blockage -region [list [expr {$left - $pin_band}] $bottom $left $top] -max_density 50
  }
}

# Insert taps and end caps
# The kit allows 30 um from a cell to a tap. Taps stand 25 um apart in every other row, and the end
# caps are tap cells too, so the short rows between the bank columns and beside the notch are covered.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x 1.08 -halo_width_y 0.54
set tap_count [llength [cells_of_master $block $::env(TAP_CELL)]]
set notch_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < [ord::microns_to_dbu $step_x] && [$box yMin] < [ord::microns_to_dbu $step_y]} {
    incr notch_rows
  }
}
puts "== floorplan $level: [llength [$block getRows]] rows, $notch_rows in the notch, $tap_count taps and end caps"

# Place the pins
# Each pixel's ports sit together above its own eighth of the north edge, in pixel order. On the
# south edge east of the notch, the clock pins stand in the middle, the drain link west of them,
# above the staging writes, and control, status, reset and scan east.
set slot_width [expr {$core_width / $::env(PIXELS)}]
for {set pixel 0} {$pixel < $::env(PIXELS)} {incr pixel} {
  set names [list "pix_valid\[$pixel\]"]
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend names "pix_bin\[[expr {8 * $pixel + $bit}]\]"
  }
  lappend names "pix_gate\[$pixel\]"
  set left [expr {$core_left + $pixel * $slot_width}]
  spread_pins $names north $left [expr {$left + $slot_width}] $lane_height
}
spread_pins {clk_tdc_a scan_clk clk_tdc_b} south [expr {$south_middle - 1.5}] [expr {$south_middle + 1.5}] $lane_height
set link [port_names $block {dl_valid dl_addr* dl_exp* dl_data*}]
set link_left [expr {$step_x + 1.0}]
set link_right [expr {$south_middle - 2.0}]
spread_pins $link south $link_left $link_right $lane_height
set control [port_names $block {ctl_* st_* tdc_rst_n scan_mode scan_en scan_in* scan_out*}]
spread_pins $control south [expr {$south_middle + 2.0}] [expr {$core_right - 1.0}] $lane_height

# Fix the port flops
# Each pixel's capture and gate flops are found from its ports and stand in the top rows of its own
# slot, in pixel order, so that the port paths stay within 10 um of the north edge.
set fixed {}
for {set pixel 0} {$pixel < $::env(PIXELS)} {incr pixel} {
  set flops {}
  foreach name [list "pix_valid\[$pixel\]" "pix_gate\[$pixel\]"] {
    lappend flops {*}[port_flops $block $name]
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend flops {*}[port_flops $block "pix_bin\[[expr {8 * $pixel + $bit}]\]"]
  }
  set left [expr {$core_left + $pixel * $slot_width}]
  line_up $block $flops $left [expr {$left + $slot_width}] [expr {$core_top - $row_height}] -1 2
  lappend fixed {*}$flops
}
puts "== floorplan $level: [llength $fixed] port flops in the top rows"

# Fix the drain link flops under their pins
set link_flops {}
foreach name $link {
  lappend link_flops {*}[port_flops $block $name]
}
line_up $block $link_flops $link_left $link_right $core_bottom 1 8
lappend fixed {*}$link_flops
puts "== floorplan $level: [llength $link_flops] drain link flops in the bottom rows beside the notch"

# Hold the fixed flops through global placement
foreach inst $fixed {
  $inst setPlacementStatus FIRM
}

# Seed every cell where its unit belongs
# Shared logic starts over the middle column and the drain over the block beside the notch. Each
# pixel's named flops start beside its bank, between the pin band, which is kept for the hold
# buffers of later stages, and the middle column. Mapped logic then follows the flops that it
# connects.
expr {srand(1)}
seed_box [unit_cells $block *] [list [expr {$middle - 4.0}] $bottom_edge \
  [expr {$middle + 4.0}] [expr {$core_top - $north_band}]] 0
seed_box [unit_cells $block $::env(LANE_TRANSPOSE_PATTERN)] \
  [list $step_x $core_bottom $core_right $bottom_edge]
dict for {pixel box} $bank_boxes {
  lassign $box left bottom right top column
  set cells [pixel_cells $block $pixel]
  set low [expr {max($bottom - $bank_gap / 2.0, $bottom_edge)}]
  set high [expr {min($top + $bank_gap / 2.0, $core_top - $north_band)}]
  if {$column == 0} {
    set region [list [expr {$right + 1.08 + $pin_band}] $low [expr {$middle - 4.0}] $high]
  } else {
    set region [list [expr {$middle + 4.0}] $low [expr {$left - 1.08 - $pin_band}] $high]
  }
  seed_box $cells $region
  puts [format "== floorplan %s: pixel %d has %d named cells, seeded over %.1f x %.1f um" \
    $level $pixel [llength $cells] [expr {[lindex $region 2] - [lindex $region 0]}] [expr {$high - $low}]]
}

# Seed the clock multiplexer under the clock pins
set clock_cells [unit_cells $block $::env(LANE_CLOCK_PATTERN)]
seed_box $clock_cells \
  [list [expr {$south_middle - 4.0}] $core_bottom [expr {$south_middle + 4.0}] [expr {$core_bottom + 4.0}]]
puts "== floorplan $level: [llength $clock_cells] clock multiplexer cells mid-south"

# Seed the mapped logic from its nets
set seeded [seed_by_connection $block 4]
puts "== floorplan $level: $seeded cells seeded from the named units and their nets"

set core_box [expr {$core_width * ($core_top - $core_bottom)}]
report_floorplan $block $level $lane_width $lane_height $core_width [expr {$core_top - $core_bottom}] \
  [expr {$core_box - $notch_area}]
write_db $build/3_floorplan.odb
puts "== floorplan $level: wrote $build/3_floorplan.odb"

# Top clock trees

set ::env(STAGE) cts
source flow/cts/start.tcl

proc trunk_buffer {name input x} {
  return [clock_buffer $::env(TRUNK_BUFFER) $name $input [ord::microns_to_dbu $x] [ord::microns_to_dbu $::env(TRUNK_Y)]]
}

proc middle {values} {
  return [expr {([lindex $values 0] + [lindex $values end]) / 2.0}]
}

# Repair the test controls and ties, and take the memories off the clock nets
set memory_pins [prepare_clock_nets $block]

# Take the lanes off their clock nets
# Each source port's buffer takes the trunk buffer's master. The lanes' clock pins leave the port
# nets while the tree builder runs, so that the builder sees only the top's own sinks of each source:
# the switch's clock gates and flops and the test multiplexers' scan inputs. The ports sit at the
# middle of the south edge, over the middle of the eight lanes.
set trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set port_buffers {}
set lane_pins [dict create]
foreach port {clk_tdc_a clk_tdc_b scan_clk} {
  set bterm [$block findBTerm $port]
  set port_buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  $port_buffer swapMaster $trunk_master
  lappend port_buffers $port_buffer
  set root [[$port_buffer findITerm Y] getNet]
  $root setSigType CLOCK
  set pins {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "hcmp_lane"} {
      lassign [$iterm getAvgXY] -> x y
      lappend pins [list [ord::dbu_to_microns $x] $iterm]
    }
  }
  if {[llength $pins] != 8} {
    error "$port reaches [llength $pins] lane clock pins"
  }
  foreach entry $pins {
    [lindex $entry 1] disconnect
  }
  dict set lane_pins $port [list $port_buffer [lsort -real -index 0 $pins]]
}
set middle_x [middle [lmap entry [lindex [dict get $lane_pins clk_tdc_a] 1] {lindex $entry 0}]]

# Put the top's own sinks of each source behind a buffer of their own
# On the port net itself, their wire to the switch's flops put about 37 ps on the lanes' pins.
foreach port {clk_tdc_a clk_tdc_b scan_clk} {
  set root [[[lindex [dict get $lane_pins $port] 0] findITerm Y] getNet]
  set own_pins [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set own_net [trunk_buffer trunk_${port}_own $root $middle_x]
  foreach iterm $own_pins {
    $iterm disconnect
    $iterm connect $own_net
  }
}

# Move the top's switch and test multiplexer to the middle
# The top's own tree then starts over the middle of the die, as the trunks do.
set switch_cells {u_clock.u_switch.u_gate_a.u_icg u_clock.u_switch.u_gate_b.u_icg u_clock.u_switch.u_merge \
  u_clock.u_tdc_mux.u_mux}
set offset 0
foreach name $switch_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the top has no $name"
  }
  $inst setLocation [ord::microns_to_dbu [expr {$middle_x + $offset}]] [ord::microns_to_dbu $::env(TRUNK_Y)]
  $inst setPlacementStatus PLACED
  set offset [expr {$offset + 1.0}]
}

# Move the switches' own flops beside them
# They hang on the sources' own buffers over the middle. Left where placement put them, up to 100 um
# away, their clock pins read 121.7 ps of slew at TT in top run 13 against 60 ps.
set own_flops 0
foreach port {clk_tdc_a clk_tdc_b scan_clk} {
  set own_net [$block findNet trunk_${port}_own_net]
  foreach iterm [$own_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      $inst setLocation [ord::microns_to_dbu [expr {$middle_x - 6.0 - $own_flops % 6}]] \
        [ord::microns_to_dbu [expr {$::env(TRUNK_Y) + 0.27 * ($own_flops / 6)}]]
      $inst setPlacementStatus PLACED
      incr own_flops
    }
  }
}
detailed_placement
foreach inst [concat $port_buffers [lmap name $switch_cells {$block findInst $name}]] {
  $inst setPlacementStatus FIRM
}
estimate_parasitics -placement
puts "== cts $level: $own_flops flops of the switches moved beside them"

# Split the wide clock gates
# A gate whose flops spread along the strip needs a tree as deep as the register tree behind it,
# so its flops came about 100 ps after the free ones (177 ps of setup skew at the slow corner), and
# hold repair at the fast corner put in 3,759 buffers, which overflowed global routing in the south
# strip. Run on every clock net instead, the builder balanced them with nine delay buffers at the
# register tree's root, about 190 ps. Each gate with more than GATE_FLOPS flops is therefore
# cloned: its flops are split by position along the strip into groups of at most GATE_FLOPS, and
# each group gets a copy of the gate with the same clock, enable and test enable, placed among them.
set clones 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]] || [string match u_clock.* [plain_name $inst]]} {
    continue
  }
  set gclk [[$inst findITerm GCLK] getNet]
  set flops {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] -> x y
      lappend flops [list $x $y $iterm]
    }
  }
  # ICGx1 took 50 ps or more to drive its flops at the slow corner, and an LVT ICGx3 left three of
  # them at 60.4 ps of clock slew at TT in top run 14. An SLVT ICGx3 still read 59.0 ps at TT at 16
  # flops spread over 26 um (a scratch run from top run 20's placement), so each gate is an SLVT
  # ICGx4.
  $inst swapMaster [[ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} [regsub {^ICGx[0-9]+_} [$master getName] ICGx4_] _ASAP7_75t_SL]]
  set master [$inst getMaster]
  if {[llength $flops] == 0} {
    continue
  }
  set groups [expr {max(1, int(ceil([llength $flops] / double($::env(GATE_FLOPS)))))}]
  set flops [lsort -integer -index 0 $flops]
  set size [expr {int(ceil([llength $flops] / double($groups)))}]
  # The gate itself keeps the first group and moves among it. A gate with one group moves among its
  # flops too: in top run 20 the placer left u_coder.inferred_gate_28 57.6 um from its nine flops,
  # whose clock pins read 70.4 ps of slew at TT against 60 ps.
  set members [lrange $flops 0 [expr {$size - 1}]]
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setPlacementStatus PLACED
  for {set group 1} {$group < $groups} {incr group} {
    set members [lrange $flops [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    if {[llength $members] == 0} {
      continue
    }
    set clone [odb::dbInst_create $block $master "[$inst getName]_clone_$group"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gclk getName]_clone_$group"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
detailed_placement
estimate_parasitics -placement
puts "== cts $level: $clones clock gate copies, at most $::env(GATE_FLOPS) flops behind each gate"

# Buffer the test controls again
# The switches' gates, merge and test multiplexers moved to the middle after the first repair, which
# left the scan_mode buffer's net 2.43 ns of slew at SS in top run 13, and the copied gates share one
# test enable net (110 SE pins behind one BUFx24, 0.72 ns). No later repair sees a net that case
# analysis holds, which also left the top's own scan inputs unbuffered over 408 um (701 ps in top
# run 14). After a second repair, every net of the test controls' trees with more than
# TEST_FANOUT sinks is split by position into groups, each behind a buffer of its own.
set test_controls [get_ports {scan_en scan_mode scan_in*}]
unset_case_analysis $test_controls
repair_design -slew_margin 30 -cap_margin 10
set_case_analysis 0 $test_controls
set test_fanout 16
set nets {}
foreach port {scan_en scan_mode} {
  lappend nets [$block findNet $port]
}
set split 0
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
    lassign [$iterm getAvgXY] -> x y
    lappend loads [list $x $y [pin_name $iterm]]
  }
  if {[llength $loads] <= $test_fanout} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $test_fanout} {
    set group [lrange $loads $first [expr {$first + $test_fanout - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] -load_pins [lmap load $group {lindex $load 2}] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name test_split_$split
    incr split
  }
}
detailed_placement
estimate_parasitics -placement
puts "== cts $level: $split buffers split the test controls' nets"

# Build the top's own TDC trunk
# Given the multiplexer's output, the builder reached the top's sinks along the whole strip through
# seven levels, with wires of up to 87 ps between them, and they spread over 240 ps at SS in top run
# 13. A balanced trunk like the lanes' takes the clock from the multiplexer to one tap over the
# middle of each lane, and each tap gets a tree of its own over that lane's part of the strip.
set tdc_net [[[$block findInst u_clock.u_tdc_mux.u_mux] findITerm Y] getNet]
set columns {}
foreach inst [cells_of_master $block hcmp_lane] {
  set box [$inst getBBox]
  lappend columns [list [$box xMin] [$box xMax]]
}
set columns [lsort -integer -index 0 $columns]
set column_sinks [dict create]
foreach iterm [$tdc_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] -> x
  set column 0
  foreach box $columns {
    if {$x >= [lindex $box 0]} {
      set column [lsearch -exact $columns $box]
    }
  }
  dict lappend column_sinks $column $iterm
  $iterm disconnect
}
set column_xs [lmap box $columns {expr {([lindex $box 0] + [lindex $box 1]) / 2.0 / [ord::microns_to_dbu 1.0]}}]
set trunk_root [trunk_buffer top_tdc_root $tdc_net $middle_x]
set tap_nets {}
set taps {}
foreach half {0 1} {
  set half_xs [lrange $column_xs [expr {4 * $half}] [expr {4 * $half + 3}]]
  set level_1 [trunk_buffer top_tdc_1_$half $trunk_root [expr {($middle_x + [middle $half_xs]) / 2.0}]]
  set level_2 [trunk_buffer top_tdc_2_$half $level_1 [middle $half_xs]]
  foreach pair {0 1} {
    set first [expr {4 * $half + 2 * $pair}]
    set level_3 [trunk_buffer top_tdc_3_[expr {2 * $half + $pair}] $level_2 \
      [middle [lrange $column_xs $first [expr {$first + 1}]]]]
    foreach column [list $first [expr {$first + 1}]] {
      set tap [trunk_buffer top_tdc_tap_$column $level_3 [lindex $column_xs $column]]
      lappend taps $column top_tdc_tap_$column
      lappend tap_nets [$tap getName]
      foreach iterm [dict get $column_sinks $column] {
        $iterm connect $tap
      }
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match top_tdc_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
estimate_parasitics -placement
puts "== cts $level: top TDC trunk of 17 buffers to 8 taps, [join [lmap column [dict keys $column_sinks] {llength [dict get $column_sinks $column]}] {, }] sinks"

# Build the top's trees
# Each tap and the other multiplexers' outputs get a tree, in which each gate is a sink like a
# flop. A gate drives its flops itself, as a leaf buffer does: given a gate's output, the builder
# put two levels behind it even for 16 flops. The port nets keep their few sinks unbuffered, and
# the lanes' trunks are built after the trees.
set tree_nets $tap_nets
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match AO22* $name] && [string match u_clock.*_mux.u_mux [plain_name $inst]] && \
    [plain_name $inst] ne "u_clock.u_tdc_mux.u_mux"} {
    lappend tree_nets [[[$inst findITerm Y] getNet] getName]
  }
}
puts "== cts $level: [llength $tree_nets] nets for the tree builder"
set start [clock seconds]
clock_tree_synthesis -clk_nets $tree_nets -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets -dont_use_dummy_load
puts "== cts $level: trees built in [expr {[clock seconds] - $start}] s"

# Build the trunks of the lane clocks
# Each port buffer drives a balanced binary trunk along the row of lanes: one buffer over the middle
# of each group of four clock pins, then one over each pair, which drives the pair's pins. The
# 140 um from the middle to each group takes a repeater halfway, since one wire took 82 to 190 ps
# at global route in top run 13 and the rebuilt floorplan's trial. The top's
# own sinks of each source stay on the port buffer, over the middle.
dict for {port entry} $lane_pins {
  lassign $entry port_buffer pins
  set root [[$port_buffer findITerm Y] getNet]
  set xs [lmap pin $pins {lindex $pin 0}]
  foreach half {0 1} {
    set half_xs [lrange $xs [expr {4 * $half}] [expr {4 * $half + 3}]]
    set level_1 [trunk_buffer trunk_${port}_1_$half $root [expr {($middle_x + [middle $half_xs]) / 2.0}]]
    set level_2 [trunk_buffer trunk_${port}_2_$half $level_1 [middle $half_xs]]
    foreach pair {0 1} {
      set first [expr {4 * $half + 2 * $pair}]
      set pair_xs [lrange $xs $first [expr {$first + 1}]]
      set tap [trunk_buffer trunk_${port}_3_[expr {2 * $half + $pair}] $level_2 [middle $pair_xs]]
      foreach pin [lrange $pins $first [expr {$first + 1}]] {
        [lindex $pin 1] connect $tap
      }
    }
  }
  puts "== cts $level: $port trunk of 8 buffers to 8 lane pins behind its port buffer"
}

# Give the trunks the tree's wide rule
# The builder gives each tree's root net a non-default rule of double width and spacing. The
# trunks' nets take the same rule, which halves their wires' resistance.
set rule NULL
foreach net $tap_nets {
  set rule [[$block findNet $net] getNonDefaultRule]
  if {$rule ne "NULL"} {
    break
  }
}
if {$rule eq "NULL"} {
  error "no tap net has a non-default rule"
}
set ruled 0
foreach net [$block getNets] {
  if {[regexp {^(trunk_|top_tdc_[0-9a-z_]*_net$|top_tdc_root_net$)} [$net getName]] && [$net getSigType] eq "CLOCK"} {
    $net setNonDefaultRule $rule
    incr ruled
  }
}
foreach port_buffer $port_buffers {
  [[$port_buffer findITerm Y] getNet] setNonDefaultRule $rule
  incr ruled
}
puts "== cts $level: $ruled trunk nets on the rule [$rule getName]"
detailed_placement
foreach inst [$block getInsts] {
  if {[string match trunk_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
estimate_parasitics -placement
read_mode short

# Drive the trees and hang the memories
foreach mux {u_clock.u_rd_mux.u_mux u_clock.u_hclk_mux.u_mux} {
  drive_root [$block findInst $mux] $::env(CTS_ROOT_BUFFER)
}
hang_memories $block $memory_pins $::env(CTS_ROOT_BUFFER) *top_tdc_tap*
detailed_placement
estimate_parasitics -placement

# Mean arrival at the slow corner, in ps, over some clock pins
proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin $pins {
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise] {
      if {[dict exists $corners slow]} {
        set sum [expr {$sum + [dict get $corners slow] * 1e12}]
        incr count
        break
      }
    }
  }
  return [expr {$sum / $count}]
}

# Tap above a clock pin of the top's TDC tree
proc tap_above {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match top_tdc_tap_* [$inst getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

# Balance the taps
# A tap over the central logic drives more sinks than one over an outer lane, and its tree is deeper.
# Delay buffers go in ahead of each early tap until its sinks arrive within MATCH_TOLERANCE of those
# of the tap that was latest before any delay, at the slow corner.
set tap_pins [dict create]
foreach pin [get_pins -of_objects [all_registers -clock clk_tdc] -filter "is_clock == 1"] {
  set tap [tap_above [sta::sta_to_db_pin $pin]]
  if {$tap ne ""} {
    dict lappend tap_pins $tap [get_full_name $pin]
  }
}
set tap_delays 0
for {set round 0} {$round < 12} {incr round} {
  set means [dict create]
  dict for {tap pins} $tap_pins {
    dict set means $tap [mean_arrival $pins]
  }
  if {$round == 0} {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
  }
  set added 0
  dict for {tap mean} $means {
    if {$latest - $mean > $::env(MATCH_TOLERANCE)} {
      set inst [$block findInst $tap]
      set input [[$inst findITerm A] getNet]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $::env(DELAY_BUFFER) -net [$input getName] -load_pins [list $tap/A] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${tap}_delay_$round
      incr added
    }
  }
  puts [format "== cts %s: taps at %s ps, %d delay buffers added" $level \
    [join [lmap tap [lsort [dict keys $means]] {format %.1f [dict get $means $tap]}] {, }] $added]
  if {$added == 0} {
    break
  }
  incr tap_delays $added
  detailed_placement
  estimate_parasitics -placement
}

# Delay the early leaves
# Inside one tap's tree the builder put a few clock gates and leaf buffers a level higher than the
# rest. In top run 23 the flops behind two of u_coder's gate copies, a u_queue gate and one leaf
# buffer of u_seq arrived about 26 ps before the mean of the top's TDC flops in this estimate and
# up to 43 ps before it at sign-off, and they set the block's skew (108.3 ps at SS in long, against
# 100). Each leaf whose flops arrive more than LEAF_EARLY ps before that mean, taken once before any
# delay, gets a delay buffer at its input, one a round. The mean itself moves by a fraction of a ps,
# so the pixel inputs' budgets, which count from it, stay where they were.
set leaf_pins [dict create]
foreach pin [get_pins -of_objects [all_registers -clock clk_tdc] -filter "is_clock == 1"] {
  set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
  if {$driver ne "" && ![regexp {^(top_tdc_|trunk_|port_buffer)} [[$driver getInst] getName]]} {
    dict lappend leaf_pins [$driver getInst] [get_full_name $pin]
  }
}
set leaf_mean [mean_arrival [concat {*}[dict values $leaf_pins]]]
set leaf_delays 0
for {set round 0} {$round < 4} {incr round} {
  set added 0
  dict for {leaf pins} $leaf_pins {
    if {$leaf_mean - [mean_arrival $pins] <= $::env(LEAF_EARLY)} {
      continue
    }
    set input [$leaf findITerm [expr {[string match ICG* [[$leaf getMaster] getName]] ? "CLK" : "A"}]]
    lassign [$leaf getLocation] x y
    insert_buffer -buffer_cell $::env(DELAY_BUFFER) -net [[$input getNet] getName] -load_pins [list [pin_name $input]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name leaf_delay_${leaf_delays}
    incr leaf_delays
    incr added
  }
  puts [format "== cts %s: top's TDC flops at %.1f ps, %d early leaves delayed" $level $leaf_mean $added]
  if {$added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Find the lanes' mean internal latency at the slow corner
# The view gives the earliest and latest clock tree paths alone. The top's flops are matched to the
# mean, which the view writer puts beside the view, so that the pixel ports' budgets, measured from
# the top's flops, hold at the lanes' port flops.
set channel [open $::env(LANE_LATENCY_FILE)]
set text [read $channel]
close $channel
if {![regexp -line {^mean ([0-9.]+)$} $text -> lane_latency]} {
  error "no mean latency in $::env(LANE_LATENCY_FILE)"
}
set lane_pins {}
foreach inst [cells_of_master $block hcmp_lane] {
  lappend lane_pins "[plain_name $inst]/clk_tdc_a"
}

# Match the top's flops to the lanes' flops
# The top's tree starts behind its own multiplexer. Delay buffers go in at its root until the top's
# flops arrive within a buffer's delay of the lanes' flops less MATCH_OFFSET. The offset leaves the
# top's flops a little early: the drain link into the top then keeps its hold without buffers at
# the fast corner (512 of its bits took one when matched without it), and the pixel inputs, which
# are measured from the top's flops, gain setup (14 ps left without it).
set top_pins {}
foreach pin [get_pins -of_objects [all_registers -clock clk_tdc] -filter "is_clock == 1"] {
  lappend top_pins [get_full_name $pin]
}
set mux [$block findInst u_clock.u_tdc_mux.u_mux]
set added 0
while {1} {
  set target [expr {[mean_arrival $lane_pins] + $lane_latency - $::env(MATCH_OFFSET)}]
  set top_mean [mean_arrival $top_pins]
  set early [expr {$target - $top_mean}]
  puts [format "== cts %s: lanes' flops at %.1f ps, top's at %.1f ps, %d delay buffers" $level $target $top_mean $added]
  if {$early < $::env(MATCH_TOLERANCE) || $added >= 20} {
    break
  }
  set root [[$mux findITerm Y] getNet]
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [pin_name $iterm]
    }
  }
  lassign [$mux getLocation] x y
  insert_buffer -buffer_cell $::env(DELAY_BUFFER) -net [$root getName] -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name top_delay_$added
  incr added
  detailed_placement
  estimate_parasitics -placement
}
set match [format "lanes' flops at %.1f ps (%.1f ps in the lane), top's at %.1f ps at the slow corner, %d delay buffers" \
  $target $lane_latency $top_mean $added]

# Align the readout and register trees with the TDC tree
# In shift every tree runs on scan_clk, and the port budgets count from the mean arrival over all of
# the top's registers. The clk_rd and hclk trees reached their flops about 290 ps before the TDC
# tree at SS, so 47 to 69 outputs driven from them missed hold against the tester in top run 14.
# Delay buffers go in at each of their multiplexers until their flops arrive within MATCH_TOLERANCE
# of the top's TDC flops. Their own domains time their ports from their own mean, so nothing else
# moves.
set tdc_mean [mean_arrival $top_pins]
foreach {mux clock} {u_clock.u_rd_mux.u_mux clk_rd u_clock.u_hclk_mux.u_mux hclk} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock == 1"] {
    lappend pins [get_full_name $pin]
  }
  set inst [$block findInst $mux]
  set aligned 0
  while {1} {
    set mean [mean_arrival $pins]
    if {$tdc_mean - $mean < $::env(MATCH_TOLERANCE) || $aligned >= 24} {
      break
    }
    set root [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [pin_name $iterm]
      }
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $::env(DELAY_BUFFER) -net [$root getName] -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${clock}_delay_$aligned
    incr aligned
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "== cts %s: %s flops at %.1f ps after %d delay buffers, the TDC flops at %.1f ps" $level $clock $mean $aligned $tdc_mean]
}

# Time the trees
report_clock_skew > $reports/cts_skew.rpt
set before [report_mode short "after the trees"]
write_paths $reports/cts_short_before.rpt

# Repair setup, then hold
# As in the lane, nets of more than 64 sinks are split: in top run 20 the coder's clock gate
# enable (79 sinks) read 333.2 ps at SS once routed, against a limit of 320 ps.
set start [clock seconds]
set_max_fanout 64 [current_design]
repair_design -slew_margin 10 -cap_margin 10

# Split nets whose sinks spread along the strip
# Top run 21 read 330.7 ps at FF on a coder net of 42 sinks spread over 62 um (net9992): its wire
# gave about 105 ps of delay and most of the slew, which the placement estimate put at 156 ps at
# SS against 310.5 ps extracted, so no repair saw it. The next worst nets were of the same kind,
# 50 and 37 sinks over 80 and 67 um (286.1 and 249.9 ps at FF). Splitting every net at 32 sinks
# instead (a scratch run) added buffers across the south strip, and its last global route read
# setup -243.5 ps at SS with 9 pins over the slew limit. Here a signal net of 32 to 64 sinks
# whose sinks span SPREAD_SPAN um or more (width plus height) gives its farther half, by distance
# from the driver, to a new buffer at their centre, which the repairs below then size.
proc split_spread_nets {block min_span} {
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] < 32 || [llength $sinks] > 64 ||
        [string match TIE* [[[$driver getInst] getMaster] getName]] || [sta::is_clock [get_pins [pin_name $driver]]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    if {$span < $min_span} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set ranked {}
    foreach iterm $sinks x $xs y $ys {
      lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] [pin_name $iterm] $x $y]
    }
    set far [lrange [lsort -integer -decreasing -index 0 $ranked] 0 [expr {([llength $ranked] + 1) / 2 - 1}]]
    set cx 0
    set cy 0
    set loads {}
    foreach entry $far {
      lappend loads [lindex $entry 1]
      set cx [expr {$cx + [lindex $entry 2]}]
      set cy [expr {$cy + [lindex $entry 3]}]
    }
    set cx [expr {$cx / [llength $far]}]
    set cy [expr {$cy / [llength $far]}]
    insert_buffer -buffer_cell $::env(SPREAD_BUFFER) -net [$net getName] -load_pins $loads \
      -location [list [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]] -buffer_name spread_$split
    puts [format "== cts %s: %s, %d sinks over %.1f um, gives %d to spread_%d" \
      $::env(LEVEL) [$net getName] [llength $sinks] $span [llength $loads] $split]
    incr split
  }
  return $split
}
set split [split_spread_nets $block $::env(SPREAD_SPAN)]
if {$split} {
  detailed_placement
  estimate_parasitics -placement
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 200
# A hold repair that runs out of buffers leaves its misses for the reports and sign-off to show.
# With the slow corner alone, hold is left to the hold sessions at the fast corner.
if {"fast" in $flow_corners && [catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
  puts "== cts $level: hold repair stopped: $message"
}
puts "== cts $level: repair in [expr {[clock seconds] - $start}] s"

close_tree_stage [list $match $before]

# Top in function

source /opt/signoff/sdc.tcl
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Source clocks
create_clock -name clk_tdc_a -period 1000 [get_ports clk_tdc_a]
create_clock -name clk_tdc_b -period 1600 [get_ports clk_tdc_b]
create_clock -name clk_rd -period 3200 [get_ports clk_rd]
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk_tdc_a]
set_clock_uncertainty -setup 48 [get_clocks clk_tdc_b]
set_clock_uncertainty -setup 96 [get_clocks clk_rd]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks {clk_tdc_a clk_tdc_b clk_rd hclk}]

# Select the source in the top's clock switch
# u_merge takes gclk_a on A and gclk_b on B. Tie the input of the unused source low, so that only
# tdc_source reaches the top's TDC flops and staging memories in this mode.
set merges [get_cells -hierarchical -filter "ref_name =~ OR2*" *u_switch.u_merge]
set idle_input [expr {$tdc_source eq "clk_tdc_a" ? "B" : "A"}]
set_case_analysis 0 [get_pins -of_objects $merges -filter "lib_pin_name == $idle_input"]

# Select the source in the lanes
# A lane's view has arcs against each of its clock pins. Tie the unused source's pin low, so that
# the lanes are timed on tdc_source alone, which is all that their own switches pass in this mode.
set lanes [get_cells -filter "ref_name == hcmp_lane" *]
set idle_source [expr {$tdc_source eq "clk_tdc_a" ? "clk_tdc_b" : "clk_tdc_a"}]
set_case_analysis 0 [get_pins -of_objects $lanes -filter "lib_pin_name == $idle_source"]

# Hold the test controls off
# scan_mode low passes the functional clock through every test multiplexer, and scan_en low keeps
# every scanned flop on its D input. The tester holds scan_in and scan_clk low outside shift, and
# scan_clk must be held here because the lanes' views take it as a clock pin.
set_case_analysis 0 [get_ports {scan_mode scan_en scan_in* scan_clk}]

# TDC clock behind the switch
# Create it on the merge output only once the tree is built, because a clock defined inside the tree
# can stop the tree builder (CTS-0114). It keeps the switch's own flops, which run on the raw
# sources, apart from the top's TDC flops and staging memories.
if {$tree_built} {
  create_generated_clock -name clk_tdc -source [get_ports $tdc_source] -master_clock $tdc_source \
    -divide_by 1 -combinational [get_pins -of_objects $merges -filter "direction == output"]
  set_clock_uncertainty -setup [dict get {clk_tdc_a 30 clk_tdc_b 48} $tdc_source] [get_clocks clk_tdc]
  set_clock_uncertainty -hold 10 [get_clocks clk_tdc]
  set tdc_clock clk_tdc
} else {
  set tdc_clock $tdc_source
}

source [file dirname [info script]]/common.sdc

# Pixel die, north edge
set outside [at_mean_arrival $tdc_clock]
set pixel_inputs [get_ports {pix_valid* pix_bin*}]
set_input_delay {*}$outside -max $pixel_ps $pixel_inputs
# Hold margin of the flow's tree and global route sessions on the pixel inputs
# Their budget counts from the mean clock arrival, which after detailed routing came about 14 ps
# earlier at FF than on the global route: top run 18 held them by 16.8 ps at FF at global route and
# by 1.1 ps in sign-off, and flat timing, which reads the lanes' inputs about 4 ps worse than their
# views, missed by 3.1 ps on 27 of them. The flow's repair sessions of those two stages (STAGE cts
# or groute) therefore take the pixel inputs' earliest arrival 10 ps sooner, so that their hold
# repair leaves that much more. Every other reader (sign-off, the ECO's hold sessions, flat timing,
# the hand-off) reads the budget itself, 0 ps.
set pixel_min_ps [expr {[info exists ::env(STAGE)] && $::env(STAGE) in {cts groute} ? -10 : 0}]
set_input_delay {*}$outside -min $pixel_min_ps $pixel_inputs
set_output_delay {*}$outside -max $pixel_ps [get_ports pix_gate*]
set_output_delay {*}$outside -min 0 [get_ports pix_gate*]

# Readout stream, south edge
set outside [at_mean_arrival clk_rd]
set stream [get_ports {rd_data* rd_valid rd_last}]
set_input_delay {*}$outside -max 1440 [get_ports rd_ready]
set_input_delay {*}$outside -min 0 [get_ports rd_ready]
set_output_delay {*}$outside -max 1440 $stream
set_output_delay {*}$outside -min 0 $stream

# AHB-Lite, south edge
set outside [at_mean_arrival hclk]
set bus_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set bus_outputs [get_ports {hrdata* hreadyout hresp irq}]
set_input_delay {*}$outside -max 2500 $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set_output_delay {*}$outside -max 2500 $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# Crossings
# Each is bounded by the shortest TDC period with the clock latencies left out, and has no hold check.
set crossing_ps 1000

# Settings and status between hclk and the TDC domain, and the output FIFO's pointers, go through
# two-flop synchronizers.
foreach {from to} [list hclk $tdc_clock $tdc_clock hclk clk_rd $tdc_clock $tdc_clock clk_rd] {
  set_max_delay -ignore_clock_latency $crossing_ps -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# Each source's enable in the switch is synchronized into the other source. The switch's reset is
# released on clk_tdc_a and clears the clk_tdc_b side at once.
set_max_delay -ignore_clock_latency $crossing_ps -from [get_clocks clk_tdc_a] -to [get_clocks clk_tdc_b]
set_max_delay -ignore_clock_latency $crossing_ps -from [get_clocks clk_tdc_b] -to [get_clocks clk_tdc_a]
set_false_path -hold -from [get_clocks clk_tdc_a] -to [get_clocks clk_tdc_b]
set_false_path -hold -from [get_clocks clk_tdc_b] -to [get_clocks clk_tdc_a]

# The sequencer's select enters the switch's synchronizers on both sources, and the switch's
# enables come back to the sequencer's synchronizers. Behind the tree the source's own side of the
# switch shares its master with clk_tdc, so its flops are picked by the one clock that reaches them.
if {$tree_built} {
  set switch_flops {}
  foreach pin [all_registers -clock $tdc_source -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[get_property $cell ref_name] ne "hcmp_lane" && $clocks eq [list $tdc_source]} {
      lappend switch_flops $cell
    }
  }
  if {![llength $switch_flops]} {
    error "no flop of the clock switch runs on $tdc_source alone"
  }
  set_max_delay -ignore_clock_latency $crossing_ps -from [get_clocks clk_tdc] -to $switch_flops
  set_max_delay -ignore_clock_latency $crossing_ps -from $switch_flops -to [get_clocks clk_tdc]
  set_false_path -hold -from [get_clocks clk_tdc] -to $switch_flops
  set_false_path -hold -from $switch_flops -to [get_clocks clk_tdc]
  set_max_delay -ignore_clock_latency $crossing_ps -from [get_clocks clk_tdc] -to [get_clocks $idle_source]
  set_max_delay -ignore_clock_latency $crossing_ps -from [get_clocks $idle_source] -to [get_clocks clk_tdc]
  set_false_path -hold -from [get_clocks clk_tdc] -to [get_clocks $idle_source]
  set_false_path -hold -from [get_clocks $idle_source] -to [get_clocks clk_tdc]
}

# The lanes' switches take the same select and report their own enables.
set lane_select [get_pins -of_objects $lanes -filter "lib_pin_name == ctl_sel_b"]
set lane_sources [get_pins -of_objects $lanes -filter "lib_pin_name =~ st_clk_*"]
set_max_delay -ignore_clock_latency $crossing_ps -to $lane_select
set_false_path -hold -to $lane_select
set_max_delay -ignore_clock_latency $crossing_ps -through $lane_sources
set_false_path -hold -through $lane_sources

# Resets
# Each raw reset clears its synchronizers at once, and tdc_rst_n goes on to the lanes.
set_max_delay -ignore_clock_latency $crossing_ps -from [get_ports {tdc_rst_n rd_rst_n hresetn}]

# Scan outputs
# Nothing reads scan_out outside shift, so the last flops of the chains are bounded like
# asynchronous pins. The shift mode gives them their budget.
set_max_delay -ignore_clock_latency $crossing_ps -to [get_ports scan_out*]

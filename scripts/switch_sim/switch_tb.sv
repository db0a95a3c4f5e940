// Clock switch testbench

`timescale 1ns / 1ps

`ifdef TIMED
`define MUX_OUT(block) block.\u_clock$u_switch$u_merge .Y
`define GATE_A_ENA(block) block.\u_clock$u_switch$u_gate_a$u_icg .ENA
`define GATE_B_ENA(block) block.\u_clock$u_switch$u_gate_b$u_icg .ENA
`elsif NETLIST
`define MUX_OUT(block) block.\u_clock.u_switch.u_merge .Y
`define GATE_A_ENA(block) block.\u_clock.u_switch.u_gate_a.u_icg .ENA
`define GATE_B_ENA(block) block.\u_clock.u_switch.u_gate_b.u_icg .ENA
`else
`define MUX_OUT(block) block.u_clock.u_switch.u_merge.Y
`define GATE_A_ENA(block) block.u_clock.u_switch.u_gate_a.u_icg.ENA
`define GATE_B_ENA(block) block.u_clock.u_switch.u_gate_b.u_icg.ENA
`endif

module switch_tb;
  import hcmp_pkg::*;

  localparam realtime HALF_A = 0.5;
  localparam realtime HALF_B = 0.8;
  localparam realtime HALF_RD = 1.6;
  localparam realtime HALF_H = 2.5;
  localparam realtime HALF_SCAN = 5.0;
  localparam realtime RESET_LENGTH = 60.0;
  localparam realtime TIME_LIMIT = 400000.0;

  // Switch plan
  // Every other switch of each direction is requested near an edge of the clock that it turns to,
  // the rest at a random phase. With +stops, the fifth switch of each direction is requested with
  // the source that it turns to stopped low since the line began, for STOP_LENGTH and up to
  // STOP_SPREAD more, and running again before the select changes. +switches=N sets the number of
  // each direction.
  localparam int SWITCHES = 12;
  localparam int EXTRA_SWITCHES = 8;
  localparam realtime NEAR = 0.05;
  localparam realtime NEAR_OFFSET = 0.02;
  localparam int STOP_INDEX = 4;
  localparam realtime STOP_LENGTH = 100.0;
  localparam int STOP_SPREAD = 40;

  // Faults of the negative cases (+fault=NAME); +time_limit=NS ends a run early
  // late: clk_tdc_b stops before the second switch to it and starts LATE_STOP after the select.
  // mixed: lane 7's clock gates are held on clk_tdc_a, and from the first switch to clk_tdc_b
  // the lane reports clk_tdc_b.
  // narrow: lane 3's monitor sees its output with every falling edge NARROW_DELAY late, so that
  // each low phase is shorter by the same amount.
  // With +glitch, clk_tdc_a has a high pulse of GLITCH_WIDTH while the resets are low, which
  // reaches every output and must be judged by no check.
  localparam realtime LATE_STOP = 20.0;
  localparam realtime GLITCH_AT = 30.2;
  localparam realtime GLITCH_WIDTH = 0.15;
  localparam realtime NARROW_DELAY = 0.1;

  // Line settings: a short exposure and a small budget keep each line short
  localparam logic [31:0] EXPOSURE = 32'd40;
  localparam logic [31:0] BUDGET = 32'd96;
  localparam int EVENT_RATE_MASK = 7;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_EXPOSURE = 12'h008;
  localparam logic [11:0] ADDR_BUDGET = 12'h00C;
  localparam logic [11:0] ADDR_SEED = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_LINES = 12'h018;
  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_READY = 2;

  localparam int MUXES = LANES + 1;

  // Ports, every input at rest at time zero
`define HCMP_INPUTS_AT_REST
  `include "hcmp_ports.svh"

  // Run options
  int    switches = SWITCHES;
  bit    stops = 1'b0;
  bit    glitch = 1'b0;
  string fault = "";
  bit    narrow = 1'b0;
  string sdf_file;

  // Stops of the idle source
  realtime stopped_at = -1.0;
  realtime restarted_at = -1.0;
  bit      stop_pending = 1'b0;
  int      stops_done = 0;
  int      stopped_switches = 0;
  int      stop_errors = 0;
  bit      late_done = 1'b0;
  bit      late_held = 1'b0;

  initial begin
    if ($value$plusargs("switches=%d", switches)) ;
    stops = $test$plusargs("stops");
    glitch = $test$plusargs("glitch");
    if ($value$plusargs("fault=%s", fault)) ;
    narrow = fault == "narrow";
    if (narrow) begin
      $display("== switch-sim: fault narrow: lane 3's output judged with its falling edges %0.3f ns late", NARROW_DELAY);
    end
`ifdef TIMED
    // Annotate the layout's delays before anything moves, the top and each lane from its own file
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate({sdf_file, ".top.sdf"}, dut);
      $sdf_annotate({sdf_file, ".u_lane0.sdf"}, dut.u_lane0);
      $sdf_annotate({sdf_file, ".u_lane1.sdf"}, dut.u_lane1);
      $sdf_annotate({sdf_file, ".u_lane2.sdf"}, dut.u_lane2);
      $sdf_annotate({sdf_file, ".u_lane3.sdf"}, dut.u_lane3);
      $sdf_annotate({sdf_file, ".u_lane4.sdf"}, dut.u_lane4);
      $sdf_annotate({sdf_file, ".u_lane5.sdf"}, dut.u_lane5);
      $sdf_annotate({sdf_file, ".u_lane6.sdf"}, dut.u_lane6);
      $sdf_annotate({sdf_file, ".u_lane7.sdf"}, dut.u_lane7);
    end else begin
      $display("== switch-sim: no +sdf= given, the timed bench runs without delays");
    end
`endif
  end

  // Multiplexer monitors
  // Each one watches the OR output of a clock switch against the sequencer's select, so a lane's
  // settling time includes the select's path to its port. Without delays every output edge falls
  // in the time step of its source edge; with the layout's delays each monitor learns how late
  // each source's edges reach its output.
  logic armed = 1'b0;

  // Delay the falling edges of lane 3's output for the narrow fault
  wire  lane3_late_fall;
  wire  lane3_judged;
  assign #(0.0, NARROW_DELAY) lane3_late_fall = `MUX_OUT(dut.u_lane3);
  assign lane3_judged = narrow ? lane3_late_fall : `MUX_OUT(dut.u_lane3);

  switch_monitor #(.NAME("top")) u_top (
    .clk_a (clk_tdc_a), .clk_b (clk_tdc_b), .mux_clk (`MUX_OUT(dut)), .sel_b (dut.sel_b), .armed (armed)
  );
  switch_monitor #(.NAME("u_lane0")) u_lane0 (
    .clk_a (clk_tdc_a), .clk_b (clk_tdc_b), .mux_clk (`MUX_OUT(dut.u_lane0)), .sel_b (dut.sel_b),
    .armed (armed)
  );
  switch_monitor #(.NAME("u_lane1")) u_lane1 (
    .clk_a (clk_tdc_a), .clk_b (clk_tdc_b), .mux_clk (`MUX_OUT(dut.u_lane1)), .sel_b (dut.sel_b),
    .armed (armed)
  );
  switch_monitor #(.NAME("u_lane2")) u_lane2 (
    .clk_a (clk_tdc_a), .clk_b (clk_tdc_b), .mux_clk (`MUX_OUT(dut.u_lane2)), .sel_b (dut.sel_b),
    .armed (armed)
  );
  switch_monitor #(.NAME("u_lane3")) u_lane3 (
    .clk_a (clk_tdc_a), .clk_b (clk_tdc_b), .mux_clk (lane3_judged), .sel_b (dut.sel_b), .armed (armed)
  );
  switch_monitor #(.NAME("u_lane4")) u_lane4 (
    .clk_a (clk_tdc_a), .clk_b (clk_tdc_b), .mux_clk (`MUX_OUT(dut.u_lane4)), .sel_b (dut.sel_b),
    .armed (armed)
  );
  switch_monitor #(.NAME("u_lane5")) u_lane5 (
    .clk_a (clk_tdc_a), .clk_b (clk_tdc_b), .mux_clk (`MUX_OUT(dut.u_lane5)), .sel_b (dut.sel_b),
    .armed (armed)
  );
  switch_monitor #(.NAME("u_lane6")) u_lane6 (
    .clk_a (clk_tdc_a), .clk_b (clk_tdc_b), .mux_clk (`MUX_OUT(dut.u_lane6)), .sel_b (dut.sel_b),
    .armed (armed)
  );
  switch_monitor #(.NAME("u_lane7")) u_lane7 (
    .clk_a (clk_tdc_a), .clk_b (clk_tdc_b), .mux_clk (`MUX_OUT(dut.u_lane7)), .sel_b (dut.sel_b),
    .armed (armed)
  );

  // Source clocks
  // Outside a lock each source runs at its own period, and stretch_a or stretch_b adds a one-time
  // delay to its next low phase. In a lock the idle source is tied to the running one, so that a
  // request launched by the running clock lands just before or after one of its edges. Locked
  // phases are never shorter than the source's own, because only the switches' synchronizers see
  // an idle source.
  realtime last_edge_a = 0.0;
  realtime last_edge_b = 0.0;
  realtime last_rise_a = 0.0;
  realtime last_rise_b = 0.0;
  realtime stretch_a = 0.0;
  realtime stretch_b = 0.0;
  bit      lock_a = 1'b0;
  bit      lock_b = 1'b0;
  bit      hold_a = 1'b0;
  bit      hold_b = 1'b0;
  logic    lock_a_level = 1'b1;
  realtime lock_a_offset = 0.0;
  realtime lock_b_offset = 0.0;

  // Delay from the running source's rising edge at the pin to the select change, [new source]
  // It is 0 without delays and the top's clock tree and clock-to-output with them. Locks place
  // the new source's edge NEAR_OFFSET from the select change once it is known.
  realtime launch_delay [2] = '{0.0, 0.0};

  // Return a time within one period, from 0 on
  function automatic realtime wrap(input realtime value, input realtime period);
    return value - period * $floor(value / period);
  endfunction

  // Return the first time base + k * period at or after earliest
  function automatic realtime next_on_grid(input realtime base, input realtime period, input realtime earliest);
    int steps;
    steps = $ceil((earliest - base) / period - 1.0e-9);
    return base + steps * period;
  endfunction

  initial begin : source_a
    realtime at;
    forever begin
      if (hold_a && !clk_tdc_a) begin
        // Stopped low: rise as soon as released
        wait (!hold_a);
        at = $realtime;
      end else if (lock_a) begin
        // A takes lock_a_level at each clk_tdc_b rise plus the offset, and the other level 0.8 ns later
        at = next_on_grid(last_rise_b + lock_a_offset + (clk_tdc_a == lock_a_level ? HALF_B : 0.0), 2.0 * HALF_B,
                          last_edge_a + HALF_A);
      end else begin
        at = last_edge_a + HALF_A + (clk_tdc_a ? 0.0 : stretch_a);
        if (!clk_tdc_a) begin
          stretch_a = 0.0;
        end
      end
      #(at - $realtime);
      clk_tdc_a = !clk_tdc_a;
      last_edge_a = $realtime;
      if (clk_tdc_a) begin
        last_rise_a = $realtime;
      end
    end
  end

  initial begin : source_b
    realtime at;
    forever begin
      if (hold_b && !clk_tdc_b) begin
        wait (!hold_b);
        at = $realtime;
      end else if (lock_b) begin
        // B toggles at clk_tdc_a rises plus the offset, at most once per 0.8 ns
        at = next_on_grid(last_rise_a + lock_b_offset, 2.0 * HALF_A, last_edge_b + HALF_B);
      end else begin
        at = last_edge_b + HALF_B + (clk_tdc_b ? 0.0 : stretch_b);
        if (!clk_tdc_b) begin
          stretch_b = 0.0;
        end
      end
      #(at - $realtime);
      clk_tdc_b = !clk_tdc_b;
      last_edge_b = $realtime;
      if (clk_tdc_b) begin
        last_rise_b = $realtime;
      end
    end
  end

  initial begin
    #0.37;
    forever #(HALF_RD) clk_rd = !clk_rd;
  end

  initial begin
    #1.13;
    forever #(HALF_H) hclk = !hclk;
  end

  always #(HALF_SCAN) scan_clk = !scan_clk;

  // AHB-Lite master
  // Inputs change and hrdata is taken on the falling edge of hclk, clear of the slave's flops.
  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    @(posedge hclk);
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    data = hrdata;
    @(posedge hclk);
  endtask

  // Pixel die
  // Events come at a low rate on random bins while a pixel's gate is low, driven on the falling
  // edge of the source in use.
  logic running_on_b = 1'b0;

  always @(negedge clk_tdc_a or negedge clk_tdc_b) begin
    if ((running_on_b ? clk_tdc_b : clk_tdc_a) == 1'b0 && armed) begin
      for (int pixel = 0; pixel < NPIX; pixel++) begin
        pix_valid[pixel] = pix_gate[pixel] === 1'b0 && ($random & EVENT_RATE_MASK) == 0;
        pix_bin[8 * pixel +: 8] = $random;
      end
    end
  end

  // Readout
  // Every trailer must be a normal one with the next line number. Words are taken on rising
  // edges, so they are read on the falling edge before.
  int trailers = 0;
  int readout_errors = 0;

  always @(negedge clk_rd) begin
    if (rd_valid === 1'b1 && rd_last === 1'b1) begin
      readout_check : assert (rd_data[31] === 1'b0 && rd_data[27:20] === 8'(trailers)) else begin
        readout_errors++;
        $error("trailer %h, expected a normal trailer of line %0d", rd_data, trailers);
      end
      trailers++;
    end
  end

  // Switch requests
  int      a_to_b = 0;
  int      b_to_a = 0;
  int      switch_count = 0;
  bit      near_seen [2][2];

  always @(dut.sel_b) begin
    if (armed && dut.sel_b !== 1'bx) begin
      switch_count++;
      if (dut.sel_b) begin
        a_to_b++;
      end else begin
        b_to_a++;
      end
      launch_delay[dut.sel_b] = $realtime - (dut.sel_b ? last_rise_a : last_rise_b);
      fork
        measure_request(dut.sel_b, $realtime);
      join_none
    end
  end

  // Find the edge of the new source nearest to a request, and end any lock after it
  task automatic measure_request(input logic to_b, input realtime at);
    realtime before_distance;
    realtime after_distance;
    realtime distance;
    logic    rising;
    logic    level_at_request;
    string   side;

    if (stop_pending) begin
      stop_pending = 1'b0;
      stopped_switches++;
      stopped_source : assert (restarted_at >= 0.0 && restarted_at < at) else begin
        stop_errors++;
        $error("the select came at %0.3f ns with clk_tdc_%s still stopped", at, to_b ? "b" : "a");
      end
      $display("== switch-sim: switch %0d comes %0.3f ns after clk_tdc_%s started again", switch_count,
               at - restarted_at, to_b ? "b" : "a");
    end
    level_at_request = to_b ? clk_tdc_b : clk_tdc_a;
    after_distance = at - (to_b ? last_edge_b : last_edge_a);
    if (to_b) begin
      @(clk_tdc_b);
    end else begin
      @(clk_tdc_a);
    end
    before_distance = $realtime - at;
    if (before_distance <= after_distance) begin
      distance = before_distance;
      rising = !level_at_request;
      side = "before";
    end else begin
      distance = after_distance;
      rising = level_at_request;
      side = "after";
    end
    #(NEAR);
    lock_a = 1'b0;
    lock_b = 1'b0;
    if (distance <= NEAR) begin
      near_seen[to_b][rising] = 1'b1;
    end
    #(16.5);
    $display("== switch-sim: switch %0d, %s at %0.3f ns: request %0.3f ns %s a clk_tdc_%s %s, on the new source after %0.3f ns",
             switch_count, to_b ? "A to B" : "B to A", at, distance, side, to_b ? "b" : "a",
             rising ? "rise" : "fall", slowest_switch());
  endtask

  // Return the slowest multiplexer's time to its first new edge, or -1 if one has none
  function automatic realtime slowest_switch();
    realtime times [MUXES];
    realtime slowest;
    times = '{u_top.settle_time(), u_lane0.settle_time(), u_lane1.settle_time(), u_lane2.settle_time(),
              u_lane3.settle_time(), u_lane4.settle_time(), u_lane5.settle_time(), u_lane6.settle_time(),
              u_lane7.settle_time()};
    slowest = 0.0;
    foreach (times[index]) begin
      if (times[index] < 0.0) begin
        return -1.0;
      end
      slowest = times[index] > slowest ? times[index] : slowest;
    end
    return slowest;
  endfunction

  function automatic realtime longest_settle_now();
    realtime longest;
    longest = u_top.longest_settle;
    longest = u_lane0.longest_settle > longest ? u_lane0.longest_settle : longest;
    longest = u_lane1.longest_settle > longest ? u_lane1.longest_settle : longest;
    longest = u_lane2.longest_settle > longest ? u_lane2.longest_settle : longest;
    longest = u_lane3.longest_settle > longest ? u_lane3.longest_settle : longest;
    longest = u_lane4.longest_settle > longest ? u_lane4.longest_settle : longest;
    longest = u_lane5.longest_settle > longest ? u_lane5.longest_settle : longest;
    longest = u_lane6.longest_settle > longest ? u_lane6.longest_settle : longest;
    longest = u_lane7.longest_settle > longest ? u_lane7.longest_settle : longest;
    return longest;
  endfunction

  // One source at every line start
  // The gates fall together at the start of a line's window, and every multiplexer must have
  // followed the selected source for the monitors' whole window by then.
  int lines = 0;
  int source_checks = 0;
  int source_errors = 0;

  always @(negedge pix_gate[0]) begin
    if (armed) begin
      lines++;
      source_checks++;
      one_source : assert (u_top.follows(dut.sel_b) && u_lane0.follows(dut.sel_b) && u_lane1.follows(dut.sel_b)
                           && u_lane2.follows(dut.sel_b) && u_lane3.follows(dut.sel_b)
                           && u_lane4.follows(dut.sel_b) && u_lane5.follows(dut.sel_b)
                           && u_lane6.follows(dut.sel_b) && u_lane7.follows(dut.sel_b)) else begin
        source_errors++;
        $error("line %0d starts with the multiplexers not all on clk_tdc_%s", lines, dut.sel_b ? "b" : "a");
      end
    end
  end

  // Set up the idle source for the next request
  // kind 0 is a random phase, 1 a request just before an edge and 2 just after one, 3 a random
  // phase after a stop of the idle source. Toward A, want_rise picks the edge; toward B the edge
  // falls as the line's length decides.

  task automatic prepare_switch(input logic to_b, input int kind, input bit want_rise);
    if (fault == "late" && to_b && a_to_b == 1 && !late_done) begin
      late_done = 1'b1;
      late_held = 1'b1;
      hold_b = 1'b1;
    end else if (kind == 3) begin
      stop_pending = 1'b1;
      restarted_at = -1.0;
      stop_idle(to_b);
    end else if (kind == 0) begin
      if (to_b) begin
        stretch_b = ($urandom % 1600) / 1000.0;
      end else begin
        stretch_a = ($urandom % 1000) / 1000.0;
      end
    end else if (to_b) begin
      lock_b_offset = wrap(launch_delay[1] + (kind == 1 ? NEAR_OFFSET : -NEAR_OFFSET), 2.0 * HALF_A);
      lock_b = 1'b1;
    end else begin
      lock_a_offset = wrap(launch_delay[0] + (kind == 1 ? NEAR_OFFSET : -NEAR_OFFSET), 2.0 * HALF_B);
      lock_a_level = want_rise;
      lock_a = 1'b1;
    end
  endtask

  // Fault late: start clk_tdc_b again LATE_STOP after the select changes
  always @(posedge dut.sel_b) begin
    if (late_held) begin
      late_held = 1'b0;
      $display("== switch-sim: fault late: clk_tdc_b stopped until %0.1f ns after the select", LATE_STOP);
      #(LATE_STOP);
      hold_b = 1'b0;
    end
  end

  function automatic void hold_source(input logic which_b, input bit value);
    if (which_b) begin
      hold_b = value;
    end else begin
      hold_a = value;
    end
  endfunction

  // Stop the idle source now, and start it again before the select changes
  task automatic stop_idle(input logic which_b);
    hold_source(which_b, 1'b1);
    stopped_at = $realtime;
    fork
      begin
        #(STOP_LENGTH + ($urandom % STOP_SPREAD));
        hold_source(which_b, 1'b0);
        restarted_at = $realtime;
        stops_done++;
        $display("== switch-sim: clk_tdc_%s stopped low from %0.3f ns to %0.3f ns", which_b ? "b" : "a",
                 stopped_at, restarted_at);
      end
    join_none
  endtask

  // Plan
  logic [31:0] data;
  int          planned = 0;
  int          extra = 0;
  int          toward_a = 0;
  int          toward_b = 0;
  logic        range = 1'b0;

  function automatic bit coverage_done();
    return near_seen[0][0] && near_seen[0][1] && near_seen[1][0] && near_seen[1][1];
  endfunction

  task automatic request_next();
    int kind;
    int index;
    range = !range;
    index = range ? toward_b : toward_a;
    kind = index % 2 == 0 ? (stops && index == STOP_INDEX ? 3 : 0) : 1 + (index / 2) % 2;
    prepare_switch(range, kind, (index / 4) % 2 == 0);
    if (range) begin
      toward_b++;
    end else begin
      toward_a++;
    end
    bus_write(ADDR_CTRL, {30'd0, range, 1'b1});
  endtask

  // Fault mixed
  // The gates' enables are forced, so that the fault stays inside the lane whatever the netlist
  // has between the top's select and the lane's port.
  initial begin
    #0;
    if (fault == "mixed") begin
      $display("== switch-sim: fault mixed: lane 7 stays on clk_tdc_a and reports clk_tdc_b");
      force `GATE_A_ENA(dut.u_lane7) = 1'b1;
      force `GATE_B_ENA(dut.u_lane7) = 1'b0;
      @(posedge dut.sel_b);
      force dut.u_lane7.st_clk_a = 1'b0;
      force dut.u_lane7.st_clk_b = 1'b1;
    end
  end

  // End the mixed case after its first line, which can't drain with lane 7 on the other clock
  always @(source_errors) begin
    if (fault == "mixed") begin
      #100.0;
      report(1'b1);
      $finish(0);
    end
  end

  // Glitch on clk_tdc_a in reset
  // It falls in a low phase of the source, which rises again on its own time.
  initial begin
    #(GLITCH_AT);
    if (glitch) begin
      clk_tdc_a = 1'b1;
      #(GLITCH_WIDTH);
      clk_tdc_a = 1'b0;
    end
  end

  // Progress of long runs
  initial begin
    forever begin
      #2000.0;
      $display("== switch-sim: %0.0f ns simulated, %0d switches", $realtime, switch_count);
    end
  end

  initial begin
    $display("== switch-sim: resets low for %0.0f ns with every clock running", RESET_LENGTH);
    #0;
    if (u_top.budget_given) begin
      $display("== switch-sim: phases held to %0.3f ns, %0.3f ns less the duty-cycle distortion budget of %0.3f ns",
               u_top.allowed, u_top.MIN_PULSE, u_top.budget);
    end else begin
      $display("== switch-sim: no +dcd_budget_ps= given, so the pulse width check will fail");
    end
    #(RESET_LENGTH);
    @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    #7.3;
    rd_rst_n = 1'b1;
    #5.1;
    tdc_rst_n = 1'b1;
    armed = 1'b1;

    // Wait for the banks to clear and the settings to arrive
    do begin
      bus_read(ADDR_STATUS, data);
    end while (data[STATUS_READY] !== 1'b1 && $realtime < 5000.0);
    $display("== switch-sim: ready at %0.1f ns", $realtime);

    bus_write(ADDR_EXPOSURE, EXPOSURE);
    bus_write(ADDR_BUDGET, BUDGET);
    bus_write(ADDR_SEED, 32'h5EED_0001);

    // Run lines, switching the range at the start of each one
    request_next();
    forever begin
      @(negedge pix_gate[0]);
      running_on_b = dut.sel_b;
      if (dut.sel_b !== range) begin
        continue;
      end
      planned++;
      if (planned < 2 * switches || (!coverage_done() && extra < EXTRA_SWITCHES && switches >= SWITCHES)) begin
        if (planned >= 2 * switches) begin
          extra++;
        end
        request_next();
      end else begin
        break;
      end
    end

    // Let the last line finish
    bus_write(ADDR_CTRL, {30'd0, range, 1'b0});
    do begin
      #500.0;
      bus_read(ADDR_STATUS, data);
    end while (data[STATUS_RUNNING] !== 1'b0 && $realtime < TIME_LIMIT);
    #200.0;
    report(1'b1);
    $finish(0);
  end

  initial begin
    realtime limit;
    limit = TIME_LIMIT;
    if ($value$plusargs("time_limit=%f", limit)) ;
    #(limit);
    $display("== switch-sim: no end after %0.0f ns", limit);
    report(1'b0);
    $finish(0);
  end

  // Sum the monitors
  int passed = 0;
  int failed = 0;

  task automatic tally(input string name, input bit ok, input string detail);
    $display("== switch-sim: %-24s %s  %s", name, ok ? "passed" : "FAILED", detail);
    if (ok) begin
      passed++;
    end else begin
      failed++;
    end
  endtask

`define ALL_MONITORS(item) (u_top.item + u_lane0.item + u_lane1.item + u_lane2.item + u_lane3.item \
  + u_lane4.item + u_lane5.item + u_lane6.item + u_lane7.item)
`define EVERY_MONITOR(test) (u_top.test && u_lane0.test && u_lane1.test && u_lane2.test && u_lane3.test \
  && u_lane4.test && u_lane5.test && u_lane6.test && u_lane7.test)

  task automatic report(input bit finished);
    int      pulse_checks;
    int      pulse_errors;
    int      settle_checks;
    int      settle_errors;
    int      late_errors;
    int      edge_errors;
    int      level_errors;
    realtime shortest;
    string   shortest_name;
    realtime shortests [MUXES];
    string   names [MUXES];

    pulse_checks = `ALL_MONITORS(pulse_checks);
    pulse_errors = `ALL_MONITORS(pulse_errors);
    settle_checks = `ALL_MONITORS(settle_checks);
    settle_errors = `ALL_MONITORS(settle_errors);
    late_errors = `ALL_MONITORS(late_errors);
    edge_errors = `ALL_MONITORS(edge_errors);
    level_errors = `ALL_MONITORS(level_errors);
    shortests = '{u_top.shortest_pulse, u_lane0.shortest_pulse, u_lane1.shortest_pulse, u_lane2.shortest_pulse,
                  u_lane3.shortest_pulse, u_lane4.shortest_pulse, u_lane5.shortest_pulse, u_lane6.shortest_pulse,
                  u_lane7.shortest_pulse};
    names = '{"top", "u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_lane4", "u_lane5", "u_lane6", "u_lane7"};
    shortest = shortests[0];
    shortest_name = names[0];
    foreach (shortests[index]) begin
      if (shortests[index] < shortest) begin
        shortest = shortests[index];
        shortest_name = names[index];
      end
    end

    $display("== switch-sim: per multiplexer");
    $display("== switch-sim:   %s", u_top.figures());
    $display("== switch-sim:   %s", u_lane0.figures());
    $display("== switch-sim:   %s", u_lane1.figures());
    $display("== switch-sim:   %s", u_lane2.figures());
    $display("== switch-sim:   %s", u_lane3.figures());
    $display("== switch-sim:   %s", u_lane4.figures());
    $display("== switch-sim:   %s", u_lane5.figures());
    $display("== switch-sim:   %s", u_lane6.figures());
    $display("== switch-sim:   %s", u_lane7.figures());
    bus_read(ADDR_LINES, data);
    if (`EVERY_MONITOR(budget_given)) begin
      tally("pulse width", pulse_checks > 0 && pulse_errors == 0,
            $sformatf("%0d phases, %0d under %0.3f ns, shortest %0.3f ns (%s) against %0.3f ns, %0.3f ns short of it",
                      pulse_checks, pulse_errors, u_top.allowed, shortest, shortest_name, u_top.MIN_PULSE,
                      u_top.MIN_PULSE - shortest));
    end else begin
      tally("pulse width", 1'b0, $sformatf("no +dcd_budget_ps= given, %0d phases, shortest %0.3f ns (%s)", pulse_checks,
                                            shortest, shortest_name));
    end
    tally("settling", settle_checks > 0 && settle_errors == 0,
          $sformatf("%0d samples, %0d wrong (%0d late, %0d edges, %0d levels), longest %0.3f ns", settle_checks,
                    settle_errors, late_errors, edge_errors, level_errors, longest_settle_now()));
    tally("one source at line start", source_checks > 0 && source_errors == 0,
          $sformatf("%0d lines, %0d mixed", source_checks, source_errors));
    tally("switch count", a_to_b >= switches && b_to_a >= switches,
          $sformatf("%0d A to B, %0d B to A", a_to_b, b_to_a));
    tally("requests near edges", coverage_done(),
          $sformatf("A rise %0d, A fall %0d, B rise %0d, B fall %0d", near_seen[0][1], near_seen[0][0],
                    near_seen[1][1], near_seen[1][0]));
    if (stops) begin
      tally("stopped source", stopped_switches >= 2 && stop_errors == 0,
            $sformatf("%0d switches after a stop of the new source, %0d with it still stopped", stopped_switches,
                      stop_errors));
    end
    if (glitch) begin
      tally("reset glitch", `EVERY_MONITOR(shortest_in_reset < GLITCH_WIDTH + 0.1) && pulse_errors == 0,
            $sformatf("%0d phases before reset release, shortest %0.3f ns, none judged",
                      `ALL_MONITORS(phases_in_reset), u_lane0.shortest_in_reset));
    end
    tally("readout", trailers > 0 && readout_errors == 0 && data[15:0] == 16'(trailers),
          $sformatf("%0d trailers, %0d wrong, LINES %0d", trailers, readout_errors, data[15:0]));
    if (!finished) begin
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
  endtask

endmodule

// Pixel die model

`timescale 1ns / 1ps

module pixel_die
  import hcmp_pkg::*;
  import hcmp_tb_pkg::*;
(
  input  logic                clk_tdc_a,
  input  logic                clk_tdc_b,
  input  logic                tdc_rst_n,
  input  logic [NPIX-1:0]     pix_gate,
  output logic [NPIX-1:0]     pix_valid,
  output logic [8*NPIX-1:0]   pix_bin,
  input  die_line_t           next_line,
  input  logic [31:0]         die_seed,
  input  int                  reseeds,
  input  logic                junk,
  input  logic                defy_gate,
  input  int                  half_a_ps,
  output int                  starts,
  output int                  errors
);

  // Pixel state
  logic [31:0] state [NPIX];
  logic [2:0]  history [NPIX];
  logic [31:0] junk_state;
  int          seen_reseeds;

  // Line in progress
  die_line_t current;
  bit        in_line;
  bit        armed;
  bit        on_b;
  int        cycle;
  int        slot;
  int        peak_count [NPIX];
  realtime   reset_time;

  // Gates at the last edge of the clock in use
  logic [NPIX-1:0] gate_sample;
  bit              gate_sampled;

  // Per-line records, read by the top
  int      tally [SLOTS][NPIX][256];
  int      slot_peak [SLOTS][NPIX];
  int      slot_reach [SLOTS][NPIX];
  int      slot_line [SLOTS];
  bit      slot_aborted [SLOTS];
  int      slot_events [SLOTS];
  realtime slot_start [SLOTS];
  realtime slot_close [SLOTS];
  longint  window_events;
  longint  window_cycles;
  int      reported;

  task automatic fail(input string message);
    errors++;
    if (reported < 20) $display("BENCH FAIL: [%0.3f ns] die: %s", $realtime, message);
    reported++;
  endtask

  task automatic load_states();
    for (int k = 0; k < NPIX; k++) begin
      state[k] = die_seed ^ 32'((k + 1) * 32'h9E3779B9);
      if (state[k] == 0) state[k] = 1;
    end
  endtask

  always @(negedge tdc_rst_n) reset_time = $realtime;

  // Open a window at G
  task automatic open_line();
    current = next_line;
    slot = starts % SLOTS;
    slot_line[slot] = starts;
    slot_aborted[slot] = 0;
    slot_events[slot] = 0;
    slot_start[slot] = $realtime;
    slot_close[slot] = 0;
    for (int k = 0; k < NPIX; k++) begin
      peak_count[k] = 0;
      slot_peak[slot][k] = 0;
      slot_reach[slot][k] = -1;
      for (int b = 0; b < 256; b++) tally[slot][k][b] = 0;
    end
    in_line = 1;
    cycle = 0;
    starts++;
  endtask

  // Judge the gates and follow the window
  task automatic follow_gates();
    realtime half;
    bit reset_acted;
    int late;

    half = on_b ? 0.8 : half_a_ps / 1000.0;
    reset_acted = !tdc_rst_n && ($realtime - reset_time > half) && (reset_time > 0 || $realtime > 40.0);

    // Advance the line
    if (in_line) begin
      cycle++;
      if (cycle == current.exposure) begin
        slot_close[slot] = $realtime;
        window_cycles += longint'(current.exposure) * NPIX;
      end
      if (cycle >= current.exposure + 2) in_line = 0;
    end

    // Abort on a TDC reset
    if (!tdc_rst_n && in_line) begin
      if (cycle < current.exposure) window_events -= slot_events[slot];
      slot_aborted[slot] = 1;
      in_line = 0;
    end

    if (!tdc_rst_n) begin
      if (reset_acted && pix_gate !== '1)
        fail($sformatf("gates %h low during tdc_rst_n", ~pix_gate));
    end else if (in_line && cycle < current.exposure) begin
      late = 0;
      for (int k = 0; k < NPIX; k++)
        if (pix_gate[k] !== 1'b0 && peak_count[k] < int'(current.threshold)) late++;
      if (late > 0)
        fail($sformatf("%0d gates high in window cycle %0d with no count at the rescan threshold", late, cycle));
    end else if (in_line) begin
      if (pix_gate !== '1) fail($sformatf("gates %h low in cycle %0d after a window of %0d", ~pix_gate, cycle, current.exposure));
    end else if (pix_gate === '1) begin
      armed = 1;
    end else if (armed) begin
      // Open a window only after all gates were high
      if (pix_gate !== '0) fail($sformatf("gates %h fell apart", ~pix_gate));
      armed = 0;
      open_line();
    end
  endtask

  // Sample the gates just after an edge
  // Every gate flop runs on the rising edge of the TDC clock in use, so a change seen after
  // a falling edge means that a lane runs on the other edge, half a cycle off the rest.
  task automatic judge_gate_edge(input bit rising, input bit long_range);
    logic [NPIX-1:0] gates;
    gates = pix_gate;
    if (tdc_rst_n !== 1'b1 || ^gates === 1'bx) begin
      gate_sampled = 0;
      return;
    end
    if (gate_sampled && !rising && gates !== gate_sample)
      fail($sformatf("gates %h changed at a falling edge of %s", gates ^ gate_sample,
                     long_range ? "clk_tdc_b" : "clk_tdc_a"));
    else if (gate_sampled && !in_line && gate_sample === '1 && gates !== '1 && gates !== '0)
      fail($sformatf("gates %h fell at a rising edge of %s without the others", ~gates,
                     long_range ? "clk_tdc_b" : "clk_tdc_a"));
    gate_sample = gates;
    gate_sampled = 1;
  endtask

  initial begin
    bit use_b;
    bit rising;
    gate_sampled = 0;
    forever begin
      use_b = on_b;
      if (use_b) @(clk_tdc_b);
      else @(clk_tdc_a);
      rising = use_b ? clk_tdc_b : clk_tdc_a;
      #0.05;
      judge_gate_edge(rising, use_b);
    end
  end

  // Drive this cycle's events
  task automatic drive_events();
    logic [31:0] a;
    logic [31:0] b;
    logic [7:0]  peak;
    logic [7:0]  bin;
    bit          valid;

    for (int k = 0; k < NPIX; k++) begin
      history[k] = {history[k][1:0], pix_gate[k]};
      junk_state = xorshift32(junk_state);
      valid = 0;
      bin = junk ? junk_state[15:8] : 8'h00;
      if (in_line && (history[k] != 3'b111 || ((defy_gate || current.defy[k / PIXELS]) && cycle < current.exposure))) begin
        a = xorshift32(state[k]);
        b = xorshift32(a);
        state[k] = b;
        if ({15'b0, a[15:0]} < current.rate >> (k & int'(current.rate_mask))) begin
          valid = 1;
          peak = current.peak + 8'(k * current.step);
          if ({1'b0, a[23:16]} < current.share) bin = peak + (b[7:0] & current.mask);
          else bin = b[15:8];
          if (cycle < current.exposure) begin
            tally[slot][k][bin]++;
            if (tally[slot][k][bin] > peak_count[k]) peak_count[k] = tally[slot][k][bin];
            slot_peak[slot][k] = peak_count[k];
            if (slot_reach[slot][k] < 0 && peak_count[k] >= int'(current.threshold)) slot_reach[slot][k] = cycle;
            slot_events[slot]++;
            window_events++;
          end
        end
      end else if (junk && !in_line) begin
        valid = junk_state[0] & junk_state[1];
      end
      pix_valid[k] = valid;
      pix_bin[8*k +: 8] = bin;
    end
  endtask

  initial begin
    pix_valid = '0;
    pix_bin = '0;
    starts = 0;
    errors = 0;
    reported = 0;
    in_line = 0;
    armed = 0;
    on_b = 0;
    seen_reseeds = 0;
    junk_state = 32'h2545F491;
    reset_time = 0;
    window_events = 0;
    window_cycles = 0;
    for (int k = 0; k < NPIX; k++) begin
      history[k] = 3'b111;
      state[k] = 1;
    end
    for (int s = 0; s < SLOTS; s++) slot_line[s] = -1;

    forever begin
      // Follow the window's clock, else the next line's, so that G is seen on the edge that opens it
      on_b = in_line ? current.long_range : next_line.long_range;
      if (on_b) @(negedge clk_tdc_b);
      else @(negedge clk_tdc_a);

      if (reseeds != seen_reseeds) begin
        load_states();
        seen_reseeds = reseeds;
      end
      follow_gates();
      drive_events();
    end
  end

endmodule

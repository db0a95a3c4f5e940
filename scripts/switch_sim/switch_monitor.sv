// Clock multiplexer monitor

`timescale 1ns / 1ps

module switch_monitor #(
  parameter string NAME = "mux"
) (
  input  logic clk_a,
  input  logic clk_b,
  input  logic mux_clk,
  input  logic sel_b,
  input  logic armed
);

  // The specification's limits, and the time that counts as following a source
  localparam realtime MIN_PULSE = 0.5;
  localparam realtime SETTLE = 12.8;
  localparam realtime FOLLOW = 3.2;

  // Every phase is held to MIN_PULSE less the duty-cycle distortion budget, given in ps by
  // +dcd_budget_ps=N. Without it no allowance is known and the pulse width check fails.
  realtime budget = 0.0;
  bit      budget_given = 1'b0;
  realtime allowed = MIN_PULSE;

  initial begin
    real budget_ps;
    if ($value$plusargs("dcd_budget_ps=%f", budget_ps)) begin
      budget_given = 1'b1;
      budget = budget_ps / 1000.0;
      allowed = MIN_PULSE - budget;
    end
  end

  // An output edge comes from a source when its delay after that source's last edge of the same
  // direction is the source's latency to this output, to within TOLERANCE. Each latency is
  // learned from the first output edge of its direction once the output has had SETTLE to take
  // the source: 0 in the untimed simulation, the path through the layout's delays in the timed
  // one. A path does not change its delay, so an edge from the other source or from a glitch
  // stands out.
  localparam realtime TOLERANCE = 0.003;
  localparam int      PENDING = 64;

  // Print only the first few failures of each kind
  localparam int REPORT_LIMIT = 4;

  // Sample each source a quarter of its own period after its edges reach the output, clear of
  // every edge of it
  localparam realtime QUARTER_A = 0.25;
  localparam realtime QUARTER_B = 0.4;

  realtime armed_at = -1.0;
  realtime last_edge = -1.0;
  realtime switch_at = -1.0;
  bit      switching = 1'b0;
  realtime first_new_edge = -1.0;
  realtime follow_a_since = 0.0;
  realtime follow_b_since = 0.0;
  realtime longest_settle = 0.0;
  realtime shortest_pulse = 1.0e9;
  logic    target = 1'b0;

  // Last edge of each source by direction, [source][level], and the learned latencies
  realtime source_edge [2][2] = '{'{-1.0, -1.0}, '{-1.0, -1.0}};
  realtime latency [2][2] = '{'{-1.0, -1.0}, '{-1.0, -1.0}};

  // Rising output edges since the switch, kept until the new source's latency is known
  realtime pending_at [PENDING];
  realtime pending_delay [PENDING];
  int      pending_count = 0;

  int      pulse_checks = 0;
  int      pulse_errors = 0;
  int      settle_checks = 0;
  int      settle_errors = 0;
  int      late_errors = 0;
  int      edge_errors = 0;
  int      level_errors = 0;

  // Phases seen before reset release, never judged
  int      phases_in_reset = 0;
  realtime shortest_in_reset = 1.0e9;

  // Start the history at reset release, on clk_tdc_a
  // No check looks back past armed_at, so none can fire on history from before the reset. This is
  // the hazard that the comparison of SVA assertion rules lists under the $past() initialization
  // hazard: a check that reads history from before its first sample judges values that never were.
  always @(posedge armed) begin
    armed_at = $realtime;
    switch_at = $realtime;
    switching = 1'b0;
    first_new_edge = -1.0;
    pending_count = 0;
    target = 1'b0;
    follow_a_since = $realtime;
    follow_b_since = $realtime;
  end

  // Start a switch when the select changes
  always @(sel_b) begin
    if (armed_at >= 0.0) begin
      switch_at = $realtime;
      switching = 1'b1;
      target = sel_b;
      first_new_edge = -1.0;
      pending_count = 0;
    end
  end

  always @(clk_a) begin
    source_edge[0][clk_a === 1'b1] = $realtime;
  end

  always @(clk_b) begin
    source_edge[1][clk_b === 1'b1] = $realtime;
  end

  function automatic bit settled_by_now();
    return switch_at >= 0.0 && $realtime >= switch_at + SETTLE;
  endfunction

  // Delay of this output edge after the last edge of a source in the same direction
  function automatic realtime delay_after(input logic from_b, input logic level);
    return source_edge[from_b][level] < 0.0 ? -1.0 : $realtime - source_edge[from_b][level];
  endfunction

  function automatic bit came_from(input logic from_b, input logic level, input realtime delay);
    return latency[from_b][level] >= 0.0 && delay >= 0.0
           && delay >= latency[from_b][level] - TOLERANCE && delay <= latency[from_b][level] + TOLERANCE;
  endfunction

  // Judge one phase of the output, given the time and direction of the edge that ended it
  function automatic void judge_phase(input realtime phase, input realtime ended, input logic ended_rising);
    pulse_checks++;
    if (phase < shortest_pulse) begin
      shortest_pulse = phase;
    end
    pulse_width : assert (phase >= allowed - 1.0e-6) else begin
      pulse_errors++;
      if (pulse_errors <= REPORT_LIMIT) begin
        $error("%s: %s phase of %0.3f ns ending at %0.3f ns, under the %0.3f ns allowed", NAME,
               ended_rising ? "low" : "high", phase, ended, allowed);
      end
    end
  endfunction

  function automatic void note_settled(input realtime at);
    first_new_edge = at;
    if (switching && first_new_edge - switch_at > longest_settle) begin
      longest_settle = first_new_edge - switch_at;
    end
  endfunction

  // Check each output edge
  // A phase counts only when its first edge came after reset release. Once settled, every edge
  // must come from the selected source.
  always @(mux_clk) begin
    logic    level;
    realtime delay_a;
    realtime delay_b;
    realtime delay_target;
    level = mux_clk === 1'b1;

    if (armed_at < 0.0 && last_edge >= 0.0) begin
      phases_in_reset++;
      shortest_in_reset = $realtime - last_edge < shortest_in_reset ? $realtime - last_edge : shortest_in_reset;
    end else if (armed_at >= 0.0 && last_edge >= armed_at) begin
      judge_phase($realtime - last_edge, $realtime, level);
    end
    last_edge = $realtime;

    delay_a = delay_after(1'b0, level);
    delay_b = delay_after(1'b1, level);
    delay_target = target ? delay_b : delay_a;

    // Learn the selected source's latency once the output has had its time to take it
    if (armed_at >= 0.0 && settled_by_now() && latency[target][level] < 0.0 && delay_target >= 0.0) begin
      latency[target][level] = delay_target;
    end

    if (!came_from(1'b0, level, delay_a)) begin
      follow_a_since = $realtime;
    end
    if (!came_from(1'b1, level, delay_b)) begin
      follow_b_since = $realtime;
    end

    if (settled_by_now()) begin
      settle_checks++;
      settled_edge : assert (came_from(target, level, delay_target)) else begin
        settle_errors++;
        edge_errors++;
        if (settle_errors <= REPORT_LIMIT) begin
          $error("%s: output edge at %0.3f ns not from clk_tdc_%s, %0.3f ns after the switch", NAME,
                 $realtime, target ? "b" : "a", $realtime - switch_at);
        end
      end
    end

    // Find the first rising edge from the new source
    if (switch_at >= 0.0 && first_new_edge < 0.0 && level) begin
      if (latency[target][1] >= 0.0) begin
        resolve_pending();
        if (first_new_edge < 0.0 && came_from(target, 1'b1, delay_target)) begin
          note_settled($realtime);
        end
      end else if (pending_count < PENDING) begin
        pending_at[pending_count] = $realtime;
        pending_delay[pending_count] = delay_target;
        pending_count++;
      end
    end
  end

  // Judge the rising edges kept since the switch, now that the new source's latency is known
  function automatic void resolve_pending();
    for (int index = 0; index < pending_count && first_new_edge < 0.0; index++) begin
      if (came_from(target, 1'b1, pending_delay[index])) begin
        note_settled(pending_at[index]);
      end
    end
    pending_count = 0;
  endfunction

  // Check the output inside each phase of a source, once its latency is known
  always @(clk_a) begin
    fork
      sample_later(1'b0, clk_a, QUARTER_A);
    join_none
  end

  always @(clk_b) begin
    fork
      sample_later(1'b1, clk_b, QUARTER_B);
    join_none
  end

  task automatic sample_later(input logic from_b, input logic source, input realtime quarter);
    realtime delay;
    delay = latency[from_b][source === 1'b1];
    if (delay >= 0.0) begin
      #(delay + quarter);
      sample(from_b, source);
    end
  endtask

  task automatic sample(input logic from_b, input logic source);
    if (mux_clk !== source) begin
      if (from_b) begin
        follow_b_since = $realtime;
      end else begin
        follow_a_since = $realtime;
      end
    end
    if (target == from_b && settled_by_now()) begin
      settle_checks++;
      settled_level : assert (mux_clk === source) else begin
        settle_errors++;
        level_errors++;
        if (settle_errors <= REPORT_LIMIT) begin
          $error("%s: output %b but clk_tdc_%s is %b at %0.3f ns, %0.3f ns after the switch", NAME,
                 mux_clk, from_b ? "b" : "a", source, $realtime, $realtime - switch_at);
        end
      end
    end
  endtask

  // Judge each switch once its time is up: the new source must have arrived within SETTLE
  // The judgement waits two periods of the slower clock more, for the output's first edges after
  // SETTLE to give the new source's latency where it was not known yet.
  always @(sel_b) begin
    if (armed_at >= 0.0) begin
      fork
        judge_switch($realtime);
      join_none
    end
  end

  task automatic judge_switch(input realtime started);
    #(SETTLE + FOLLOW);
    if (started == switch_at) begin
      if (first_new_edge < 0.0 && latency[target][1] >= 0.0) begin
        resolve_pending();
      end
      settle_checks++;
      settled_in_time : assert (first_new_edge >= 0.0 && first_new_edge - switch_at <= SETTLE) else begin
        settle_errors++;
        late_errors++;
        if (settle_errors <= REPORT_LIMIT) begin
          $error("%s: no clk_tdc_%s edge within %0.1f ns of the switch at %0.3f ns", NAME, target ? "b" : "a",
                 SETTLE, switch_at);
        end
      end
    end
  endtask

  // Return the time from the last switch to the first edge of its source, or -1 before that edge
  function automatic realtime settle_time();
    return first_new_edge < 0.0 ? -1.0 : first_new_edge - switch_at;
  endfunction

  // Tell whether the output has followed one source for the last FOLLOW ns since reset release
  function automatic bit follows(input logic from_b);
    realtime since;
    since = from_b ? follow_b_since : follow_a_since;
    return armed_at >= 0.0 && since >= armed_at && $realtime - since >= FOLLOW;
  endfunction

  // One line of this multiplexer's figures
  function automatic string figures();
    return $sformatf("%-8s shortest phase %0.3f ns against %0.3f ns, %0.3f ns short of it, allowed %0.3f ns, %0d short; longest settling %0.3f ns, latency A %0.3f/%0.3f ns, B %0.3f/%0.3f ns (rise/fall)",
                     NAME, shortest_pulse, MIN_PULSE, MIN_PULSE - shortest_pulse, allowed, pulse_errors, longest_settle,
                     latency[0][1], latency[0][0], latency[1][1], latency[1][0]);
  endfunction

endmodule

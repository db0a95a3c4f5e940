// Line sequencer

module line_seq
  import hcmp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 image_valid,
  input  logic                 image_enable,
  input  logic                 image_range,
  input  logic [19:0]          image_exposure,
  input  logic [17:0]          image_budget,
  input  logic [31:0]          image_seed,
  input  logic                 image_pass,
  input  logic [2:0]           image_depth,

  input  logic [LANES-1:0]     lane_clk_a,
  input  logic [LANES-1:0]     lane_clk_b,
  input  logic                 top_clk_a,
  input  logic                 top_clk_b,
  output logic                 sel_b,

  input  logic [LANES-1:0]     lane_ready,
  input  logic [LANES-1:0]     lane_idle,
  input  logic [LANES-1:0]     lane_drain_done,
  input  logic [LANES-1:0]     lane_sat,
  input  logic [LANES*16-1:0]  lane_drops,
  output logic                 window,
  output logic                 drain,
  output logic [31:0]          seed,
  output logic                 pass,
  output logic [2:0]           depth,

  input  logic                 coder_active,
  input  logic                 coder_done,
  input  logic                 coder_cut,
  output logic                 coder_start,
  output logic [17:0]          coder_budget,

  output logic                 status_running,
  output logic                 status_long,
  output logic                 status_ready,
  output logic [15:0]          lines,
  output logic [15:0]          drops,
  output logic [3:0]           events
);

  localparam int EVENT_LINE = 0;
  localparam int EVENT_DROP = 1;
  localparam int EVENT_SAT = 2;
  localparam int EVENT_CUT = 3;

  typedef enum logic [2:0] {
    SEQ_CLEAR,
    SEQ_IDLE,
    SEQ_SWITCH,
    SEQ_EXPOSE,
    SEQ_SETTLE,
    SEQ_WAIT,
    SEQ_DRAIN
  } seq_state_t;

  seq_state_t          state;
  logic [LANES-1:0]    lane_on_a;
  logic [LANES-1:0]    lane_on_b;
  logic                all_on_a;
  logic                all_on_b;
  logic                switched;
  logic [19:0]         exposure;
  logic [19:0]         remaining;
  logic                take;
  logic                open;
  logic [19:0]         open_length;
  logic [1:0]          settle;
  logic [LANES-1:0]    drained;
  logic [3:0]          drop_wait;
  logic                drop_add;
  logic [LANES*16-1:0] lane_counts;
  logic [18:0]         left_drops [4];
  logic [18:0]         right_drops [4];
  logic [18:0]         line_drops;
  logic                sat_any;
  logic [19:0]         drop_sum;

  // Bring the lanes' source flags into this clock
  // The flags change while the lanes and the top run on different sources.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_source
    sync_bit #(.STAGES(2)) u_sync_a (
      .clk (clk),
      .d   (lane_clk_a[lane]),
      .q   (lane_on_a[lane])
    );

    sync_bit #(.STAGES(2)) u_sync_b (
      .clk (clk),
      .d   (lane_clk_b[lane]),
      .q   (lane_on_b[lane])
    );
  end

  // Register the flags' sums
  // The flags come from every lane across the die, and a switch waits a cycle longer for them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_on_a <= 1'b0;
      all_on_b <= 1'b0;
    end else begin
      all_on_a <= (&lane_on_a) && top_clk_a;
      all_on_b <= (&lane_on_b) && top_clk_b;
    end
  end

  assign switched = sel_b ? all_on_b : all_on_a;

  // Step through the line
  assign take = state == SEQ_IDLE && image_valid && image_enable;
  assign open = (take && image_range == sel_b) || (state == SEQ_SWITCH && switched);
  assign open_length = state == SEQ_IDLE ? image_exposure : exposure;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEQ_CLEAR;
      sel_b <= 1'b0;
      window <= 1'b0;
      drain <= 1'b0;
      coder_start <= 1'b0;
    end else begin
      drain <= 1'b0;
      coder_start <= 1'b0;
      if (open) begin
        window <= open_length != 20'd0;
      end
      case (state)
        SEQ_CLEAR: begin
          if ((&lane_ready) && image_valid) begin
            state <= SEQ_IDLE;
          end
        end
        SEQ_IDLE: begin
          if (open) begin
            state <= SEQ_EXPOSE;
          end else if (take) begin
            state <= SEQ_SWITCH;
          end
          if (take) begin
            sel_b <= image_range;
          end
        end
        SEQ_SWITCH: begin
          if (open) begin
            state <= SEQ_EXPOSE;
          end
        end
        SEQ_EXPOSE: begin
          if (remaining <= 20'd1) begin
            window <= 1'b0;
            state <= SEQ_SETTLE;
          end
        end
        SEQ_SETTLE: begin
          if (settle == 2'd0) begin
            state <= SEQ_WAIT;
          end
        end
        SEQ_WAIT: begin
          if ((&lane_idle) && !coder_active) begin
            drain <= 1'b1;
            state <= SEQ_DRAIN;
          end
        end
        SEQ_DRAIN: begin
          if (&drained) begin
            coder_start <= 1'b1;
            state <= SEQ_IDLE;
          end
        end
        default: begin
          state <= SEQ_CLEAR;
        end
      endcase
    end
  end

  // Take the settings at the line boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exposure <= 20'd0;
      coder_budget <= 18'd0;
      seed <= 32'd0;
      pass <= 1'b0;
      depth <= 3'd0;
    end else if (take) begin
      exposure <= image_exposure;
      coder_budget <= image_budget;
      seed <= image_seed;
      pass <= image_pass;
      depth <= image_depth;
    end
  end

  // Count the window and the waits
  always_ff @(posedge clk) begin
    if (open) begin
      remaining <= open_length;
    end else begin
      remaining <= remaining - 20'd1;
    end
  end

  // Wait for the lanes' idle flags to cover events of the window's last cycle
  // The lanes register ctl_window and then st_idle, so the flag can show idle for three cycles
  // after the window closes while the last events are still on their way to P0.
  always_ff @(posedge clk) begin
    if (state == SEQ_SETTLE) begin
      settle <= settle - 2'd1;
    end else begin
      settle <= 2'd3;
    end
  end

  // Collect the lanes' drain flags before the line ends
  // The flags come from across the die, so they end the drain a cycle after the last one rises.
  always_ff @(posedge clk) begin
    if (state == SEQ_DRAIN) begin
      drained <= drained | lane_drain_done;
    end else begin
      drained <= '0;
    end
  end

  // Sum the lanes' drops in two chains that meet in the middle
  // Each stage lies beside its lane, so one sum runs along the strip under the lanes on each side
  // instead of every lane's count. Each count is taken into a register first, because it comes
  // late from across the lane boundary.
  always_ff @(posedge clk) begin
    lane_counts <= lane_drops;
    left_drops[0] <= {3'd0, lane_counts[0 +: 16]};
    right_drops[0] <= {3'd0, lane_counts[(LANES - 1) * 16 +: 16]};
    for (int stage = 1; stage < 4; stage++) begin
      left_drops[stage] <= left_drops[stage - 1] + {3'd0, lane_counts[stage * 16 +: 16]};
      right_drops[stage] <= right_drops[stage - 1] + {3'd0, lane_counts[(LANES - 1 - stage) * 16 +: 16]};
    end
    line_drops <= left_drops[3] + right_drops[3];
    sat_any <= |lane_sat;
  end

  // Add the line's drops once the sums have settled in the drain
  // An empty window leaves the lanes' counts of the line before, so those are not added.
  assign drop_sum = {4'd0, drops} + {1'b0, line_drops};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_wait <= 4'd0;
      drop_add <= 1'b0;
      drops <= 16'd0;
    end else begin
      drop_add <= state == SEQ_DRAIN && drop_wait == 4'd1;
      if (state == SEQ_WAIT) begin
        drop_wait <= exposure != 20'd0 ? 4'd10 : 4'd0;
      end else if (drop_wait != 4'd0) begin
        drop_wait <= drop_wait - 4'd1;
      end
      if (drop_add) begin
        drops <= drop_sum[19:16] != 4'd0 ? 16'hFFFF : drop_sum[15:0];
      end
    end
  end

  // Report status and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines <= 16'd0;
      events <= 4'd0;
      status_running <= 1'b0;
      status_long <= 1'b0;
      status_ready <= 1'b0;
    end else begin
      if (coder_done) begin
        lines <= lines + 16'd1;
      end
      events[EVENT_LINE] <= coder_done;
      events[EVENT_CUT] <= coder_done && coder_cut;
      events[EVENT_DROP] <= drop_add && line_drops != 19'd0;
      events[EVENT_SAT] <= drop_add && sat_any;
      status_running <= (state != SEQ_CLEAR && state != SEQ_IDLE) || coder_start || coder_active;
      status_long <= all_on_b;
      status_ready <= state != SEQ_CLEAR;
    end
  end

endmodule

// Lane control and status

module lane_ctrl
  import hcmp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Control from the top
  input  logic                      ctl_window,
  input  logic                      ctl_drain,
  input  logic [31:0]               ctl_seed,
  input  logic [2:0]                ctl_depth,
  input  logic                      ctl_pass,

  // Settings to the pixels
  output logic                      window_south,
  output logic                      window_opening,
  output logic                      drain_start,
  output logic [31:0]               seed,
  output logic                      pass_all,
  output logic [COUNT_BITS-1:0]     threshold,
  output logic [COUNT_BITS-1:0]     ceiling,

  // Bank clear after reset
  output logic                      clear,
  output logic [BANK_ADDR_BITS-1:0] clear_addr,

  // Pixel state
  input  logic [PIXELS-1:0]         event_valid,
  input  logic [PIXELS-1:0]         pixel_idle,
  input  logic [PIXELS-1:0]         dropped,
  input  logic [PIXELS-1:0]         saturated,

  // Status to the top
  output logic                      st_ready,
  output logic                      st_idle,
  output logic                      st_sat,
  output logic [15:0]               st_drops
);

  localparam int CLEAR_LAST = BANK_WORDS + 3;

  logic [6:0] clear_step;
  logic [3:0] drop_count;
  logic [16:0] drop_total;

  // Register control at the south edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_south <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      window_south <= ctl_window;
      drain_start <= ctl_drain;
    end
  end

  // Flag the cycle before the gates fall
  // The generators load and the line status clears on the edge that ends this cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_opening <= 1'b0;
    end else begin
      window_opening <= ctl_window && !window_south;
    end
  end

  always_ff @(posedge clk) begin
    seed <= ctl_seed;
    pass_all <= ctl_pass;
    ceiling <= 16'hFFFF >> ctl_depth;
    threshold <= (16'hFFFF >> ctl_depth) - 16'd15;
  end

  // Walk every bank word after reset
  // Ready waits three cycles past the last request, until its zero write has landed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_step <= '0;
    end else if (clear_step != 7'(CLEAR_LAST)) begin
      clear_step <= clear_step + 1'b1;
    end
  end

  assign clear = clear_step < 7'(BANK_WORDS);
  assign clear_addr = clear_step[BANK_ADDR_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_ready <= 1'b0;
    end else begin
      st_ready <= clear_step == 7'(CLEAR_LAST);
    end
  end

  // Report idle when no counted event is left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_idle <= 1'b0;
    end else begin
      st_idle <= &pixel_idle && !(|event_valid);
    end
  end

  // Keep the line's saturation flag
  always_ff @(posedge clk) begin
    if (!rst_n || window_opening) begin
      st_sat <= 1'b0;
    end else if (|saturated) begin
      st_sat <= 1'b1;
    end
  end

  // Count drops, held at 0xFFFF
  always_comb begin
    drop_count = '0;
    for (int p = 0; p < PIXELS; p++) begin
      drop_count = drop_count + {3'd0, dropped[p]};
    end
  end

  assign drop_total = {1'b0, st_drops} + {13'd0, drop_count};

  always_ff @(posedge clk) begin
    if (!rst_n || window_opening) begin
      st_drops <= '0;
    end else if (drop_total[16]) begin
      st_drops <= 16'hFFFF;
    end else begin
      st_drops <= drop_total[15:0];
    end
  end

endmodule

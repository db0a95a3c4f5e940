// Clock switch interlock check

module switch_interlock (
  input wire clk_a,
  input wire clk_b,
  input wire rst_n,
  input wire sel_b
);

  wire clk_out;
  wire on_a;
  wire on_b;

  clock_switch u_switch (
    .clk_a   (clk_a),
    .clk_b   (clk_b),
    .rst_n   (rst_n),
    .sel_b   (sel_b),
    .clk_out (clk_out),
    .on_a    (on_a),
    .on_b    (on_b)
  );

  // Keep the inputs of the last solver step
  // The clocks are free inputs, so any ratio, phase or stop is tried.
  reg       started = 1'b0;
  reg       last_clk_a = 1'b0;
  reg       last_clk_b = 1'b0;
  reg       last_rst_n = 1'b0;
  reg       last_sel_b = 1'b0;
  reg       last_reported = 1'b0;
  reg [1:0] reset_edges_a = 2'd0;
  reg [1:0] reset_edges_b = 2'd0;

  always @($global_clock) begin
    started <= 1'b1;
    last_clk_a <= clk_a;
    last_clk_b <= clk_b;
    last_rst_n <= rst_n;
    last_sel_b <= sel_b;
    last_reported <= sel_b ? on_b : on_a;
  end

  // Count each clock's rising edges in a reset
  always @($global_clock) begin
    if (rst_n) begin
      reset_edges_a <= 2'd0;
    end else if (clk_a && !last_clk_a && reset_edges_a != 2'd3) begin
      reset_edges_a <= reset_edges_a + 2'd1;
    end
  end

  always @($global_clock) begin
    if (rst_n) begin
      reset_edges_b <= 2'd0;
    end else if (clk_b && !last_clk_b && reset_edges_b != 2'd3) begin
      reset_edges_b <= reset_edges_b + 2'd1;
    end
  end

  // Start in reset, hold each reset for three edges of both clocks
  // The specified 50 ns covers 16 cycles of clk_tdc_b, and the sequencer clears the select in it.
  always @* begin
    if (!started) begin
      assume (!rst_n);
    end
    if (!rst_n) begin
      assume (!sel_b);
    end
    if (started && rst_n && !last_rst_n) begin
      assume (reset_edges_a == 2'd3 && reset_edges_b == 2'd3);
    end
  end

  // Change the select only once the switch reports the source asked for
  always @* begin
    if (started && rst_n && sel_b != last_sel_b) begin
      assume (last_reported);
    end
  end

  // Never report both sources
  always @* begin
    if (started) begin
      assert (!(on_a && on_b));
    end
  end

endmodule

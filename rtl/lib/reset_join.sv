// Reset synchronizer for two domains

module reset_join (
  input  logic clk,
  input  logic own_rst_n,
  input  logic other_rst_n,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic first;
  logic second;

  // Assert at once on the own reset, on the second edge for the other
  // The other domain's reset is taken through both flops, so it reaches this domain's logic on its
  // own clock, however it asserts.
  always_ff @(posedge clk or negedge own_rst_n) begin
    if (!own_rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= other_rst_n;
      second <= first;
    end
  end

  // Hand both resets to the tester in scan mode
  assign rst_n_out = scan_mode ? own_rst_n & other_rst_n : second;

endmodule

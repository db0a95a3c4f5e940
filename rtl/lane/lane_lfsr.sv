// Lane random generators

module lane_lfsr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load,
  input  logic [31:0]  seed,
  input  logic [2:0]   lane,
  output logic [191:0] random
);

  localparam int GENERATORS = 3;

  logic [63:0] state [GENERATORS];
  logic [63:0] step_one [GENERATORS];
  logic [63:0] step_two [GENERATORS];
  logic [63:0] step_three [GENERATORS];
  logic [23:0] windows;

  // Count the windows since reset
  // The count goes into every load, so that each line takes new random bits with SEED unchanged.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      windows <= '0;
    end else if (load) begin
      windows <= windows + 1'b1;
    end
  end

  for (genvar i = 0; i < GENERATORS; i++) begin : gen_generator

    // Step the xorshift
    assign step_one[i] = state[i] ^ (state[i] << 13);
    assign step_two[i] = step_one[i] ^ (step_one[i] >> 7);
    assign step_three[i] = step_two[i] ^ (step_two[i] << 17);

    // Load at the window edge, else step
    always_ff @(posedge clk) begin
      if (load) begin
        state[i] <= {seed, windows, lane, 2'(i), 3'b111};
      end else begin
        state[i] <= step_three[i];
      end
    end

    assign random[64*i +: 64] = state[i];

  end

endmodule

// Staging exponent proof

module exponent_drain
  import hcmp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          drain_start,
  input  logic [PIXELS*EXP_BITS-1:0]    exponents,
  input  logic [PIXELS*COUNT_BITS-1:0]  peaks,
  input  logic [PIXELS*WORD_BITS-1:0]   bank_words,
  input  logic                          read,
  input  logic [2:0]                    read_lane,
  input  logic [STAGE_ADDR_BITS-1:0]    read_address,
  input  logic [WORD_BITS-1:0]          chain_data_in,
  input  logic [OUT_EXP_BITS-1:0]       chain_exponent_in
);

  localparam int LANE = 5;

  logic [EXP_BITS-1:0]        exponent [PIXELS];
  logic [COUNT_BITS-1:0]      peak [PIXELS];
  logic [WORD_BITS-1:0]       bank_word [PIXELS];
  logic [PIXELS-1:0]          drain_read;
  logic [BANK_ADDR_BITS-1:0]  drain_addr;
  logic                       dl_valid;
  logic [STAGE_ADDR_BITS-1:0] dl_addr;
  logic [WORD_BITS-1:0]       dl_data;
  logic [OUT_EXP_BITS-1:0]    dl_exp;
  logic                       drain_done;
  logic [WORD_BITS-1:0]       original_data;
  logic [OUT_EXP_BITS-1:0]    original_exponent;
  logic [WORD_BITS-1:0]       mutant_data;
  logic [OUT_EXP_BITS-1:0]    mutant_exponent;
  logic                       drained = 1'b0;
  logic                       started = 1'b0;

  for (genvar p = 0; p < PIXELS; p++) begin : gen_pixel
    assign exponent[p] = exponents[p*EXP_BITS +: EXP_BITS];
    assign peak[p] = peaks[p*COUNT_BITS +: COUNT_BITS];
    assign bank_word[p] = bank_words[p*WORD_BITS +: WORD_BITS];
  end

  // One lane's drain feeds both staging writes
  lane_drain u_drain (
    .*,
    .st_drain_done (drain_done)
  );

  stage_write #(.LANE(LANE)) u_original (
    .*,
    .chain_data_out     (original_data),
    .chain_exponent_out (original_exponent)
  );

  stage_write_mutant #(.LANE(LANE)) u_mutant (
    .*,
    .chain_data_out     (mutant_data),
    .chain_exponent_out (mutant_exponent)
  );

  // Start in reset, as the lane and the top do
  // Every other flop of both copies starts at its own free value.
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Mark the time from a complete drain to the next link word
  // The flag rises on the edge that writes the drain's last word, and falls an edge before the
  // next drain's first word is written.
  always_ff @(posedge clk) begin
    if (!rst_n || dl_valid) begin
      drained <= 1'b0;
    end else if (drain_done) begin
      drained <= 1'b1;
    end
  end

  // Compare what the coder reads in that time
  // The mutated flop drives only the exponent, so the data words are not compared.
  always_comb begin
    assert (!drained || mutant_exponent == original_exponent);
  end

endmodule

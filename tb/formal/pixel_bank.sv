// Pixel with its bank

module pixel_bank
  import hcmp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      pass_all,
  input  logic [COUNT_BITS-1:0]     threshold,
  input  logic [COUNT_BITS-1:0]     ceiling,
  input  logic [14:0]               thin_bits,
  input  logic [3:0]                round_bits,
  input  logic                      event_valid,
  input  logic [7:0]                event_bin,
  input  logic                      clear,
  input  logic [BANK_ADDR_BITS-1:0] clear_addr,
  input  logic                      drain_read,
  input  logic [BANK_ADDR_BITS-1:0] drain_addr,
  input  logic                      line_done,
  output logic [WORD_BITS-1:0]      bank_word,
  output logic                      hold,
  output logic                      idle,
  output logic                      dropped,
  output logic                      saturated,
  output logic [EXP_BITS-1:0]       exponent,
  output logic [COUNT_BITS-1:0]     peak
);

  logic                      bank_read;
  logic [BANK_ADDR_BITS-1:0] bank_read_addr;
  logic                      bank_write;
  logic [BANK_ADDR_BITS-1:0] bank_write_addr;
  logic [WORD_BITS-1:0]      bank_write_word;
  logic [WORD_BITS-1:0]      bank_write_mask;

  // Join the pixel and its bank as the lane does
  // The read word also goes to the drain, so it is an output here.
  pixel_hist u_hist (
    .*,
    .bank_read_word (bank_word)
  );

  bank_ram u_bank (
    .clk        (clk),
    .read       (bank_read),
    .read_addr  (bank_read_addr),
    .read_word  (bank_word),
    .write      (bank_write),
    .write_addr (bank_write_addr),
    .write_word (bank_write_word),
    .write_mask (bank_write_mask)
  );

endmodule

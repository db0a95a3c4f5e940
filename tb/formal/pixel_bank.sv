// Pixel with its bank

module pixel_bank
  import hcmp_pkg::*;
(
  // Pixel ports less the bank's, written by mutant_proofs.py
`include "pixel_hist_ports.svh"
  output logic [WORD_BITS-1:0]      bank_word
);

  // The bank's signals, from the pixel's bank ports, written by mutant_proofs.py
`include "pixel_bank_signals.svh"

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

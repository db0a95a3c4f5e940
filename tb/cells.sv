// Kit cell models for the long bench

module AO22x2_ASAP7_75t_R (output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module INVx2_ASAP7_75t_R (output wire Y, input wire A);
  assign Y = ~A;
endmodule

module OR2x2_ASAP7_75t_R (output wire Y, input wire A, input wire B);
  assign Y = A | B;
endmodule

// Latch the enable while the clock is low
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

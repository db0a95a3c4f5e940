// Testbench types

`timescale 1ns / 1ps

package hcmp_tb_pkg;

  // Die settings of one line
  typedef struct packed {
    logic [16:0] rate;
    logic [7:0]  peak;
    logic [7:0]  step;
    logic [8:0]  share;
    logic [7:0]  mask;
    logic [2:0]  rate_mask;
    logic        long_range;
    logic [19:0] exposure;
    logic [16:0] threshold;
    logic [7:0]  defy;
  } die_line_t;

  // Lines whose tallies the die keeps
  localparam int SLOTS = 8;

  // Rescan threshold T for a TEST.DEPTH value
  function automatic logic [16:0] rescan_threshold(input logic [2:0] depth);
    return 17'((1 << (16 - depth)) - 16);
  endfunction

  // One step of a 32-bit xorshift
  function automatic logic [31:0] xorshift32(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

endpackage

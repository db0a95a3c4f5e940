// Four-state reset testbench

`timescale 1ns / 1ps

module xcheck_tb;
  import hcmp_pkg::*;

  localparam realtime HALF_A = 0.5;
  localparam realtime HALF_B = 0.8;
  localparam realtime HALF_RD = 1.6;
  localparam realtime HALF_H = 2.5;
  localparam realtime HALF_SCAN = 5.0;

  // The specification's shortest reset, held with every clock running
  localparam realtime RESET_LENGTH = 50.0;
  localparam realtime TIME_LIMIT = 60000.0;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_EXPOSURE = 12'h008;
  localparam logic [11:0] ADDR_BUDGET = 12'h00C;
  localparam logic [11:0] ADDR_SEED = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h020;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h024;
  localparam logic [11:0] ADDR_TEST = 12'h028;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h0FC;
  localparam int STATUS_READY = 2;
  localparam int KINDS = 8;

  // Ports, every input at rest at time zero
`define HCMP_INPUTS_AT_REST
  `include "hcmp_ports.svh"

  // Clocks at the specification's periods, at unrelated phases
  always #(HALF_A) clk_tdc_a = !clk_tdc_a;

  initial begin
    #0.23;
    forever #(HALF_B) clk_tdc_b = !clk_tdc_b;
  end

  initial begin
    #0.71;
    forever #(HALF_RD) clk_rd = !clk_rd;
  end

  initial begin
    #1.37;
    forever #(HALF_H) hclk = !hclk;
  end

  always #(HALF_SCAN) scan_clk = !scan_clk;

  // Checks
  // Checking starts once every reset has been held for the shortest length with all clocks
  // running, and never stops.
  bit    checking = 1'b0;
  string kind_name [KINDS] = '{"pix_gate", "rd_valid", "rd_last", "hreadyout", "hresp", "irq",
                               "hrdata when valid", "rd_data when valid"};
  int    samples [KINDS] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int    errors [KINDS] = '{0, 0, 0, 0, 0, 0, 0, 0};

  task automatic judge(input int kind, input bit known, input string value);
    samples[kind]++;
    known_value : assert (known) else begin
      errors[kind]++;
      if (errors[kind] <= 4) begin
        $error("%s is %s at %0.3f ns", kind_name[kind], value, $realtime);
      end
    end
  endtask

  // Judge the control outputs on every change and every edge of their clocks
  always @(pix_gate or posedge clk_tdc_a or posedge clk_tdc_b) begin
    if (checking) begin
      judge(0, !$isunknown(pix_gate), $sformatf("%b", pix_gate));
    end
  end

  always @(rd_valid or rd_last or posedge clk_rd) begin
    if (checking) begin
      judge(1, !$isunknown(rd_valid), $sformatf("%b", rd_valid));
      judge(2, !$isunknown(rd_last), $sformatf("%b", rd_last));
    end
  end

  always @(hreadyout or hresp or irq or posedge hclk) begin
    if (checking) begin
      judge(3, !$isunknown(hreadyout), $sformatf("%b", hreadyout));
      judge(4, !$isunknown(hresp), $sformatf("%b", hresp));
      judge(5, !$isunknown(irq), $sformatf("%b", irq));
    end
  end

  // Judge rd_data whenever rd_valid is high
  // Data outputs are sampled on falling edges, clear of the flops that drive them.
  always @(negedge clk_rd) begin
    if (checking && rd_valid === 1'b1) begin
      judge(7, !$isunknown(rd_data), $sformatf("%h", rd_data));
    end
  end

  // AHB-Lite master
  // Inputs change and hrdata is judged on the falling edge of hclk, in the last cycle of each
  // data phase.
  task automatic bus_access(input logic [11:0] address, input bit write, input logic [2:0] size,
                            input logic [31:0] write_data, output logic [31:0] read_data);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = write_data;
    while (hreadyout !== 1'b1) begin
      @(negedge hclk);
    end
    if (checking && !write && size == 3'd2) begin
      judge(6, !$isunknown(hrdata), $sformatf("%h", hrdata));
    end
    read_data = hrdata;
    @(posedge hclk);
  endtask

  logic [31:0] data;

  task automatic bus_write(input logic [11:0] address, input logic [31:0] value);
    bus_access(address, 1'b1, 3'd2, value, data);
  endtask

  task automatic bus_read(input logic [11:0] address);
    bus_access(address, 1'b0, 3'd2, 32'd0, data);
  endtask

  // Read every register, an unmapped word, and a byte access that gets the ERROR response
  task automatic read_all();
    for (int address = 0; address <= 12'h028; address += 4) begin
      bus_read(12'(address));
      if (address == 0) begin
        identity : assert (data === 32'h4843_4D50) else begin
          errors[6]++;
          $error("ID reads %h", data);
        end
      end
    end
    bus_read(ADDR_UNMAPPED);
    bus_access(ADDR_STATUS, 1'b0, 3'd0, 32'd0, data);
  endtask

  // Pixel die
  // Events come at a random rate on a few bins while a pixel's gate is low.
  bit on_b = 1'b0;

  always @(negedge clk_tdc_a or negedge clk_tdc_b) begin
    if ((on_b ? clk_tdc_b : clk_tdc_a) == 1'b0) begin
      for (int pixel = 0; pixel < NPIX; pixel++) begin
        pix_valid[pixel] = pix_gate[pixel] === 1'b0 && $urandom % 4 == 0;
        pix_bin[8 * pixel +: 8] = 8'd40 + 8'($urandom % 6);
      end
    end
  end

  // Readout sink with random back-pressure
  always @(posedge clk_rd) begin
    rd_ready <= $urandom % 4 != 0;
  end

  // Wait for a number of lines to be read out
  int trailers = 0;

  always @(negedge clk_rd) begin
    if (rd_valid === 1'b1 && rd_ready && rd_last === 1'b1) begin
      trailers++;
    end
  end

  task automatic wait_lines(input int count);
    int target;
    target = trailers + count;
    while (trailers < target && $realtime < TIME_LIMIT) begin
      @(negedge clk_rd);
    end
  endtask

  task automatic wait_ready();
    do begin
      bus_read(ADDR_STATUS);
    end while (data[STATUS_READY] !== 1'b1 && $realtime < TIME_LIMIT);
  endtask

  task automatic program_lines(input bit long_range);
    bus_write(ADDR_EXPOSURE, 32'd48);
    bus_write(ADDR_BUDGET, 32'd512);
    bus_write(ADDR_SEED, 32'h1234_5678);
    bus_write(ADDR_TEST, 32'h0000_0000);
    bus_write(ADDR_IRQ_ENABLE, 32'h0000_000F);
    bus_write(ADDR_CTRL, {30'd0, long_range, 1'b1});
  endtask

  // Release hresetn just after an hclk edge, as an AMBA system does
  task automatic release_bus_reset();
    @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
  endtask

  initial begin
    $display("== xcheck: all resets low for %0.0f ns with every clock running", RESET_LENGTH);
    #(RESET_LENGTH);
    checking = 1'b1;
    $display("== xcheck: checking from %0.1f ns", $realtime);
    release_bus_reset();
    #3.3;
    rd_rst_n = 1'b1;
    #2.9;
    tdc_rst_n = 1'b1;

    // Lines in short range, with register traffic
    wait_ready();
    $display("== xcheck: ready at %0.1f ns, running lines in short range", $realtime);
    program_lines(1'b0);
    read_all();
    wait_lines(2);
    read_all();
    bus_write(ADDR_IRQ_STATUS, 32'h0000_000F);

    // Lines in long range
    $display("== xcheck: %0d lines read at %0.1f ns, switching to long range", trailers, $realtime);
    bus_write(ADDR_CTRL, 32'h0000_0003);
    on_b = 1'b1;
    wait_lines(2);
    read_all();

    // Each reset alone, in mid-line
    $display("== xcheck: %0d lines read at %0.1f ns, resetting clk_rd", trailers, $realtime);
    #100.0;
    rd_rst_n = 1'b0;
    #(RESET_LENGTH);
    rd_rst_n = 1'b1;
    wait_lines(1);

    $display("== xcheck: %0d lines read at %0.1f ns, resetting hclk", trailers, $realtime);
    #100.0;
    hresetn = 1'b0;
    #(RESET_LENGTH);
    release_bus_reset();
    read_all();
    program_lines(1'b0);
    on_b = 1'b0;
    wait_lines(1);

    $display("== xcheck: %0d lines read at %0.1f ns, resetting the TDC domain", trailers, $realtime);
    #200.0;
    tdc_rst_n = 1'b0;
    #(RESET_LENGTH);
    tdc_rst_n = 1'b1;
    wait_ready();
    read_all();
    wait_lines(1);
    read_all();

    $display("== xcheck: %0d lines read at %0.1f ns", trailers, $realtime);
    report(trailers >= 7);
    $finish(0);
  end

  initial begin
    #(TIME_LIMIT);
    $display("== xcheck: no end after %0.0f ns", TIME_LIMIT);
    report(1'b0);
    $finish(0);
  end

  task automatic report(input bit finished);
    int passed;
    int failed;
    passed = 0;
    failed = 0;
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("== xcheck: %-20s %s  %0d samples, %0d unknown", kind_name[kind],
               samples[kind] > 0 && errors[kind] == 0 ? "passed" : "FAILED", samples[kind], errors[kind]);
      if (samples[kind] > 0 && errors[kind] == 0) begin
        passed++;
      end else begin
        failed++;
      end
    end
    if (!finished) begin
      $display("== xcheck: the run ended before its last line");
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
  endtask

endmodule

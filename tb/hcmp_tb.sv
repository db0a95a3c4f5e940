// Top-level testbench

`timescale 1ns / 1ps

module hcmp_tb;
  import hcmp_pkg::*;
  import hcmp_tb_pkg::*;

  // Registers
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_EXPOSURE   = 12'h008;
  localparam logic [11:0] ADDR_BUDGET     = 12'h00C;
  localparam logic [11:0] ADDR_SEED       = 12'h010;
  localparam logic [11:0] ADDR_STATUS     = 12'h014;
  localparam logic [11:0] ADDR_LINES      = 12'h018;
  localparam logic [11:0] ADDR_DROPS      = 12'h01C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h020;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h024;
  localparam logic [11:0] ADDR_TEST       = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h48434D50;
  localparam logic [31:0] ABORT_TRAILER = 32'h8000_0000;
  localparam int STATUS_SYNC = 3;
  localparam int IRQ_LINE = 0;
  localparam int IRQ_CUT = 3;

  // Line spacing beyond L + 280, worked out in check_spacing
  localparam int SPACING_ALLOWANCE = 12;

  // Inputs
  logic                clk_tdc_a;
  logic                clk_tdc_b;
  logic                clk_rd;
  logic                hclk;
  logic                scan_clk = 0;
  logic                tdc_rst_n = 0;
  logic                rd_rst_n = 0;
  logic                hresetn = 0;
  logic [NPIX-1:0]     pix_valid;
  logic [8*NPIX-1:0]   pix_bin;
  logic                rd_ready;
  logic                hsel = 0;
  logic [11:0]         haddr = 0;
  logic [1:0]          htrans = 0;
  logic                hwrite = 0;
  logic [2:0]          hsize = 0;
  logic [2:0]          hburst = 0;
  logic [3:0]          hprot = 0;
  logic [31:0]         hwdata = 0;
  logic                hready;
  logic                scan_mode = 0;
  logic                scan_en = 0;
  logic [CHAINS-1:0]   scan_in = '0;

  // Outputs and the design
  `include "hcmp_ports.svh"

  // Run options
  string   test_name = "workload";
  string   case_root = "tests/cases";
  string   case_name = "";
  real     period_a = 1.0;
  int      bench_seed = 1;
  real     watchdog_us = 0;
  bit      trace = 0;

  // Bench state shared with the die and the sink
  die_line_t   die_next;
  logic [31:0] die_seed = 32'h1;
  int          die_reseeds = 0;
  logic        die_junk = 1;
  logic        die_defy_gate = 0;
  int          die_starts;
  int          die_errors;
  int          stall_percent = 20;
  int          long_stall_chance = 2;
  logic        ready_hold_off = 0;
  int          sink_errors;

  pixel_die u_die (
    .clk_tdc_a (clk_tdc_a),
    .clk_tdc_b (clk_tdc_b),
    .tdc_rst_n (tdc_rst_n),
    .pix_gate  (pix_gate),
    .pix_valid (pix_valid),
    .pix_bin   (pix_bin),
    .next_line (die_next),
    .die_seed  (die_seed),
    .reseeds   (die_reseeds),
    .junk      (die_junk),
    .defy_gate (die_defy_gate),
    .half_a_ps (int'(period_a * 500.0)),
    .starts    (die_starts),
    .errors    (die_errors)
  );

  readout_sink u_sink (
    .clk_rd            (clk_rd),
    .rd_rst_n          (rd_rst_n),
    .rd_data           (rd_data),
    .rd_valid          (rd_valid),
    .rd_last           (rd_last),
    .rd_ready          (rd_ready),
    .stall_percent     (stall_percent),
    .long_stall_chance (long_stall_chance),
    .hold_off          (ready_hold_off),
    .errors            (sink_errors)
  );

  // Clocks, with unrelated phases
  logic free_tdc_a = 0;
  logic free_tdc_b = 0;
  logic free_rd = 0;
  logic free_h = 0;
  bit   scan_clocks = 0;

  initial begin
    #0.137;
    forever #(period_a / 2.0) free_tdc_a = ~free_tdc_a;
  end

  initial begin
    #0.411;
    forever #0.8 free_tdc_b = ~free_tdc_b;
  end

  initial begin
    #1.093;
    forever #1.6 free_rd = ~free_rd;
  end

  initial begin
    #2.271;
    forever #2.5 free_h = ~free_h;
  end

  // Run scan_clk only in the scan-mode phase
  initial begin
    #3.3;
    forever #5.0 scan_clk = scan_clocks ? ~scan_clk : 1'b0;
  end

  // Drive every clock port from scan_clk in that phase, so the bench's own tasks follow it
  assign clk_tdc_a = scan_clocks ? scan_clk : free_tdc_a;
  assign clk_tdc_b = scan_clocks ? scan_clk : free_tdc_b;
  assign clk_rd = scan_clocks ? scan_clk : free_rd;
  assign hclk = scan_clocks ? scan_clk : free_h;

  // ------------------------------------------------------------------
  // Reporting

  int errors = 0;
  int reported = 0;

  function automatic int total_errors();
    return errors + die_errors + sink_errors;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (reported < 30) $display("BENCH FAIL: [%0.3f ns] %s", $realtime, message);
    else if (reported == 30) $display("BENCH FAIL: further failures are not printed");
    reported++;
  endtask

  task automatic note(input string message);
    $display("[%10.3f ns] %s", $realtime, message);
  endtask

  logic [31:0] random_state = 32'h9E3779B9;

  function automatic logic [31:0] random32();
    random_state = xorshift32(random_state);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // ------------------------------------------------------------------
  // Resets

  realtime tdc_reset_time = 0;
  realtime h_reset_time = 0;
  int      tdc_resets = 0;

  task automatic pulse_tdc(input realtime delay, input realtime length);
    #(delay);
    tdc_rst_n = 0;
    #(length);
    tdc_rst_n = 1;
  endtask

  task automatic pulse_rd(input realtime delay, input realtime length);
    #(delay);
    rd_rst_n = 0;
    #(length);
    rd_rst_n = 1;
  endtask

  // Release hresetn just after an hclk edge, as a system reset controller does
  task automatic pulse_h(input realtime delay, input realtime length);
    #(delay);
    hresetn = 0;
    #(length);
    if (hclk) #0.3;
    else @(posedge hclk) #0.3;
    hresetn = 1;
  endtask

  // Assert hresetn 0.3 ns after an hclk edge and hold it exactly 50 ns
  task automatic pulse_h_minimum();
    @(posedge hclk) #0.3;
    hresetn = 0;
    #50.0;
    hresetn = 1;
  endtask

  // Assert a reset at an offset from the next register write's edge
  task automatic tdc_after_write(input realtime offset);
    @(write_edge);
    #(offset);
    tdc_rst_n = 0;
    #50.0;
    tdc_rst_n = 1;
  endtask

  task automatic h_after_write(input realtime offset);
    @(write_edge);
    #(offset);
    hresetn = 0;
    #50.0;
    hresetn = 1;
  endtask

  // Pulse rd_rst_n with the readout ready in the first cycles after it
  task automatic pulse_rd_eager();
    int saved;
    saved = stall_percent;
    rd_rst_n = 0;
    #40.0;
    stall_percent = 0;
    #10.0;
    rd_rst_n = 1;
    #20.0;
    stall_percent = saved;
  endtask

  // ------------------------------------------------------------------
  // Register model

  logic [31:0] reg_ctrl;
  logic [31:0] reg_exposure;
  logic [31:0] reg_budget;
  logic [31:0] reg_seed;
  logic [31:0] reg_irq_enable;
  logic [31:0] reg_test;
  bit          status_known;
  realtime     irq_enable_written_at = 0;

  task automatic reset_register_model();
    reg_ctrl = 0;
    reg_exposure = 4096;
    reg_budget = 32'h3FFFF;
    reg_seed = 0;
    reg_irq_enable = 0;
    reg_test = 0;
    status_known = 0;
  endtask

  function automatic logic [31:0] field_mask(input logic [11:0] addr);
    case (addr)
      ADDR_CTRL:       return 32'h0000_0003;
      ADDR_EXPOSURE:   return 32'h000F_FFFF;
      ADDR_BUDGET:     return 32'h0003_FFFF;
      ADDR_SEED:       return 32'hFFFF_FFFF;
      ADDR_IRQ_ENABLE: return 32'h0000_000F;
      ADDR_TEST:       return 32'h0000_0071;
      default:         return 32'h0;
    endcase
  endfunction

  // ------------------------------------------------------------------
  // AHB-Lite master

  typedef struct {
    logic [11:0] addr;
    bit          write;
    logic [2:0]  size;
    logic [31:0] wdata;
    bit          to_dut;
    int          waits;
    logic [31:0] rdata;
    bit          error;
    bit          judged;
  } ahb_op_t;

  ahb_op_t     ahb_ops[$];
  logic        other_busy = 0;
  logic        other_ready = 1;
  bit          bus_running = 0;
  event        write_edge;

  assign hready = other_busy ? other_ready : hreadyout;

  // State of hresetn at an edge (0 running, 1 in reset, 2 not yet settled)
  function automatic int h_state();
    if (hresetn === 1'b1) return 0;
    if ($realtime - h_reset_time > 5.0 && (h_reset_time > 0 || $realtime > 40.0)) return 1;
    return 2;
  endfunction

  function automatic ahb_op_t make_op(input logic [11:0] addr, input bit write,
                                      input logic [2:0] size, input logic [31:0] wdata);
    ahb_op_t op;
    op.addr = addr;
    op.write = write;
    op.size = size;
    op.wdata = wdata;
    op.to_dut = 1;
    op.waits = 0;
    op.rdata = 'x;
    op.error = 0;
    op.judged = 0;
    return op;
  endfunction

  function automatic ahb_op_t other_op(input int waits);
    ahb_op_t op;
    op = make_op(12'(random32()), random32() % 2 == 0, 3'd2, random32());
    op.to_dut = 0;
    op.waits = waits;
    return op;
  endfunction

  task automatic drive_idle();
    logic [31:0] noise;
    noise = random32();
    hsel = noise[0];
    haddr = noise[13:2];
    htrans = 2'b00;
    hwrite = noise[14];
    hsize = 3'(noise[17:15]);
    hburst = {2'b00, noise[18]};
    hprot = noise[22:19];
  endtask

  task automatic drive_address(input ahb_op_t op);
    logic [31:0] noise;
    noise = random32();
    hsel = op.to_dut;
    haddr = op.addr;
    htrans = 2'b10;
    hwrite = op.write;
    hsize = op.size;
    hburst = {2'b00, noise[0]};
    hprot = noise[4:1];
  endtask

  // Apply a completed write to the model
  task automatic model_write(input ahb_op_t op);
    logic [31:0] value;
    value = op.wdata & field_mask(op.addr);
    case (op.addr)
      ADDR_CTRL:       reg_ctrl = value;
      ADDR_EXPOSURE:   reg_exposure = value;
      ADDR_BUDGET:     reg_budget = value;
      ADDR_SEED:       reg_seed = value;
      ADDR_IRQ_ENABLE: reg_irq_enable = value;
      ADDR_TEST:       reg_test = value;
      default: ;
    endcase
    if (op.addr == ADDR_IRQ_ENABLE) irq_enable_written_at = $realtime;
  endtask

  // Run ahb_ops back to back, judging every response edge
  task automatic ahb_execute();
    int      next;
    int      data;
    int      data_cycles;
    int      data_accept_state;
    bit      data_unsettled;
    bit      idle_driven;
    bit      cancel;
    int      other_left;
    int      state;

    next = 0;
    data = -1;
    data_cycles = 0;
    data_accept_state = 0;
    data_unsettled = 0;
    cancel = 0;
    other_left = 0;
    bus_running = 1;
    if (hclk) @(negedge hclk);

    while (next < ahb_ops.size() || data >= 0) begin
      // Drive both phases
      idle_driven = cancel || next >= ahb_ops.size();
      if (idle_driven) drive_idle();
      else drive_address(ahb_ops[next]);
      if (data >= 0 && ahb_ops[data].write) hwdata = ahb_ops[data].wdata;
      else hwdata = random32();
      other_busy = data >= 0 && !ahb_ops[data].to_dut;
      other_ready = other_left == 0;

      @(posedge hclk);
      state = h_state();
      if (data >= 0 && state != data_accept_state) data_unsettled = 1;

      // Judge the response
      if (state == 1) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("AHB response %b/%b during hresetn", hreadyout, hresp));
      end else if (state == 0 && !(data >= 0 && ahb_ops[data].to_dut)) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("AHB response %b/%b with no transfer in its data phase", hreadyout, hresp));
      end else if (state == 0 && !data_unsettled) begin
        if (ahb_ops[data].size == 3'd2) begin
          if (hreadyout !== 1'b1 || hresp !== 1'b0)
            fail($sformatf("AHB word access to %h got %b/%b", ahb_ops[data].addr, hreadyout, hresp));
        end else if (data_cycles == 0) begin
          if (hreadyout !== 1'b0 || hresp !== 1'b1)
            fail($sformatf("AHB size %0d access to %h got %b/%b in its first response cycle",
                           ahb_ops[data].size, ahb_ops[data].addr, hreadyout, hresp));
        end else if (hreadyout !== 1'b1 || hresp !== 1'b1) begin
          fail($sformatf("AHB size %0d access to %h got %b/%b in its second response cycle",
                         ahb_ops[data].size, ahb_ops[data].addr, hreadyout, hresp));
        end
      end

      if (hready === 1'b1) begin
        // Finish the data phase
        if (data >= 0) begin
          ahb_ops[data].rdata = hrdata;
          ahb_ops[data].error = hresp;
          ahb_ops[data].judged = ahb_ops[data].to_dut && !data_unsettled && data_accept_state == 0;
          if (ahb_ops[data].judged && ahb_ops[data].write && ahb_ops[data].size == 3'd2) begin
            model_write(ahb_ops[data]);
            -> write_edge;
          end
        end

        // Take the next address phase
        if (!idle_driven) begin
          data = next;
          next++;
          data_cycles = 0;
          data_accept_state = state;
          data_unsettled = state == 2;
          other_left = ahb_ops[data].to_dut ? 0 : ahb_ops[data].waits;
        end else begin
          data = -1;
        end
        cancel = 0;
      end else begin
        data_cycles++;
        if (other_left > 0) other_left--;

        // Cancel the next transfer after an ERROR
        if (data >= 0 && ahb_ops[data].to_dut && hresp === 1'b1) cancel = 1;
        if (data_cycles > 4) begin
          fail("AHB slave held hreadyout low for more than four cycles");
          data = -1;
        end
      end

      @(negedge hclk);
    end

    drive_idle();
    other_busy = 0;
    bus_running = 0;
  endtask

  // One master process serves every caller, so its code exists once
  int bus_requests = 0;
  int bus_served = 0;

  always begin
    wait (bus_requests != bus_served);
    ahb_execute();
    bus_served = bus_requests;
  end

  task automatic bus_run();
    bus_requests++;
    wait (bus_served == bus_requests);
  endtask

  // Judge the bus while the master is idle
  always @(posedge hclk) begin
    if (!bus_running && h_state() != 2) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("AHB response %b/%b on an idle bus", hreadyout, hresp));
      if (irq === 1'bx) fail("irq unknown");
    end
    if (h_state() == 0 && $realtime - h_reset_time > 20.0 && reg_irq_enable[3:0] == 0 &&
        $realtime - irq_enable_written_at > 12.0 && irq !== 1'b0) begin
      fail("irq high with IRQ_ENABLE clear");
    end
  end

  task automatic bus_write(input logic [11:0] addr, input logic [31:0] data);
    ahb_ops.delete();
    ahb_ops.push_back(make_op(addr, 1, 3'd2, data));
    bus_run();
  endtask

  task automatic bus_read(input logic [11:0] addr, output logic [31:0] data);
    ahb_ops.delete();
    ahb_ops.push_back(make_op(addr, 0, 3'd2, 0));
    bus_run();
    data = ahb_ops[0].rdata;
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    bus_read(addr, data);
    if (data !== value) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, value));
  endtask

  task automatic expect_register_bits(input logic [11:0] addr, input logic [31:0] mask,
                                      input logic [31:0] value, input string what);
    logic [31:0] data;
    bus_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
  endtask

  // Every register at its reset value
  task automatic expect_reset_values(input string what);
    expect_register(ADDR_ID, ID_VALUE, what);
    expect_register(ADDR_CTRL, 0, what);
    expect_register(ADDR_EXPOSURE, 4096, what);
    expect_register(ADDR_BUDGET, 32'h3FFFF, what);
    expect_register(ADDR_SEED, 0, what);
    expect_register(ADDR_IRQ_ENABLE, 0, what);
    expect_register(ADDR_TEST, 0, what);
  endtask

  // Poll STATUS until its bits match, within a bound
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input realtime limit,
                             input string what);
    logic [31:0] data;
    realtime start;
    start = $realtime;
    forever begin
      bus_read(ADDR_STATUS, data);
      if ((data & mask) == (value & mask)) break;
      if ($realtime - start > limit) begin
        fail($sformatf("%s: STATUS stays %h, expected %h under mask %h after %0.0f ns",
                       what, data, value, mask, limit));
        break;
      end
      repeat (4) @(posedge hclk);
    end
  endtask

  // ------------------------------------------------------------------
  // Case files

  localparam int MAX_CASE_LINES = 512;
  localparam int MAX_CASE_WORDS = 1 << 18;

  logic [31:0] case_lines [0:16*MAX_CASE_LINES-1];
  logic [32:0] case_words [0:MAX_CASE_WORDS-1];
  logic [31:0] case_meta [0:15];
  int          case_line_count;
  int          case_line_first [MAX_CASE_LINES];
  int          case_line_length [MAX_CASE_LINES];
  bit          case_loaded = 0;

  // Marks a meta word that the file does not give
  localparam logic [31:0] MISSING = 32'hFFFF_FFFF;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int words;
    int line;
    folder = {case_root, "/", name};
    case_loaded = 0;
    foreach (case_meta[i]) case_meta[i] = MISSING;
    if (!file_exists({folder, "/meta.hex"}) || !file_exists({folder, "/lines.hex"}) ||
        !file_exists({folder, "/expect.hex"})) begin
      fail($sformatf("case %s is missing a file", folder));
      return;
    end
    $readmemh({folder, "/meta.hex"}, case_meta);
    case_line_count = int'(case_meta[0]);
    words = int'(case_meta[1]);
    if (case_line_count < 1 || case_line_count > MAX_CASE_LINES || words < 1 || words > MAX_CASE_WORDS) begin
      fail($sformatf("case %s has %0d lines and %0d words", name, case_line_count, words));
      return;
    end
    $readmemh({folder, "/lines.hex"}, case_lines, 0, 16 * case_line_count - 1);
    $readmemh({folder, "/expect.hex"}, case_words, 0, words - 1);
    for (int i = 0; i < case_line_count; i++)
      if (case_lines[16 * i + 10] > 7) begin
        fail($sformatf("case %s line %0d has die rate mask %h", name, i, case_lines[16 * i + 10]));
        return;
      end

    // Split the expected words into lines
    line = 0;
    case_line_first[0] = 0;
    for (int i = 0; i < words; i++) begin
      if (^case_words[i] === 1'bx) begin
        fail($sformatf("case %s word %0d is unknown", name, i));
        return;
      end
      if (case_words[i][32]) begin
        if (line >= case_line_count) begin
          fail($sformatf("case %s has more trailers than lines", name));
          return;
        end
        case_line_length[line] = i + 1 - case_line_first[line];
        if (case_words[i][31]) fail($sformatf("case %s trailer of line %0d is %h", name, line, case_words[i][31:0]));
        line++;
        if (line < case_line_count) case_line_first[line] = i + 1;
      end
    end
    if (line != case_line_count) begin
      fail($sformatf("case %s has %0d trailers for %0d lines", name, line, case_line_count));
      return;
    end
    case_loaded = 1;
    note($sformatf("case %s: %0d lines, %0d words, die seed %h", name, case_line_count, words, case_meta[2]));
  endtask

  function automatic logic [32:0] case_word(input int line, input int index, input int number);
    logic [32:0] word;
    word = case_words[case_line_first[line] + index];
    if (index == case_line_length[line] - 1) word[27:20] = 8'(number);
    return word;
  endfunction

  // ------------------------------------------------------------------
  // Line settings

  typedef struct {
    int          source;
    logic [31:0] ctrl;
    logic [31:0] exposure;
    logic [31:0] budget;
    logic [31:0] seed;
    logic [31:0] test;
    die_line_t   die;
  } line_cfg_t;

  int image_source = -1;

  function automatic line_cfg_t case_cfg(input int line);
    line_cfg_t cfg;
    int base;
    base = 16 * line;
    cfg.source = line;
    cfg.ctrl = case_lines[base] & 32'h2;
    cfg.exposure = case_lines[base + 1];
    cfg.budget = case_lines[base + 2];
    cfg.seed = case_lines[base + 3];
    cfg.test = case_lines[base + 4];
    cfg.die.rate = 17'(case_lines[base + 5]);
    cfg.die.peak = 8'(case_lines[base + 6]);
    cfg.die.step = 8'(case_lines[base + 7]);
    cfg.die.share = 9'(case_lines[base + 8]);
    cfg.die.mask = 8'(case_lines[base + 9]);
    cfg.die.rate_mask = 3'(case_lines[base + 10]);
    cfg.die.defy = 8'(case_lines[base + 11]);
    cfg.die.long_range = cfg.ctrl[1];
    cfg.die.exposure = cfg.exposure[19:0];
    cfg.die.threshold = rescan_threshold(cfg.test[6:4]);
    return cfg;
  endfunction

  // A line the bench checks on its own: few events and a short window, so no count reaches T
  function automatic line_cfg_t bench_cfg(input int exposure, input int budget, input int rate,
                                          input bit long_range);
    line_cfg_t cfg;
    cfg.source = -1;
    cfg.ctrl = {30'b0, long_range, 1'b0};
    cfg.exposure = 32'(exposure);
    cfg.budget = 32'(budget);
    cfg.seed = random32();
    cfg.test = 0;
    cfg.die.rate = 17'(rate);
    cfg.die.peak = 8'(random32());
    cfg.die.step = 8'(random32());
    cfg.die.share = 9'd160;
    cfg.die.mask = 8'd3;
    cfg.die.rate_mask = 3'd0;
    cfg.die.defy = 8'd0;
    cfg.die.long_range = long_range;
    cfg.die.exposure = 20'(exposure);
    cfg.die.threshold = rescan_threshold(3'd0);
    return cfg;
  endfunction

  // Write the settings that changed, CTRL last
  task automatic program_line(input line_cfg_t cfg, input bit enable, input bit write_all);
    die_next = cfg.die;
    image_source = cfg.source;
    if (write_all || (cfg.exposure & 32'hF_FFFF) != reg_exposure) bus_write(ADDR_EXPOSURE, cfg.exposure);
    if (write_all || (cfg.budget & 32'h3_FFFF) != reg_budget) bus_write(ADDR_BUDGET, cfg.budget);
    if (write_all || cfg.seed != reg_seed) bus_write(ADDR_SEED, cfg.seed);
    if (write_all || (cfg.test & 32'h71) != reg_test) bus_write(ADDR_TEST, cfg.test);
    bus_write(ADDR_CTRL, cfg.ctrl | 32'(enable));
  endtask

  task automatic stop_lines();
    bus_write(ADDR_CTRL, reg_ctrl & ~32'h1);
    enable_epoch++;
  endtask

  // ------------------------------------------------------------------
  // Line starts

  typedef struct {
    int          source;
    int          number;
    int          die_line;
    int          abort_at;
    logic [17:0] budget;
    int          threshold;
  } expect_t;

  expect_t     expected[$];
  int          line_number = 0;
  int          enable_epoch = 0;

  // Per die line
  realtime     line_start_at[$];
  realtime     line_trailer_at[$];
  int          line_exposure[$];
  bit          line_long[$];
  int          line_threshold[$];
  bit          line_pass[$];
  int          line_segment[$];
  int          line_epoch[$];

  int          spacing_checked = 0;
  int          spacing_worst = -1;
  bit          spacing_judged = 0;

  always @(die_starts) if (die_starts > 0) line_started();

  task automatic line_started();
    expect_t line;
    int index;
    index = die_starts - 1;

    if (!reg_ctrl[0] && h_state() == 0)
      fail($sformatf("line %0d started with CTRL.ENABLE clear", index));

    line.source = image_source;
    line.number = line_number;
    line.die_line = index;
    line.abort_at = -1;
    line.budget = reg_budget[17:0];
    line.threshold = int'(die_next.threshold);
    expected.push_back(line);
    line_number++;

    line_start_at.push_back($realtime);
    line_trailer_at.push_back(-1);
    line_exposure.push_back(int'(die_next.exposure));
    line_long.push_back(die_next.long_range);
    line_threshold.push_back(int'(die_next.threshold));
    line_pass.push_back(reg_test[0]);
    line_segment.push_back(tdc_resets);
    line_epoch.push_back(enable_epoch);

    note($sformatf("line %0d (number %0d) starts: %s, L %0d, %s clock",
                   index, line.number, line.source >= 0 ? $sformatf("case line %0d", line.source) : "bench line",
                   die_next.exposure, die_next.long_range ? "B" : "A"));
    if (index > 0) check_spacing(index - 1);
  endtask

  // A pixel that reached T ends quietly if its rescan was over 100 cycles before the window
  // closed, too late for a second one (T / 2 more counts on one bin), and thinning then keeps
  // its queue from growing
  function automatic bit quiet_end(input int line);
    int slot;
    int reach;
    slot = line % SLOTS;
    for (int k = 0; k < NPIX; k++) begin
      reach = u_die.slot_reach[slot][k];
      if (reach < 0) continue;
      if (line_pass[line] || reach + 100 > line_exposure[line]) return 0;
      if (line_exposure[line] - reach >= line_threshold[line] / 2 - 16) return 0;
    end
    return 1;
  endfunction

  // Spacing of line starts (design review R10). After the window of L cycles closes, the last
  // counted event leaves P4 within 5 cycles, one flop each carries st_idle, ctl_drain,
  // st_drain_done and ctl_window across the lane boundary, the sequencer registers the drain flags
  // once more, the drain takes at most 280 cycles and the gates fall two edges after ctl_window,
  // which gives L + 280 + 12. The sequencer starts the next window at once, so no cycles are
  // added for it. This holds only when the coder had sent the line before, so the drain did not
  // wait for it, and when no pixel can end its window with a rescan or a queue.
  task automatic check_spacing(input int line);
    realtime period;
    int slot;
    int gap;
    if (line_segment[line] != line_segment[line + 1] || line_epoch[line] != line_epoch[line + 1]) return;
    if (line_long[line] != line_long[line + 1]) return;
    period = line_long[line] ? 1.6 : period_a;
    slot = line % SLOTS;
    if (u_die.slot_line[slot] != line || u_die.slot_aborted[slot]) return;
    if (!quiet_end(line)) return;
    if (line > 0 && line_segment[line - 1] == line_segment[line] && line_epoch[line - 1] == line_epoch[line]) begin
      if (line_trailer_at[line - 1] < 0) return;
      if (line_trailer_at[line - 1] > line_start_at[line] + line_exposure[line] * period) return;
    end
    gap = int'((line_start_at[line + 1] - line_start_at[line]) / period + 0.5) - line_exposure[line];
    spacing_checked++;
    if (gap > spacing_worst) spacing_worst = gap;
    if (spacing_judged && gap > 280 + SPACING_ALLOWANCE)
      fail($sformatf("line %0d starts %0d cycles after line %0d's window closed, more than 280 + %0d",
                     line + 1, gap, line, SPACING_ALLOWANCE));
  endtask

  // ------------------------------------------------------------------
  // Readout stream

  int          taken = 0;
  logic [32:0] line_words[$];
  int          words_taken = 0;
  int          lines_read = 0;
  int          lines_total = 0;
  int          lines_coded = 0;
  int          lines_aborted = 0;
  realtime     last_trailer_at = 0;
  realtime     last_take_at = 0;
  bit          cut_seen = 0;
  bit          abort_pending = 0;
  int          abort_edges = 0;
  int          exact_pixels = 0;
  int          rescanned_pixels = 0;
  event        word_taken;

  always @(negedge tdc_rst_n) begin
    tdc_reset_time = $realtime;
    tdc_resets++;
    line_number = 0;
    lines_coded = 0;
    abort_pending = 1;
    abort_edges = 0;
  end

  always @(negedge rd_rst_n) begin
    if (expected.size() > 0 && expected[0].abort_at >= 0) void'(expected.pop_front());
    taken = 0;
    line_words.delete();
  end

  always @(negedge hresetn) begin
    h_reset_time = $realtime;
    reset_register_model();
    enable_epoch++;
  end

  // At the third clk_rd edge after a TDC reset, the word offered then is the last one of its line
  // The stream side takes the reset through two flops on clk_rd, and at once in scan mode.
  task automatic resolve_abort();
    int allowed;
    allowed = taken + (rd_valid === 1'b1 ? 1 : 0);
    if (rd_rst_n !== 1'b1) allowed = 0;
    if (expected.size() == 0) return;
    if (allowed == 0) begin
      note($sformatf("TDC reset between lines drops %0d lines", expected.size()));
      expected.delete();
    end else if (rd_valid === 1'b1 && rd_last === 1'b1) begin
      while (expected.size() > 1) void'(expected.pop_back());
    end else begin
      while (expected.size() > 1) void'(expected.pop_back());
      expected[0].abort_at = allowed;
      note($sformatf("TDC reset cuts line number %0d after %0d words", expected[0].number, allowed));
    end
  endtask

  always @(posedge clk_rd) begin
    if (abort_pending && $realtime > tdc_reset_time) begin
      abort_edges++;
      if (abort_edges == 3 || scan_mode) begin
        abort_pending = 0;
        resolve_abort();
      end
    end
    if (rd_rst_n === 1'b1 && rd_valid === 1'b1 && rd_ready === 1'b1) take_word({rd_last, rd_data});
  end

  task automatic take_word(input logic [32:0] word);
    logic [32:0] wanted;
    bit last;
    if (trace) note($sformatf("take %h/%b as word %0d", word[31:0], word[32], taken));
    words_taken++;
    last_take_at = $realtime;
    -> word_taken;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected word %h/%b", word[31:0], word[32]));
      return;
    end

    if (expected[0].abort_at == taken) begin
      wanted = {1'b1, ABORT_TRAILER};
      if (word !== wanted)
        fail($sformatf("line number %0d word %0d is %h/%b, expected the abort trailer",
                       expected[0].number, taken, word[31:0], word[32]));
      void'(expected.pop_front());
      taken = 0;
      line_words.delete();
      lines_aborted++;
      return;
    end

    if (expected[0].source >= 0) begin
      wanted = case_word(expected[0].source, taken, expected[0].number);
      if (word !== wanted)
        fail($sformatf("case line %0d (number %0d) word %0d is %h/%b, expected %h/%b",
                       expected[0].source, expected[0].number, taken, word[31:0], word[32],
                       wanted[31:0], wanted[32]));
      last = taken == case_line_length[expected[0].source] - 1;
    end else begin
      last = word[32];
    end

    line_words.push_back(word);
    taken++;
    if (!last && taken > 16384) begin
      fail($sformatf("line number %0d runs past 16384 words", expected[0].number));
      last = 1;
    end
    if (last) complete_line();
  endtask

  task automatic complete_line();
    expect_t line;
    line = expected.pop_front();
    if (line.die_line >= 0) line_trailer_at[line.die_line] = $realtime;
    last_trailer_at = $realtime;
    lines_read++;
    lines_total++;
    if (line.die_line < 0 || line_segment[line.die_line] == tdc_resets) lines_coded++;
    if (line_words[line_words.size() - 1][30]) cut_seen = 1;
    check_line(line, line_words);
    taken = 0;
    line_words.delete();
  endtask

  // ------------------------------------------------------------------
  // Coded line decoding

  logic [31:0] decode_words[$];
  int          decode_limit;
  int          decode_position;
  int          decode_exp [NPIX];
  int          decode_mantissa [NPIX][256];
  bit          decode_whole [NPIX];

  function automatic bit read_bits(input int count, output int value);
    value = 0;
    if (decode_position + count > decode_limit) return 0;
    for (int i = 0; i < count; i++) begin
      value = (value << 1) | int'(decode_words[decode_position / 32][31 - decode_position % 32]);
      decode_position++;
    end
    return 1;
  endfunction

  // Decode pixels until the sent bits run out, and count the whole ones
  function automatic int decode_line(output string problem);
    bit significant [256];
    bit fresh [256];
    int held;
    int value;
    int count;
    int index;
    int previous;
    int pixels;
    problem = "";
    pixels = 0;
    decode_position = 0;
    for (int k = 0; k < NPIX; k++) decode_whole[k] = 0;
    for (int k = 0; k < NPIX; k++) begin
      if (!read_bits(5, value)) return pixels;
      decode_exp[k] = value;
      held = 0;
      for (int b = 0; b < 256; b++) begin
        significant[b] = 0;
        decode_mantissa[k][b] = 0;
      end
      for (int plane = 7; plane >= 0; plane--) begin
        if (!read_bits(9, count)) return pixels;
        if (count > 256 - held) begin
          problem = $sformatf("pixel %0d plane %0d counts %0d new bins with %0d already significant",
                              k, plane, count, held);
          return pixels;
        end
        for (int b = 0; b < 256; b++) fresh[b] = 0;
        previous = -1;
        for (int n = 0; n < count; n++) begin
          if (!read_bits(8, index)) return pixels;
          if (index <= previous || significant[index]) begin
            problem = $sformatf("pixel %0d plane %0d index %0d out of order", k, plane, index);
            return pixels;
          end
          fresh[index] = 1;
          decode_mantissa[k][index] = 1 << plane;
          previous = index;
        end
        for (int b = 0; b < 256; b++) begin
          if (significant[b]) begin
            if (!read_bits(1, value)) return pixels;
            decode_mantissa[k][b] |= value << plane;
          end
        end
        for (int b = 0; b < 256; b++) significant[b] |= fresh[b];
        held += count;
      end
      decode_whole[k] = 1;
      pixels++;
    end
    return pixels;
  endfunction

  function automatic int msb(input int value);
    int position;
    position = -1;
    for (int i = 0; i < 32; i++) if (value >> i != 0) position = i;
    return position;
  endfunction

  // Check a line against the trailer rules and the die's own tallies
  task automatic check_line(input expect_t line, input logic [32:0] words[$]);
    logic [31:0] trailer;
    int sent;
    int data_words;
    int pixels;
    string problem;
    int slot;
    int peak;
    int shift;
    int wrong;

    trailer = words[words.size() - 1][31:0];
    sent = int'(trailer[19:0]);
    data_words = words.size() - 1;
    if (words[words.size() - 1][32] !== 1'b1) fail($sformatf("line number %0d ends without rd_last", line.number));
    if (trailer[31] || trailer[29:28] != 0 || trailer[27:20] != 8'(line.number))
      fail($sformatf("line number %0d has trailer %h", line.number, trailer));
    for (int i = 0; i < data_words; i++)
      if (words[i][32]) fail($sformatf("line number %0d has rd_last on word %0d", line.number, i));
    if (data_words != (sent + 31) / 32) begin
      fail($sformatf("line number %0d has %0d data words for %0d bits", line.number, data_words, sent));
      return;
    end

    decode_words.delete();
    for (int i = 0; i < data_words; i++) decode_words.push_back(words[i][31:0]);
    decode_limit = sent;
    pixels = decode_line(problem);
    if (problem != "") fail($sformatf("line number %0d: %s", line.number, problem));
    if (pixels == NPIX) begin
      if (decode_position != sent)
        fail($sformatf("line number %0d sends %0d bits after its last pixel", line.number, sent - decode_position));
      if (trailer[30]) fail($sformatf("line number %0d fits its budget but has CUT set", line.number));
      if (sent > int'(line.budget))
        fail($sformatf("line number %0d sends %0d bits with a budget of %0d", line.number, sent, line.budget));
    end else if (!trailer[30] || sent != int'(line.budget)) begin
      fail($sformatf("line number %0d stops in pixel %0d after %0d bits, budget %0d, trailer %h",
                     line.number, pixels, sent, line.budget, trailer));
    end
    for (int position = sent; position < 32 * data_words; position++)
      if (decode_words[position / 32][31 - position % 32]) begin
        fail($sformatf("line number %0d has a nonzero pad bit", line.number));
        break;
      end

    // Expect empty histograms without a window
    if (line.die_line < 0) begin
      for (int k = 0; k < NPIX; k++)
        if (decode_whole[k] && decode_exp[k] != 0) fail($sformatf("empty line number %0d pixel %0d has exponent %0d", line.number, k, decode_exp[k]));
      for (int k = 0; k < NPIX; k++)
        for (int b = 0; b < 256; b++)
          if (decode_whole[k] && decode_mantissa[k][b] != 0) begin
            fail($sformatf("empty line number %0d pixel %0d bin %0d has mantissa %0d", line.number, k, b, decode_mantissa[k][b]));
            return;
          end
      return;
    end

    // Compare pixels below T with the die
    slot = line.die_line % SLOTS;
    if (u_die.slot_line[slot] != line.die_line) begin
      fail($sformatf("die tallies of line %0d were overwritten before its readout", line.die_line));
      return;
    end
    wrong = 0;
    for (int k = 0; k < NPIX; k++) begin
      if (!decode_whole[k]) continue;
      peak = u_die.slot_peak[slot][k];
      if (peak >= line.threshold) begin
        rescanned_pixels++;
        continue;
      end
      shift = peak > 255 ? msb(peak) - 7 : 0;
      if (decode_exp[k] != shift) begin
        if (wrong < 4) fail($sformatf("line number %0d pixel %0d has exponent %0d, the die's counts give %0d",
                                     line.number, k, decode_exp[k], shift));
        wrong++;
        continue;
      end
      for (int b = 0; b < 256; b++) begin
        if (decode_mantissa[k][b] != u_die.tally[slot][k][b] >> shift) begin
          if (wrong < 4)
            fail($sformatf("line number %0d pixel %0d bin %0d has mantissa %0d, the die drove %0d events (shift %0d)",
                           line.number, k, b, decode_mantissa[k][b], u_die.tally[slot][k][b], shift));
          wrong++;
          break;
        end
      end
      exact_pixels++;
    end
    if (unbiased_on && pixels == NPIX) add_estimates(slot);
    note($sformatf("line number %0d read: %0d words, %0d bits%s", line.number, words.size(), sent,
                   trailer[30] ? ", cut by its budget" : ""));
  endtask

  // Bounds of sum(c) x 2^e over the events that the die drove in the window
  // Normalization drops the low s bits of each count, so the decoded mantissas give the estimate
  // to within 2^E for each bin that holds events. Both bounds are kept for every pixel.
  bit  unbiased_on = 0;
  int  estimate_lines [NPIX];
  real estimate_low [NPIX];
  real estimate_low_squares [NPIX];
  real estimate_high [NPIX];
  real estimate_high_squares [NPIX];

  task automatic add_estimates(input int slot);
    real low;
    real high;
    real events;
    int filled;
    for (int k = 0; k < NPIX; k++) begin
      events = 0;
      filled = 0;
      low = 0;
      for (int b = 0; b < 256; b++) begin
        events += u_die.tally[slot][k][b];
        if (u_die.tally[slot][k][b] > 0) filled++;
        low += real'(decode_mantissa[k][b]);
      end
      if (events == 0) continue;
      high = (low + filled) * (2.0 ** decode_exp[k]) / events;
      low = low * (2.0 ** decode_exp[k]) / events;
      estimate_lines[k]++;
      estimate_low[k] += low;
      estimate_low_squares[k] += low * low;
      estimate_high[k] += high;
      estimate_high_squares[k] += high * high;
    end
  endtask

  // ------------------------------------------------------------------
  // Flow

  // Give up on a wait that sees no progress for 20 us after the last window closed
  localparam realtime STUCK_NS = 20000.0;

  function automatic realtime last_window_end();
    int line;
    if (line_start_at.size() == 0) return 0;
    line = line_start_at.size() - 1;
    return line_start_at[line] + line_exposure[line] * (line_long[line] ? 1.6 : period_a);
  endfunction

  task automatic wait_starts(input int count);
    realtime since;
    since = $realtime;
    while (die_starts < count) begin
      @(posedge hclk);
      if ($realtime - since > STUCK_NS && $realtime - last_window_end() > STUCK_NS) begin
        fail($sformatf("line %0d did not start", count - 1));
        return;
      end
    end
  endtask

  task automatic wait_taken(input int count);
    while (taken < count) @(posedge clk_rd);
  endtask

  // Wait until every started line has been read, then watch the ports stay quiet
  task automatic wait_lines_read();
    int words;
    int starts;
    realtime progress;
    while (expected.size() > 0 || u_die.in_line) begin
      @(posedge clk_rd);
      progress = last_take_at > last_window_end() ? last_take_at : last_window_end();
      if (expected.size() > 0 && $realtime - progress > STUCK_NS) begin
        fail($sformatf("no word for 20 us while line number %0d waits after %0d words", expected[0].number, taken));
        expected.delete();
        taken = 0;
        line_words.delete();
      end
    end
    words = words_taken;
    starts = die_starts;
    #200;
    if (words_taken != words) fail("words came after the last expected line");
    if (die_starts != starts) fail("a line started after the last expected one");
  endtask

  // Run the lines of the loaded case
  task automatic run_case_lines();
    int base;
    line_cfg_t cfg;
    base = die_starts;
    for (int line = 0; line < case_line_count; line++) begin
      cfg = case_cfg(line);
      if (cfg.die.exposure == 0) begin
        fail($sformatf("case line %0d has EXPOSURE 0, which only the reset case may have", line));
        return;
      end
    end
    die_seed = case_meta[2];
    die_reseeds++;
    @(posedge hclk);
    program_line(case_cfg(0), 1, 1);
    for (int line = 0; line < case_line_count; line++) begin
      wait_starts(base + line + 1);
      if (line + 1 < case_line_count) program_line(case_cfg(line + 1), 1, 0);
      else stop_lines();
      cfg = case_cfg(line);
      if (line == 0) check_running(cfg);
    end
    wait_lines_read();
  endtask

  // Read STATUS inside a long window, where RUNNING must be set
  task automatic check_running(input line_cfg_t cfg);
    realtime period;
    realtime window_end;
    period = cfg.die.long_range ? 1.6 : period_a;
    window_end = line_start_at[die_starts - 1] + cfg.die.exposure * period;
    if (window_end - $realtime < 260) return;
    #210;
    expect_register_bits(ADDR_STATUS, 32'h7, {29'b0, 1'b1, cfg.die.long_range, 1'b1}, "STATUS in a window");
  endtask

  // Run lines of one repeated image until count lines have started
  task automatic start_lines(input line_cfg_t cfg);
    program_line(cfg, 1, 1);
  endtask

  task automatic finish_lines(input int count);
    wait_starts(count);
    stop_lines();
    wait_lines_read();
  endtask

  // Registers after a quiet end
  task automatic check_end_state(input bit sat_expected, input int drops_expected);
    logic [31:0] data;
    logic [3:0] wanted;
    repeat (45) @(posedge hclk);
    expect_register(ADDR_LINES, 32'(lines_coded & 16'hFFFF), "end");
    expect_register(ADDR_DROPS, 32'(drops_expected), "end");
    expect_register_bits(ADDR_STATUS, 32'hF, {28'b0, 1'b0, 1'b1, last_long(), 1'b0}, "end");
    bus_read(ADDR_IRQ_STATUS, data);
    if (status_known) begin
      wanted = {cut_seen, sat_expected, drops_expected != 0, lines_read > 0};
      if (data[3:0] !== wanted || data[31:4] !== 0)
        fail($sformatf("IRQ_STATUS is %h at the end, expected %h", data, wanted));
    end
    repeat (2) @(posedge hclk);
    if (irq !== |(data[3:0] & reg_irq_enable[3:0]))
      fail($sformatf("irq is %b with IRQ_STATUS %h and IRQ_ENABLE %h", irq, data, reg_irq_enable));
    clear_status();
    expect_register(ADDR_IRQ_STATUS, 0, "after clearing");
    repeat (2) @(posedge hclk);
    if (irq !== 1'b0) fail("irq stays high after IRQ_STATUS was cleared");
  endtask

  function automatic bit last_long();
    if (line_long.size() == 0) return 0;
    return line_long[line_long.size() - 1];
  endfunction

  task automatic clear_status();
    bus_write(ADDR_IRQ_STATUS, 32'hF);
    status_known = 1;
    cut_seen = 0;
    lines_read = 0;
  endtask

  // ------------------------------------------------------------------
  // Runs

  // Case runs: workload, forward, endline, rescan, saturate, budget, backpressure
  task automatic run_case_test(input string name);
    load_case(name);
    if (!case_loaded) return;
    if (case_meta[3] == MISSING || case_meta[4] == MISSING) begin
      fail($sformatf("case %s gives no drop count or ceiling flag", name));
      return;
    end
    bus_write(ADDR_IRQ_ENABLE, 32'hF);
    clear_status();
    run_case_lines();
    check_end_state(case_meta[4][0], int'(case_meta[3]));
  endtask

  task automatic run_workload();
    real rate;
    line_cfg_t cfg;
    die_junk = 0;
    stall_percent = 0;
    long_stall_chance = 0;
    spacing_judged = 1;
    run_case_test("workload");
    if (u_die.window_cycles == 0) begin
      fail("the workload drove no window");
      return;
    end
    rate = real'(u_die.window_events) / real'(u_die.window_cycles);
    $display("FIGURE events_per_pixel_cycle %0.4f", rate);
    if (rate < 0.99) fail($sformatf("workload drives %0.4f events per pixel and cycle, below 0.99", rate));

    // Add lines on one clock for the spacing check
    // The case changes the range between each of its lines.
    cfg = bench_cfg(400, 2000, 32'h10000, 0);
    start_lines(cfg);
    finish_lines(die_starts + 3);
    if (spacing_checked == 0) fail("no line pair of the workload could be checked for its spacing");
  endtask

  // Run the reset case, cutting its last line before the reset in mid-readout
  task automatic run_reset_case();
    line_cfg_t cfg;
    int split;
    int base;
    int first_read;
    int previous_line;
    realtime period;
    realtime ready_at;
    expect_t line;

    load_case("reset");
    if (!case_loaded) return;
    split = 0;
    for (int line = 1; line < case_line_count; line++)
      if (split == 0 && case_words[case_line_first[line] + case_line_length[line] - 1][27:20] == 0) split = line;
    if (split < 2) begin
      fail("the reset case has no TDC reset after its second line");
      return;
    end
    for (int line = 0; line < case_line_count; line++) begin
      cfg = case_cfg(line);
      if (cfg.die.exposure == 0 && line != split - 1) begin
        fail($sformatf("reset case line %0d has EXPOSURE 0", line));
        return;
      end
    end

    stall_percent = 10;
    die_seed = case_meta[2];
    die_reseeds++;
    base = die_starts;
    first_read = lines_read;
    @(posedge hclk);
    program_line(case_cfg(0), 1, 1);
    for (int line = 0; line < split - 1; line++) begin
      wait_starts(base + line + 1);
      program_line(case_cfg(line + 1), 1, 0);
    end

    cfg = case_cfg(split - 1);
    if (cfg.die.exposure != 0) begin
      wait_starts(base + split);
      stop_lines();
    end else begin
      // An empty line shows no gate fall. Hold the readout once the line two before it is out,
      // so that the coder cannot finish the line before it and the line after it cannot start,
      // then clear ENABLE when the empty line must have begun.
      while (lines_read - first_read < split - 2) @(posedge clk_rd);
      ready_hold_off = 1;
      previous_line = base + split - 2;
      period = line_long[previous_line] ? 1.6 : period_a;
      ready_at = line_start_at[previous_line] + (line_exposure[previous_line] + 320) * period;
      if (last_trailer_at + 320 * period > ready_at) ready_at = last_trailer_at + 320 * period;
      if (ready_at > $realtime) #(ready_at - $realtime);
      stop_lines();
      line.source = split - 1;
      line.number = line_number;
      line.die_line = -1;
      line.abort_at = -1;
      line.budget = cfg.budget[17:0];
      line.threshold = int'(cfg.die.threshold);
      expected.push_back(line);
      line_number++;
      note($sformatf("case line %0d (number %0d) has no window and must have started", split - 1, line.number));
      #200;
      ready_hold_off = 0;
    end

    // Cut the last line in its readout
    // The word on offer waits through the reset, and the next line is programmed during it.
    note("TDC reset in the middle of a line's readout");
    while (expected.size() > 1 || taken < 40) @(posedge clk_rd);
    #0.7;
    ready_hold_off = 1;
    fork
      pulse_tdc(0.35, 50.0);
    join_none
    #5;
    base = die_starts;
    program_line(case_cfg(split), 1, 1);
    #60;
    ready_hold_off = 0;
    for (int line = split; line < case_line_count; line++) begin
      wait_starts(base + line - split + 1);
      if (line + 1 < case_line_count) program_line(case_cfg(line + 1), 1, 0);
      else stop_lines();
    end
    wait_lines_read();
    if (lines_aborted != 1) fail($sformatf("%0d lines ended with the abort trailer, expected 1", lines_aborted));
    expect_register(ADDR_LINES, 32'(lines_coded), "after a TDC reset");
  endtask

  // TDC reset alone
  task automatic run_reset_tdc();
    line_cfg_t cfg;
    int first;

    bus_write(ADDR_IRQ_ENABLE, 32'hF);
    run_reset_case();

    // Sweep over a word's crossing
    note("TDC reset swept over a word's crossing");
    for (int point = 0; point < 5; point++) begin
      cfg = bench_cfg(32, 1600, 16'h1800, point == 2);
      start_lines(cfg);
      first = die_starts;
      wait_starts(first + 1);
      wait_taken(8 + point);
      @(word_taken);
      fork
        pulse_tdc(0.05 + point * 1.37, 50.0);
      join_none
      #51;
      wait (tdc_rst_n === 1'b1);
      wait_starts(die_starts + 1);
      stop_lines();
      wait_lines_read();
    end

    // Reset with a first word on offer
    note("TDC reset with a line's first word on offer");
    cfg = bench_cfg(32, 1600, 16'h1800, 0);
    ready_hold_off = 1;
    start_lines(cfg);
    wait_starts(die_starts + 1);
    wait (rd_valid === 1'b1);
    @(posedge clk_rd) #0.4;
    fork
      pulse_tdc(0.0, 50.0);
    join_none
    #80;
    ready_hold_off = 0;
    wait_starts(die_starts + 1);
    stop_lines();
    wait_lines_read();

    // Sweep over a settings transfer
    // The whole image must be sent again after each reset.
    note("TDC reset swept over a settings transfer");
    for (int point = 0; point < 8; point++) begin
      cfg = bench_cfg(20 + point, 600 + 40 * point, 16'h2000, 0);
      die_next = cfg.die;
      image_source = -1;
      bus_write(ADDR_EXPOSURE, cfg.exposure);
      bus_write(ADDR_BUDGET, cfg.budget);
      bus_write(ADDR_SEED, cfg.seed);
      fork
        tdc_after_write(0.21 + 2.5 * point);
      join_none
      bus_write(ADDR_CTRL, 32'h1);
      wait (tdc_rst_n === 1'b0);
      wait (tdc_rst_n === 1'b1);
      wait_starts(die_starts + 1);
      stop_lines();
      wait_lines_read();
    end

    // Hold a long reset
    note("long TDC reset");
    fork
      pulse_tdc(0.0, 300.0);
    join_none
    #230;
    expect_register_bits(ADDR_STATUS, 32'h5, 32'h0, "during a long TDC reset");
    bus_write(ADDR_SEED, 32'h5EED_0001);
    expect_register(ADDR_SEED, 32'h5EED_0001, "written during a TDC reset");
    wait (tdc_rst_n === 1'b1);
    wait_status(32'h4, 32'h4, 2000, "after a TDC reset");
    expect_register(ADDR_LINES, 0, "after a TDC reset");

    clear_status();
    cfg = bench_cfg(24, 900, 16'h2000, 0);
    start_lines(cfg);
    finish_lines(die_starts + 1);
    check_end_state(0, 0);
  endtask

  // rd_rst_n alone
  task automatic run_reset_rd();
    line_cfg_t cfg;
    int count;

    bus_write(ADDR_IRQ_ENABLE, 32'hF);
    clear_status();
    stall_percent = 25;
    long_stall_chance = 0;
    cfg = bench_cfg(48, 3200, 16'h2000, 0);
    start_lines(cfg);

    // Sweep over a word's crossing
    note("rd_rst_n swept over a word's crossing");
    for (int point = 0; point < 10; point++) begin
      wait_taken(12);
      @(word_taken);
      #(0.05 + point * 0.71);
      pulse_rd_eager();
    end

    // Reset between lines
    note("rd_rst_n between lines");
    count = lines_read;
    while (lines_read == count) @(posedge clk_rd);
    #0.4;
    pulse_rd_eager();

    finish_lines(die_starts + 2);
    check_end_state(0, 0);
  endtask

  // hresetn alone
  task automatic run_reset_h();
    line_cfg_t cfg;
    logic [31:0] data;
    int first;
    int starts;

    bus_write(ADDR_IRQ_ENABLE, 32'hF);
    clear_status();
    stall_percent = 15;

    // Reset in mid-exposure
    // The lines in progress finish, and no new line starts.
    note("hresetn in mid-exposure");
    cfg = bench_cfg(400, 2000, 16'h1000, 0);
    start_lines(cfg);
    wait_starts(die_starts + 2);
    #40;
    fork
      pulse_h_minimum();
    join_none
    #1;
    wait (hresetn === 1'b0);
    #12;
    // Access inside the reset
    // Every access gets OKAY and has no effect, even a byte write.
    ahb_ops.delete();
    ahb_ops.push_back(make_op(ADDR_SEED, 1, 3'd2, 32'hDEAD_BEEF));
    ahb_ops.push_back(make_op(ADDR_EXPOSURE, 1, 3'd0, 32'h0000_0077));
    ahb_ops.push_back(make_op(ADDR_ID, 0, 3'd2, 0));
    ahb_ops.push_back(make_op(ADDR_CTRL, 1, 3'd2, 32'h3));
    bus_run();
    foreach (ahb_ops[i])
      if (ahb_ops[i].error) fail($sformatf("AHB access %0d got ERROR during hresetn", i));
    wait (hresetn === 1'b1);

    // Access in the first cycle
    bus_write(ADDR_SEED, 32'h1357_9BDF);
    expect_register(ADDR_SEED, 32'h1357_9BDF, "first write after hresetn");
    expect_register(ADDR_CTRL, 0, "after hresetn");
    expect_register(ADDR_EXPOSURE, 4096, "after hresetn");
    expect_register(ADDR_BUDGET, 32'h3FFFF, "after hresetn");
    expect_register(ADDR_IRQ_ENABLE, 0, "after hresetn");
    expect_register(ADDR_TEST, 0, "after hresetn");
    if (irq !== 1'b0) fail("irq high after hresetn");
    starts = die_starts;
    wait_lines_read();
    #1500;
    if (die_starts != starts) fail("a line started after hresetn cleared ENABLE");

    // Hold hresetn over the end of a line
    // The sequencer comes back for the next line while the settings side is in reset, and
    // must wait for the image of the reset values, whose ENABLE is 0.
    note("long hresetn over the end of a line");
    cfg = bench_cfg(48, 1200, 16'h2000, 0);
    start_lines(cfg);
    wait_starts(die_starts + 1);
    starts = die_starts;
    pulse_h(10.0, 800.0);
    #2000;
    if (die_starts != starts) fail("a line started after a long hresetn cleared ENABLE");
    wait_lines_read();

    // Sweep over a settings transfer
    // The first write after each reset must land whole.
    note("hresetn swept over a settings transfer");
    for (int point = 0; point < 8; point++) begin
      fork
        h_after_write(0.21 + 2.5 * point);
      join_none
      bus_write(ADDR_EXPOSURE, 32'(100 + point));
      wait (hresetn === 1'b0);
      wait (hresetn === 1'b1);
      cfg = bench_cfg(24 + point, 500 + 30 * point, 16'h2000, point % 2);
      start_lines(cfg);
      finish_lines(die_starts + 1);
    end

    // Run a line on reset values
    // ENABLE alone must give L = 4096 and the full budget.
    note("line on reset values after hresetn");
    pulse_h_minimum();
    cfg = bench_cfg(4096, 32'h3FFFF, 0, 0);
    die_next = cfg.die;
    image_source = -1;
    bus_write(ADDR_CTRL, 32'h1);
    finish_lines(die_starts + 1);

    bus_write(ADDR_IRQ_ENABLE, 32'hF);
    clear_status();
    cfg = bench_cfg(32, 1200, 16'h2000, 0);
    start_lines(cfg);
    finish_lines(die_starts + 1);
    check_end_state(0, 0);
  endtask

  // All resets together and overlapping, at their minimum length
  task automatic run_reset_all();
    line_cfg_t cfg;
    int mix;

    // Each mix lands in a window while the line before is read out. The first asserts tdc, rd
    // and h at one instant, the others pairs and all three with random offsets.
    int mixes [6] = '{7, 3, 5, 6, 7, 7};
    stall_percent = 20;
    for (int point = 0; point < 6; point++) begin
      mix = mixes[point];
      note($sformatf("resets %s%s%s in mid-traffic", mix[0] ? "tdc " : "", mix[1] ? "rd " : "", mix[2] ? "h" : ""));
      cfg = bench_cfg(300, 2400, 16'h2000, point == 3);
      if (!reg_irq_enable[0]) bus_write(ADDR_IRQ_ENABLE, 32'hF);
      start_lines(cfg);
      wait_starts(die_starts + 2);
      #(30.0 + random_below(40000) / 1000.0);

      // Clear ENABLE first, so that no line races the resent image. The lines in progress go on.
      stop_lines();
      fork
        if (mix[0]) pulse_tdc(point == 0 ? 0.0 : random_below(20000) / 1000.0, 50.0);
        if (mix[1]) pulse_rd(point == 0 ? 0.0 : random_below(20000) / 1000.0, 50.0);
        if (mix[2]) pulse_h(point == 0 ? 0.0 : random_below(20000) / 1000.0, 50.0);
      join
      wait_lines_read();
      expect_register(ADDR_LINES, 32'(lines_coded), "after resets");
      if (mix[2]) expect_reset_values("after resets");
    end

    bus_write(ADDR_IRQ_ENABLE, 32'hF);
    clear_status();
    cfg = bench_cfg(40, 2000, 16'h2000, 0);
    start_lines(cfg);
    finish_lines(die_starts + 2);
    check_end_state(0, 0);
  endtask

  // Registers
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] patterns [4];
    logic [11:0] writable [6];
    logic [11:0] unmapped [8];
    int seen;
    int count;
    int quiet;
    line_cfg_t cfg;

    // Check reset values
    note("reset values");
    expect_register(ADDR_ID, ID_VALUE, "first access after reset");
    expect_register_bits(ADDR_STATUS, 32'h3, 0, "after reset");
    expect_register(ADDR_LINES, 0, "after reset");
    expect_register(ADDR_DROPS, 0, "after reset");
    expect_register(ADDR_IRQ_STATUS, 0, "after reset");
    expect_reset_values("after reset");
    wait_status(32'hF, 32'h4, 2000, "after reset");

    // Write and read back
    note("read and write");
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    writable = '{ADDR_CTRL, ADDR_EXPOSURE, ADDR_BUDGET, ADDR_SEED, ADDR_IRQ_ENABLE, ADDR_TEST};
    foreach (writable[r]) begin
      foreach (patterns[p]) begin
        data = patterns[p];
        if (writable[r] == ADDR_CTRL) data = data & ~32'h1;
        bus_write(writable[r], data);
        expect_register(writable[r], data & field_mask(writable[r]), "read back");
      end
    end
    bus_write(ADDR_IRQ_ENABLE, 32'hF);
    repeat (2) @(posedge hclk);
    if (irq !== 1'b0) fail("irq high with IRQ_STATUS clear");
    bus_write(ADDR_CTRL, 0);
    bus_write(ADDR_TEST, 0);
    bus_write(ADDR_EXPOSURE, 4096);
    bus_write(ADDR_BUDGET, 32'h3FFFF);

    // Write read-only registers
    note("read-only registers");
    bus_write(ADDR_ID, 32'hFFFF_FFFF);
    bus_write(ADDR_STATUS, 32'hFFFF_FFFF);
    bus_write(ADDR_LINES, 32'hFFFF_FFFF);
    bus_write(ADDR_DROPS, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, ID_VALUE, "after a write to ID");
    expect_register_bits(ADDR_STATUS, 32'hFFFF_FFFB, 0, "after a write to STATUS");
    expect_register(ADDR_LINES, 0, "after a write to LINES");
    expect_register(ADDR_DROPS, 0, "after a write to DROPS");

    // Access unmapped addresses
    note("unmapped addresses");
    unmapped = '{12'h02C, 12'h030, 12'h0FC, 12'h100, 12'h404, 12'h804, 12'h80C, 12'hFFC};
    foreach (unmapped[u]) begin
      bus_write(unmapped[u], 32'hFFFF_FFFE);
      expect_register(unmapped[u], 0, "unmapped");
    end
    expect_register(ADDR_CTRL, 0, "after unmapped writes");
    expect_register(ADDR_BUDGET, 32'h3FFFF, "after unmapped writes");
    expect_register(ADDR_SEED, reg_seed, "after unmapped writes");
    expect_register(ADDR_IRQ_ENABLE, 32'hF, "after unmapped writes");

    // Try every size but a word
    note("ERROR responses");
    bus_write(ADDR_SEED, 32'h0BAD_F00D);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_ops.delete();
      ahb_ops.push_back(make_op(ADDR_SEED, 1, 3'(size), 32'hFFFF_FFFF));
      ahb_ops.push_back(make_op(ADDR_SEED, 0, 3'(size), 0));
      ahb_ops.push_back(make_op(ADDR_SEED, 0, 3'd2, 0));
      bus_run();
      if (!ahb_ops[0].error || !ahb_ops[1].error) fail($sformatf("size %0d access got no ERROR", size));
      if (ahb_ops[2].error || ahb_ops[2].rdata !== 32'h0BAD_F00D)
        fail($sformatf("SEED reads %h after a size %0d write", ahb_ops[2].rdata, size));
    end

    // Interleave another slave's wait states
    note("hsel, htrans and hready");
    ahb_ops.delete();
    ahb_ops.push_back(other_op(3));
    ahb_ops.push_back(make_op(ADDR_SEED, 1, 3'd2, 32'h1111_2222));
    ahb_ops.push_back(other_op(2));
    ahb_ops.push_back(make_op(ADDR_SEED, 0, 3'd2, 0));
    ahb_ops.push_back(other_op(0));
    ahb_ops.push_back(make_op(ADDR_EXPOSURE, 1, 3'd2, 32'h0000_0321));
    ahb_ops.push_back(other_op(4));
    ahb_ops.push_back(make_op(ADDR_EXPOSURE, 0, 3'd2, 0));
    bus_run();
    if (ahb_ops[3].rdata !== 32'h1111_2222) fail($sformatf("SEED reads %h after a write behind wait states", ahb_ops[3].rdata));
    if (ahb_ops[7].rdata !== 32'h321) fail($sformatf("EXPOSURE reads %h after a write behind wait states", ahb_ops[7].rdata));
    bus_write(ADDR_EXPOSURE, 4096);

    // Clear IRQ_STATUS.LINE against its set
    // Reads alternate with clears, so some sets land on a clearing edge, where the bit must stay
    // set for the next read. A set on the edge between a read and its clear goes unseen, so
    // only some of the sets can be counted.
    note("W1C against the hardware set");
    clear_status();
    cfg = bench_cfg(16, 100, 16'h2000, 0);
    start_lines(cfg);
    count = die_starts;
    seen = 0;
    quiet = 0;
    while (quiet < 4) begin
      if (die_starts >= count + 12 && reg_ctrl[0]) stop_lines();
      ahb_ops.delete();
      for (int i = 0; i < 16; i++) begin
        ahb_ops.push_back(make_op(ADDR_IRQ_STATUS, 0, 3'd2, 0));
        ahb_ops.push_back(make_op(ADDR_IRQ_STATUS, 1, 3'd2, 32'h1));
      end
      bus_run();
      for (int i = 0; i < 32; i += 2) if (ahb_ops[i].rdata[IRQ_LINE]) seen++;
      if (lines_read > 0 && !ahb_ops[30].rdata[IRQ_CUT] && $realtime > last_trailer_at + 210)
        fail("IRQ_STATUS.CUT clear after a cut line");
      if (!reg_ctrl[0] && expected.size() == 0 && !u_die.in_line && $realtime > last_trailer_at + 210) quiet++;
    end
    note($sformatf("IRQ_STATUS.LINE seen %0d times for %0d lines", seen, lines_read));
    if (seen == 0 || seen > lines_read)
      fail($sformatf("IRQ_STATUS.LINE was seen %0d times for %0d lines, each set on a clearing edge must survive it",
                     seen, lines_read));
    if (irq !== 1'b1) fail("irq low with IRQ_STATUS.CUT enabled");
    bus_write(ADDR_IRQ_STATUS, 32'h8);
    expect_register(ADDR_IRQ_STATUS, 0, "after clearing CUT");
    repeat (2) @(posedge hclk);
    if (irq !== 1'b0) fail("irq high after clearing CUT");
    expect_register(ADDR_LINES, 32'(lines_coded), "after six lines");

    // Watch a settings transfer
    // The transfer crosses two synchronizers, so the reads right behind the write find
    // STATUS.SYNC set, and it must clear within 40 hclk cycles.
    // SYNC must read 1 from the first transfer after the write until the image has arrived
    note("settings transfer in STATUS");
    for (int i = 0; i < 4; i++) begin
      logic [11:0] address;
      address = i == 0 ? ADDR_SEED : i == 1 ? ADDR_EXPOSURE : i == 2 ? ADDR_BUDGET : ADDR_TEST;
      data = i == 0 ? 32'h600D_5EED : i == 1 ? reg_exposure : i == 2 ? reg_budget : reg_test;
      ahb_ops.delete();
      ahb_ops.push_back(make_op(address, 1, 3'd2, data));
      for (int j = 0; j < 12; j++) ahb_ops.push_back(make_op(ADDR_STATUS, 0, 3'd2, 0));
      bus_run();
      if (!ahb_ops[1].rdata[STATUS_SYNC])
        fail($sformatf("STATUS.SYNC reads 0 in the transfer after a write of register %h", address));
      for (int j = 2; j < 13; j++)
        if (ahb_ops[j].rdata[STATUS_SYNC] && !ahb_ops[j - 1].rdata[STATUS_SYNC])
          fail($sformatf("STATUS.SYNC rises again %0d transfers after a write of register %h", j, address));
      wait_status(32'h8, 32'h0, 200, "after a settings write");
    end

    // RUNNING must stay 1 across the boundaries of back-to-back lines
    note("STATUS.RUNNING read in every cycle across line boundaries");
    count = 0;
    seen = 0;
    for (int batch = 0; batch < 4; batch++) begin
      int first;
      cfg = bench_cfg(batch == 0 ? 20 : batch == 1 ? 53 : batch == 2 ? 97 : 151, 0, 0, 0);
      start_lines(cfg);
      wait_starts(die_starts + 2);
      first = die_starts;
      while (die_starts < first + 25) begin
        ahb_ops.delete();
        for (int j = 0; j < 200; j++) ahb_ops.push_back(make_op(ADDR_STATUS, 0, 3'd2, 0));
        bus_run();
        foreach (ahb_ops[j]) begin
          seen++;
          if (!ahb_ops[j].rdata[0]) count++;
        end
      end
      stop_lines();
      wait_lines_read();
    end
    note($sformatf("STATUS.RUNNING read %0d times while lines ran, 0 in %0d", seen, count));
    if (count != 0) fail($sformatf("STATUS.RUNNING reads 0 in %0d of %0d reads while lines run", count, seen));

    // Drop events
    // A die that ignores its gate overflows the queue during a rescan, and the drops are
    // counted until the next TDC reset.
    note("drops from a die that ignores its gate");
    clear_status();
    cfg = bench_cfg(640, 4000, 32'h10000, 0);
    cfg.test = 32'h71;
    cfg.die.share = 9'd256;
    cfg.die.mask = 8'd0;
    cfg.die.threshold = rescan_threshold(3'd7);
    die_defy_gate = 1;
    start_lines(cfg);
    wait_starts(die_starts + 1);

    // Clear EXPOSURE with ENABLE while the line runs
    // The line keeps the settings that it started with, so its drops must still be added.
    bus_write(ADDR_EXPOSURE, 0);
    stop_lines();
    wait_lines_read();
    die_defy_gate = 0;
    repeat (45) @(posedge hclk);
    bus_read(ADDR_DROPS, data);
    note($sformatf("DROPS reads %0d", data));
    if (data == 0 || data > 32'hFFFF) fail($sformatf("DROPS reads %h after a die ignored its gate through rescans", data));
    expect_register_bits(ADDR_IRQ_STATUS, 32'h2, 32'h2, "after drops");
    pulse_tdc(0.0, 50.0);
    wait_status(32'h4, 32'h4, 2000, "after a TDC reset");
    expect_register(ADDR_DROPS, 0, "after a TDC reset");
    expect_register(ADDR_LINES, 0, "after a TDC reset");
    bus_write(ADDR_TEST, 0);

    // Run a long-range line
    note("long-range line");
    clear_status();
    cfg = bench_cfg(300, 1000, 16'h1000, 1);
    start_lines(cfg);
    wait_starts(die_starts + 1);
    check_running(cfg);
    finish_lines(die_starts);
    expect_register_bits(ADDR_STATUS, 32'h3, 32'h2, "after a long-range line");

    // Reset hclk alone
    note("hresetn and the first access after it");
    pulse_h_minimum();
    bus_write(ADDR_BUDGET, 32'h0001_2345);
    expect_register(ADDR_BUDGET, 32'h0001_2345, "first write after hresetn");
    bus_write(ADDR_BUDGET, 32'h3FFFF);
    expect_reset_values("after hresetn");
    expect_register(ADDR_IRQ_STATUS, 0, "after hresetn");
    status_known = 1;
    cut_seen = 0;
    lines_read = 0;
    check_end_state(0, 0);
    run_scan_function();
  endtask

  // Function on scan_clk with scan_mode high
  // Unbiased counts with SEED unchanged
  // Each line has the same settings and SEED 0. Every pixel's mean of sum(c) x 2^e over its events
  // must lie within four standard errors of 1. Outside the sign-off bench, it runs for minutes.
  task automatic run_unbiased();
    line_cfg_t cfg;
    int lines;
    int worst_pixel;
    real worst;
    real mean_low;
    real mean_high;
    real error_low;
    real error_high;
    real distance;
    lines = 24;
    if ($value$plusargs("lines=%d", lines)) ;
    die_junk = 0;
    stall_percent = 0;
    long_stall_chance = 0;
    cfg = bench_cfg(9000, 32'h3FFFF, 32'hE666, 0);
    cfg.seed = 0;
    cfg.test = 32'h70;
    cfg.die.share = 9'd256;
    cfg.die.mask = 8'd1;
    cfg.die.peak = 8'd40;
    cfg.die.step = 8'd3;
    cfg.die.threshold = rescan_threshold(3'd7);
    note($sformatf("%0d lines of 9000 cycles at TEST.DEPTH 7 with SEED 0", lines));
    unbiased_on = 1;
    start_lines(cfg);
    finish_lines(die_starts + lines);
    unbiased_on = 0;

    worst = 0;
    worst_pixel = -1;
    for (int k = 0; k < NPIX; k++) begin
      if (estimate_lines[k] < 8) begin
        fail($sformatf("pixel %0d has %0d lines to judge", k, estimate_lines[k]));
        continue;
      end
      mean_low = estimate_low[k] / estimate_lines[k];
      mean_high = estimate_high[k] / estimate_lines[k];
      error_low = $sqrt((estimate_low_squares[k] / estimate_lines[k] - mean_low * mean_low)
                        / (estimate_lines[k] - 1));
      error_high = $sqrt((estimate_high_squares[k] / estimate_lines[k] - mean_high * mean_high)
                         / (estimate_lines[k] - 1));
      distance = 0;
      if (mean_low > 1.0) distance = (mean_low - 1.0) / error_low;
      if (mean_high < 1.0) distance = (1.0 - mean_high) / error_high;
      $display("FIGURE unbiased_pixel_%0d %0.4f %0.4f %0.4f", k, mean_low, mean_high, distance);
      if (distance > worst) begin
        worst = distance;
        worst_pixel = k;
      end
      if (distance > 4.0)
        fail($sformatf("pixel %0d: mean sum(c) x 2^e over events between %0.4f and %0.4f, %0.1f standard errors from 1",
                       k, mean_low, mean_high, distance));
    end
    note($sformatf("worst pixel %0d, %0.2f standard errors from 1", worst_pixel, worst));
  endtask

  task automatic run_scan_function();
    line_cfg_t cfg;

    // Swap every clock to scan_clk inside a reset of all domains
    note("scan mode: resets and clock swap");
    @(negedge hclk) #0.3;
    tdc_rst_n = 0;
    rd_rst_n = 0;
    hresetn = 0;
    #60.0;
    scan_mode = 1;
    period_a = 10.0;
    scan_clocks = 1;
    repeat (6) @(posedge scan_clk);

    // Check the port values in reset
    #1.0;
    if (pix_gate !== '1) fail($sformatf("scan mode: gates %h low during tdc_rst_n", ~pix_gate));
    if (rd_valid !== 1'b0) fail("scan mode: rd_valid not low during rd_rst_n");
    if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("scan mode: AHB slave not OKAY during hresetn");

    // Release on scan_clk
    @(negedge scan_clk) #0.3;
    tdc_rst_n = 1;
    rd_rst_n = 1;
    @(posedge scan_clk) #0.3;
    hresetn = 1;
    wait_status(32'h4, 32'h4, 5000, "scan mode: after the resets");

    // Write and read back on scan_clk
    note("scan mode: registers");
    expect_register(ADDR_ID, ID_VALUE, "scan mode");
    bus_write(ADDR_SEED, 32'h5CA4_C10C);
    expect_register(ADDR_SEED, 32'h5CA4_C10C, "scan mode");

    // Run one line, cut short by its budget to keep the coding short
    note("scan mode: one line");
    bus_write(ADDR_IRQ_ENABLE, 32'hF);
    clear_status();
    cfg = bench_cfg(40, 300, 16'h2000, 0);
    start_lines(cfg);
    finish_lines(die_starts + 1);

    // Cut a window with a TDC reset
    // The reset comes just after a falling edge, so that it acts on the next rising edge
    // before the die judges the gates.
    note("scan mode: TDC reset in a window");
    cfg = bench_cfg(300, 300, 16'h2000, 0);
    start_lines(cfg);
    wait_starts(die_starts + 1);
    stop_lines();
    #600.0;
    @(negedge scan_clk) #0.3;
    pulse_tdc(0.0, 100.0);
    wait_lines_read();
    wait_status(32'h4, 32'h4, 5000, "scan mode: after a TDC reset");
    expect_register(ADDR_LINES, 0, "scan mode: after a TDC reset");
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin
    string value;
    line_cfg_t first_cfg;
    if ($value$plusargs("test=%s", value)) test_name = value;
    if ($value$plusargs("cases=%s", value)) case_root = value;
    if ($value$plusargs("case=%s", value)) case_name = value;
    if ($value$plusargs("period_ns=%f", period_a)) ;
    if ($value$plusargs("seed=%d", bench_seed)) ;
    if ($value$plusargs("watchdog_us=%f", watchdog_us)) ;
    if ($test$plusargs("trace")) trace = 1;
    random_state = random_state ^ 32'(bench_seed * 32'h2545F491);
    if (random_state == 0) random_state = 1;
    if (case_name == "") case_name = test_name;

    reset_register_model();
    first_cfg = bench_cfg(64, 1000, 0, 0);
    die_next = first_cfg.die;
    drive_idle();
    note($sformatf("test %s, TDC clock A period %0.3f ns, seed %0d", test_name, period_a, bench_seed));

    // Release all resets after 50 ns
    #50.0;
    tdc_rst_n = 1;
    rd_rst_n = 1;
    hresetn = 1;
    note("resets released");

    // Only the registers run accesses the bus in the first cycle after the reset
    if (test_name != "registers") repeat (8) @(posedge hclk);

    case (test_name)
      "workload":     run_workload();
      "forward", "endline", "rescan", "budget", "saturate":
                      run_case_test(case_name);
      "backpressure": begin
                        stall_percent = 50;
                        long_stall_chance = 4;
                        run_case_test(case_name);
                      end
      "reset_tdc":    run_reset_tdc();
      "reset_rd":     run_reset_rd();
      "reset_h":      run_reset_h();
      "reset_all":    run_reset_all();
      "registers":    run_registers();
      "unbiased":     run_unbiased();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    note($sformatf("%0d lines read, %0d words, %0d aborted, %0d pixels exact against the die, %0d with a rescan",
                   lines_total, words_taken, lines_aborted, exact_pixels, rescanned_pixels));
    if (spacing_checked > 0)
      note($sformatf("line spacing checked on %0d pairs, worst L + %0d cycles", spacing_checked, spacing_worst));
    if (total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", total_errors());
    $finish;
  endtask

  // Watchdog
  initial begin
    real limit;
    #1;
    limit = watchdog_us;
    if (limit <= 0) begin
      case (test_name)
        "workload":  limit = 250.0;
        "reset_tdc": limit = 120.0;
        "registers": limit = 120.0;
        default:     limit = 80.0;
      endcase
    end
    #(limit * 1000.0);
    $display("BENCH FAIL: watchdog at %0.0f us, %0d lines started, %0d expected lines waiting, %0d words of the first taken",
             limit, die_starts, expected.size(), taken);
    $finish;
  end

endmodule

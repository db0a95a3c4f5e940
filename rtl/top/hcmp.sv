// Kurtatsch-HCMP top

module hcmp
  import hcmp_pkg::*;
  import coder_pkg::*;
(
  input  logic                clk_tdc_a,
  input  logic                clk_tdc_b,
  input  logic                clk_rd,
  input  logic                hclk,
  input  logic                scan_clk,

  input  logic                tdc_rst_n,
  input  logic                rd_rst_n,
  input  logic                hresetn,

  input  logic [NPIX-1:0]     pix_valid,
  input  logic [8*NPIX-1:0]   pix_bin,
  output logic [NPIX-1:0]     pix_gate,

  output logic [31:0]         rd_data,
  output logic                rd_valid,
  output logic                rd_last,
  input  logic                rd_ready,

  // The slave ignores hburst, hprot and the byte address, and scan insertion stitches the top's
  // own chains from scan_in.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                hsel,
  input  logic [11:0]         haddr,
  input  logic [1:0]          htrans,
  input  logic                hwrite,
  input  logic [2:0]          hsize,
  input  logic [2:0]          hburst,
  input  logic [3:0]          hprot,
  input  logic [31:0]         hwdata,
  input  logic                hready,
  output logic [31:0]         hrdata,
  output logic                hreadyout,
  output logic                hresp,
  output logic                irq,

  input  logic                scan_mode,
  input  logic                scan_en,
  input  logic [CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CHAINS-1:0]   scan_out
);

  localparam int SETTINGS_BITS = 76;
  localparam int STATUS_BITS = 35;

  logic                              clk_tdc;
  logic                              clk_rd_tree;
  logic                              hclk_tree;
  logic                              top_on_a;
  logic                              top_on_b;

  logic                              tdc_sync_rst_n;
  logic                              rd_sync_rst_n;

  logic                              enable;
  logic                              long_range;
  logic [19:0]                       exposure;
  logic [17:0]                       budget;
  logic [31:0]                       seed;
  logic                              test_pass;
  logic [2:0]                        test_depth;
  logic                              settings_write;
  logic                              settings_busy;
  logic [STATUS_BITS-1:0]            bus_status;
  logic [3:0]                        bus_events;

  logic                              image_valid;
  logic [SETTINGS_BITS-1:0]          image;
  logic [STATUS_BITS-1:0]            tdc_status;
  logic                              status_running;
  logic                              status_long;
  logic                              status_ready;
  logic [15:0]                       lines;
  logic [15:0]                       drops;
  logic [3:0]                        tdc_events;

  logic                              sel_b;
  logic                              window;
  logic                              drain;
  logic [31:0]                       line_seed;
  logic                              line_pass;
  logic [2:0]                        line_depth;

  logic [LANES-1:0]                  lane_clk_a;
  logic [LANES-1:0]                  lane_clk_b;
  logic [LANES-1:0]                  lane_ready;
  logic [LANES-1:0]                  lane_idle;
  logic [LANES-1:0]                  lane_drain_done;
  logic [LANES-1:0]                  lane_sat;
  logic [LANES*16-1:0]               lane_drops;

  logic [LANES-1:0]                  dl_valid;
  logic [LANES*STAGE_ADDR_BITS-1:0]  dl_addr;
  logic [LANES*WORD_BITS-1:0]        dl_data;
  logic [LANES*OUT_EXP_BITS-1:0]     dl_exp;

  logic                              coder_start;
  logic [17:0]                       coder_budget;
  logic                              coder_active;
  logic                              coder_done;
  logic                              coder_cut;
  logic                              stage_read;
  logic [2:0]                        stage_lane;
  logic [STAGE_ADDR_BITS-1:0]        stage_address;
  logic [(LANES+2)*WORD_BITS-1:0]    chain_data;
  logic [(LANES+2)*OUT_EXP_BITS-1:0] chain_exponent;

  logic                              queue_write_reset;
  logic [QUEUE_FREE_BITS-1:0]        queue_free;
  logic                              queue_write;
  logic [32:0]                       queue_write_data;
  logic                              queue_read_reset;
  logic                              queue_valid;
  logic [32:0]                       queue_read_data;
  logic                              queue_take;

  // Clocks
  top_clock u_clock (
    .clk_tdc_a   (clk_tdc_a),
    .clk_tdc_b   (clk_tdc_b),
    .clk_rd      (clk_rd),
    .hclk        (hclk),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .tdc_rst_n   (tdc_rst_n),
    .sel_b       (sel_b),
    .clk_tdc     (clk_tdc),
    .clk_rd_tree (clk_rd_tree),
    .hclk_tree   (hclk_tree),
    .on_a        (top_on_a),
    .on_b        (top_on_b)
  );

  // Domain resets
  reset_sync u_tdc_reset (
    .clk       (clk_tdc),
    .rst_n_in  (tdc_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (tdc_sync_rst_n)
  );

  reset_sync u_rd_reset (
    .clk       (clk_rd_tree),
    .rst_n_in  (rd_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rd_sync_rst_n)
  );

  // Registers
  // The slave takes hresetn as it comes, because AHB releases it on an hclk edge and a master
  // may start a transfer in the first cycle after it. While idle the slave's next state is its
  // reset state, so even a release off the edge changes nothing.
  ahb_regs u_regs (
    .hclk           (hclk_tree),
    .rst_n          (hresetn),
    .hsel           (hsel),
    .haddr          (haddr[11:2]),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .irq            (irq),
    .enable         (enable),
    .long_range     (long_range),
    .exposure       (exposure),
    .budget         (budget),
    .seed           (seed),
    .test_pass      (test_pass),
    .test_depth     (test_depth),
    .settings_write (settings_write),
    .settings_busy  (settings_busy),
    .status_running (bus_status[0]),
    .status_long    (bus_status[1]),
    .status_ready   (bus_status[2]),
    .lines          (bus_status[18:3]),
    .drops          (bus_status[34:19]),
    .events         (bus_events)
  );

  // Settings in, status out
  cfg_sync #(
    .SETTINGS_BITS (SETTINGS_BITS),
    .STATUS_BITS   (STATUS_BITS),
    .EVENT_BITS    (4)
  ) u_cfg_sync (
    .hclk           (hclk_tree),
    .clk_tdc        (clk_tdc),
    .hresetn        (hresetn),
    .tdc_rst_n      (tdc_rst_n),
    .scan_mode      (scan_mode),
    .settings_write (settings_write),
    .settings       ({test_depth, test_pass, seed, budget, exposure, long_range, enable}),
    .settings_busy  (settings_busy),
    .status         (bus_status),
    .status_events  (bus_events),
    .image_valid    (image_valid),
    .image          (image),
    .tdc_status     (tdc_status),
    .tdc_events     (tdc_events)
  );

  assign tdc_status = {drops, lines, status_ready, status_long, status_running};

  // Line sequence
  line_seq u_seq (
    .clk             (clk_tdc),
    .rst_n           (tdc_sync_rst_n),
    .image_valid     (image_valid),
    .image_enable    (image[0]),
    .image_range     (image[1]),
    .image_exposure  (image[21:2]),
    .image_budget    (image[39:22]),
    .image_seed      (image[71:40]),
    .image_pass      (image[72]),
    .image_depth     (image[75:73]),
    .lane_clk_a      (lane_clk_a),
    .lane_clk_b      (lane_clk_b),
    .top_clk_a       (top_on_a),
    .top_clk_b       (top_on_b),
    .sel_b           (sel_b),
    .lane_ready      (lane_ready),
    .lane_idle       (lane_idle),
    .lane_drain_done (lane_drain_done),
    .lane_sat        (lane_sat),
    .lane_drops      (lane_drops),
    .window          (window),
    .drain           (drain),
    .seed            (line_seed),
    .pass            (line_pass),
    .depth           (line_depth),
    .coder_active    (coder_active),
    .coder_done      (coder_done),
    .coder_cut       (coder_cut),
    .coder_start     (coder_start),
    .coder_budget    (coder_budget),
    .status_running  (status_running),
    .status_long     (status_long),
    .status_ready    (status_ready),
    .lines           (lines),
    .drops           (drops),
    .events          (tdc_events)
  );

  // Lanes
  hcmp_lane u_lane0 (
    .pix_valid     (pix_valid[0 * PIXELS +: PIXELS]),
    .pix_bin       (pix_bin[0 * 8 * PIXELS +: 8 * PIXELS]),
    .pix_gate      (pix_gate[0 * PIXELS +: PIXELS]),
    .clk_tdc_a     (clk_tdc_a),
    .clk_tdc_b     (clk_tdc_b),
    .scan_clk      (scan_clk),
    .tdc_rst_n     (tdc_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out      (scan_out[0 * LANE_CHAINS +: LANE_CHAINS]),
    .ctl_lane      (3'd0),
    .ctl_sel_b     (sel_b),
    .ctl_window    (window),
    .ctl_drain     (drain),
    .ctl_seed      (line_seed),
    .ctl_depth     (line_depth),
    .ctl_pass      (line_pass),
    .st_clk_a      (lane_clk_a[0]),
    .st_clk_b      (lane_clk_b[0]),
    .st_ready      (lane_ready[0]),
    .st_idle       (lane_idle[0]),
    .st_drain_done (lane_drain_done[0]),
    .st_sat        (lane_sat[0]),
    .st_drops      (lane_drops[0 * 16 +: 16]),
    .dl_valid      (dl_valid[0]),
    .dl_addr       (dl_addr[0 * STAGE_ADDR_BITS +: STAGE_ADDR_BITS]),
    .dl_data       (dl_data[0 * WORD_BITS +: WORD_BITS]),
    .dl_exp        (dl_exp[0 * OUT_EXP_BITS +: OUT_EXP_BITS])
  );

  hcmp_lane u_lane1 (
    .pix_valid     (pix_valid[1 * PIXELS +: PIXELS]),
    .pix_bin       (pix_bin[1 * 8 * PIXELS +: 8 * PIXELS]),
    .pix_gate      (pix_gate[1 * PIXELS +: PIXELS]),
    .clk_tdc_a     (clk_tdc_a),
    .clk_tdc_b     (clk_tdc_b),
    .scan_clk      (scan_clk),
    .tdc_rst_n     (tdc_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out      (scan_out[1 * LANE_CHAINS +: LANE_CHAINS]),
    .ctl_lane      (3'd1),
    .ctl_sel_b     (sel_b),
    .ctl_window    (window),
    .ctl_drain     (drain),
    .ctl_seed      (line_seed),
    .ctl_depth     (line_depth),
    .ctl_pass      (line_pass),
    .st_clk_a      (lane_clk_a[1]),
    .st_clk_b      (lane_clk_b[1]),
    .st_ready      (lane_ready[1]),
    .st_idle       (lane_idle[1]),
    .st_drain_done (lane_drain_done[1]),
    .st_sat        (lane_sat[1]),
    .st_drops      (lane_drops[1 * 16 +: 16]),
    .dl_valid      (dl_valid[1]),
    .dl_addr       (dl_addr[1 * STAGE_ADDR_BITS +: STAGE_ADDR_BITS]),
    .dl_data       (dl_data[1 * WORD_BITS +: WORD_BITS]),
    .dl_exp        (dl_exp[1 * OUT_EXP_BITS +: OUT_EXP_BITS])
  );

  hcmp_lane u_lane2 (
    .pix_valid     (pix_valid[2 * PIXELS +: PIXELS]),
    .pix_bin       (pix_bin[2 * 8 * PIXELS +: 8 * PIXELS]),
    .pix_gate      (pix_gate[2 * PIXELS +: PIXELS]),
    .clk_tdc_a     (clk_tdc_a),
    .clk_tdc_b     (clk_tdc_b),
    .scan_clk      (scan_clk),
    .tdc_rst_n     (tdc_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out      (scan_out[2 * LANE_CHAINS +: LANE_CHAINS]),
    .ctl_lane      (3'd2),
    .ctl_sel_b     (sel_b),
    .ctl_window    (window),
    .ctl_drain     (drain),
    .ctl_seed      (line_seed),
    .ctl_depth     (line_depth),
    .ctl_pass      (line_pass),
    .st_clk_a      (lane_clk_a[2]),
    .st_clk_b      (lane_clk_b[2]),
    .st_ready      (lane_ready[2]),
    .st_idle       (lane_idle[2]),
    .st_drain_done (lane_drain_done[2]),
    .st_sat        (lane_sat[2]),
    .st_drops      (lane_drops[2 * 16 +: 16]),
    .dl_valid      (dl_valid[2]),
    .dl_addr       (dl_addr[2 * STAGE_ADDR_BITS +: STAGE_ADDR_BITS]),
    .dl_data       (dl_data[2 * WORD_BITS +: WORD_BITS]),
    .dl_exp        (dl_exp[2 * OUT_EXP_BITS +: OUT_EXP_BITS])
  );

  hcmp_lane u_lane3 (
    .pix_valid     (pix_valid[3 * PIXELS +: PIXELS]),
    .pix_bin       (pix_bin[3 * 8 * PIXELS +: 8 * PIXELS]),
    .pix_gate      (pix_gate[3 * PIXELS +: PIXELS]),
    .clk_tdc_a     (clk_tdc_a),
    .clk_tdc_b     (clk_tdc_b),
    .scan_clk      (scan_clk),
    .tdc_rst_n     (tdc_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out      (scan_out[3 * LANE_CHAINS +: LANE_CHAINS]),
    .ctl_lane      (3'd3),
    .ctl_sel_b     (sel_b),
    .ctl_window    (window),
    .ctl_drain     (drain),
    .ctl_seed      (line_seed),
    .ctl_depth     (line_depth),
    .ctl_pass      (line_pass),
    .st_clk_a      (lane_clk_a[3]),
    .st_clk_b      (lane_clk_b[3]),
    .st_ready      (lane_ready[3]),
    .st_idle       (lane_idle[3]),
    .st_drain_done (lane_drain_done[3]),
    .st_sat        (lane_sat[3]),
    .st_drops      (lane_drops[3 * 16 +: 16]),
    .dl_valid      (dl_valid[3]),
    .dl_addr       (dl_addr[3 * STAGE_ADDR_BITS +: STAGE_ADDR_BITS]),
    .dl_data       (dl_data[3 * WORD_BITS +: WORD_BITS]),
    .dl_exp        (dl_exp[3 * OUT_EXP_BITS +: OUT_EXP_BITS])
  );

  hcmp_lane u_lane4 (
    .pix_valid     (pix_valid[4 * PIXELS +: PIXELS]),
    .pix_bin       (pix_bin[4 * 8 * PIXELS +: 8 * PIXELS]),
    .pix_gate      (pix_gate[4 * PIXELS +: PIXELS]),
    .clk_tdc_a     (clk_tdc_a),
    .clk_tdc_b     (clk_tdc_b),
    .scan_clk      (scan_clk),
    .tdc_rst_n     (tdc_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out      (scan_out[4 * LANE_CHAINS +: LANE_CHAINS]),
    .ctl_lane      (3'd4),
    .ctl_sel_b     (sel_b),
    .ctl_window    (window),
    .ctl_drain     (drain),
    .ctl_seed      (line_seed),
    .ctl_depth     (line_depth),
    .ctl_pass      (line_pass),
    .st_clk_a      (lane_clk_a[4]),
    .st_clk_b      (lane_clk_b[4]),
    .st_ready      (lane_ready[4]),
    .st_idle       (lane_idle[4]),
    .st_drain_done (lane_drain_done[4]),
    .st_sat        (lane_sat[4]),
    .st_drops      (lane_drops[4 * 16 +: 16]),
    .dl_valid      (dl_valid[4]),
    .dl_addr       (dl_addr[4 * STAGE_ADDR_BITS +: STAGE_ADDR_BITS]),
    .dl_data       (dl_data[4 * WORD_BITS +: WORD_BITS]),
    .dl_exp        (dl_exp[4 * OUT_EXP_BITS +: OUT_EXP_BITS])
  );

  hcmp_lane u_lane5 (
    .pix_valid     (pix_valid[5 * PIXELS +: PIXELS]),
    .pix_bin       (pix_bin[5 * 8 * PIXELS +: 8 * PIXELS]),
    .pix_gate      (pix_gate[5 * PIXELS +: PIXELS]),
    .clk_tdc_a     (clk_tdc_a),
    .clk_tdc_b     (clk_tdc_b),
    .scan_clk      (scan_clk),
    .tdc_rst_n     (tdc_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out      (scan_out[5 * LANE_CHAINS +: LANE_CHAINS]),
    .ctl_lane      (3'd5),
    .ctl_sel_b     (sel_b),
    .ctl_window    (window),
    .ctl_drain     (drain),
    .ctl_seed      (line_seed),
    .ctl_depth     (line_depth),
    .ctl_pass      (line_pass),
    .st_clk_a      (lane_clk_a[5]),
    .st_clk_b      (lane_clk_b[5]),
    .st_ready      (lane_ready[5]),
    .st_idle       (lane_idle[5]),
    .st_drain_done (lane_drain_done[5]),
    .st_sat        (lane_sat[5]),
    .st_drops      (lane_drops[5 * 16 +: 16]),
    .dl_valid      (dl_valid[5]),
    .dl_addr       (dl_addr[5 * STAGE_ADDR_BITS +: STAGE_ADDR_BITS]),
    .dl_data       (dl_data[5 * WORD_BITS +: WORD_BITS]),
    .dl_exp        (dl_exp[5 * OUT_EXP_BITS +: OUT_EXP_BITS])
  );

  hcmp_lane u_lane6 (
    .pix_valid     (pix_valid[6 * PIXELS +: PIXELS]),
    .pix_bin       (pix_bin[6 * 8 * PIXELS +: 8 * PIXELS]),
    .pix_gate      (pix_gate[6 * PIXELS +: PIXELS]),
    .clk_tdc_a     (clk_tdc_a),
    .clk_tdc_b     (clk_tdc_b),
    .scan_clk      (scan_clk),
    .tdc_rst_n     (tdc_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[6 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out      (scan_out[6 * LANE_CHAINS +: LANE_CHAINS]),
    .ctl_lane      (3'd6),
    .ctl_sel_b     (sel_b),
    .ctl_window    (window),
    .ctl_drain     (drain),
    .ctl_seed      (line_seed),
    .ctl_depth     (line_depth),
    .ctl_pass      (line_pass),
    .st_clk_a      (lane_clk_a[6]),
    .st_clk_b      (lane_clk_b[6]),
    .st_ready      (lane_ready[6]),
    .st_idle       (lane_idle[6]),
    .st_drain_done (lane_drain_done[6]),
    .st_sat        (lane_sat[6]),
    .st_drops      (lane_drops[6 * 16 +: 16]),
    .dl_valid      (dl_valid[6]),
    .dl_addr       (dl_addr[6 * STAGE_ADDR_BITS +: STAGE_ADDR_BITS]),
    .dl_data       (dl_data[6 * WORD_BITS +: WORD_BITS]),
    .dl_exp        (dl_exp[6 * OUT_EXP_BITS +: OUT_EXP_BITS])
  );

  hcmp_lane u_lane7 (
    .pix_valid     (pix_valid[7 * PIXELS +: PIXELS]),
    .pix_bin       (pix_bin[7 * 8 * PIXELS +: 8 * PIXELS]),
    .pix_gate      (pix_gate[7 * PIXELS +: PIXELS]),
    .clk_tdc_a     (clk_tdc_a),
    .clk_tdc_b     (clk_tdc_b),
    .scan_clk      (scan_clk),
    .tdc_rst_n     (tdc_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out      (scan_out[7 * LANE_CHAINS +: LANE_CHAINS]),
    .ctl_lane      (3'd7),
    .ctl_sel_b     (sel_b),
    .ctl_window    (window),
    .ctl_drain     (drain),
    .ctl_seed      (line_seed),
    .ctl_depth     (line_depth),
    .ctl_pass      (line_pass),
    .st_clk_a      (lane_clk_a[7]),
    .st_clk_b      (lane_clk_b[7]),
    .st_ready      (lane_ready[7]),
    .st_idle       (lane_idle[7]),
    .st_drain_done (lane_drain_done[7]),
    .st_sat        (lane_sat[7]),
    .st_drops      (lane_drops[7 * 16 +: 16]),
    .dl_valid      (dl_valid[7]),
    .dl_addr       (dl_addr[7 * STAGE_ADDR_BITS +: STAGE_ADDR_BITS]),
    .dl_data       (dl_data[7 * WORD_BITS +: WORD_BITS]),
    .dl_exp        (dl_exp[7 * OUT_EXP_BITS +: OUT_EXP_BITS])
  );

  // Staging
  // The read chains run from lane 0 east to lane 3 and from lane 7 west to lane 4. Each stage
  // drives link lane + 1 and reads link lane in the west half or lane + 2 in the east half, so
  // links 0 and LANES + 1 are the open ends.
  assign chain_data[0 +: WORD_BITS] = '0;
  assign chain_exponent[0 +: OUT_EXP_BITS] = '0;
  assign chain_data[(LANES + 1) * WORD_BITS +: WORD_BITS] = '0;
  assign chain_exponent[(LANES + 1) * OUT_EXP_BITS +: OUT_EXP_BITS] = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_stage
    localparam int CHAIN_IN = lane < LANES / 2 ? lane : lane + 2;
    localparam int CHAIN_OUT = lane + 1;

    stage_write #(
      .LANE (lane)
    ) u_write (
      .clk                (clk_tdc),
      .rst_n              (tdc_sync_rst_n),
      .dl_valid           (dl_valid[lane]),
      .dl_addr            (dl_addr[lane * STAGE_ADDR_BITS +: STAGE_ADDR_BITS]),
      .dl_data            (dl_data[lane * WORD_BITS +: WORD_BITS]),
      .dl_exp             (dl_exp[lane * OUT_EXP_BITS +: OUT_EXP_BITS]),
      .read               (stage_read),
      .read_lane          (stage_lane),
      .read_address       (stage_address),
      .chain_data_in      (chain_data[CHAIN_IN * WORD_BITS +: WORD_BITS]),
      .chain_exponent_in  (chain_exponent[CHAIN_IN * OUT_EXP_BITS +: OUT_EXP_BITS]),
      .chain_data_out     (chain_data[CHAIN_OUT * WORD_BITS +: WORD_BITS]),
      .chain_exponent_out (chain_exponent[CHAIN_OUT * OUT_EXP_BITS +: OUT_EXP_BITS])
    );
  end

  // Coder
  coder u_coder (
    .clk           (clk_tdc),
    .rst_n         (tdc_sync_rst_n),
    .start         (coder_start),
    .budget        (coder_budget),
    .active        (coder_active),
    .line_done     (coder_done),
    .line_cut      (coder_cut),
    .stage_read    (stage_read),
    .stage_lane    (stage_lane),
    .stage_address (stage_address),
    .west_data     (chain_data[(LANES / 2) * WORD_BITS +: WORD_BITS]),
    .west_exponent (chain_exponent[(LANES / 2) * OUT_EXP_BITS +: OUT_EXP_BITS]),
    .east_data     (chain_data[(LANES / 2 + 1) * WORD_BITS +: WORD_BITS]),
    .east_exponent (chain_exponent[(LANES / 2 + 1) * OUT_EXP_BITS +: OUT_EXP_BITS]),
    .queue_reset   (queue_write_reset),
    .queue_free    (queue_free),
    .queue_write   (queue_write),
    .queue_data    (queue_write_data)
  );

  // Output queue
  out_fifo #(
    .ADDRESS_BITS (QUEUE_ADDRESS_BITS),
    .WIDTH        (33),
    .FREE_BITS    (QUEUE_FREE_BITS)
  ) u_queue (
    .clk_write    (clk_tdc),
    .clk_read     (clk_rd_tree),
    .tdc_rst_n    (tdc_rst_n),
    .rd_rst_n     (rd_rst_n),
    .scan_mode    (scan_mode),
    .write_reset  (queue_write_reset),
    .write_free   (queue_free),
    .write_enable (queue_write),
    .write_data   (queue_write_data),
    .read_reset   (queue_read_reset),
    .read_valid   (queue_valid),
    .read_data    (queue_read_data),
    .read_take    (queue_take)
  );

  // Readout stream
  rd_stream u_stream (
    .clk         (clk_rd_tree),
    .rst_n       (rd_sync_rst_n),
    .queue_reset (queue_read_reset),
    .queue_valid (queue_valid),
    .queue_data  (queue_read_data),
    .queue_take  (queue_take),
    .rd_data     (rd_data),
    .rd_valid    (rd_valid),
    .rd_last     (rd_last),
    .rd_ready    (rd_ready)
  );

  // The top's own chains are stitched by scan insertion
  assign scan_out[CHAINS-1:LANES*LANE_CHAINS] = '0;

endmodule

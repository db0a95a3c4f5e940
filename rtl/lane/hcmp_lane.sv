// Histogram lane

module hcmp_lane
  import hcmp_pkg::*;
(
  // Pixel die
  input  logic [PIXELS-1:0]            pix_valid,
  input  logic [8*PIXELS-1:0]          pix_bin,
  output logic [PIXELS-1:0]            pix_gate,

  // Clocks and reset
  input  logic                         clk_tdc_a,
  input  logic                         clk_tdc_b,
  input  logic                         scan_clk,
  input  logic                         tdc_rst_n,

  // Scan
  input  logic                         scan_mode,
  input  logic                         scan_en,
  input  logic [LANE_CHAINS-1:0]       scan_in,
  output logic [LANE_CHAINS-1:0]       scan_out,

  // Control from the top
  input  logic [2:0]                   ctl_lane,
  input  logic                         ctl_sel_b,
  input  logic                         ctl_window,
  input  logic                         ctl_drain,
  input  logic [31:0]                  ctl_seed,
  input  logic [2:0]                   ctl_depth,
  input  logic                         ctl_pass,

  // Status to the top
  output logic                         st_clk_a,
  output logic                         st_clk_b,
  output logic                         st_ready,
  output logic                         st_idle,
  output logic                         st_drain_done,
  output logic                         st_sat,
  output logic [15:0]                  st_drops,

  // Drain link
  output logic                         dl_valid,
  output logic [7:0]                   dl_addr,
  output logic [WORD_BITS-1:0]         dl_data,
  output logic [OUT_EXP_BITS-1:0]      dl_exp
);

  logic                      clk;
  logic                      rst_n;
  logic                      window_south;
  logic                      window_opening;
  logic                      drain_start;
  logic [31:0]               seed;
  logic                      pass_all;
  logic [COUNT_BITS-1:0]     threshold;
  logic [COUNT_BITS-1:0]     ceiling;
  logic                      clear;
  logic [BANK_ADDR_BITS-1:0] clear_addr;
  logic [191:0]              random;
  logic [PIXELS-1:0]         event_valid;
  logic [8*PIXELS-1:0]       event_bin;
  logic [PIXELS-1:0]         hold;
  logic [PIXELS-1:0]         pixel_idle;
  logic [PIXELS-1:0]         dropped;
  logic [PIXELS-1:0]         saturated;
  logic [PIXELS-1:0]         drain_read;
  logic [BANK_ADDR_BITS-1:0] drain_addr;
  logic [EXP_BITS-1:0]       exponent [PIXELS];
  logic [COUNT_BITS-1:0]     peak [PIXELS];
  logic [WORD_BITS-1:0]      bank_word [PIXELS];

  // Chains are stitched by the flow
  assign scan_out = '0;

  // Clock and reset
  lane_clock u_clock (
    .clk_tdc_a (clk_tdc_a),
    .clk_tdc_b (clk_tdc_b),
    .scan_clk  (scan_clk),
    .tdc_rst_n (tdc_rst_n),
    .scan_mode (scan_mode),
    .sel_b     (ctl_sel_b),
    .clk       (clk),
    .on_a      (st_clk_a),
    .on_b      (st_clk_b)
  );

  reset_sync u_reset (
    .clk       (clk),
    .rst_n_in  (tdc_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n)
  );

  // Control and status
  lane_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_window     (ctl_window),
    .ctl_drain      (ctl_drain),
    .ctl_seed       (ctl_seed),
    .ctl_depth      (ctl_depth),
    .ctl_pass       (ctl_pass),
    .window_south   (window_south),
    .window_opening (window_opening),
    .drain_start    (drain_start),
    .seed           (seed),
    .pass_all       (pass_all),
    .threshold      (threshold),
    .ceiling        (ceiling),
    .clear          (clear),
    .clear_addr     (clear_addr),
    .event_valid    (event_valid),
    .pixel_idle     (pixel_idle),
    .dropped        (dropped),
    .saturated      (saturated),
    .st_ready       (st_ready),
    .st_idle        (st_idle),
    .st_sat         (st_sat),
    .st_drops       (st_drops)
  );

  // Pixel ports
  lane_ports u_ports (
    .clk            (clk),
    .rst_n          (rst_n),
    .pix_valid      (pix_valid),
    .pix_bin        (pix_bin),
    .pix_gate       (pix_gate),
    .window_south   (window_south),
    .hold           (hold),
    .event_valid    (event_valid),
    .event_bin      (event_bin)
  );

  // Random bits
  lane_lfsr u_lfsr (
    .clk    (clk),
    .rst_n  (rst_n),
    .load   (window_opening),
    .seed   (seed),
    .lane   (ctl_lane),
    .random (random)
  );

  // Pixels and banks
  for (genvar p = 0; p < PIXELS; p++) begin : gen_pixel

    logic                      bank_read;
    logic [BANK_ADDR_BITS-1:0] bank_read_addr;
    logic                      bank_write;
    logic [BANK_ADDR_BITS-1:0] bank_write_addr;
    logic [WORD_BITS-1:0]      bank_write_word;
    logic [WORD_BITS-1:0]      bank_write_mask;

    pixel_hist u_hist (
      .clk             (clk),
      .rst_n           (rst_n),
      .pass_all        (pass_all),
      .threshold       (threshold),
      .ceiling         (ceiling),
      .thin_bits       (random[24*p +: 15]),
      .round_bits      (random[24*p+15 +: 4]),
      .event_valid     (event_valid[p]),
      .event_bin       (event_bin[8*p +: 8]),
      .clear           (clear),
      .clear_addr      (clear_addr),
      .drain_read      (drain_read[p]),
      .drain_addr      (drain_addr),
      .line_done       (st_drain_done),
      .bank_read       (bank_read),
      .bank_read_addr  (bank_read_addr),
      .bank_read_word  (bank_word[p]),
      .bank_write      (bank_write),
      .bank_write_addr (bank_write_addr),
      .bank_write_word (bank_write_word),
      .bank_write_mask (bank_write_mask),
      .hold            (hold[p]),
      .idle            (pixel_idle[p]),
      .dropped         (dropped[p]),
      .saturated       (saturated[p]),
      .exponent        (exponent[p]),
      .peak            (peak[p])
    );

    bank_ram u_bank (
      .clk        (clk),
      .read       (bank_read),
      .read_addr  (bank_read_addr),
      .read_word  (bank_word[p]),
      .write      (bank_write),
      .write_addr (bank_write_addr),
      .write_word (bank_write_word),
      .write_mask (bank_write_mask)
    );

  end

  // Drain
  lane_drain u_drain (
    .clk           (clk),
    .rst_n         (rst_n),
    .drain_start   (drain_start),
    .exponent      (exponent),
    .peak          (peak),
    .bank_word     (bank_word),
    .drain_read    (drain_read),
    .drain_addr    (drain_addr),
    .dl_valid      (dl_valid),
    .dl_addr       (dl_addr),
    .dl_data       (dl_data),
    .dl_exp        (dl_exp),
    .st_drain_done (st_drain_done)
  );

endmodule

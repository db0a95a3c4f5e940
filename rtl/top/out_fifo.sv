// Output queue

module out_fifo #(
  parameter int ADDRESS_BITS = 4,
  parameter int WIDTH = 33,
  parameter int FREE_BITS = 5
) (
  input  logic                 clk_write,
  input  logic                 clk_read,
  input  logic                 tdc_rst_n,
  input  logic                 rd_rst_n,
  input  logic                 scan_mode,

  output logic                 write_reset,
  output logic [FREE_BITS-1:0] write_free,
  input  logic                 write_enable,
  input  logic [WIDTH-1:0]     write_data,

  output logic                 read_reset,
  output logic                 read_valid,
  output logic [WIDTH-1:0]     read_data,
  input  logic                 read_take
);

  localparam int DEPTH = 1 << ADDRESS_BITS;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  logic                    write_rst_n;
  logic                    read_rst_n;

  logic [WIDTH-1:0]        memory [DEPTH];

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_at_read;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_at_write;
  logic [POINTER_BITS-1:0] read_pointer_at_write;
  logic [POINTER_BITS-1:0] used;

  // Reset each side on its own clock
  // A side asserts its own domain's reset at once and the other's on its clock, so its outputs change
  // on its own edges. Each side's pointer chain is one flop longer than the reset's, so that the
  // other side's cleared pointer arrives no sooner than the reset that covers it.
  reset_join u_write_reset (
    .clk         (clk_write),
    .own_rst_n   (tdc_rst_n),
    .other_rst_n (rd_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_out   (write_rst_n)
  );

  reset_join u_read_reset (
    .clk         (clk_read),
    .own_rst_n   (rd_rst_n),
    .other_rst_n (tdc_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_out   (read_rst_n)
  );

  assign write_reset = !write_rst_n;
  assign read_reset = !read_rst_n;

  // Write side
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge clk_write) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge clk_write) begin
    if (write_enable && write_rst_n) begin
      memory[write_pointer[ADDRESS_BITS-1:0]] <= write_data;
    end
  end

  // Count free entries from the read pointer as last seen
  for (genvar index = 0; index < POINTER_BITS; index++) begin : g_read_sync
    sync_bit #(.STAGES(3)) u_sync (
      .clk (clk_write),
      .d   (read_gray[index]),
      .q   (read_gray_at_write[index])
    );
  end

  always_comb begin
    read_pointer_at_write = read_gray_at_write;
    for (int shift = 1; shift < POINTER_BITS; shift++) begin
      read_pointer_at_write = read_pointer_at_write ^ (read_gray_at_write >> shift);
    end
  end

  assign used = write_pointer - read_pointer_at_write;

  always_ff @(posedge clk_write) begin
    if (!write_rst_n) begin
      write_free <= '0;
    end else begin
      write_free <= FREE_BITS'(DEPTH) - FREE_BITS'(used);
    end
  end

  // Read side
  for (genvar index = 0; index < POINTER_BITS; index++) begin : g_write_sync
    sync_bit #(.STAGES(3)) u_sync (
      .clk (clk_read),
      .d   (write_gray[index]),
      .q   (write_gray_at_read[index])
    );
  end

  assign read_valid = read_rst_n && read_gray != write_gray_at_read;
  assign read_data = memory[read_pointer[ADDRESS_BITS-1:0]];
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge clk_read) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_take && read_valid) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Never write a full queue
  // The check starts after the first reset, because a simulator that starts its flops at random
  // values can show the synchronized reset released before the first clock edge.
`ifndef SYNTHESIS
  logic checking;

  initial checking = 1'b0;

  always_ff @(posedge clk_write) begin
    if (!write_rst_n) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk_write) begin
    if (write_rst_n && checking) begin
      assert (!(write_enable && used == POINTER_BITS'(DEPTH)));
    end
  end
`endif

endmodule

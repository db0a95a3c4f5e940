// Settings and status transfer

module cfg_sync #(
  parameter int SETTINGS_BITS = 76,
  parameter int STATUS_BITS = 35,
  parameter int EVENT_BITS = 4
) (
  input  logic                     hclk,
  input  logic                     clk_tdc,
  input  logic                     hresetn,
  input  logic                     tdc_rst_n,
  input  logic                     scan_mode,

  input  logic                     settings_write,
  input  logic [SETTINGS_BITS-1:0] settings,
  output logic                     settings_busy,
  output logic [STATUS_BITS-1:0]   status,
  output logic [EVENT_BITS-1:0]    status_events,

  output logic                     image_valid,
  output logic [SETTINGS_BITS-1:0] image,
  input  logic [STATUS_BITS-1:0]   tdc_status,
  input  logic [EVENT_BITS-1:0]    tdc_events
);

  logic                     bus_rst_n;
  logic                     tdc_side_rst_n;

  logic                     pending;
  logic                     request;
  logic                     send;
  logic [SETTINGS_BITS-1:0] held;
  logic                     request_at_tdc;
  logic                     ack;
  logic                     ack_at_bus;

  logic                     status_request;
  logic                     snapshot;
  logic [STATUS_BITS-1:0]   status_held;
  logic [EVENT_BITS-1:0]    events_held;
  logic [EVENT_BITS-1:0]    events_seen;
  logic                     status_request_at_bus;
  logic                     status_ack;
  logic                     status_ack_at_tdc;

  // Reset each side of both handshakes on its own clock
  // Either reset clears both sides, so that neither is left mid-handshake, and each side takes the
  // other domain's reset through two flops.
  reset_join u_bus_reset (
    .clk         (hclk),
    .own_rst_n   (hresetn),
    .other_rst_n (tdc_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_out   (bus_rst_n)
  );

  reset_join u_tdc_reset (
    .clk         (clk_tdc),
    .own_rst_n   (tdc_rst_n),
    .other_rst_n (hresetn),
    .scan_mode   (scan_mode),
    .rst_n_out   (tdc_side_rst_n)
  );

  // Send the settings image
  // The reset value of pending sends the whole image again after either reset.
  assign send = pending && !request && !ack_at_bus;
  assign settings_busy = settings_write || pending || request || ack_at_bus;

  always_ff @(posedge hclk) begin
    if (!bus_rst_n) begin
      pending <= 1'b1;
      request <= 1'b0;
    end else begin
      if (settings_write) begin
        pending <= 1'b1;
      end else if (send) begin
        pending <= 1'b0;
      end
      if (send) begin
        request <= 1'b1;
      end else if (ack_at_bus) begin
        request <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (send) begin
      held <= settings;
    end
  end

  sync_bit #(.STAGES(2)) u_request_sync (
    .clk (clk_tdc),
    .d   (request),
    .q   (request_at_tdc)
  );

  // Take the image in the TDC domain
  always_ff @(posedge clk_tdc) begin
    if (!tdc_side_rst_n) begin
      ack <= 1'b0;
      image_valid <= 1'b0;
    end else begin
      ack <= request_at_tdc;
      if (request_at_tdc && !ack) begin
        image_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_tdc) begin
    if (request_at_tdc && !ack) begin
      image <= held;
    end
  end

  sync_bit #(.STAGES(2)) u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_at_bus)
  );

  // Snapshot status and collect events between snapshots
  assign snapshot = !status_request && !status_ack_at_tdc;

  always_ff @(posedge clk_tdc) begin
    if (!tdc_side_rst_n) begin
      status_request <= 1'b0;
      events_seen <= '0;
    end else begin
      if (snapshot) begin
        status_request <= 1'b1;
        events_seen <= '0;
      end else begin
        events_seen <= events_seen | tdc_events;
        if (status_ack_at_tdc) begin
          status_request <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_tdc) begin
    if (snapshot) begin
      status_held <= tdc_status;
      events_held <= events_seen | tdc_events;
    end
  end

  sync_bit #(.STAGES(2)) u_status_request_sync (
    .clk (hclk),
    .d   (status_request),
    .q   (status_request_at_bus)
  );

  // Take status on the bus side
  always_ff @(posedge hclk) begin
    if (!bus_rst_n) begin
      status_ack <= 1'b0;
      status <= '0;
      status_events <= '0;
    end else begin
      status_ack <= status_request_at_bus;
      status_events <= '0;
      if (status_request_at_bus && !status_ack) begin
        status <= status_held;
        status_events <= events_held;
      end
    end
  end

  sync_bit #(.STAGES(2)) u_status_ack_sync (
    .clk (clk_tdc),
    .d   (status_ack),
    .q   (status_ack_at_tdc)
  );

endmodule

// Configuration and status transfer

module ccalf_cfg_sync
  import ccalf_pkg::*;
(
  input  logic    hclk,
  input  logic    hresetn,
  input  logic    scan_en,
  input  config_t committed,
  input  logic    commit_pulse,
  output logic    st_frame_error_event,
  output logic    st_configured,
  output logic    st_transfer_pending,

  input  logic    clk,
  input  logic    rst_n,
  output logic    core_cfg_valid,
  output config_t core_cfg,
  input  logic    frame_error
);

  // hclk side
  logic    dirty;
  logic    request;
  logic    ack_seen;
  logic    need_seen;
  logic    pending;
  logic    start;
  logic    settled;
  logic [3:0] settle_count;
  config_t transfer;

  // clk side
  logic request_seen;
  logic taken;
  logic ack;
  logic need;
  logic capture;

  // Frame error
  logic fe_request;
  logic fe_owed;
  logic fe_launch;
  logic fe_ack;
  logic fe_ack_seen;
  logic fe_request_seen;

  // Record request: toggle handshake, hclk to clk
  ccalf_sync u_sync_request (
    .clk(clk),
    .d  (request),
    .q  (request_seen)
  );

  // Record acknowledge: toggle handshake, clk to hclk
  ccalf_sync u_sync_ack (
    .clk(hclk),
    .d  (ack),
    .q  (ack_seen)
  );

  // Configuration needed: level, clk to hclk
  ccalf_sync u_sync_need (
    .clk(hclk),
    .d  (need),
    .q  (need_seen)
  );

  // Configured: level, clk to hclk
  ccalf_sync u_sync_configured (
    .clk(hclk),
    .d  (core_cfg_valid),
    .q  (st_configured)
  );

  // Frame error request: four-phase handshake, clk to hclk
  ccalf_sync u_sync_frame_error (
    .clk(hclk),
    .d  (fe_request),
    .q  (fe_request_seen)
  );

  // Frame error acknowledge, hclk to clk
  ccalf_sync u_sync_frame_error_ack (
    .clk(clk),
    .d  (fe_ack),
    .q  (fe_ack_seen)
  );

  assign pending = request ^ ack_seen;
  assign start   = settled && !pending && (dirty || need_seen);

  // Report a transfer as pending from the registered commit on, and while the set is dirty or the core
  // asks for one, because the request toggles only a cycle or two later and the poll must not see a gap
  assign st_transfer_pending = pending || dirty || commit_pulse || need_seen;

  // Hold off new records for 16 hclk cycles after hresetn. The reset can flip the request
  // toggle while an older toggle is still in flight, so the core can capture up to three clk
  // cycles later, and its acknowledge takes two more hclk cycles to return. The count covers
  // both as long as the clk period is not longer than the hclk period, as in both modes.
  // The count stops once settled, so its gate opens again only for hresetn.
  logic settle_clk;

  ccalf_clock_gate u_gate_settle (.clk(hclk), .enable(!settled || !hresetn), .scan_en, .gclk(settle_clk));

  always_ff @(posedge settle_clk) begin
    if (!hresetn) begin
      settle_count <= '0;
      settled      <= 1'b0;
    end else begin
      settle_count <= settle_count + 4'd1;
      settled      <= &settle_count;
    end
  end

  // Send the committed set when dirty or asked for
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= 1'b0;
      dirty   <= 1'b1;
    end else begin
      if (start)
        request <= !request;
      if (commit_pulse)
        dirty <= 1'b1;
      else if (start)
        dirty <= 1'b0;
    end
  end

  // Load the transfer register, held while a request is pending
  logic transfer_clk;

  ccalf_clock_gate u_gate_transfer (.clk(hclk), .enable(start), .scan_en, .gclk(transfer_clk));

  always_ff @(posedge transfer_clk)
    transfer <= committed;

  assign capture = request_seen != taken;

  // Follow the request toggle in and out of reset. A toggle seen during reset is acknowledged
  // but not taken into effect, and the need level makes the hclk side send again.
  always_ff @(posedge clk) begin
    taken <= request_seen;
    ack   <= taken;
  end

  // Drop the need before the acknowledge leaves, to avoid a second transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need           <= 1'b1;
      core_cfg_valid <= 1'b0;
    end else if (capture) begin
      need           <= 1'b0;
      core_cfg_valid <= 1'b1;
    end
  end

  // Capture the record, stable since before the request toggled
  logic capture_clk;

  ccalf_clock_gate u_gate_capture (.clk, .enable(capture), .scan_en, .gclk(capture_clk));

  always_ff @(posedge capture_clk)
    core_cfg <= transfer;

  // Raise the request for a frame error once the previous handshake has ended, and hold an error that
  // comes meanwhile. Reset only lowers the request, which the hclk side never takes for an event.
  assign fe_launch = !fe_request && !fe_ack_seen && (fe_owed || frame_error);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fe_request <= 1'b0;
      fe_owed    <= 1'b0;
    end else begin
      if (fe_launch)
        fe_request <= 1'b1;
      else if (fe_ack_seen)
        fe_request <= 1'b0;
      fe_owed <= (fe_owed || frame_error) && !fe_launch;
    end
  end

  // Take each raised request once, and acknowledge it
  always_ff @(posedge hclk)
    fe_ack <= fe_request_seen;

  assign st_frame_error_event = fe_request_seen && !fe_ack;

endmodule

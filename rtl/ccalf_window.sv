// Position window

module ccalf_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         lb_valid,
  output logic         lb_ready,
  input  logic [39:0]  lb_ra,
  input  logic [39:0]  lb_rb,
  input  logic [39:0]  lb_rc,
  input  logic [39:0]  lb_rd,
  input  logic [43:0]  lb_tgt,
  input  logic [9:0]   lb_col,
  input  logic         lb_last_col,
  input  logic [6:0]   lb_row,
  input  logic         lb_first_row,
  input  logic         lb_last_row,
  input  logic         lb_vb_on,
  input  logic         lb_slice_last,
  input  logic [11:0]  lb_width,
  input  logic [4:0]   lb_columns,
  input  logic         fill_abort,

  output logic         pos_valid,
  input  logic         pos_ready,
  output logic [76:0]  pos_diff,
  output logic [21:0]  pos_tgt,
  output logic         pos_seg_first,
  output logic         pos_seg_last,
  output logic [5:0]   pos_ctu,
  output logic         pos_ctu_first_row,
  output logic         pos_slice_last,
  output logic         idle
);

  // One position a cycle, 2m then 2m+1
  logic take;
  logic odd;

  assign take     = lb_valid && (!pos_valid || pos_ready);
  assign lb_ready = take && odd;

  always_ff @(posedge clk) begin
    if (!rst_n || fill_abort) begin
      odd       <= 1'b0;
      pos_valid <= 1'b0;
    end else begin
      if (take) odd <= !odd;
      if (take) pos_valid <= 1'b1;
      else if (pos_ready) pos_valid <= 1'b0;
    end
  end

  // Row choice: virtual boundary, then the slice clamp
  logic        boundary_122;
  logic        boundary_124;
  logic [39:0] above;
  logic [39:0] below;
  logic [39:0] below2;

  assign boundary_122 = lb_vb_on && lb_row[5:0] == 6'd61;
  assign boundary_124 = lb_vb_on && lb_row[5:0] == 6'd62;
  assign above        = lb_first_row || boundary_124 ? lb_rb : lb_ra;
  assign below        = boundary_124 ? lb_rb : lb_rc;
  assign below2       = boundary_124 ? lb_rb : boundary_122 || lb_last_row ? lb_rc : lb_rd;

  // Column 4m-1 from the previous beat of the row, clamped at column 0
  logic [9:0] left_centre;
  logic [9:0] left_below;
  logic [9:0] last_centre;
  logic [9:0] last_below;
  logic       left_gclk;

  ccalf_clock_gate u_gate_left (
    .clk    (clk),
    .enable (lb_ready),
    .scan_en(scan_en),
    .gclk   (left_gclk)
  );

  always_ff @(posedge left_gclk) begin
    last_centre <= lb_rb[39:30];
    last_below  <= below[39:30];
  end

  assign left_centre = lb_col == 10'd0 ? lb_rb[9:0] : last_centre;
  assign left_below  = lb_col == 10'd0 ? below[9:0] : last_below;

  // Samples of the position
  logic [9:0] centre;
  logic [6:0][9:0] tap;

  always_comb begin
    if (!odd) begin
      centre = lb_rb[9:0];
      tap[0] = above[9:0];
      tap[1] = left_centre;
      tap[2] = lb_rb[19:10];
      tap[3] = left_below;
      tap[4] = below[9:0];
      tap[5] = below[19:10];
      tap[6] = below2[9:0];
    end else begin
      centre = lb_rb[29:20];
      tap[0] = above[29:20];
      tap[1] = lb_rb[19:10];
      tap[2] = lb_rb[39:30];
      tap[3] = below[19:10];
      tap[4] = below[29:20];
      tap[5] = below[39:30];
      tap[6] = below2[29:20];
    end
  end

  // Differences and position flags
  logic [76:0] diff;
  logic [5:0]  ctu;

  always_comb begin
    for (int i = 0; i < 7; i++) diff[11*i +: 11] = {1'b0, tap[i]} - {1'b0, centre};
  end

  assign ctu = 6'(lb_col[9:5]) + (lb_row[6] ? 6'(lb_columns) : 6'd0);

  logic pos_gclk;

  ccalf_clock_gate u_gate_pos (
    .clk    (clk),
    .enable (take),
    .scan_en(scan_en),
    .gclk   (pos_gclk)
  );

  always_ff @(posedge pos_gclk) begin
    pos_diff          <= diff;
    pos_tgt           <= odd ? lb_tgt[43:22] : lb_tgt[21:0];
    pos_seg_first     <= !odd && lb_col[4:0] == 5'd0;
    pos_seg_last      <= odd && (lb_col[4:0] == 5'd31 || lb_last_col);
    pos_ctu           <= ctu;
    pos_ctu_first_row <= lb_row[5:0] == 6'd0;
    pos_slice_last    <= odd && lb_slice_last;
  end

  assign idle = !pos_valid;

  // Handshake contract
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    pos_valid && !pos_ready |=> pos_valid && $stable(pos_diff) && $stable(pos_tgt) && $stable(pos_ctu));

endmodule

// Crossing bus stages

module ccalf_refbus (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ref_in_valid,
  input  logic [7:0]   ref_in_tag,
  input  logic [255:0] ref_in_data,
  output logic         ref_out_valid,
  output logic [7:0]   ref_out_tag,
  output logic [255:0] ref_out_data
);

  logic         stage_a_valid;
  logic [7:0]   stage_a_tag;
  logic [255:0] stage_a_data;
  logic         stage_b_valid;
  logic [7:0]   stage_b_tag;
  logic [255:0] stage_b_data;
  logic         gclk_a;
  logic         gclk_b;

  // Delay valid, no reset
  always_ff @(posedge clk) begin
    stage_a_valid <= ref_in_valid;
    stage_b_valid <= stage_a_valid;
  end

  // Load stage A from a valid input
  ccalf_clock_gate u_gate_a (
    .clk    (clk),
    .enable (ref_in_valid),
    .scan_en(scan_en),
    .gclk   (gclk_a)
  );

  always_ff @(posedge gclk_a) begin
    stage_a_tag  <= ref_in_tag;
    stage_a_data <= ref_in_data;
  end

  // Load stage B from a valid stage A
  ccalf_clock_gate u_gate_b (
    .clk    (clk),
    .enable (stage_a_valid),
    .scan_en(scan_en),
    .gclk   (gclk_b)
  );

  always_ff @(posedge gclk_b) begin
    stage_b_tag  <= stage_a_tag;
    stage_b_data <= stage_a_data;
  end

  assign ref_out_valid = stage_b_valid;
  assign ref_out_tag   = stage_b_tag;
  assign ref_out_data  = stage_b_data;

endmodule

// Core reset tree

module ccalf_reset_tree #(
  parameter int REPLICAS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  output logic                rst_port_n,
  output logic [REPLICAS-1:0] rst_n_unit,
  output logic                reset_done
);

  logic                rst_sync_n;
  logic [REPLICAS-1:0] stage_1_n;

  ccalf_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_sync_n(rst_sync_n)
  );

  // Register the first stage, one flop per replica and one for the port flops
  always_ff @(posedge clk) begin
    rst_port_n <= rst_sync_n;
    stage_1_n  <= {REPLICAS{rst_sync_n}};
  end

  // Drive the units from the second stage
  always_ff @(posedge clk)
    rst_n_unit <= stage_1_n;

  // Set done one cycle after every replica has released
  always_ff @(posedge clk) begin
    if (!rst_port_n)
      reset_done <= 1'b0;
    else
      reset_done <= &rst_n_unit;
  end

endmodule

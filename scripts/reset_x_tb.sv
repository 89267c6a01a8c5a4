// Control outputs after reset

`timescale 1ns/1ps

module reset_x_tb;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         smp_valid = 1'b0;
  logic         smp_sof = 1'b0;
  logic [159:0] smp_data = '0;
  logic         res_ready = 1'b1;
  logic         ref_in_valid = 1'b0;
  logic [7:0]   ref_in_tag = '0;
  logic [255:0] ref_in_data = '0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = '0;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;

  logic         smp_ready;
  logic         res_valid;
  logic         res_first;
  logic         res_last;
  logic [63:0]  res_data;
  logic         ref_out_valid;
  logic [7:0]   ref_out_tag;
  logic [255:0] ref_out_data;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [23:0]  scan_out;

  ccalf dut (.*);

  always #0.4445 clk = ~clk;
  always #1.0 hclk = ~hclk;

  int failures = 0;

  task automatic check_known(string name, logic value);
    if ($isunknown(value)) begin
      $display("reset_x: FAIL  %s is %b at %0t ps", name, value, $time);
      failures++;
    end else begin
      $display("reset_x: pass  %s is %b", name, value);
    end
  endtask

  initial begin
    // Hold both resets over several cycles of each clock
    repeat (8) @(posedge hclk);
    @(negedge clk) rst_n = 1'b1;
    @(negedge hclk) hresetn = 1'b1;
    $display("reset_x: resets released at %0t ps", $time);

    // Check two cycles after the release, when the synchronizers have passed it on
    repeat (2) @(posedge clk);
    repeat (2) @(posedge hclk);
    #0.1;
    check_known("smp_ready", smp_ready);
    check_known("res_valid", res_valid);
    check_known("res_first", res_first);
    check_known("res_last", res_last);
    check_known("ahb_hreadyout", ahb_hreadyout);
    check_known("ahb_hresp", ahb_hresp);
    check_known("ref_out_valid", ref_out_valid);

    // Keep watching the outputs for some cycles of idle operation
    repeat (64) begin
      @(negedge clk);
      if ($isunknown({smp_ready, res_valid, res_first, res_last, ahb_hreadyout, ahb_hresp, ref_out_valid})) begin
        $display("reset_x: FAIL  a control output is unknown at %0t ps", $time);
        failures++;
        break;
      end
    end

    if (failures) $error("reset_x: %0d checks failed, a control output is unknown after reset", failures);
    else $display("reset_x: PASS, every control output known after reset");
    $finish;
  end

endmodule

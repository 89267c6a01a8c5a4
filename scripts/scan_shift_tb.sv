// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

`include "chains.svh"

  localparam int LONGEST = 1000;
  localparam int CYCLES = LONGEST + 64;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         smp_valid = 1'b0;
  logic         smp_sof = 1'b0;
  logic [159:0] smp_data = '0;
  logic         res_ready = 1'b0;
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
  logic         scan_en = 1'b1;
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

  // Both clocks at the 5 ns shift period, in phase
  always #2.5 clk = ~clk;
  always #2.5 hclk = ~hclk;

  logic pattern [CHAINS][CYCLES];
  int   errors [CHAINS];
  int   checked [CHAINS];

  initial begin
    int failed;
    int expected;

    failed = 0;
    foreach (pattern[chain, cycle]) pattern[chain][cycle] = $urandom;
    foreach (errors[chain]) begin
      errors[chain] = 0;
      checked[chain] = 0;
      if (LENGTH[chain] > LONGEST) $fatal(1, "scan: chain %0d is longer than %0d", chain, LONGEST);
    end
    $display("scan: shifting %0d cycles through %0d chains", CYCLES, CHAINS);

    // Drive each bit after a falling edge, and check scan_out against the bit shifted in LENGTH edges before
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        expected = cycle - LENGTH[chain];
        if (expected >= 0) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][expected] ^ INVERTED[chain])) begin
            if (errors[chain] < 3)
              $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       pattern[chain][expected] ^ INVERTED[chain]);
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    foreach (errors[chain]) begin
      $display("scan: chain %2d, %0d flops, %s, %0d bits checked, %0d wrong", chain, LENGTH[chain],
               INVERTED[chain] ? "inverted" : "upright", checked[chain], errors[chain]);
      if (errors[chain] || !checked[chain]) failed++;
    end
    if (failed) $error("scan: %0d of %0d chains failed", failed, CHAINS);
    else $display("scan: PASS, every chain shifts its pattern to scan_out");
    $finish;
  end

endmodule

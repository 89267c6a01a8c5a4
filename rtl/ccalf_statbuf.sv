// Statistics memory and slice buffers

module ccalf_statbuf
  import ccalf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         desc_push,
  input  slice_desc_t  desc,
  input  logic         fill_abort,
  input  logic         fill_open,
  output logic         fill_open_ack,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic         fill_write,
  input  logic [5:0]   fill_ctu,
  input  logic [2:0]   fill_word,
  input  logic [251:0] fill_wdata,
  output logic         fill_rvalid,
  output logic [251:0] fill_rdata,
  input  logic         fill_close,
  output logic         dec_slice_valid,
  input  logic         dec_slice_ready,
  output logic         dec_slice_buf,
  output slice_desc_t  dec_slice_desc,
  input  logic         dec_rd_valid,
  output logic         dec_rd_ready,
  input  logic         dec_rd_buf,
  input  logic [5:0]   dec_rd_ctu,
  input  logic [2:0]   dec_rd_word,
  output logic         dec_rdata_valid,
  output logic [251:0] dec_rdata,
  input  logic         res_done,
  input  logic         res_done_buf
);

  localparam int BANKS = 3;

  // Descriptor FIFO
  slice_desc_t fifo_entry [2];
  logic [1:0]  fifo_count;
  logic        fifo_head, fifo_tail, fifo_pop;

  for (genvar e = 0; e < 2; e++) begin : g_fifo
    logic        entry_clk;
    slice_desc_t entry;

    ccalf_clock_gate u_entry_gate (
      .clk    (clk),
      .enable (desc_push && fifo_tail == 1'(e)),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) entry <= desc;
    assign fifo_entry[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || fill_abort) begin
      fifo_count <= 2'd0;
      fifo_head  <= 1'b0;
      fifo_tail  <= 1'b0;
    end else begin
      fifo_count <= fifo_count + 2'(desc_push) - 2'(fifo_pop);
      if (desc_push) fifo_tail <= !fifo_tail;
      if (fifo_pop) fifo_head <= !fifo_head;
    end
  end

  // Buffer state
  logic [1:0] busy, complete;
  logic       fill_buf, fill_is_open, dec_buf;

  assign fifo_pop = fill_open && !fill_open_ack && !fill_is_open && !busy[fill_buf] &&
                    fifo_count != 2'd0 && !fill_abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_open_ack <= 1'b0;
      busy          <= '0;
      complete      <= '0;
      fill_buf      <= 1'b0;
      fill_is_open  <= 1'b0;
      dec_buf       <= 1'b0;
    end else begin
      fill_open_ack <= fifo_pop;

      if (res_done) busy[res_done_buf] <= 1'b0;
      if (fill_abort && fill_is_open) begin
        busy[fill_buf] <= 1'b0;
        fill_is_open   <= 1'b0;
      end
      if (fifo_pop) begin
        busy[fill_buf] <= 1'b1;
        fill_is_open   <= 1'b1;
      end

      if (fill_close) begin
        complete[fill_buf] <= 1'b1;
        fill_is_open       <= 1'b0;
        fill_buf           <= !fill_buf;
      end

      if (dec_slice_valid && dec_slice_ready) begin
        complete[dec_buf] <= 1'b0;
        dec_buf           <= !dec_buf;
      end
    end
  end

  // Descriptor of each buffer, loaded when the buffer is assigned
  slice_desc_t buf_desc [2];

  for (genvar b = 0; b < 2; b++) begin : g_buf
    logic        desc_clk;
    slice_desc_t held;

    ccalf_clock_gate u_desc_gate (
      .clk    (clk),
      .enable (fifo_pop && fill_buf == 1'(b)),
      .scan_en(scan_en),
      .gclk   (desc_clk)
    );

    always_ff @(posedge desc_clk) held <= fifo_entry[fifo_head];
    assign buf_desc[b] = held;
  end

  assign dec_slice_valid = complete[dec_buf];
  assign dec_slice_buf   = dec_buf;
  assign dec_slice_desc  = buf_desc[dec_buf];

  // Bank arbitration, fill side first
  logic [1:0] fill_bank, dec_bank;
  logic [7:0] fill_addr, dec_addr;

  assign fill_ready   = 1'b1;
  assign fill_bank    = fill_word[2:1];
  assign dec_bank     = dec_rd_word[2:1];
  assign fill_addr    = {(fill_buf ? 7'd60 : 7'd0) + 7'(fill_ctu), fill_word[0]};
  assign dec_addr     = {(dec_rd_buf ? 7'd60 : 7'd0) + 7'(dec_rd_ctu), dec_rd_word[0]};
  assign dec_rd_ready = !(fill_valid && fill_bank == dec_bank);

  // Write data register, shared by the banks
  logic         wdata_clk;
  logic [251:0] wdata;

  ccalf_clock_gate u_wdata_gate (
    .clk    (clk),
    .enable (fill_valid && fill_write),
    .scan_en(scan_en),
    .gclk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) wdata <= fill_wdata;

  // Read latency, from the cycle a request is accepted to the cycle its data
  // is valid, is 3 cycles on both ports: request register, SRAM read, read
  // data register next to the SRAM.
  logic [BANKS-1:0] req_ce, req_we, out_valid, out_dec;
  logic [7:0]       req_addr  [BANKS];
  logic [255:0]     ram_rdata [BANKS];
  logic [251:0]     out_data  [BANKS];

  for (genvar j = 0; j < BANKS; j++) begin : g_bank
    logic         fill_hit, dec_hit, ce, we, dec, read_done, read_dec, valid, from_dec, data_clk;
    logic [7:0]   addr;
    logic [251:0] data;

    assign fill_hit = fill_valid && fill_bank == 2'(j);
    assign dec_hit  = dec_rd_valid && dec_rd_ready && dec_bank == 2'(j);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ce        <= 1'b0;
        read_done <= 1'b0;
        valid     <= 1'b0;
      end else begin
        ce        <= fill_hit || dec_hit;
        read_done <= ce && !we;
        valid     <= read_done;
      end
    end

    always_ff @(posedge clk) begin
      we       <= fill_hit && fill_write;
      dec      <= !fill_hit;
      addr     <= fill_hit ? fill_addr : dec_addr;
      read_dec <= dec;
      from_dec <= read_dec;
    end

    ccalf_clock_gate u_data_gate (
      .clk    (clk),
      .enable (read_done),
      .scan_en(scan_en),
      .gclk   (data_clk)
    );

    always_ff @(posedge data_clk) data <= ram_rdata[j][251:0];

    assign req_ce[j]    = ce;
    assign req_we[j]    = we;
    assign req_addr[j]  = addr;
    assign out_valid[j] = valid;
    assign out_dec[j]   = from_dec;
    assign out_data[j]  = data;

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(fill_hit && dec_hit));
  end

  ccalf_sram u_st0 (
    .clk  (clk),
    .ce   (req_ce[0]),
    .we   (req_we[0]),
    .addr (req_addr[0]),
    .wdata({4'd0, wdata}),
    .rdata(ram_rdata[0])
  );

  ccalf_sram u_st1 (
    .clk  (clk),
    .ce   (req_ce[1]),
    .we   (req_we[1]),
    .addr (req_addr[1]),
    .wdata({4'd0, wdata}),
    .rdata(ram_rdata[1])
  );

  ccalf_sram u_st2 (
    .clk  (clk),
    .ce   (req_ce[2]),
    .we   (req_we[2]),
    .addr (req_addr[2]),
    .wdata({4'd0, wdata}),
    .rdata(ram_rdata[2])
  );

  // Return paths
  always_comb begin
    fill_rvalid     = 1'b0;
    dec_rdata_valid = 1'b0;
    fill_rdata      = '0;
    dec_rdata       = '0;
    for (int j = 0; j < BANKS; j++) begin
      fill_rvalid     |= out_valid[j] && !out_dec[j];
      dec_rdata_valid |= out_valid[j] && out_dec[j];
      fill_rdata      |= out_data[j] & {252{out_valid[j] && !out_dec[j]}};
      dec_rdata       |= out_data[j] & {252{out_valid[j] && out_dec[j]}};
    end
  end

  // Internal contracts
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    fill_valid |-> fill_is_open && fill_word < 3'd6);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    dec_rd_valid |-> dec_rd_word < 3'd6 && dec_rd_ctu < 6'd60);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    res_done |-> busy[res_done_buf] && !complete[res_done_buf] &&
                 !(fill_is_open && res_done_buf == fill_buf));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    desc_push |-> fifo_count != 2'd2 || fifo_pop);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    fill_close |-> fill_is_open);

endmodule

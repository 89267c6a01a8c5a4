// Configuration status after commits and resets

`timescale 1ns/1ps

module cfg_status_tb;

  localparam logic [11:0] ADDR_CTRL   = 12'h000;
  localparam logic [11:0] ADDR_LAMBDA = 12'h004;
  localparam logic [11:0] ADDR_PASSES = 12'h008;
  localparam logic [11:0] ADDR_WIDTH  = 12'h00C;
  localparam logic [11:0] ADDR_HEIGHT = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD   = 3'b010;

  // Picture of 128 x 16: 32 beats a band, 8 bands, one slice of one CTU
  localparam int PICTURE_WIDTH  = 128;
  localparam int PICTURE_HEIGHT = 16;
  localparam int PICTURE_BEATS  = PICTURE_WIDTH / 4 * PICTURE_HEIGHT / 2;
  localparam int MESSAGE_BEATS  = 11 + 2 * 1;

  // Slice header of that picture without the dump flag, picture number left at 0
  localparam logic [63:0] HEADER_NO_DUMP = 64'hA500_0000_0820_0000;

  // STATUS with frame_error clear
  localparam logic [31:0] STATUS_READY   = 32'h2;
  localparam logic [31:0] STATUS_PENDING = 32'h6;

  // A transfer's acknowledge crosses into the core and back through synchronizers, so the two reads
  // whose data phases end in the first two hclk cycles after its start must still see it pending.
  localparam int MIN_PENDING_READS = 2;
  localparam int POLL_LIMIT        = 400;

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
  logic [1:0]   ahb_htrans = IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = WORD;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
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

  // The slave is alone on the bus, so its ready comes back as the bus ready
  assign ahb_hready = ahb_hreadyout;

  always #0.4445 clk = ~clk;
  initial begin
    #0.37;
    forever #1.0 hclk = ~hclk;
  end

  // Note the last clk edge, for the phase of a core reset's release
  realtime clk_rise = 0.0;
  always @(posedge clk) clk_rise = $realtime;

  int failures = 0;

  task automatic fail(string message);
    $display("cfg_status: FAIL  %s at %0t ps", message, $realtime);
    failures++;
  endtask

  // AHB master
  //
  // Each bus_cycle call presents one address phase (or IDLE) and runs the transfer already in its
  // data phase to its end, so consecutive calls give pipelined transfers. Inputs change 0.2 ns
  // after the hclk edge. With address_late set, the address phase that follows a write is held back
  // to the write's last data-phase cycle, IDLE going to NONSEQ in the wait state.
  bit          data_busy = 1'b0;
  bit          data_write = 1'b0;
  logic [31:0] data_wdata = '0;
  bit          address_late = 1'b0;
  realtime     aligned_time = -1.0;
  realtime     last_edge = 0.0;

  task automatic present(bit valid, bit write, logic [11:0] addr);
    ahb_hsel   = valid;
    ahb_htrans = valid ? NONSEQ : IDLE;
    ahb_haddr  = addr;
    ahb_hwrite = write;
    ahb_hsize  = WORD;
  endtask

  task automatic bus_cycle(bit next_valid, bit next_write, logic [11:0] next_addr, logic [31:0] next_wdata,
                           output logic [31:0] rdata, output logic resp, output int waits);
    bit hold_back;

    if ($realtime != aligned_time) begin
      if (data_busy) fail("bus driver out of step with hclk");
      @(posedge hclk);
      #0.2;
    end

    hold_back = address_late && data_busy && data_write && next_valid;
    present(next_valid && !hold_back, next_write, next_addr);
    ahb_hwdata = data_busy && data_write ? data_wdata : 32'hDEAD_BEEF;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (ahb_hready === 1'b1) break;
      waits++;
      if (hold_back) begin
        #0.2;
        present(1'b1, next_write, next_addr);
        hold_back = 1'b0;
      end
    end
    rdata     = ahb_hrdata;
    resp      = ahb_hresp;
    last_edge = $realtime;
    #0.2;
    aligned_time = $realtime;

    // Issue a held-back address phase in a cycle of its own if the write had no wait state
    if (hold_back) begin
      fail("write finished without a wait state");
      present(1'b1, next_write, next_addr);
      ahb_hwdata = 32'hDEAD_BEEF;
      do @(posedge hclk); while (ahb_hready !== 1'b1);
      #0.2;
      aligned_time = $realtime;
    end

    data_busy  = next_valid;
    data_write = next_write;
    data_wdata = next_wdata;
  endtask

  // Hold the bus idle
  task automatic bus_idle(int cycles);
    logic [31:0] rdata;
    logic        resp;
    int          waits;
    repeat (cycles) bus_cycle(1'b0, 1'b0, '0, '0, rdata, resp, waits);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] value);
    logic [31:0] rdata;
    logic        resp;
    int          waits;
    bus_cycle(1'b1, 1'b1, addr, value, rdata, resp, waits);
    bus_cycle(1'b0, 1'b0, '0, '0, rdata, resp, waits);
    if (resp !== 1'b0) fail($sformatf("write of %h to %h gave response %b", value, addr, resp));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] value);
    logic resp;
    int   waits;
    bus_cycle(1'b1, 1'b0, addr, '0, value, resp, waits);
    bus_cycle(1'b0, 1'b0, '0, '0, value, resp, waits);
    if (resp !== 1'b0) fail($sformatf("read of %h gave response %b", addr, resp));
  endtask

  // Sample stream
  bit      sending = 1'b0;
  realtime last_beat_time = 0.0;

  // Send one beat of random samples
  task automatic send_beat(bit sof);
    smp_valid = 1'b1;
    smp_sof   = sof;
    for (int j = 0; j < 16; j++) smp_data[10 * j +: 10] = 10'($urandom_range(1023));
    do @(posedge clk); while (smp_ready !== 1'b1);
    #0.1;
    smp_valid = 1'b0;
    smp_sof   = 1'b0;
  endtask

  // Send a whole 128 x 16 picture
  task automatic send_picture();
    sending = 1'b1;
    for (int beat = 0; beat < PICTURE_BEATS; beat++) send_beat(beat == 0);
    last_beat_time = $realtime;
    sending = 1'b0;
  endtask

  // Result stream: keep the last complete message and note any valid beat
  int          messages = 0;
  int          beat_count = 0;
  logic [63:0] header_in_flight = '0;
  logic [63:0] last_header = '0;
  int          last_beats = 0;
  bit          result_seen = 1'b0;

  always @(posedge clk) begin
    if (res_valid === 1'b1) result_seen = 1'b1;
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      if (res_first === 1'b1) begin
        beat_count       = 0;
        header_in_flight = res_data;
      end
      beat_count++;
      if (res_last === 1'b1) begin
        last_header = header_in_flight;
        last_beats  = beat_count;
        messages++;
      end
    end
  end

  // Wait for the next message and check its header and length
  task automatic expect_message(string name, int messages_before, logic [63:0] expected, int expected_beats);
    int cycles = 0;
    while (messages == messages_before && cycles < 200000) begin
      @(posedge clk);
      cycles++;
    end
    if (messages == messages_before) begin
      fail($sformatf("%s: no message after %0d clk cycles", name, cycles));
      return;
    end
    $display("cfg_status: %s: message ends %.0f ns after the picture's last beat", name, $realtime - last_beat_time);
    if (last_header[63:16] !== expected[63:16])
      fail($sformatf("%s: slice header %h, expected %h with any picture number", name, last_header, expected));
    else
      $display("cfg_status: pass  %s: slice header %h", name, last_header);
    if (last_beats != expected_beats)
      fail($sformatf("%s: message of %0d beats, expected %0d", name, last_beats, expected_beats));
    else
      $display("cfg_status: pass  %s: message of %0d beats, no statistics dump", name, last_beats);
  endtask

  // Poll STATUS back to back until it reads ready
  //
  // A STATUS read must already be in its address phase. Every read must show transfer_pending
  // until the first ready one, which must not come before MIN_PENDING_READS. A picture starts at
  // once on that read when asked for, and the read already in flight must show ready too.
  task automatic poll_ready(string name, realtime start, bit start_picture, output bit ready);
    logic [31:0] value;
    logic        resp;
    int          waits;
    int          reads = 0;
    string       trace = "";

    ready = 1'b0;
    while (reads < POLL_LIMIT) begin
      bus_cycle(1'b1, 1'b0, ADDR_STATUS, '0, value, resp, waits);
      reads++;
      if (reads <= 48) trace = {trace, $sformatf("%h", value[3:0])};
      if (value === STATUS_READY) begin
        ready = 1'b1;
        break;
      end
      if (value !== STATUS_PENDING)
        fail($sformatf("%s: read %0d of STATUS gives %h, expected %h while the record is on its way",
                       name, reads, value, STATUS_PENDING));
    end

    if (ready && start_picture) begin
      fork
        send_picture();
      join_none
    end

    if (!ready) begin
      fail($sformatf("%s: STATUS not ready after %0d reads (%s...)", name, reads, trace));
    end else begin
      $display("cfg_status: %s: STATUS reads %s, ready at read %0d, %.1f ns after the start",
               name, trace, reads, last_edge - start);
      if (reads <= MIN_PENDING_READS)
        fail($sformatf("%s: transfer_pending clear at read %0d, before the acknowledge can have come back",
                       name, reads));
    end

    // Finish the read in flight
    bus_cycle(1'b0, 1'b0, '0, '0, value, resp, waits);
    if (ready && value !== STATUS_READY)
      fail($sformatf("%s: STATUS reads %h after the first ready read", name, value));
  endtask

  // Poll until STATUS reads ready twice, a few cycles apart
  task automatic settle(string name);
    logic [31:0] value;
    int          reads = 0;
    int          ready_reads = 0;
    bus_idle(8);
    while (ready_reads < 2 && reads < POLL_LIMIT) begin
      reg_read(ADDR_STATUS, value);
      reads++;
      if (value === STATUS_READY) begin
        ready_reads++;
        bus_idle(4);
      end else begin
        ready_reads = 0;
      end
    end
    if (ready_reads < 2) fail($sformatf("%s: STATUS never settled, last read %h", name, value));
  endtask

  // Write a 128 x 16 record and CTRL
  task automatic write_record(logic [31:0] lambda, logic [31:0] passes, logic [31:0] ctrl);
    reg_write(ADDR_WIDTH, PICTURE_WIDTH);
    reg_write(ADDR_HEIGHT, PICTURE_HEIGHT);
    reg_write(ADDR_LAMBDA, lambda);
    reg_write(ADDR_PASSES, passes);
    reg_write(ADDR_CTRL, ctrl);
  endtask

  // Pulse rst_n for whole clk cycles
  task automatic core_reset(int cycles);
    @(negedge clk) rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Wait for the core to come out of reset
  task automatic wait_smp_ready(string name);
    int cycles = 0;
    while (smp_ready !== 1'b1 && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    if (smp_ready !== 1'b1) fail($sformatf("%s: smp_ready low %0d clk cycles after a core reset", name, cycles));
  endtask

  task automatic case_result(int number, string what, int earlier_failures);
    if (failures == earlier_failures) $display("cfg_status: pass  case %0d, %s", number, what);
    else $display("cfg_status: FAIL  case %0d, %s, %0d checks failed", number, what, failures - earlier_failures);
  endtask

  function automatic string timing_name(bit late);
    return late ? "next address in the last data-phase cycle" : "next address through the wait state";
  endfunction

  // Case 1: commit with a STATUS read in the next address phase
  task automatic commit_then_read();
    int earlier_failures = failures;

    $display("cfg_status: case 1, commit with a STATUS read in the next address phase, at %0t ps", $realtime);

    for (int timing = 0; timing < 2; timing++) begin
      string       name = {"case 1, ", timing_name(timing == 0)};
      logic [31:0] value;
      logic        resp;
      int          waits;
      int          messages_before;
      bit          ready;
      realtime     commit_edge;

      // Load the dump record and let it reach the core
      write_record(32'h40, 32'd1, 32'h7);
      settle({name, " setup"});

      // Change the registers without a commit
      reg_write(ADDR_WIDTH, PICTURE_WIDTH);
      reg_write(ADDR_HEIGHT, PICTURE_HEIGHT);
      reg_write(ADDR_LAMBDA, 32'h9000);
      reg_write(ADDR_PASSES, 32'd2);

      // Commit, then a STATUS read in the write's last data phase
      address_late = timing == 0;
      bus_cycle(1'b1, 1'b1, ADDR_CTRL, 32'h5, value, resp, waits);
      bus_cycle(1'b1, 1'b0, ADDR_STATUS, '0, value, resp, waits);
      commit_edge = last_edge;
      address_late = 1'b0;
      if (waits != 1) fail($sformatf("%s: CTRL write took %0d wait states, expected 1", name, waits));
      if (resp !== 1'b0) fail($sformatf("%s: CTRL write gave response %b", name, resp));

      // Poll back to back and start the picture on the first ready read
      messages_before = messages;
      poll_ready(name, commit_edge, 1'b1, ready);
      if (ready) begin
        expect_message(name, messages_before, HEADER_NO_DUMP, MESSAGE_BEATS);
        wait (!sending);
      end
    end

    case_result(1, "commit with a STATUS read in the next address phase", earlier_failures);
  endtask

  // Case 2: two commits back to back
  task automatic two_commits();
    int earlier_failures = failures;

    $display("cfg_status: case 2, two commits back to back, at %0t ps", $realtime);

    for (int timing = 0; timing < 2; timing++) begin
      string       name = {"case 2, ", timing_name(timing == 0)};
      logic [31:0] value;
      logic        resp;
      int          waits;
      int          messages_before;
      bit          ready;
      realtime     commit_edge;

      // Put the dump record in the core
      write_record(32'h40, 32'd1, 32'h7);
      settle({name, " setup"});

      // Commit with dump, then at once without, then STATUS reads
      address_late = timing == 0;
      bus_cycle(1'b1, 1'b1, ADDR_CTRL, 32'h7, value, resp, waits);
      bus_cycle(1'b1, 1'b1, ADDR_CTRL, 32'h5, value, resp, waits);
      if (waits != 1 || resp !== 1'b0)
        fail($sformatf("%s: first CTRL write took %0d wait states and response %b", name, waits, resp));
      bus_cycle(1'b1, 1'b0, ADDR_STATUS, '0, value, resp, waits);
      commit_edge = last_edge;
      address_late = 1'b0;
      if (waits != 1 || resp !== 1'b0)
        fail($sformatf("%s: second CTRL write took %0d wait states and response %b", name, waits, resp));

      messages_before = messages;
      poll_ready(name, commit_edge, 1'b1, ready);
      if (ready) begin
        expect_message(name, messages_before, HEADER_NO_DUMP, MESSAGE_BEATS);
        wait (!sending);
      end
    end

    case_result(2, "two commits back to back", earlier_failures);
  endtask

  // Case 3: poll from the first cycle after hresetn
  task automatic poll_after_ahb_reset();
    int earlier_failures = failures;
    bit ready;

    $display("cfg_status: case 3, STATUS polled from the first cycle after hresetn, at %0t ps", $realtime);

    for (int low_cycles = 1; low_cycles <= 3; low_cycles++) begin
      string       name = $sformatf("case 3, hresetn low %0d cycles", low_cycles);
      logic [31:0] value;
      logic        resp;
      int          waits;
      int          cycles;

      // Put an enabled record in the core, and close any open picture
      write_record(32'h40, 32'd1, 32'h5);
      core_reset(4);
      wait_smp_ready(name);
      settle({name, " setup"});

      // Pulse hresetn, and read STATUS from the first cycle after its release
      bus_idle(1);
      result_seen = 1'b0;
      hresetn = 1'b0;
      repeat (low_cycles) @(posedge hclk);
      #0.2;
      hresetn = 1'b1;
      aligned_time = $realtime;
      bus_cycle(1'b1, 1'b0, ADDR_STATUS, '0, value, resp, waits);
      poll_ready(name, last_edge, 1'b1, ready);
      if (!ready) continue;

      // The defaults have enable 0, so the picture must give nothing
      wait (!sending);
      cycles = 0;
      while (!result_seen && cycles < 8000) begin
        @(posedge clk);
        cycles++;
      end
      if (result_seen) fail($sformatf("%s: res_valid rose on a picture under the default record", name));
      else $display("cfg_status: pass  %s: no result in %0d clk cycles after the picture", name, cycles);
    end

    case_result(3, "STATUS polled from the first cycle after hresetn", earlier_failures);
  endtask

  // Case 4: short core reset after a commit
  task automatic short_reset_sweep();
    int      earlier_failures = failures;
    int      set_count = 0;
    int      set_near_middle = 0;
    int      iterations = 0;
    int      near_middle = 0;
    string   set_times = "";
    realtime commit_edge;
    realtime fall;
    realtime clk_phase;

    $display("cfg_status: case 4, short core reset after a commit, at %0t ps", $realtime);

    // Put an enabled record in the core after a core reset
    write_record(32'h40, 32'd1, 32'h5);
    core_reset(4);

    for (int release_ps = 500; release_ps <= 2500; release_ps += 25) begin
      string       name = $sformatf("case 4, release %0d ps", release_ps);
      logic [31:0] value;

      iterations++;
      if (release_ps >= 1000 && release_ps < 2000) near_middle++;

      // Wait for the core to be ready after its last reset
      wait_smp_ready(name);
      settle(name);

      // Two first beats in a row, the second an early start
      send_beat(1'b1);
      send_beat(1'b1);
      repeat (400) @(posedge clk);
      reg_read(ADDR_STATUS, value);
      if (value !== 32'h3) fail($sformatf("%s: STATUS reads %h after the early start, expected 3", name, value));
      reg_write(ADDR_STATUS, 32'h1);
      reg_read(ADDR_STATUS, value);
      if (value !== STATUS_READY) fail($sformatf("%s: STATUS reads %h after the clear, expected 2", name, value));

      // Commit, and pulse rst_n for 205 ps ending at the release time after the commit's last edge
      reg_write(ADDR_LAMBDA, 32'h100 + release_ps);
      reg_write(ADDR_CTRL, 32'h7);
      commit_edge = last_edge;
      fall = commit_edge + release_ps / 1000.0 - 0.205;
      #(fall - $realtime);
      rst_n = 1'b0;
      #0.205;
      rst_n = 1'b1;
      clk_phase = $realtime - clk_rise;

      // No beat follows, so frame_error must stay clear
      repeat (400) @(posedge clk);
      reg_read(ADDR_STATUS, value);
      if (value !== STATUS_READY) begin
        fail($sformatf("%s (%.0f ps after a clk edge): STATUS reads %h 400 clk cycles after the core reset, expected 2",
                       name, clk_phase * 1000.0, value));
        if (value[0] === 1'b1) begin
          if (set_count < 8) set_times = {set_times, $sformatf(" %0d", release_ps)};
          if (release_ps >= 1000 && release_ps < 2000) set_near_middle++;
          set_count++;
          reg_write(ADDR_STATUS, 32'h1);
        end
      end else begin
        $display("cfg_status: %s (%.0f ps after a clk edge): STATUS reads %h", name, clk_phase * 1000.0, value);
      end
    end

    $display("cfg_status: case 4: frame_error set after %0d of %0d core resets (%0d of %0d released 1000 to 1975 ps after the commit), first release times (ps):%s",
             set_count, iterations, set_near_middle, near_middle, set_count ? set_times : " none");
    case_result(4, "short core reset after a commit", earlier_failures);
  endtask

  initial begin
    logic [31:0] value;

    // Release both resets
    repeat (8) @(posedge hclk);
    @(negedge clk) rst_n = 1'b1;
    @(negedge hclk) hresetn = 1'b1;
    $display("cfg_status: both resets released at %0t ps", $realtime);

    // Wait for the default record
    wait_smp_ready("start");
    settle("start");

    commit_then_read();
    two_commits();
    poll_after_ahb_reset();
    short_reset_sweep();
    $display("cfg_status: all cases done at %0t ps", $realtime);

    if (failures) $error("cfg_status: FAIL, %0d checks failed", failures);
    else $display("cfg_status: PASS, STATUS holds transfer_pending until the record is in the core, and a core reset sets no frame error");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5ms;
    $fatal(1, "cfg_status: FAIL, timed out at %0t ps", $realtime);
  end

endmodule

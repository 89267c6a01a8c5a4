// CC-ALF block testbench

`timescale 1ns / 1ps

module ccalf_tb;

  localparam int MaxPictures = 64;
  localparam int MaxSlices = 17;
  localparam int ExpWords = 131072;
  localparam int MaxMessages = 4096;
  localparam int MaxOps = 48;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;

  logic         smp_valid = 1'b0;
  logic         smp_sof = 1'b0;
  logic [159:0] smp_data = '0;
  logic         smp_ready;

  logic         res_valid;
  logic         res_first;
  logic         res_last;
  logic [63:0]  res_data;
  logic         res_ready = 1'b0;

  logic         ref_in_valid = 1'b0;
  logic [7:0]   ref_in_tag = '0;
  logic [255:0] ref_in_data = '0;
  logic         ref_out_valid;
  logic [7:0]   ref_out_tag;
  logic [255:0] ref_out_data;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  // Single slave on the bus, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  ccalf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .smp_valid     (smp_valid),
    .smp_sof       (smp_sof),
    .smp_data      (smp_data),
    .smp_ready     (smp_ready),
    .res_valid     (res_valid),
    .res_first     (res_first),
    .res_last      (res_last),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .ref_in_valid  (ref_in_valid),
    .ref_in_tag    (ref_in_tag),
    .ref_in_data   (ref_in_data),
    .ref_out_valid (ref_out_valid),
    .ref_out_tag   (ref_out_tag),
    .ref_out_data  (ref_out_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  string test_name = "workload";
  string case_name = "";
  real   period_ns = 0.889;
  int    clk_high_ps;
  int    clk_low_ps;
  int    lanes = 0;
  int    seed = 1;
  int    valid_gap_percent = 0;
  int    ready_percent = 100;
  longint watchdog_cycles = 400000;
  longint max_cycles = 3000000;
  int     program_delay = 0;

  longint cycle = 0;
  int     errors = 0;
  bit     finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR (cycle %0d): %s", cycle, message);
    if (errors == 40) $display("further errors are only counted");
  endfunction

  // Test case
  logic [31:0] pics_words [0:10*MaxPictures];
  logic [67:0] exp_words [0:ExpWords-1];

  int          num_pictures = 0;
  int          pic_width    [MaxPictures];
  int          pic_height   [MaxPictures];
  int          pic_lambda   [MaxPictures];
  int          pic_passes   [MaxPictures];
  int          pic_dump     [MaxPictures];
  int          pic_enable   [MaxPictures];
  int          pic_kind     [MaxPictures];
  int unsigned pic_seed     [MaxPictures];
  int          pic_cut      [MaxPictures];
  int          pic_reset    [MaxPictures];

  int num_epochs = 1;
  int epoch_first [MaxPictures];
  int epoch_count [MaxPictures];

  int num_messages = 0;
  int msg_start   [MaxMessages];
  int msg_length  [MaxMessages];
  int msg_epoch   [MaxMessages];
  int msg_picture [MaxMessages];
  int msg_slice   [MaxMessages];
  int expected_before [MaxPictures + 1];

  // Picture geometry
  function automatic int beats_per_band(int g);
    return pic_width[g] / 4;
  endfunction

  function automatic int total_beats(int g);
    return pic_width[g] / 4 * (pic_height[g] / 2);
  endfunction

  function automatic int num_slices(int g);
    return (pic_height[g] + 255) / 256;
  endfunction

  function automatic int ctu_columns(int g);
    return (pic_width[g] + 127) / 128;
  endfunction

  function automatic int slice_ctus(int g, int s);
    int rows = (s < num_slices(g) - 1) ? 256 : pic_height[g] - 256 * s;
    return ctu_columns(g) * ((rows + 127) / 128);
  endfunction

  function automatic int slice_first_beat(int g, int s);
    return s * 128 * beats_per_band(g);
  endfunction

  function automatic int slice_complete_beat(int g, int s);
    if (s == num_slices(g) - 1) return total_beats(g) - 1;
    return slice_first_beat(g, s + 1) + beats_per_band(g) - 1;
  endfunction

  function automatic int sent_beats(int g);
    return (pic_cut[g] > 0 && pic_cut[g] < total_beats(g)) ? pic_cut[g] : total_beats(g);
  endfunction

  function automatic bit slice_kept(int g, int s);
    if (!pic_enable[g]) return 1'b0;
    if (sent_beats(g) == total_beats(g)) return 1'b1;
    return s < num_slices(g) - 1 && slice_complete_beat(g, s) < pic_cut[g];
  endfunction

  function automatic int message_beats(int ctus, int dump);
    return 11 + 2 * ((ctus + 15) / 16) + 24 * ctus * dump;
  endfunction

  function automatic longint decision_limit(int ctus, int passes, int dump);
    return longint'(passes) * (60 * ctus + 12800) + 24 * ctus * dump + 128;
  endfunction

  function automatic int cycles_per_beat_bound();
    return lanes > 0 ? (84 + lanes - 1) / lanes : 6;
  endfunction

  // Load the case files
  task automatic load_case();
    int i;
    int k;
    int last_key;
    int e;
    string pics_file;
    string exp_file;

    pics_file = {"tests/cases/", case_name, ".pics"};
    exp_file = {"tests/cases/", case_name, ".exp"};
    for (i = 0; i <= 10 * MaxPictures; i++) pics_words[i] = '1;
    for (i = 0; i < ExpWords; i++) exp_words[i] = '0;
    $readmemh(pics_file, pics_words);
    $readmemh(exp_file, exp_words);

    while (num_pictures < MaxPictures && pics_words[10 * num_pictures] !== 32'hFFFF_FFFF) begin
      i = 10 * num_pictures;
      pic_width[num_pictures]  = pics_words[i];
      pic_height[num_pictures] = pics_words[i + 1];
      pic_lambda[num_pictures] = pics_words[i + 2];
      pic_passes[num_pictures] = pics_words[i + 3];
      pic_dump[num_pictures]   = pics_words[i + 4];
      pic_enable[num_pictures] = pics_words[i + 5];
      pic_kind[num_pictures]   = pics_words[i + 6];
      pic_seed[num_pictures]   = pics_words[i + 7];
      pic_cut[num_pictures]    = pics_words[i + 8];
      pic_reset[num_pictures]  = pics_words[i + 9];
      num_pictures++;
    end
    if (num_pictures == 0) begin
      fail({"no pictures in ", pics_file});
      return;
    end
    for (i = 0; i < num_pictures; i++) begin
      if (pic_width[i] % 64 != 0 || pic_width[i] < 128 || pic_width[i] > 3840 ||
          pic_height[i] % 8 != 0 || pic_height[i] < 16 || pic_height[i] > 4320 ||
          pic_passes[i] < 1 || pic_passes[i] > 8 || pic_kind[i] > 2)
        fail($sformatf("picture %0d of %s is out of range", i, pics_file));
    end

    // Epochs between core resets
    epoch_first[0] = 0;
    for (i = 0; i < num_pictures; i++) begin
      if (i > 0 && pic_reset[i] != 0) begin
        epoch_first[num_epochs] = i;
        num_epochs++;
      end
    end
    for (e = 0; e < num_epochs; e++)
      epoch_count[e] = (e + 1 < num_epochs ? epoch_first[e + 1] : num_pictures) - epoch_first[e];

    // Split the expected stream into messages
    i = 0;
    while (i < ExpWords && exp_words[i][67] !== 1'b1 && num_messages < MaxMessages) begin
      if (exp_words[i][65] !== 1'b1) begin
        fail($sformatf("%s: word %0d does not start a message", exp_file, i));
        break;
      end
      msg_start[num_messages] = i;
      msg_length[num_messages] = message_beats(int'(exp_words[i][26:21]), int'(exp_words[i][32]));
      for (k = 0; k < msg_length[num_messages]; k++) begin
        if (exp_words[i + k][65] !== (k == 0) ||
            exp_words[i + k][64] !== (k == msg_length[num_messages] - 1))
          fail($sformatf("%s: message at word %0d has wrong first/last flags", exp_file, i));
      end
      i += msg_length[num_messages];
      num_messages++;
    end
    if (i >= ExpWords || exp_words[i][67] !== 1'b1)
      fail({"no end marker in ", exp_file});

    // Give each expected message its picture
    e = 0;
    last_key = -1;
    for (k = 0; k < num_messages; k++) begin
      int number;
      number = int'(exp_words[msg_start[k]][15:0]);
      msg_slice[k] = int'(exp_words[msg_start[k]][20:16]);
      if (number * 32 + msg_slice[k] <= last_key && e < num_epochs - 1) e++;
      while (e < num_epochs - 1 && number >= epoch_count[e]) e++;
      msg_epoch[k] = e;
      msg_picture[k] = epoch_first[e] + number;
      last_key = number * 32 + msg_slice[k];
      if (number >= epoch_count[e])
        fail($sformatf("%s: message %0d names picture %0d, which the case lacks", exp_file, k, number));
    end
    for (i = 0; i <= num_pictures; i++) begin
      expected_before[i] = 0;
      for (k = 0; k < num_messages; k++)
        if (msg_picture[k] < i) expected_before[i]++;
    end
    $display("case %s: %0d pictures, %0d core resets, %0d expected messages",
             case_name, num_pictures, num_epochs - 1, num_messages);
  endtask

  // Stimulus generator
  int tap_dx [7] = '{0, -1, 1, -1, 0, 1, 0};
  int tap_dy [7] = '{-1, 0, 0, 1, 1, 1, 2};
  int target_table [4][7] = '{
    '{8, -4, -4, 2, 16, 2, -8},
    '{-16, 4, 4, 0, 0, 0, 8},
    '{4, 8, 8, -2, -4, -2, 0},
    '{0, 0, 0, 0, 0, 0, 0}
  };

  function automatic int unsigned mix(int unsigned v);
    v = v ^ (v >> 16);
    v = v * 32'h7feb352d;
    v = v ^ (v >> 15);
    v = v * 32'h846ca68b;
    v = v ^ (v >> 16);
    return v;
  endfunction

  function automatic int unsigned hash(int unsigned s, int unsigned plane, int unsigned x, int unsigned y);
    return mix(s * 32'h9e3779b1 + plane * 32'h85ebca77 + y * 32'hc2b2ae3d + x * 32'h27d4eb2f);
  endfunction

  function automatic int clamp(int v, int low, int high);
    return v < low ? low : (v > high ? high : v);
  endfunction

  function automatic int luma(int g, int x, int y);
    case (pic_kind[g])
      0: return ((3 * x + 2 * y) % 512) + int'(hash(pic_seed[g], 0, x, y) & 255) + 128;
      1: return 64 + 128 * ((8 * x) / pic_width[g]);
      default: return 0;
    endcase
  endfunction

  // Returns {Cr original, Cb original, Cr ALF, Cb ALF}
  function automatic logic [39:0] chroma(int g, int xc, int yc);
    int unsigned s;
    int orig [2];
    int alf [2];
    int diff [7];
    int centre;
    int u;
    int row;
    int sum;
    int q;

    s = pic_seed[g];
    case (pic_kind[g])
      0: begin
        centre = luma(g, clamp(2 * xc, 0, pic_width[g] - 1), clamp(2 * yc, 0, pic_height[g] - 1));
        for (int i = 0; i < 7; i++)
          diff[i] = luma(g, clamp(2 * xc + tap_dx[i], 0, pic_width[g] - 1),
                         clamp(2 * yc + tap_dy[i], 0, pic_height[g] - 1)) - centre;
        u = (xc / 64) % 4;
        for (int c = 0; c < 2; c++) begin
          row = (c == 0) ? u : (u + 1) % 4;
          sum = 0;
          for (int i = 0; i < 7; i++) sum += target_table[row][i] * diff[i];
          if (c == 1) sum = -sum;
          q = (sum >>> 7) + int'(hash(s, 3 + c, xc, yc) & 31) - 16;
          orig[c] = 200 + int'(hash(s, 1 + c, xc, yc) & 511);
          alf[c] = clamp(orig[c] - q, 0, 1023);
        end
      end
      1: begin
        for (int c = 0; c < 2; c++) begin
          orig[c] = 300 + 50 * ((16 * xc) / pic_width[g]) + 20 * c;
          alf[c] = orig[c] - (int'(hash(s, 3 + c, xc, yc) & 15) - 8);
        end
      end
      default: begin
        orig = '{0, 0};
        alf = '{0, 0};
      end
    endcase
    return {orig[1][9:0], orig[0][9:0], alf[1][9:0], alf[0][9:0]};
  endfunction

  function automatic logic [159:0] sample_beat(int g, int beat);
    logic [159:0] data;
    logic [39:0] pair;
    int band;
    int m;

    band = beat / beats_per_band(g);
    m = beat % beats_per_band(g);
    for (int j = 0; j < 4; j++) begin
      data[10 * j +: 10] = 10'(luma(g, 4 * m + j, 2 * band));
      data[40 + 10 * j +: 10] = 10'(luma(g, 4 * m + j, 2 * band + 1));
    end
    for (int p = 0; p < 2; p++) begin
      pair = chroma(g, 2 * m + p, band);
      data[80 + 10 * p +: 10] = pair[9:0];
      data[100 + 10 * p +: 10] = pair[19:10];
      data[120 + 10 * p +: 10] = pair[29:20];
      data[140 + 10 * p +: 10] = pair[39:30];
    end
    return data;
  endfunction

  function automatic logic [159:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // Clocks
  task automatic clk_generator();
    forever begin
      #(clk_low_ps * 1ps);
      cycle = cycle + 1;
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
    end
  endtask

  // hclk starts at 0.37 ns so that its edges drift against clk
  task automatic hclk_generator();
    #0.37ns;
    forever begin
      hclk = 1'b1;
      #1ns;
      hclk = 1'b0;
      #1ns;
    end
  endtask

  // Coroutines wake shortly after each edge, read what the monitors saw at
  // the edge and drive with blocking assignments. Verilator runs a
  // non-blocking assignment of an initial block as a blocking one, which
  // would race the design at the edge.
  bit          smp_taken = 1'b0;
  bit          ahb_edge_ready = 1'b1;
  bit          ahb_edge_resp = 1'b0;
  logic [31:0] ahb_edge_rdata = '0;

  task automatic tick();
    @(posedge clk);
    #100ps;
  endtask

  task automatic htick();
    @(posedge hclk);
    #100ps;
  endtask

  // Reset tracking
  bit     checks_on = 1'b0;
  int     reset_edges = 0;
  int     release_edges = 100;
  bit     core_reset_active = 1'b0;
  bit     reset_armed = 1'b0;
  bit     streaming_into_reset = 1'b0;
  realtime last_clk_rise = 0.0;

  // Port registers change only on clk edges
  always @(smp_ready or res_valid) begin
    if (checks_on && $realtime != last_clk_rise)
      fail($sformatf("smp_ready or res_valid changed at %0t, between clk edges", $realtime));
  end

  // Core side checks on every edge
  longint stall_length = 0;
  longint longest_stall = 0;
  longint last_progress = 0;

  always @(posedge clk) begin
    // Edges counted with rst_n low, or since its release
    last_clk_rise = $realtime;
    if (!rst_n) begin
      reset_edges++;
      release_edges = 0;
      if (reset_edges >= 3) checks_on = 1'b1;
    end else begin
      reset_edges = 0;
      if (release_edges < 100) release_edges++;
    end

    if (checks_on) begin
      if ($isunknown(smp_ready)) fail("smp_ready is unknown");
      if ($isunknown(res_valid)) fail("res_valid is unknown");
      if (res_valid === 1'b1 && $isunknown({res_first, res_last, res_data}))
        fail("res_first, res_last or res_data is unknown while res_valid is high");
      if (!rst_n && reset_edges >= 3 && (smp_ready !== 1'b0 || res_valid !== 1'b0))
        fail("smp_ready or res_valid high more than two clk edges into rst_n");
      if (rst_n && release_edges <= 4 && smp_ready !== 1'b0)
        fail($sformatf("smp_ready high %0d clk edges after rst_n release", release_edges));
    end
    smp_taken = smp_valid === 1'b1 && smp_ready === 1'b1;
    if (smp_valid === 1'b1 && smp_ready !== 1'b1) begin
      stall_length++;
      if (stall_length > longest_stall) longest_stall = stall_length;
    end else begin
      stall_length = 0;
    end
    if (!finished && cycle - last_progress > watchdog_cycles) begin
      fail($sformatf("watchdog: no sample or result beat for %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (!finished && cycle > max_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
      finish_run();
    end
  end

  // Crossing bus traffic and check
  logic [264:0] ref_history [2];
  logic [263:0] ref_last_output;
  bit           ref_have_output = 1'b0;
  int           ref_edges = 0;
  longint       ref_transfers = 0;

  always @(posedge clk) begin
    logic [264:0] expected;
    expected = ref_history[1];
    if (ref_edges >= 2) begin
      if (ref_out_valid !== expected[264]) begin
        fail($sformatf("crossing bus: ref_out_valid %b, input two cycles earlier %b",
                       ref_out_valid, expected[264]));
      end else if (expected[264]) begin
        ref_transfers++;
        if ({ref_out_tag, ref_out_data} !== expected[263:0])
          fail($sformatf("crossing bus: tag %02x data differ from the input two cycles earlier",
                         ref_out_tag));
        ref_last_output = expected[263:0];
        ref_have_output = 1'b1;
      end else if (ref_have_output && {ref_out_tag, ref_out_data} !== ref_last_output) begin
        fail("crossing bus: tag or data changed while ref_out_valid is low");
      end
    end
    ref_history[1] = ref_history[0];
    ref_history[0] = {ref_in_valid, ref_in_tag, ref_in_data};
    if (ref_edges < 2) ref_edges++;
    ref_in_valid <= $urandom_range(0, 1);
    ref_in_tag <= 8'($urandom);
    ref_in_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  end

  // AHB register model
  bit          reg_enable;
  bit          reg_dump;
  int          reg_lambda;
  int          reg_passes;
  int          reg_width;
  int          reg_height;
  int          commits = 0;
  bit          ahb_checks_on = 1'b0;
  int          hreset_edges = 0;
  int          data_phase = 0;
  int          data_cycle = 0;
  bit          data_error = 1'b0;
  logic [11:0] data_addr;
  logic [2:0]  data_size;

  function automatic void registers_default();
    reg_enable = 1'b0;
    reg_dump = 1'b0;
    reg_lambda = 'h3840;
    reg_passes = 4;
    reg_width = 3840;
    reg_height = 4320;
    commits = 0;
  endfunction

  function automatic bit write_in_range(logic [11:0] addr, logic [2:0] size, logic [31:0] value);
    if (size != 3'd2) return 1'b0;
    case (addr)
      12'h000, 12'h004, 12'h014: return 1'b1;
      12'h008: return value[31:4] == 0 && value >= 1 && value <= 8;
      12'h00C: return value[31:12] == 0 && value[5:0] == 0 && value >= 128 && value <= 3840;
      12'h010: return value[31:13] == 0 && value[2:0] == 0 && value >= 16 && value <= 4320;
      default: return 1'b0;
    endcase
  endfunction

  function automatic void register_write(logic [11:0] addr, logic [31:0] value);
    case (addr)
      12'h000: begin
        reg_enable = value[0];
        reg_dump = value[1];
        if (value[2]) commits++;
      end
      12'h004: reg_lambda = int'(value[23:0]);
      12'h008: reg_passes = int'(value[3:0]);
      12'h00C: reg_width = int'(value[11:0]);
      12'h010: reg_height = int'(value[12:0]);
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] register_value(logic [11:0] addr);
    case (addr)
      12'h000: return {30'b0, reg_dump, reg_enable};
      12'h004: return 32'(reg_lambda);
      12'h008: return 32'(reg_passes);
      12'h00C: return 32'(reg_width);
      12'h010: return 32'(reg_height);
      default: return 32'b0;
    endcase
  endfunction

  // Byte lanes of a read, STATUS bits 2:0 left to the caller
  function automatic logic [31:0] read_mask(logic [11:0] addr, logic [2:0] size);
    logic [31:0] lanes_mask;
    case (size)
      3'd0: lanes_mask = 32'hFF << (8 * addr[1:0]);
      3'd1: lanes_mask = 32'hFFFF << (16 * addr[1]);
      default: lanes_mask = 32'hFFFF_FFFF;
    endcase
    if ({addr[11:2], 2'b00} == 12'h014) lanes_mask &= 32'hFFFF_FFF8;
    return lanes_mask;
  endfunction

  // AHB checks on every hclk edge
  always @(posedge hclk) begin
    bit expect_ready;
    bit expect_resp;
    logic [31:0] mask;
    string phase_name;

    ahb_edge_ready = ahb_hreadyout === 1'b1;
    ahb_edge_resp = ahb_hresp === 1'b1;
    ahb_edge_rdata = ahb_hrdata;
    if (!hresetn) begin
      hreset_edges++;
      if (hreset_edges >= 2) begin
        ahb_checks_on = 1'b1;
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail("AHB: HREADYOUT low or HRESP high during hresetn");
      end
      registers_default();
      data_phase = 0;
    end else begin
      hreset_edges = 0;

      // Expected response of this cycle
      expect_ready = 1'b1;
      expect_resp = 1'b0;
      if (data_phase == 2) begin
        if (data_cycle == 0) begin
          data_error = !write_in_range(data_addr, data_size, ahb_hwdata);
          expect_ready = 1'b0;
        end else if (data_error) begin
          expect_ready = data_cycle >= 2;
          expect_resp = 1'b1;
        end
      end
      if (ahb_checks_on) begin
        phase_name = data_phase == 2 ? "write" : (data_phase == 1 ? "read" : "no transfer");
        if (ahb_hreadyout !== expect_ready || ahb_hresp !== expect_resp)
          fail($sformatf("AHB: HREADYOUT %b HRESP %b in data-phase cycle %0d of %s to %03x, expected %b %b",
                         ahb_hreadyout, ahb_hresp, data_cycle, phase_name, data_addr,
                         expect_ready, expect_resp));
        if (data_phase == 1 && ahb_hreadyout === 1'b1) begin
          mask = read_mask(data_addr, data_size);
          if ($isunknown(ahb_hrdata) || ((ahb_hrdata ^ register_value({data_addr[11:2], 2'b00})) & mask) != 0)
            fail($sformatf("AHB: read of %03x gave %08x, expected %08x (mask %08x)", data_addr,
                           ahb_hrdata, register_value({data_addr[11:2], 2'b00}), mask));
        end
      end

      // Follow the handshake that the slave gives
      if (data_phase != 0 && ahb_hreadyout === 1'b1) begin
        if (data_phase == 2 && !data_error) register_write(data_addr, ahb_hwdata);
        data_phase = 0;
      end else if (data_phase != 0) begin
        data_cycle++;
      end
      if (ahb_hready === 1'b1 && ahb_hsel && ahb_htrans[1]) begin
        data_phase = ahb_hwrite ? 2 : 1;
        data_cycle = 0;
        data_addr = ahb_haddr;
        data_size = ahb_hsize;
      end
    end
  end

  // AHB master
  int          op_count = 0;
  bit          op_write  [MaxOps];
  logic [11:0] op_addr   [MaxOps];
  logic [31:0] op_data   [MaxOps];
  logic [2:0]  op_size   [MaxOps];
  bit          op_select [MaxOps];
  logic [1:0]  op_trans  [MaxOps];
  logic [31:0] op_rdata  [MaxOps];
  bit          op_resp   [MaxOps];

  function automatic void op_clear();
    op_count = 0;
  endfunction

  function automatic void op_add(bit write, logic [11:0] addr, logic [31:0] value = 0,
                                 logic [2:0] size = 3'd2, bit select = 1'b1, logic [1:0] trans = 2'b10);
    op_write[op_count] = write;
    op_addr[op_count] = addr;
    op_data[op_count] = value;
    op_size[op_count] = size;
    op_select[op_count] = select;
    op_trans[op_count] = trans;
    op_rdata[op_count] = 'x;
    op_resp[op_count] = 1'b0;
    op_count++;
  endfunction

  task automatic ahb_present(int i);
    if (i < op_count) begin
      ahb_hsel = op_select[i];
      ahb_haddr = op_addr[i];
      ahb_htrans = op_trans[i];
      ahb_hwrite = op_write[i];
      ahb_hsize = op_size[i];
      ahb_hburst = 3'd0;
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
    end
  endtask

  // Runs the listed transfers back to back
  task automatic ahb_run(bit release_reset = 1'b0);
    int presented;
    int phase;
    int waits;

    presented = 0;
    phase = -1;
    waits = 0;
    htick();
    if (release_reset) hresetn = 1'b1;
    ahb_present(0);
    forever begin
      htick();
      if (ahb_edge_ready) begin
        waits = 0;
        if (phase >= 0) begin
          op_rdata[phase] = ahb_edge_rdata;
          op_resp[phase] = ahb_edge_resp;
          phase = -1;
        end
        if (presented < op_count) begin
          if (op_select[presented] && op_trans[presented][1]) begin
            phase = presented;
            if (op_write[phase]) ahb_hwdata = op_data[phase];
          end
          presented++;
          ahb_present(presented);
        end
        if (phase < 0 && presented >= op_count) break;
      end else if (++waits > 50) begin
        fail("AHB: transfer not finished after 50 hclk cycles");
        ahb_present(op_count);
        break;
      end
    end
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] value);
    op_clear();
    op_add(1'b1, addr, value);
    ahb_run();
    if (op_resp[0]) fail($sformatf("AHB: write of %08x to %03x refused", value, addr));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] value);
    op_clear();
    op_add(1'b0, addr);
    ahb_run();
    value = op_rdata[0];
  endtask

  // Configuration of each picture
  task automatic program_picture(int g, bit double_commit = 1'b0);
    op_clear();
    if (reg_lambda != pic_lambda[g]) op_add(1'b1, 12'h004, pic_lambda[g]);
    if (reg_passes != pic_passes[g]) op_add(1'b1, 12'h008, pic_passes[g]);
    if (reg_width != pic_width[g]) op_add(1'b1, 12'h00C, pic_width[g]);
    if (reg_height != pic_height[g]) op_add(1'b1, 12'h010, pic_height[g]);
    if (double_commit)
      op_add(1'b1, 12'h000, {29'b0, 1'b1, ~pic_dump[g][0], pic_enable[g][0]});
    op_add(1'b1, 12'h000, {29'b0, 1'b1, pic_dump[g][0], pic_enable[g][0]});
    ahb_run();
    for (int i = 0; i < op_count; i++)
      if (op_resp[i]) fail($sformatf("AHB: configuration write to %03x refused", op_addr[i]));
  endtask

  task automatic extra_commit();
    reg_write(12'h000, {29'b0, 1'b1, reg_dump, reg_enable});
  endtask

  // Waits until the core holds the committed set
  task automatic wait_transfer_done();
    logic [31:0] status;
    int quiet;
    int polls;

    quiet = 0;
    polls = 0;
    repeat (4) htick();
    while (quiet < 2) begin
      reg_read(12'h014, status);
      if (status[2] === 1'b0 && status[1] === 1'b1) quiet++;
      else quiet = 0;
      if (++polls > 1000) begin
        fail($sformatf("configuration transfer not finished, STATUS %08x", status));
        break;
      end
      repeat (3) htick();
    end
  endtask

  // Early starts and beats without smp_sof seen by the source, and how many of them were cleared
  int frame_causes = 0;
  int frame_causes_cleared = 0;

  task automatic check_frame_error(string reason);
    logic [31:0] status;
    int causes;

    causes = frame_causes;
    repeat (40) htick();
    reg_read(12'h014, status);
    if (status[0] !== 1'b1 && causes > frame_causes_cleared)
      fail($sformatf("STATUS.frame_error not set after %s", reason));
    if (status[0] !== 1'b0 && frame_causes == frame_causes_cleared)
      fail($sformatf("STATUS.frame_error set after %s, with no framing error", reason));
    if (status[0] === 1'b1) begin
      $display("STATUS.frame_error set after %s", reason);
      reg_write(12'h014, 32'hFFFF_FFFE);
      reg_read(12'h014, status);
      if (status[0] !== 1'b1) fail("STATUS.frame_error cleared by writing 0 to it");
      causes = frame_causes;
      reg_write(12'h014, 32'h1);
      frame_causes_cleared = causes;
      reg_read(12'h014, status);
      if (status[0] !== 1'b0 && frame_causes == causes) fail("STATUS.frame_error not cleared by writing 1 to it");
    end
  endtask

  // Sample source
  int     pictures_allowed = 0;
  int     sof_taken = 0;
  int     source_done = -1;
  bit     source_finished = 1'b0;
  int     strays_after  [MaxPictures];
  int     strays_before [MaxPictures];
  longint beat_first_cycle   [MaxPictures];
  longint beat_band1_cycle   [MaxPictures];
  longint beat_last_cycle    [MaxPictures];
  longint slice_start_cycle  [MaxPictures][MaxSlices];
  longint slice_done_cycle   [MaxPictures][MaxSlices];
  bit     slice_done_seen    [MaxPictures][MaxSlices];

  task automatic offer_beat(logic [159:0] data, bit sof);
    if (valid_gap_percent > 0 && $urandom_range(0, 99) < valid_gap_percent) begin
      smp_valid = 1'b0;
      repeat ($urandom_range(1, 3)) tick();
    end
    smp_valid = 1'b1;
    smp_sof = sof;
    smp_data = data;
    do tick(); while (!smp_taken);
    last_progress = cycle;
  endtask

  task automatic send_strays(int count, bit counted);
    for (int i = 0; i < count; i++) begin
      offer_beat(random_beat(), 1'b0);
      if (counted) frame_causes++;
    end
    smp_valid = 1'b0;
  endtask

  task automatic send_picture(int g);
    int beats;
    int per_band;

    beats = sent_beats(g);
    per_band = beats_per_band(g);
    for (int b = 0; b < beats; b++) begin
      offer_beat(sample_beat(g, b), b == 0);
      if (b == 0) begin
        beat_first_cycle[g] = cycle;
        sof_taken = g + 1;
        if (g > 0 && !pic_reset[g] && sent_beats(g - 1) < total_beats(g - 1)) frame_causes++;
      end
      if (b == per_band) beat_band1_cycle[g] = cycle;
      if (b % (128 * per_band) == 0) slice_start_cycle[g][b / (128 * per_band)] = cycle;
      for (int s = 0; s < num_slices(g); s++) begin
        if (b == slice_complete_beat(g, s)) begin
          slice_done_cycle[g][s] = cycle;
          slice_done_seen[g][s] = 1'b1;
        end
      end
      beat_last_cycle[g] = cycle;
    end
    if (beats < total_beats(g))
      $display("picture %0d sent: %0d x %0d, cut after %0d beats", g, pic_width[g], pic_height[g], beats);
    else
      $display("picture %0d sent: %0d x %0d, %0d beats", g, pic_width[g], pic_height[g], beats);
  endtask

  // Keeps streaming a cut picture until the core reset begins
  task automatic stream_until_reset(int g);
    int b;
    b = sent_beats(g);
    streaming_into_reset = 1'b1;
    while (!core_reset_active) begin
      smp_valid = 1'b1;
      smp_sof = 1'b0;
      smp_data = b < total_beats(g) ? sample_beat(g, b) : random_beat();
      tick();
      if (smp_taken) b++;
    end
  endtask

  // Pictures follow each other without a gap when the next one is allowed
  task automatic source();
    tick();
    for (int g = 0; g < num_pictures; g++) begin
      if (pictures_allowed <= g) begin
        smp_valid = 1'b0;
        wait (pictures_allowed > g);
        tick();
      end
      if (strays_before[g] > 0) send_strays(strays_before[g], 1'b0);
      send_picture(g);
      source_done = g;
      if (strays_after[g] > 0) send_strays(strays_after[g], 1'b1);
      if (g + 1 < num_pictures && pic_reset[g + 1] != 0) begin
        if (sent_beats(g) < total_beats(g)) begin
          smp_valid = 1'b0;
          wait (reset_armed);
          tick();
          stream_until_reset(g);
        end else begin
          smp_valid = 1'b0;
          wait (core_reset_active);
        end
      end
    end
    smp_valid = 1'b0;
    source_finished = 1'b1;
  endtask

  // Result receiver
  bit     ready_force_low = 1'b0;
  longint ready_low_cycle = 0;
  bit     held_valid = 1'b0;
  logic [65:0] held_beat;
  bit     reset_since_edge = 1'b0;

  bit     message_open = 1'b0;
  bit     message_cut = 1'b0;
  bit     message_bad = 1'b0;
  int     message_beat = 0;
  int     message_length = 0;
  int     message_expected = -1;
  int     message_picture = -1;
  int     message_slice = 0;
  int     message_ctus = 0;
  int     message_mismatches = 0;
  int     next_expected = 0;
  int     messages_received = 0;
  int     messages_abandoned = 0;
  int     dut_epoch = 0;
  longint last_message_end = 0;
  longint longest_decision = 0;
  int     decisions_measured = 0;

  always @(negedge rst_n) reset_since_edge = 1'b1;

  function automatic void start_message(logic [63:0] header);
    int number;
    int g;

    number = int'(header[15:0]);
    message_slice = int'(header[20:16]);
    message_ctus = int'(header[26:21]);
    message_length = message_beats(message_ctus, int'(header[32]));
    message_beat = 0;
    message_open = 1'b1;
    message_cut = 1'b0;
    message_bad = 1'b0;
    message_mismatches = 0;
    if (header[63:56] != 8'hA5 || header[55:33] != 0)
      fail($sformatf("slice header %016x lacks the A5 mark or its zero field", header));

    // Protocol view of the header
    g = (dut_epoch < num_epochs && number < epoch_count[dut_epoch]) ? epoch_first[dut_epoch] + number : -1;
    message_picture = g;
    if (g < 0) begin
      fail($sformatf("message for picture number %0d, which was never sent", number));
    end else begin
      if (!pic_enable[g]) fail($sformatf("message for picture %0d, which was disabled", g));
      else if (message_slice >= num_slices(g) || !slice_kept(g, message_slice))
        fail($sformatf("message for slice %0d of picture %0d, which has no complete input", message_slice, g));
      else if (message_ctus != slice_ctus(g, message_slice) || int'(header[31:27]) != ctu_columns(g) ||
               int'(header[32]) != pic_dump[g])
        fail($sformatf("slice header %016x does not match picture %0d (%0d x %0d, dump %0d)",
                       header, g, pic_width[g], pic_height[g], pic_dump[g]));
    end

    if (next_expected < num_messages && msg_epoch[next_expected] == dut_epoch)
      message_expected = next_expected;
    else
      message_expected = -1;
  endfunction

  function automatic void end_message();
    longint start;
    longint decision;
    int g;
    int s;

    message_open = 1'b0;
    g = message_picture;
    s = message_slice;
    if (message_expected < 0) begin
      fail($sformatf("message of picture %0d slice %0d is not in the expected stream", g, s));
    end else begin
      next_expected++;
      messages_received++;
    end

    // Decision time from the ports
    decision = -1;
    if (g >= 0 && s < MaxSlices && slice_done_seen[g][s]) begin
      start = slice_done_cycle[g][s];
      if (ready_low_cycle < start) begin
        decision = cycle - start;
        decisions_measured++;
        if (decision > longest_decision) longest_decision = decision;
      end
      if (last_message_end > start) start = last_message_end;
      if (ready_low_cycle < start &&
          cycle - start > decision_limit(message_ctus, pic_passes[g], pic_dump[g]) +
                          longint'(beats_per_band(g)) * cycles_per_beat_bound())
        fail($sformatf("decision of picture %0d slice %0d took %0d cycles, limit %0d plus one band",
                       g, s, cycle - start, decision_limit(message_ctus, pic_passes[g], pic_dump[g])));
    end
    last_message_end = cycle;

    if (message_mismatches == 0 && !message_bad && message_expected >= 0 && decision >= 0)
      $display("slice %0d of picture %0d ok: %0d beats, decision %0d cycles", s, g, message_length, decision);
    else if (message_mismatches == 0 && !message_bad && message_expected >= 0)
      $display("slice %0d of picture %0d ok: %0d beats", s, g, message_length);
    else
      $display("slice %0d of picture %0d FAILED: %0d beats differ", s, g, message_mismatches);
  endfunction

  function automatic void take_result(bit first, bit last, logic [63:0] data);
    logic [67:0] word;

    last_progress = cycle;
    if (first) begin
      if (message_open) begin
        if (message_cut)
          $display("message of picture %0d slice %0d cut by the core reset, dropped", message_picture, message_slice);
        else
          fail("res_first inside a message");
      end
      start_message(data);
    end else if (!message_open) begin
      fail("result beat outside a message");
      return;
    end else if (message_cut) begin
      fail("a message cut by a core reset continues after the reset");
    end

    if (message_expected >= 0) begin
      word = exp_words[msg_start[message_expected] + message_beat];
      if ({first, last, data} !== word[65:0]) begin
        message_mismatches++;
        if (message_mismatches <= 4)
          fail($sformatf("picture %0d slice %0d beat %0d: got %b%b %016x, expected %b%b %016x",
                         message_picture, message_slice, message_beat, first, last, data,
                         word[65], word[64], word[63:0]));
      end
    end
    if (last != (message_beat == message_length - 1)) begin
      message_bad = 1'b1;
      fail($sformatf("res_last %b at beat %0d of a %0d-beat message", last, message_beat, message_length));
    end
    message_beat++;
    if (last || message_beat >= message_length) end_message();
  endfunction

  // Called at the release of rst_n: whatever was owed before is lost
  function automatic void receiver_after_reset();
    int count;
    count = 0;
    if (message_open) message_cut = 1'b1;
    while (next_expected < num_messages && msg_epoch[next_expected] <= dut_epoch) begin
      next_expected++;
      count++;
    end
    messages_abandoned += count;
    dut_epoch++;
    $display("core reset done: %0d expected messages abandoned", count);
  endfunction

  always @(posedge clk) begin
    if (checks_on) begin
      if (held_valid && !reset_since_edge && rst_n &&
          (res_valid !== 1'b1 || {res_first, res_last, res_data} !== held_beat))
        fail("result beat changed or withdrawn before it was accepted");
    end
    reset_since_edge = !rst_n;
    if (res_ready !== 1'b1) ready_low_cycle = cycle;
    // Take no beat before the first reset has acted, since the outputs start in any state
    if (checks_on && res_valid === 1'b1 && res_ready === 1'b1) take_result(res_first, res_last, res_data);
    held_valid = res_valid === 1'b1 && res_ready !== 1'b1;
    held_beat = {res_first, res_last, res_data};
    if (ready_force_low) res_ready <= 1'b0;
    else if (ready_percent >= 100) res_ready <= 1'b1;
    else res_ready <= $urandom_range(0, 99) < ready_percent;
  end

  // Core reset in mid-traffic
  int core_resets = 0;
  int held_record_picture = -1;
  localparam int HoldCycles = 200;

  // Keeps hresetn low after the core reset, so that no record can reach the core
  task automatic hold_record();
    int raised;

    raised = 0;
    for (int i = 0; i < HoldCycles; i++) begin
      tick();
      if (smp_ready !== 1'b0 || res_valid !== 1'b0) raised++;
    end
    if (raised > 0)
      fail($sformatf("smp_ready or res_valid high in %0d of %0d cycles after the core reset, before any record could cross",
                     raised, HoldCycles));
    htick();
    hresetn = 1'b1;
    $display("hresetn released %0d cycles after the core reset", HoldCycles);
  endtask

  task automatic core_reset(int g);
    logic [31:0] status;

    // Even, then odd numbers of commits since the AHB reset
    if (commits % 2 != core_resets % 2) begin
      extra_commit();
      wait_transfer_done();
    end

    // Written without a commit, so the core must get the committed LAMBDA after its reset
    reg_write(12'h004, 32'h00ABCD);

    reset_armed = 1'b1;
    wait (source_done >= g - 1);
    if (sent_beats(g - 1) == total_beats(g - 1)) wait (next_expected >= expected_before[g]);
    else wait (streaming_into_reset);
    repeat (2) tick();
    #(clk_high_ps * 0.5ps);
    rst_n = 1'b0;
    $display("core reset %0d asserted before picture %0d, after %0d commits", core_resets + 1, g, commits);

    // The next picture starts once no beat can be taken any more
    repeat (3) tick();
    core_reset_active = 1'b1;
    if (g != held_record_picture) pictures_allowed = g + 1;

    repeat (16) htick();
    reg_read(12'h014, status);
    if (status[1] !== 1'b0) fail("STATUS.configured high while the core is in reset");
    // Hold the record back on the hclk side
    if (g == held_record_picture) begin
      htick();
      hresetn = 1'b0;
      $display("hresetn asserted during core reset %0d", core_resets + 1);
    end
    repeat (8) @(posedge clk);
    #(clk_high_ps * 0.3ps);
    rst_n = 1'b1;
    core_reset_active = 1'b0;
    reset_armed = 1'b0;
    streaming_into_reset = 1'b0;
    core_resets++;
    receiver_after_reset();

    // The registers are back at their defaults, so the picture is programmed again
    if (g == held_record_picture) begin
      hold_record();
      wait_transfer_done();
      program_picture(g);
    end
    wait_transfer_done();
  endtask

  // AHB reset in mid-picture, with a transfer in its first cycle
  task automatic ahb_reset();
    htick();
    hresetn = 1'b0;
    repeat (3) htick();
    op_clear();
    op_add(1'b1, 12'h008, 7);
    op_add(1'b0, 12'h008);
    op_add(1'b0, 12'h000);
    op_add(1'b0, 12'h004);
    op_add(1'b0, 12'h00C);
    op_add(1'b0, 12'h010);
    ahb_run(1'b1);
    if (op_resp[0] || op_rdata[1] !== 32'd7)
      fail("AHB: transfer in the first cycle after hresetn not served");
    $display("AHB reset done during picture %0d", sof_taken - 1);
  endtask

  // Register port in every corner of the interface
  task automatic ahb_exercise();
    logic [31:0] status;
    bit pending_seen;

    // Back to back, in range
    op_clear();
    op_add(1'b1, 12'h004, 32'h00ABCD);
    op_add(1'b0, 12'h004);
    op_add(1'b1, 12'h008, 1);
    op_add(1'b1, 12'h008, 8);
    op_add(1'b0, 12'h008);
    op_add(1'b1, 12'h00C, 128);
    op_add(1'b1, 12'h00C, 3840);
    op_add(1'b0, 12'h00C);
    op_add(1'b1, 12'h010, 16);
    op_add(1'b1, 12'h010, 4320);
    op_add(1'b0, 12'h010);
    op_add(1'b1, 12'h000, 32'h3);
    op_add(1'b0, 12'h000);
    op_add(1'b1, 12'h004, 32'hFFFFFF);
    op_add(1'b0, 12'h004);
    ahb_run();
    $display("AHB: in-range writes and reads back to back done");

    // Back to back, out of range, then in range again
    op_clear();
    op_add(1'b1, 12'h008, 0);
    op_add(1'b1, 12'h008, 9);
    op_add(1'b1, 12'h008, 32'h14);
    op_add(1'b0, 12'h008);
    op_add(1'b1, 12'h00C, 64);
    op_add(1'b1, 12'h00C, 3904);
    op_add(1'b1, 12'h00C, 200);
    op_add(1'b1, 12'h00C, 32'h1080);
    op_add(1'b0, 12'h00C);
    op_add(1'b1, 12'h010, 8);
    op_add(1'b1, 12'h010, 4328);
    op_add(1'b1, 12'h010, 20);
    op_add(1'b1, 12'h010, 32'h2010);
    op_add(1'b0, 12'h010);
    op_add(1'b1, 12'h008, 5);
    op_add(1'b0, 12'h008);
    ahb_run();
    $display("AHB: out-of-range writes done");

    // Unmapped addresses and sizes other than word
    op_clear();
    op_add(1'b1, 12'h018, 1);
    op_add(1'b1, 12'h100, 32'h55);
    op_add(1'b1, 12'hFFC, 0);
    op_add(1'b1, 12'h006, 32'h40);
    op_add(1'b0, 12'h018);
    op_add(1'b0, 12'h7F0);
    op_add(1'b1, 12'h004, 32'h12, 3'd0);
    op_add(1'b1, 12'h008, 3, 3'd1);
    op_add(1'b1, 12'h000, 32'h4, 3'd0);
    op_add(1'b0, 12'h004);
    op_add(1'b0, 12'h008);
    op_add(1'b0, 12'h004, 0, 3'd0);
    op_add(1'b0, 12'h00E, 0, 3'd1);
    op_add(1'b0, 12'h00C, 0, 3'd1);
    ahb_run();
    $display("AHB: unmapped and sub-word transfers done");

    // No transfer: HSEL low, BUSY, IDLE
    op_clear();
    op_add(1'b1, 12'h004, 32'h1, 3'd2, 1'b0);
    op_add(1'b1, 12'h004, 32'h2, 3'd2, 1'b1, 2'b01);
    op_add(1'b1, 12'h008, 32'h2, 3'd2, 1'b1, 2'b00);
    op_add(1'b0, 12'h004);
    op_add(1'b0, 12'h008);
    ahb_run();
    $display("AHB: idle, busy and unselected cycles done");

    // STATUS.transfer_pending after a commit
    program_picture(1);
    pending_seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      reg_read(12'h014, status);
      if (status[2] === 1'b1) pending_seen = 1'b1;
    end
    if (!pending_seen) fail("STATUS.transfer_pending never seen high after a commit");
    wait_transfer_done();
  endtask

  // Figures of the workload
  task automatic report_figures();
    real per_position;
    int  measured_lanes;
    longint shortest_slice;
    longint interval;

    per_position = real'(beat_last_cycle[0] - beat_band1_cycle[0]) /
                   real'(2 * (total_beats(0) - 1 - beats_per_band(0)));
    measured_lanes = 21;
    if (42.0 / per_position < 17.5) measured_lanes = 14;
    if (42.0 / per_position > 24.5) measured_lanes = 28;
    if (lanes == 0) lanes = measured_lanes;
    if (per_position * lanes < 41.58 || per_position * lanes > 42.42)
      fail($sformatf("%0.4f cycles per position with %0d lanes, expected %0.4f within 1%%",
                     per_position, lanes, 42.0 / lanes));

    shortest_slice = 0;
    for (int g = 0; g < num_pictures; g++) begin
      for (int s = 0; s < num_slices(g); s++) begin
        if (s + 1 < num_slices(g)) interval = slice_start_cycle[g][s + 1] - slice_start_cycle[g][s];
        else if (g + 1 < num_pictures) interval = beat_first_cycle[g + 1] - slice_start_cycle[g][s];
        else continue;
        if (shortest_slice == 0 || interval < shortest_slice) shortest_slice = interval;
      end
    end

    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE cycles_per_position %0.4f", per_position);
    $display("FIGURE decision_cycles %0d", longest_decision);
    $display("FIGURE slice_cycles %0d", shortest_slice);
  endtask

  // Rate of disabled pictures
  task automatic check_enable_rates();
    real enabled_rate;
    real rate;
    enabled_rate = 0.0;
    for (int g = 0; g < num_pictures; g++) begin
      rate = real'(beat_last_cycle[g] - beat_first_cycle[g]) / real'(total_beats(g) - 1);
      if (pic_enable[g]) $display("picture %0d: %0.3f cycles per beat, enabled", g, rate);
      else $display("picture %0d: %0.3f cycles per beat, disabled", g, rate);
      if (pic_enable[g] && rate > enabled_rate) enabled_rate = rate;
    end
    for (int g = 0; g < num_pictures; g++) begin
      rate = real'(beat_last_cycle[g] - beat_first_cycle[g]) / real'(total_beats(g) - 1);
      if (!pic_enable[g] && enabled_rate > 0.0 && rate > enabled_rate * 1.01)
        fail($sformatf("disabled picture %0d taken at %0.3f cycles per beat, slower than enabled ones", g, rate));
    end
  endtask

  function automatic void finish_run();
    finished = 1'b1;
    $display("%0d of %0d expected messages received, %0d abandoned by core resets, %0d crossing bus transfers",
             messages_received, num_messages, messages_abandoned, ref_transfers);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("BENCH FAIL");
    end
    $finish;
  endfunction

  // Picture sequence
  int hresetn_picture = -1;
  int across_picture = -1;
  int double_commit_picture = -1;
  int cut_message_picture = -1;
  int ready_window_picture = -1;

  // Holds res_ready low for 1.5 slice times from the end of a slice
  task automatic ready_window();
    longint window;
    int g;
    g = ready_window_picture;
    wait (slice_done_seen[g][0]);
    window = (slice_done_cycle[g][0] - beat_first_cycle[g]) * 3 / 2;
    ready_force_low = 1'b1;
    longest_stall = 0;
    $display("res_ready low for %0d cycles", window);
    repeat (window) @(posedge clk);
    ready_force_low = 1'b0;
    if (longest_stall < window / 6)
      fail($sformatf("sample stream stalled only %0d cycles while res_ready was low", longest_stall));
    else
      $display("sample stream stalled %0d cycles while res_ready was low", longest_stall);
  endtask

  task automatic run_case();
    logic [31:0] status;

    case (test_name)
      "config": begin
        valid_gap_percent = 15;
        ready_percent = 75;
        across_picture = 3;
        double_commit_picture = 5;
      end
      "backpressure": ready_window_picture = 0;
      "content": begin
        valid_gap_percent = 5;
        ready_percent = 90;
      end
      "reset": begin
        hresetn_picture = 4;
        cut_message_picture = 5;
        strays_before[6] = 5;
        held_record_picture = 9;
      end
      "ahb": strays_after[0] = 9;
      "framing": begin
        valid_gap_percent = 10;
        ready_percent = 80;
        strays_after[3] = 37;
      end
      default: ;
    endcase

    fork
      source();
    join_none

    for (int g = 0; g <= num_pictures; g++) begin
      // The previous picture has taken its record
      if (g > 0) wait (sof_taken >= g);
      if (g > 0 && program_delay > 0) repeat (program_delay) @(posedge clk);

      if (g >= 2 && !pic_reset[g - 1] && (sent_beats(g - 2) < total_beats(g - 2) || strays_after[g - 2] > 0))
        check_frame_error($sformatf("the start of picture %0d", g - 1));
      if (g >= 1 && strays_before[g - 1] > 0)
        check_frame_error("beats without smp_sof after a core reset");
      if (g == num_pictures) break;

      if (g == hresetn_picture) ahb_reset();
      if (test_name == "ahb" && g == 1) ahb_exercise();

      program_picture(g, g == double_commit_picture);
      wait_transfer_done();
      if (g > 0 && pic_reset[g]) begin
        core_reset(g);
        ready_force_low = 1'b0;
      end

      // Written across the picture boundary, committed once with the next picture
      if (g == across_picture && g + 1 < num_pictures) reg_write(12'h00C, pic_width[g + 1]);

      // A picture that runs into a core reset waits for everything owed before it
      if (g + 1 < num_pictures && pic_reset[g + 1]) begin
        if (g == cut_message_picture) begin
          wait (message_open && message_picture == g - 1 && message_beat >= 3);
          ready_force_low = 1'b1;
          $display("result stream held in the middle of the message of picture %0d", g - 1);
        end else begin
          wait (next_expected >= expected_before[g]);
        end
      end

      pictures_allowed = g + 1;

      if (g == ready_window_picture && num_slices(g) > 2) begin
        fork
          ready_window();
        join_none
      end
    end

    // Drain the result stream
    wait (source_finished);
    wait (next_expected >= num_messages && (!message_open || message_cut));
    repeat (2000) @(posedge clk);
    if (res_valid === 1'b1) fail("result stream still busy after the last expected message");
    $display("longest sample stall %0d cycles", longest_stall);

    check_frame_error("the last picture");
    reg_read(12'h014, status);
    if (status[1] !== 1'b1) fail("STATUS.configured low at the end of the run");

    if (test_name == "workload") report_figures();
    if (test_name == "enable") check_enable_rates();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("lanes=%d", lanes));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    // Diagnostic only: delays every commit by this many cycles
    void'($value$plusargs("program_delay=%d", program_delay));
    void'($urandom(seed));
    clk_high_ps = int'(period_ns * 500.0);
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    $display("run %s, case %s, clk %0d ps, hclk 2000 ps, seed %0d", test_name, case_name,
             clk_high_ps + clk_low_ps, seed);

    for (int g = 0; g < MaxPictures; g++) begin
      strays_after[g] = 0;
      strays_before[g] = 0;
      for (int s = 0; s < MaxSlices; s++) slice_done_seen[g][s] = 1'b0;
    end
    registers_default();
    load_case();
    if (errors > 0) finish_run();

    fork
      clk_generator();
      hclk_generator();
    join_none

    // Both resets at the start, rst_n with a falling edge
    #100ps;
    rst_n = 1'b0;
    repeat (8) htick();
    hresetn = 1'b1;
    repeat (3) @(posedge clk);
    #(clk_high_ps * 0.4ps);
    rst_n = 1'b1;
    $display("resets released");
    last_progress = cycle;

    run_case();
    finish_run();
  end

endmodule

`timescale 1ns/1ps

// Self-checking top-level testbench that acts as the frame-store DMA and as software.
module rana_tnr_tb;

  // LIMITS
  localparam int  MAX_WORDS     = 65536;
  localparam int  MAX_FRAMES    = 16;
  localparam int  MAX_TILES     = MAX_WORDS / 128;
  localparam int  NONE          = -1;
  localparam int  MAX_SHOWN     = 30;
  localparam int  LATENCY_LIMIT = 300;
  localparam int  TILE_LIMIT    = 128;
  localparam int  ROW_GAP       = 16;
  localparam int  APPLY_BOUND   = 64;        // clk cycles from the later of drain and commit to the frame start
  localparam real DRIVE_NS      = 1.0;
  localparam real ACLK_NS       = 16.666;
  localparam real ACLK_FIRST_NS = 5.431;
  localparam real RESET_MIN_NS  = 8.0 * ACLK_NS;

  // REGISTERS
  localparam logic [11:0] ADDR_CTRL       = 12'h000;
  localparam logic [11:0] ADDR_FRAME_SIZE = 12'h004;
  localparam logic [11:0] ADDR_COMMIT     = 12'h008;
  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_THRESHOLD  = 12'h010;
  localparam logic [11:0] ADDR_INV_NOISE  = 12'h014;
  localparam logic [11:0] ADDR_WEIGHT0    = 12'h020;

  localparam logic [31:0] STATUS_STICKY = 32'h0000_0001;
  localparam logic [31:0] STATUS_BUSY   = 32'h0000_0002;
  localparam logic [31:0] STATUS_IDLE   = 32'h0000_0004;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cur_valid = 1'b0;
  logic        cur_ready;
  logic [23:0] cur_data = '0;
  logic        ref_valid = 1'b0;
  logic        ref_ready;
  logic [47:0] ref_data = '0;
  logic        wb_valid;
  logic        wb_ready = 1'b0;
  logic [23:0] wb_data;
  logic        rgb_valid;
  logic        rgb_ready = 1'b0;
  logic [71:0] rgb_data;

  logic        aclk = 1'b0;
  logic        aresetn = 1'b1;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic [2:0]  axi_awprot = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic [2:0]  axi_arprot = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // DESIGN
  rana_tnr dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cur_valid   (cur_valid),
    .cur_ready   (cur_ready),
    .cur_data    (cur_data),
    .ref_valid   (ref_valid),
    .ref_ready   (ref_ready),
    .ref_data    (ref_data),
    .wb_valid    (wb_valid),
    .wb_ready    (wb_ready),
    .wb_data     (wb_data),
    .rgb_valid   (rgb_valid),
    .rgb_ready   (rgb_ready),
    .rgb_data    (rgb_data),
    .aclk        (aclk),
    .aresetn     (aresetn),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  real clk_ns = 8.333;
  real clk_first_ns = 4.167;

  initial begin : clock_core
    int high_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", clk_ns));
    high_ps = int'(clk_ns * 500.0);
    low_ps = int'(clk_ns * 1000.0) - high_ps;
    clk_ns = (high_ps + low_ps) * 0.001;
    clk_first_ns = low_ps * 0.001;
    forever begin
      #(low_ps * 0.001) clk = 1'b1;
      #(high_ps * 0.001) clk = 1'b0;
    end
  end

  // The AXI clock starts off the core clock grid and keeps that phase.
  initial begin : clock_axi
    #(ACLK_FIRST_NS) aclk = 1'b1;
    forever begin
      #(ACLK_NS / 2.0) aclk = 1'b0;
      #(ACLK_NS / 2.0) aclk = 1'b1;
    end
  end

  function automatic real grid_distance(input real now, input real first, input real period);
    real phase;
    phase = now - first - period * $floor((now - first) / period);
    return (phase < period - phase) ? phase : period - phase;
  endfunction

  // Asynchronous edges are kept 0.4 ns away from both clocks so that the
  // bench never samples a reset in the same time step as it changes.
  task automatic step_off_grid();
    while (grid_distance($realtime, clk_first_ns, clk_ns) < 0.4 ||
           grid_distance($realtime, ACLK_FIRST_NS, ACLK_NS) < 0.4)
      #0.3;
  endtask

  // RANDOM NUMBERS
  localparam int DMA_RANDOM  = 0;
  localparam int AXI_RANDOM  = 1;
  localparam int TEST_RANDOM = 2;

  int unsigned seed = 1;
  int unsigned random_state [3];

  // one xorshift generator for each process, so that their draws do not interleave
  function automatic int unsigned next_random(input int stream);
    int unsigned state;
    state = random_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state[stream] = state;
    return state;
  endfunction

  function automatic int pick(input int stream, input int low, input int high);
    int unsigned span;
    span = unsigned'(high - low + 1);
    return low + int'(next_random(stream) % span);
  endfunction

  function automatic bit chance(input int stream, input int percent);
    return int'(next_random(stream) % 100) < percent;
  endfunction

  // REPORTING
  string test_name = "workload";
  string pass_label = "start";
  string stage = "start";
  int    errors = 0;
  int    cyc = 0;
  int    acyc = 0;
  int    watchdog_cyc = 200000;
  bit    live = 1'b0;
  bit    x_check = 1'b0;
  int    x_seen_core = 0;             // X is shown once a domain and counted every cycle
  int    x_seen_axi = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_SHOWN)
      $display("ERROR at %0.3f ns, cycle %0d, %s: %s", $realtime, cyc, pass_label, message);
    if (errors == MAX_SHOWN)
      $display("further errors are counted but not shown");
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      if (x_seen_core + x_seen_axi > 0)
        $display("X seen on stream outputs in %0d cycles and on AXI outputs in %0d cycles", x_seen_core, x_seen_axi);
      $display("%0d errors in test %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // A 2-state simulator never sees X here, so this check acts in 4-state runs only.
  function automatic bit unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic arm(input string what, input int cycles);
    stage = what;
    watchdog_cyc = cyc + cycles;
  endtask

  // TEST CASE DATA
  string       cases_dir = "tests/cases";
  string       case_name = "";
  int          frame_count = 0;
  logic [31:0] frame_set [MAX_FRAMES][8];
  int          frame_width [MAX_FRAMES];
  int          frame_height [MAX_FRAMES];
  int          cur_base [MAX_FRAMES + 1];
  int          ref_base [MAX_FRAMES + 1];
  int          cur_total = 0;
  int          ref_total = 0;
  logic [32:0] frame_words [2 + 8 * MAX_FRAMES];
  logic [24:0] cur_mem [MAX_WORDS];
  logic [48:0] ref_mem [MAX_WORDS];
  logic [24:0] wb_mem [MAX_WORDS];
  logic [72:0] rgb_mem [MAX_WORDS];

  function automatic int clamp_field(input int value, input int high);
    if (value < 1) return 1;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int frame_of(input int index, input bit reference);
    int f;
    f = 0;
    while (f < frame_count - 1 && index >= (reference ? ref_base[f + 1] : cur_base[f + 1])) f++;
    return f;
  endfunction

  task automatic load_case(input string name);
    string dir;
    int    missing;
    int    errors_before;
    errors_before = errors;
    dir = {cases_dir, "/", name};
    case_name = name;

    // frame settings
    for (int n = 0; n < $size(frame_words); n++) frame_words[n] = {1'b1, 32'h0};
    $readmemh({dir, "/frames.hex"}, frame_words);
    if (frame_words[0][32]) begin
      fail($sformatf("cannot read %s/frames.hex", dir));
      finish_bench();
    end
    frame_count = int'(frame_words[0][31:0]);
    if (frame_count < 1 || frame_count > MAX_FRAMES) begin
      fail($sformatf("%s/frames.hex gives %0d frames", dir, frame_count));
      finish_bench();
    end
    for (int f = 0; f < frame_count; f++) begin
      for (int k = 0; k < 8; k++) begin
        if (frame_words[1 + 8 * f + k][32]) begin
          fail($sformatf("%s/frames.hex ends inside frame %0d", dir, f));
          finish_bench();
        end
        frame_set[f][k] = frame_words[1 + 8 * f + k][31:0];
      end
      if (!frame_set[f][0][0]) fail($sformatf("%s frame %0d has enable clear in CTRL", name, f));
    end
    if (!frame_words[1 + 8 * frame_count][32]) fail($sformatf("%s/frames.hex has words after frame %0d", dir, frame_count - 1));

    // stream sizes
    cur_base[0] = 0;
    ref_base[0] = 0;
    for (int f = 0; f < frame_count; f++) begin
      frame_width[f] = clamp_field(int'(frame_set[f][1][6:0]), 120);
      frame_height[f] = clamp_field(int'(frame_set[f][1][22:16]), 68);
      cur_base[f + 1] = cur_base[f] + frame_width[f] * frame_height[f] * 128;
      ref_base[f + 1] = ref_base[f] + (frame_width[f] + 1) * frame_height[f] * 128;
    end
    cur_total = cur_base[frame_count];
    ref_total = ref_base[frame_count];
    if (cur_total >= MAX_WORDS || ref_total >= MAX_WORDS) begin
      fail($sformatf("case %s is larger than the bench buffers", name));
      finish_bench();
    end

    // beats, with bit 24, 48 or 72 marking words the file did not give
    for (int n = 0; n <= cur_total; n++) begin
      cur_mem[n] = {1'b1, 24'h0};
      wb_mem[n] = {1'b1, 24'h0};
      rgb_mem[n] = {1'b1, 72'h0};
    end
    for (int n = 0; n <= ref_total; n++) ref_mem[n] = {1'b1, 48'h0};
    $readmemh({dir, "/cur.hex"}, cur_mem);
    $readmemh({dir, "/ref.hex"}, ref_mem);
    $readmemh({dir, "/wb.hex"}, wb_mem);
    $readmemh({dir, "/rgb.hex"}, rgb_mem);

    missing = 0;
    for (int n = 0; n < cur_total; n++) begin
      if (cur_mem[n][24]) missing++;
      if (wb_mem[n][24]) missing++;
      if (rgb_mem[n][72]) missing++;
    end
    for (int n = 0; n < ref_total; n++) if (ref_mem[n][48]) missing++;
    if (missing != 0) fail($sformatf("case %s: %0d words missing from its beat files", name, missing));
    if (!cur_mem[cur_total][24] || !wb_mem[cur_total][24] || !rgb_mem[cur_total][72] || !ref_mem[ref_total][48])
      fail($sformatf("case %s: a beat file is longer than the frames need", name));
    if (errors != errors_before) finish_bench();

    $display("case %s: %0d frames, %0d current beats, %0d reference beats", name, frame_count, cur_total, ref_total);
  endtask

  // Frames are processed one at a time, so a copy of the last frame with the
  // same settings and beats expects the same output as the frame it copies.
  task automatic extend_case(input int frames);
    int last;
    int cur_length;
    int ref_length;
    last = frame_count - 1;
    cur_length = cur_base[last + 1] - cur_base[last];
    ref_length = ref_base[last + 1] - ref_base[last];
    if (frames > MAX_FRAMES || cur_total + (frames - frame_count) * cur_length >= MAX_WORDS ||
        ref_total + (frames - frame_count) * ref_length >= MAX_WORDS) begin
      fail($sformatf("case %s cannot be repeated to %0d frames in the bench buffers", case_name, frames));
      finish_bench();
    end

    for (int f = frame_count; f < frames; f++) begin
      for (int k = 0; k < 8; k++) frame_set[f][k] = frame_set[last][k];
      frame_width[f] = frame_width[last];
      frame_height[f] = frame_height[last];
      cur_base[f + 1] = cur_base[f] + cur_length;
      ref_base[f + 1] = ref_base[f] + ref_length;
      for (int n = 0; n < cur_length; n++) begin
        cur_mem[cur_base[f] + n] = cur_mem[cur_base[last] + n];
        wb_mem[cur_base[f] + n] = wb_mem[cur_base[last] + n];
        rgb_mem[cur_base[f] + n] = rgb_mem[cur_base[last] + n];
      end
      for (int n = 0; n < ref_length; n++) ref_mem[ref_base[f] + n] = ref_mem[ref_base[last] + n];
    end
    frame_count = frames;
    cur_total = cur_base[frames];
    ref_total = ref_base[frames];
    $display("case %s: last frame repeated to %0d frames, %0d current beats, %0d reference beats",
             case_name, frames, cur_total, ref_total);
  endtask

  // DMA
  localparam int DMA_START = 1;
  localparam int DMA_STOP  = 2;

  int  dma_request = 0;
  bit  dma_on = 1'b0;
  bit  closed_in = 1'b1;               // any accepted input beat is an error
  bit  closed_out = 1'b1;              // any offered output beat is an error
  int  close_after_frame = NONE;       // the drain of this frame sets closed_in
  int  cur_next = 0;
  int  ref_next = 0;
  int  wb_next = 0;
  int  rgb_next = 0;
  int  cur_pct = 100;
  int  ref_pct = 100;
  int  gap_pct = 0;
  int  gap_max = 1;
  int  wb_pct = 100;
  int  rgb_pct = 100;
  int  wb_stall_pct = 0;
  int  rgb_stall_pct = 0;
  int  stall_max = 1;
  int  rgb_last_hold = 0;
  bit  ready_after_valid = 1'b0;     // outputs raise ready only once valid is seen
  bit  wb_seen = 1'b0;
  bit  rgb_seen = 1'b0;
  bit  measure_latency = 1'b1;
  bit  measure_rate = 1'b0;
  int  cur_gap = 0;
  int  ref_gap = 0;
  int  wb_stall = 0;
  int  rgb_stall = 0;
  int  rgb_last_seen = 0;
  bit  cur_taken = 1'b0;
  bit  ref_taken = 1'b0;
  bit  wb_waiting = 1'b0;
  bit  rgb_waiting = 1'b0;
  logic [23:0] wb_waiting_data;
  logic [71:0] rgb_waiting_data;
  int  row_end_cycle = 0;
  int  ref_cycle [MAX_WORDS];
  int  cur_tile_end [MAX_TILES];
  int  wb_tile_end [MAX_TILES];
  int  frame_ref_first [MAX_FRAMES];
  int  frame_cur_first [MAX_FRAMES];
  int  frame_wb_last [MAX_FRAMES];
  int  frame_rgb_last [MAX_FRAMES];
  int  pass_mismatches = 0;
  int  pass_latency = 0;
  int  worst_latency = 0;
  int  worst_interval = 0;
  int  interval_count = 0;
  longint interval_sum = 0;

  task automatic set_pattern(input int in_pct, input int in_gap_pct, input int in_gap_max,
                             input int out_wb_pct, input int out_wb_stall_pct,
                             input int out_rgb_pct, input int out_rgb_stall_pct, input int out_stall_max);
    cur_pct = in_pct;
    ref_pct = in_pct;
    gap_pct = in_gap_pct;
    gap_max = in_gap_max;
    wb_pct = out_wb_pct;
    wb_stall_pct = out_wb_stall_pct;
    rgb_pct = out_rgb_pct;
    rgb_stall_pct = out_rgb_stall_pct;
    stall_max = out_stall_max;
    measure_latency = (wb_pct == 100 && rgb_pct == 100 && wb_stall_pct == 0 && rgb_stall_pct == 0);
  endtask

  task automatic dma_command(input int command);
    dma_request = command;
    while (dma_request != 0) @(posedge clk);
  endtask

  function automatic int frame_drain(input int f);
    return (frame_wb_last[f] > frame_rgb_last[f]) ? frame_wb_last[f] : frame_rgb_last[f];
  endfunction

  task automatic check_drained(input int f, input string stream);
    if (frame_wb_last[f] == NONE || frame_rgb_last[f] == NONE)
      fail($sformatf("first %s beat of frame %0d accepted before frame %0d drained (%0d of %0d write-back beats, %0d of %0d RGB pairs out)",
                     stream, f + 1, f, wb_next, cur_base[f + 1], rgb_next, cur_base[f + 1]));
  endtask

  task automatic take_cur();
    int f;
    int b;
    int g;
    int i;
    int t;
    int r;
    int m;
    if (closed_in) fail($sformatf("current beat %0d accepted while the engine must stay closed", cur_next));
    if (cur_next >= cur_total) begin
      fail("current beat accepted beyond the end of the case");
      return;
    end
    f = frame_of(cur_next, 1'b0);
    b = cur_next - cur_base[f];
    g = b / 128;
    i = b % 128;
    t = g % frame_width[f];
    r = g / frame_width[f];

    // pacing against the reference stream
    m = ref_base[f] + (r * (frame_width[f] + 1) + t + 1) * 128 + i;
    if (m >= ref_next || ref_cycle[m] >= cyc)
      fail($sformatf("frame %0d tile (%0d, %0d) beat %0d accepted before beat %0d of slab (%0d, %0d)", f, r, t, i, i, r, t + 1));

    if (b == 0) begin
      frame_cur_first[f] = cyc;
      if (f > 0) check_drained(f - 1, "current");
    end
    if (i == 0 && t == 0 && r > 0 && cyc - row_end_cycle < ROW_GAP)
      fail($sformatf("frame %0d block row %0d started %0d cycles after the row before", f, r, cyc - row_end_cycle));
    if (i == 127) begin
      cur_tile_end[cur_base[f] / 128 + g] = cyc;
      if (t == frame_width[f] - 1) row_end_cycle = cyc;
    end
    cur_next++;
  endtask

  task automatic take_ref();
    int f;
    if (closed_in) fail($sformatf("reference beat %0d accepted while the engine must stay closed", ref_next));
    if (ref_next >= ref_total) begin
      fail("reference beat accepted beyond the end of the case");
      return;
    end
    f = frame_of(ref_next, 1'b1);
    ref_cycle[ref_next] = cyc;
    if (ref_next == ref_base[f]) begin
      frame_ref_first[f] = cyc;
      if (f > 0) check_drained(f - 1, "reference");
    end
    ref_next++;
  endtask

  task automatic frame_out_done(input int f);
    if (frame_wb_last[f] != NONE && frame_rgb_last[f] != NONE && close_after_frame == f)
      closed_in = 1'b1;
  endtask

  task automatic take_wb();
    int f;
    int b;
    int g;
    int gt;
    int latency;
    int interval;
    if (closed_out) fail("write-back beat accepted while no frame may produce output");
    if (wb_next >= cur_total) begin
      fail($sformatf("write-back beat %06h beyond the end of the case", wb_data));
      return;
    end
    f = frame_of(wb_next, 1'b0);
    b = wb_next - cur_base[f];
    g = b / 128;
    if (wb_data !== wb_mem[wb_next][23:0]) begin
      pass_mismatches++;
      fail($sformatf("write-back mismatch in case %s, frame %0d, beat %0d (tile %0d, beat %0d): expected %06h, got %06h",
                     case_name, f, b, g, b % 128, wb_mem[wb_next][23:0], wb_data));
    end
    if (b % 128 == 127) begin
      gt = cur_base[f] / 128 + g;
      wb_tile_end[gt] = cyc;
      if (cur_tile_end[gt] == NONE) begin
        fail($sformatf("frame %0d tile %0d written back before its last current beat", f, g));
      end else if (measure_latency) begin
        latency = cyc - cur_tile_end[gt];
        if (latency > pass_latency) pass_latency = latency;
        if (latency > worst_latency) worst_latency = latency;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("frame %0d tile %0d latency %0d cycles", f, g, latency));
      end
      if (measure_rate && g % frame_width[f] >= 2) begin
        interval = cyc - wb_tile_end[gt - 1];
        if (interval > worst_interval) worst_interval = interval;
        interval_sum += interval;
        interval_count++;
      end
    end
    if (wb_next == cur_base[f + 1] - 1) begin
      frame_wb_last[f] = cyc;
      frame_out_done(f);
    end
    wb_next++;
  endtask

  task automatic take_rgb();
    int f;
    int b;
    if (closed_out) fail("RGB pair accepted while no frame may produce output");
    if (rgb_next >= cur_total) begin
      fail($sformatf("RGB pair %018h beyond the end of the case", rgb_data));
      return;
    end
    f = frame_of(rgb_next, 1'b0);
    b = rgb_next - cur_base[f];
    if (rgb_data !== rgb_mem[rgb_next][71:0]) begin
      pass_mismatches++;
      fail($sformatf("RGB mismatch in case %s, frame %0d, pair %0d: expected %018h, got %018h",
                     case_name, f, b, rgb_mem[rgb_next][71:0], rgb_data));
    end
    if (rgb_next == cur_base[f + 1] - 1) begin
      frame_rgb_last[f] = cyc;
      frame_out_done(f);
    end
    rgb_next++;
    rgb_last_seen = 0;
  endtask

  function automatic bit last_pair_next();
    return rgb_next < cur_total && rgb_next == cur_base[frame_of(rgb_next, 1'b0) + 1] - 1;
  endfunction

  task automatic core_check();
    if (!rst_n) begin
      if (cur_ready || ref_ready || wb_valid || rgb_valid)
        fail("a stream port accepts or offers during the core reset");
      wb_waiting = 1'b0;
      rgb_waiting = 1'b0;
      return;
    end
    if (x_check && unknown({cur_ready, ref_ready, wb_valid, wb_data, rgb_valid, rgb_data})) begin
      if (x_seen_core == 0)
        fail($sformatf("X on a stream output: cur_ready %b ref_ready %b wb_valid %b wb_data %h rgb_valid %b rgb_data %h",
                       cur_ready, ref_ready, wb_valid, wb_data, rgb_valid, rgb_data));
      else
        errors++;
      x_seen_core++;
    end
    if (wb_waiting && (!wb_valid || wb_data !== wb_waiting_data))
      fail("wb_valid dropped or wb_data changed before wb_ready");
    if (rgb_waiting && (!rgb_valid || rgb_data !== rgb_waiting_data))
      fail("rgb_valid dropped or rgb_data changed before rgb_ready");
    if (closed_out && (wb_valid || rgb_valid))
      fail("output offered while no frame may produce output");
    wb_waiting = wb_valid && !wb_ready;
    wb_waiting_data = wb_data;
    rgb_waiting = rgb_valid && !rgb_ready;
    rgb_waiting_data = rgb_data;
  endtask

  task automatic dma_reset_records();
    cur_next = 0;
    ref_next = 0;
    wb_next = 0;
    rgb_next = 0;
    cur_gap = 0;
    ref_gap = 0;
    rgb_last_seen = 0;
    row_end_cycle = 0;
    pass_mismatches = 0;
    pass_latency = 0;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_ref_first[f] = NONE;
      frame_cur_first[f] = NONE;
      frame_wb_last[f] = NONE;
      frame_rgb_last[f] = NONE;
    end
    for (int g = 0; g < MAX_TILES; g++) begin
      cur_tile_end[g] = NONE;
      wb_tile_end[g] = NONE;
    end
  endtask

  task automatic next_ready(inout int stall, input int percent, input int stall_percent, output logic ready);
    if (stall > 0) begin
      stall--;
      ready = 1'b0;
    end else if (stall_percent > 0 && chance(DMA_RANDOM, stall_percent)) begin
      stall = pick(DMA_RANDOM, 1, stall_max);
      ready = 1'b0;
    end else begin
      ready = chance(DMA_RANDOM, percent);
    end
  endtask

  task automatic dma_drive();
    if (dma_request == DMA_START) begin
      dma_reset_records();
      dma_on = 1'b1;
      cur_valid = 1'b0;
      ref_valid = 1'b0;
    end else if (dma_request == DMA_STOP) begin
      dma_on = 1'b0;
    end
    dma_request = 0;

    // current stream
    if (cur_taken || !dma_on) cur_valid = 1'b0;
    if (cur_taken && gap_pct > 0 && chance(DMA_RANDOM, gap_pct)) cur_gap = pick(DMA_RANDOM, 1, gap_max);
    if (!cur_valid && dma_on && cur_next < cur_total) begin
      if (cur_gap > 0) begin
        cur_gap--;
      end else if (chance(DMA_RANDOM, cur_pct)) begin
        cur_valid = 1'b1;
        cur_data = cur_mem[cur_next][23:0];
      end
    end

    // reference stream
    if (ref_taken || !dma_on) ref_valid = 1'b0;
    if (ref_taken && gap_pct > 0 && chance(DMA_RANDOM, gap_pct)) ref_gap = pick(DMA_RANDOM, 1, gap_max);
    if (!ref_valid && dma_on && ref_next < ref_total) begin
      if (ref_gap > 0) begin
        ref_gap--;
      end else if (chance(DMA_RANDOM, ref_pct)) begin
        ref_valid = 1'b1;
        ref_data = ref_mem[ref_next][47:0];
      end
    end

    // output readies
    next_ready(wb_stall, wb_pct, wb_stall_pct, wb_ready);
    next_ready(rgb_stall, rgb_pct, rgb_stall_pct, rgb_ready);
    if (rgb_last_hold > 0 && last_pair_next() && rgb_last_seen < rgb_last_hold) rgb_ready = 1'b0;
    if (ready_after_valid) begin
      wb_ready = wb_seen;
      rgb_ready = rgb_seen;
    end
  endtask

  task automatic timeout();
    fail($sformatf("timeout while waiting for %s", stage));
    $display("state: current %0d/%0d, reference %0d/%0d, write-back %0d/%0d, RGB %0d/%0d",
             cur_next, cur_total, ref_next, ref_total, wb_next, cur_total, rgb_next, cur_total);
    $display("ports: cur %b/%b ref %b/%b wb %b/%b rgb %b/%b rst_n %b aresetn %b",
             cur_valid, cur_ready, ref_valid, ref_ready, wb_valid, wb_ready, rgb_valid, rgb_ready, rst_n, aresetn);
    finish_bench();
  endtask

  always begin : dma
    @(posedge clk);
    cyc = cyc + 1;
    if (live) begin
      core_check();
      cur_taken = rst_n && cur_valid && cur_ready;
      ref_taken = rst_n && ref_valid && ref_ready;
      if (cur_taken) take_cur();
      if (ref_taken) take_ref();
      if (rst_n && wb_valid && wb_ready) take_wb();
      if (rst_n && rgb_valid && rgb_ready) take_rgb();
      else if (rst_n && rgb_valid && last_pair_next()) rgb_last_seen++;
      wb_seen = rst_n && wb_valid && !wb_ready;
      rgb_seen = rst_n && rgb_valid && !rgb_ready;
      if (cyc > watchdog_cyc) timeout();
      #(DRIVE_NS);
      dma_drive();
    end
  end

  // AXI MONITOR
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  bit b_waiting = 1'b0;
  bit r_waiting = 1'b0;
  logic [1:0]  b_waiting_resp;
  logic [31:0] r_waiting_data;
  logic [1:0]  r_waiting_resp;

  task automatic axi_check();
    if (!aresetn) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
        fail("an AXI port accepts or offers during the AXI reset");
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      b_waiting = 1'b0;
      r_waiting = 1'b0;
      return;
    end
    if (x_check && unknown({axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp})) begin
      if (x_seen_axi == 0)
        fail($sformatf("X on an AXI output: awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rdata %h rresp %b",
                       axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp));
      else
        errors++;
      x_seen_axi++;
    end
    if (b_waiting && (!axi_bvalid || axi_bresp !== b_waiting_resp))
      fail("axi_bvalid dropped or axi_bresp changed before axi_bready");
    if (r_waiting && (!axi_rvalid || axi_rdata !== r_waiting_data || axi_rresp !== r_waiting_resp))
      fail("axi_rvalid dropped or axi_rdata changed before axi_rready");
    if (axi_bvalid && axi_bresp != 2'b00) fail("axi_bresp is not OKAY");
    if (axi_rvalid && axi_rresp != 2'b00) fail("axi_rresp is not OKAY");
    if (axi_bvalid && (b_count >= aw_count || b_count >= w_count))
      fail("B offered before both AW and W were accepted");
    if (axi_rvalid && r_count >= ar_count) fail("R offered without an accepted AR");
    if (axi_awvalid && axi_awready && aw_count > b_count && !(axi_bvalid && axi_bready))
      fail("a second AW accepted before B was accepted");
    if (axi_wvalid && axi_wready && w_count > b_count && !(axi_bvalid && axi_bready))
      fail("a second W accepted before B was accepted");
    if (axi_arvalid && axi_arready && axi_rvalid && !axi_rready)
      fail("AR accepted while R was waiting for axi_rready");

    if (axi_awvalid && axi_awready) aw_count++;
    if (axi_wvalid && axi_wready) w_count++;
    if (axi_bvalid && axi_bready) b_count++;
    if (axi_arvalid && axi_arready) ar_count++;
    if (axi_rvalid && axi_rready) r_count++;
    b_waiting = axi_bvalid && !axi_bready;
    b_waiting_resp = axi_bresp;
    r_waiting = axi_rvalid && !axi_rready;
    r_waiting_data = axi_rdata;
    r_waiting_resp = axi_rresp;
  endtask

  always begin : axi_monitor
    @(posedge aclk);
    acyc = acyc + 1;
    if (live) axi_check();
  end

  // The master drops its requests as soon as its reset is asserted. Port
  // flops of either domain clear at once, well before the next clock edge.
  always @(negedge aresetn) begin
    if (live) begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      #(0.2);
      if (!aresetn && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
        fail("an AXI ready or valid stays high after aresetn fell");
    end
  end

  always @(negedge rst_n) begin
    if (live) begin
      #(0.2);
      if (!rst_n && (cur_ready || ref_ready || wb_valid || rgb_valid))
        fail("a stream ready or valid stays high after rst_n fell");
    end
  end

  // The two-stage release keeps the readies low at the first two aclk edges,
  // and all three rise at the third.
  always @(posedge aresetn) begin
    if (live) begin
      for (int edge_number = 1; edge_number <= 3; edge_number++) begin
        @(posedge aclk);
        #(DRIVE_NS);
        if (aresetn && {axi_awready, axi_wready, axi_arready} != (edge_number == 3 ? 3'b111 : 3'b000))
          fail($sformatf("AXI readies (AW, W, AR) are %b%b%b after aclk edge %0d of the reset release",
                         axi_awready, axi_wready, axi_arready, edge_number));
      end
    end
  end

  // AXI MASTER
  int  aw_wait = 0;
  int  w_wait = 0;
  int  ar_wait = 0;
  int  aw_done_cyc = 0;
  int  w_done_cyc = 0;
  int  write_done_cyc = 0;
  real aw_done_time = 0.0;
  real w_done_time = 0.0;
  real ar_done_time = 0.0;
  bit  write_ok = 1'b0;

  task automatic axi_align();
    @(posedge aclk);
    #(DRIVE_NS);
  endtask

  task automatic send_aw(input logic [11:0] addr);
    axi_awaddr = addr;
    axi_awprot = 3'(next_random(AXI_RANDOM));
    axi_awvalid = 1'b1;
    aw_wait = 0;
    forever begin
      @(posedge aclk);
      if (!aresetn) begin
        aw_wait = NONE;
        break;
      end
      if (axi_awready) break;
      aw_wait++;
    end
    aw_done_cyc = cyc;
    aw_done_time = $realtime;
    #(DRIVE_NS);
    axi_awvalid = 1'b0;
  endtask

  task automatic send_w(input logic [31:0] data, input logic [3:0] strb);
    axi_wdata = data;
    axi_wstrb = strb;
    axi_wvalid = 1'b1;
    w_wait = 0;
    forever begin
      @(posedge aclk);
      if (!aresetn) begin
        w_wait = NONE;
        break;
      end
      if (axi_wready) break;
      w_wait++;
    end
    w_done_cyc = cyc;
    w_done_time = $realtime;
    #(DRIVE_NS);
    axi_wvalid = 1'b0;
  endtask

  task automatic send_ar(input logic [11:0] addr);
    axi_araddr = addr;
    axi_arprot = 3'(next_random(AXI_RANDOM));
    axi_arvalid = 1'b1;
    ar_wait = 0;
    forever begin
      @(posedge aclk);
      if (!aresetn) begin
        ar_wait = NONE;
        break;
      end
      if (axi_arready) break;
      ar_wait++;
    end
    ar_done_time = $realtime;
    #(DRIVE_NS);
    axi_arvalid = 1'b0;
  endtask

  task automatic take_b(input int hold, output bit ok);
    int n;
    n = 0;
    ok = 1'b0;
    axi_bready = (hold == 0);
    forever begin
      @(posedge aclk);
      if (!aresetn) break;
      if (axi_bready && axi_bvalid) begin
        ok = 1'b1;
        break;
      end
      n++;
      #(DRIVE_NS);
      axi_bready = (n >= hold);
    end
    #(DRIVE_NS);
    axi_bready = 1'b0;
  endtask

  task automatic take_r(input int hold, output logic [31:0] data, output bit ok);
    int n;
    n = 0;
    ok = 1'b0;
    data = '0;
    axi_rready = (hold == 0);
    forever begin
      @(posedge aclk);
      if (!aresetn) break;
      if (axi_rready && axi_rvalid) begin
        ok = 1'b1;
        data = axi_rdata;
        break;
      end
      n++;
      #(DRIVE_NS);
      axi_rready = (n >= hold);
    end
    #(DRIVE_NS);
    axi_rready = 1'b0;
  endtask

  // order 0 sends AW and W together, 1 sends AW first and 2 sends W first
  task automatic axi_write_body(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                input int order, input int gap, input int hold);
    bit ok;
    write_ok = 1'b0;
    case (order)
      0: begin
        fork
          send_aw(addr);
          send_w(data, strb);
        join
      end
      1: begin
        send_aw(addr);
        if (aw_wait != NONE) begin
          repeat (gap) if (aresetn) axi_align();
          if (aresetn) send_w(data, strb);
          else w_wait = NONE;
        end
      end
      default: begin
        send_w(data, strb);
        if (w_wait != NONE) begin
          repeat (gap) if (aresetn) axi_align();
          if (aresetn) send_aw(addr);
          else aw_wait = NONE;
        end
      end
    endcase
    write_done_cyc = (aw_done_cyc > w_done_cyc) ? aw_done_cyc : w_done_cyc;
    if (aw_wait == NONE || w_wait == NONE) return;
    take_b(hold, ok);
    write_ok = ok;
  endtask

  task automatic axi_read_body(input logic [11:0] addr, output logic [31:0] data, input int hold);
    bit ok;
    data = '0;
    send_ar(addr);
    if (ar_wait == NONE) return;
    take_r(hold, data, ok);
  endtask

  // AXI SERVERS
  // Each transaction runs in one of these two processes, and the tasks below
  // only hand it over. Verilator then builds the handshake waits once instead
  // of at every call site, which keeps the bench quick to compile.
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  int          write_order;
  int          write_gap;
  int          write_hold;
  bit          write_busy = 1'b0;
  logic [11:0] read_addr;
  logic [31:0] read_data;
  int          read_hold;
  bit          read_busy = 1'b0;

  initial begin
    forever begin
      wait (write_busy);
      axi_write_body(write_addr, write_data, write_strb, write_order, write_gap, write_hold);
      write_busy = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (read_busy);
      axi_read_body(read_addr, read_data, read_hold);
      read_busy = 1'b0;
    end
  end

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int order, input int gap, input int hold);
    arm($sformatf("%s, AXI write to %03h", pass_label, addr), 4000);
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    write_order = order;
    write_gap = gap;
    write_hold = hold;
    write_busy = 1'b1;
    wait (!write_busy);
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, input int hold);
    arm($sformatf("%s, AXI read of %03h", pass_label, addr), 4000);
    read_addr = addr;
    read_hold = hold;
    read_busy = 1'b1;
    wait (!read_busy);
    data = read_data;
  endtask

  // SOFTWARE
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    axi_write(addr, data, 4'hF, pick(AXI_RANDOM, 0, 2), pick(AXI_RANDOM, 0, 2), pick(AXI_RANDOM, 0, 2));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    axi_read(addr, data, pick(AXI_RANDOM, 0, 2));
  endtask

  task automatic commit();
    reg_write(ADDR_COMMIT, next_random(AXI_RANDOM));
  endtask

  task automatic program_frame(input int f, input logic [31:0] ctrl);
    reg_write(ADDR_CTRL, ctrl);
    reg_write(ADDR_FRAME_SIZE, frame_set[f][1]);
    reg_write(ADDR_THRESHOLD, frame_set[f][2]);
    reg_write(ADDR_INV_NOISE, frame_set[f][3]);
    for (int k = 0; k < 4; k++) reg_write(ADDR_WEIGHT0 + 12'(4 * k), frame_set[f][4 + k]);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what,
                             output logic [31:0] status);
    for (int n = 0; n < 64; n++) begin
      reg_read(ADDR_STATUS, status);
      if ((status & mask) == value) return;
    end
    fail($sformatf("STATUS never showed %s (last read %08h)", what, status));
  endtask

  function automatic int frame_budget(input int f);
    int beats;
    beats = (frame_width[f] + 1) * frame_height[f] * 128;
    if (f > 0) beats += (frame_width[f - 1] + 1) * frame_height[f - 1] * 128;
    return 30000 + 16 * beats;
  endfunction

  task automatic wait_frame_start(input int f);
    arm($sformatf("%s, start of frame %0d", pass_label, f), frame_budget(f));
    while (frame_ref_first[f] == NONE) @(posedge clk);
    axi_align();
  endtask

  task automatic wait_drain(input int f);
    arm($sformatf("%s, drain of frame %0d", pass_label, f), frame_budget(f));
    while (frame_wb_last[f] == NONE || frame_rgb_last[f] == NONE) @(posedge clk);
    axi_align();
  endtask

  task automatic start_pass(input string label, input bit dma_running);
    pass_label = label;
    closed_in = 1'b1;
    if (!dma_running) dma_command(DMA_START);
    axi_align();
    program_frame(0, frame_set[0][0]);
    commit();
    closed_in = 1'b0;
    closed_out = 1'b0;
  endtask

  task automatic end_pass(input int frames_before);
    logic [31:0] status;
    logic [15:0] frames_after;
    wait_drain(frame_count - 1);
    arm({pass_label, ", trailing beats"}, 2000);
    repeat (300) @(posedge clk);
    axi_align();
    if (cur_next != cur_total || ref_next != ref_total || wb_next != cur_total || rgb_next != cur_total)
      fail($sformatf("streams incomplete: current %0d/%0d, reference %0d/%0d, write-back %0d/%0d, RGB %0d/%0d",
                     cur_next, cur_total, ref_next, ref_total, wb_next, cur_total, rgb_next, cur_total));
    frames_after = 16'(frames_before + frame_count);
    wait_status(32'hFFFF_0007, {frames_after, 16'h0004}, "the engine idle with its frame count", status);
    $display("pass %s: %0d frames, done at cycle %0d, worst latency %0d, %0d mismatches",
             pass_label, frame_count, cyc, pass_latency, pass_mismatches);
  endtask

  // one pass through the loaded case in the usual order of software work
  task automatic run_pass(input string label, input bit dma_running);
    logic [31:0] status;
    pass_label = label;
    axi_align();
    reg_read(ADDR_STATUS, status);
    start_pass(label, dma_running);
    for (int f = 0; f < frame_count; f++) begin
      wait_frame_start(f);
      if (f + 1 < frame_count) begin
        program_frame(f + 1, frame_set[f + 1][0]);
      end else begin
        reg_write(ADDR_CTRL, 32'h0);
      end
      commit();
    end
    end_pass(int'(status[31:16]));
  endtask

  // REGISTER MODEL
  logic [31:0] reg_model [16];

  function automatic logic [31:0] reset_value(input logic [11:0] addr);
    case (addr & 12'hFFC)
      ADDR_FRAME_SIZE: return 32'h0044_0078;
      ADDR_THRESHOLD:  return 32'h0000_0040;
      ADDR_INV_NOISE:  return 32'h1010_1010;
      12'h020:         return 32'h100C_0804;
      12'h024:         return 32'h201C_1814;
      12'h028:         return 32'h302C_2824;
      12'h02C:         return 32'h403C_3834;
      default:         return 32'h0;
    endcase
  endfunction

  function automatic bit is_rw(input logic [11:0] addr);
    case (addr & 12'hFFC)
      ADDR_CTRL, ADDR_FRAME_SIZE, ADDR_THRESHOLD, ADDR_INV_NOISE, 12'h020, 12'h024, 12'h028, 12'h02C: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [31:0] write_result(input logic [11:0] addr, input logic [31:0] old,
                                               input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] merged;
    logic [6:0]  width;
    logic [6:0]  height;
    for (int k = 0; k < 4; k++) merged[8 * k +: 8] = strb[k] ? data[8 * k +: 8] : old[8 * k +: 8];
    case (addr & 12'hFFC)
      ADDR_CTRL:       return merged & 32'h0000_0003;
      ADDR_THRESHOLD:  return merged & 32'h0000_3FFF;
      ADDR_INV_NOISE:  return merged;
      ADDR_FRAME_SIZE: begin
        width = strb[0] ? 7'(clamp_field(int'(merged[6:0]), 120)) : old[6:0];
        height = strb[2] ? 7'(clamp_field(int'(merged[22:16]), 68)) : old[22:16];
        return {9'h0, height, 9'h0, width};
      end
      12'h020, 12'h024, 12'h028, 12'h02C: return merged & 32'h7F7F_7F7F;
      default:         return old;
    endcase
  endfunction

  task automatic model_reset();
    for (int n = 0; n < 16; n++) reg_model[n] = reset_value(12'(4 * n));
  endtask

  task automatic check_reg(input logic [11:0] addr, input string when);
    logic [31:0] value;
    logic [31:0] expected;
    expected = (addr < 12'h040 && is_rw(addr)) ? reg_model[addr[5:2]] : 32'h0;
    reg_read(addr, value);
    if (value !== expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", when, addr, value, expected));
  endtask

  task automatic model_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             input int order, input int gap, input int hold);
    if (addr < 12'h040 && is_rw(addr))
      reg_model[addr[5:2]] = write_result(addr, reg_model[addr[5:2]], data, strb);
    axi_write(addr, data, strb, order, gap, hold);
  endtask

  // every register at its reset value, the STATUS bits as given
  task automatic check_defaults(input string when, input bit skip_threshold, input bit full_status);
    logic [31:0] status;
    logic [11:0] addr;
    model_reset();
    for (int n = 0; n < 16; n++) begin
      addr = 12'(4 * n);
      if (addr != ADDR_STATUS && !(skip_threshold && addr == ADDR_THRESHOLD)) check_reg(addr, when);
    end
    check_reg(12'hFFC, when);
    reg_read(ADDR_STATUS, status);
    if (status[0]) fail($sformatf("%s: the sticky core-reset bit is set", when));
    if (full_status) begin
      if (status[31:16] != 16'h0 || status[15:3] != 13'h0)
        fail($sformatf("%s: STATUS reads %08h", when, status));
      wait_status(32'hFFFF_0007, STATUS_IDLE, "idle after reset", status);
    end else begin
      wait_status(STATUS_STICKY | STATUS_BUSY, 32'h0, "commit done after reset", status);
    end
  endtask

  // RESETS
  // Both resets stay released for at least five aclk periods, so that the
  // synchronizers hold ones and the first reset arrives as an edge. With a
  // start of zeros and no edge, flops reset only by that edge never reset.
  task automatic drive_prelude();
    int cycles;
    cycles = pick(TEST_RANDOM, 10, 30);
    repeat (cycles) begin
      @(posedge clk);
      #(DRIVE_NS);
      cur_valid = 1'(next_random(TEST_RANDOM));
      cur_data = 24'(next_random(TEST_RANDOM));
      ref_valid = 1'(next_random(TEST_RANDOM));
      ref_data = {16'(next_random(TEST_RANDOM)), next_random(TEST_RANDOM)};
      wb_ready = 1'(next_random(TEST_RANDOM));
      rgb_ready = 1'(next_random(TEST_RANDOM));
      axi_awvalid = 1'(next_random(TEST_RANDOM));
      axi_awaddr = 12'(next_random(TEST_RANDOM));
      axi_wvalid = 1'(next_random(TEST_RANDOM));
      axi_wdata = next_random(TEST_RANDOM);
      axi_wstrb = 4'(next_random(TEST_RANDOM));
      axi_bready = 1'(next_random(TEST_RANDOM));
      axi_arvalid = 1'(next_random(TEST_RANDOM));
      axi_araddr = 12'(next_random(TEST_RANDOM));
      axi_rready = 1'(next_random(TEST_RANDOM));
    end
  endtask

  // both resets together at their minimum length, from whatever state the prelude left
  task automatic power_on(input bit start_dma);
    real asserted;
    #(pick(TEST_RANDOM, 0, 8000) * 0.001);
    step_off_grid();
    rst_n = 1'b0;
    aresetn = 1'b0;
    asserted = $realtime;
    live = 1'b1;
    closed_in = 1'b1;
    closed_out = 1'b1;
    cur_valid = 1'b0;
    ref_valid = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    if (start_dma) dma_command(DMA_START);
    #(RESET_MIN_NS - ($realtime - asserted));
    step_off_grid();
    rst_n = 1'b1;
    aresetn = 1'b1;
    x_check = 1'b1;
    axi_align();
    check_defaults("after power-on reset", 1'b0, 1'b1);
  endtask

  task automatic pulse_reset(input bit core, input bit axi, input real length_ns);
    real   asserted;
    string domains;
    step_off_grid();
    if (core) begin
      closed_in = 1'b1;
      closed_out = 1'b1;
      rst_n = 1'b0;
    end
    if (axi) aresetn = 1'b0;
    asserted = $realtime;
    #(length_ns);
    step_off_grid();
    domains = core ? (axi ? "both" : "core") : "AXI";
    $display("%s: %s reset for %0.3f ns", pass_label, domains, $realtime - asserted);
    if (core) rst_n = 1'b1;
    if (axi) aresetn = 1'b1;
  endtask

  // software after a core reset alone: the sticky bit is set and enable is held off until cleared
  task automatic recover_core_reset(input bit expect_sticky);
    logic [31:0] value;
    axi_align();
    if (expect_sticky) begin
      wait_status(STATUS_STICKY, STATUS_STICKY, "the sticky core-reset bit", value);
      reg_read(ADDR_CTRL, value);
      if (value[0]) fail("CTRL enable reads 1 after a core reset");
      reg_write(ADDR_CTRL, 32'h1);
      reg_read(ADDR_CTRL, value);
      if (value[0]) fail("CTRL enable reads 1 while the sticky bit is set");
      commit();
    end
    arm({pass_label, ", engine closed after reset"}, 2000);
    repeat (300) @(posedge clk);
    dma_command(DMA_STOP);
    axi_align();
    if (expect_sticky) begin
      axi_write(ADDR_STATUS, 32'h1, 4'hE, 0, 0, 0);
      reg_read(ADDR_STATUS, value);
      if (!value[0]) fail("STATUS bit 0 cleared by a write without its byte strobe");
      reg_write(ADDR_STATUS, 32'h1);
    end
    wait_status(STATUS_STICKY | STATUS_BUSY, 32'h0, "the sticky bit cleared and no commit busy", value);
    reg_write(ADDR_CTRL, 32'h0);
  endtask

  // software after an AXI reset alone: the frame in progress drains, then nothing starts
  task automatic recover_axi_reset(input int frame, input bit threshold_written);
    wait_drain(frame);
    arm({pass_label, ", engine idle after AXI reset"}, 2000);
    repeat (400) @(posedge clk);
    axi_align();
    check_defaults("after AXI reset", threshold_written, 1'b0);
    dma_command(DMA_STOP);
    close_after_frame = NONE;
    closed_in = 1'b0;
  endtask

  // A request held valid from the release is accepted at the fourth aclk edge.
  task automatic check_release_wait(input string what, input bit write, input bit read);
    if ((write && (aw_wait != 3 || w_wait != 3)) || (read && ar_wait != 3))
      fail($sformatf("%s: AW, W and AR accepted at aclk edges %0d, %0d and %0d after the reset ended, edge 4 expected",
                     what, aw_wait + 1, w_wait + 1, ar_wait + 1));
  endtask

  localparam int HOLD_BOTH  = 0;
  localparam int HOLD_WRITE = 1;
  localparam int HOLD_READ  = 2;

  // a write, a read or both held from the end of the AXI reset, then the other
  task automatic first_access_after_axi_reset(input int held, output bit threshold_written);
    logic [31:0] value;
    logic [31:0] threshold;
    threshold = 32'(pick(TEST_RANDOM, 0, 16383));
    value = '0;
    fork
      if (held != HOLD_READ) axi_write(ADDR_THRESHOLD, threshold, 4'hF, 0, 0, 0);
      if (held != HOLD_WRITE) axi_read(ADDR_FRAME_SIZE, value, 0);
    join
    check_release_wait("access right after the AXI reset", held != HOLD_READ, held != HOLD_WRITE);
    if (held == HOLD_READ) axi_write(ADDR_THRESHOLD, threshold, 4'hF, 0, 0, 0);
    if (held == HOLD_WRITE) axi_read(ADDR_FRAME_SIZE, value, 0);
    if (value !== 32'h0044_0078)
      fail($sformatf("FRAME_SIZE read right after the AXI reset gives %08h", value));
    reg_read(ADDR_THRESHOLD, value);
    if (value !== threshold)
      fail($sformatf("THRESHOLD written right after the AXI reset reads %08h, expected %08h", value, threshold));
    threshold_written = 1'b1;
  endtask

  // The status request reaches the AXI side through a two-stage synchronizer
  // that leaves reset with the port, so a read taken at the first open edge
  // still returns the reset value of the core bits (2 and 31:16).
  task automatic first_status_after_axi_reset(input string when);
    logic [31:0] value;
    bit ok;
    send_ar(ADDR_STATUS);
    take_r(0, value, ok);
    if (!ok || ar_wait != 3)
      fail($sformatf("%s: STATUS read accepted at aclk edge %0d after the reset ended, edge 4 expected", when, ar_wait + 1));
    else if ((value & 32'hFFFF_0004) != 32'h0)
      fail($sformatf("%s: STATUS read at the first open edge gives %08h, core bits at their reset value expected", when, value));
    wait_status(STATUS_IDLE, STATUS_IDLE, {when, ", engine idle"}, value);
  endtask

  // start the case and stop at a given current beat, with the next frame already committed
  task automatic run_to_beat(input string label, input int frame, input int beat);
    start_pass(label, 1'b0);
    for (int f = 0; f <= frame; f++) begin
      wait_frame_start(f);
      if (f + 1 < frame_count) begin
        program_frame(f + 1, frame_set[f + 1][0]);
      end else begin
        reg_write(ADDR_CTRL, 32'h0);
      end
      commit();
    end
    arm({label, ", trigger beat"}, frame_budget(frame));
    while (cur_next < cur_base[frame] + beat) @(posedge clk);
    #(pick(TEST_RANDOM, 0, 8000) * 0.001);
    step_off_grid();
  endtask

  // TESTS
  task automatic test_workload();
    load_case("workload");
    set_pattern(100, 0, 1, 100, 0, 100, 0, 1);
    measure_rate = 1'b1;
    power_on(1'b1);
    run_pass("workload", 1'b1);
    if (interval_count == 0) fail("no tile intervals were measured");
    $display("tile intervals: %0d measured, mean %0.2f cycles", interval_count, real'(interval_sum) / real'(interval_count));
    $display("FIGURE tile_cycles %0d", worst_interval);
    $display("FIGURE tile_latency %0d", worst_latency);
    if (worst_interval > TILE_LIMIT) fail($sformatf("tile_cycles %0d is above %0d", worst_interval, TILE_LIMIT));
    if (worst_latency > LATENCY_LIMIT) fail($sformatf("tile_latency %0d is above %0d", worst_latency, LATENCY_LIMIT));
  endtask

  task automatic test_backpressure();
    power_on(1'b0);
    load_case("small");
    set_pattern(70, 5, 40, 50, 3, 100, 0, 120);
    run_pass("small, write-back back-pressure", 1'b0);
    set_pattern(70, 5, 40, 100, 0, 50, 3, 120);
    run_pass("small, RGB back-pressure", 1'b0);
    set_pattern(80, 3, 20, 60, 2, 60, 2, 200);
    run_pass("small, back-pressure on both", 1'b0);
    set_pattern(100, 0, 1, 90, 1, 90, 1, 600);
    run_pass("small, long stalls on both", 1'b0);

    // a design that waits for ready before raising valid hangs here
    set_pattern(100, 0, 1, 100, 0, 100, 0, 1);
    measure_latency = 1'b0;
    ready_after_valid = 1'b1;
    run_pass("small, ready only after valid", 1'b0);
    ready_after_valid = 1'b0;

    load_case("edges");
    set_pattern(90, 2, 30, 70, 1, 70, 1, 300);
    run_pass("edges, back-pressure on both", 1'b0);
    set_pattern(100, 0, 1, 80, 1, 100, 0, 200);
    cur_pct = 50;
    run_pass("edges, current stream slower, write-back back-pressure", 1'b0);
  endtask

  task automatic test_cases();
    power_on(1'b0);
    load_case("edges");
    set_pattern(100, 0, 1, 100, 0, 100, 0, 1);
    run_pass("edges", 1'b0);
    load_case("search");
    run_pass("search", 1'b0);

    // the reference stream runs ahead, so the row gap comes from the engine alone
    set_pattern(100, 0, 1, 100, 0, 100, 0, 1);
    cur_pct = 55;
    run_pass("search, current stream slower", 1'b0);
    load_case("tables");
    set_pattern(85, 3, 25, 100, 0, 100, 0, 1);
    run_pass("tables", 1'b0);
    load_case("onetile");
    run_pass("onetile", 1'b0);
    set_pattern(100, 0, 1, 100, 0, 100, 0, 1);
    run_pass("onetile, valid held", 1'b0);
  endtask

  // any case by name, once with the valids held and once with gaps and back-pressure
  string one_case = "small";

  task automatic test_case();
    power_on(1'b0);
    load_case(one_case);
    set_pattern(100, 0, 1, 100, 0, 100, 0, 1);
    run_pass(one_case, 1'b0);
    set_pattern(80, 3, 20, 70, 2, 70, 2, 150);
    run_pass({one_case, ", back-pressure on both"}, 1'b0);
  endtask

  task automatic test_fullrow();
    load_case("fullrow");
    set_pattern(100, 0, 1, 100, 0, 100, 0, 1);
    power_on(1'b1);
    run_pass("fullrow", 1'b1);
  endtask

  // The set of frame f+1 is committed at a swept time around the drain of
  // frame f. A commit with enable clear is made first, so the engine either
  // applies the new set at the drain or, when the commit lands later, idles
  // and applies it as it arrives. Both give the model's frames exactly. In
  // every other pass a first-frame request rides on the first commit only,
  // and must stay pending until the frame starts.
  int commit_before = 32;
  int commit_after = 8;

  task automatic test_commit();
    int frame_length [MAX_FRAMES];
    int commit_cyc [MAX_FRAMES];
    int start_delay [MAX_FRAMES];
    int target;
    int drain;
    int late;
    int fastest;
    int at_drain;
    int after_drain;
    int delays [1024];
    int delay_count;
    bit request_first;
    string line;
    load_case("commit");
    set_pattern(100, 0, 1, 100, 0, 100, 0, 1);
    power_on(1'b0);
    run_pass("commit, calibration", 1'b0);
    for (int f = 0; f < frame_count; f++) frame_length[f] = frame_drain(f) - frame_ref_first[f];

    fastest = 1 << 30;
    delay_count = 0;
    at_drain = 0;
    after_drain = 0;
    for (int offset = -commit_before; offset <= commit_after; offset += 2) begin
      for (int hold = 0; hold < 2; hold++) begin
        logic [31:0] status;
        rgb_last_hold = hold;
        axi_align();
        reg_read(ADDR_STATUS, status);
        start_pass($sformatf("commit at drain %0d, last pair held %0d", offset, hold), 1'b0);
        for (int f = 0; f < frame_count; f++) begin
          wait_frame_start(f);
          if (f + 1 < frame_count) begin
            request_first = hold == 0 && frame_set[f + 1][0][1];
            reg_write(ADDR_CTRL, request_first ? 32'h2 : 32'h0);
            commit();
            program_frame(f + 1, request_first ? 32'h1 : frame_set[f + 1][0]);
            target = frame_ref_first[f] + frame_length[f] + offset;
            if (cyc > target) fail($sformatf("commit sweep reached cycle %0d after its target %0d", cyc, target));
            arm({pass_label, ", commit time"}, target - cyc + 2000);
            while (cyc < target) axi_align();
            commit();
            commit_cyc[f + 1] = write_done_cyc;
          end else begin
            reg_write(ADDR_CTRL, 32'h0);
            commit();
          end
        end
        end_pass(int'(status[31:16]));
        line = "";
        for (int f = 1; f < frame_count; f++) begin
          drain = frame_drain(f - 1);
          late = (commit_cyc[f] > drain) ? commit_cyc[f] : drain;
          start_delay[f] = frame_ref_first[f] - drain;
          if (start_delay[f] < fastest) fastest = start_delay[f];
          if (delay_count < 1024) delays[delay_count++] = start_delay[f];
          if (frame_ref_first[f] <= commit_cyc[f])
            fail($sformatf("frame %0d started before the commit of its settings", f));
          if (frame_ref_first[f] > late + APPLY_BOUND)
            fail($sformatf("frame %0d started %0d cycles after its drain, commit written %0d cycles from the drain",
                           f, start_delay[f], commit_cyc[f] - drain));
          line = {line, $sformatf(" frame %0d: commit %0d, start %0d;", f, commit_cyc[f] - drain, start_delay[f])};
        end
        $display("commit sweep%s", line);
      end
    end
    rgb_last_hold = 0;

    // the sweep must have crossed the boundary in both directions
    at_drain = 0;
    after_drain = 0;
    for (int n = 0; n < delay_count; n++) begin
      if (delays[n] <= fastest + 2) at_drain++;
      else after_drain++;
    end
    $display("commit sweep: %0d frames started at the drain (%0d cycles after it), %0d waited for their commit",
             at_drain, fastest, after_drain);
    if (at_drain == 0 || after_drain == 0) fail("the commit sweep did not cross the frame boundary");
  endtask

  int reset_window = 16;

  task automatic test_reset_core();
    load_case("small");
    set_pattern(100, 0, 1, 100, 0, 100, 0, 1);
    power_on(1'b0);

    // mid-tile in the second frame, longer than the minimum
    run_to_beat("core reset in frame 1", 1, 128 + pick(TEST_RANDOM, 20, 100));
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS + pick(TEST_RANDOM, 0, 200));
    recover_core_reset(1'b1);
    run_pass("small after core reset in frame 1", 1'b0);

    // minimum length with beats held in both output registers and spare entries
    run_to_beat("core reset at minimum length, outputs held", 0, 256 + pick(TEST_RANDOM, 0, 127));
    set_pattern(100, 0, 1, 0, 0, 0, 0, 1);
    arm({pass_label, ", both outputs held"}, 4000);
    while (!(wb_valid && rgb_valid)) @(posedge clk);
    repeat (16) @(posedge clk);
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    set_pattern(100, 0, 1, 100, 0, 100, 0, 1);
    recover_core_reset(1'b1);
    run_pass("small after core reset at minimum length", 1'b0);

    // while idle
    pass_label = "core reset while idle";
    closed_in = 1'b1;
    dma_command(DMA_START);
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    recover_core_reset(1'b1);
    run_pass("small after core reset while idle", 1'b0);
  endtask

  task automatic test_reset_axi();
    bit threshold_written;
    load_case("small");
    set_pattern(100, 0, 1, 100, 0, 100, 0, 1);
    power_on(1'b0);

    // mid-tile with R waiting for axi_rready and a write whose W is not yet sent
    run_to_beat("AXI reset in frame 0", 0, 128 + pick(TEST_RANDOM, 10, 110));
    close_after_frame = 0;
    fork
      begin
        logic [31:0] value;
        axi_read(ADDR_THRESHOLD, value, 200);
      end
      axi_write(ADDR_THRESHOLD, 32'h0000_2AAA, 4'hF, 1, 200, 0);
      begin
        repeat (4) @(posedge aclk);
        #(pick(TEST_RANDOM, 0, 16000) * 0.001);
        pulse_reset(1'b0, 1'b1, RESET_MIN_NS + pick(TEST_RANDOM, 0, 300));
      end
    join
    first_access_after_axi_reset(HOLD_WRITE, threshold_written);
    recover_axi_reset(0, threshold_written);
    run_pass("small after AXI reset in frame 0", 1'b0);

    // minimum length in the last frame with its outputs stalled and a write whose AW is not yet sent
    set_pattern(100, 0, 1, 60, 2, 60, 2, 80);
    run_to_beat("AXI reset at minimum length in frame 1", 1, pick(TEST_RANDOM, 100, 400));
    close_after_frame = 1;
    fork
      axi_write(ADDR_THRESHOLD, 32'h0000_1555, 4'hF, 2, 200, 0);
      begin
        repeat (3) @(posedge aclk);
        pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
      end
    join
    first_access_after_axi_reset(HOLD_READ, threshold_written);
    recover_axi_reset(1, threshold_written);
    set_pattern(100, 0, 1, 100, 0, 100, 0, 1);
    run_pass("small after AXI reset at minimum length", 1'b0);

    // idle with B waiting for axi_bready
    pass_label = "AXI reset with B waiting";
    fork
      axi_write(ADDR_THRESHOLD, 32'h0000_0ABC, 4'hF, 0, 0, 200);
      begin
        repeat (4) @(posedge aclk);
        pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
      end
    join
    first_access_after_axi_reset(HOLD_BOTH, threshold_written);
  endtask

  task automatic test_reset_both();
    logic [31:0] value;
    bit ok;
    load_case("small");
    set_pattern(100, 0, 1, 100, 0, 100, 0, 1);
    power_on(1'b0);
    run_pass("small after power-on", 1'b0);

    // together at the minimum length, mid-tile, with an access in the first cycle after
    run_to_beat("both resets in frame 1", 1, pick(TEST_RANDOM, 130, 500));
    pulse_reset(1'b1, 1'b1, RESET_MIN_NS);
    fork
      begin
        send_ar(ADDR_INV_NOISE);
        take_r(0, value, ok);
      end
      axi_write(ADDR_WEIGHT0 + 12'h4, 32'h1234_5678, 4'hF, 0, 0, 0);
    join
    check_release_wait("access right after both resets", 1'b1, 1'b1);
    if (value !== 32'h1010_1010) fail($sformatf("INV_NOISE read right after both resets gives %08h", value));
    reg_read(ADDR_WEIGHT0 + 12'h4, value);
    if (value !== (32'h1234_5678 & 32'h7F7F_7F7F)) fail($sformatf("WEIGHT1 written right after both resets reads %08h", value));
    reg_write(ADDR_WEIGHT0 + 12'h4, 32'h201C_1814);
    check_defaults("after both resets", 1'b0, 1'b1);
    recover_core_reset(1'b0);
    run_pass("small after both resets", 1'b0);

    // together again while the outputs are stalled
    set_pattern(90, 2, 20, 50, 3, 50, 3, 100);
    run_to_beat("both resets with outputs stalled", 0, pick(TEST_RANDOM, 130, 400));
    pulse_reset(1'b1, 1'b1, RESET_MIN_NS);
    axi_align();
    check_defaults("after both resets with outputs stalled", 1'b0, 1'b1);
    recover_core_reset(1'b0);
    set_pattern(100, 0, 1, 100, 0, 100, 0, 1);
    run_pass("small after second joint reset", 1'b0);
  endtask

  // A reset of one domain starts in each core cycle of a window after the
  // commit write is presented, so it meets every phase of the transfer.
  task automatic test_reset_commit();
    bit    threshold_written;
    string domain_names [2];
    domain_names = '{"core", "AXI"};
    load_case("onetile");
    set_pattern(100, 0, 1, 100, 0, 100, 0, 1);
    power_on(1'b0);
    for (int axi = 0; axi < 2; axi++) begin
      for (int step = 0; step < 2 * reset_window; step++) begin
        string label;
        label = $sformatf("%s reset %0d core cycles into a commit", domain_names[axi], step);
        start_pass(label, 1'b0);
        wait_frame_start(0);
        program_frame(1, frame_set[1][0]);
        if (axi) close_after_frame = 0;
        fork
          commit();
          begin
            #(step * clk_ns + 0.5);
            pulse_reset(!axi, axi, RESET_MIN_NS);
          end
        join
        if (axi) begin
          first_access_after_axi_reset(HOLD_BOTH, threshold_written);
          recover_axi_reset(0, threshold_written);
        end else begin
          recover_core_reset(1'b1);
        end
        run_pass({"onetile after ", label}, 1'b0);
      end
    end
  endtask

  // The DMA offers one-tile frames back to back and software commits a
  // single set with enable, so the engine runs frame after frame on its own
  // until an AXI reset stops it.
  localparam int LONG_RESET_CYCLES  = 8000;
  localparam int DRAIN_SWEEP_BEFORE = 40;
  localparam int DRAIN_SWEEP_AFTER  = 8;

  task automatic check_frames_whole(input string when);
    int last;
    last = NONE;
    for (int f = 0; f < frame_count; f++) if (frame_ref_first[f] != NONE) last = f;
    if (last == NONE) begin
      fail($sformatf("%s: no frame started", when));
      return;
    end
    if (cur_next != cur_base[last + 1] || ref_next != ref_base[last + 1] ||
        wb_next != cur_base[last + 1] || rgb_next != cur_base[last + 1])
      fail($sformatf("%s: frame %0d is not whole: current %0d/%0d, reference %0d/%0d, write-back %0d/%0d, RGB %0d/%0d",
                     when, last, cur_next, cur_base[last + 1], ref_next, ref_base[last + 1],
                     wb_next, cur_base[last + 1], rgb_next, cur_base[last + 1]));
  endtask

  task automatic axi_reset_long();
    logic [31:0] status;
    logic [15:0] frames_before;
    int          fall_cyc;
    int          drain;
    load_case("onetile");
    extend_case(MAX_FRAMES);
    set_pattern(100, 0, 1, 100, 0, 100, 0, 1);

    // long reset in frame 1
    axi_align();
    reg_read(ADDR_STATUS, status);
    frames_before = status[31:16];
    start_pass("long AXI reset in frame 1", 1'b0);
    wait_frame_start(1);
    arm({pass_label, ", reference beat 100 of frame 1"}, frame_budget(1));
    while (ref_next < ref_base[1] + 100) @(posedge clk);
    #(pick(TEST_RANDOM, 0, 8000) * 0.001);
    step_off_grid();
    fall_cyc = cyc;
    close_after_frame = 1;
    arm({pass_label, ", end of the AXI reset"}, LONG_RESET_CYCLES + 2000);
    pulse_reset(1'b0, 1'b1, LONG_RESET_CYCLES * clk_ns);
    if (frame_wb_last[1] == NONE || frame_rgb_last[1] == NONE)
      fail("frame 1 did not drain during the AXI reset");
    drain = frame_drain(1);

    // closed after the reset, through the defaults and an uncommitted enable
    arm({pass_label, ", engine closed after the AXI reset"}, 2000);
    repeat (400) @(posedge clk);
    axi_align();
    check_defaults("after the long AXI reset", 1'b0, 1'b0);
    wait_status(32'hFFFF_0007, {frames_before + 16'd2, 16'h0004}, "the engine idle after two frames", status);
    program_frame(0, frame_set[0][0]);
    arm({pass_label, ", engine closed with enable not committed"}, 2000);
    repeat (400) @(posedge clk);
    check_frames_whole("after the long AXI reset");
    $display("pass %s: frame 1 drained %0d cycles after aresetn fell, %0d current and %0d reference beats of later frames accepted in the %0d cycles after the fall",
             pass_label, drain - fall_cyc, cur_next - cur_base[2], ref_next - ref_base[2], cyc - fall_cyc);
    dma_command(DMA_STOP);
    close_after_frame = NONE;
    closed_in = 1'b0;

    // restart at a frame start
    load_case("onetile");
    run_pass("onetile after the long AXI reset", 1'b0);
  endtask

  // A reset of minimum length falls in each core cycle of a window around
  // the drain of frame 1. Only frame 2 may start after the fall, and only
  // when frame 1 drained before it. A drain at the first clk edge after the
  // fall is let through too, because a synchronizer stage that misses that
  // edge starts the frame on silicon, though never in this simulation.
  task automatic axi_reset_drain_sweep();
    int    length;
    int    start_delay;
    int    period;
    int    target;
    int    fall_cyc;
    int    drain;
    int    latest_start;
    int    earliest_closed;
    int    starts;
    int    points_open;
    int    points_closed;
    int    points_late;
    string line;
    load_case("onetile");
    set_pattern(100, 0, 1, 100, 0, 100, 0, 1);
    run_pass("onetile, calibration", 1'b0);
    length = frame_drain(1) - frame_ref_first[1];
    start_delay = frame_ref_first[2] - frame_drain(1);
    period = frame_ref_first[2] - frame_ref_first[1];
    $display("calibration: frame 1 drains %0d cycles after its first reference beat, frame 2 starts %0d cycles after that",
             length, start_delay);
    extend_case(6);

    latest_start = NONE;
    earliest_closed = NONE;
    points_open = 0;
    points_closed = 0;
    points_late = 0;
    for (int offset = -DRAIN_SWEEP_BEFORE; offset <= DRAIN_SWEEP_AFTER; offset++) begin
      start_pass($sformatf("AXI reset at drain sweep point %0d", offset), 1'b0);
      wait_frame_start(1);
      target = frame_ref_first[1] + length + offset;
      if (cyc >= target) fail($sformatf("sweep reached cycle %0d after its target %0d", cyc, target));
      arm({pass_label, ", reset time"}, target - cyc + 100);
      while (cyc < target) @(posedge clk);
      #(pick(TEST_RANDOM, 0, 8000) * 0.001);
      step_off_grid();
      fall_cyc = cyc;
      pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
      arm({pass_label, ", engine after the AXI reset"}, 2 * period + 2000);
      repeat (2 * period + 300) @(posedge clk);

      // Drain edges count from the fall: edge 1 is the first clk edge after it.
      starts = 0;
      line = "";
      for (int f = 1; f < frame_count; f++) begin
        if (frame_ref_first[f] == NONE || frame_ref_first[f] <= fall_cyc) continue;
        starts++;
        drain = frame_drain(f - 1) - fall_cyc;
        line = {line, $sformatf(", frame %0d started after frame %0d drained at edge %0d", f, f - 1, drain)};
        if (drain > 1) begin
          points_late++;
          fail($sformatf("frame %0d started %0d cycles after aresetn fell, though frame %0d drained at clk edge %0d after the fall",
                         f, frame_ref_first[f] - fall_cyc, f - 1, drain));
        end else if (latest_start == NONE || drain > latest_start) begin
          latest_start = drain;
        end
      end
      for (int f = 0; f < frame_count; f++) begin
        if (frame_ref_first[f] != NONE && frame_ref_first[f] <= fall_cyc &&
            (f + 1 == frame_count || frame_ref_first[f + 1] == NONE || frame_ref_first[f + 1] > fall_cyc)) begin
          drain = (frame_drain(f) == NONE) ? NONE : frame_drain(f) - fall_cyc;
          if (starts == 0) begin
            line = $sformatf(", frame %0d drained at edge %0d, no frame started", f, drain);
            if (drain != NONE && (earliest_closed == NONE || drain < earliest_closed)) earliest_closed = drain;
          end
          if (drain != NONE && drain <= 1) points_open++;
          else points_closed++;
        end
      end
      $display("drain sweep point %0d%s", offset, line);
      check_frames_whole(pass_label);

      // recover for the next point
      axi_align();
      check_defaults("after the AXI reset", 1'b0, 1'b0);
      dma_command(DMA_STOP);
    end

    // the sweep must have crossed the boundary
    $display("drain sweep: %0d points with the drain at or before edge 1 after the fall, %0d after it, %0d with a frame started too late",
             points_open, points_closed, points_late);
    if (latest_start == NONE) fail("no frame started after the fall, so the sweep did not reach the drain");
    else $display("drain sweep: latest drain at which a frame still started is edge %0d after the fall", latest_start);
    if (earliest_closed != NONE)
      $display("drain sweep: earliest drain at which no frame started is edge %0d after the fall", earliest_closed);
    if (points_closed == 0) fail("every point had its drain by the first edge after the fall");

    // restart at a frame start
    load_case("onetile");
    run_pass("onetile after the drain sweep", 1'b0);
  endtask

  task automatic test_reset_axi_frames();
    power_on(1'b0);
    axi_reset_long();
    axi_reset_drain_sweep();
  endtask

  task automatic axi_collisions();
    logic [31:0] value;
    logic [31:0] old;
    logic [31:0] data;
    logic [31:0] expected;
    int          request_edges [7][3];
    real         write_time;
    int          read_edge;
    bit ok;
    bit ok_second;

    // AR accepted before, with or after the later of AW and W, in either order
    request_edges = '{'{0, 0, 0}, '{0, 1, 1}, '{1, 0, 1}, '{0, 2, 1}, '{2, 0, 1}, '{0, 1, 2}, '{1, 0, 2}};
    for (int n = 0; n < 7; n++) begin
      old = reg_model[ADDR_THRESHOLD[5:2]];
      data = {18'h0, old[13:0] ^ 14'(pick(TEST_RANDOM, 1, 16383))};
      axi_align();
      fork
        begin
          repeat (request_edges[n][0]) axi_align();
          send_aw(ADDR_THRESHOLD);
        end
        begin
          repeat (request_edges[n][1]) axi_align();
          send_w(data, 4'hF);
        end
        begin
          repeat (request_edges[n][2]) axi_align();
          send_ar(ADDR_THRESHOLD);
        end
      join
      fork
        take_b(0, ok);
        take_r(0, value, ok_second);
      join
      reg_model[ADDR_THRESHOLD[5:2]] = data;
      write_time = (aw_done_time > w_done_time) ? aw_done_time : w_done_time;
      read_edge = int'((ar_done_time - write_time) / ACLK_NS);
      expected = (read_edge > 0) ? data : old;
      if (read_edge != request_edges[n][2] - ((request_edges[n][0] > request_edges[n][1]) ? request_edges[n][0] : request_edges[n][1]))
        fail($sformatf("requests at edges %0d, %0d and %0d (AW, W, AR) were not accepted as sent",
                       request_edges[n][0], request_edges[n][1], request_edges[n][2]));
      else if (value !== expected)
        fail($sformatf("AR accepted %0d aclk edges from the later of AW and W (AW at %0d, W at %0d) reads %08h, expected %08h",
                       read_edge, request_edges[n][0], request_edges[n][1], value, expected));
    end
    check_reg(ADDR_THRESHOLD, "after the reads around a write");

    // a second AW and W while B waits for axi_bready
    axi_align();
    data = 32'(pick(TEST_RANDOM, 0, 16383));
    fork
      send_aw(ADDR_THRESHOLD);
      send_w(32'h0000_0155, 4'hF);
    join
    fork
      take_b(12, ok);
      begin
        axi_align();
        fork
          send_aw(ADDR_THRESHOLD);
          send_w(data, 4'hF);
        join
      end
    join
    if (aw_wait < 10 || w_wait < 10) fail("the second write was not held back until B was accepted");
    take_b(0, ok);
    reg_model[ADDR_THRESHOLD[5:2]] = data;
    check_reg(ADDR_THRESHOLD, "after a write held behind B");

    // a second AR while R waits for axi_rready
    send_ar(ADDR_INV_NOISE);
    fork
      take_r(12, value, ok);
      begin
        axi_align();
        send_ar(ADDR_THRESHOLD);
      end
    join
    if (value !== reg_model[ADDR_INV_NOISE[5:2]]) fail($sformatf("held read of INV_NOISE gives %08h", value));
    if (ar_wait < 10) fail("the second read was accepted while R was waiting");
    take_r(0, value, ok);
    if (value !== data) fail($sformatf("second read of THRESHOLD gives %08h, expected %08h", value, data));
  endtask

  task automatic test_axi();
    logic [11:0] addr;
    logic [11:0] rw_list [8];
    logic [11:0] unused_list [8];
    logic [31:0] value;
    logic [31:0] data;
    logic [3:0]  strb;
    int          widths [7];
    int          heights [6];
    int          start;

    rw_list = '{ADDR_CTRL, ADDR_FRAME_SIZE, ADDR_THRESHOLD, ADDR_INV_NOISE, 12'h020, 12'h024, 12'h028, 12'h02C};
    unused_list = '{12'h018, 12'h01C, 12'h030, 12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
    widths = '{0, 1, 2, 119, 120, 121, 127};
    heights = '{0, 1, 67, 68, 69, 127};
    power_on(1'b0);
    pass_label = "AXI";
    check_reg(ADDR_COMMIT, "COMMIT after reset");

    // each order of AW and W, every register
    for (int n = 0; n < 24; n++) begin
      addr = rw_list[n % 8];
      data = next_random(TEST_RANDOM);
      model_write(addr, data, 4'hF, n % 3, 1 + n % 3, n % 4);
      if (aw_wait != 0 || w_wait != 0)
        fail($sformatf("write order %0d: AW waited %0d and W waited %0d cycles at an idle port", n % 3, aw_wait, w_wait));
      check_reg(addr, $sformatf("write order %0d", n % 3));
    end

    // byte strobes
    for (int n = 0; n < 40; n++) begin
      addr = rw_list[pick(TEST_RANDOM, 0, 7)];
      strb = 4'(n % 16);
      model_write(addr, next_random(TEST_RANDOM), strb, pick(TEST_RANDOM, 0, 2), 1, 0);
      check_reg(addr, $sformatf("write with strobes %04b", strb));
    end

    // FRAME_SIZE clamping
    for (int w = 0; w < 7; w++) begin
      for (int h = 0; h < 6; h++) begin
        data = next_random(TEST_RANDOM);
        data[6:0] = 7'(widths[w]);
        data[22:16] = 7'(heights[h]);
        model_write(ADDR_FRAME_SIZE, data, 4'hF, 0, 0, 0);
        check_reg(ADDR_FRAME_SIZE, $sformatf("FRAME_SIZE written with width %0d, height %0d", widths[w], heights[h]));
      end
    end

    // address bits 1:0 are ignored
    model_write(ADDR_THRESHOLD | 12'h3, 32'h0000_1ABC, 4'hF, 0, 0, 0);
    check_reg(ADDR_THRESHOLD | 12'h1, "THRESHOLD at an unaligned address");

    // unused addresses and read-only bits
    for (int n = 0; n < 8; n++) begin
      model_write(unused_list[n], next_random(TEST_RANDOM), 4'hF, n % 3, 1, 0);
      check_reg(unused_list[n], "unused address");
    end
    model_write(ADDR_STATUS, 32'hFFFF_FFFE, 4'hF, 0, 0, 0);
    reg_read(ADDR_STATUS, value);
    if (value !== STATUS_IDLE) fail($sformatf("STATUS reads %08h after a write to its read-only bits", value));
    for (int n = 0; n < 8; n++) check_reg(rw_list[n], "after writes to unused addresses");
    check_reg(ADDR_COMMIT, "COMMIT");

    axi_collisions();

    // CTRL bit 1 clears as its commit completes
    model_write(ADDR_CTRL, 32'h2, 4'hF, 0, 0, 0);
    check_reg(ADDR_CTRL, "CTRL with a first-frame request");
    reg_write(ADDR_COMMIT, 32'h0);
    start = acyc;
    reg_read(ADDR_STATUS, value);
    if (!value[1]) fail($sformatf("STATUS reads %08h right after a commit, busy expected", value));
    wait_status(STATUS_BUSY, 32'h0, "commit busy clear", value);
    $display("commit transfer: busy clear within %0d aclk cycles of the commit write", acyc - start);
    reg_model[0] = 32'h0;
    check_reg(ADDR_CTRL, "CTRL after its commit");

    // three commits in a row, one of them held
    for (int n = 0; n < 3; n++) axi_write(ADDR_COMMIT, next_random(TEST_RANDOM), 4'hF, n % 3, 0, 0);
    wait_status(STATUS_BUSY, 32'h0, "commit busy clear after three commits", value);

    // sticky bit, set by a core reset alone
    pass_label = "AXI, core reset";
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    axi_align();
    wait_status(STATUS_STICKY, STATUS_STICKY, "the sticky core-reset bit", value);
    reg_write(ADDR_CTRL, 32'h1);
    reg_read(ADDR_CTRL, value);
    if (value[0]) fail("CTRL enable reads 1 while the sticky bit is set");
    reg_write(ADDR_COMMIT, 32'h0);
    arm("streams closed while sticky", 1000);
    repeat (200) begin
      @(posedge clk);
      if (cur_ready || ref_ready) fail("a stream opens while the sticky bit is set");
    end
    axi_align();
    reg_write(ADDR_STATUS, 32'h0);
    reg_read(ADDR_STATUS, value);
    if (!value[0]) fail("the sticky bit cleared by a write of 0");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    wait_status(STATUS_STICKY | STATUS_BUSY, 32'h0, "the sticky bit cleared", value);
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_COMMIT, 32'h0);

    // AXI reset alone after changed settings
    pass_label = "AXI, AXI reset";
    for (int n = 0; n < 8; n++) reg_write(rw_list[n], next_random(TEST_RANDOM) & 32'hFFFF_FFFE);
    pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
    begin
      bit threshold_written;
      first_access_after_axi_reset(HOLD_BOTH, threshold_written);
      check_defaults("after AXI reset", 1'b1, 1'b0);
    end

    // AXI reset alone with a STATUS read waiting as the port opens
    pass_label = "AXI, STATUS after AXI reset";
    pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
    first_status_after_axi_reset("first STATUS read after an AXI reset");

    // both resets together
    pass_label = "AXI, both resets";
    for (int n = 0; n < 8; n++) reg_write(rw_list[n], next_random(TEST_RANDOM) & 32'hFFFF_FFFE);
    pulse_reset(1'b1, 1'b1, RESET_MIN_NS);
    axi_align();
    check_defaults("after both resets", 1'b0, 1'b1);
  endtask

  // MAIN
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("window=%d", reset_window));
    void'($value$plusargs("case=%s", one_case));
    if (seed == 0) seed = 1;
    random_state[DMA_RANDOM] = seed * 32'h9E37_79B1 + 32'h1;
    random_state[AXI_RANDOM] = seed * 32'h85EB_CA6B + 32'h3;
    random_state[TEST_RANDOM] = seed * 32'hC2B2_AE35 + 32'h5;
    commit_before = 2 * reset_window + 8;
    commit_after = reset_window;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_ns);

    drive_prelude();
    if (test_name == "workload") test_workload();
    else if (test_name == "backpressure") test_backpressure();
    else if (test_name == "cases") test_cases();
    else if (test_name == "fullrow") test_fullrow();
    else if (test_name == "case") test_case();
    else if (test_name == "commit") test_commit();
    else if (test_name == "axi") test_axi();
    else if (test_name == "reset_core") test_reset_core();
    else if (test_name == "reset_axi") test_reset_axi();
    else if (test_name == "reset_both") test_reset_both();
    else if (test_name == "reset_commit") test_reset_commit();
    else if (test_name == "reset_axi_frames") test_reset_axi_frames();
    else fail($sformatf("unknown test %s", test_name));
    finish_bench();
  end

endmodule

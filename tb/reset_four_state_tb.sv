`timescale 1ns/1ps

// Four-state reset bench that checks the control outputs for X after each reset.
module reset_four_state_tb;

  // LIMITS
  localparam real CLK_LOW_NS      = 4.167;
  localparam real CLK_HIGH_NS     = 4.166;
  localparam real ACLK_HALF_NS    = 8.333;
  localparam real ACLK_FIRST_NS   = 2.5;
  localparam real RESET_NS        = 16.0 * ACLK_HALF_NS;  // 8 aclk periods
  localparam real DRIVE_NS        = 2.0;
  localparam int  SEGMENT_CYCLES  = 300;
  localparam int  SETTLE_CYCLES   = 64;
  localparam int  HANDSHAKE_LIMIT = 64;
  localparam int  SHOWN           = 5;
  localparam real TIME_LIMIT_NS   = 30000.0;

  localparam logic [11:0] ADDR_STATUS    = 12'h00C;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h010;

  // CLOCKS
  logic clk  = 1'b0;
  logic aclk = 1'b0;

  always begin
    #(CLK_LOW_NS) clk = 1'b1;
    #(CLK_HIGH_NS) clk = 1'b0;
  end

  // Every aclk edge comes 1.667 ns before a clk rise, so the two clocks never
  // share an edge.
  initial begin
    #(ACLK_FIRST_NS) aclk = 1'b1;
    forever #(ACLK_HALF_NS) aclk = ~aclk;
  end

  // IDLE INPUTS
  // The output readies stay low, so a valid flop without a reset holds its X
  // instead of being loaded out of it.
  logic        rst_n       = 1'b0;
  logic        aresetn     = 1'b0;
  logic        cur_valid   = 1'b0;
  logic [23:0] cur_data    = '0;
  logic        ref_valid   = 1'b0;
  logic [47:0] ref_data    = '0;
  logic        wb_ready    = 1'b0;
  logic        rgb_ready   = 1'b0;
  logic        axi_awvalid = 1'b0;
  logic [11:0] axi_awaddr  = '0;
  logic [2:0]  axi_awprot  = '0;
  logic        axi_wvalid  = 1'b0;
  logic [31:0] axi_wdata   = '0;
  logic [3:0]  axi_wstrb   = '0;
  logic        axi_bready  = 1'b0;
  logic        axi_arvalid = 1'b0;
  logic [11:0] axi_araddr  = '0;
  logic [2:0]  axi_arprot  = '0;
  logic        axi_rready  = 1'b0;
  logic        scan_en     = 1'b0;
  logic        scan_mode   = 1'b0;
  logic [7:0]  scan_in     = '0;

  // OUTPUTS
  logic        cur_ready;
  logic        ref_ready;
  logic        wb_valid;
  logic [23:0] wb_data;
  logic        rgb_valid;
  logic [71:0] rgb_data;
  logic        axi_awready;
  logic        axi_wready;
  logic        axi_bvalid;
  logic [1:0]  axi_bresp;
  logic        axi_arready;
  logic        axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic [7:0]  scan_out;

  rana_tnr dut (.*);

  // RESULTS
  localparam int CONTROL_OUTPUTS = 12;
  localparam int DATA_OUTPUTS    = 3;

  string control_name [CONTROL_OUTPUTS] = '{
    "cur_ready", "ref_ready", "wb_valid", "rgb_valid",
    "axi_awready", "axi_wready", "axi_bvalid", "axi_bresp",
    "axi_arready", "axi_rvalid", "axi_rresp", "scan_out"
  };
  string data_name  [DATA_OUTPUTS] = '{"wb_data", "rgb_data", "axi_rdata"};
  string valid_name [DATA_OUTPUTS] = '{"wb_valid", "rgb_valid", "axi_rvalid"};
  string data_clock [DATA_OUTPUTS] = '{"clk", "clk", "aclk"};

  int    errors = 0;
  bit    armed = 1'b0;
  string stage = "first reset";
  real   armed_ns = 0.0;
  int    checked_edges = 0;
  int    control_unknown [CONTROL_OUTPUTS];
  real   control_first_ns [CONTROL_OUTPUTS];
  int    low_edges [DATA_OUTPUTS];
  int    low_unknown [DATA_OUTPUTS];
  int    high_edges [DATA_OUTPUTS];
  int    high_unknown [DATA_OUTPUTS];

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns (%s): %s", $realtime, stage, message);
  endtask

  // CONTROL CHECK
  function automatic logic [CONTROL_OUTPUTS-1:0] controls_unknown();
    logic [CONTROL_OUTPUTS-1:0] unknown;
    unknown[0]  = $isunknown(cur_ready);
    unknown[1]  = $isunknown(ref_ready);
    unknown[2]  = $isunknown(wb_valid);
    unknown[3]  = $isunknown(rgb_valid);
    unknown[4]  = $isunknown(axi_awready);
    unknown[5]  = $isunknown(axi_wready);
    unknown[6]  = $isunknown(axi_bvalid);
    unknown[7]  = $isunknown(axi_bresp);
    unknown[8]  = $isunknown(axi_arready);
    unknown[9]  = $isunknown(axi_rvalid);
    unknown[10] = $isunknown(axi_rresp);
    unknown[11] = $isunknown(scan_out);
    return unknown;
  endfunction

  task automatic check_controls();
    logic [CONTROL_OUTPUTS-1:0] unknown;
    unknown = controls_unknown();
    checked_edges++;
    for (int i = 0; i < CONTROL_OUTPUTS; i++) begin
      if (unknown[i]) begin
        if (control_unknown[i] == 0)
          control_first_ns[i] = $realtime;
        control_unknown[i]++;
        if (control_unknown[i] <= SHOWN)
          fail($sformatf("%s is unknown", control_name[i]));
      end
    end
  endtask

  // Checked at every edge of either clock, which sees each output both
  // before and after every rising edge.
  always @(clk or aclk) begin
    if (armed)
      check_controls();
  end

  // DATA CHECK
  task automatic check_data(input int index, input logic valid, input bit unknown);
    if (valid === 1'b1) begin
      high_edges[index]++;
      if (unknown) begin
        high_unknown[index]++;
        if (high_unknown[index] <= SHOWN)
          fail($sformatf("%s is unknown while %s is high", data_name[index], valid_name[index]));
      end
    end else if (valid === 1'b0) begin
      low_edges[index]++;
      if (unknown)
        low_unknown[index]++;
    end
  endtask

  always @(posedge clk) begin
    if (armed) begin
      check_data(0, wb_valid, $isunknown(wb_data));
      check_data(1, rgb_valid, $isunknown(rgb_data));
    end
  end

  always @(posedge aclk) begin
    if (armed)
      check_data(2, axi_rvalid, $isunknown(axi_rdata));
  end

  // AXI MASTER
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit aw_taken;
    bit w_taken;
    int waited;

    @(posedge aclk);
    #(DRIVE_NS);
    axi_awvalid = 1'b1;
    axi_awaddr  = address;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;

    waited = 0;
    while ((axi_awvalid || axi_wvalid) && waited < HANDSHAKE_LIMIT) begin
      @(posedge aclk);
      aw_taken = axi_awvalid && axi_awready === 1'b1;
      w_taken  = axi_wvalid && axi_wready === 1'b1;
      #(DRIVE_NS);
      if (aw_taken)
        axi_awvalid = 1'b0;
      if (w_taken)
        axi_wvalid = 1'b0;
      waited++;
    end
    if (axi_awvalid || axi_wvalid) begin
      fail($sformatf("write to 0x%03h not accepted in %0d aclk cycles", address, HANDSHAKE_LIMIT));
      axi_awvalid = 1'b0;
      axi_wvalid  = 1'b0;
      return;
    end

    axi_bready = 1'b1;
    waited = 0;
    do begin
      @(posedge aclk);
      waited++;
    end while (axi_bvalid !== 1'b1 && waited < HANDSHAKE_LIMIT);
    if (axi_bvalid !== 1'b1)
      fail($sformatf("no write response for 0x%03h in %0d aclk cycles", address, HANDSHAKE_LIMIT));
    else if (axi_bresp !== 2'b00)
      fail($sformatf("write response %b for 0x%03h", axi_bresp, address));
    #(DRIVE_NS);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited;

    data = 'x;
    @(posedge aclk);
    #(DRIVE_NS);
    axi_arvalid = 1'b1;
    axi_araddr  = address;

    waited = 0;
    do begin
      @(posedge aclk);
      waited++;
    end while (axi_arready !== 1'b1 && waited < HANDSHAKE_LIMIT);
    #(DRIVE_NS);
    axi_arvalid = 1'b0;
    if (axi_arready !== 1'b1 && waited >= HANDSHAKE_LIMIT) begin
      fail($sformatf("read of 0x%03h not accepted in %0d aclk cycles", address, HANDSHAKE_LIMIT));
      return;
    end

    axi_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge aclk);
      waited++;
    end while (axi_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT);
    if (axi_rvalid !== 1'b1) begin
      fail($sformatf("no read data for 0x%03h in %0d aclk cycles", address, HANDSHAKE_LIMIT));
    end else begin
      data = axi_rdata;
      if (axi_rresp !== 2'b00)
        fail($sformatf("read response %b for 0x%03h", axi_rresp, address));
    end
    #(DRIVE_NS);
    axi_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read 0x%08h from 0x%03h, expected 0x%08h under mask 0x%08h", data, address, expected, mask));
  endtask

  // SEQUENCE STEPS
  task automatic release_ends(input bit core, input bit axi);
    fork
      if (core) repeat (2) @(posedge clk);
      if (axi) repeat (2) @(posedge aclk);
    join
  endtask

  task automatic run_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic pulse_reset(input bit core, input bit axi);
    real start_ns;
    @(posedge clk);
    #(DRIVE_NS);
    start_ns = $realtime;
    if (core) rst_n = 1'b0;
    if (axi) aresetn = 1'b0;
    #(RESET_NS);
    if (core) rst_n = 1'b1;
    if (axi) aresetn = 1'b1;
    release_ends(core, axi);
    $display("%s: low from %0.3f to %0.3f ns, release ends at %0.3f ns",
             stage, start_ns, start_ns + RESET_NS, $realtime);
  endtask

  task automatic finish_bench();
    int unknown_outputs;

    $display("control outputs checked at %0d clock edges from %0.3f ns", checked_edges, armed_ns);
    unknown_outputs = 0;
    for (int i = 0; i < CONTROL_OUTPUTS; i++) begin
      if (control_unknown[i] > 0) begin
        unknown_outputs++;
        $display("UNKNOWN CONTROL %s at %0d edges, first at %0.3f ns",
                 control_name[i], control_unknown[i], control_first_ns[i]);
      end
    end
    if (checked_edges == 0)
      fail("no clock edge was checked");
    for (int i = 0; i < DATA_OUTPUTS; i++)
      $display("%s unknown at %0d of %0d %s edges with %s low, at %0d of %0d with it high",
               data_name[i], low_unknown[i], low_edges[i], data_clock[i], valid_name[i],
               high_unknown[i], high_edges[i]);
    if (high_edges[2] == 0)
      fail("axi_rvalid never seen high, so axi_rdata was not checked");

    if (errors == 0)
      $display("RESET FOUR STATE PASS");
    else
      $display("RESET FOUR STATE FAIL (%0d errors, %0d control outputs unknown)", errors, unknown_outputs);
    $finish;
  endtask

  initial begin
    #(TIME_LIMIT_NS);
    stage = "time limit";
    fail($sformatf("simulation passed %0.0f ns", TIME_LIMIT_NS));
    finish_bench();
  end

  // SEQUENCE
  initial begin
    $display("idle inputs: valids low, wb_ready and rgb_ready low, scan_mode and scan_en low");

    // Both resets from power-up
    #(RESET_NS);
    rst_n   = 1'b1;
    aresetn = 1'b1;
    release_ends(1'b1, 1'b1);
    $display("%s: low from 0.000 to %0.3f ns, release ends at %0.3f ns", stage, RESET_NS, $realtime);
    // Checking stays on through the later resets.
    armed    = 1'b1;
    armed_ns = $realtime;
    stage    = "after both resets";
    $display("checks start at %0.3f ns", armed_ns);

    run_cycles(SETTLE_CYCLES);
    expect_read(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0000_0004);
    expect_read(ADDR_THRESHOLD, 32'hFFFF_FFFF, 32'h0000_0040);
    axi_write(ADDR_THRESHOLD, 32'h0000_1234);
    expect_read(ADDR_THRESHOLD, 32'hFFFF_FFFF, 32'h0000_1234);
    run_cycles(SEGMENT_CYCLES);

    // Core reset alone
    stage = "core reset alone";
    pulse_reset(1'b1, 1'b0);
    run_cycles(SETTLE_CYCLES);
    expect_read(ADDR_STATUS, 32'h0000_0001, 32'h0000_0001);
    axi_write(ADDR_THRESHOLD, 32'h0000_0ABC);
    expect_read(ADDR_THRESHOLD, 32'hFFFF_FFFF, 32'h0000_0ABC);
    run_cycles(SEGMENT_CYCLES);

    // AXI reset alone
    stage = "AXI reset alone";
    pulse_reset(1'b0, 1'b1);
    run_cycles(SETTLE_CYCLES);
    expect_read(ADDR_THRESHOLD, 32'hFFFF_FFFF, 32'h0000_0040);
    axi_write(ADDR_THRESHOLD, 32'h0000_2345);
    expect_read(ADDR_THRESHOLD, 32'hFFFF_FFFF, 32'h0000_2345);
    run_cycles(SEGMENT_CYCLES);

    finish_bench();
  end

endmodule

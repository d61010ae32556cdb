// Shifts pseudo-random data through every scan chain of the gate-level rana_tnr.
`timescale 1ns/10ps

module scan_shift_tb;

  parameter int CHAINS = 8;
  parameter [CHAINS*16-1:0] LENGTHS = 0;    // 16 bits a chain, chain 0 lowest
  parameter [CHAINS-1:0] INVERTED = 0;
  parameter int CYCLES = 64;
  parameter int SEED = 1;
  localparam real HALF_PERIOD = 20.0;

  // PORTS
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  rana_tnr dut (
    .clk(clk), .rst_n(rst_n), .aclk(aclk), .aresetn(aresetn),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out),
    .cur_valid(1'b0), .cur_data(24'd0), .cur_ready(),
    .ref_valid(1'b0), .ref_data(48'd0), .ref_ready(),
    .wb_valid(), .wb_data(), .wb_ready(1'b0),
    .rgb_valid(), .rgb_data(), .rgb_ready(1'b0),
    .axi_awvalid(1'b0), .axi_awready(), .axi_awaddr(12'd0), .axi_awprot(3'd0),
    .axi_wvalid(1'b0), .axi_wready(), .axi_wdata(32'd0), .axi_wstrb(4'd0),
    .axi_bvalid(), .axi_bready(1'b0), .axi_bresp(),
    .axi_arvalid(1'b0), .axi_arready(), .axi_araddr(12'd0), .axi_arprot(3'd0),
    .axi_rvalid(), .axi_rready(1'b0), .axi_rdata(), .axi_rresp()
  );

  // SHIFT CLOCKS
  // Both domains shift on the same 40 ns tester clock.
  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) aclk = ~aclk;

  // PATTERN AND CHECK
  logic [CYCLES-1:0] sent [CHAINS];
  logic [31:0] state [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int first_cycle [CHAINS];
  logic first_expected [CHAINS];
  logic first_got [CHAINS];

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    int length;
    logic expected;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = xorshift(32'h9e3779b9 * (SEED + chain + 1));
      checked[chain] = 0;
      errors[chain] = 0;
      first_cycle[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = xorshift(state[chain]);
        sent[chain][cycle] = state[chain][31];
        scan_in[chain] = state[chain][31];
      end

      // Sample at the falling edge, after the rising edge of this cycle.
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = LENGTHS[chain*16 +: 16];
        if (cycle + 1 < length) continue;
        expected = sent[chain][cycle + 1 - length] ^ INVERTED[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] == 0) begin
            first_cycle[chain] = cycle + 1;
            first_expected[chain] = expected;
            first_got[chain] = scan_out[chain];
          end
          errors[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0)
        $display("CHAIN %0d PASS checked=%0d", chain, checked[chain]);
      else
        $display("CHAIN %0d FAIL checked=%0d errors=%0d cycle=%0d expected=%b got=%b", chain,
                 checked[chain], errors[chain], first_cycle[chain], first_expected[chain],
                 first_got[chain]);
    end
    $display("DONE");
    $finish;
  end

endmodule

// AXI4-Lite register file and the AXI halves of the commit and status handshakes.
module rana_config_regs (
  input  logic         aclk,
  input  logic         axi_rst_n,
  input  logic         scan_en,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  output logic         commit_req,
  input  logic         commit_ack,
  output logic         hold_restart,
  output logic         hold_enable,
  output logic         hold_first,
  output logic [6:0]   hold_width,
  output logic [6:0]   hold_height,
  output logic [13:0]  hold_threshold,
  output logic [31:0]  hold_inv,
  output logic [111:0] hold_weight,

  output logic         axi_alive,
  input  logic         core_alive,

  input  logic         status_req,
  output logic         status_ack,
  input  logic         status_idle_hold,
  input  logic [15:0]  status_count_hold
);

  // REGISTER MAP
  localparam logic [9:0] ADDR_CTRL       = 10'h000;
  localparam logic [9:0] ADDR_FRAME_SIZE = 10'h001;
  localparam logic [9:0] ADDR_COMMIT     = 10'h002;
  localparam logic [9:0] ADDR_STATUS     = 10'h003;
  localparam logic [9:0] ADDR_THRESHOLD  = 10'h004;
  localparam logic [9:0] ADDR_INV_NOISE  = 10'h005;
  localparam logic [9:0] ADDR_WEIGHT0    = 10'h008;
  localparam logic [9:0] ADDR_WEIGHT1    = 10'h009;
  localparam logic [9:0] ADDR_WEIGHT2    = 10'h00A;
  localparam logic [9:0] ADDR_WEIGHT3    = 10'h00B;

  localparam logic [6:0]   WIDTH_RESET     = 7'd120;
  localparam logic [6:0]   HEIGHT_RESET    = 7'd68;
  localparam logic [6:0]   WIDTH_MAX       = 7'd120;
  localparam logic [6:0]   HEIGHT_MAX      = 7'd68;
  localparam logic [13:0]  THRESHOLD_RESET = 14'h0040;
  localparam logic [31:0]  INV_RESET       = 32'h1010_1010;
  localparam logic [111:0] WEIGHT_RESET    = 112'h80f1c3460b14244070c142030404; // entry i is 4i+4

  // WRITE CHANNELS
  // The readies are flops, and the valid and ready inputs only pick between
  // next states built from registers. The keep attribute stops synthesis from
  // folding the pick into the logic in front of it. A reopen term is needed
  // only in the first cycle after reset, while every flop is still clear.
  logic        aw_full;
  logic        w_full;
  logic [9:0]  aw_word;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        aw_take;
  logic        w_take;
  logic        b_take;
  logic        write;
  logic        aw_clk;
  logic        w_clk;
  (* keep *) logic aw_kept;
  (* keep *) logic w_kept;
  (* keep *) logic aw_reopen;
  (* keep *) logic w_reopen;

  assign aw_take   = axi_awvalid & axi_awready;
  assign w_take    = axi_wvalid & axi_wready;
  assign b_take    = axi_bvalid & axi_bready;
  assign write     = aw_full & w_full;
  assign aw_kept   = aw_full & ~write;
  assign w_kept    = w_full & ~write;
  assign aw_reopen = ~axi_awready & ~aw_full & ~axi_bvalid;
  assign w_reopen  = ~axi_wready & ~w_full & ~axi_bvalid;

  always_ff @(posedge aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      aw_full     <= 1'b0;
      w_full      <= 1'b0;
      axi_bvalid  <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
    end else begin
      aw_full     <= aw_take | aw_kept;
      w_full      <= w_take | w_kept;
      axi_bvalid  <= write | (axi_bvalid & ~axi_bready);
      axi_awready <= (axi_awready & ~axi_awvalid) | aw_reopen | b_take;
      axi_wready  <= (axi_wready & ~axi_wvalid) | w_reopen | b_take;
    end
  end

  rana_clock_gate u_aw_gate (
    .clk         (aclk),
    .enable      (aw_take),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_word <= axi_awaddr[11:2];
  end

  rana_clock_gate u_w_gate (
    .clk         (aclk),
    .enable      (w_take),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_data <= axi_wdata;
    w_strb <= axi_wstrb;
  end

  assign axi_bresp = 2'b00;

  // WRITE DECODE
  logic ctrl_write;
  logic commit_write;
  logic status_write;
  logic sticky_clear;

  assign ctrl_write   = write & (aw_word == ADDR_CTRL) & w_strb[0];
  assign commit_write = write & (aw_word == ADDR_COMMIT);
  assign status_write = write & (aw_word == ADDR_STATUS) & w_strb[0];
  assign sticky_clear = status_write & w_data[0];

  // SETTINGS BANK
  logic [6:0]   width;
  logic [6:0]   height;
  logic [13:0]  threshold;
  logic [31:0]  inv;
  logic [111:0] weight;
  logic [6:0]   width_written;
  logic [6:0]   height_written;
  logic         regs_clk;

  always_comb begin
    width_written = w_data[6:0];
    if (w_data[6:0] == 7'd0) begin
      width_written = 7'd1;
    end
    if (w_data[6:0] > WIDTH_MAX) begin
      width_written = WIDTH_MAX;
    end
  end

  always_comb begin
    height_written = w_data[22:16];
    if (w_data[22:16] == 7'd0) begin
      height_written = 7'd1;
    end
    if (w_data[22:16] > HEIGHT_MAX) begin
      height_written = HEIGHT_MAX;
    end
  end

  rana_clock_gate u_regs_gate (
    .clk         (aclk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (regs_clk)
  );

  // The bank clock only runs in a write cycle, so the selects need no write term.
  always_ff @(posedge regs_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      width     <= WIDTH_RESET;
      height    <= HEIGHT_RESET;
      threshold <= THRESHOLD_RESET;
      inv       <= INV_RESET;
      weight    <= WEIGHT_RESET;
    end else begin
      if (aw_word == ADDR_FRAME_SIZE && w_strb[0]) begin
        width <= width_written;
      end
      if (aw_word == ADDR_FRAME_SIZE && w_strb[2]) begin
        height <= height_written;
      end
      if (aw_word == ADDR_THRESHOLD && w_strb[0]) begin
        threshold[7:0] <= w_data[7:0];
      end
      if (aw_word == ADDR_THRESHOLD && w_strb[1]) begin
        threshold[13:8] <= w_data[13:8];
      end
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (aw_word == ADDR_INV_NOISE && w_strb[byte_index]) begin
          inv[8*byte_index +: 8] <= w_data[8*byte_index +: 8];
        end
      end
      for (int entry = 0; entry < 16; entry++) begin
        if (aw_word == ADDR_WEIGHT0 + 10'(entry / 4) && w_strb[entry % 4]) begin
          weight[7*entry +: 7] <= w_data[8*(entry % 4) +: 7];
        end
      end
    end
  end

  // ALIVE FLAG
  always_ff @(posedge aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axi_alive <= 1'b0;
    end else begin
      axi_alive <= 1'b1;
    end
  end

  // CORE RESET DETECTION
  logic alive_sync;
  logic alive_prev;
  logic core_fell;

  rana_sync u_alive_sync (
    .clk   (aclk),
    .rst_n (axi_rst_n),
    .d     (core_alive),
    .q     (alive_sync)
  );

  assign core_fell = alive_prev & ~alive_sync;

  // COMMIT LAUNCH
  logic ctrl_enable;
  logic ctrl_first;
  logic sticky;
  logic commit_wait;
  logic restart_due;
  logic first_in_flight;
  logic ack_sync;
  logic load;
  logic restart_load;
  logic normal_load;
  logic hold_clk;

  rana_sync u_ack_sync (
    .clk   (aclk),
    .rst_n (axi_rst_n),
    .d     (commit_ack),
    .q     (ack_sync)
  );

  // A restart commit goes first and waits for the core to be out of reset, so
  // the core cannot lose it to a reset that this side never saw.
  assign load         = ~commit_req & ~ack_sync & (restart_due ? alive_sync : commit_wait);
  assign restart_load = load & restart_due;
  assign normal_load  = load & ~restart_due;

  always_ff @(posedge aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      alive_prev      <= 1'b0;
      ctrl_enable     <= 1'b0;
      ctrl_first      <= 1'b0;
      sticky          <= 1'b0;
      commit_wait     <= 1'b0;
      restart_due     <= 1'b1;
      commit_req      <= 1'b0;
      first_in_flight <= 1'b0;
    end else begin
      alive_prev <= alive_sync;

      if (core_fell) begin
        ctrl_enable <= 1'b0;
      end else if (ctrl_write) begin
        ctrl_enable <= w_data[0];
      end

      if (ctrl_write) begin
        ctrl_first <= w_data[1];
      end else if (normal_load) begin
        ctrl_first <= 1'b0;
      end

      sticky      <= core_fell | (sticky & ~sticky_clear);
      commit_wait <= commit_write | (commit_wait & ~normal_load);
      restart_due <= core_fell | (restart_due & ~restart_load);
      commit_req  <= load | (commit_req & ~ack_sync);

      if (normal_load) begin
        first_in_flight <= ctrl_first;
      end else if (!commit_req && !ack_sync) begin
        first_in_flight <= 1'b0;
      end
    end
  end

  // HOLDING REGISTER
  rana_clock_gate u_hold_gate (
    .clk         (aclk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // No reset, so a transfer in flight survives an AXI reset.
  always_ff @(posedge hold_clk) begin
    hold_restart   <= restart_due;
    hold_enable    <= ctrl_enable & ~sticky & ~restart_due;
    hold_first     <= ctrl_first & ~restart_due;
    hold_width     <= width;
    hold_height    <= height;
    hold_threshold <= threshold;
    hold_inv       <= inv;
    hold_weight    <= weight;
  end

  // STATUS CAPTURE
  logic        status_req_sync;
  logic        status_copy;
  logic        status_idle;
  logic [15:0] status_count;
  logic        status_clk;

  rana_sync u_status_req_sync (
    .clk   (aclk),
    .rst_n (axi_rst_n),
    .d     (status_req),
    .q     (status_req_sync)
  );

  assign status_copy = status_req_sync & ~status_ack;

  always_ff @(posedge aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_sync;
    end
  end

  rana_clock_gate u_status_gate (
    .clk         (aclk),
    .enable      (status_copy),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      status_idle  <= 1'b0;
      status_count <= 16'd0;
    end else begin
      status_idle  <= status_idle_hold;
      status_count <= status_count_hold;
    end
  end

  // READ CHANNEL
  // The read mux works on the registered address one cycle after the
  // handshake, so the read sees the registers as they were before a write
  // accepted in the same cycle.
  logic        ar_full;
  logic [9:0]  ar_word;
  logic        ar_take;
  logic        r_take;
  logic        busy;
  logic [31:0] read_word;
  logic        ar_clk;
  logic        rdata_clk;
  (* keep *) logic ar_reopen;

  assign ar_take   = axi_arvalid & axi_arready;
  assign r_take    = axi_rvalid & axi_rready;
  assign ar_reopen = ~axi_arready & ~ar_full & ~axi_rvalid;
  assign busy      = restart_due | commit_wait | commit_req | ack_sync;

  always_ff @(posedge aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      ar_full     <= 1'b0;
      axi_rvalid  <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      ar_full     <= ar_take;
      axi_rvalid  <= ar_full | (axi_rvalid & ~axi_rready);
      axi_arready <= (axi_arready & ~axi_arvalid) | ar_reopen | r_take;
    end
  end

  rana_clock_gate u_ar_gate (
    .clk         (aclk),
    .enable      (ar_take),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_word <= axi_araddr[11:2];
  end

  always_comb begin
    read_word = 32'd0;
    case (ar_word)
      ADDR_CTRL: begin
        read_word[0] = ctrl_enable & ~sticky;
        read_word[1] = ctrl_first | first_in_flight;
      end
      ADDR_FRAME_SIZE: begin
        read_word[6:0]   = width;
        read_word[22:16] = height;
      end
      ADDR_STATUS: begin
        read_word[0]     = sticky;
        read_word[1]     = busy;
        read_word[2]     = status_idle;
        read_word[31:16] = status_count;
      end
      ADDR_THRESHOLD: begin
        read_word[13:0] = threshold;
      end
      ADDR_INV_NOISE: begin
        read_word = inv;
      end
      ADDR_WEIGHT0, ADDR_WEIGHT1, ADDR_WEIGHT2, ADDR_WEIGHT3: begin
        for (int slot = 0; slot < 4; slot++) begin
          read_word[8*slot +: 7] = weight[7*(4*ar_word[1:0] + slot) +: 7];
        end
      end
      default: begin
        read_word = 32'd0;
      end
    endcase
  end

  rana_clock_gate u_rdata_gate (
    .clk         (aclk),
    .enable      (ar_full),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axi_rdata <= 32'd0;
    end else begin
      axi_rdata <= read_word;
    end
  end

  assign axi_rresp = 2'b00;

endmodule

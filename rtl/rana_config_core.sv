// Core halves of the commit and status handshakes, shadow and applied settings.
module rana_config_core (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         commit_req,
  output logic         commit_ack,
  input  logic         hold_restart,
  input  logic         hold_enable,
  input  logic         hold_first,
  input  logic [6:0]   hold_width,
  input  logic [6:0]   hold_height,
  input  logic [13:0]  hold_threshold,
  input  logic [31:0]  hold_inv,
  input  logic [111:0] hold_weight,

  input  logic         axi_alive,
  output logic         core_alive,

  output logic         status_req,
  input  logic         status_ack,
  output logic         status_idle_hold,
  output logic [15:0]  status_count_hold,

  input  logic         apply,
  output logic         shadow_new,
  output logic         set_enable,
  output logic         set_first,
  output logic [6:0]   set_width,
  output logic [6:0]   set_height,
  output logic [13:0]  set_threshold,
  output logic [31:0]  set_inv,
  output logic [127:0] set_weight,

  input  logic         engine_idle,
  input  logic         frame_done
);

  localparam logic [6:0]   WIDTH_RESET     = 7'd120;
  localparam logic [6:0]   HEIGHT_RESET    = 7'd68;
  localparam logic [13:0]  THRESHOLD_RESET = 14'h0040;
  localparam logic [31:0]  INV_RESET       = 32'h1010_1010;
  localparam logic [111:0] WEIGHT_RESET    = 112'h80f1c3460b14244070c142030404; // entry i is 4i+4

  // ALIVE FLAG
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  // COMMIT RECEIVE
  logic req_sync;
  logic copy;
  logic copied;

  rana_sync u_req_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (commit_req),
    .q     (req_sync)
  );

  assign copy = req_sync & ~commit_ack;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      commit_ack <= 1'b0;
      copied     <= 1'b0;
    end else begin
      commit_ack <= req_sync;
      copied     <= copy;
    end
  end

  // SHADOW SET
  logic         restart_wait;
  logic         shadow_enable;
  logic         shadow_first;
  logic [6:0]   shadow_width;
  logic [6:0]   shadow_height;
  logic [13:0]  shadow_threshold;
  logic [31:0]  shadow_inv;
  logic [111:0] shadow_weight;
  logic         shadow_clk;

  rana_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  // After a core reset the request in flight may have been launched before the
  // AXI side saw the reset. Its enable and first-frame bits are taken as 0 until
  // a restart commit arrives, so the engine stays stopped.
  always_ff @(posedge shadow_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      restart_wait     <= 1'b1;
      shadow_enable    <= 1'b0;
      shadow_first     <= 1'b0;
      shadow_width     <= WIDTH_RESET;
      shadow_height    <= HEIGHT_RESET;
      shadow_threshold <= THRESHOLD_RESET;
      shadow_inv       <= INV_RESET;
      shadow_weight    <= WEIGHT_RESET;
    end else begin
      restart_wait     <= restart_wait & ~hold_restart;
      shadow_enable    <= hold_enable & ~restart_wait;
      shadow_first     <= hold_first & ~restart_wait;
      shadow_width     <= hold_width;
      shadow_height    <= hold_height;
      shadow_threshold <= hold_threshold;
      shadow_inv       <= hold_inv;
      shadow_weight    <= hold_weight;
    end
  end

  // AXI RESET VIEW
  // The restart commit of an AXI reset reaches the core only after the reset
  // ends, so the fall of the AXI-alive bit stops frame starts by itself. The
  // hold lasts until a restart commit has been copied, and a pending
  // first-frame request stays pending through it.
  logic axi_alive_sync;
  logic axi_alive_prev;
  logic axi_fell;
  logic axi_wait;
  logic enable_now;

  rana_sync u_axi_alive_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (axi_alive),
    .q     (axi_alive_sync)
  );

  assign axi_fell   = axi_alive_prev & ~axi_alive_sync;
  assign enable_now = shadow_enable & ~axi_wait;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      axi_alive_prev <= 1'b0;
      axi_wait       <= 1'b0;
    end else begin
      axi_alive_prev <= axi_alive_sync;
      axi_wait       <= axi_fell | (axi_wait & ~(copy & hold_restart));
    end
  end

  // PENDING FIRST FRAME
  // The request of the latest copy joins the pending flag one cycle later, so
  // an apply in that cycle takes it directly.
  logic pending_first;
  logic pending_now;

  assign pending_now = pending_first | (copied & shadow_first);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow_new    <= 1'b0;
      pending_first <= 1'b0;
    end else begin
      shadow_new    <= copy | (shadow_new & ~apply);
      pending_first <= pending_now & ~(apply & enable_now);
    end
  end

  // APPLIED SET
  logic [111:0] applied_weight;
  logic         applied_clk;

  rana_clock_gate u_applied_gate (
    .clk         (clk),
    .enable      (apply),
    .test_enable (scan_en),
    .gated_clk   (applied_clk)
  );

  always_ff @(posedge applied_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      set_enable     <= 1'b0;
      set_first      <= 1'b0;
      set_width      <= WIDTH_RESET;
      set_height     <= HEIGHT_RESET;
      set_threshold  <= THRESHOLD_RESET;
      set_inv        <= INV_RESET;
      applied_weight <= WEIGHT_RESET;
    end else begin
      set_enable     <= enable_now;
      set_first      <= pending_now & enable_now;
      set_width      <= shadow_width;
      set_height     <= shadow_height;
      set_threshold  <= shadow_threshold;
      set_inv        <= shadow_inv;
      applied_weight <= shadow_weight;
    end
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_weight
    assign set_weight[8*entry +: 8] = {1'b0, applied_weight[7*entry +: 7]};
  end

  // FRAME COUNT
  logic [15:0] frame_count;
  logic        count_clk;

  rana_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (frame_done),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_count <= 16'd0;
    end else begin
      frame_count <= frame_count + 16'd1;
    end
  end

  // STATUS LAUNCH
  logic status_ack_sync;
  logic status_load;
  logic status_clk;

  rana_sync u_status_ack_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  // Held off in reset, because a request cut short by the reset may still be
  // captured on the AXI side.
  assign status_load = core_alive & ~status_req & ~status_ack_sync;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_req <= 1'b0;
    end else begin
      status_req <= status_load | (status_req & ~status_ack_sync);
    end
  end

  rana_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  // No reset, like the commit holding register.
  always_ff @(posedge status_clk) begin
    status_idle_hold  <= engine_idle;
    status_count_hold <= frame_count;
  end

endmodule

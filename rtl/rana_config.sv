// Configuration unit: AXI4-Lite registers and their transfer to the core clock.
module rana_config (
  input  logic         aclk,
  input  logic         axi_rst_n,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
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
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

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

  // CROSSING SIGNALS
  logic         commit_req;
  logic         commit_ack;
  logic         hold_restart;
  logic         hold_enable;
  logic         hold_first;
  logic [6:0]   hold_width;
  logic [6:0]   hold_height;
  logic [13:0]  hold_threshold;
  logic [31:0]  hold_inv;
  logic [111:0] hold_weight;
  logic         axi_alive;
  logic         core_alive;
  logic         status_req;
  logic         status_ack;
  logic         status_idle_hold;
  logic [15:0]  status_count_hold;

  // AXI DOMAIN
  rana_config_regs u_regs (
    .aclk              (aclk),
    .axi_rst_n         (axi_rst_n),
    .scan_en           (scan_en),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .commit_req        (commit_req),
    .commit_ack        (commit_ack),
    .hold_restart      (hold_restart),
    .hold_enable       (hold_enable),
    .hold_first        (hold_first),
    .hold_width        (hold_width),
    .hold_height       (hold_height),
    .hold_threshold    (hold_threshold),
    .hold_inv          (hold_inv),
    .hold_weight       (hold_weight),
    .axi_alive         (axi_alive),
    .core_alive        (core_alive),
    .status_req        (status_req),
    .status_ack        (status_ack),
    .status_idle_hold  (status_idle_hold),
    .status_count_hold (status_count_hold)
  );

  // CORE DOMAIN
  rana_config_core u_core (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .commit_req        (commit_req),
    .commit_ack        (commit_ack),
    .hold_restart      (hold_restart),
    .hold_enable       (hold_enable),
    .hold_first        (hold_first),
    .hold_width        (hold_width),
    .hold_height       (hold_height),
    .hold_threshold    (hold_threshold),
    .hold_inv          (hold_inv),
    .hold_weight       (hold_weight),
    .axi_alive         (axi_alive),
    .core_alive        (core_alive),
    .status_req        (status_req),
    .status_ack        (status_ack),
    .status_idle_hold  (status_idle_hold),
    .status_count_hold (status_count_hold),
    .apply             (apply),
    .shadow_new        (shadow_new),
    .set_enable        (set_enable),
    .set_first         (set_first),
    .set_width         (set_width),
    .set_height        (set_height),
    .set_threshold     (set_threshold),
    .set_inv           (set_inv),
    .set_weight        (set_weight),
    .engine_idle       (engine_idle),
    .frame_done        (frame_done)
  );

endmodule

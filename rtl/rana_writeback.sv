// Write-back buffer and output register of the filtered stream.
module rana_writeback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        filt_valid,
  input  logic [23:0] filt_data,
  output logic [5:0]  wb_free,

  output logic        wb_valid,
  input  logic        wb_ready,
  output logic [23:0] wb_data,

  output logic        wb_tile_done
);

  localparam int DEPTH = 32;

  // BUFFER
  logic [23:0] buffer [DEPTH];
  logic [4:0]  write_ptr;
  logic [4:0]  read_ptr;
  logic        empty;
  logic        push;
  logic        pop;

  // OUTPUT QUEUE
  // The output register and one spare entry are refilled from registered
  // state only, so wb_ready never reaches the buffer pointers.
  logic        spare_valid;
  logic [23:0] spare;
  logic        room;
  logic        fill;
  logic [23:0] fill_data;

  // wb_free reaches 32 only when the buffer is empty.
  assign empty     = wb_free[5];
  assign room      = ~spare_valid;
  assign fill      = room & (~empty | filt_valid);
  assign fill_data = empty ? filt_data : buffer[read_ptr];
  assign pop       = room & ~empty;
  assign push      = filt_valid & ~(room & empty);

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[write_ptr] <= filt_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      wb_free   <= 6'(DEPTH);
    end else begin
      write_ptr <= write_ptr + 5'(push);
      read_ptr  <= read_ptr + 5'(pop);
      wb_free   <= wb_free - 6'(push) + 6'(pop);
    end
  end

  always_comb begin
    assert (!(rst_n & push & (wb_free == 6'd0))) else $error("write-back buffer overrun");
  end

  // HANDSHAKE OUTCOMES
  // Next states are built from registers alone, and wb_ready only picks one.
  // The keep attribute stops synthesis from folding the pick into the logic
  // in front of it. In each pair one outcome implies the other, so the pick
  // is a single AND-OR gate.
  (* keep *) logic load_held;
  (* keep *) logic load_taken;
  (* keep *) logic valid_held;
  (* keep *) logic spare_held;
  logic            data_enable;
  logic            data_clk;

  assign load_held   = ~wb_valid & fill;
  assign load_taken  = spare_valid | fill;
  assign valid_held  = wb_valid | fill;
  assign spare_held  = spare_valid | (wb_valid & fill);
  assign data_enable = load_held | (wb_ready & load_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid    <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      wb_valid    <= load_taken | (~wb_ready & valid_held);
      spare_valid <= ~wb_ready & spare_held;
    end
  end

  rana_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    wb_data <= spare_valid ? spare : fill_data;
  end

  always_ff @(posedge clk) begin
    if (fill & wb_valid) begin
      spare <= fill_data;
    end
  end

  // TILE COUNT
  logic [6:0] beat;
  logic       left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left         <= 1'b0;
      beat         <= '0;
      wb_tile_done <= 1'b0;
    end else begin
      left         <= wb_valid & wb_ready;
      beat         <= beat + 7'(left);
      wb_tile_done <= left & (beat == 7'd127);
    end
  end

endmodule

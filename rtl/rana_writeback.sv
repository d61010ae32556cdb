// Write-back buffer and output register of the filtered stream.
module rana_writeback (
  input  logic        clk,
  input  logic        rst_n,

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
  // counts only, so wb_ready selects between prepared values and never
  // reaches the buffer pointers.
  logic [1:0]  queue_count;
  logic [23:0] spare;
  logic        room;
  logic        fill;
  logic [23:0] fill_data;
  logic        leave;

  // wb_free reaches 32 only when the buffer is empty.
  assign empty     = wb_free[5];
  assign room      = queue_count != 2'd2;
  assign fill      = room & (~empty | filt_valid);
  assign fill_data = empty ? filt_data : buffer[read_ptr];
  assign pop       = room & ~empty;
  assign push      = filt_valid & ~(room & empty);
  assign leave     = wb_valid & wb_ready;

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

  // Both outcomes of the handshake are prepared ahead of wb_ready.
  logic [1:0] count_stay;
  logic [1:0] count_leave;

  assign count_stay  = queue_count + 2'(fill);
  assign count_leave = queue_count + 2'(fill) - 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      wb_valid    <= 1'b0;
    end else if (leave) begin
      queue_count <= count_leave;
      wb_valid    <= count_leave != 2'd0;
    end else begin
      queue_count <= count_stay;
      wb_valid    <= count_stay != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (leave) begin
      if (queue_count == 2'd2) begin
        wb_data <= spare;
      end else if (fill) begin
        wb_data <= fill_data;
      end
    end else if ((queue_count == 2'd0) & fill) begin
      wb_data <= fill_data;
    end
    if (fill & (queue_count == 2'd1) & ~leave) begin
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
      left         <= leave;
      beat         <= beat + 7'(left);
      wb_tile_done <= left & (beat == 7'd127);
    end
  end

endmodule

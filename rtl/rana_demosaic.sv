// Demosaic of the filtered stream into RGB pixel pairs in region order.
module rana_demosaic (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic [6:0]   set_width,
  input  logic [6:0]   set_height,
  input  logic         filt_valid,
  input  logic [23:0]  filt_data,
  output logic [5:0]   dem_free,
  output logic         line_rd_en,
  output logic [8:0]   line_rd_addr,
  input  logic [191:0] line_rd_data,
  output logic         line_wr_en,
  output logic [8:0]   line_wr_addr,
  output logic [191:0] line_wr_data,
  output logic         rgb_valid,
  input  logic         rgb_ready,
  output logic [71:0]  rgb_data,
  output logic         rgb_frame_done
);

  // STEP POSITION
  // One step takes input pair j of tile row k and makes the output pair
  // two rows up and two columns left. The column flush repeats k with the
  // window taken from the left store, the row flush runs k = 0 and 1 over
  // every tile with the line store words as its only rows.
  logic       running;
  logic       column_flush;
  logic       row_flush;
  logic [6:0] block_row;
  logic [6:0] tile_column;
  logic [3:0] tile_row;
  logic [2:0] pair;

  logic       advance;
  logic       issue;
  logic       fifo_empty;
  logic [23:0] pixel_pair;
  logic [7:0] loaded;

  logic last_column;
  logic last_block_row;
  logic last_tile_row;
  logic takes_input;
  logic waits_for_load;
  logic next_needs_load;
  logic above_frame;     // output rows -2 and -1
  logic left_of_frame;   // output columns -2 and -1
  logic makes_output;

  assign last_column    = tile_column == set_width - 7'd1;
  assign last_block_row = block_row == set_height - 7'd1;
  assign last_tile_row  = row_flush ? tile_row == 4'd1 : tile_row == 4'd15;
  assign takes_input    = !column_flush && !row_flush;
  assign waits_for_load = !column_flush && tile_row == 4'd0 && (row_flush || block_row != 7'd0) && !loaded[pair];
  assign next_needs_load = row_flush ? !last_column : (last_column || block_row != 7'd0);
  assign above_frame    = !row_flush && block_row == 7'd0 && tile_row < 4'd2;
  assign left_of_frame  = !column_flush && tile_column == 7'd0 && pair == 3'd0;
  assign makes_output   = !above_frame && !left_of_frame;

  assign issue = advance && running && !(takes_input && fifo_empty) && !waits_for_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running      <= 1'b0;
      column_flush <= 1'b0;
      row_flush    <= 1'b0;
      block_row    <= '0;
      tile_column  <= '0;
      tile_row     <= '0;
      pair         <= '0;
    end else if (frame_start) begin
      running      <= 1'b1;
      column_flush <= 1'b0;
      row_flush    <= 1'b0;
      block_row    <= '0;
      tile_column  <= '0;
      tile_row     <= '0;
      pair         <= '0;
    end else if (issue) begin
      if (column_flush) begin
        if (last_tile_row) begin
          column_flush <= 1'b0;
          tile_row     <= '0;
          tile_column  <= '0;
          block_row    <= block_row + 7'd1;
          row_flush    <= last_block_row;
          running      <= !row_flush;
        end else begin
          tile_row <= tile_row + 4'd1;
        end
      end else begin
        pair <= pair + 3'd1;
        if (pair == 3'd7) begin
          if (!last_tile_row) begin
            tile_row <= tile_row + 4'd1;
          end else if (last_column) begin
            tile_row     <= '0;
            column_flush <= 1'b1;
          end else begin
            tile_row    <= '0;
            tile_column <= tile_column + 7'd1;
          end
        end
      end
    end
  end

  // INPUT FIFO
  rana_demosaic_fifo u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (filt_valid),
    .push_data (filt_data),
    .pop       (issue && takes_input),
    .head      (pixel_pair),
    .empty     (fifo_empty),
    .free      (dem_free)
  );

  // ROW WINDOW AND LINE STORE
  logic [3:0][23:0] ring_vector;
  logic [3:0][47:0] edge_rows;
  logic             window_open;

  assign window_open = issue && !column_flush && last_tile_row && next_needs_load;

  rana_demosaic_rows u_rows (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .frame_start   (frame_start),
    .single_column (set_width == 7'd1),
    .pair          (pair),
    .ring_shift    (issue && takes_input && tile_row != 4'd15),
    .capture       (issue && takes_input && tile_row[3:2] == 2'd3),
    .pixel_pair    (pixel_pair),
    .ring_vector   (ring_vector),
    .edge_rows     (edge_rows),
    .window_open   (window_open),
    .window_close  (issue && !column_flush && tile_row == 4'd0),
    .arm           (window_open && pair == 3'd0 && set_width != 7'd1),
    .arm_column    (last_column ? 7'd0 : tile_column + 7'd1),
    .loaded        (loaded),
    .write_request (issue && takes_input && tile_row[3:2] == 2'd3 && pair == 3'd7),
    .write_line    (tile_row[1:0]),
    .write_column  (tile_column),
    .line_rd_en    (line_rd_en),
    .line_rd_addr  (line_rd_addr),
    .line_rd_data  (line_rd_data),
    .line_wr_en    (line_wr_en),
    .line_wr_addr  (line_wr_addr),
    .line_wr_data  (line_wr_data)
  );

  // WINDOW
  // Columns x-2 to x+3 of the pair at x. Columns 0 and 1 keep only the rows
  // that a later step still reads, columns 4 and 5 stay whole because they
  // move to 2 and 3.
  logic [11:0]      window0;
  logic [2:0][11:0] window1;
  logic [4:0][11:0] window2;
  logic [4:0][11:0] window3;
  logic [4:0][11:0] window4;
  logic [4:0][11:0] window5;
  logic [4:0][47:0] left_head;
  logic [3:0][23:0] new_rows;
  logic             use_left;
  logic             window_clk;

  assign use_left = column_flush || pair == 3'd0;

  // The row flush keeps its four line store rows in place, so its second
  // row starts one position further into the ring.
  always_comb begin
    new_rows = ring_vector;
    if (row_flush && tile_row == 4'd1) begin
      new_rows[0] = ring_vector[1];
      new_rows[1] = ring_vector[2];
      new_rows[2] = ring_vector[3];
    end
  end

  rana_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  logic [11:0]      window0_next;
  logic [2:0][11:0] window1_next;
  logic [4:0][11:0] window2_next;
  logic [4:0][11:0] window3_next;
  logic [4:0][11:0] window4_next;
  logic [4:0][11:0] window5_next;

  assign window0_next = use_left ? left_head[2][11:0] : window2[2];

  for (genvar row = 0; row < 3; row++) begin : g_window1
    assign window1_next[row] = use_left ? left_head[row+1][23:12] : window3[row+1];
  end

  for (genvar row = 0; row < 5; row++) begin : g_window23
    assign window2_next[row] = use_left ? left_head[row][35:24] : window4[row];
    assign window3_next[row] = use_left ? left_head[row][47:36] : window5[row];
  end

  for (genvar row = 0; row < 4; row++) begin : g_window45
    assign window4_next[row] = new_rows[row][11:0];
    assign window5_next[row] = new_rows[row][23:12];
  end

  assign window4_next[4] = pixel_pair[11:0];
  assign window5_next[4] = pixel_pair[23:12];

  always_ff @(posedge window_clk) begin
    window0 <= window0_next;
    window1 <= window1_next;
    window2 <= window2_next;
    window3 <= window3_next;
    window4 <= window4_next;
    window5 <= window5_next;
  end

  // LEFT STORE
  // Row k-4 of columns 12 to 15 enters after pair 7 of tile row k, taken
  // from the window before the ring drops it. The last tile row pushes rows
  // 11 to 15 so that the head holds row -4 when the next tile starts.
  logic        left_shift;
  logic        left_load;
  logic [47:0] left_tail;
  logic        last_row_push;
  logic        row_end_push;
  logic        early_push;   // rows 11 to 14 in the last tile row

  assign last_row_push = takes_input && last_tile_row;
  assign row_end_push  = pair == 3'd7 && (!last_tile_row || takes_input);
  assign early_push    = last_row_push && pair >= 3'd1 && pair <= 3'd4;
  assign left_shift    = issue && (column_flush || row_end_push || early_push);
  assign left_load     = issue && row_flush && !column_flush && last_tile_row && pair == 3'd1;

  always_comb begin
    if (last_row_push && pair == 3'd7) begin
      left_tail = {pixel_pair, window5[4], window4[4]};
    end else if (early_push) begin
      left_tail = edge_rows[pair[1:0] - 2'd1];
    end else begin
      left_tail = {ring_vector[0], window5[0], window4[0]};
    end
  end

  rana_demosaic_left u_left (
    .clk       (clk),
    .scan_en   (scan_en),
    .shift     (left_shift),
    .load      (left_load),
    .tail      (left_tail),
    .load_rows (edge_rows),
    .head      (left_head)
  );

  // STEP FLAGS
  logic in_valid;
  logic in_last;
  logic in_odd;
  logic edge_top;
  logic edge_top_next;
  logic edge_bottom;
  logic edge_bottom_next;
  logic edge_left;
  logic edge_right;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid         <= 1'b0;
      in_last          <= 1'b0;
      in_odd           <= 1'b0;
      edge_top         <= 1'b0;
      edge_top_next    <= 1'b0;
      edge_bottom      <= 1'b0;
      edge_bottom_next <= 1'b0;
      edge_left        <= 1'b0;
      edge_right       <= 1'b0;
    end else if (advance) begin
      in_valid <= issue && makes_output;
      if (issue) begin
        in_last          <= column_flush && row_flush && last_tile_row;
        in_odd           <= tile_row[0];
        edge_top         <= !row_flush && block_row == 7'd0 && tile_row == 4'd2;
        edge_top_next    <= !row_flush && block_row == 7'd0 && tile_row == 4'd3;
        edge_bottom      <= row_flush && tile_row == 4'd1;
        edge_bottom_next <= row_flush && tile_row == 4'd0;
        edge_left        <= !column_flush && tile_column == 7'd0 && pair == 3'd1;
        edge_right       <= column_flush;
      end
    end
  end

  // INTERPOLATION
  logic        out_valid;
  logic        out_last;
  logic [71:0] out_data;

  rana_demosaic_kernel u_kernel (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .in_valid         (in_valid),
    .in_last          (in_last),
    .in_odd           (in_odd),
    .edge_top         (edge_top),
    .edge_top_next    (edge_top_next),
    .edge_bottom      (edge_bottom),
    .edge_bottom_next (edge_bottom_next),
    .edge_left        (edge_left),
    .edge_right       (edge_right),
    .column0          (window0),
    .column1          (window1),
    .column2          (window2),
    .column3          (window3),
    .column4          (window4[3:1]),
    .column5          (window5[2]),
    .out_valid        (out_valid),
    .out_last         (out_last),
    .out_data         (out_data)
  );

  // OUTPUT REGISTER AND SKID
  // The pipeline moves only while the skid entry is empty, so rgb_ready
  // never reaches the pipeline enables.
  logic        first_valid;
  logic        first_last;
  logic [71:0] first_data;
  logic        second_valid;
  logic        second_last;
  logic [71:0] second_data;
  logic        push;
  logic        first_enable;
  logic        first_clk;
  logic        second_clk;

  assign advance = !second_valid;
  assign push    = advance && out_valid;

  // Next states are built from registers alone, and rgb_ready only picks one.
  // The keep attribute stops synthesis from folding the pick into the logic
  // in front of it. In each pair one outcome implies the other, so the pick
  // is a single AND-OR gate.
  (* keep *) logic load_held;
  (* keep *) logic load_taken;
  (* keep *) logic valid_held;
  (* keep *) logic second_held;
  (* keep *) logic done_taken;

  assign load_held    = push && !first_valid;
  assign load_taken   = second_valid || push;
  assign valid_held   = first_valid || push;
  assign second_held  = second_valid || (push && first_valid);
  assign done_taken   = first_valid && first_last;
  assign first_enable = load_held || (rgb_ready && load_taken);

  rana_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_enable),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  rana_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= second_valid ? second_data : out_data;
  end

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_last <= 1'b0;
    end else begin
      first_last <= second_valid ? second_last : out_last;
    end
  end

  always_ff @(posedge second_clk) begin
    second_data <= out_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid    <= 1'b0;
      second_valid   <= 1'b0;
      second_last    <= 1'b0;
      rgb_frame_done <= 1'b0;
    end else begin
      first_valid    <= load_taken || (!rgb_ready && valid_held);
      second_valid   <= !rgb_ready && second_held;
      rgb_frame_done <= rgb_ready && done_taken;
      if (push) begin
        second_last <= out_last;
      end
    end
  end

  assign rgb_valid = first_valid;
  assign rgb_data  = first_data;

endmodule

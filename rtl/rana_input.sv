// Current tile input with frame control, word packing and current decimator.
module rana_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cur_valid,
  output logic         cur_ready,
  input  logic [23:0]  cur_data,

  input  logic         shadow_new,
  output logic         apply,
  input  logic         set_enable,
  input  logic [6:0]   set_width,
  input  logic [6:0]   set_height,

  output logic         phase,
  output logic         frame_start,
  output logic         frame_active,
  output logic         engine_idle,
  output logic         frame_done,

  input  logic [13:0]  ref_slabs_done,
  input  logic [6:0]   ref_beat,

  output logic         cur_wr_en,
  output logic [7:0]   cur_wr_addr,
  output logic [47:0]  cur_wr_data,

  output logic [511:0] luma_buf0,
  output logic [511:0] luma_buf1,
  output logic         tile_in_done,
  input  logic         luma_release,

  input  logic         blend_tile_done,
  input  logic         wb_tile_done,
  input  logic         rgb_frame_done
);

  logic [6:0] width_last;
  logic [6:0] height_last;

  assign width_last  = set_width - 7'd1;
  assign height_last = set_height - 7'd1;

  // PHASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // FRAME CONTROL
  logic check_enable;  // applied set is visible on set_*
  logic draining;
  logic drained;
  logic frame_last;    // last beat of the frame counted this cycle

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_idle  <= 1'b1;
      apply        <= 1'b0;
      check_enable <= 1'b0;
      frame_start  <= 1'b0;
      frame_active <= 1'b0;
      draining     <= 1'b0;
      frame_done   <= 1'b0;
    end else begin
      apply        <= (engine_idle & shadow_new) | (draining & drained);
      check_enable <= apply;
      frame_start  <= check_enable & set_enable;
      frame_done   <= draining & drained;

      if (engine_idle & shadow_new) begin
        engine_idle <= 1'b0;
      end else if (check_enable & ~set_enable) begin
        engine_idle <= 1'b1;
      end

      if (frame_start) begin
        frame_active <= 1'b1;
      end else if (frame_last) begin
        frame_active <= 1'b0;
      end

      if (frame_last) begin
        draining <= 1'b1;
      end else if (drained) begin
        draining <= 1'b0;
      end
    end
  end

  // DRAIN COUNT
  logic [6:0] done_col;
  logic [6:0] done_row;
  logic       tiles_out;
  logic       rgb_out;

  assign drained = tiles_out & rgb_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_col  <= '0;
      done_row  <= '0;
      tiles_out <= 1'b0;
      rgb_out   <= 1'b0;
    end else if (frame_start) begin
      done_col  <= '0;
      done_row  <= '0;
      tiles_out <= 1'b0;
      rgb_out   <= 1'b0;
    end else begin
      if (wb_tile_done) begin
        if (done_col == width_last) begin
          done_col <= '0;
          done_row <= done_row + 7'd1;
          if (done_row == height_last) begin
            tiles_out <= 1'b1;
          end
        end else begin
          done_col <= done_col + 7'd1;
        end
      end

      if (rgb_frame_done) begin
        rgb_out <= 1'b1;
      end
    end
  end

  // INPUT REGISTER
  // A beat is registered at the port and counted one cycle later, so the
  // ready decision below works on the counts after that step.
  logic        accept;
  logic        taken;
  logic [23:0] taken_data;

  assign accept = cur_valid & cur_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= accept;
    end
  end

  always_ff @(posedge clk) begin
    taken_data <= cur_data;
  end

  // TILE POSITION
  logic [6:0]  beat;        // next beat to count
  logic [6:0]  tile_col;
  logic [6:0]  tile_row;
  logic [1:0]  tile_slot;   // global tile number mod 4
  logic [13:0] pace_slab;   // slab (r, t+1) that paces this tile
  logic [2:0]  slots_used;
  logic [1:0]  lumas_used;
  logic [3:0]  row_gap;
  logic        tile_end;
  logic        row_end;

  assign tile_end   = beat == 7'd127;
  assign row_end    = tile_end & (tile_col == width_last);
  assign frame_last = taken & row_end & (tile_row == height_last);

  logic [6:0]  beat_next;
  logic [6:0]  tile_col_next;
  logic [6:0]  tile_row_next;
  logic [1:0]  tile_slot_next;
  logic [13:0] pace_slab_next;
  logic [2:0]  slots_used_next;
  logic [1:0]  lumas_used_next;
  logic [3:0]  row_gap_next;
  logic        frame_open;   // still open after this cycle's step

  always_comb begin
    beat_next      = beat;
    tile_col_next  = tile_col;
    tile_row_next  = tile_row;
    tile_slot_next = tile_slot;
    pace_slab_next = pace_slab;
    if (frame_start) begin
      beat_next      = '0;
      tile_col_next  = '0;
      tile_row_next  = '0;
      tile_slot_next = '0;
      pace_slab_next = 14'd1;
    end else if (taken) begin
      beat_next = beat + 7'd1;
      if (tile_end) begin
        tile_slot_next = tile_slot + 2'd1;
        if (row_end) begin
          tile_col_next  = '0;
          tile_row_next  = tile_row + 7'd1;
          pace_slab_next = pace_slab + 14'd2;
        end else begin
          tile_col_next  = tile_col + 7'd1;
          pace_slab_next = pace_slab + 14'd1;
        end
      end
    end
  end

  // A u_cur slot is taken at beat 0 and the luma buffer at beat 8, where the
  // first luma byte shifts in, which gives the search of tile t-2 eight more
  // cycles to let go of it.
  always_comb begin
    if (frame_start) begin
      slots_used_next = '0;
      lumas_used_next = '0;
    end else begin
      slots_used_next = slots_used + 3'(taken & (beat == 7'd0)) - 3'(blend_tile_done);
      lumas_used_next = lumas_used + 2'(taken & (beat == 7'd8)) - 2'(luma_release);
    end

    if (taken & row_end) begin
      row_gap_next = 4'd15;
    end else if (row_gap != 4'd0) begin
      row_gap_next = row_gap - 4'd1;
    end else begin
      row_gap_next = row_gap;
    end

    // The reference counts clear at frame start, so the stream opens a
    // cycle later when they are valid.
    frame_open = frame_active & ~frame_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat       <= '0;
      tile_col   <= '0;
      tile_row   <= '0;
      tile_slot  <= '0;
      pace_slab  <= 14'd1;
      slots_used <= '0;
      lumas_used <= '0;
      row_gap    <= '0;
    end else begin
      beat       <= beat_next;
      tile_col   <= tile_col_next;
      tile_row   <= tile_row_next;
      tile_slot  <= tile_slot_next;
      pace_slab  <= pace_slab_next;
      slots_used <= slots_used_next;
      lumas_used <= lumas_used_next;
      row_gap    <= row_gap_next;
    end
  end

  // READY
  // Two candidates are judged on the counts after this cycle's step, the
  // beat waiting now and the one after it. A high ready is taken as a beat
  // accepted now, which is safe because a beat once allowed stays allowed
  // until it is accepted, so cur_valid never reaches this logic.
  logic signed [14:0] slab_lead;
  logic signed [7:0]  beat_lead;
  logic               tile_end_next;
  logic               row_end_next;
  logic               pace_here;
  logic               pace_after;
  logic               pace_next_tile;
  logic               ready_here;
  logic               ready_after;

  assign slab_lead     = $signed({1'b0, ref_slabs_done}) - $signed({1'b0, pace_slab_next});
  assign beat_lead     = $signed({1'b0, ref_beat}) - $signed({1'b0, beat_next});
  assign tile_end_next = beat_next == 7'd127;
  assign row_end_next  = tile_end_next & (tile_col_next == width_last);

  assign pace_here      = (slab_lead > 0) | ((slab_lead == 0) & (beat_lead > 0));
  assign pace_after     = (slab_lead > 0) | ((slab_lead == 0) & (beat_lead > 1));
  assign pace_next_tile = (slab_lead > 1) | ((slab_lead == 1) & (ref_beat != 7'd0));

  assign ready_here = frame_open
                    & pace_here
                    & ((beat_next != 7'd0) | (slots_used_next != 3'd4))
                    & ((beat_next != 7'd8) | (lumas_used_next != 2'd2))
                    & (row_gap_next <= 4'd1);

  assign ready_after = frame_open
                     & (tile_end_next ? (~row_end_next & pace_next_tile & (slots_used_next != 3'd4))
                                      : (pace_after & ((beat_next != 7'd7) | (lumas_used_next != 2'd2))));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_ready <= 1'b0;
    end else if (cur_ready) begin
      cur_ready <= ready_after;
    end else begin
      cur_ready <= ready_here;
    end
  end

  // WORD PACKING
  logic [23:0] beat_low;
  logic [47:0] word_data;
  logic [7:0]  word_addr;
  logic        word_valid;
  logic        word_last;

  always_ff @(posedge clk) begin
    if (taken & ~beat[0]) begin
      beat_low <= taken_data;
    end
    if (taken & beat[0]) begin
      word_data <= {taken_data, beat_low};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_addr  <= '0;
      word_last  <= 1'b0;
    end else begin
      word_valid <= (taken & beat[0]) | (word_valid & phase);
      if (taken & beat[0]) begin
        word_addr <= {tile_slot, beat[6:1]};
        word_last <= tile_end;
      end
    end
  end

  assign cur_wr_en   = word_valid & ~phase;
  assign cur_wr_addr = word_addr;
  assign cur_wr_data = word_data;

  always_comb begin
    assert (!(rst_n & taken & beat[0] & word_valid & phase)) else $error("u_cur word overrun");
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_in_done <= 1'b0;
    end else begin
      tile_in_done <= cur_wr_en & word_last;
    end
  end

  // CURRENT DECIMATOR
  logic              decim_valid;
  logic              decim_high;    // odd beat, held in the word register
  logic              decim_odd_row;
  logic              decim_buffer;
  logic [23:0]       decim_pixels;
  logic [12:0]       pair;
  logic [13:0]       quad;
  logic [7:0][12:0]  pair_sums;
  logic              decim_clk;
  logic              luma0_clk;
  logic              luma1_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decim_valid   <= 1'b0;
      decim_high    <= 1'b0;
      decim_odd_row <= 1'b0;
      decim_buffer  <= 1'b0;
    end else begin
      decim_valid <= taken;
      if (taken) begin
        decim_high    <= beat[0];
        decim_odd_row <= beat[3];
        decim_buffer  <= tile_slot[0];
      end
    end
  end

  assign decim_pixels = decim_high ? word_data[47:24] : beat_low;
  assign pair         = {1'b0, decim_pixels[11:0]} + {1'b0, decim_pixels[23:12]};
  assign quad         = {1'b0, pair_sums[0]} + {1'b0, pair};

  rana_clock_gate u_decim_gate (
    .clk         (clk),
    .enable      (decim_valid),
    .test_enable (scan_en),
    .gated_clk   (decim_clk)
  );

  // Even rows push their pair sums, odd rows pop them in the same order.
  always_ff @(posedge decim_clk) begin
    pair_sums <= {pair, pair_sums[7:1]};
  end

  // LUMA BUFFERS
  // Bytes arrive in raster order, so each buffer is a shift register and
  // byte (u, v) lands at bit 64v + 8u after the 64th shift.
  rana_clock_gate u_luma0_gate (
    .clk         (clk),
    .enable      (decim_valid & decim_odd_row & ~decim_buffer),
    .test_enable (scan_en),
    .gated_clk   (luma0_clk)
  );

  rana_clock_gate u_luma1_gate (
    .clk         (clk),
    .enable      (decim_valid & decim_odd_row & decim_buffer),
    .test_enable (scan_en),
    .gated_clk   (luma1_clk)
  );

  always_ff @(posedge luma0_clk) begin
    luma_buf0 <= {quad[13:6], luma_buf0[511:8]};
  end

  always_ff @(posedge luma1_clk) begin
    luma_buf1 <= {quad[13:6], luma_buf1[511:8]};
  end

endmodule

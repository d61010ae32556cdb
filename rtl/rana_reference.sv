// Reference slab input with ring release, bank writes and reference decimator.
module rana_reference (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ref_valid,
  output logic        ref_ready,
  input  logic [47:0] ref_data,

  input  logic [6:0]  set_width,
  input  logic [6:0]  set_height,
  input  logic        phase,
  input  logic        frame_start,
  input  logic        frame_active,

  input  logic [13:0] blend_tiles_done,
  input  logic [4:0]  blend_rows_done,

  output logic        ref0_wr_en,
  output logic [7:0]  ref0_wr_addr,
  output logic [47:0] ref0_wr_data,
  output logic        ref1_wr_en,
  output logic [7:0]  ref1_wr_addr,
  output logic [47:0] ref1_wr_data,

  output logic        luma_wr_en,
  output logic [5:0]  luma_wr_addr,
  output logic [63:0] luma_wr_data,
  input  logic        luma_rd_en,

  output logic [13:0] ref_slabs_done,
  output logic [6:0]  ref_beat,
  output logic [13:0] luma_slabs_done
);

  localparam int QUEUE_DEPTH = 4;

  logic [6:0] width_last;
  logic [6:0] height_last;

  assign width_last  = set_width - 7'd1;
  assign height_last = set_height - 7'd1;

  // INPUT REGISTER
  // A beat is registered at the port and counted one cycle later, so the
  // ready decision below works on the counts after that step.
  logic        accept;
  logic        taken;
  logic [47:0] taken_data;

  assign accept = ref_valid & ref_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= accept;
    end
  end

  always_ff @(posedge clk) begin
    taken_data <= ref_data;
  end

  // SLAB POSITION
  logic [6:0] slab_col;
  logic [6:0] slab_row;
  logic       slabs_in;
  logic       slab_end;
  logic       row_end;
  logic       frame_end;

  assign slab_end  = ref_beat == 7'd127;
  assign row_end   = slab_end & (slab_col == set_width);
  assign frame_end = row_end & (slab_row == height_last);

  logic [6:0]  beat_next;
  logic [13:0] slabs_done_next;
  logic [6:0]  slab_col_next;
  logic [6:0]  slab_row_next;
  logic        slabs_in_next;

  always_comb begin
    beat_next       = ref_beat;
    slabs_done_next = ref_slabs_done;
    slab_col_next   = slab_col;
    slab_row_next   = slab_row;
    slabs_in_next   = slabs_in;
    if (frame_start) begin
      beat_next       = '0;
      slabs_done_next = '0;
      slab_col_next   = '0;
      slab_row_next   = '0;
      slabs_in_next   = 1'b0;
    end else if (taken) begin
      beat_next = ref_beat + 7'd1;
      if (slab_end) begin
        slabs_done_next = ref_slabs_done + 14'd1;
        if (row_end) begin
          slab_col_next = '0;
          slab_row_next = slab_row + 7'd1;
        end else begin
          slab_col_next = slab_col + 7'd1;
        end
      end
      if (frame_end) begin
        slabs_in_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_beat       <= '0;
      ref_slabs_done <= '0;
      slab_col       <= '0;
      slab_row       <= '0;
      slabs_in       <= 1'b0;
    end else begin
      ref_beat       <= beat_next;
      ref_slabs_done <= slabs_done_next;
      slab_col       <= slab_col_next;
      slab_row       <= slab_row_next;
      slabs_in       <= slabs_in_next;
    end
  end

  // RING RELEASE
  // The tracker follows slab g-4, the previous owner of the slot, and holds
  // the global number of its last user tile.
  logic        prior_valid;
  logic [6:0]  prior_col;
  logic [13:0] prior_user;
  logic        user_step;
  logic        prior_valid_next;
  logic [6:0]  prior_col_next;
  logic [13:0] prior_user_next;
  logic        user_step_next;

  assign user_step = prior_valid & (prior_col != width_last);

  always_comb begin
    prior_valid_next = prior_valid;
    prior_col_next   = prior_col;
    prior_user_next  = prior_user;
    if (frame_start) begin
      prior_valid_next = 1'b0;
      prior_col_next   = '0;
      prior_user_next  = '0;
    end else if (taken & slab_end) begin
      if (ref_slabs_done == 14'd3) begin
        prior_valid_next = 1'b1;
      end
      if (prior_valid) begin
        prior_col_next  = (prior_col == set_width) ? 7'd0 : prior_col + 7'd1;
        prior_user_next = prior_user + 14'(user_step);
      end
    end
  end

  assign user_step_next = prior_valid_next & (prior_col_next != width_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prior_valid <= 1'b0;
      prior_col   <= '0;
      prior_user  <= '0;
    end else begin
      prior_valid <= prior_valid_next;
      prior_col   <= prior_col_next;
      prior_user  <= prior_user_next;
    end
  end

  // Both candidates are judged on the counts after this cycle's step.
  logic signed [14:0] user_lead;
  logic [6:0]         beat_after;
  logic [3:0]         row_here;
  logic [3:0]         row_after;
  logic               slab_end_next;
  logic               frame_end_next;
  logic               free_here;
  logic               free_after;
  logic               free_next_slab;

  assign user_lead      = $signed({1'b0, blend_tiles_done}) - $signed({1'b0, prior_user_next});
  assign beat_after     = beat_next + 7'd1;
  assign row_here       = beat_next[6] ? 4'd15 : beat_next[5:2];
  assign row_after      = beat_after[6] ? 4'd15 : beat_after[5:2];
  assign slab_end_next  = beat_next == 7'd127;
  assign frame_end_next = slab_end_next & (slab_col_next == set_width) & (slab_row_next == height_last);

  assign free_here  = ~prior_valid_next | (user_lead > 0) | ((user_lead == 0) & (blend_rows_done > {1'b0, row_here}));
  assign free_after = ~prior_valid_next | (user_lead > 0) | ((user_lead == 0) & (blend_rows_done > {1'b0, row_after}));

  // Row 0 of the next slab, against the tracker after its step.
  assign free_next_slab = ~(prior_valid_next | (slabs_done_next == 14'd3))
                        | (user_step_next ? (user_lead > 1) : (user_lead > 0))
                        | ((user_step_next ? (user_lead == 1) : (user_lead == 0)) & (blend_rows_done != 5'd0));

  // READY
  // A high ready is taken as a beat accepted now. That is safe because a
  // beat once allowed stays allowed until it is accepted, so ref_valid never
  // reaches this logic.
  logic [2:0] queue_count;
  logic       queue_room;
  logic       ready_here;
  logic       ready_after;

  // Only the beat that ends a luma row needs a free queue entry.
  assign queue_room = queue_count != 3'(QUEUE_DEPTH);

  assign ready_here = frame_active
                    & ~slabs_in_next
                    & free_here
                    & ((beat_next[2:0] != 3'd7) | queue_room);

  assign ready_after = frame_active
                     & ~slabs_in_next
                     & ~frame_end_next
                     & (slab_end_next ? free_next_slab
                                      : (free_after & ((beat_next[2:0] != 3'd6) | queue_room)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_ready <= 1'b0;
    end else if (ref_ready) begin
      ref_ready <= ready_after;
    end else begin
      ref_ready <= ready_here;
    end
  end

  // BANK WRITES
  logic [7:0] word_addr;
  logic       bank0_valid;
  logic       bank1_valid;

  assign word_addr = {ref_slabs_done[1:0], ref_beat[6:2], ref_beat[1]};

  always_ff @(posedge clk) begin
    if (taken & ~ref_beat[0]) begin
      ref0_wr_data <= taken_data;
    end
    if (taken & ref_beat[0]) begin
      ref1_wr_data <= taken_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_valid  <= 1'b0;
      bank1_valid  <= 1'b0;
      ref0_wr_addr <= '0;
      ref1_wr_addr <= '0;
    end else begin
      bank0_valid <= (taken & ~ref_beat[0]) | (bank0_valid & phase);
      bank1_valid <= (taken & ref_beat[0]) | (bank1_valid & phase);
      if (taken & ~ref_beat[0]) begin
        ref0_wr_addr <= word_addr;
      end
      if (taken & ref_beat[0]) begin
        ref1_wr_addr <= word_addr;
      end
    end
  end

  assign ref0_wr_en = bank0_valid & ~phase;
  assign ref1_wr_en = bank1_valid & ~phase;

  always_comb begin
    assert (!(rst_n & taken & ~ref_beat[0] & bank0_valid & phase)) else $error("u_ref0 word overrun");
    assert (!(rst_n & taken & ref_beat[0] & bank1_valid & phase)) else $error("u_ref1 word overrun");
  end

  // REFERENCE DECIMATOR
  logic             decim_valid;
  logic [6:0]       decim_beat;
  logic [1:0]       decim_slot;
  logic [47:0]      decim_pixels;
  logic [12:0]      pair_low;
  logic [12:0]      pair_high;
  logic [13:0]      quad_low;
  logic [13:0]      quad_high;
  logic [25:0]      partial_in;
  logic [3:0][25:0] partials;
  logic             decim_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decim_valid <= 1'b0;
      decim_beat  <= '0;
      decim_slot  <= '0;
    end else begin
      decim_valid <= taken;
      if (taken) begin
        decim_beat <= ref_beat;
        decim_slot <= ref_slabs_done[1:0];
      end
    end
  end

  assign decim_pixels = decim_beat[0] ? ref1_wr_data : ref0_wr_data;
  assign pair_low     = {1'b0, decim_pixels[11:0]} + {1'b0, decim_pixels[23:12]};
  assign pair_high    = {1'b0, decim_pixels[35:24]} + {1'b0, decim_pixels[47:36]};
  assign quad_low     = {1'b0, partials[0][12:0]} + {1'b0, pair_low};
  assign quad_high    = {1'b0, partials[0][25:13]} + {1'b0, pair_high};

  // Even window rows push two pair sums a beat. Odd rows pop them and push
  // the two finished luma bytes in their place, so the first three byte
  // pairs of a luma row are in entries 1 to 3 when its last beat arrives.
  assign partial_in[25:16] = pair_high[12:3];
  assign partial_in[15:0]  = decim_beat[2] ? {quad_high[13:6], quad_low[13:6]} : {pair_high[2:0], pair_low};

  rana_clock_gate u_decim_gate (
    .clk         (clk),
    .enable      (decim_valid),
    .test_enable (scan_en),
    .gated_clk   (decim_clk)
  );

  always_ff @(posedge decim_clk) begin
    partials <= {partial_in, partials[3:1]};
  end

  // LUMA QUEUE
  logic        push;
  logic        pop;
  logic [69:0] push_word;
  logic [69:0] head_word;
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [69:0] queue_words [QUEUE_DEPTH];

  assign push      = decim_valid & (decim_beat[2:0] == 3'd7);
  assign push_word = {decim_slot, decim_beat[6:3], quad_high[13:6], quad_low[13:6], partials[3][15:0], partials[2][15:0], partials[1][15:0]};

  // The search reads u_luma first, so a write waits for a free cycle.
  assign pop = (queue_count != 3'd0) & ~luma_rd_en;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [69:0] entry_word;

    rana_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_ptr == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= push_word;
    end

    assign queue_words[entry] = entry_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      queue_count <= '0;
    end else begin
      write_ptr   <= write_ptr + 2'(push);
      read_ptr    <= read_ptr + 2'(pop);
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  always_comb begin
    assert (!(rst_n & push & (queue_count == 3'(QUEUE_DEPTH)))) else $error("luma queue overrun");
  end

  assign head_word    = queue_words[read_ptr];
  assign luma_wr_en   = pop;
  assign luma_wr_addr = head_word[69:64];
  assign luma_wr_data = head_word[63:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_slabs_done <= '0;
    end else if (frame_start) begin
      luma_slabs_done <= '0;
    end else if (pop & (head_word[67:64] == 4'd15)) begin
      luma_slabs_done <= luma_slabs_done + 14'd1;
    end
  end

endmodule

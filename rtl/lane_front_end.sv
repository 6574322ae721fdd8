// Lane front end

module lane_front_end
  import woldgate_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [63:0] lane_data,
  input  logic        lane_valid,
  input  logic [3:0]  lane_status,
  input  logic [11:0] count_lane,
  input  logic [2:0]  lock_threshold,
  input  logic [2:0]  loss_threshold,
  input  logic [15:0] bit_time,
  input  logic        flushing,
  output logic        write_enable,
  output lane_word_t  write_word
);

  typedef enum logic [1:0] {
    HUNT,
    CHECK,
    LOCK
  } sync_state_t;

  // capture stage
  logic [63:0] raw_data;
  logic        raw_valid;
  logic [3:0]  raw_status;
  logic [11:0] raw_count;

  // window stage
  logic [63:0]  previous_data;
  logic [63:0]  current_data;
  logic [11:0]  previous_count;
  logic [11:0]  current_count;
  logic [3:0]   previous_status;
  logic [3:0]   current_status;
  logic         window_primed;
  logic         window_valid;
  logic [3:0]   edge_status;
  logic [63:0]  sync_match;
  logic [126:0] search_window;
  logic [63:0]  search_match;

  // frame stage
  sync_state_t  sync_state;
  sync_state_t  state_next;
  logic [5:0]   shift;
  logic [5:0]   shift_next;
  logic [5:0]   earliest_match;
  logic [7:0]   word_index;
  logic [7:0]   index_next;
  logic [2:0]   good_count;
  logic [2:0]   good_next;
  logic [2:0]   miss_count;
  logic [2:0]   miss_next;
  logic [2:0]   lock_needed;
  logic [2:0]   loss_needed;
  logic         forwarding;
  logic         forwarding_next;
  logic         frame_open;
  logic         open_next;
  logic         emit_body;
  logic         emit_cut;
  logic         found;
  logic [5:0]   found_shift;
  logic [126:0] aligned_window;
  logic [63:0]  aligned_word;
  logic         codeword_start;
  logic [2:0]   codeword_index;
  logic [2:0]   codeword_byte;
  logic [6:0]   start_position;
  logic [6:0]   bits_to_edge;
  logic [22:0]  time_to_edge;

  // entry stage
  logic         entry_write;
  logic [63:0]  entry_data;
  logic [11:0]  entry_count;
  logic [10:0]  entry_correction;
  logic         entry_cw_start;
  logic [2:0]   entry_cw_index;
  logic         entry_frame_first;
  logic [3:0]   entry_status;
  logic         entry_cut;

  // capture the PHY word
  always_ff @(posedge clk) begin
    raw_data <= lane_data;
    raw_count <= count_lane;
    if (rst) begin
      raw_valid <= 1'b0;
      raw_status <= '0;
    end else begin
      raw_valid <= lane_valid;
      raw_status <= lane_status;
    end
  end

  // look for the sync word at every offset that ends in the new word
  assign search_window = {current_data[62:0], raw_data};

  always_comb begin
    for (int offset = 0; offset < 64; offset++) begin
      search_match[offset] = search_window[126 - offset -: 64] == SYNC_WORD;
    end
  end

  // shift the window
  always_ff @(posedge clk) begin
    if (raw_valid) begin
      previous_data <= current_data;
      current_data <= raw_data;
      previous_count <= current_count;
      current_count <= raw_count;
      previous_status <= current_status;
      current_status <= raw_status;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_primed <= 1'b0;
      window_valid <= 1'b0;
      edge_status <= '0;
      sync_match <= '0;
    end else begin
      window_valid <= raw_valid;
      edge_status <= raw_status;
      if (raw_valid) begin
        window_primed <= 1'b1;
      end
      if (raw_valid && window_primed) begin
        sync_match <= search_match;
      end else if (raw_valid) begin
        sync_match <= {search_match[63], 63'd0};
      end else begin
        sync_match <= '0;
      end
    end
  end

  // pick the earliest match
  always_comb begin
    earliest_match = '0;
    for (int offset = 63; offset >= 0; offset--) begin
      if (sync_match[offset]) begin
        earliest_match = 6'(offset);
      end
    end
  end

  assign lock_needed = (lock_threshold == 3'd0) ? 3'd1 : lock_threshold;
  assign loss_needed = (loss_threshold == 3'd0) ? 3'd1 : loss_threshold;

  // track the frame
  always_comb begin
    state_next = sync_state;
    shift_next = shift;
    index_next = word_index;
    good_next = good_count;
    miss_next = miss_count;
    forwarding_next = forwarding;
    open_next = frame_open;
    emit_body = 1'b0;
    emit_cut = 1'b0;
    found = 1'b0;
    found_shift = 6'd63;

    if (!edge_status[0]) begin
      state_next = HUNT;
      forwarding_next = 1'b0;
      open_next = 1'b0;
      emit_cut = frame_open;
    end else if (window_valid) begin
      if (sync_state == HUNT) begin
        found = |sync_match;
        found_shift = earliest_match;
      end else begin
        index_next = word_index + 8'd1;
        if (index_next == 8'd0) begin
          if (sync_state == CHECK) begin
            if (sync_match[shift]) begin
              good_next = good_count + 3'd1;
              if (good_next >= lock_needed) begin
                state_next = LOCK;
                forwarding_next = 1'b1;
              end
            end else begin
              // A sync word that fills the new word is offset 0 of the next window, so it is taken now.
              state_next = HUNT;
              found = sync_match[63];
            end
          end else if (sync_match[shift]) begin
            miss_next = '0;
            forwarding_next = 1'b1;
          end else if (miss_count + 3'd1 >= loss_needed) begin
            state_next = HUNT;
            forwarding_next = 1'b0;
            found = sync_match[63];
          end else begin
            miss_next = miss_count + 3'd1;
            forwarding_next = 1'b1;
          end
        end else begin
          emit_body = forwarding;
          open_next = forwarding && index_next != 8'd255;
        end
      end
    end

    // start a frame at the sync word found
    if (found) begin
      shift_next = found_shift;
      index_next = '0;
      good_next = 3'd1;
      miss_next = '0;
      if (lock_needed == 3'd1) begin
        state_next = LOCK;
        forwarding_next = 1'b1;
      end else begin
        state_next = CHECK;
      end
    end

    // stop forwarding until the next frame while the buffer flushes
    if (flushing) begin
      forwarding_next = 1'b0;
      open_next = 1'b0;
      emit_body = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_state <= HUNT;
      shift <= '0;
      word_index <= '0;
      good_count <= '0;
      miss_count <= '0;
      forwarding <= 1'b0;
      frame_open <= 1'b0;
    end else begin
      sync_state <= state_next;
      shift <= shift_next;
      word_index <= index_next;
      good_count <= good_next;
      miss_count <= miss_next;
      forwarding <= forwarding_next;
      frame_open <= open_next;
    end
  end

  // align the body word
  assign aligned_window = {previous_data[62:0], current_data};
  assign aligned_word = aligned_window[126 - shift -: 64];

  // find the codeword that starts in this word
  always_comb begin
    codeword_start = 1'b0;
    codeword_index = '0;
    for (int k = 0; k < CODEWORDS_PER_FRAME; k++) begin
      if (index_next == 8'(1 + (CODEWORD_BYTES * k) / 8)) begin
        codeword_start = 1'b1;
        codeword_index = 3'(k);
      end
    end
  end

  // locate its first bit in the raw words
  assign codeword_byte = 3'd0 - codeword_index;
  assign start_position = {1'b0, shift} + 7'd1 + {1'b0, codeword_byte, 3'b000};
  assign bits_to_edge = 7'd64 - {1'b0, start_position[5:0]};
  assign time_to_edge = bits_to_edge * bit_time;

  // register the entry
  always_ff @(posedge clk) begin
    entry_data <= aligned_word;
    entry_cut <= emit_cut;
    entry_frame_first <= emit_body && index_next == 8'd1;
    entry_cw_start <= emit_body && codeword_start;
    entry_cw_index <= codeword_index;
    entry_correction <= time_to_edge[22:12];
    if (start_position[6]) begin
      entry_count <= current_count;
    end else begin
      entry_count <= previous_count;
    end
    if (emit_cut) begin
      entry_status <= edge_status;
    end else if (codeword_start && !start_position[6]) begin
      entry_status <= previous_status;
    end else begin
      entry_status <= current_status;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_write <= 1'b0;
    end else begin
      entry_write <= emit_body || emit_cut;
    end
  end

  // stamp the codeword start
  assign write_enable = entry_write;
  assign write_word.data = entry_data;
  assign write_word.stamp = {entry_count, 4'b0000} - {5'b00000, entry_correction};
  assign write_word.cw_start = entry_cw_start;
  assign write_word.cw_index = entry_cw_index;
  assign write_word.frame_first = entry_frame_first;
  assign write_word.status = entry_status;
  assign write_word.cut = entry_cut;

endmodule

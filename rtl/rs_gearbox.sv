// RS decoder input gearbox

module rs_gearbox #(
  parameter int SYMBOLS_PER_CYCLE = 4,
  parameter int MIN_SPACING = 96
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [31:0]            count,
  input  logic                   in_valid,
  input  woldgate_pkg::lane_word_t in_word,
  output logic                   in_ready,
  input  logic                   link_down,
  output logic                   complete,
  output logic                   break_event,
  output logic                   beat_valid,
  output logic [SYMBOLS_PER_CYCLE-1:0][7:0] beat_data,
  output logic                   beat_first,
  output logic                   beat_last,
  output logic                   write_enable,
  output logic [5:0]             write_address,
  output logic [63:0]            write_data,
  output logic                   done_slot,
  output logic [2:0]             done_index,
  output logic [3:0]             done_status,
  output logic [35:0]            done_stamp
);

  localparam int S = SYMBOLS_PER_CYCLE;
  localparam int PAD = (S - (255 % S)) % S;
  localparam int WORD_BYTES = 8 + PAD;
  localparam int BEATS = (255 + PAD) / S;

  // input word and residue
  logic              codeword_open;
  logic [7:0]        remaining;
  logic [7:0]        residue [S];
  logic [2:0]        residue_count;
  logic [7:0]        word_bytes [WORD_BYTES];
  logic [3:0]        word_start;
  logic [3:0]        word_end;
  logic [4:0]        total;
  logic              emit;
  logic [7:0]        next_beat [S];
  logic [7:0]        leftover [S];
  logic [4:0]        leftover_count;
  logic [7:0]        spacing;
  logic              ready;
  logic              ready_next;
  logic [2:0]        expected_index;
  logic              remaining_short;
  logic              remaining_final;

  // word classification
  logic              accept;
  logic [2:0]        start_offset;
  logic              continuing;
  logic              fresh;
  logic              plain;
  logic              drop_on_accept;
  logic              completes;
  logic              link_drop;
  logic              drop;
  logic [7:0]        new_bytes [WORD_BYTES];
  logic [3:0]        new_start;
  logic [3:0]        new_end;
  logic [3:0]        insert_position;

  // codeword metadata
  logic [2:0]        pending_index;
  logic [3:0]        pending_status;
  logic [15:0]       pending_stamp;
  logic [31:0]       pending_count;
  logic [2:0]        codeword_index;
  logic [3:0]        codeword_status;
  logic [15:0]       codeword_stamp;
  logic [31:0]       codeword_count;
  logic [11:0]       stamp_difference;
  logic [35:0]       extended_stamp;

  // beat stream
  logic [7:0]        beat_index;
  logic [7:0]        beat_position;
  logic              slot;
  logic [7:0]        beat_start;
  logic              beat_slot;

  // word assembly
  logic [7:0]        assembly [8];
  logic [7:0]        merged [16];
  logic              word_full;

  // count buffered bytes
  always_comb begin
    total = 5'(residue_count) + 5'(word_end) - 5'(word_start);
    emit = total >= 5'(S);
  end

  // select the next beat and what stays behind
  always_comb begin
    for (int j = 0; j < S; j++) begin
      next_beat[j] = '0;
      if (j < int'(residue_count)) begin
        next_beat[j] = residue[j];
      end else begin
        for (int m = 0; m < WORD_BYTES; m++) begin
          if (int'(word_start) + j - int'(residue_count) == m) begin
            next_beat[j] = word_bytes[m];
          end
        end
      end
    end

    for (int j = 0; j < S; j++) begin
      leftover[j] = next_beat[j];
      if (emit) begin
        leftover[j] = '0;
        for (int m = 0; m < WORD_BYTES; m++) begin
          if (int'(word_start) + S - int'(residue_count) + j == m) begin
            leftover[j] = word_bytes[m];
          end
        end
      end
    end

    leftover_count = emit ? total - 5'(S) : total;
  end

  // Accept only what the beat stream and the later stages can take. Ready is registered and
  // drops for a cycle after every accepted word, so the compares below may lag by one cycle.
  always_comb begin
    ready_next = !accept && (link_drop || (emit ? total - 5'(S) : total) < 5'(2 * S));
    if (codeword_open && !link_drop && remaining <= 8'd8 && spacing < 8'(MIN_SPACING - 1)) begin
      ready_next = 1'b0;
    end
  end

  assign in_ready = ready && !link_down;
  assign accept = in_valid && in_ready;

  // precompute compares on the codeword state
  always_ff @(posedge clk) begin
    expected_index <= 3'd0 - remaining[2:0];
    remaining_short <= remaining < 8'd8;
    remaining_final <= remaining <= 8'd8;
  end

  // classify the offered word
  always_comb begin
    start_offset = 3'd0 - in_word.cw_index;
    continuing = codeword_open && in_word.cw_start && remaining_short && in_word.cw_index == expected_index;
    fresh = in_word.cw_start && !continuing && !in_word.cut;
    plain = !in_word.cut && !in_word.cw_start && codeword_open;
    drop_on_accept = in_word.cut || (fresh && codeword_open);
    completes = continuing || (plain && remaining_final);
    link_drop = link_down && codeword_open && total < 5'(2 * S);
    drop = (accept && drop_on_accept) || link_drop;
  end

  // place pad zeros in front of a new codeword
  always_comb begin
    insert_position = in_word.cw_start ? {1'b0, start_offset} : 4'd8;
    for (int m = 0; m < WORD_BYTES; m++) begin
      if (m < int'(insert_position)) begin
        new_bytes[m] = in_word.data[63 - 8 * m -: 8];
      end else if (m < int'(insert_position) + PAD) begin
        new_bytes[m] = '0;
      end else begin
        new_bytes[m] = in_word.data[63 - 8 * (m - PAD) -: 8];
      end
    end

    new_start = 4'd0;
    new_end = 4'd0;
    if (in_word.cut) begin
      new_end = 4'd0;
    end else if (continuing) begin
      new_end = 4'(WORD_BYTES);
    end else if (fresh) begin
      new_start = {1'b0, start_offset};
      new_end = 4'(WORD_BYTES);
    end else if (plain) begin
      new_end = remaining_short ? remaining[3:0] : 4'd8;
    end
  end

  // track the open codeword
  always_ff @(posedge clk) begin
    if (rst) begin
      codeword_open <= 1'b0;
      remaining <= '0;
      residue_count <= '0;
      word_start <= '0;
      word_end <= '0;
      spacing <= '1;
      ready <= 1'b0;
      complete <= 1'b0;
      break_event <= 1'b0;
    end else begin
      ready <= ready_next;
      complete <= accept && completes;
      break_event <= (accept && drop_on_accept) || link_drop;

      if (accept && completes) begin
        spacing <= '0;
      end else if (spacing != '1) begin
        spacing <= spacing + 8'd1;
      end

      if (accept) begin
        residue_count <= drop ? 3'd0 : leftover_count[2:0];
        word_start <= new_start;
        word_end <= new_end;
        if (in_word.cut) begin
          codeword_open <= 1'b0;
          remaining <= '0;
        end else if (in_word.cw_start) begin
          codeword_open <= 1'b1;
          remaining <= 8'd247 + {5'd0, start_offset};
        end else if (plain) begin
          codeword_open <= !remaining_final;
          remaining <= remaining_final ? 8'd0 : remaining - 8'd8;
        end
      end else if (link_drop) begin
        codeword_open <= 1'b0;
        remaining <= '0;
        residue_count <= '0;
        word_start <= word_end;
      end else if (emit) begin
        residue_count <= '0;
        word_start <= word_start + 4'(S) - {1'b0, residue_count};
      end
    end
  end

  // hold bytes
  always_ff @(posedge clk) begin
    if (accept) begin
      residue <= leftover;
      word_bytes <= new_bytes;
    end
  end

  // capture the new codeword's fields
  always_ff @(posedge clk) begin
    if (accept && fresh || accept && continuing) begin
      pending_index <= in_word.cw_index;
      pending_status <= in_word.status;
      pending_stamp <= in_word.stamp;
      pending_count <= count;
    end
  end

  // step through the beats of a codeword
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index <= '0;
      beat_position <= '0;
      slot <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= emit;
      if (drop || emit && beat_index == 8'(BEATS - 1)) begin
        beat_index <= '0;
        beat_position <= '0;
      end else if (emit) begin
        beat_index <= beat_index + 8'd1;
        beat_position <= beat_position + 8'(S);
      end
      if (emit && beat_index == 8'(BEATS - 1)) begin
        slot <= !slot;
      end
    end
  end

  // register the beat
  always_ff @(posedge clk) begin
    if (emit) begin
      for (int j = 0; j < S; j++) begin
        beat_data[j] <= next_beat[j];
      end
      beat_first <= beat_index == '0;
      beat_last <= beat_index == 8'(BEATS - 1);
      beat_start <= beat_position;
      beat_slot <= slot;
    end
  end

  // copy the fields once the first beat is out
  always_ff @(posedge clk) begin
    if (beat_valid && beat_first) begin
      codeword_index <= pending_index;
      codeword_status <= pending_status;
      codeword_stamp <= pending_stamp;
      codeword_count <= pending_count;
    end
  end

  // extend the stamp
  always_ff @(posedge clk) begin
    stamp_difference <= codeword_count[11:0] - codeword_stamp[15:4];
    extended_stamp <= {codeword_count - {20'd0, stamp_difference}, codeword_stamp[3:0]};
  end

  // hand over the finished codeword's fields
  always_ff @(posedge clk) begin
    if (beat_valid && beat_last) begin
      done_slot <= beat_slot;
      done_index <= codeword_index;
      done_status <= codeword_status;
      done_stamp <= extended_stamp;
    end
  end

  // merge the beat into the buffer word
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      merged[i] = i < 8 ? assembly[i] : 8'd0;
      for (int j = 0; j < S; j++) begin
        if (int'(beat_start[2:0]) + j == i) begin
          merged[i] = beat_data[j];
        end
      end
    end
    word_full = int'(beat_start[2:0]) + S >= 8 || beat_last;
  end

  // write whole buffer words
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= beat_valid && word_full;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      for (int i = 0; i < 8; i++) begin
        write_data[63 - 8 * i -: 8] <= merged[i];
        assembly[i] <= word_full ? merged[i + 8] : merged[i];
      end
      write_address <= {beat_slot, beat_start[7:3]};
    end
  end

endmodule

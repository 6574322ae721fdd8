// Link-layer follower

module link_follower #(
  parameter int         SYMBOLS_PER_CYCLE = 4,
  parameter logic [1:0] LINK = 2'd0
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           dec_valid,
  input  logic [8*SYMBOLS_PER_CYCLE-1:0] dec_data,
  input  logic [2:0]                     dec_count,
  input  logic                           dec_first,
  input  logic                           dec_last,
  input  logic [2:0]                     dec_cw_index,
  input  logic [35:0]                    dec_cw_stamp,
  input  logic [3:0]                     dec_status,
  input  logic                           dec_done,
  input  logic                           dec_uncorrectable,
  input  logic [3:0]                     dec_error_count,
  input  logic                           dec_break,
  input  logic [15:0]                    cable_delay,
  input  logic [1:0]                     uplink_slots,
  input  logic [2:0]                     filter,
  output logic                           video_write,
  output logic                           control_write,
  output logic [63:0]                    write_data,
  output logic                           write_sop,
  output logic                           write_eop,
  input  logic [9:0]                     video_free,
  input  logic [7:0]                     control_free,
  output logic                           record_dropped
);

  import woldgate_pkg::*;

  localparam int S = SYMBOLS_PER_CYCLE;
  localparam int WIDTH = 8 * S;
  localparam int DELAY = HEADER_BYTES / S;
  localparam int FIRST_WORD_BEAT = (32 + S - 1) / S - 1;
  localparam int PREPARE_STEP = FIRST_WORD_BEAT - 2;
  localparam int DECIDE_STEP = FIRST_WORD_BEAT - 1;
  localparam int HEADER_STEP = FIRST_WORD_BEAT;
  localparam int OPEN_PAYLOAD = DATA_BYTES - HEADER_BYTES;
  localparam int ADMIT_WORDS = 32;

  logic [HEADER_STEP:1] step;
  logic             start;
  logic [2:0]       uplink_first;
  logic [3:0]       uplink_sum;
  logic             slot_start;
  logic             continue_now;
  logic             open_now;
  logic             live_continue;
  logic             live_valid;

  logic             codeword_open;
  logic             codeword_continue;
  logic             codeword_uplink;
  logic             continue_mode;
  logic             mute;
  logic             broken;
  logic [7:0]       header_bytes [HEADER_BYTES];

  logic             packet_active;
  logic             packet_dropped;
  logic [15:0]      packet_remaining;
  logic [3:0]       packet_kind;
  logic [7:0]       packet_stream;
  logic [7:0]       packet_flags;
  logic [7:0]       packet_key;
  logic [31:0]      packet_number;

  logic [17:0]      stamp_offset;
  logic [17:0]      stamp_low;
  logic [19:0]      stamp_high;
  logic [31:0]      stamp_rounded;

  logic             record_exists;
  logic             record_continue;
  logic             record_opens;
  logic             record_more;
  logic [15:0]      record_remaining;
  logic [7:0]       record_bytes;
  logic [3:0]       record_kind;
  logic [7:0]       record_stream;
  logic [7:0]       record_flags;
  logic [7:0]       record_key;
  logic [31:0]      record_number;
  logic [31:0]      record_stamp;
  logic [3:0]       record_status;
  logic [2:0]       record_index;
  logic             record_video;
  logic [15:0]      length;
  logic             kind_enabled;
  logic             queue_low;
  logic             drop;
  logic             admit;

  logic             record_pending;
  logic             record_writing;
  logic [4:0]       words_left;
  logic [7:0]       last_mask;
  logic             loss_pending;
  logic             done_seen;
  logic             done_uncorrectable;
  logic [3:0]       done_errors;

  logic             delay_valid [DELAY];
  logic             delay_first [DELAY];
  logic             delay_last [DELAY];
  logic [WIDTH-1:0] delay_data [DELAY];

  logic             select_delayed;
  logic             select_valid;
  logic             select_first;
  logic             beat_valid;
  logic             beat_last;
  logic [WIDTH-1:0] beat_data;
  logic [7:0]       beat_byte;
  logic [2:0]       position;
  logic [4:0]       group;
  logic [3:0]       position_end;
  logic [7:0]       covered;
  logic [7:0]       carried;
  logic [7:0]       lane_byte [8];
  logic [7:0]       gather [8];
  logic [63:0]      group_word;
  logic [63:0]      payload_word;
  logic             group_done;
  logic             emit_payload;

  logic             header_load;
  logic             trailer_load;
  logic             write_any;
  logic [63:0]      header_word;
  logic [63:0]      trailer_word;

  // classify the codeword at its first beat
  assign start = dec_valid && dec_first;
  assign uplink_first = 3'd0 - {1'b0, uplink_slots};
  assign uplink_sum = {1'b0, dec_cw_index} + {2'b00, uplink_slots};
  assign slot_start = (dec_cw_index == 3'd0) || (dec_cw_index == uplink_first);
  assign continue_now = packet_active && !slot_start;
  assign open_now = !continue_now && !(mute && !slot_start) && (dec_data[WIDTH-1 -: 8] == PACKET_MARK);

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
      codeword_open <= 1'b0;
      codeword_continue <= 1'b0;
      continue_mode <= 1'b0;
    end else begin
      step <= {step[HEADER_STEP-1:1], start};
      if (start) begin
        codeword_open <= open_now;
        codeword_continue <= continue_now;
        continue_mode <= continue_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      codeword_uplink <= uplink_sum[3];
    end
  end

  // capture the header bytes of the live stream
  always_ff @(posedge clk) begin
    for (int b = 0; b < S; b++) begin
      if (start) begin
        header_bytes[b] <= dec_data[WIDTH - 1 - 8 * b -: 8];
      end
    end
    for (int b = S; b < HEADER_BYTES; b++) begin
      if (step[b / S]) begin
        header_bytes[b] <= dec_data[WIDTH - 1 - 8 * (b % S) -: 8];
      end
    end
  end

  // correct and round the stamp
  // The half unit for rounding is folded into the cable-delay offset, and the low 16 bits
  // are added a cycle ahead of the carry into the high bits, to keep each adder short.
  always_ff @(posedge clk) begin
    stamp_offset <= 18'd8 - {2'b00, cable_delay};
    stamp_low <= {2'b00, dec_cw_stamp[15:0]} + stamp_offset;
    stamp_high <= dec_cw_stamp[35:16];
    stamp_rounded <= {stamp_high + {{18{stamp_low[17]}}, stamp_low[17:16]}, stamp_low[15:4]};
  end

  // prepare the record fields
  assign length = {header_bytes[2], header_bytes[3]};

  always_ff @(posedge clk) begin
    if (step[PREPARE_STEP]) begin
      record_continue <= codeword_continue;
      record_opens <= codeword_open;
      record_stamp <= stamp_rounded;
      record_status <= dec_status;
      record_index <= dec_cw_index;
      if (codeword_continue) begin
        record_more <= packet_remaining > 16'(DATA_BYTES);
        record_bytes <= (packet_remaining > 16'(DATA_BYTES)) ? 8'(DATA_BYTES) : packet_remaining[7:0];
        record_remaining <= packet_remaining - 16'(DATA_BYTES);
        record_kind <= packet_kind;
        record_video <= packet_kind == KIND_VIDEO;
        record_stream <= packet_stream;
        record_flags <= packet_flags;
        record_key <= packet_key;
        record_number <= packet_number;
      end else begin
        record_more <= length > 16'(OPEN_PAYLOAD);
        record_bytes <= (length > 16'(OPEN_PAYLOAD)) ? 8'(OPEN_PAYLOAD) : length[7:0];
        record_remaining <= length - 16'(OPEN_PAYLOAD);
        record_video <= !codeword_uplink && (header_bytes[16] == 8'h01);
        if (codeword_uplink) begin
          record_kind <= KIND_UPLINK;
        end else if (header_bytes[16] == 8'h01) begin
          record_kind <= KIND_VIDEO;
        end else begin
          record_kind <= KIND_CONTROL;
        end
        record_stream <= header_bytes[17];
        record_flags <= header_bytes[1];
        record_key <= header_bytes[8];
        record_number <= {header_bytes[9], header_bytes[10], header_bytes[11], header_bytes[12]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_exists <= 1'b0;
    end else if (step[PREPARE_STEP]) begin
      record_exists <= codeword_open || codeword_continue;
    end else if (step[DECIDE_STEP]) begin
      record_exists <= 1'b0;
    end
  end

  // apply the filter and the admission rule
  assign kind_enabled = (record_kind == KIND_VIDEO && filter[0]) || (record_kind == KIND_CONTROL && filter[1]) || (record_kind == KIND_UPLINK && filter[2]);
  assign queue_low = record_video ? (video_free < 10'(ADMIT_WORDS)) : (control_free < 8'(ADMIT_WORDS));
  assign drop = record_exists && kind_enabled && (queue_low || (record_continue && packet_dropped));
  assign admit = record_exists && kind_enabled && !drop;

  always_ff @(posedge clk) begin
    if (step[DECIDE_STEP]) begin
      last_mask <= 8'hFF;
      for (int p = 1; p < 8; p++) begin
        if (record_bytes[2:0] != 3'd0 && 3'(p) >= record_bytes[2:0]) begin
          last_mask[7 - p] <= 1'b0;
        end
      end
    end
  end

  // track the packet across codewords
  // A break or an uncorrectable codeword overrides the update made for the record in flight.
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_active <= 1'b0;
      packet_dropped <= 1'b0;
      mute <= 1'b0;
      broken <= 1'b0;
    end else begin
      if (start) begin
        broken <= 1'b0;
        if (slot_start) begin
          mute <= 1'b0;
        end
        if (!continue_now) begin
          packet_active <= 1'b0;
        end
      end

      if (step[DECIDE_STEP] && record_exists) begin
        packet_active <= record_more && !broken;
        packet_dropped <= (record_continue && packet_dropped) || drop;
      end

      if (dec_done && dec_uncorrectable) begin
        packet_active <= 1'b0;
        mute <= 1'b1;
      end

      if (dec_break) begin
        packet_active <= 1'b0;
        mute <= 1'b0;
        broken <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step[DECIDE_STEP] && record_exists) begin
      packet_remaining <= record_remaining;
      if (!record_continue) begin
        packet_kind <= record_kind;
        packet_stream <= record_stream;
        packet_flags <= record_flags;
        packet_key <= record_key;
        packet_number <= record_number;
      end
    end
  end

  // delay continuing codewords by the header length
  assign live_continue = dec_first ? continue_now : continue_mode;
  assign live_valid = dec_valid && !live_continue;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < DELAY; i++) begin
        delay_valid[i] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= dec_valid && live_continue;
      for (int i = 1; i < DELAY; i++) begin
        delay_valid[i] <= delay_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dec_valid && live_continue) begin
      delay_data[0] <= dec_data;
      delay_first[0] <= dec_first;
      delay_last[0] <= dec_last;
    end
    for (int i = 1; i < DELAY; i++) begin
      if (delay_valid[i - 1]) begin
        delay_data[i] <= delay_data[i - 1];
        delay_first[i] <= delay_first[i - 1];
        delay_last[i] <= delay_last[i - 1];
      end
    end
  end

  // register the beat for the payload path
  assign select_delayed = delay_valid[DELAY - 1];
  assign select_valid = select_delayed || live_valid;
  assign select_first = select_delayed ? delay_first[DELAY - 1] : dec_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_delayed) begin
      beat_data <= delay_data[DELAY - 1];
      beat_last <= delay_last[DELAY - 1];
    end else if (live_valid) begin
      beat_data <= dec_data;
      beat_last <= dec_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_byte <= 8'd0;
    end else if (select_valid) begin
      if (select_first) begin
        beat_byte <= 8'd0;
      end else begin
        beat_byte <= beat_byte + 8'(S);
      end
    end
  end

  // place the beat bytes in their lanes of the 8-byte group
  assign position = beat_byte[2:0];
  assign group = beat_byte[7:3];
  assign position_end = {1'b0, position} + 4'(S);

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      covered[p] = 1'b0;
      lane_byte[p] = 8'd0;
      for (int j = 0; j < S; j++) begin
        if (3'(p - j) == position) begin
          covered[p] = 1'b1;
          lane_byte[p] = beat_data[WIDTH - 1 - 8 * j -: 8];
        end
      end
      carried[p] = covered[p] && (3'(p) >= position);
      group_word[63 - 8 * p -: 8] = carried[p] ? lane_byte[p] : gather[p];
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      for (int p = 0; p < 8; p++) begin
        if (covered[p]) begin
          gather[p] <= lane_byte[p];
        end
      end
    end
  end

  assign group_done = beat_valid && (position_end[3] || beat_last);
  assign emit_payload = group_done && record_writing && (words_left != 5'd0) && (record_continue || group >= 5'd3);

  always_comb begin
    payload_word = group_word;
    if (words_left == 5'd1) begin
      for (int p = 0; p < 8; p++) begin
        if (!last_mask[7 - p]) begin
          payload_word[63 - 8 * p -: 8] = 8'd0;
        end
      end
    end
  end

  // sequence header, payload and trailer
  assign header_load = record_pending && step[HEADER_STEP];
  assign trailer_load = record_writing && (words_left == 5'd0) && done_seen;
  assign write_any = header_load || emit_payload || trailer_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_pending <= 1'b0;
      record_writing <= 1'b0;
      words_left <= 5'd0;
      loss_pending <= 1'b0;
      record_dropped <= 1'b0;
    end else begin
      record_dropped <= 1'b0;

      if (header_load) begin
        record_pending <= 1'b0;
        record_writing <= 1'b1;
        loss_pending <= 1'b0;
      end

      if (emit_payload) begin
        words_left <= words_left - 5'd1;
      end

      if (trailer_load) begin
        record_writing <= 1'b0;
      end

      if (step[DECIDE_STEP]) begin
        record_pending <= admit;
        if (admit) begin
          words_left <= 5'((record_bytes + 8'd7) >> 3);
        end
        if (drop) begin
          record_dropped <= 1'b1;
          loss_pending <= 1'b1;
        end
      end
    end
  end

  // hold the decode result for the trailer
  always_ff @(posedge clk) begin
    if (rst) begin
      done_seen <= 1'b0;
    end else if (start) begin
      done_seen <= 1'b0;
    end else if (dec_done) begin
      done_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_done) begin
      done_uncorrectable <= dec_uncorrectable;
      done_errors <= dec_error_count;
    end
  end

  // build and register the queue word
  assign header_word = {record_kind, LINK, record_opens, loss_pending, record_status, 1'b0, record_index, record_stream, record_flags, record_stamp};
  assign trailer_word = {record_bytes, done_uncorrectable, !record_more, 2'b00, done_errors, record_key, record_number, 8'h00};

  always_ff @(posedge clk) begin
    if (rst) begin
      video_write <= 1'b0;
      control_write <= 1'b0;
      write_sop <= 1'b0;
      write_eop <= 1'b0;
    end else begin
      video_write <= write_any && record_video;
      control_write <= write_any && !record_video;
      write_sop <= header_load;
      write_eop <= trailer_load;
    end
  end

  always_ff @(posedge clk) begin
    if (header_load) begin
      write_data <= header_word;
    end else if (trailer_load) begin
      write_data <= trailer_word;
    end else begin
      write_data <= payload_word;
    end
  end

endmodule

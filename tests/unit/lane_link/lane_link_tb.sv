// Lane link testbench

`timescale 1ps/100fs

module lane_link_tb;
  import woldgate_pkg::*;

  localparam longint FRAME_BITS = 16384;
  localparam int PIPELINE_DEPTH = 3;
  localparam logic [21:0] DEFAULT_SETTINGS = {BIT_TIME_DEFAULT, LOSS_THRESHOLD_DEFAULT, LOCK_THRESHOLD_DEFAULT};

  typedef struct {
    longint first_min;
    longint first_max;
    longint last_start;
    int     cut_words;
  } segment_t;

  // run options
  real core_period = 677.9;
  real lane_period = 3998.8;
  real core_phase = 0.0;
  real lane_phase = 1234.5;
  real lane_restart = 1777.7;
  int  valid_percent = 85;
  int  ready_percent = 70;
  int unsigned seed = 1;

  // clocks and ports
  logic        core_clk = 1'b0;
  logic        lane_clk = 1'b0;
  bit          lane_clock_on = 1'b1;
  logic        core_rst_n = 1'b0;
  logic        lane_rst_n = 1'b0;
  logic        core_rst;
  logic [31:0] count;
  logic [11:0] count_gray;
  logic [63:0] lane_data = '0;
  logic        lane_valid = 1'b0;
  logic [3:0]  lane_status = '0;
  logic [21:0] settings = DEFAULT_SETTINGS;
  logic        settings_update = 1'b0;
  logic        read_ready = 1'b0;
  logic        read_valid;
  lane_word_t  read_word;
  logic        link_down;

  // line stream
  bit          line_queue[$];
  longint      bits_pushed = 0;
  longint      frame_starts[$];
  int          frame_serial = 0;
  bit          auto_frames = 1'b0;
  bit          status_lock = 1'b1;
  logic [2:0]  status_flags = 3'b000;
  logic [63:0] raw_history[$];
  logic [3:0]  status_history[$];
  int          word_edge[$];
  logic [11:0] count_history[$];

  // lane edge records
  int          edge_number = 0;
  logic [21:0] settings_at_edge[$];
  logic [21:0] allowed_settings[$];

  // bench count model
  logic [31:0] bench_count = '0;
  logic [11:0] bench_launch = '0;
  logic [11:0] bench_sync1 = '0;
  logic [11:0] bench_sync2 = '0;
  logic [11:0] last_count_lane = '0;
  int          count_checks_after = 1000000;
  realtime     last_lane_edge = 0.0;
  int          core_edges_out_of_reset = 0;

  // buffer timing model
  realtime     pending_writes[$];
  int          pending_seen[$];
  int          write_edges[$];
  int          visible_entries = 0;
  int          read_entries = 0;

  // scoreboard
  segment_t    segments[$];
  bit          in_frame = 1'b0;
  bit          segment_started = 1'b0;
  longint      next_start = 0;
  longint      frame_start = 0;
  int          next_word = 0;
  int          frames_checked = 0;
  int          words_checked = 0;
  int          stamps_checked = 0;
  int          cuts_checked = 0;
  logic [3:0]  expected_cut_status = '0;

  // flush window sweep
  bit          sweep_armed = 1'b0;
  int          lane_writes_open = 0;
  int          sweep_hits = 0;
  int          flush_end_edge = 0;
  logic        lane_flushing_before = 1'b1;

  // stand-in writer
  localparam logic [31:0] STAND_IN_TAG = 32'h57A7_D1E5;
  bit          stand_in_check = 1'b0;
  lane_word_t  stand_in_word = '0;
  longint      stand_in_last = -1;
  int          stand_in_words = 0;

  int          errors = 0;
  int unsigned random_state;

  stamp_counter u_counter (
    .clk        (core_clk),
    .rst        (core_rst),
    .count      (count),
    .count_gray (count_gray)
  );

  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst      (core_rst)
  );

  lane_link dut (
    .lane_clk        (lane_clk),
    .lane_rst_n      (lane_rst_n),
    .lane_data       (lane_data),
    .lane_valid      (lane_valid),
    .lane_status     (lane_status),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .scan_en         (1'b0),
    .count_gray      (count_gray),
    .settings        (settings),
    .settings_update (settings_update),
    .read_ready      (read_ready),
    .read_valid      (read_valid),
    .read_word       (read_word),
    .link_down       (link_down)
  );

  // report a failure
  task automatic fail(input string message);
    errors++;
    $display("FAIL %.1f ps: %s", $realtime, message);
    if (errors > 20) begin
      $fatal(1, "too many failures");
    end
  endtask

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [11:0] gray_of(input logic [11:0] value);
    return value ^ (value >> 1);
  endfunction

  // build the line
  task automatic push_bits(input logic [63:0] value, input int width);
    for (int i = width - 1; i >= 0; i--) begin
      line_queue.push_back(value[i]);
    end
    bits_pushed += width;
  endtask

  task automatic push_filler(input int width);
    for (int i = 0; i < width; i++) begin
      push_bits(64'(random32() & 1), 1);
    end
  endtask

  function automatic logic [63:0] body_word(input int serial, input int index);
    logic [31:0] mix;
    mix = 32'(serial) * 32'h9E37_79B9 ^ 32'(index) * 32'h85EB_CA6B;
    mix = mix ^ (mix >> 15);
    return {8'hC3, 16'(serial), 8'(index), mix};
  endfunction

  task automatic push_frame(output longint start);
    start = bits_pushed;
    frame_starts.push_back(start);
    push_bits(SYNC_WORD, 64);
    for (int j = 1; j < 256; j++) begin
      push_bits(body_word(frame_serial, j), 64);
    end
    frame_serial++;
  endtask

  task automatic push_frames(input int frames, output longint starts[$]);
    longint start;
    starts.delete();
    for (int i = 0; i < frames; i++) begin
      push_frame(start);
      starts.push_back(start);
    end
  endtask

  task automatic first_frame_after(input longint bit_position, output longint found);
    longint start;
    found = -1;
    foreach (frame_starts[i]) begin
      if (found < 0 && frame_starts[i] > bit_position) begin
        found = frame_starts[i];
      end
    end
    while (found < 0) begin
      push_frame(start);
      if (start > bit_position) begin
        found = start;
      end
    end
  endtask

  function automatic logic [63:0] line_word(input longint position);
    longint word;
    int offset;
    logic [127:0] pair;
    word = position / 64;
    offset = int'(position % 64);
    pair = {raw_history[word], raw_history[word + 1]};
    return pair[127 - offset -: 64];
  endfunction

  // clocks
  initial begin : core_clock
    realtime origin;
    longint half;
    #(core_phase);
    origin = $realtime;
    half = 0;
    forever begin
      half++;
      #(origin + half * core_period / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin : lane_clock
    realtime origin;
    longint half;
    #(lane_phase);
    forever begin
      origin = $realtime;
      half = 0;
      while (lane_clock_on) begin
        half++;
        #(origin + half * lane_period / 2.0 - $realtime);
        lane_clk = 1'b1;
        half++;
        #(origin + half * lane_period / 2.0 - $realtime);
        lane_clk = 1'b0;
      end
      wait (lane_clock_on);
      #(lane_restart);
    end
  end

  // drive the PHY side
  always @(negedge lane_clk) begin
    logic [63:0] word;
    lane_status = {status_flags, status_lock};
    if (int'(random32() % 100) < valid_percent) begin
      while (line_queue.size() < 64) begin
        if (auto_frames) begin
          longint start;
          push_frame(start);
        end else begin
          push_bits({random32(), random32()}, 64);
        end
      end
      for (int i = 63; i >= 0; i--) begin
        word[i] = line_queue.pop_front();
      end
      lane_data = word;
      lane_valid = 1'b1;
      raw_history.push_back(word);
      status_history.push_back(lane_status);
      status_flags = 3'(random32());
    end else begin
      lane_data = {random32(), random32()};
      lane_valid = 1'b0;
    end
  end

  // tag the stand-in word with the edge that will write it
  always @(negedge lane_clk) begin
    stand_in_word.data = {STAND_IN_TAG, 32'(edge_number + 1)};
  end

  // model the count as the lane sees it
  always @(posedge core_clk) begin
    if (core_rst) begin
      core_edges_out_of_reset <= 0;
    end else begin
      core_edges_out_of_reset <= core_edges_out_of_reset + 1;
    end
    if (count !== bench_count) begin
      fail($sformatf("count %0d, expected %0d", count, bench_count));
    end
    if (count_gray !== gray_of(bench_launch)) begin
      fail($sformatf("Gray launch %03h, expected %03h", count_gray, gray_of(bench_launch)));
    end
    if (core_edges_out_of_reset > 2 && $countones(count_gray ^ gray_of(bench_count[11:0])) != 1) begin
      fail("Gray launch changed more than one bit");
    end
    bench_count <= core_rst ? 32'd0 : bench_count + 32'd1;
    bench_launch <= core_rst ? 12'd0 : bench_count[11:0];
  end

  // record each lane edge
  always @(posedge lane_clk) begin
    edge_number++;
    settings_at_edge.push_back(dut.lane_settings);
    if (lane_valid) begin
      word_edge.push_back(edge_number);
      count_history.push_back(bench_sync2);
    end
    if (edge_number > 4 && dut.count_lane !== bench_sync2) begin
      fail($sformatf("lane count %0d, expected %0d", dut.count_lane, bench_sync2));
    end
    // A restarted count holds its Gray launch at 0 for one more core cycle, so the first
    // full step may still be short by one. Skip four steps after a core reset or a clock stop.
    if (core_rst || $realtime - last_lane_edge > 1.5 * lane_period) begin
      count_checks_after = edge_number + 4;
    end
    last_lane_edge = $realtime;
    if (edge_number > count_checks_after) begin
      logic [11:0] step;
      step = dut.count_lane - last_count_lane;
      if (step != 12'd5 && step != 12'd6) begin
        fail($sformatf("lane count stepped by %0d", step));
      end
    end
    last_count_lane <= dut.count_lane;
    bench_sync2 <= bench_sync1;
    bench_sync1 <= bench_launch;

    // check the settings never tear
    if (!dut.lane_rst) begin
      bit known;
      known = 1'b0;
      foreach (allowed_settings[i]) begin
        if (dut.lane_settings === allowed_settings[i]) begin
          known = 1'b1;
        end
      end
      if (!known) begin
        fail($sformatf("lane settings %06h were never written", dut.lane_settings));
      end
    end

    // note buffer writes
    if (dut.u_elastic_buffer.write_accept) begin
      pending_writes.push_back($realtime);
      pending_seen.push_back(0);
      write_edges.push_back(edge_number);
    end
    if ((dut.u_elastic_buffer.lane_rst && dut.u_elastic_buffer.lane_reset_held)
        || (!dut.u_elastic_buffer.lane_rst && dut.u_elastic_buffer.flush_request_lane)) begin
      pending_writes.delete();
      pending_seen.delete();
      write_edges.delete();
      visible_entries = 0;

      // count writes the lane made between two flushes of one sweep trial
      if (sweep_armed && lane_writes_open > 0) begin
        sweep_hits++;
      end
      sweep_armed = 1'b0;
      lane_writes_open = 0;
    end else if (dut.u_elastic_buffer.write_accept) begin
      lane_writes_open++;
    end

    // note where the lane ends a flush
    if (lane_flushing_before && !dut.lane_flushing) begin
      flush_end_edge = edge_number;
    end
    lane_flushing_before = dut.lane_flushing;
  end

  // an entry becomes visible after the second core edge strictly after its write
  always @(posedge core_clk) begin
    for (int i = 0; i < pending_writes.size(); i++) begin
      if (pending_writes[i] < $realtime) begin
        pending_seen[i]++;
      end
    end
    while (pending_seen.size() > 0 && pending_seen[0] >= 2) begin
      void'(pending_writes.pop_front());
      void'(pending_seen.pop_front());
      visible_entries++;
    end
    if (dut.u_elastic_buffer.core_rst
        || (dut.u_elastic_buffer.flush_request && dut.u_elastic_buffer.flush_acknowledge_core
            && !dut.u_elastic_buffer.lane_reset_core)) begin
      read_entries = 0;
    end else if (read_valid && read_ready) begin
      read_entries++;
    end
  end

  always @(negedge core_clk) begin
    logic expected;
    expected = !link_down && visible_entries > read_entries;
    if (read_valid !== expected) begin
      fail($sformatf("read_valid %b, expected %b", read_valid, expected));
    end
    if (link_down && read_valid) begin
      fail("read_valid while the link is down");
    end
    read_ready = int'(random32() % 100) < ready_percent;
  end

  // check one body word against the line
  task automatic check_word(input longint start, input int index, input lane_word_t word, input int write_edge);
    longint last_word;
    logic [15:0] bit_time;
    int k;
    bit start_here;
    last_word = (start + 64 * index + 63) / 64;
    words_checked++;
    if (word.data !== line_word(start + 64 * index)) begin
      fail($sformatf("frame %0d word %0d data %016h, expected %016h", start, index, word.data, line_word(start + 64 * index)));
    end
    if (word.frame_first !== (index == 1)) begin
      fail($sformatf("frame %0d word %0d frame_first %b", start, index, word.frame_first));
    end
    if (write_edge != word_edge[last_word] + PIPELINE_DEPTH) begin
      fail($sformatf("frame %0d word %0d written at lane edge %0d, captured at %0d", start, index, write_edge, word_edge[last_word]));
    end
    start_here = 1'b0;
    k = 0;
    for (int i = 0; i < 8; i++) begin
      if (index == 1 + (255 * i) / 8) begin
        start_here = 1'b1;
        k = i;
      end
    end
    if (word.cw_start !== start_here) begin
      fail($sformatf("frame %0d word %0d cw_start %b", start, index, word.cw_start));
    end
    if (start_here) begin
      longint first_bit;
      longint raw;
      int offset;
      logic [22:0] product;
      logic [15:0] expected;
      first_bit = start + 64 + 2040 * k;
      raw = first_bit / 64;
      offset = int'(first_bit % 64);
      bit_time = settings_at_edge[write_edge - 1][21:6];
      product = 23'(64 - offset) * 23'(bit_time);
      expected = {count_history[raw], 4'b0000} - 16'(product[22:12]);
      stamps_checked++;
      if (word.cw_index !== 3'(k)) begin
        fail($sformatf("frame %0d word %0d cw_index %0d, expected %0d", start, index, word.cw_index, k));
      end
      if (word.stamp !== expected) begin
        fail($sformatf("frame %0d codeword %0d stamp %04h, expected %04h", start, k, word.stamp, expected));
      end
      if (word.status !== status_history[raw]) begin
        fail($sformatf("frame %0d codeword %0d status %b, expected %b", start, k, word.status, status_history[raw]));
      end
    end else if (word.status !== status_history[last_word]) begin
      fail($sformatf("frame %0d word %0d status %b, expected %b", start, index, word.status, status_history[last_word]));
    end
  endtask

  // check what leaves the buffer
  always @(posedge core_clk) begin
    if (link_down) begin
      in_frame = 1'b0;
    end else if (read_valid && read_ready) begin
      int write_edge;
      lane_word_t word;
      word = read_word;
      write_edge = write_edges.size() > 0 ? write_edges.pop_front() : -1;
      if (stand_in_check) begin
        stand_in_words++;
        if (word.data[63:32] !== STAND_IN_TAG || longint'(word.data[31:0]) <= stand_in_last) begin
          fail($sformatf("stand-in word %016h after edge %0d: stale or repeated entry", word.data, stand_in_last));
        end
        stand_in_last = longint'(word.data[31:0]);
      end else if (word.cut) begin
        if (!in_frame) begin
          fail("cut entry outside a frame");
        end else if (segments.size() == 0 || segments[0].last_start != frame_start || segments[0].cut_words != next_word - 1) begin
          fail($sformatf("unexpected cut in frame %0d after %0d words", frame_start, next_word - 1));
        end else begin
          if (word.status !== expected_cut_status) begin
            fail($sformatf("cut status %b, expected %b", word.status, expected_cut_status));
          end
          cuts_checked++;
          void'(segments.pop_front());
          segment_started = 1'b0;
        end
        in_frame = 1'b0;
      end else if (word.frame_first) begin
        if (in_frame) begin
          fail($sformatf("frame_first inside frame %0d", frame_start));
        end
        if (segments.size() == 0) begin
          fail("frame not expected");
        end else begin
          if (!segment_started) begin
            next_start = -1;
            for (longint start = segments[0].first_min; start <= segments[0].first_max; start += FRAME_BITS) begin
              if (word.data === line_word(start + 64)) begin
                next_start = start;
              end
            end
            if (next_start < 0) begin
              fail($sformatf("first frame not between %0d and %0d", segments[0].first_min, segments[0].first_max));
              next_start = segments[0].first_min;
            end
            segment_started = 1'b1;
          end
          frame_start = next_start;
          in_frame = 1'b1;
          next_word = 2;
          check_word(frame_start, 1, word, write_edge);
        end
      end else if (!in_frame) begin
        fail("body word outside a frame");
      end else begin
        check_word(frame_start, next_word, word, write_edge);
        next_word++;
        if (next_word == 256) begin
          in_frame = 1'b0;
          frames_checked++;
          next_start = frame_start + FRAME_BITS;
          if (segments.size() > 0 && segments[0].last_start == frame_start) begin
            if (segments[0].cut_words >= 0) begin
              fail($sformatf("frame %0d ended without the expected cut", frame_start));
            end
            void'(segments.pop_front());
            segment_started = 1'b0;
          end
        end
      end
    end
  end

  // scenario helpers
  task automatic expect_segment(input longint first_min, input longint first_max, input longint last_start, input int cut_words);
    segment_t segment;
    segment.first_min = first_min;
    segment.first_max = first_max;
    segment.last_start = last_start;
    segment.cut_words = cut_words;
    segments.push_back(segment);
  endtask

  task automatic close_open_segment(input longint last_start);
    if (segments.size() > 0 && segments[segments.size() - 1].last_start < 0) begin
      segments[segments.size() - 1].last_start = last_start;
    end
  endtask

  task automatic write_settings(input logic [21:0] value);
    @(negedge core_clk);
    allowed_settings.push_back(value);
    settings = value;
    settings_update = 1'b1;
    @(negedge core_clk);
    settings_update = 1'b0;
  endtask

  task automatic wait_bits(input longint position);
    while (raw_history.size() * 64 < position) begin
      @(negedge lane_clk);
    end
  endtask

  task automatic wait_link_up(input string what);
    realtime limit;
    limit = $realtime + 2000000.0;
    while (link_down && $realtime < limit) begin
      @(negedge core_clk);
    end
    if (link_down) begin
      fail($sformatf("link did not come up after %s", what));
    end
  endtask

  task automatic wait_segments(input string what, input int remaining);
    realtime limit;
    limit = $realtime + 100000.0;
    while (segments.size() > remaining && $realtime < limit) begin
      @(negedge core_clk);
    end
    if (segments.size() > remaining) begin
      fail($sformatf("%s: %0d expected segments not seen", what, segments.size() - remaining));
    end
  endtask

  task automatic check_lane_settings(input logic [21:0] value, input string what);
    repeat (300) begin
      @(negedge core_clk);
      if (dut.lane_settings === value && !dut.settings_request && !dut.settings_acknowledge) begin
        break;
      end
    end
    if (dut.lane_settings !== value) begin
      fail($sformatf("%s: lane settings %06h, expected %06h", what, dut.lane_settings, value));
    end
  endtask

  function automatic longint last_pushed_frame();
    return frame_starts[frame_starts.size() - 1];
  endfunction

  task automatic core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    settings = DEFAULT_SETTINGS;
    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_traffic(input string what);
    realtime limit;
    limit = $realtime + 4000000.0;
    while ((!segment_started || !in_frame || next_word < 20) && $realtime < limit) begin
      @(negedge core_clk);
    end
    if (!segment_started || !in_frame || next_word < 20) begin
      fail($sformatf("%s: traffic did not resume", what));
    end
  endtask

  // Reset the core at the lane edge chosen so that the lane ends its flush the given number
  // of edges (aim) before it would write the first word of a frame. Then give a second,
  // shortest core reset the given number of cycles (offset) after the core drops its request,
  // or before the drop for a negative offset.
  task automatic window_trial(input int offset, input int aim, inout int flush_edges, inout int drop_cycles,
                              output int window_cycles, output string placement, output bit hit);
    longint target;
    longint position;
    int words;
    int first_write;
    int assert_edge;
    int cycles;
    int hits_before;

    wait_traffic("window sweep");

    // pick the frame whose first word lands just after the flush ends
    words = word_edge.size();
    position = longint'(words) * 64;
    target = -1;
    while (target < 0) begin
      first_frame_after(position, position);
      first_write = word_edge[words - 1] + int'((position + 127) / 64 - (words - 1)) + PIPELINE_DEPTH;
      if (first_write - aim - flush_edges > edge_number + 4) begin
        target = position;
      end
    end
    while (edge_number < first_write - aim - flush_edges) begin
      @(posedge lane_clk);
    end

    // start a flush with the first reset
    @(negedge core_clk);
    assert_edge = edge_number;
    flush_end_edge = 0;
    core_rst_n = 1'b0;
    settings = DEFAULT_SETTINGS;
    segments.delete();
    segment_started = 1'b0;
    expect_segment(target, target + 2 * FRAME_BITS, -1, -1);
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;

    // find the cycle the request falls
    if (offset >= 0) begin
      cycles = 0;
      while (dut.u_elastic_buffer.flush_request !== 1'b0 && cycles < 1000) begin
        @(negedge core_clk);
        cycles++;
      end
      if (dut.u_elastic_buffer.flush_request !== 1'b0) begin
        fail("window sweep: flush request never fell");
      end
      drop_cycles = cycles;
      repeat (offset) @(negedge core_clk);
    end else begin
      repeat (drop_cycles + offset) @(negedge core_clk);
    end

    // give the shortest core reset
    if (dut.u_elastic_buffer.flush_request) begin
      placement = "before the drop";
    end else if (link_down) begin
      placement = "in the window";
    end else begin
      placement = "after the acknowledge fell";
    end
    if (flush_end_edge > assert_edge) begin
      flush_edges = flush_end_edge - first_write + aim + flush_edges;
    end
    hits_before = sweep_hits;
    sweep_armed = placement == "in the window";
    core_rst_n = 1'b0;
    segments.delete();
    segment_started = 1'b0;
    expect_segment(target, target + 3 * FRAME_BITS, -1, -1);
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;

    // measure the window of the flush that follows
    cycles = 0;
    while (dut.u_elastic_buffer.flush_request !== 1'b0 && cycles < 1000) begin
      @(negedge core_clk);
      cycles++;
    end
    window_cycles = 0;
    while (link_down && window_cycles < 1000) begin
      @(negedge core_clk);
      window_cycles++;
    end
    if (link_down) begin
      fail("window sweep: link did not come up");
    end
    wait_traffic("window sweep");
    hit = sweep_hits != hits_before;
  endtask

  initial begin
    longint starts_a[$];
    longint starts_b[$];
    longint starts_c[$];
    longint found;
    longint hunt_word;
    longint cut_frame;
    int cut_words;
    realtime stop_time;

    void'($value$plusargs("lane_period=%f", lane_period));
    void'($value$plusargs("lane_phase=%f", lane_phase));
    void'($value$plusargs("core_phase=%f", core_phase));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed * 32'h2545_F491 + 32'h6A09_E667;
    allowed_settings.push_back(DEFAULT_SETTINGS);
    settings_at_edge.push_back(DEFAULT_SETTINGS);
    $display("lane link bench: lane period %.1f ps, lane phase %.1f ps, core phase %.1f ps, seed %0d",
             lane_period, lane_phase, core_phase, seed);

    // reset both sides
    repeat (12) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (3) @(negedge lane_clk);
    lane_rst_n = 1'b1;
    wait_link_up("power-up");
    check_lane_settings(DEFAULT_SETTINGS, "power-up");
    $display("power-up: link up at %0t ps, settings %06h", $realtime, dut.lane_settings);

    // lock with the default thresholds, then flywheel through a new alignment
    $display("stream A: offset 13, lock after two syncs");
    push_filler(13);
    push_frames(6, starts_a);
    expect_segment(starts_a[1], starts_a[1], starts_a[5], -1);
    $display("stream B: offset 50, two flywheel frames before the hunt");
    push_filler(37);
    push_frames(6, starts_b);
    expect_segment(starts_a[5] + FRAME_BITS, starts_a[5] + FRAME_BITS, starts_a[5] + 2 * FRAME_BITS, -1);
    hunt_word = (starts_a[5] + 3 * FRAME_BITS + 63) / 64;
    first_frame_after(hunt_word * 64 - 1, found);
    expect_segment(found + FRAME_BITS, found + FRAME_BITS, -1, -1);
    auto_frames = 1'b1;
    wait_bits(starts_b[5] + FRAME_BITS);
    if (dut.u_front_end.sync_state != 2'd2) begin
      fail("stream B: front end not locked");
    end

    // two quick writes, then loss after one miss and lock after four syncs
    $display("stream C: two quick settings writes, loss 1, lock 4, bit time 5000");
    write_settings({16'd6042, 3'd2, 3'd5});
    repeat (2) @(negedge core_clk);
    write_settings({16'd5000, 3'd1, 3'd4});
    check_lane_settings({16'd5000, 3'd1, 3'd4}, "two quick writes");
    close_open_segment(last_pushed_frame());
    hunt_word = (last_pushed_frame() + FRAME_BITS + 63) / 64;
    push_filler(21);
    push_frames(8, starts_c);
    first_frame_after(hunt_word * 64 - 1, found);
    expect_segment(found + 3 * FRAME_BITS, found + 3 * FRAME_BITS, -1, -1);
    wait_bits(starts_c[7]);
    wait_segments("streams A and B", 1);

    // cut a frame by a PHY lock drop, then lock on the first sync
    $display("cut: status[0] falls mid-frame, lock threshold 0");
    write_settings({16'd6042, 3'd3, 3'd0});
    check_lane_settings({16'd6042, 3'd3, 3'd0}, "lock threshold 0");
    first_frame_after(raw_history.size() * 64, cut_frame);
    wait_bits(cut_frame + 120 * 64);
    @(negedge lane_clk);
    cut_words = 0;
    while ((cut_frame + 64 * (cut_words + 1) + 63) / 64 <= raw_history.size() - 1) begin
      cut_words++;
    end
    close_open_segment(cut_frame);
    segments[segments.size() - 1].cut_words = cut_words;
    $display("  dropping lock in frame %0d after %0d words", cut_frame, cut_words);
    status_lock = 1'b0;
    status_flags = 3'b101;
    expected_cut_status = 4'b1010;
    repeat (8) @(negedge lane_clk);
    status_lock = 1'b1;
    first_frame_after((raw_history.size() - 1) * 64, found);
    expect_segment(found, found, -1, -1);
    wait_bits(found + 3 * FRAME_BITS);
    wait_segments("cut", 1);

    // realign to offsets 0 and 63, two flywheel frames each, lock on the first sync
    for (int step = 0; step < 2; step++) begin
      longint last_old;
      $display("stream %s: offset %0d after two flywheel frames", step == 0 ? "D" : "E", step == 0 ? 0 : 63);
      last_old = last_pushed_frame();
      close_open_segment(last_old);
      expect_segment(last_old + FRAME_BITS, last_old + FRAME_BITS, last_old + 2 * FRAME_BITS, -1);
      push_filler(int'((127 - (bits_pushed % 64) + (step == 0 ? 0 : 63)) % 64) + 1);
      hunt_word = (last_old + 3 * FRAME_BITS + 63) / 64;
      first_frame_after(hunt_word * 64 - 1, found);
      $display("  new sync %0d bits after the start of the word that ends the last miss", found - hunt_word * 64);
      expect_segment(found, found, -1, -1);
      wait_bits(found + 2 * FRAME_BITS);
      wait_segments("realign", 1);
    end

    // core reset in mid-traffic
    $display("core reset: flush and resend the default settings");
    wait_bits(raw_history.size() * 64 + 40 * 64);
    core_reset();
    allowed_settings.push_back(DEFAULT_SETTINGS);
    if (!link_down) begin
      fail("core reset: link not down");
    end
    segments.delete();
    segment_started = 1'b0;
    first_frame_after(raw_history.size() * 64, found);
    expect_segment(found, found + FRAME_BITS, -1, -1);
    wait_link_up("core reset");
    check_lane_settings(DEFAULT_SETTINGS, "core reset");
    wait_bits(found + 3 * FRAME_BITS);
    if (!segment_started) begin
      fail("core reset: traffic did not resume");
    end

    // lane reset right after a settings write
    $display("lane reset: settings written just before, lock 3");
    wait_bits(raw_history.size() * 64 + 70 * 64);
    write_settings({16'd6100, 3'd2, 3'd3});
    repeat (3) @(negedge core_clk);
    lane_rst_n = 1'b0;
    repeat (6) @(negedge lane_clk);
    lane_rst_n = 1'b1;
    repeat (2) @(negedge core_clk);
    if (!link_down) begin
      fail("lane reset: link not down");
    end
    segments.delete();
    segment_started = 1'b0;
    first_frame_after(raw_history.size() * 64, found);
    expect_segment(found + 2 * FRAME_BITS, found + 3 * FRAME_BITS, -1, -1);
    wait_link_up("lane reset");
    check_lane_settings({16'd6100, 3'd2, 3'd3}, "lane reset");
    wait_bits(found + 5 * FRAME_BITS);
    if (!segment_started) begin
      fail("lane reset: traffic did not resume");
    end

    // repeat lane resets at many phases while words are read
    $display("lane resets: eight at different phases, settings resent each time");
    write_settings({16'd6042, 3'd3, 3'd0});
    check_lane_settings({16'd6042, 3'd3, 3'd0}, "before lane resets");
    for (int reset = 0; reset < 8; reset++) begin
      while (!segment_started || !in_frame || next_word < 20) begin
        @(negedge core_clk);
      end
      #(real'(random32() % 4000));
      lane_rst_n = 1'b0;
      repeat (5) @(negedge lane_clk);
      lane_rst_n = 1'b1;
      repeat (2) @(negedge core_clk);
      segments.delete();
      segment_started = 1'b0;
      first_frame_after(raw_history.size() * 64, found);
      expect_segment(found, found + FRAME_BITS, -1, -1);
      wait_link_up("repeated lane reset");
      check_lane_settings({16'd6042, 3'd3, 3'd0}, "repeated lane reset");
    end
    while (!segment_started || !in_frame || next_word < 20) begin
      @(negedge core_clk);
    end

    // shortest core reset swept across the end of a flush
    $display("flush window: shortest core reset around the fall of the flush request");
    valid_percent = 100;
    ready_percent = 100;
    repeat (4) @(negedge lane_clk);
    begin
      int flush_edges;
      int drop_cycles;
      int window_cycles;
      int window_max;
      int trials;
      int in_window;
      string placement;
      bit hit;
      flush_edges = 0;
      drop_cycles = 0;
      window_max = 0;
      trials = 0;
      in_window = 0;
      sweep_hits = 0;

      // calibrate on a reset after the window
      for (int calibration = 0; calibration < 3; calibration++) begin
        window_trial(60, 1, flush_edges, drop_cycles, window_cycles, placement, hit);
        $display("  calibration: request falls %0d cycles after the reset, link up %0d cycles later, flush ends %0d lane edges after the reset",
                 drop_cycles, window_cycles, flush_edges);
        window_max = window_cycles > window_max ? window_cycles : window_max;
      end

      for (int offset = -3; offset <= window_max + 3; offset++) begin
        for (int aim = 2; aim < 4; aim++) begin
          window_trial(offset, aim, flush_edges, drop_cycles, window_cycles, placement, hit);
          trials++;
          in_window += placement == "in the window";
          if (hit) begin
            $display("  offset %0d, aim %0d: reset %s, lane wrote between two flushes", offset, aim, placement);
          end else begin
            $display("  offset %0d, aim %0d: reset %s", offset, aim, placement);
          end
        end
      end
      $display("window sweep: %0d trials, %0d resets in the window, %0d with lane writes between two flushes",
               trials, in_window, sweep_hits);
      if (in_window < trials / 2) begin
        fail("window sweep: too few resets in the window");
      end
    end

    // The front end restarts only at a frame's sync word, three lane edges before its first
    // write, so it cannot write between the two flushes above. A stand-in writer that writes
    // at every edge can, once the lane clock pauses with the old acknowledge still high.
    $display("stand-in writer: lane clock paused in the flush window, shortest core reset");
    force dut.write_enable = 1'b1;
    force dut.write_word = stand_in_word;
    stand_in_last = -1;
    stand_in_words = 0;
    @(negedge core_clk);
    stand_in_check = 1'b1;
    lane_restart = 0.0;
    for (int trial = 0; trial < 28; trial++) begin
      realtime request_rise;
      realtime resume;
      int words_before;
      resume = 3000.0 + 250.0 * trial;
      wait_link_up("stand-in writer");

      // start a flush and let the request fall
      @(negedge core_clk);
      core_rst_n = 1'b0;
      settings = DEFAULT_SETTINGS;
      repeat (8) @(negedge core_clk);
      core_rst_n = 1'b1;
      while (dut.u_elastic_buffer.flush_request !== 1'b0) begin
        @(negedge core_clk);
      end

      // pause the lane clock once it has seen the request fall, before it clears the acknowledge
      while (dut.u_elastic_buffer.u_flush_request_sync.first_stage !== 1'b0) begin
        @(negedge lane_clk);
      end
      lane_clock_on = 1'b0;
      @(negedge lane_clk);
      repeat (4) @(negedge core_clk);
      if (!link_down || dut.u_elastic_buffer.flush_request || !dut.u_elastic_buffer.flush_acknowledge) begin
        fail("stand-in writer: lane clock not paused inside the window");
      end

      // reset the core and restart the lane clock a little later
      @(negedge core_clk);
      core_rst_n = 1'b0;
      request_rise = $realtime + core_period / 2.0;
      fork
        begin
          repeat (8) @(negedge core_clk);
          core_rst_n = 1'b1;
        end
        begin
          #(request_rise + resume - lane_period / 2.0 - $realtime);
          lane_clock_on = 1'b1;
        end
      join
      wait_link_up("stand-in writer");
      words_before = stand_in_words;
      repeat (200) @(negedge core_clk);
      $display("  lane clock back %.2f ns after the request rose: %0d words read", resume / 1000.0, stand_in_words - words_before);
      if (stand_in_words == words_before) begin
        fail("stand-in writer: no words read after the flush");
      end
    end
    lane_restart = 1777.7;

    // hand the buffer back to the front end
    release dut.write_enable;
    release dut.write_word;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    settings = DEFAULT_SETTINGS;
    @(negedge core_clk);
    stand_in_check = 1'b0;
    repeat (7) @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("stand-in writer: %0d words checked", stand_in_words);
    segments.delete();
    segment_started = 1'b0;
    first_frame_after(raw_history.size() * 64, found);
    expect_segment(found, found + 2 * FRAME_BITS, -1, -1);
    wait_link_up("stand-in writer");
    wait_traffic("stand-in writer");
    valid_percent = 85;
    ready_percent = 70;

    // lane reset and core reset with the lane clock stopped
    $display("stopped lane clock: lane reset, core reset, settings write");
    wait_bits(raw_history.size() * 64 + 90 * 64);
    lane_clock_on = 1'b0;
    @(negedge core_clk);
    lane_rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    if (!link_down) begin
      fail("stopped lane clock: link not down after lane reset");
    end
    segments.delete();
    segment_started = 1'b0;
    stop_time = $realtime + 3000000.0;
    repeat (200) @(negedge core_clk);
    core_reset();
    repeat (50) @(negedge core_clk);
    write_settings({16'd6042, 3'd3, 3'd1});
    begin
      logic [31:0] count_before;
      count_before = count;
      while ($realtime < stop_time) begin
        @(negedge core_clk);
        if (!link_down || read_valid) begin
          fail("stopped lane clock: core side not empty");
        end
      end
      if (count - count_before < 32'd4000) begin
        fail("stopped lane clock: core count did not run");
      end
    end
    lane_clock_on = 1'b1;
    repeat (6) @(posedge lane_clk);
    @(negedge lane_clk);
    lane_rst_n = 1'b1;
    first_frame_after(raw_history.size() * 64, found);
    expect_segment(found, found + FRAME_BITS, -1, -1);
    wait_link_up("lane clock restart");
    check_lane_settings({16'd6042, 3'd3, 3'd1}, "lane clock restart");
    wait_bits(found + 3 * FRAME_BITS);
    close_open_segment(found + 2 * FRAME_BITS);
    wait_segments("lane clock restart", 0);

    $display("checked %0d frames, %0d words, %0d stamps, %0d cuts", frames_checked, words_checked, stamps_checked, cuts_checked);
    if (frames_checked < 20 || cuts_checked != 1) begin
      fail("too little traffic checked");
    end
    if (errors > 0) begin
      $fatal(1, "%0d failures", errors);
    end
    $display("PASS");
    $finish;
  end

  // bound the run
  initial begin
    #(800000000.0);
    $fatal(1, "timeout");
  end

endmodule

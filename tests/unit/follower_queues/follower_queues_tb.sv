// Follower and queue testbench

module follower_queues_tb;

  import woldgate_pkg::*;

  parameter int SYMBOLS_PER_CYCLE = 4;

  localparam int S = SYMBOLS_PER_CYCLE;
  localparam int WIDTH = 8 * S;
  localparam int BEATS = (DATA_BYTES + S - 1) / S;
  localparam int DELAY = HEADER_BYTES / S;
  localparam logic [1:0] LINK = 2'd2;
  localparam int VIDEO_DEPTH = 512;
  localparam int CONTROL_DEPTH = 128;

  // offsets from the first beat, and the budget they must meet
  localparam int FIRST_WORD_BEAT = (32 + S - 1) / S - 1;
  localparam int HEADER_OFFSET = FIRST_WORD_BEAT + 1;
  localparam int PAYLOAD_OFFSET = FIRST_WORD_BEAT + 2;
  localparam int PAYLOAD_BUDGET = FIRST_WORD_BEAT + 2;
  localparam int DECIDE_OFFSET = FIRST_WORD_BEAT - 1;

  typedef logic [7:0] codeword_t [DATA_BYTES];

  typedef struct {
    logic [63:0] data;
    logic        sop;
    logic        eop;
  } entry_t;

  logic             clk;
  logic             rst;
  logic             dec_valid;
  logic [WIDTH-1:0] dec_data;
  logic [2:0]       dec_count;
  logic             dec_first;
  logic             dec_last;
  logic [2:0]       dec_cw_index;
  logic [35:0]      dec_cw_stamp;
  logic [3:0]       dec_status;
  logic             dec_done;
  logic             dec_uncorrectable;
  logic [3:0]       dec_error_count;
  logic             dec_break;
  logic [15:0]      cable_delay;
  logic [1:0]       uplink_slots;
  logic [2:0]       filter;
  logic             video_write;
  logic             control_write;
  logic [63:0]      write_data;
  logic             write_sop;
  logic             write_eop;
  logic [9:0]       video_free;
  logic [7:0]       control_free;
  logic             record_dropped;
  logic             video_head_valid;
  logic [63:0]      video_head_data;
  logic             video_head_sop;
  logic             video_head_eop;
  logic             video_pop;
  logic             control_head_valid;
  logic [63:0]      control_head_data;
  logic             control_head_sop;
  logic             control_head_eop;
  logic             control_pop;
  logic             video_pop_enable;
  logic             control_pop_enable;
  logic             video_hold;
  logic             control_hold;

  int               cycle;
  int               errors;
  int               first_cycle;
  int               pop_percent;

  // model state
  logic             model_active;
  logic             model_dropped;
  logic             model_mute;
  logic             model_loss;
  int               model_remaining;
  logic [3:0]       model_kind;
  logic [7:0]       model_stream;
  logic [7:0]       model_flags;
  logic [7:0]       model_key;
  logic [31:0]      model_number;
  entry_t           expected_video [$];
  entry_t           expected_control [$];
  int               expected_drops;
  int               expected_records;

  // observed counts
  int               video_writes;
  int               control_writes;
  int               video_pops;
  int               control_pops;
  int               observed_drops;
  int               observed_headers;
  int               open_latency_checks;
  int               continue_latency_checks;
  int               bypass_checks;
  int               popped_records;
  logic             want_first_payload;
  logic             header_opens;
  logic             check_video_bypass;
  logic             check_control_bypass;
  logic [63:0]      bypass_video_data;
  logic [63:0]      bypass_control_data;

  link_follower #(
    .SYMBOLS_PER_CYCLE (S),
    .LINK              (LINK)
  ) u_follower (
    .clk               (clk),
    .rst               (rst),
    .dec_valid         (dec_valid),
    .dec_data          (dec_data),
    .dec_count         (dec_count),
    .dec_first         (dec_first),
    .dec_last          (dec_last),
    .dec_cw_index      (dec_cw_index),
    .dec_cw_stamp      (dec_cw_stamp),
    .dec_status        (dec_status),
    .dec_done          (dec_done),
    .dec_uncorrectable (dec_uncorrectable),
    .dec_error_count   (dec_error_count),
    .dec_break         (dec_break),
    .cable_delay       (cable_delay),
    .uplink_slots      (uplink_slots),
    .filter            (filter),
    .video_write       (video_write),
    .control_write     (control_write),
    .write_data        (write_data),
    .write_sop         (write_sop),
    .write_eop         (write_eop),
    .video_free        (video_free),
    .control_free      (control_free),
    .record_dropped    (record_dropped)
  );

  link_queues u_queues (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .video_write        (video_write),
    .control_write      (control_write),
    .write_data         (write_data),
    .write_sop          (write_sop),
    .write_eop          (write_eop),
    .video_free         (video_free),
    .control_free       (control_free),
    .video_head_valid   (video_head_valid),
    .video_head_data    (video_head_data),
    .video_head_sop     (video_head_sop),
    .video_head_eop     (video_head_eop),
    .video_pop          (video_pop),
    .control_head_valid (control_head_valid),
    .control_head_data  (control_head_data),
    .control_head_sop   (control_head_sop),
    .control_head_eop   (control_head_eop),
    .control_pop        (control_pop)
  );

  // read timing of every bank, against the queue clock
  sram_read_check #(
    .NAME         ("video bank 0"),
    .ADDRESS_BITS (8)
  ) u_video_bank0_check (
    .clk        (clk),
    .cycle      (cycle),
    .enable     (u_queues.u_video.g_video.g_bank[0].u_bank.enable),
    .write      (u_queues.u_video.g_video.g_bank[0].u_bank.write),
    .address    (u_queues.u_video.g_video.g_bank[0].u_bank.address),
    .write_data (u_queues.u_video.g_video.g_bank[0].u_bank.write_data),
    .read_data  (u_queues.u_video.g_video.g_bank[0].u_bank.read_data)
  );

  sram_read_check #(
    .NAME         ("video bank 1"),
    .ADDRESS_BITS (8)
  ) u_video_bank1_check (
    .clk        (clk),
    .cycle      (cycle),
    .enable     (u_queues.u_video.g_video.g_bank[1].u_bank.enable),
    .write      (u_queues.u_video.g_video.g_bank[1].u_bank.write),
    .address    (u_queues.u_video.g_video.g_bank[1].u_bank.address),
    .write_data (u_queues.u_video.g_video.g_bank[1].u_bank.write_data),
    .read_data  (u_queues.u_video.g_video.g_bank[1].u_bank.read_data)
  );

  sram_read_check #(
    .NAME         ("control bank"),
    .ADDRESS_BITS (7)
  ) u_control_bank_check (
    .clk        (clk),
    .cycle      (cycle),
    .enable     (u_queues.u_control.g_control.u_bank.enable),
    .write      (u_queues.u_control.g_control.u_bank.write),
    .address    (u_queues.u_control.g_control.u_bank.address),
    .write_data (u_queues.u_control.g_control.u_bank.write_data),
    .read_data  (u_queues.u_control.g_control.u_bank.read_data)
  );

  // clock
  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // pop like the merge, whenever a head is offered and the source is enabled
  assign video_pop = video_head_valid && video_pop_enable;
  assign control_pop = control_head_valid && control_pop_enable;

  always @(negedge clk) begin
    video_pop_enable <= ($urandom_range(99) < pop_percent) && !video_hold;
    control_pop_enable <= ($urandom_range(99) < pop_percent) && !control_hold;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // check every word leaving a queue head against the model
  always @(posedge clk) begin
    entry_t expected;
    if (!rst && video_pop) begin
      video_pops++;
      if (expected_video.size() == 0) begin
        fail($sformatf("unexpected video word %h", video_head_data));
      end else begin
        expected = expected_video.pop_front();
        if (video_head_data !== expected.data || video_head_sop !== expected.sop || video_head_eop !== expected.eop) begin
          fail($sformatf("video word %h sop %b eop %b, expected %h sop %b eop %b", video_head_data, video_head_sop, video_head_eop, expected.data, expected.sop, expected.eop));
        end
        if (expected.eop) begin
          popped_records++;
        end
      end
    end
    if (!rst && control_pop) begin
      control_pops++;
      if (expected_control.size() == 0) begin
        fail($sformatf("unexpected control word %h", control_head_data));
      end else begin
        expected = expected_control.pop_front();
        if (control_head_data !== expected.data || control_head_sop !== expected.sop || control_head_eop !== expected.eop) begin
          fail($sformatf("control word %h sop %b eop %b, expected %h sop %b eop %b", control_head_data, control_head_sop, control_head_eop, expected.data, expected.sop, expected.eop));
        end
        if (expected.eop) begin
          popped_records++;
        end
      end
    end
  end

  // check the write port: latency of header and first payload word, and cut-through
  always @(posedge clk) begin
    if (!rst) begin
      if (check_video_bypass) begin
        bypass_checks++;
        if (!video_head_valid || video_head_data !== bypass_video_data) begin
          fail("video word written to an empty queue is not at the head one cycle later");
        end
      end
      if (check_control_bypass) begin
        bypass_checks++;
        if (!control_head_valid || control_head_data !== bypass_control_data) begin
          fail("control word written to an empty queue is not at the head one cycle later");
        end
      end
      check_video_bypass <= video_write && (video_writes == video_pops) && !video_head_valid;
      check_control_bypass <= control_write && (control_writes == control_pops) && !control_head_valid;
      bypass_video_data <= write_data;
      bypass_control_data <= write_data;

      if (video_write && control_write) begin
        fail("both queues written in one cycle");
      end
      if ((write_sop || write_eop) && !(video_write || control_write)) begin
        fail("record flag without a write");
      end
      if (video_write) begin
        video_writes++;
      end
      if (control_write) begin
        control_writes++;
      end
      if (record_dropped) begin
        observed_drops++;
      end
      if ((video_write || control_write) && write_sop) begin
        observed_headers++;
        header_opens = write_data[57];
        if (cycle - first_cycle != HEADER_OFFSET) begin
          fail($sformatf("header word at offset %0d, expected %0d", cycle - first_cycle, HEADER_OFFSET));
        end
        want_first_payload = 1'b1;
      end else if ((video_write || control_write) && want_first_payload) begin
        want_first_payload = 1'b0;
        if (!write_eop) begin
          if (cycle - first_cycle != PAYLOAD_OFFSET) begin
            fail($sformatf("first payload word at offset %0d, expected %0d (%s)", cycle - first_cycle, PAYLOAD_OFFSET, header_opens ? "opening" : "continuing"));
          end
          if (cycle - first_cycle > PAYLOAD_BUDGET) begin
            fail("first payload word over budget");
          end
          if (header_opens) begin
            open_latency_checks++;
          end else begin
            continue_latency_checks++;
          end
        end
      end
    end
  end

  // reference model of the link layer
  function automatic logic [31:0] corrected_stamp(input logic [35:0] stamp, input logic [15:0] delay);
    logic [35:0] corrected;
    corrected = stamp - {20'd0, delay};
    corrected = corrected + 36'd8;
    return corrected[35:4];
  endfunction

  function automatic void push_word(input logic video, input logic [63:0] data, input logic sop, input logic eop);
    entry_t entry;
    entry.data = data;
    entry.sop = sop;
    entry.eop = eop;
    if (video) begin
      expected_video.push_back(entry);
    end else begin
      expected_control.push_back(entry);
    end
  endfunction

  function automatic void model_codeword(input codeword_t bytes, input int index, input logic [35:0] stamp, input logic [3:0] status,
                                         input logic uncorrectable, input logic [3:0] corrected);
    logic       slot_start;
    logic       uplink;
    logic       opens;
    logic       continues;
    int         length;
    int         count;
    int         base;
    logic       more;
    logic [3:0] kind;
    logic       video;
    logic       enabled;
    int         free;
    logic       drop;
    logic [63:0] word;

    slot_start = (index == 0) || (index == 8 - uplink_slots);
    uplink = (uplink_slots != 0) && (index >= 8 - uplink_slots);
    if (slot_start) begin
      model_mute = 1'b0;
    end
    continues = model_active && !slot_start;
    opens = !continues && !model_mute && (bytes[0] == PACKET_MARK);
    if (!continues) begin
      model_active = 1'b0;
    end

    if (opens || continues) begin
      if (opens) begin
        length = {bytes[2], bytes[3]};
        count = (length > 215) ? 215 : length;
        more = length > 215;
        model_remaining = length - count;
        kind = uplink ? KIND_UPLINK : ((bytes[16] == 8'h01) ? KIND_VIDEO : KIND_CONTROL);
        model_kind = kind;
        model_stream = bytes[17];
        model_flags = bytes[1];
        model_key = bytes[8];
        model_number = {bytes[9], bytes[10], bytes[11], bytes[12]};
        model_dropped = 1'b0;
        base = 24;
      end else begin
        count = (model_remaining > 239) ? 239 : model_remaining;
        more = model_remaining > 239;
        model_remaining = model_remaining - count;
        kind = model_kind;
        base = 0;
      end
      model_active = more;
      video = kind == KIND_VIDEO;
      enabled = (kind == KIND_VIDEO) ? filter[0] : ((kind == KIND_CONTROL) ? filter[1] : filter[2]);
      free = video ? (VIDEO_DEPTH - (video_writes - video_pops)) : (CONTROL_DEPTH - (control_writes - control_pops));
      drop = enabled && (free < 32 || (continues && model_dropped));
      if (drop) begin
        model_dropped = 1'b1;
        model_loss = 1'b1;
        expected_drops++;
      end else if (enabled) begin
        expected_records++;
        push_word(video, {kind, LINK, opens, model_loss, status, 1'b0, 3'(index), model_stream, model_flags, corrected_stamp(stamp, cable_delay)}, 1'b1, 1'b0);
        model_loss = 1'b0;
        for (int w = 0; w < (count + 7) / 8; w++) begin
          word = '0;
          for (int b = 0; b < 8; b++) begin
            if (8 * w + b < count) begin
              word[63 - 8 * b -: 8] = bytes[base + 8 * w + b];
            end
          end
          push_word(video, word, 1'b0, 1'b0);
        end
        push_word(video, {8'(count), uncorrectable, !more, 2'b00, corrected, model_key, model_number, 8'h00}, 1'b0, 1'b1);
      end
    end

    if (uncorrectable) begin
      model_active = 1'b0;
      model_mute = 1'b1;
    end
  endfunction

  // decoder stream driver
  task automatic send_codeword(input codeword_t bytes, input int index, input logic [35:0] stamp, input logic [3:0] status,
                               input logic uncorrectable, input logic [3:0] corrected, input int done_delay, input int gap);
    for (int i = 0; i < BEATS; i++) begin
      @(negedge clk);
      if (i == 0) begin
        first_cycle = cycle;
        dec_cw_index = 3'(index);
        dec_cw_stamp = stamp;
        dec_status = status;
      end
      if (i == DECIDE_OFFSET) begin
        model_codeword(bytes, index, stamp, status, uncorrectable, corrected);
      end
      dec_valid = 1'b1;
      dec_first = i == 0;
      dec_last = i == BEATS - 1;
      dec_count = 3'((DATA_BYTES - S * i < S) ? DATA_BYTES - S * i : S);
      for (int j = 0; j < S; j++) begin
        dec_data[WIDTH - 1 - 8 * j -: 8] = (S * i + j < DATA_BYTES) ? bytes[S * i + j] : 8'($urandom);
      end
      if (i == BEATS - 1 && done_delay == 0) begin
        dec_done = 1'b1;
        dec_uncorrectable = uncorrectable;
        dec_error_count = corrected;
      end
    end
    @(negedge clk);
    dec_valid = 1'b0;
    dec_first = 1'b0;
    dec_last = 1'b0;
    dec_data = WIDTH'($urandom);
    dec_done = 1'b0;
    for (int i = 1; i <= done_delay; i++) begin
      if (i == done_delay) begin
        dec_done = 1'b1;
        dec_uncorrectable = uncorrectable;
        dec_error_count = corrected;
      end
      @(negedge clk);
      dec_done = 1'b0;
    end
    dec_uncorrectable = 1'($urandom);
    dec_error_count = 4'($urandom);
    dec_cw_index = 3'($urandom);
    dec_cw_stamp = {4'($urandom), 32'($urandom)};
    dec_status = 4'($urandom);
    repeat (gap) @(negedge clk);
  endtask

  task automatic send_break();
    @(negedge clk);
    dec_break = 1'b1;
    model_active = 1'b0;
    model_mute = 1'b0;
    @(negedge clk);
    dec_break = 1'b0;
  endtask

  // codeword builders
  function automatic codeword_t random_bytes();
    codeword_t bytes;
    for (int b = 0; b < DATA_BYTES; b++) begin
      bytes[b] = 8'($urandom);
    end
    return bytes;
  endfunction

  function automatic codeword_t opening(input int length, input logic [7:0] payload_type);
    codeword_t bytes;
    bytes = random_bytes();
    bytes[0] = PACKET_MARK;
    bytes[2] = 8'(length >> 8);
    bytes[3] = 8'(length);
    bytes[16] = payload_type;
    return bytes;
  endfunction

  function automatic codeword_t idle();
    codeword_t bytes;
    bytes = random_bytes();
    if (bytes[0] == PACKET_MARK) begin
      bytes[0] = 8'h00;
    end
    return bytes;
  endfunction

  function automatic logic [35:0] random_stamp();
    return {4'($urandom), 32'($urandom)};
  endfunction

  // send one codeword with random timing
  task automatic send(input codeword_t bytes, input int index, input logic uncorrectable = 1'b0);
    send_codeword(bytes, index, random_stamp(), 4'($urandom), uncorrectable, 4'($urandom_range(8)), $urandom_range(6), DELAY + 4 + $urandom_range(30));
  endtask

  task automatic drain();
    int limit;
    limit = 0;
    while ((expected_video.size() != 0 || expected_control.size() != 0) && limit < 5000) begin
      @(negedge clk);
      limit++;
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic check_phase(input string name);
    drain();
    if (expected_video.size() != 0 || expected_control.size() != 0) begin
      fail($sformatf("%s: %0d video and %0d control words never came out", name, expected_video.size(), expected_control.size()));
      expected_video.delete();
      expected_control.delete();
    end
    if (observed_drops != expected_drops) begin
      fail($sformatf("%s: %0d records dropped, expected %0d", name, observed_drops, expected_drops));
    end
    if (observed_headers != expected_records) begin
      fail($sformatf("%s: %0d records written, expected %0d", name, observed_headers, expected_records));
    end
    $display("phase %-12s done at cycle %0d: %0d records, %0d dropped, %0d errors", name, cycle, expected_records, expected_drops, errors);
  endtask

  // stimulus
  initial begin
    codeword_t bytes;
    int        length;
    int        remaining;
    int        seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("follower and queues, %0d symbols a cycle, seed %0d", S, seed);
    $display("expected offsets from the first beat: header %0d, first payload %0d", HEADER_OFFSET, PAYLOAD_OFFSET);

    errors = 0;
    cycle = 0;
    rst = 1'b1;
    dec_valid = 1'b0;
    dec_first = 1'b0;
    dec_last = 1'b0;
    dec_data = '0;
    dec_count = '0;
    dec_cw_index = '0;
    dec_cw_stamp = '0;
    dec_status = '0;
    dec_done = 1'b0;
    dec_uncorrectable = 1'b0;
    dec_error_count = '0;
    dec_break = 1'b0;
    cable_delay = 16'h0123;
    uplink_slots = 2'd0;
    filter = 3'b111;
    pop_percent = 100;
    video_hold = 1'b0;
    control_hold = 1'b0;
    model_active = 1'b0;
    model_dropped = 1'b0;
    model_mute = 1'b0;
    model_loss = 1'b0;
    model_remaining = 0;
    expected_drops = 0;
    expected_records = 0;
    video_writes = 0;
    control_writes = 0;
    video_pops = 0;
    control_pops = 0;
    observed_drops = 0;
    observed_headers = 0;
    open_latency_checks = 0;
    continue_latency_checks = 0;
    bypass_checks = 0;
    popped_records = 0;
    want_first_payload = 1'b0;
    check_video_bypass = 1'b0;
    check_control_bypass = 1'b0;
    repeat (10) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);
    if (video_free != 10'(VIDEO_DEPTH) || control_free != 8'(CONTROL_DEPTH)) begin
      fail("free counts after reset");
    end

    // opening, idle and continuing codewords in one frame
    send(opening(100, 8'h01), 0);
    send(idle(), 1);
    send(opening(0, 8'h02), 2);
    send(opening(215, 8'h07), 3);
    send(opening(215 + 239 + 10, 8'h01), 4);
    send(random_bytes(), 5);
    send(random_bytes(), 6);
    send(idle(), 7);
    send(opening(1, 8'h01), 0);
    send(opening(216, 8'h02), 1);
    send(random_bytes(), 2);
    send(opening(8, 8'h01), 3);
    send(opening(9, 8'h01), 4);
    send(opening(215 + 239, 8'h01), 5);
    send(random_bytes(), 6);
    send(opening(215 + 1, 8'h01), 7);
    check_phase("basic");

    // uplink slots cut the packet in progress
    uplink_slots = 2'd2;
    send(opening(500, 8'h01), 5);
    send(opening(300, 8'h01), 6);
    send(random_bytes(), 7);
    send(opening(400, 8'h02), 0);
    uplink_slots = 2'd1;
    send(random_bytes(), 1);
    send(opening(600, 8'h02), 6);
    send(opening(20, 8'h01), 7);
    uplink_slots = 2'd3;
    send(opening(700, 8'h01), 4);
    send(opening(700, 8'h01), 5);
    send(random_bytes(), 6);
    send(random_bytes(), 7);
    check_phase("uplink");

    // uncorrectable codewords mute the link until the next slot start
    uplink_slots = 2'd3;
    send(opening(800, 8'h01), 0);
    send(random_bytes(), 1, 1'b1);
    send(opening(30, 8'h01), 2);
    send(opening(30, 8'h02), 3);
    send(opening(40, 8'h01), 4);
    send(opening(50, 8'h02), 5);
    send(opening(50, 8'h02), 6);
    send(opening(60, 8'h01), 7, 1'b1);
    send(opening(60, 8'h01), 0);
    send(idle(), 1, 1'b1);
    send(opening(60, 8'h01), 2);
    send_break();
    send(opening(70, 8'h01), 3);
    check_phase("uncorrectable");

    // a break ends the packet in progress
    uplink_slots = 2'd0;
    send(opening(900, 8'h01), 0);
    send_break();
    send(opening(80, 8'h02), 1);
    send(opening(900, 8'h02), 2);
    send(random_bytes(), 3);
    send_break();
    send(random_bytes(), 4);
    send(opening(10, 8'h01), 5);
    check_phase("break");

    // filters remove whole kinds without counting
    filter = 3'b110;
    uplink_slots = 2'd1;
    send(opening(500, 8'h01), 0);
    send(random_bytes(), 1);
    send(opening(50, 8'h02), 2);
    send(opening(50, 8'h01), 3);
    send(opening(50, 8'h01), 7);
    filter = 3'b011;
    send(opening(50, 8'h01), 0);
    send(opening(50, 8'h02), 6);
    send(opening(50, 8'h02), 7);
    filter = 3'b101;
    send(opening(300, 8'h02), 0);
    send(random_bytes(), 1);
    send(opening(50, 8'h01), 2);
    filter = 3'b111;
    check_phase("filter");

    // a full video queue drops records, then the loss flag follows
    uplink_slots = 2'd0;
    video_hold = 1'b1;
    for (int i = 0; i < 20; i++) begin
      send(opening(215, 8'h01), i % 8);
    end
    send(opening(215 + 239 + 100, 8'h01), 4);
    video_hold = 1'b0;
    repeat (700) @(negedge clk);
    send(random_bytes(), 5);
    send(random_bytes(), 6);
    send(opening(50, 8'h02), 7);
    send(opening(50, 8'h01), 0);
    check_phase("video full");

    // a full control queue
    control_hold = 1'b1;
    for (int i = 0; i < 6; i++) begin
      send(opening(215, 8'h02), 1 + i);
    end
    control_hold = 1'b0;
    send(opening(50, 8'h01), 7);
    send(opening(50, 8'h02), 0);
    check_phase("control full");

    // random traffic with a slow and stalling merge
    for (int frame = 0; frame < 60; frame++) begin
      uplink_slots = 2'($urandom);
      cable_delay = 16'($urandom);
      filter = ($urandom_range(9) == 0) ? 3'($urandom) : 3'b111;
      pop_percent = 20 + $urandom_range(80);
      video_hold = $urandom_range(4) == 0;
      control_hold = $urandom_range(4) == 0;
      for (int k = 0; k < 8; k++) begin
        case ($urandom_range(9))
          0: bytes = idle();
          1, 2, 3: bytes = random_bytes();
          default: bytes = opening(($urandom_range(3) == 0) ? $urandom_range(1200) : $urandom_range(240), 8'($urandom_range(3)));
        endcase
        send(bytes, k, $urandom_range(19) == 0);
        if ($urandom_range(29) == 0) begin
          send_break();
        end
      end
      if (frame % 20 == 19) begin
        video_hold = 1'b0;
        control_hold = 1'b0;
        pop_percent = 100;
        check_phase("random");
      end
    end

    // summary
    video_hold = 1'b0;
    control_hold = 1'b0;
    pop_percent = 100;
    drain();
    if (video_free != 10'(VIDEO_DEPTH) || control_free != 8'(CONTROL_DEPTH)) begin
      fail($sformatf("free counts %0d and %0d after the queues drained", video_free, control_free));
    end
    if (open_latency_checks == 0 || continue_latency_checks == 0 || bypass_checks == 0) begin
      fail("latency of opening or continuing records, or cut-through, never checked");
    end
    $display("latency checked on %0d opening and %0d continuing records, cut-through on %0d words", open_latency_checks, continue_latency_checks, bypass_checks);
    $display("%0d records popped, %0d dropped", popped_records, observed_drops);
    $display("bank reads checked: video %0d and %0d, control %0d; read data changes: %0d, %0d and %0d",
             u_video_bank0_check.held_checks, u_video_bank1_check.held_checks, u_control_bank_check.held_checks,
             u_video_bank0_check.changes, u_video_bank1_check.changes, u_control_bank_check.changes);
    if (u_video_bank0_check.held_checks == 0 || u_video_bank1_check.held_checks == 0 || u_control_bank_check.held_checks == 0) begin
      fail("a bank was never read");
    end
    errors += u_video_bank0_check.errors + u_video_bank1_check.errors + u_control_bank_check.errors;
    if (errors != 0) begin
      $display("FAILED with %0d errors", errors);
      $fatal(1, "follower and queue test failed");
    end
    $display("PASSED");
    $finish;
  end

  // stop a hung run
  initial begin
    #2000000;
    $fatal(1, "timeout");
  end

endmodule

// Link follower edge-case testbench

`timescale 1ns/1ps

module link_follower_tb;

  import woldgate_pkg::*;

  parameter int SYMBOLS_PER_CYCLE = 4;

  localparam int S = SYMBOLS_PER_CYCLE;
  localparam int WIDTH = 8 * S;
  localparam int BEATS = (DATA_BYTES + S - 1) / S;
  localparam int DELAY = HEADER_BYTES / S;
  localparam logic [1:0] LINK = 2'd1;
  localparam logic [15:0] CABLE_DELAY = 16'h0234;

  // The follower has read the codeword fields by its prepare step, one beat before the
  // decide beat, so the bench changes them at the decide beat.
  localparam int FIRST_WORD_BEAT = (32 + S - 1) / S - 1;
  localparam int DECIDE_BEAT = FIRST_WORD_BEAT - 1;

  typedef logic [7:0] codeword_t [DATA_BYTES];

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             dec_valid = 1'b0;
  logic [WIDTH-1:0] dec_data = '0;
  logic [2:0]       dec_count = '0;
  logic             dec_first = 1'b0;
  logic             dec_last = 1'b0;
  logic [2:0]       dec_cw_index = '0;
  logic [35:0]      dec_cw_stamp = '0;
  logic [3:0]       dec_status = '0;
  logic             dec_done = 1'b0;
  logic             dec_break = 1'b0;
  logic             video_write;
  logic             control_write;
  logic [63:0]      write_data;
  logic             write_sop;
  logic             write_eop;
  logic             record_dropped;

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
    .dec_uncorrectable (1'b0),
    .dec_error_count   (4'd0),
    .dec_break         (dec_break),
    .cable_delay       (CABLE_DELAY),
    .uplink_slots      (2'd0),
    .filter            (3'b111),
    .video_write       (video_write),
    .control_write     (control_write),
    .write_data        (write_data),
    .write_sop         (write_sop),
    .write_eop         (write_eop),
    .video_free        (10'd512),
    .control_free      (8'd128),
    .record_dropped    (record_dropped)
  );

  int          cycle = 0;
  int          errors = 0;
  logic [63:0] expected_headers [$];
  int          headers_checked = 0;
  int          breaks_sent = 0;
  int          resets_checked = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL S=%0d cycle %0d: %s", S, cycle, message);
    end
  endfunction

  // compare every header with the next one expected
  always @(posedge clk) begin
    logic [63:0] expected;
    if (!rst && (video_write || control_write) && write_sop) begin
      if (expected_headers.size() == 0) begin
        fail($sformatf("unexpected record, header %016h", write_data));
      end else begin
        expected = expected_headers.pop_front();
        headers_checked++;
        if (write_data !== expected) begin
          fail($sformatf("header %016h, expected %016h", write_data, expected));
        end
      end
    end
  end

  // codeword builders
  function automatic codeword_t idle();
    codeword_t bytes;
    for (int b = 0; b < DATA_BYTES; b++) begin
      bytes[b] = 8'($urandom);
    end
    if (bytes[0] == PACKET_MARK) begin
      bytes[0] = 8'h00;
    end
    return bytes;
  endfunction

  function automatic codeword_t opening(int length);
    codeword_t bytes;
    bytes = idle();
    bytes[0] = PACKET_MARK;
    bytes[2] = 8'(length >> 8);
    bytes[3] = 8'(length);
    bytes[16] = 8'h01;
    return bytes;
  endfunction

  // header of a codeword of the packet that the opening codeword started
  function automatic logic [63:0] header_of(codeword_t packet, bit opens, int index, logic [35:0] stamp,
                                            logic [3:0] status);
    logic [35:0] corrected;
    corrected = stamp - {20'd0, CABLE_DELAY} + 36'd8;
    return {KIND_VIDEO, LINK, opens, 1'b0, status, 1'b0, 3'(index), packet[17], packet[1], corrected[35:4]};
  endfunction

  // Play one codeword as the decoder would, with a break at one beat if asked, or cut at a
  // beat for a reset. An expected record takes its kind, stream and flags from the packet's
  // opening codeword.
  task automatic play(codeword_t bytes, int index, bit expect_record, codeword_t packet, int break_beat = -1,
                      int cut_beat = -1);
    logic [35:0] stamp;
    logic [3:0]  status;
    stamp = {4'($urandom), 32'($urandom)};
    status = 4'($urandom);
    if (expect_record) begin
      expected_headers.push_back(header_of(packet, bytes[0] == PACKET_MARK, index, stamp, status));
    end
    for (int i = 0; i < BEATS; i++) begin
      @(negedge clk);
      if (i == cut_beat) begin
        dec_valid = 1'b0;
        dec_first = 1'b0;
        dec_last = 1'b0;
        return;
      end
      if (i == 0) begin
        dec_cw_index = 3'(index);
        dec_cw_stamp = stamp;
        dec_status = status;
      end
      if (i == DECIDE_BEAT) begin
        dec_cw_index = ~dec_cw_index;
        dec_cw_stamp = ~dec_cw_stamp;
        dec_status = ~dec_status;
      end
      dec_break = i == break_beat;
      if (i == break_beat) begin
        breaks_sent++;
      end
      dec_valid = 1'b1;
      dec_first = i == 0;
      dec_last = i == BEATS - 1;
      dec_count = 3'((DATA_BYTES - S * i < S) ? DATA_BYTES - S * i : S);
      for (int j = 0; j < S; j++) begin
        dec_data[WIDTH - 1 - 8 * j -: 8] = (S * i + j < DATA_BYTES) ? bytes[S * i + j] : 8'($urandom);
      end
      dec_done = i == BEATS - 1;
    end
    @(negedge clk);
    dec_valid = 1'b0;
    dec_first = 1'b0;
    dec_last = 1'b0;
    dec_done = 1'b0;
    dec_break = 1'b0;
    repeat (DELAY + 4 + $urandom_range(20)) @(negedge clk);
  endtask

  task automatic settle(string phase);
    repeat (40) @(negedge clk);
    if (expected_headers.size() != 0) begin
      fail($sformatf("%s: %0d expected records never written", phase, expected_headers.size()));
      expected_headers.delete();
    end
    $display("S=%0d phase %-9s done at cycle %0d: %0d headers checked, %0d errors", S, phase, cycle,
             headers_checked, errors);
  endtask

  initial begin
    codeword_t packet;
    int        seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed + S));
    $display("link follower, %0d symbols a cycle, seed %0d, fields change at beat %0d", S, seed, DECIDE_BEAT);
    repeat (6) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // headers take the fields of the first beat, not later values
    for (int i = 0; i < 16; i++) begin
      packet = opening($urandom_range(215));
      play(packet, i % 8, 1'b1, packet);
    end
    for (int i = 0; i < 4; i++) begin
      packet = opening(216 + $urandom_range(238));
      play(packet, 2 * i, 1'b1, packet);
      play(idle(), 2 * i + 1, 1'b1, packet);
    end
    settle("fields");

    // a break before the decide step ends the packet of the codeword in flight
    for (int i = 0; i < 12; i++) begin
      packet = opening(900);
      play(packet, 2, 1'b1, packet, $urandom_range(DECIDE_BEAT - 1));
      play(idle(), 3, 1'b0, packet);
      packet = opening(40);
      play(packet, 4, 1'b1, packet);
    end
    settle("break");

    // a reset empties the delay line of continuing beats
    for (int i = 0; i < 4; i++) begin
      packet = opening(900);
      play(packet, 0, 1'b1, packet);
      play(idle(), 1, 1'b1, packet, -1, FIRST_WORD_BEAT + 4);
      @(negedge clk);
      rst = 1'b1;
      repeat (2) @(negedge clk);
      for (int k = 0; k < DELAY; k++) begin
        if (u_follower.delay_valid[k] !== 1'b0) begin
          fail($sformatf("delay line stage %0d still valid in reset", k));
        end
      end
      rst = 1'b0;
      resets_checked++;
      repeat (DELAY + 4) begin
        @(negedge clk);
        if (u_follower.beat_valid !== 1'b0) begin
          fail("a beat reached the payload path after the reset without a decoder beat");
        end
      end
      packet = opening(30);
      play(packet, 0, 1'b1, packet);
    end
    settle("reset");

    $display("S=%0d: %0d headers checked, %0d breaks, %0d resets", S, headers_checked, breaks_sent, resets_checked);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL with %0d errors", errors);
      $error("link follower test failed");
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #2000000;
    $display("FAIL: timeout");
    $error("link follower test timed out");
    $finish;
  end

endmodule

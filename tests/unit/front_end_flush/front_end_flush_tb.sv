// Lane front end flush testbench

`timescale 1ns/1ps

module front_end_flush_tb;

  import woldgate_pkg::*;

  localparam int TRIALS = 40;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [63:0] lane_data = '0;
  logic        lane_valid = 1'b0;
  logic [3:0]  lane_status = 4'b0001;
  logic [11:0] count_lane = '0;
  logic        flushing = 1'b0;
  logic        write_enable;
  lane_word_t  write_word;

  lane_front_end u_front_end (
    .clk            (clk),
    .rst            (rst),
    .lane_data      (lane_data),
    .lane_valid     (lane_valid),
    .lane_status    (lane_status),
    .count_lane     (count_lane),
    .lock_threshold (3'd1),
    .loss_threshold (3'd3),
    .bit_time       (16'd6042),
    .flushing       (flushing),
    .write_enable   (write_enable),
    .write_word     (write_word)
  );

  int          cycle = 0;
  int          errors = 0;
  int          offset;
  int          line = 0;
  logic [63:0] aligned_previous = '0;
  logic [63:0] aligned_current = '0;

  // what the checks saw
  bit          flushing_last = 1'b0;
  bit          after_flush = 1'b0;
  int          words_total = 0;
  int          resumed = 0;
  int          flush_edges = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // lane clock
  always #2 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    count_lane <= count_lane + 12'd6;
  end

  // play frames at a fixed bit offset, one PHY word an edge
  function automatic logic [63:0] next_aligned();
    logic [63:0] word;
    word = (line % FRAME_WORDS == 0) ? SYNC_WORD : {$urandom, $urandom};
    line++;
    return word;
  endfunction

  always @(negedge clk) begin
    if (!rst) begin
      aligned_previous = aligned_current;
      aligned_current = next_aligned();
      lane_data <= 64'({aligned_previous, aligned_current} >> offset);
      lane_valid <= 1'b1;
    end
  end

  // The buffer refuses words while it flushes. The word offered in the first flush cycle
  // was formed a cycle earlier, so only the next ones count.
  always @(posedge clk) begin
    if (!rst) begin
      if (write_enable) begin
        words_total++;
      end
      if (flushing) begin
        flush_edges++;
      end
      if (write_enable && !write_word.cut && flushing_last) begin
        fail($sformatf("word offered after a whole cycle of flushing (frame_first %b, cw_start %b)",
                       write_word.frame_first, write_word.cw_start));
      end
      if (write_enable && !flushing && after_flush) begin
        after_flush = 1'b0;
        resumed++;
        if (!write_word.frame_first) begin
          fail("first word after a flush is not the first word of a frame");
        end
      end
      if (flushing_last && !flushing) begin
        after_flush = 1'b1;
      end
      flushing_last = flushing;
    end
  end

  initial begin
    int seed;
    int length;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    offset = $urandom_range(1, 63);
    $display("front end flush: seed %0d, sync offset %0d bits, %0d flushes", seed, offset, TRIALS);

    // reset, then lock on the first frame
    repeat (4) @(negedge clk);
    rst = 1'b0;
    while (!write_enable) @(negedge clk);
    $display("forwarding from cycle %0d", cycle);

    // flush in the middle of forwarded frames
    for (int trial = 0; trial < TRIALS; trial++) begin
      repeat ($urandom_range(300, 40)) @(negedge clk);
      while (!write_enable) @(negedge clk);
      length = $urandom_range(20, 3);
      flushing = 1'b1;
      repeat (length) @(negedge clk);
      flushing = 1'b0;
      while (after_flush || flushing_last) @(negedge clk);
    end
    repeat (10) @(negedge clk);

    $display("%0d words offered, %0d flushes over %0d edges, forwarding resumed %0d times", words_total, TRIALS,
             flush_edges, resumed);
    if (resumed != TRIALS) begin
      fail($sformatf("forwarding resumed after %0d of %0d flushes", resumed, TRIALS));
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL with %0d errors", errors);
      $error("front end flush test failed");
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #2000000;
    $display("FAIL: timeout");
    $error("front end flush test timed out");
    $finish;
  end

endmodule

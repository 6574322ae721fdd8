// Merge unit test

module merge_test (
  input  logic clk,
  output logic done,
  output int   errors
);

  localparam int SOURCES = 10;

  typedef struct packed {
    logic [63:0] data;
    logic        sop;
    logic        eop;
    logic [3:0]  source;
    longint      pop_cycle;
  } word_t;

  logic         rst;
  logic [9:0]   head_valid;
  logic [639:0] head_data;
  logic [9:0]   head_sop;
  logic [9:0]   head_eop;
  logic [9:0]   head_complete;
  logic [9:0]   head_pop;
  logic         out_credit;
  logic [63:0]  out_data;
  logic         out_valid;
  logic         out_sop;
  logic         out_eop;

  merge dut (
    .clk(clk),
    .rst(rst),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_sop(head_sop),
    .head_eop(head_eop),
    .head_complete(head_complete),
    .head_pop(head_pop),
    .out_credit(out_credit),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_sop(out_sop),
    .out_eop(out_eop)
  );

  // source models
  localparam int SOURCE_DEPTH = 1024;
  word_t  source_words [SOURCES][SOURCE_DEPTH];
  int     source_first [SOURCES];
  int     source_size [SOURCES];
  bit     presented [SOURCES];
  int     gap_left [SOURCES];
  longint head_since [SOURCES];
  longint complete_since [SOURCES];
  int     live_length [SOURCES];
  int     live_next [SOURCES];
  logic [31:0] live_stamp [SOURCES];
  int     live_serial [SOURCES];
  int     live_interval [SOURCES];
  int     live_wait [SOURCES];
  int     gap_max;
  int     serial;

  // receiver model
  localparam int CREDIT_NONE = 0;
  localparam int CREDIT_ALWAYS = 1;
  localparam int CREDIT_RANDOM = 2;
  localparam int CREDIT_QUOTA = 3;
  int     credit_mode;
  int     credit_percent;
  int     credit_quota;
  int     model_credit;
  bit     model_in_record;
  int     model_source;
  word_t  expected_out [$];
  int     header_log [$];
  longint cycle;
  longint sent_words;
  longint out_words;
  longint header_choices;
  bit     strict;
  int     record_words;

  function automatic bit stamp_older(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return difference[31];
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("merge: FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  // keep each source's words in a ring
  function automatic word_t source_front(input int source);
    return source_words[source][source_first[source]];
  endfunction

  function automatic void source_pop(input int source);
    source_first[source] = (source_first[source] + 1) % SOURCE_DEPTH;
    source_size[source]--;
  endfunction

  // the head record is complete when a trailer is in the source
  function automatic bit source_complete(input int source);
    for (int k = 0; k < source_size[source]; k++) begin
      if (source_words[source][(source_first[source] + k) % SOURCE_DEPTH].eop) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void source_push(input int source, input word_t word);
    source_words[source][(source_first[source] + source_size[source]) % SOURCE_DEPTH] = word;
    source_size[source]++;
  endfunction

  // cycle of the last trailer's pop
  // The merge waits two cycles after a trailer, so that the finished source's next header is compared.
  int trailer_cycle = -10;

  // check one cycle and advance the models
  always @(posedge clk) begin
    int popped;
    int pops;
    int expected;
    bit candidate [SOURCES];
    bit any_candidate;
    bit any_complete;
    int expected_complete;
    word_t word;
    word_t front;
    logic [9:0]   next_valid;
    logic [639:0] next_data;
    logic [9:0]   next_sop;
    logic [9:0]   next_eop;
    logic [9:0]   next_complete;

    popped = -1;
    pops = 0;
    if (rst) begin
      model_credit = 0;
      model_in_record = 0;
      expected_out.delete();
      for (int i = 0; i < SOURCES; i++) begin
        presented[i] = 0;
        gap_left[i] = 0;
        live_length[i] = 0;
        live_next[i] = 0;
      end
    end else begin
      // check the output word against the pops of the last cycle
      if (out_valid) begin
        out_words++;
        if (expected_out.size() == 0) begin
          fail("output word without a pop");
        end else begin
          front = expected_out.pop_front();
          if (front.pop_cycle != cycle - 1) begin
            fail($sformatf("output word popped at %0d came late", front.pop_cycle));
          end
          if (out_data != front.data || out_sop != front.sop || out_eop != front.eop) begin
            fail($sformatf("output %h sop %0d eop %0d, expected %h sop %0d eop %0d", out_data, out_sop, out_eop, front.data, front.sop, front.eop));
          end
        end
      end else if (expected_out.size() != 0) begin
        fail("popped word missing on the output");
        expected_out.delete();
      end

      // collect the pops
      for (int i = 0; i < SOURCES; i++) begin
        if (head_pop[i]) begin
          pops++;
          popped = i;
          if (!head_valid[i]) begin
            fail($sformatf("pop of source %0d without a head", i));
          end
        end
      end
      if (pops > 1) begin
        fail("more than one pop in a cycle");
      end
      if (pops == 1 && model_credit < 1) begin
        fail("word sent without credit");
      end

      // find the heads the merge must have seen
      // While a record that was complete two cycles ago waits, records still being written are passed over.
      any_candidate = 0;
      any_complete = 0;
      expected = -1;
      expected_complete = -1;
      for (int i = 0; i < SOURCES; i++) begin
        candidate[i] = head_valid[i] && head_sop[i] && head_since[i] <= cycle - 2;
        if (candidate[i]) begin
          any_candidate = 1;
          if (expected < 0 || stamp_older(head_data[64*i +: 32], head_data[64*expected +: 32])) begin
            expected = i;
          end
          if (head_complete[i] && complete_since[i] <= cycle - 2) begin
            any_complete = 1;
            if (expected_complete < 0 || stamp_older(head_data[64*i +: 32], head_data[64*expected_complete +: 32])) begin
              expected_complete = i;
            end
          end
        end
      end
      if (any_complete) begin
        expected = expected_complete;
      end

      // check order, framing and budget
      if (pops == 1 && popped >= 0 && head_valid[popped]) begin
        if (model_in_record) begin
          if (popped != model_source) begin
            fail($sformatf("left source %0d mid-record for source %0d", model_source, popped));
          end
        end else begin
          header_choices++;
          if (cycle <= trailer_cycle + 2) begin
            fail($sformatf("header of source %0d chosen %0d cycles after a trailer", popped, cycle - trailer_cycle));
          end
          if (!head_sop[popped]) begin
            fail($sformatf("record from source %0d started without a header", popped));
          end else if (!candidate[popped]) begin
            fail($sformatf("chose source %0d before its header could be compared", popped));
          end else if (strict && popped != expected) begin
            fail($sformatf("chose source %0d stamp %h, oldest is source %0d stamp %h", popped, head_data[64*popped +: 32], expected, head_data[64*expected +: 32]));
          end
          header_log.push_back(popped);
        end
      end else if (model_credit >= 1 && strict) begin
        if (model_in_record && head_valid[model_source] && head_since[model_source] <= cycle) begin
          fail($sformatf("stalled on a waiting word of source %0d", model_source));
        end
        if (!model_in_record && any_candidate && cycle > trailer_cycle + 2) begin
          fail("stalled with a header waiting three cycles");
        end
      end

      // count credits as the receiver sees them
      model_credit = model_credit + (out_credit ? 1 : 0) - pops;

      // take the popped word off its source
      if (pops == 1 && popped >= 0 && head_valid[popped] && source_size[popped] != 0) begin
        word = source_front(popped);
        source_pop(popped);
        word.pop_cycle = cycle;
        expected_out.push_back(word);
        sent_words++;
        record_words = word.sop ? 1 : record_words + 1;
        model_in_record = !word.eop;
        if (word.eop) begin
          trailer_cycle = cycle;
        end
        model_source = popped;
        presented[popped] = 0;
        gap_left[popped] = (gap_max == 0) ? 0 : $urandom_range(gap_max, 0);
      end
    end

    // write the words of records still being made
    for (int i = 0; i < SOURCES; i++) begin
      if (rst) begin
        live_wait[i] = 0;
      end else if (live_next[i] < live_length[i]) begin
        if (live_wait[i] == 0) begin
          source_push(i, record_word(i, live_serial[i], live_stamp[i], live_next[i], live_length[i]));
          live_next[i]++;
          live_wait[i] = live_interval[i];
        end else begin
          live_wait[i]--;
        end
      end
    end

    // present the next heads
    next_valid = '0;
    next_data = '0;
    next_sop = '0;
    next_eop = '0;
    next_complete = '0;
    for (int i = 0; i < SOURCES; i++) begin
      if (!rst && !presented[i] && source_size[i] != 0) begin
        if (gap_left[i] == 0) begin
          presented[i] = 1;
          head_since[i] = cycle + 1;
        end else begin
          gap_left[i]--;
        end
      end
      if (presented[i]) begin
        front = source_front(i);
        next_valid[i] = 1'b1;
        next_data[64*i +: 64] = front.data;
        next_sop[i] = front.sop;
        next_eop[i] = front.eop;
        next_complete[i] = source_complete(i);
        if (next_complete[i] && !(head_complete[i] && head_valid[i])) begin
          complete_since[i] = cycle + 1;
        end
      end
    end
    head_valid <= next_valid;
    head_complete <= next_complete;
    head_data <= next_data;
    head_sop <= next_sop;
    head_eop <= next_eop;

    // grant credits for the next cycle, never above 1023 outstanding
    case (credit_mode)
      CREDIT_ALWAYS: out_credit <= model_credit < 1000;
      CREDIT_RANDOM: out_credit <= model_credit < 1000 && $urandom_range(99, 0) < credit_percent;
      CREDIT_QUOTA: begin
        out_credit <= credit_quota > 0;
        if (credit_quota > 0) begin
          credit_quota--;
        end
      end
      default: out_credit <= 1'b0;
    endcase

    cycle++;
  end

  // queue a record on a source
  task automatic push_record(input int source, input logic [31:0] stamp, input int length);
    word_t word;
    serial++;
    for (int k = 0; k < length; k++) begin
      word.source = 4'(source);
      word.pop_cycle = 0;
      word.sop = k == 0;
      word.eop = k == length - 1;
      if (k == 0) begin
        word.data = {4'(source), 12'(serial), 16'h0000, stamp};
      end else begin
        word.data = {4'(source), 12'(serial), 16'(k), 32'($urandom)};
      end
      source_push(source, word);
    end
  endtask

  // word K of a record of LENGTH words
  function automatic word_t record_word(input int source, input int number, input logic [31:0] stamp, input int k, input int length);
    word_t word;
    word.source = 4'(source);
    word.pop_cycle = 0;
    word.sop = k == 0;
    word.eop = k == length - 1;
    if (k == 0) begin
      word.data = {4'(source), 12'(number), 16'h0000, stamp};
    end else begin
      word.data = {4'(source), 12'(number), 16'(k), 32'($urandom)};
    end
    return word;
  endfunction

  // start a record whose words are written one every INTERVAL + 1 cycles
  task automatic push_live(input int source, input logic [31:0] stamp, input int length, input int interval);
    serial++;
    live_interval[source] = interval;
    live_serial[source] = serial;
    live_stamp[source] = stamp;
    live_next[source] = 0;
    live_length[source] = length;
  endtask

  function automatic int queued_words();
    int total;
    total = 0;
    for (int i = 0; i < SOURCES; i++) begin
      total += source_size[i] + live_length[i] - live_next[i];
    end
    return total;
  endfunction

  task automatic drain(input string phase);
    int waited;
    waited = 0;
    while ((queued_words() != 0 || expected_out.size() != 0) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (queued_words() != 0 || expected_out.size() != 0) begin
      fail($sformatf("%s: %0d words never left", phase, queued_words()));
    end
  endtask

  task automatic check_order(input string phase, input int order [$]);
    if (header_log.size() != order.size()) begin
      fail($sformatf("%s: %0d records out, expected %0d", phase, header_log.size(), order.size()));
    end else begin
      for (int k = 0; k < order.size(); k++) begin
        if (header_log[k] != order[k]) begin
          fail($sformatf("%s: record %0d came from source %0d, expected %0d", phase, k, header_log[k], order[k]));
        end
      end
    end
    $display("merge: %s order checked (%0d records)", phase, order.size());
  endtask

  task automatic reset_bench(input int cycles);
    @(negedge clk);
    rst = 1'b1;
    repeat (2) @(negedge clk);
    for (int i = 0; i < SOURCES; i++) begin
      source_size[i] = 0;
    end
    repeat (cycles - 4) @(negedge clk);
    credit_mode = CREDIT_NONE;
    repeat (2) @(negedge clk);
    rst = 1'b0;
  endtask

  initial begin
    int order [$];
    longint mark;
    logic [31:0] base;

    done = 1'b0;
    errors = 0;
    cycle = 0;
    serial = 0;
    gap_max = 0;
    credit_mode = CREDIT_NONE;
    credit_percent = 50;
    credit_quota = 0;
    sent_words = 0;
    out_words = 0;
    header_choices = 0;
    strict = 1;
    head_valid = '0;
    head_data = '0;
    head_sop = '0;
    head_eop = '0;
    head_complete = '0;
    out_credit = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      head_since[i] = 0;
      complete_since[i] = 0;
      live_interval[i] = 0;
      live_wait[i] = 0;
      live_length[i] = 0;
      live_next[i] = 0;
      source_first[i] = 0;
      source_size[i] = 0;
    end
    rst = 1'b1;
    repeat (10) @(negedge clk);
    rst = 1'b0;

    // order across the stamp wrap
    $display("merge: stamps across the 2^32 wrap");
    header_log.delete();
    push_record(2, 32'h0000_0010, 3);
    push_record(5, 32'hFFFF_FF80, 4);
    push_record(7, 32'hFFFF_FFF0, 2);
    repeat (8) @(negedge clk);
    credit_mode = CREDIT_ALWAYS;
    drain("wrap");
    order = '{5, 7, 2};
    check_order("wrap", order);

    // equal stamps go to the lower index
    $display("merge: equal stamps");
    credit_mode = CREDIT_NONE;
    header_log.delete();
    $display("merge: %0d credits banked", model_credit);
    push_record(9, 32'h0000_1234, 2);
    push_record(3, 32'h0000_1234, 3);
    push_record(6, 32'h0000_1234, 2);
    push_record(1, 32'h0000_1234, 5);
    push_record(0, 32'h0000_1235, 2);
    push_record(8, 32'hFFFF_FFFF, 2);
    push_record(4, 32'hFFFF_FFFF, 2);
    repeat (8) @(negedge clk);
    credit_mode = CREDIT_ALWAYS;
    drain("ties");
    order = '{4, 8, 1, 3, 6, 9, 0};
    check_order("ties", order);

    // stamps too far apart to order must not stall the merge
    $display("merge: stamps 2^31 apart in a circle");
    credit_mode = CREDIT_NONE;
    strict = 0;
    header_log.delete();
    push_record(7, 32'hAAAA_AAAB, 2);
    push_record(4, 32'h5555_5556, 3);
    push_record(1, 32'h0000_0000, 2);
    repeat (8) @(negedge clk);
    credit_mode = CREDIT_ALWAYS;
    drain("circle");
    order = '{1, 4, 7};
    check_order("circle", order);
    strict = 1;

    // credit arriving in the cycle of a send
    $display("merge: credit in the cycle of a send");
    credit_mode = CREDIT_NONE;
    repeat (4) @(negedge clk);
    push_record(4, 32'h0000_2000, 60);
    for (int wait_cycles = 0; wait_cycles < 50 && model_credit != 0; wait_cycles++) begin
      @(negedge clk);
    end
    if (model_credit != 0) begin
      fail("banked credits not used up before the credit test");
    end
    mark = sent_words;
    credit_quota = 21;
    credit_mode = CREDIT_QUOTA;
    repeat (40) @(negedge clk);
    if (sent_words - mark != 21) begin
      fail($sformatf("21 credits sent %0d words", sent_words - mark));
    end
    if (model_credit != 0) begin
      fail("credit count not back at zero");
    end
    credit_mode = CREDIT_ALWAYS;
    drain("credit in send cycle");
    $display("merge: 21 credits gave 21 words in consecutive cycles");

    // random traffic with gaps, stamps over the wrap
    $display("merge: random records with gaps and random credits");
    gap_max = 3;
    credit_mode = CREDIT_RANDOM;
    credit_percent = 70;
    base = 32'hFFFF_F000;
    for (int step = 0; step < 12000; step++) begin
      int source;
      @(negedge clk);
      source = $urandom_range(SOURCES - 1, 0);
      if ($urandom_range(99, 0) < 25 && source_size[source] < 40 && live_next[source] == live_length[source]) begin
        if (source >= 2 && $urandom_range(99, 0) < 30) begin
          push_live(source, base + 32'(step) + 32'($urandom_range(80, 0)) - 32'd40, $urandom_range(10, 2), $urandom_range(2, 0));
        end else begin
          push_record(source, base + 32'(step) + 32'($urandom_range(80, 0)) - 32'd40, $urandom_range(10, 1));
        end
      end
      if (step % 3000 == 2999) begin
        $display("merge: random step %0d, %0d words out, %0d records", step + 1, out_words, header_choices);
      end
    end
    credit_mode = CREDIT_ALWAYS;
    drain("random");

    // credits withheld and returned
    $display("merge: credits withheld and returned");
    for (int burst = 0; burst < 40; burst++) begin
      credit_mode = (burst % 2 == 0) ? CREDIT_NONE : CREDIT_RANDOM;
      credit_percent = 40;
      for (int step = 0; step < 100; step++) begin
        int source;
        @(negedge clk);
        source = $urandom_range(SOURCES - 1, 0);
        if ($urandom_range(99, 0) < 10 && source_size[source] < 40) begin
          push_record(source, base + 32'(cycle) + 32'($urandom_range(30, 0)), $urandom_range(8, 2));
        end
      end
    end
    credit_mode = CREDIT_ALWAYS;
    drain("withheld");
    gap_max = 0;

    // reset in mid-record with credits outstanding
    $display("merge: reset in mid-record with credits outstanding");
    credit_mode = CREDIT_NONE;
    repeat (4) @(negedge clk);
    push_record(3, 32'h0000_5000, 12);
    push_record(6, 32'h0000_5001, 12);
    push_record(1, 32'h0000_5002, 12);
    credit_quota = 40;
    credit_mode = CREDIT_QUOTA;
    for (int waited = 0; waited < 200; waited++) begin
      @(negedge clk);
      if (model_in_record && record_words >= 3 && model_credit >= 10) begin
        break;
      end
    end
    if (!model_in_record || model_credit < 10) begin
      fail($sformatf("reset case not set up: in record %0d, credit %0d", model_in_record, model_credit));
    end
    $display("merge: reset with %0d credits outstanding, word %0d of a record from source %0d sent", model_credit, record_words, model_source);
    credit_mode = CREDIT_ALWAYS;
    reset_bench(10);
    credit_mode = CREDIT_NONE;
    mark = out_words;
    push_record(2, 32'h0000_6000, 4);
    push_record(7, 32'h0000_6001, 4);
    repeat (40) @(negedge clk);
    if (out_words != mark) begin
      fail("words sent after reset without new credits");
    end
    credit_quota = 3;
    credit_mode = CREDIT_QUOTA;
    repeat (20) @(negedge clk);
    if (out_words - mark != 3) begin
      fail($sformatf("3 credits after reset sent %0d words", out_words - mark));
    end
    credit_mode = CREDIT_ALWAYS;
    drain("after reset");
    $display("merge: counter restarted at zero after reset");

    // a record still being written waits behind younger complete ones
    $display("merge: complete records ahead of an older record still being written");
    credit_mode = CREDIT_NONE;
    reset_bench(10);
    header_log.delete();
    push_live(3, 32'h0000_3000, 20, 1);
    repeat (6) @(negedge clk);
    push_record(5, 32'h0000_3100, 6);
    push_record(7, 32'h0000_3200, 4);
    repeat (4) @(negedge clk);
    credit_mode = CREDIT_ALWAYS;
    drain("complete first");
    order = '{5, 7, 3};
    check_order("complete first", order);

    // with nothing complete the oldest record still being written leaves at once
    $display("merge: records still being written, nothing complete");
    header_log.delete();
    push_live(8, 32'h0000_4100, 12, 1);
    push_live(2, 32'h0000_4000, 12, 1);
    drain("nothing complete");
    order = '{2, 8};
    check_order("nothing complete", order);

    $display("merge: %0d words and %0d records checked, %0d errors", out_words, header_choices, errors);
    done = 1'b1;
  end

endmodule

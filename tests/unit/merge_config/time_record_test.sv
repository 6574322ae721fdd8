// Time record unit test

module time_record_test (
  input  logic clk,
  output logic done,
  output int   errors
);

  localparam logic [31:0] COUNT_START = 32'hFFFF_FF00;
  localparam logic [63:0] TIME_START = 64'h0123_4567_89AB_0000;

  logic        rst;
  logic [31:0] count;
  logic [63:0] time_base;
  logic [31:0] period;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_sop;
  logic        head_eop;
  logic        head_pop;
  logic        pop_enable;

  time_record dut (
    .clk(clk),
    .rst(rst),
    .count(count),
    .time_base(time_base),
    .period(period),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_sop(head_sop),
    .head_eop(head_eop),
    .head_pop(head_pop)
  );

  assign head_pop = head_valid & pop_enable;

  longint      cycle;
  int          pop_percent;
  int          word_index;
  logic [63:0] record_words [3];
  logic [31:0] stamps [$];
  logic [31:0] first_count;
  bit          in_reset;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("time_record: FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  // map a count value back to the time base of that cycle
  function automatic logic [63:0] time_at(input logic [31:0] stamp);
    logic [31:0] offset;
    offset = stamp - COUNT_START;
    return TIME_START + 64'(offset) * 64'd13;
  endfunction

  // collect records and check their words
  always @(posedge clk) begin
    if (rst) begin
      word_index = 0;
      if (!in_reset) begin
        in_reset = 1;
      end
    end else begin
      if (in_reset) begin
        in_reset = 0;
        first_count = count;
      end
      if (head_valid && head_pop) begin
        if (head_sop != (word_index == 0) || head_eop != (word_index == 2)) begin
          fail($sformatf("word %0d has sop %0d eop %0d", word_index, head_sop, head_eop));
        end
        record_words[word_index] = head_data;
        if (word_index == 2) begin
          if (record_words[0][63:32] != {4'd5, 28'd0}) begin
            fail($sformatf("header %h", record_words[0]));
          end
          if (record_words[1] != time_at(record_words[0][31:0])) begin
            fail($sformatf("time base %h for stamp %h, expected %h", record_words[1], record_words[0][31:0], time_at(record_words[0][31:0])));
          end
          if (record_words[2] != {8'd8, 56'd0}) begin
            fail($sformatf("trailer %h", record_words[2]));
          end
          stamps.push_back(record_words[0][31:0]);
          word_index = 0;
        end else begin
          word_index++;
        end
      end
    end
    count <= COUNT_START + 32'(cycle + 1);
    time_base <= TIME_START + 64'(cycle + 1) * 64'd13;
    pop_enable <= $urandom_range(99, 0) < pop_percent;
    cycle++;
  end

  task automatic restart(input logic [31:0] new_period, input int hold);
    @(negedge clk);
    rst = 1'b1;
    period = new_period;
    repeat (hold) @(negedge clk);
    stamps.delete();
    rst = 1'b0;
  endtask

  task automatic check_spacing(input string phase, input int first, input logic [31:0] spacing);
    for (int k = first + 1; k < stamps.size(); k++) begin
      if (stamps[k] - stamps[k-1] != spacing) begin
        fail($sformatf("%s: records %0d and %0d are %0d apart, expected %0d", phase, k - 1, k, stamps[k] - stamps[k-1], spacing));
      end
    end
  endtask

  initial begin
    int held;
    logic [31:0] change_count;

    done = 1'b0;
    errors = 0;
    cycle = 0;
    in_reset = 0;
    word_index = 0;
    pop_percent = 100;
    period = 32'd20;
    rst = 1'b1;
    repeat (8) @(negedge clk);
    stamps.delete();
    rst = 1'b0;

    // one record after reset, then every period
    $display("time_record: period 20 from reset");
    repeat (215) @(negedge clk);
    if (stamps.size() < 10 || stamps[0] != first_count) begin
      fail($sformatf("%0d records, first stamp %h, first count after reset %h", stamps.size(), stamps.size() ? stamps[0] : 0, first_count));
    end
    check_spacing("period 20", 0, 32'd20);
    $display("time_record: %0d records, first stamped %h, crossing the count wrap", stamps.size(), stamps[0]);

    // no periodic records
    $display("time_record: period 0");
    restart(32'd0, 10);
    repeat (400) @(negedge clk);
    if (stamps.size() != 1 || stamps[0] != first_count) begin
      fail($sformatf("period 0 gave %0d records", stamps.size()));
    end

    // a shorter period takes effect at once
    $display("time_record: period lowered from 1000 to 10");
    restart(32'd1000, 10);
    repeat (50) @(negedge clk);
    period = 32'd10;
    change_count = count;
    repeat (60) @(negedge clk);
    if (stamps.size() < 5 || stamps[1] - change_count > 32'd12) begin
      fail($sformatf("new period: %0d records, second stamp %h, changed at %h", stamps.size(), stamps.size() > 1 ? stamps[1] : 0, change_count));
    end
    check_spacing("period 10", 1, 32'd10);

    // period 1 makes records back to back
    $display("time_record: period 1");
    restart(32'd1, 10);
    repeat (100) @(negedge clk);
    if (stamps.size() < 20) begin
      fail($sformatf("period 1 gave %0d records", stamps.size()));
    end
    check_spacing("period 1", 0, 32'd4);

    // hold pops, then release them
    $display("time_record: held pops with period 6");
    restart(32'd6, 10);
    pop_percent = 0;
    repeat (40) @(negedge clk);
    held = stamps.size();
    pop_percent = 100;
    repeat (100) @(negedge clk);
    if (held != 0 || stamps.size() < 12) begin
      fail($sformatf("held pops: %0d records while held, %0d after", held, stamps.size()));
    end
    if (stamps[0] != first_count) begin
      fail("first record after reset lost while held");
    end
    for (int k = 2; k < stamps.size(); k++) begin
      if (stamps[k] - stamps[k-1] > 32'd6 || stamps[k] == stamps[k-1]) begin
        fail($sformatf("held pops: records %0d and %0d are %0d apart", k - 1, k, stamps[k] - stamps[k-1]));
      end
    end
    check_spacing("after release", 3, 32'd6);

    // random pops
    $display("time_record: random pops with period 9");
    restart(32'd9, 10);
    pop_percent = 50;
    repeat (2000) @(negedge clk);
    for (int k = 1; k < stamps.size(); k++) begin
      if (stamps[k] - stamps[k-1] > 32'h7FFF_FFFF || stamps[k] == stamps[k-1]) begin
        fail($sformatf("random pops: records %0d and %0d are %0d apart", k - 1, k, stamps[k] - stamps[k-1]));
      end
    end
    if (stamps.size() < 100) begin
      fail($sformatf("random pops gave only %0d records", stamps.size()));
    end
    $display("time_record: %0d records with random pops", stamps.size());

    // reset with a record half sent
    $display("time_record: reset in mid-record");
    pop_percent = 30;
    while (!(head_valid && !head_sop)) begin
      @(negedge clk);
    end
    restart(32'd50, 8);
    pop_percent = 100;
    repeat (120) @(negedge clk);
    if (stamps.size() < 2 || stamps[0] != first_count) begin
      fail("no fresh record after reset in mid-record");
    end
    check_spacing("after mid-record reset", 0, 32'd50);

    $display("time_record: done, %0d errors", errors);
    done = 1'b1;
  end

endmodule

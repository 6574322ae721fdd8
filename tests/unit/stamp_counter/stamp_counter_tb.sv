// Stamp counter testbench

`timescale 1ns/1ps

module stamp_counter_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [31:0] count;
  logic [11:0] count_gray;

  longint unsigned run_cycles;
  longint unsigned cycle = 0;
  longint unsigned checked = 0;
  int              errors = 0;
  logic [31:0]     expected = '0;
  logic [31:0]     previous = '0;

  stamp_counter u_counter (
    .clk        (clk),
    .rst        (rst),
    .count      (count),
    .count_gray (count_gray)
  );

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // clock one edge and check both outputs after it
  task automatic step();
    #1 clk = 1'b1;
    #1 clk = 1'b0;
    cycle++;
    previous = expected;
    expected = rst ? '0 : expected + 32'd1;
    if (count !== expected) begin
      fail($sformatf("count %0d, expected %0d", count, expected));
      expected = count;
    end
    if (!rst && count_gray !== (previous[11:0] ^ (previous[11:0] >> 1))) begin
      fail($sformatf("count_gray %03h after count %0d", count_gray, previous));
    end
    checked++;
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 64'd33_562_624;
    end
    $display("stamp counter: %0d cycles from reset", run_cycles);

    // reset
    repeat (3) step();
    if (count !== '0 || count_gray !== '0) begin
      fail("count not cleared by reset");
    end
    rst = 1'b0;

    // count past bits 24 and 25
    for (longint unsigned i = 0; i < run_cycles; i++) begin
      step();
      if (count == 32'h0100_0000) begin
        $display("count reached 2^24 at cycle %0d", cycle);
      end
      if (count == 32'h0200_0000) begin
        $display("count reached 2^25 at cycle %0d", cycle);
      end
    end
    $display("count %08h after %0d cycles", count, run_cycles);
    if (run_cycles > 64'h0100_0000 && count[31:24] == 8'd0) begin
      fail("count never set a bit above 23");
    end

    // a reset in the middle clears the count
    rst = 1'b1;
    step();
    step();
    rst = 1'b0;
    repeat (5000) step();

    $display("checked %0d cycles, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $error("stamp counter test failed");
    end
    $finish;
  end

endmodule

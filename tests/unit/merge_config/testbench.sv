// Merge and configuration testbench

module testbench;

  logic clk;
  logic [3:0] done;
  int merge_errors;
  int time_errors;
  int config_errors;
  int sources_errors;
  int total;

  merge_test merge_unit (.clk(clk), .done(done[0]), .errors(merge_errors));
  time_record_test time_unit (.clk(clk), .done(done[1]), .errors(time_errors));
  config_unit_test config_unit (.clk(clk), .done(done[2]), .errors(config_errors));
  sources_test sources (.clk(clk), .done(done[3]), .errors(sources_errors));

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = !clk;
    end
  end

  // wait for every test, with a limit
  initial begin
    while (done != 4'b1111 && $time < 20_000_000) begin
      @(posedge clk);
    end
    total = merge_errors + time_errors + config_errors + sources_errors;
    if (done != 4'b1111) begin
      $display("testbench: FAIL, tests not finished (done %b)", done);
      $fatal(1, "timeout");
    end
    if (total != 0) begin
      $display("testbench: FAIL, errors: merge %0d, time_record %0d, config_unit %0d, sources %0d", merge_errors, time_errors, config_errors, sources_errors);
      $fatal(1, "errors");
    end
    $display("testbench: PASS");
    $finish;
  end

endmodule

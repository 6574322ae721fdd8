// Reset X-propagation testbench

`timescale 1ps/100fs

module xprop_tb;

  localparam realtime CORE_PERIOD = 677.9ps;
  localparam realtime LANE_PERIOD = 3998.8ps;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int LANE_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 3000;
  localparam int DEPTH = 16;

  logic        lane_clk0 = 0, lane_clk1 = 0, lane_clk2 = 0, lane_clk3 = 0;
  logic        lane_rst_n0 = 0, lane_rst_n1 = 0, lane_rst_n2 = 0, lane_rst_n3 = 0;
  logic [63:0] lane0_data = '0, lane1_data = '0, lane2_data = '0, lane3_data = '0;
  logic        lane0_valid = 0, lane1_valid = 0, lane2_valid = 0, lane3_valid = 0;
  logic [3:0]  lane0_status = '0, lane1_status = '0, lane2_status = '0, lane3_status = '0;
  logic        core_clk = 0;
  logic        core_rst_n = 0;
  wire  [63:0] out_data;
  wire         out_valid, out_sop, out_eop, cfg_ready;
  logic        out_credit = 0;
  logic [31:0] cfg_data = '0;
  logic        cfg_valid = 0, cfg_last = 0;
  logic [63:0] time_base = '0;
  logic        scan_en = 0;
  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;

  woldgate_tap dut (.*);

  // Clocks, each lane with a phase of its own
  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  initial begin
    #(LANE_PERIOD * 0.11) forever #(LANE_PERIOD / 2) lane_clk0 = !lane_clk0;
  end
  initial begin
    #(LANE_PERIOD * 0.37) forever #(LANE_PERIOD / 2) lane_clk1 = !lane_clk1;
  end
  initial begin
    #(LANE_PERIOD * 0.62) forever #(LANE_PERIOD / 2) lane_clk2 = !lane_clk2;
  end
  initial begin
    #(LANE_PERIOD * 0.88) forever #(LANE_PERIOD / 2) lane_clk3 = !lane_clk3;
  end

  // Release each reset after its minimum low time
  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk) core_rst_n = 1;
    $display("core_rst_n released at %0t", $realtime);
  end
  initial begin
    repeat (LANE_RESET_CYCLES) @(posedge lane_clk0);
    @(negedge lane_clk0) lane_rst_n0 = 1;
  end
  initial begin
    repeat (LANE_RESET_CYCLES) @(posedge lane_clk1);
    @(negedge lane_clk1) lane_rst_n1 = 1;
  end
  initial begin
    repeat (LANE_RESET_CYCLES) @(posedge lane_clk2);
    @(negedge lane_clk2) lane_rst_n2 = 1;
  end
  initial begin
    repeat (LANE_RESET_CYCLES) @(posedge lane_clk3);
    @(negedge lane_clk3) lane_rst_n3 = 1;
    $display("lane_rst_n3 released at %0t", $realtime);
  end

  // Check the outputs once every reset is released
  // The receiver grants DEPTH credits 16 cycles after the release and returns
  // one for each word, so time records leave and out_data is checked too.
  int errors = 0;
  int words = 0;
  int checked = 0;
  int credits_owed = 0;

  task automatic report(string what);
    if (errors < 8) $display("%0t: %s", $realtime, what);
    errors++;
  endtask

  initial begin
    wait (core_rst_n && lane_rst_n0 && lane_rst_n1 && lane_rst_n2 && lane_rst_n3);
    $display("all resets released at %0t, checking %0d core cycles", $realtime, RUN_CYCLES);
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge core_clk);
      time_base = time_base + 1;
      checked++;
      if ($isunknown(out_valid)) report($sformatf("out_valid is %b", out_valid));
      if ($isunknown(out_sop)) report($sformatf("out_sop is %b", out_sop));
      if ($isunknown(out_eop)) report($sformatf("out_eop is %b", out_eop));
      if ($isunknown(cfg_ready)) report($sformatf("cfg_ready is %b", cfg_ready));
      if (out_valid === 1'b1) begin
        words++;
        credits_owed++;
        if ($isunknown(out_data)) report($sformatf("out_data is %h while out_valid", out_data));
      end
      if (cycle == 16) credits_owed += DEPTH;
      out_credit = cycle >= 16 && credits_owed > 0;
      if (out_credit) credits_owed--;
    end
    $display("checked %0d core cycles, %0d words out, %0d faults", checked, words, errors);
    if (errors == 0 && checked == RUN_CYCLES) $display("XPROP PASS");
    else $error("X or Z on a control output after reset");
    $finish;
  end

endmodule

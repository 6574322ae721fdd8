// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam int PATTERN = 64;
  localparam realtime HALF_PERIOD = 5ns;

  logic        lane_clk0, lane_clk1, lane_clk2, lane_clk3;
  logic        lane_rst_n0 = 1, lane_rst_n1 = 1, lane_rst_n2 = 1, lane_rst_n3 = 1;
  logic [63:0] lane0_data = '0, lane1_data = '0, lane2_data = '0, lane3_data = '0;
  logic        lane0_valid = 0, lane1_valid = 0, lane2_valid = 0, lane3_valid = 0;
  logic [3:0]  lane0_status = '0, lane1_status = '0, lane2_status = '0, lane3_status = '0;
  logic        core_clk;
  logic        core_rst_n = 1;
  wire  [63:0] out_data;
  wire         out_valid, out_sop, out_eop, cfg_ready;
  logic        out_credit = 0;
  logic [31:0] cfg_data = '0;
  logic        cfg_valid = 0, cfg_last = 0;
  logic [63:0] time_base = '0;
  logic        scan_en = 1;
  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;

  logic clock = 0;
  assign {lane_clk0, lane_clk1, lane_clk2, lane_clk3, core_clk} = {5{clock}};

  woldgate_tap dut (.*);

  int length [CHAINS];
  bit parity [CHAINS];
  bit stream [CHAINS][];
  int errors [CHAINS];
  int checked [CHAINS];

  // Read the chains and build each one's stream
  // Every stream starts with 0011 0101, and random bits fill the rest.
  initial begin
    int seed;
    automatic int longest = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int n = 0; n < CHAINS; n++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", n), length[n]) ||
          !$value$plusargs($sformatf("parity%0d=%%d", n), parity[n]) || length[n] < 1) begin
        $error("no length or parity for chain %0d", n);
        $finish;
      end
      if (length[n] > longest) longest = length[n];
    end
    for (int n = 0; n < CHAINS; n++) begin
      stream[n] = new[longest + PATTERN];
      for (int t = 0; t < longest + PATTERN; t++)
        stream[n][t] = (t < 8) ? 8'b0011_0101 >> (7 - t) : $urandom_range(1);
    end

    // Shift, driving scan_in ahead of each rising edge
    // After edge c the last flop of a chain of length L holds stream bit c - L + 1.
    $display("shifting %0d cycles", longest + PATTERN);
    for (int c = 0; c < longest + PATTERN; c++) begin
      for (int n = 0; n < CHAINS; n++) scan_in[n] = stream[n][c];
      #(HALF_PERIOD) clock = 1;
      #(HALF_PERIOD) clock = 0;
      for (int n = 0; n < CHAINS; n++) begin
        automatic int k = c - length[n] + 1;
        if (k >= 0 && k < PATTERN) begin
          checked[n]++;
          if (scan_out[n] !== (stream[n][k] ^ parity[n])) begin
            if (errors[n] < 4)
              $display("chain %0d: cycle %0d scan_out %b, expected %b", n, c, scan_out[n],
                       stream[n][k] ^ parity[n]);
            errors[n]++;
          end
        end
      end
      if (c % 500 == 0) $display("cycle %0d", c);
    end

    // Report each chain
    for (int n = 0; n < CHAINS; n++) begin
      if (errors[n] == 0 && checked[n] == PATTERN)
        $display("chain %0d: length %0d, %0d bits out after %0d cycles, ok", n, length[n], PATTERN, length[n]);
      else
        $display("chain %0d: length %0d, %0d of %0d bits wrong", n, length[n], errors[n], checked[n]);
    end
    if (errors.sum() == 0 && checked.sum() == CHAINS * PATTERN) $display("SCAN SHIFT PASS");
    else $error("scan shift failed");
    $finish;
  end

endmodule

Woldgate-TAP scan chains
========================

Each chain was traced in ``woldgate_tap.v`` from its ``scan_in`` port through every SI and QN to its
``scan_out`` port. The domain is the clock port that the flops' clock pins reach through the clock tree.

===== ========= ===== ============== =========== ============ ========================
chain domain    flops lockup latches scan_in     scan_out     scan_out against scan_in
===== ========= ===== ============== =========== ============ ========================
0     lane_clk0 1200  0              scan_in[0]  scan_out[0]  as shifted in
1     lane_clk1 1201  0              scan_in[1]  scan_out[1]  inverted
2     lane_clk2 1200  0              scan_in[2]  scan_out[2]  as shifted in
3     lane_clk3 1201  0              scan_in[3]  scan_out[3]  inverted
4     core_clk  2165  0              scan_in[4]  scan_out[4]  inverted
5     core_clk  2165  0              scan_in[5]  scan_out[5]  inverted
6     core_clk  2165  0              scan_in[6]  scan_out[6]  inverted
7     core_clk  2165  0              scan_in[7]  scan_out[7]  inverted
8     core_clk  2165  0              scan_in[8]  scan_out[8]  inverted
9     core_clk  2165  0              scan_in[9]  scan_out[9]  inverted
10    core_clk  2165  0              scan_in[10] scan_out[10] inverted
11    core_clk  2160  0              scan_in[11] scan_out[11] as shifted in
===== ========= ===== ============== =========== ============ ========================

The chains hold 22117 of the netlist's 22117 scan flops and 0 lockup latches, with 1636 buffers and inverters
between them. A chain whose output is inverted passes an odd number of inversions, so the tester expects the
complement of the bits it shifts in.

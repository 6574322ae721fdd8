Woldgate-TAP scan chains
========================

Each chain was traced in ``woldgate_tap.v`` from its ``scan_in`` port through every SI and QN to its
``scan_out`` port. The domain is the clock port that the flops' clock pins reach through the clock tree.

===== ========= ===== ============== =========== ============ ========================
chain domain    flops lockup latches scan_in     scan_out     scan_out against scan_in
===== ========= ===== ============== =========== ============ ========================
0     lane_clk0 1199  0              scan_in[0]  scan_out[0]  inverted
1     lane_clk1 1200  0              scan_in[1]  scan_out[1]  as shifted in
2     lane_clk2 1199  0              scan_in[2]  scan_out[2]  inverted
3     lane_clk3 1200  0              scan_in[3]  scan_out[3]  as shifted in
4     core_clk  2158  0              scan_in[4]  scan_out[4]  as shifted in
5     core_clk  2158  0              scan_in[5]  scan_out[5]  as shifted in
6     core_clk  2158  0              scan_in[6]  scan_out[6]  as shifted in
7     core_clk  2158  0              scan_in[7]  scan_out[7]  as shifted in
8     core_clk  2158  0              scan_in[8]  scan_out[8]  as shifted in
9     core_clk  2158  0              scan_in[9]  scan_out[9]  as shifted in
10    core_clk  2158  0              scan_in[10] scan_out[10] as shifted in
11    core_clk  2153  0              scan_in[11] scan_out[11] inverted
===== ========= ===== ============== =========== ============ ========================

The chains hold 22057 of the netlist's 22057 scan flops and 0 lockup latches, with 1692 buffers and inverters
between them. A chain whose output is inverted passes an odd number of inversions, so the tester expects the
complement of the bits it shifts in.

r6 to r8: the lane trees' insertion
===================================

The clock report of r5 failed three of the four lane trees at SS, although every slack was met:

.. code-block:: text

   FAIL func  slow lane_clk0 sinks   1215 insertion   169.2 ps (limit 150) skew    7.1 ps (limit 60)
   FAIL func  slow lane_clk2 sinks   1215 insertion   152.0 ps (limit 150) skew    4.6 ps (limit 60)
   FAIL func  slow lane_clk3 sinks   1215 insertion   174.6 ps (limit 150) skew    5.7 ps (limit 60)

The tree builder's own latency figures in ``logs/cts.log`` showed the same rise
from r4 on, against r3:

============ ============ ============ ============ ============
run          lane_clk0    lane_clk1    lane_clk2    lane_clk3
============ ============ ============ ============ ============
r3           130.7-134.0  119.1-121.1  113.9-117.8  132.3-136.2
r5, r6       169.4-172.2  137.5-140.7  150.5-153.6  168.1-171.3
r7           166.6-168.5  137.5-140.7  134.1-139.5  168.1-171.3
r8           128.1-130.2  118.5-121.8  115.6-118.6  132.8-136.8
============ ============ ============ ============ ============

Latencies are in ps at SS, placement estimates. Three runs took the changes between r3 and r4 apart, each
in a build folder of its own with 4 threads.

- r6 (``build/flow``) strobes the shift-mode outputs as the tester does, once, 2 ns before the next edge,
  so ``set_output_delay -min`` is 2000 ps where it was 0. The trees did not change, but fewer hold
  buffers were needed at the lane chains' outputs, and SS setup rose to 22.2 ps.
- r7 (``build/r7``) builds the trees with the functional constraints alone and reads shift mode after
  the tree. lane_clk2 came down by 16 ps, the outer lanes by 3 ps at most. Its setup repair after
  global routing ended at -21.5 ps and the final layout at 0.0 ps, so that run is no reference for
  slack.
- r8 (``build/r8``) is r7 with the SLVT price back at 0.25. All four lane trees came back to r3's
  figures.

The lane trees thus follow the netlist of the lower SLVT price: on it the outer lanes' trees took 1,714 um
of wire against 1,536 um. r8 keeps the 15 ps setup margin of r4, which carried most of the gain in setup
slack, and the functional tree build of r7, which the record keeps for lane_clk2's 16 ps.

Figures
-------

========= ======== ======== ============ ============= ======== =========== =========
run       WNS (ps) TNS (ps) hold SS/FF   shift hold    overflow router DRC  area
                            (ps)         SS/FF (ps)                         (um2)
========= ======== ======== ============ ============= ======== =========== =========
r6        +22.2    0        +21.6/+6.9   +21.6/+6.9    0        0           31387
r7        -0.0     -0.04    +21.9/+7.6   +21.9/+7.6    0        0           31365
r8        +17.9    0        +25.8/+6.5   +25.8/+6.5    12       0           31412
========= ======== ======== ============ ============= ======== =========== =========

The figures are those of each run's final stage, on extracted wires. r8 has 3.8% SLVT and 7,550 hold
buffers. Its worst setup path at SS is the elastic buffer's read path into the gearbox (RTL
``elastic_buffer``, ``rs_gearbox``), and its worst hold path an SRAM's write data at FF:

.. code-block:: text

   Startpoint: link[0].u_lane_link.u_elastic_buffer.read_pointer[0]$_DFFE_PP_
   Endpoint: link[0].u_decoder.u_gearbox.word_bytes[6][4]$_DFFE_PP_
             18.04   slack (MET)
   Startpoint: link[3].u_follower.write_data[42]$_DFF_P_
   Endpoint: link[3].u_queues.u_video.g_video.g_bank[1].u_bank.u_macro
   Corner: fast
              6.53   slack (MET)

OpenROAD's own router check (``drt::check_drc`` over the whole die, from the final DEF of r6) found no
marker either.

t2: lane 3's clock tree
=======================

Lane 3's tree reached 167.1 ps at SS in r23 against the plan's 150 ps, where r18 had met it. In the tree
stage's log the tree is one level deeper than in r18:

.. code-block:: text

   r18  [INFO CTS-0102]  Path depth 3 - 3
        [INFO CTS-0901]  Latency 141.8 - 147.7 ps, skew 5.9 ps, largest slew at a register 32.8 ps, wire 1647 um
   r23  [INFO CTS-0102]  Path depth 4 - 4
        [INFO CTS-0901]  Latency 161.5 - 166.2 ps, skew 4.7 ps, largest slew at a register 32.5 ps, wire 1683 um

Cause
-----

The sinks did not move. ``scripts/lane_tree_compare.py`` reads each run's DEF and follows every lane clock
from its pin. On the placed layout lane 3's 1,215 registers span x 1.2 to 125.2 um and y 42.1 to 97.7 um
in r18 (centroid 50.3, 67.2), and x 1.2 to 124.0 um and y 41.9 to 97.2 um in r23 (centroid 49.6, 66.0).
The pin is the same (M4 at 0.042, 25.068). The farthest 60 sinks are all elastic buffer entries in both
runs, 192 to 194 um from the pin, and their readers in the core lie near x = 120 um. The two runs
therefore part at the tree stage and not at placement.

The tree was not delayed on purpose. Neither run logs a CTS-0957, and CTS-0911 calls the tree balanced in
both. The tree stage on r23's placement, run alone with 4 threads, gave the same lane 3 tree with
``-no_tree_balance``, with ``-no_timing`` and with ``-distance_between_buffers`` 200, so no timing goal
shaped it. The difference is in the top of the tree. In r18 the root drives five branch buffers, which
drive the leaves. In r23 the root drives two buffers of fanout two (``clkbuf_1_0_0_lane_clk3`` and
``clkbuf_1_1_0_lane_clk3``), and these drive four branch buffers. On the latest register's clock path
that level costs about 26 ps at SS:

.. code-block:: text

   r23  2   15.3   20.4   44.6 4054.7 ^ clkbuf_0_lane_clk3/Y (BUFx24_ASAP7_75t_L)
        2    8.0   13.9   25.7 4080.4 ^ clkbuf_1_0_0_lane_clk3/Y (BUFx16f_ASAP7_75t_L)
       15   27.6   31.7   27.7 4108.1 ^ clkbuf_2_0__f_lane_clk3/Y (BUFx16f_ASAP7_75t_L)
   r18  5   28.9   30.9   48.3 4058.8 ^ clkbuf_0_lane_clk3/Y (BUFx24_ASAP7_75t_L)
       10   13.3   19.7   37.5 4096.2 ^ clkbuf_2_4__f_lane_clk3/Y (BUFx16f_ASAP7_75t_L)

The extra level appears whenever the inputs of the tree stage shift slightly. Each change of r23 was
tried on its own at the tree stage:

======================================================== ==================== ===========
trial                                                    lane_clk3 (ps)       depth
======================================================== ==================== ===========
r18 placement, r18 tree stage                            141.8-147.7          3
r18 placement, r23 tree stage                            167.2-169.4          4
r23 placement, r18 tree stage                            161.5-166.2          4
r23 placement, r23 tree stage without the gate copies    167.3-169.1          4
r23 placement, SRAM views without is_macro_cell          161.5-166.2          4
r23 placement, large clock gates allowed                 161.5-166.2          4
r23 placement, lane trees built before the core tree     164.1-167.5          4
r23 placement, ``-max_slew 40``                          162.9-166.2          4
======================================================== ==================== ===========

Without the gate copies lane 0 also took the extra level (167.2 to 169.0 ps). Lane 0's own rise from
133 to 146 ps does follow placement. In r23, 150 of its sinks lie east of x = 100 um, against 25 in r18,
and its tree has 63 leaf buffers against 51.

Fix
---

The tree stage now checks the top of each lane tree after the tree is built. If the root drives only
buffers of fanout two or less, and those drive six branch buffers or fewer, the root takes the branch
buffers directly and the middle buffers are removed. The gate copies and the trees of core_clk are not
touched. On r23's placement only lane 3 changes:

.. code-block:: text

   cts: lane_clk3 root drives 4 branch buffers, 2 removed

========================================== ============ ============ ============
figure at the tree stage (SS)              r18          r23          t2
========================================== ============ ============ ============
lane_clk3 depth, buffers                   3, 58        4, 59        3, 57
lane_clk3 latest register, derated (ps)    155.0        174.5        157.9
lane_clk3 latest register (ps)             147.7        166.2        150.4
lane_clk0 (ps)                             133.0-138.4  146.2-147.8  146.2-147.8
worst setup slack (ps)                     21.4         11.2         5.3
========================================== ============ ============ ============

The derated figures come from ``report_clock_latency`` after the stage's estimate (5% late derate). The
latest-register line divides t2's figure by that derate, because the tree builder's own CTS-0901 line
is printed before the level is removed. The worst setup path at SS in both r23 and t2 is the recovery check of
``lane_rst_n3`` into lane 3's reset synchronizer, and it has less slack because the tree now arrives earlier.

The top of the tree
-------------------

On t2's tree the latest register of lane 3 (150.3 ps at SS, no derate) took 12.0 ps in the port's
driving cell, 10.8 ps in 87 um of wire from the pin to the root, which the builder had put at the middle
of the sinks, 39.3 ps in the root (``BUFx24`` with four loads), 10.9 ps in the trunk to the far branch,
38.8 ps in that branch (a ``BUFx12`` placed in the middle of its leaves, so the path runs past a leaf and
back) and 38.5 ps in the leaf and its wire. The four branches were balanced within 5 ps, so no single
branch bounds the figure. The tree stage now moves each lane root halfway from the pin toward its branch
buffers, each branch buffer to the point of its loads' box nearest the root, and tries ``BUFx16f`` and
``BUFx24`` for the root and each branch buffer, keeping each change only where the lane's latest register
comes no later. On r23's placement, with the removal of the middle level before it:

.. code-block:: text

   cts: lane_clk3 root drives 4 branch buffers, 2 removed
   cts: lane_clk0 top of tree, latest register 155.2 -> 150.7 ps derated
   cts: lane_clk1 top of tree, latest register 139.5 -> 127.4 ps derated
   cts: lane_clk2 top of tree, latest register 126.7 -> 116.2 ps derated
   cts: lane_clk3 top of tree, latest register 157.9 -> 143.7 ps derated

Without the removal the same step left lane 3 at 152.3 ps, so both steps are needed. Flow run r24 ran
the tree stage and everything after it on r23's placement with both steps and the gate copies' sizing
(``t3-gate-copies.rst``). The clock report on its final layout:

========================= ============= ============= ============
lane, SS (FF), ps         r23           r24           skew r24, SS
========================= ============= ============= ============
``lane_clk0``             146.0 (92.2)  140.3 (87.2)  6.2
``lane_clk1``             130.8 (80.7)  120.5 (75.9)  14.3
``lane_clk2``             121.3 (74.8)  112.6 (70.3)  9.2
``lane_clk3``             167.1 (102.3) 136.3 (86.1)  12.4
========================= ============= ============= ============

Release 1.1 (r18) had 121.3 to 144.3 ps over the four lanes at SS.

Skew within a lane rose to at most 14.3 ps, against the limit of 60 ps. The worst setup path at SS at
the tree stage stayed the recovery check of ``lane_rst_n3`` (4.7 ps before repair), and r24 ended at
+46.5 ps of setup at SS and +11.6 ps of hold at FF by the flow's own report.

Not checked
-----------

The removal alone took lane 3 only to about 150 ps at the tree stage, so it was not routed on its own.
The rule that removes the level matches one shape of tree, a root over buffers of fanout two. Another
shape after a placement change would pass it by, and only the top-of-tree step, which acts on the
measured latest register, and the clock report would then stand. A separate tree for the lanes, five
branch buffers as in r18, and pulling the far elastic buffer entries west were not tried.

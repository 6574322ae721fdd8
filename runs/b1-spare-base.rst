Spare groups in the base (runs r26 to r29, trials t4 to t6)
===========================================================

Release 1.4 puts 214 spare groups into the floorplan (see the Woldgate-TAP plan,
section Spare cells). The first builds showed how the groups, their flops and
their clocks touch the rest of the flow, and three fixes followed.

First build, r26
----------------

r26 placed the groups as planned, with every spare flop in the west column on its
lane clock (51 of 214). The floorplan's plan checked 2,425,674 free sites and put
none farther than 13.99 um from a group. The placement stage's tie repair left
every group's ties alone::

    [WARNING RSZ-9918] 428 constant output(s), such as spare_000_tielo/L, hold too many pins ...
    [INFO RSZ-0042] Inserted 28 tie TIELOx1_ASAP7_75t_L instances.
    [INFO RSZ-0042] Inserted 271 tie TIEHIx1_ASAP7_75t_L instances.

The design's own 299 ties are the same as in r25, and the 428 spare ties stayed
shared. On the placed layout, sign-off's structure, equivalence, RTL and crossing
checks passed with no allowance for the spares (``signoff run --only
structure,equiv,rtl,constrained,crossings`` on the placed DEF; constrained needs a
routed layout and did not run). The project's own equivalence run proved the
routed netlist equal to the RTL with its default settings, with 22,873 registers
against 22,214 in the reference: in its mode the spare flops, which nothing reads
with ``scan_en`` low, take no part in any compare point.

The clock report failed twice on r26::

    FAIL func  slow lane_clk3 sinks   1228 insertion   182.7 ps (limit 150) skew   22.2 ps (limit 60)
    FAIL func  slow register clock gates 686, their registers from -5.9 to +13.5 ps of the free siblings (limit 10)

r27 and trials t4 and t5
------------------------

An independent review of the plan (DR-57) found that core_clk registers at the
west edge had no core_clk spare flop within reach, so in r27 the west column's
groups take the lane clock and core_clk in turn (26 on lane clocks). The lane
trees at the tree stage (latest register, derated) moved again:

.. list-table::
   :header-rows: 1

   * - run
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - r25 (release 1.3)
     - 150.7
     - 127.4
     - 116.2
     - 143.7
   * - r26
     - 153.3
     - 137.6
     - 134.2
     - 185.1
   * - r27
     - 169.0
     - 139.1
     - 130.5
     - 155.0
   * - t4 (r27's placement, single middle buffer removed)
     - 156.7
     - 139.1
     - 130.5
     - 155.0

In r27 lane 0's root at the pin drove one buffer of fanout five 60 um away, which
the level-removal rule of release 1.3 did not take because it looked only for
middle buffers of fanout two. The rule now takes any middle level whose buffers
drive six branch buffers or fewer in all (trial t4). Trial t5 sized the buffers
above each lane's latest register to the two largest clock buffers; no size
brought a latest register earlier by 0.5 ps, so it was dropped.

r26's late gate copy (+13.5 ps) kept its place through every size. A copy still
late after sizing now tries the net one level up in the tree stage and in the
routed repair. Neither r28 nor the release build needed it.

r28 and trial t6
----------------

r28 is r27 with the new level rule. Its clock report (SS): lanes 146.3, 130.5,
125.6 and 148.1 ps, gate copies -4.0 to +5.3 ps, core 312.0 ps with 24.7 ps of
skew. Its global routing ended one track over the adjusted capacity on one M4
edge west of the north macro row, at (87.2, 147.6) um, which no spare group
touches::

    M4              904704        362023           40.02%             1 /  0 /  1
    Total          5334547       1489156           27.92%             1 /  0 /  1

Trial t6 routed r28's tree stage globally with M4 held back by 0.25 instead of
0.3 and ended with no overflow, so the flow takes 0.25. r29 is r28's commit
built a second time in the work tree, for the digest comparison.

Not checked
-----------

The runs above are flow runs, judged by the project's checks and by parts of
sign-off only. The whole sign-off of the base is that of the release build (see
the release 1.4 record).

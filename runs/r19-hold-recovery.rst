r19 to r23: hold recovery on the gated clock tree
=================================================

Release 1.1 (flow run r18) met every target, but its hold buffers doubled from 5,173 (r14) to 10,956
(870.5 um²), 8,510 of them between core registers against 2,336. The run record of the first gated
layouts (``g1-clock-gating.rst``) gave the cause: the tree builder hung each of the 251 inferred gates
about 128 ps above its registers, so a path between registers under different gates, or between a gated
and a free register, shared the tree only down to the branch above the gate, and the 5% derates on the
rest came on top of the 8 ps hold uncertainty. The worst 200 hold paths between core registers of r18
had 55.5 ps of clock path after the point where launch and capture part, at FF. This record covers the
trials that sized the fix and flow run r19, the first whole layout with it.

Trials of the tree stage
------------------------

Each trial ran the tree stage alone on r18's placed database (``4_place.odb`` of sign-off run s8's
build), with 5 or 8 threads, and counted its hold buffers by path class with ``scripts/hold_buffers.py``
on the stage's netlist. r18's own tree stage inserted 6,193.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - trial
     - copies
     - hold buffers
     - core registers
     - scan inputs / D pins
   * - r18, gates as synthesized
     - 251
     - 6,193
     - 4,883
     - 4,336 / 1,678
   * - A: copies hung on the built tree, beside the nearest free leaf buffer
     - 906
     - 16,477
     - not counted
     - not counted
   * - B: copies made before the tree, at most 20 registers within 30 um
     - 826
     - 5,766
     - 3,950
     - 3,756 / 2,278
   * - B with at most 12 registers
     - 1,090
     - 5,392
     - not counted
     - not counted
   * - C: B (20 registers), chains stitched again by clock leaf
     - 826
     - 2,432
     - not counted
     - not counted

Trial A hung each copy on the input net of the nearest free leaf buffer after the tree was built. Nothing
balanced them: the first version took leaf buffers that drove registers beside other buffers, hung up to
43 copies on one level-two net, and put some registers 525 ps down the tree, with setup at -24.5 ps (SS)
and hold at -71.8 ps (FF) after repair. With the leaf buffers restricted to those driving registers alone,
the 826 copies landed on only 28 nets, up to 86 on one, and the trial was stopped there. Trial B instead
makes the copies before the tree is built and leaves them on the gate's clock net, so the tree builder
balances each as a sink: it hung the copies where its own second-level leaf buffers hang, and resized
them. B saved only 7% of the buffers, and most of what was left served scan inputs. The chains had been
stitched by location before the tree existed, so 15,000 of the 21,843 shift hops joined registers on
different leaves. Trial C stitches each chain again after the tree, with each leaf net's registers
together and the leaves in the chain's old order, and the leaf changes fell to about 2,300. The tree
stage of release 1.2 is trial C with clusters of at most 20 registers.

A cloned trial netlist (trial C's tree stage) was proved equal to the RTL by the equivalence check with
synthesis's hints and ``scan_en`` at 0 (EQUIVALENT, exit 0) before the flow changed. The checker takes
every library clock gate for its flops' enable, so the copies needed no map.

Flow runs
---------

All runs below used 8 threads in ``build/flow`` from the fixed abstract (commit 6c00162) and the setup
agreement fix of run record t1 (commit 4a6e05e).

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - run
     - commit
     - what it showed
   * - r19
     - 6612378
     - Copies (at most 20 registers within 30 um) and the restitched chains. 826 copies, 3,350 hold
       buffers (scan inputs 659), routed netlist equivalent to the RTL, scan shift and reset simulations
       passed. Power 94.01 mW and standard cells 42.68 mW (sign-off's power check, run p19): over both
       bounds, since the tree builder sized 799 copies as ``ICGx8DC`` (clock gates 0.66 to 2.58 mW, tree
       buffers 10.98 to 13.28 mW). Lane trees 167.4 to 176.3 ps at SS against the plan's 150 ps: the scan
       stage's rough placement had drawn lane 1's and lane 3's registers about 140 um east.
   * - r20
     - 976f841, scan stage changed
     - The scan stage's rough placement with the pins. Stopped after the tree stage, whose lane trees
       were 172 to 184 ps (placement estimates).
   * - r21
     - 10c7c7e
     - The lane registers held by a region within 45 um of the west edge, copies of at most 24 registers
       within 45 um, the large gates barred. Global routing failed with 6% of the die over capacity at
       the region's edge, because the router closes a region's rows to every other cell.
   * - r22
     - fcfaffe
     - No region; the lane pins' quarter constraints given to the placer again. 688 copies of ``ICGx1``
       to ``ICGx4``, 4,682 hold buffers. The floorplan check failed chain 10: a repair inverter of the
       ``CKINV`` kind sat between two of its flops, and the restitch, which followed only ``BUF`` and
       ``INV`` cells, had ended the chain after 882 of its 2,134 flops.
   * - r23
     - 56f544c
     - r22 with the restitch following ``CKINV`` and ``HB`` cells and stopping unless each chain reaches
       its port. 688 copies (282 ``ICGx1``, 332 ``ICGx2``, 40 ``ICGx3``, 54 ``ICGx4``), 4,190 hold buffers, every chain
       whole. ``make signoff`` built it again from nothing as release 1.2 (sign-off run s9).

Trials of the lane placement and of the copies' sizes ran the stages named on a copy of the working tree:

- Regions of the lane registers 60 and 75 um deep: global routing overflowed (7% of the die over capacity
  at 60 um); at 75 um the tree stage put one core register at 522 ps.
- A region of the elastic buffer entries alone, 90 um deep: placement failed, the rest of the design
  needing 113.7% of the rows outside it.
- Leaf clusters of 40 registers within 60 um, or 32 within 50 um, in place of 24 within 40 um, on r20's
  placement: lane trees 167 and 170 ps, against 172 ps.
- The lane pins' quarter constraints with the rough placement leaving out the pins, as in release 1.1:
  lane trees 127 to 175 ps at the tree stage (release 1.1's were 127 to 155 ps there, 121 to 144 ps
  routed), no global routing overflow. This is r22's floorplan.
- With ``ICGx5`` and larger barred while the tree is built, the builder sized the copies ``ICGx1`` to
  ``ICGx4``; with at most 24 registers within 45 um there were 664 copies and 2,251 hold buffers at the
  tree stage, against 799 and 2,884 with 20 within 30 um (r20's placement).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r18 (release 1.1)
     - r19
     - r23 (release 1.2)
   * - register clock gates in the layout
     - 251
     - 826 copies, 799 of them ``ICGx8DC``
     - 688 copies, ``ICGx1`` to ``ICGx4``
   * - hold buffers (``scripts/hold_buffers.py``)
     - 10,956 (870.5 um²)
     - 3,350 (278.0 um²)
     - 4,190 (347.3 um²)
   * - of them between core registers
     - 8,510
     - 1,442
     - 1,490
   * - endpoint pins of hold buffers: D, scan input, SRAM
     - 3,699, 7,140, 986
     - 2,946, 659, 1,260
     - 2,710, 721, 1,493
   * - unshared clock path of the worst 200 core hold paths at FF, mean
     - 55.5 ps
     - 15.9 ps
     - 16.9 ps
   * - flow's final setup at SS / hold at FF
     - +32.2 / +10.9 ps
     - +18.3 / +11.3 ps
     - +30.2 / +11.9 ps
   * - lane trees at SS (plan's bound 150 ps)
     - 121.3 to 144.3 ps
     - 127.3 to 176.3 ps
     - 121.3 to 167.1 ps
   * - core tree at SS, insertion and skew
     - 294.7, 39.2 ps
     - 289.3, 32.0 ps
     - 300.4, 30.9 ps
   * - power on the workload, standard cells
     - 89.04, 37.71 mW
     - 94.01, 42.68 mW
     - 90.00, 38.67 mW
   * - SLVT share
     - 3.2%
     - 9.6%
     - 6.2%

The unshared clock path (``scripts/unshared_clock.py``, launch and capture delay after the point where the
two clock paths part, the worst path to each of the worst 200 endpoints among core registers, at FF):

.. code-block:: text

   r18
   worst 200 hold paths between core registers at fast, /var/cache/woldgate-rel/s8/main/build/flow
   kind                      paths  unshared ps, mean     max  CRPR ps, mean  slack ps, min
   two gates                    99               61.4    94.9           18.8           11.2
   free to free                 80               46.4    52.7           18.5           11.3
   same gate copy               13               42.8    60.4           20.5           10.9
   gated and free                8               95.4   181.3           14.7           11.3
   all                         200               55.5   181.3           18.6           10.9

   r23
   kind                      paths  unshared ps, mean     max  CRPR ps, mean  slack ps, min
   free to free                 91                6.9    47.5           23.7           12.3
   same gate copy               73                3.5    35.3           24.6           13.0
   two gates                    29               68.7    78.1           18.2           12.8
   gated and free                5               72.0   129.6           17.9           13.2
   two copies of one gate        2               69.0    70.2           18.8           13.3
   all                         200               16.9   129.6           23.0           12.3

A path between a gated and a free register, or between registers of two gates, part about 70 ps up in
r23: the builder hangs most small copies one level above the leaf buffers, where they drive a buffer of
their own. Paths within one copy, and between free registers, now part in the last stage, and they are
most of the worst 200.

The hold buffers of r23 by class:

.. code-block:: text

   class                                                           buffers  area (um2)
   lane input ports                                                   1052      93.370
   SRAM pins                                                          1317     111.347
   shift-mode crossings                                                  0       0.000
   other                                                              1821     142.549
   total                                                              4190     347.266
   
   class 'other' by path                                           buffers  area (um2)
   core_clk registers alone                                           1490     113.199
   from other input ports                                              303      27.221
   lane clock registers alone                                           18       1.312
   to SRAM pins through logic                                           10       0.816

The clock report on r23 (``scripts/clock_report.py`` as in commit bf16001, which counts a gate's
registers through the buffers below it):

.. code-block:: text

   ok   func  slow core_clk  sinks  17129 insertion   300.4 ps (limit 380) skew   30.9 ps (limit 60)
   ok   func  slow lane_clk0 sinks   1215 insertion   146.0 ps (limit 150) skew    3.2 ps (limit 60)
   ok   func  slow lane_clk1 sinks   1215 insertion   130.8 ps (limit 150) skew    4.2 ps (limit 60)
   ok   func  slow lane_clk2 sinks   1215 insertion   121.3 ps (limit 150) skew    2.7 ps (limit 60)
   FAIL func  slow lane_clk3 sinks   1215 insertion   167.1 ps (limit 150) skew    4.8 ps (limit 60)
   FAIL func  slow register clock gates 708, their registers from -15.4 to +10.0 ps of the free siblings (limit 10); farthest clockgate$_213_clone2; siblings found on the gate's own net for 277, one level up for 403, higher for 28
   ok   func  slow east-edge port registers 227, from -5.6 to +3.9 ps of the mean 259.9 ps (limit 25); farthest u_time_record.time_sample[38]$_DFFE_PP_
   ok   func  fast core_clk  sinks  17129 insertion   192.8 ps (limit 380) skew   28.2 ps (limit 60)
   ok   func  fast lane_clk0 sinks   1215 insertion    92.2 ps (limit 150) skew    4.5 ps (limit 60)
   ok   func  fast lane_clk1 sinks   1215 insertion    80.7 ps (limit 150) skew    4.1 ps (limit 60)
   ok   func  fast lane_clk2 sinks   1215 insertion    74.8 ps (limit 150) skew    3.4 ps (limit 60)
   ok   func  fast lane_clk3 sinks   1215 insertion   102.3 ps (limit 150) skew    4.8 ps (limit 60)
   FAIL func  fast register clock gates 708, their registers from -14.4 to +7.7 ps of the free siblings (limit 10); farthest clockgate$_136_clone3; siblings found on the gate's own net for 277, one level up for 403, higher for 28
   ok   func  fast east-edge port registers 227, from -2.0 to +4.0 ps of the mean 160.5 ps (limit 25); farthest u_time_record.time_sample[18]$_DFFE_PP_
   ok   shift slow core_clk  sinks  17129 insertion   300.4 ps (limit 380) skew   30.9 ps (limit 60)
   ok   shift slow lane_clk0 sinks   1215 insertion   146.0 ps (limit 150) skew    3.2 ps (limit 60)
   ok   shift slow lane_clk1 sinks   1215 insertion   130.8 ps (limit 150) skew    4.2 ps (limit 60)
   ok   shift slow lane_clk2 sinks   1215 insertion   121.3 ps (limit 150) skew    2.7 ps (limit 60)
   FAIL shift slow lane_clk3 sinks   1215 insertion   167.1 ps (limit 150) skew    4.8 ps (limit 60)
   FAIL shift slow register clock gates 708, their registers from -15.4 to +10.0 ps of the free siblings (limit 10); farthest clockgate$_213_clone2; siblings found on the gate's own net for 277, one level up for 403, higher for 28
   info shift slow mean arrivals of the trees differ by 149.1 ps; shift hold covers the paths between them
   ok   shift fast core_clk  sinks  17129 insertion   192.8 ps (limit 380) skew   28.2 ps (limit 60)
   ok   shift fast lane_clk0 sinks   1215 insertion    92.2 ps (limit 150) skew    4.5 ps (limit 60)
   ok   shift fast lane_clk1 sinks   1215 insertion    80.7 ps (limit 150) skew    4.1 ps (limit 60)
   ok   shift fast lane_clk2 sinks   1215 insertion    74.8 ps (limit 150) skew    3.4 ps (limit 60)
   ok   shift fast lane_clk3 sinks   1215 insertion   102.3 ps (limit 150) skew    4.8 ps (limit 60)
   FAIL shift fast register clock gates 708, their registers from -14.4 to +7.7 ps of the free siblings (limit 10); farthest clockgate$_136_clone3; siblings found on the gate's own net for 277, one level up for 403, higher for 28
   info shift fast mean arrivals of the trees differ by 92.9 ps; shift hold covers the paths between them
   FAIL: func slow lane_clk3, func slow register clock gates, func fast register clock gates, shift slow lane_clk3, shift slow register clock gates, shift fast register clock gates

Two limits of the clock report are missed on r23. Lane 3's tree reaches 167.1 ps at SS against the plan's
own 150 ps (the requirement allows 380 ps): the core logic that reads link 3's elastic buffer draws its
entries east, and neither the placement constraints, the leaf clusters nor a region (closed to other
cells in this router) held them within reach. The gate check finds 81 of 708 gates beyond 10 ps of their
free siblings at SS, from -15.4 to +10.0 ps: the builder balances a copy as one sink, and a copy hung one
level above the leaves, with a buffer below it, lands up to 15 ps early. Both stay listed as open, with
their attempts, in the release record.

The routed netlist of r23 was proved equal to the RTL with synthesis's hints and ``scan_en`` at 0
(EQUIVALENT, exit 0), the scan shift simulation flushed all 12 chains (21,843 flops) through it, and the
four-state reset simulation passed on it. Each own check that this work added was seen failing: the
hold-buffer bound on r19's netlist with a bound of 3,000, the gate check on r19 (-14.2 ps at FF), the
restitch's chain check on r22's placement with the old cell list, the shift count on a sign-off session
with 300 clock pins marked unclocked, and the floorplan check's chain count on r22.


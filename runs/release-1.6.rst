Release 1.6
===========

Release 1.6 of Woldgate-TAP mends two faults of the RTL found on release 1.5, and makes CI check the
supplies and routing of the last layout that it builds. It is a new layout from the tree's RTL, flow run
r38, built from nothing by ``make signoff`` in a clean checkout of commit 568894a (sign-off run s19), and it
is signed off: the sign-off command gave SIGNOFF PASS and every project check passed. The first build of
the release, flow run r37 at commit 4a8dba1 (sign-off run s18), passed sign-off but missed the clock
report's gate bound on one copy; r38 is r37 with the routed repair's threshold step (below). The
die, the rows, every pin and the spare groups are release 1.4's. Release 1.5's metal-only change
(``filter`` reset ``3'b011`` and the ``revision`` register) was made on a patched copy, and the tree's RTL,
model and locked bench cases never carried it, so release 1.6 does not either: ``filter`` resets to
``3'b111`` and ``8'h42`` is an unknown address, as in release 1.4. The change's files stay in ``eco/`` and
run at commit e7d340a.

The faults
----------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
   * - Four links at the top rate with cable delays that differ by thousands of cycles drop records while
       every credit is granted (at 2 symbols a cycle, cable delays ``16'hFFFF``, ``16'hFFFF``, 0, 0 dropped 57
       records in 10 frames).
     - The merge took the oldest waiting header whether its record was complete or still being made, and a
       record still being made holds the output until the decoder has made it (66 cycles at 4 symbols a
       cycle, 130 at 2, against 34). The cable delay takes up to 4,096 cycles off a link's stamps, so a
       record that had only just started was older than complete records of the other links, and two such
       choices a codeword period at 4 symbols a cycle, or one at 2, overran the output.
     - Each record queue counts the trailers it holds, and the merge passes over records still being made
       while any waiting record is complete (``rtl/record_queue.sv``, ``rtl/merge.sv``; the interface,
       section Order; the plan, section Output capacity).
   * - A lane reset while the lane clock is stopped in the middle of the flush handshake, or lane clocks
       that start after power-up, leave the link running but empty until the next core reset.
     - The core took the synchronized flush acknowledge as the answer 32 core cycles after either reset.
       With the lane clock stopped that copy still held the acknowledge of the earlier request, or a never
       clocked flop's value, and the lane, reset on its first edges after the clock returned, waited for a
       request that never came.
     - The lane toggles a heartbeat at every edge out of reset, and the core takes the acknowledge only
       after six changes of its synchronized copy since the later reset (``rtl/elastic_buffer.sv``; the
       plan, sections Elastic buffer flush and Resets). The settings handshake needs no count: its sender
       raises a request only after seeing the acknowledge low, and a lane reset clears the acknowledge.

Tests
-----

- Bench run ``cable_skew``: four links at full load, every codeword a full record, cable delays 65535,
  43690, 21845 and 0 written before the traffic, every credit granted; every record must arrive and the
  dropped-records counters must read 0. On the RTL before the mend it failed at 4, 3 and 2 symbols a cycle
  (link 3 dropped 11, 16 and 23 records); it passes at all three.
- Bench run ``lane_stop``: lane resets released before the lane clocks run and the clocks started 50 to
  970 core cycles apart; then after each of two core resets two lane clocks stopped 28 to 43 core cycles
  after the reset, each lane reset for 16 to 28 ns with its clock stopped, and its clock run again 60 to
  400 core cycles later; every link must make records after each step. On the RTL before the mend it
  failed at 4, 3 and 2 symbols a cycle (links 0 and 2 made no record after their reset); it passes at all
  three. Its power-up part alone failed the old RTL only from random start states (Verilator seeds 1, 3
  and 4), not from the default start.
- Unit test ``merge_config``: the complete flags are driven and every choice is checked against the new
  rule, with cases of complete records ahead of an older record still being made and of records still
  being made alone. With the flags ignored in the merge it fails (``chose source 3 stamp 00003000, oldest
  is source 5 stamp 00003100``).
- Both runs are in ``design.json`` (9 runs, 20.8 s of CPU together at 4 symbols a cycle) and in CI's lists
  at 2 and 3 symbols a cycle. The elastic buffer checks bound into the bench now wait until each side has
  been in reset: from a random start state they failed before the resets had acted (``workload``, seed 8).

Layout runs
-----------

The new RTL (commit e72c802) first gave flow run r31 in the working tree: setup +28.7 ps at SS, every
sign-off-side figure met, but the clock report failed lane_clk2 at 150.2 ps (the plan's bound is 150) and
one copy of ``clockgate$_37`` 17.2 ps late against its free siblings (limit 10). The tree stage and the
routed repair were mended over four runs (commit ad36551):

.. list-table::
   :header-rows: 1

   * - run
     - flow change
     - lane_clk2, SS
     - gate registers against free siblings
   * - r31
     - none (RTL of e72c802)
     - 150.2 ps
     - -3.9 to +17.2 ps (SS), ``clockgate$_37``: three BUFx4 under five registers
   * - r32
     - buffers below a late copy taken out at the tree stage
     - 150.0 ps
     - -4.4 to +11.1 ps (SS), ``clockgate$_205_clone1``: three BUFx8 under ten registers, within 4 ps at
       the tree stage
   * - r34
     - as r32, and lane repeaters beside their load taken out and the latest register's path sized
     - 148.8 ps
     - -3.9 to +10.6 ps (SS), the same copy
   * - r35
     - any copy's buffers below taken out at the tree stage unless beyond the trim; buffers below sized
       together
     - 148.0 ps
     - -4.0 to +6.4 ps (SS), -10.2 to +3.8 ps (FF), ``clockgate$_119_clone2`` early at FF
   * - r36
     - as r35, and a routed copy more than 10 ps early tries a delay buffer
     - 148.0 ps
     - -4.0 to +6.4 ps (SS), -10.2 to +3.8 ps (FF), the same copy: no delay buffer kept
   * - r37 (release 1.6)
     - as r36, and a copy's buffers below kept unless taking them out leaves its clock slew no higher:
       no copy lost them
     - 149.0 ps
     - -3.9 to +10.0 ps (SS), ``clockgate$_37`` again, just over the limit; -5.1 to +3.6 ps (FF)

Run r33 was stopped during synthesis when r32's result showed the subtree rule too narrow. Runs r35 and
r36 are equal: the delay buffer was tried on ``clockgate$_119_clone2`` and not kept. That copy drives its
five registers directly and hangs on a net one level above its free siblings, which sit under leaf
buffers. At every size its registers' offsets at SS and FF differ by 12 to 25 ps (ICGx1 L: +25.7 and
+2.7 ps; ICGx2 L: -13.2 and -14.7 ps; ICGx2 R, the one kept: +2.3 and -10.3 ps, on r36's routed
database), so no size meets 10 ps at both corners, and a delay buffer that would bring FF in makes SS
late.

``make signoff`` at commit ad36551 built r36 again in a clean checkout, to the same final DEF and netlist
byte for byte (sign-off run s17, 70 minutes to the sign-off command's verdict). Sign-off failed it on one
check, ``clocks``: ``slew/func/TT: 83.699 ps (at most 60),
link[0].u_decoder.u_corrector.run_slot$_DFFE_PP_/CLK; 5 of 22255 pins over``, the same in shift mode. Those
five pins are the registers of ``clockgate$_119_clone2``, whose buffers below the tree stage had taken out:
the registers lie far apart, and the ICGx2 alone read 130 ps of slew at SS on the tree stage's wires. The
slow edge also explains the copy's SS and FF offsets. Every other check of s17 passed, and s17 was stopped
before the project checks. Commit 4a8dba1 keeps a copy's buffers below unless taking them out leaves its
registers' worst clock slew no higher than before, and ``make signoff`` at that commit built r37 (sign-off
run s18, below).

Sign-off run s18
----------------

``make signoff`` in a clean checkout of commit 4a8dba1 with the locked limits beside it: ``make clean``,
then the flow from synthesis to the GDS (flow run r37, 30 minutes at 8 threads), ``signoff run
signoff/woldgate_tap.toml -j 4 --record`` (57 minutes), then every project check.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 54 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  structure    6 of 6 items passed, 63 s
   PASS  grid         7 of 7 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 244 s
   PASS  lvs          7 of 7 items passed, 601 s
   PASS  crossings    8 of 8 items passed, 862 s
   PASS  electrical   13 of 13 items passed, 1121 s
   PASS  parasitics   3 of 3 items passed, 1128 s
   PASS  slack        45 of 45 items passed, 1133 s
   PASS  corners      11 of 11 items passed, 1134 s
   PASS  coverage     3 of 3 items passed, 1234 s
   PASS  bench        16 of 16 items passed, 1339 s
   PASS  macros       15 of 15 items passed, 1538 s
   PASS  rtl          7 of 7 items passed, 1925 s
   PASS  routing      6 of 6 items passed, 2311 s
   PASS  exceptions   3 of 3 items passed, 2428 s
   PASS  constrained  19 of 19 items passed, 2428 s
   PASS  clocks       22 of 22 items passed, 2428 s
   PASS  sdc          26 of 26 items passed, 2429 s
   PASS  gatesim      18 of 18 items passed, 2431 s
   PASS  power        7 of 7 items passed, 2628 s
   PASS  ir           2 of 2 items passed, 2796 s
   PASS  drc          3 of 3 items passed, 2970 s
   PASS  mutants      2 of 2 items passed, 3425 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS woldgate_tap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project checks of ``make signoff`` on r37: floorplan, routing, SLVT share (10.1%), Gray-bus report,
hold buffers (4,143, 336.2 um2, within 6,000) and reach report (every logic cell within 13.99 um of a
complete group, at least 4 groups in each unit's area) passed; the clock report failed:

.. code-block:: text

   FAIL func  slow register clock gates 708, their registers from -3.9 to +10.0 ps of the free siblings
        (limit 10); farthest clockgate$_37
   FAIL shift slow register clock gates 708, ... the same

Every other line of the clock report passed: core_clk 291.0 ps and 33.3 ps of skew at SS (179.1 and 25.8
at FF), lane trees 124.5 to 149.0 ps at SS (lane 2 the latest), gate registers -5.1 to +3.6 ps at FF,
east-edge port registers -8.7 to -2.1 ps of their mean at SS. On the same build, by hand with the same make targets
while ``make signoff`` still ran its checks: ``make equiv`` proved the routed netlist equal to the RTL
(EQUIVALENT, exit 0), ``make scan-sim`` shifted all 12 chains (22,117 flops) and ``make xprop-netlist``
passed the four-state reset check (3,000 core cycles, 0 faults).``make signoff``'s own runs of the last two passed as well, and the target ended after 100 minutes with
``signoff: FAIL: clock_report``, exit 1: every check passed but the clock report.

Threshold step and sign-off run s19
-----------------------------------

Three changes of the tree stage and the routed repair (r32, r35 and r36, r37) had each mended the worst
copy of the run before and left another; on r37 ``clockgate$_37`` stood at +10.0 ps at SS. That copy is
an LVT ``ICGx4`` driving three ``BUFx6f`` over five registers, hung on a leaf net that has no free
register, so its free siblings are the 1,459 registers under the net a level up. The routed repair had
already tried every size of the copy and of its buffers at LVT and RVT on the wires of the first routing,
and none brought it closer; its own timing repair and routing then left it at +10.0 ps.

A trial on r37's final layout, timed as the clock report times it (one corner a session, on the final
SPEF), gave the copy's offset at SS and FF for each swap of one footprint:

.. list-table::
   :header-rows: 1

   * - cells swapped
     - SS
     - FF
   * - none (r37)
     - +10.02 ps
     - +1.89 ps
   * - the three buffers to SLVT
     - +5.65 ps
     - +0.49 ps
   * - the copy to SLVT
     - +1.43 ps
     - -1.08 ps
   * - both
     - -2.65 ps
     - -2.46 ps
   * - the copy to ``ICGx5`` (a larger footprint, so a move and new wires)
     - +9.20 ps
     - +2.12 ps

With the copy at SLVT, the worst hold slack of paths from and to its five registers stayed at +15.2 ps
(FF) and +41.7 ps (SS), setup into them fell from +122.6 to +114.7 ps at SS, and the copy's own enable
has +220.9 ps of setup and +228.8 ps of hold at SS (+416.8 and +116.3 ps at FF).

Commit 568894a ends the routed repair with a step that does this for any copy: on the extracted wires of
the stage's own routing, a copy more than 9 ps from its free siblings at SS or FF (the plan's 10 ps less
1 ps for the difference between the stage's two-corner session and the clock report's one-corner
sessions) tries the other thresholds of the copy, and then of its buffers below at one threshold, and
keeps the one that brings its registers closest. A cell of another threshold has the same footprint and
pins, so no cell moves and no net is routed again. The project's don't-use list keeps the tree's own
repair off SLVT and RVT gates; the step names them on purpose.

``make final`` at 568894a in a build folder holding s18's stages up to detailed routing (whose inputs are
unchanged) ran the routed repair and the final stage again: flow run r38. The routed repair's report is
r37's to the last digit, and the step printed::

   eco: threshold of clockgate$_37 ICGx4_ASAP7_75t_SL +10.0 to +1.4 ps
   eco: threshold of clockgate$_83 ICGx4_ASAP7_75t_SL +9.2 to -1.4 ps
   eco: 2 of 708 gate copies beyond 9 ps tried other thresholds; registers from -5.8..+10.0 to -5.8..+5.2 ps of their free siblings

``make signoff`` in a clean checkout of commit 568894a with the locked limits beside it (sign-off run
s19) built r38 again from nothing, to the same final DEF, netlist and abstract byte for byte, the same
SPEF but for its date line and the same GDS but for the date fields of its 291 library and structure
records. The flow took 28 minutes at 8 threads and ``signoff run signoff/woldgate_tap.toml -j 4
--record`` 56 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 53 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    6 of 6 items passed, 71 s
   PASS  grid         7 of 7 items passed, 102 s
   PASS  placement    4 of 4 items passed, 180 s
   PASS  crossings    8 of 8 items passed, 285 s
   PASS  lvs          7 of 7 items passed, 426 s
   PASS  equiv        6 of 6 items passed, 945 s
   PASS  power        7 of 7 items passed, 1214 s
   PASS  rtl          7 of 7 items passed, 1367 s
   PASS  coverage     3 of 3 items passed, 1400 s
   PASS  macros       15 of 15 items passed, 1456 s
   PASS  bench        16 of 16 items passed, 1474 s
   PASS  electrical   13 of 13 items passed, 1548 s
   PASS  parasitics   3 of 3 items passed, 1551 s
   PASS  ir           2 of 2 items passed, 1558 s
   PASS  slack        45 of 45 items passed, 1559 s
   PASS  corners      11 of 11 items passed, 1560 s
   PASS  routing      6 of 6 items passed, 2026 s
   PASS  gatesim      18 of 18 items passed, 2167 s
   PASS  exceptions   3 of 3 items passed, 2564 s
   PASS  constrained  19 of 19 items passed, 2564 s
   PASS  clocks       22 of 22 items passed, 2565 s
   PASS  sdc          26 of 26 items passed, 2565 s
   PASS  drc          3 of 3 items passed, 2870 s
   PASS  mutants      2 of 2 items passed, 3357 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS woldgate_tap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check passed: floorplan, routing, SLVT share (10.1%), Gray-bus report, clock report, hold
buffers (4,143 within 6,000), reach report, scan shift simulation (12 chains, 22,117 flops) and four-state
reset simulation (3,000 core cycles, 0 faults). The clock report's gate lines:

.. code-block:: text

   ok   func  slow register clock gates 708, their registers from -3.9 to +5.6 ps of the free siblings
        (limit 10); farthest link[1].u_queues.u_control.g_control.u_bank.u_clock_gate.u_cell
   ok   func  fast register clock gates 708, their registers from -5.1 to +3.6 ps of the free siblings
        (limit 10); farthest clockgate$_226_clone3

and the same in shift mode. ``make signoff`` ended after 99 minutes with ``signoff: every check passed``,
exit 0. Against s18, sign-off's figures moved only in the last digits: setup at SS +39.445 to +39.365
ps, at FF +139.627 to +139.667 ps, hold at FF +9.596 to +9.635 ps, power 91.007 to 91.008 mW. ``make
equiv`` on r38 in the working tree proved the routed netlist equal to the RTL (EQUIVALENT, exit 0).

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit ad36551 with a bare environment and a HOME that does not exist
passed in 62 minutes 33 seconds: it installed Debian's numpy and pytest for the system's Python, ran every
unit test, the model tests, sign-off's function checks, the bench at 2 and 3 symbols a cycle with the two
new runs, the flow to the final layout, and sign-off's ``grid`` (7 of 7) and ``routing`` (6 of 6) checks on
it. Commit 4a8dba1 changes only the tree stage's rule for a copy's buffers below, so CI's layout differs
from that dry run's; the landing CI of commit 7cf8ea2, which holds it, passed in 62 minutes.

``.ci/run`` on a clean clone of commit 568894a, the routed repair's threshold step, with the same bare
environment passed in 66 minutes 32 seconds. Its routed repair gave ``clockgate$_37`` and
``clockgate$_83`` an SLVT ``ICGx4``, as in r38, and sign-off's ``grid`` and ``routing`` checks passed on its
final layout. Commit 475a2db and the commit that records this run change only documents and records.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 and 1.5 (r30, s14 and s16)
     - release 1.6 (r38, s19)
     - limit
   * - setup, SS, functional
     - +13.4 ps (1.4), +14.1 ps (1.5)
     - +39.4 ps
     - at least +10 ps
   * - hold, FF, functional and shift
     - +11.1 and +11.1 ps
     - +9.6 and +10.8 ps
     - at least +5 ps
   * - flow's final setup against sign-off's, SS
     - 14.1 against 13.4 ps (1.4)
     - 39.1 against 39.4 ps
     - within 2 ps or below
   * - core insertion and skew, SS
     - 311.4 ps, 25.3 ps
     - 291.0 ps, 33.3 ps
     - 380 ps, 60 ps
   * - lane trees, SS
     - 125.2 to 148.4 ps
     - 124.5 to 149.0 ps
     - 150 ps (plan)
   * - gate registers against free siblings
     - -4.1 to +6.4 (SS), -5.6 to +2.9 ps (FF)
     - -3.9 to +5.6 (SS), -5.1 to +3.6 ps (FF); r37: +10.0 ps at SS on one copy
     - 10 ps
   * - east-edge port registers
     - -5.5 to +1.0 ps (SS), -3.3 to +2.3 ps (FF)
     - -8.7 to -2.1 ps (SS), -8.5 to -3.7 ps (FF)
     - 25 ps
   * - Gray count bus, read and write pointers (SS)
     - 390.7/66.9, 406.0/77.5, 232.4/41.5 ps
     - 375.5/59.3, 378.3/75.8, 229.0/39.4 ps
     - 678 ps, 340 ps
   * - global routing overflow
     - 0
     - 0
     - 0
   * - hold buffers
     - 4,243
     - 4,143
     - at most 6,000
   * - power on the workload, standard cells
     - 90.28 mW, 38.95 mW (1.4); 90.11 mW, 38.91 mW (1.5)
     - 91.01 mW, 39.68 mW
     - 92 mW, 40 mW
   * - static drop, VDD and VSS
     - 2.87%, 1.75%
     - 1.50%, 0.70%
     - 3%
   * - SLVT share
     - 3.1%
     - 10.1%
     - at most 32%
   * - synthesized cells, placed logic cells
     - 137,366, 153,887
     - 137,523, 153,781
     - at most 160,000 synthesized
   * - die, rows and pins
     - 246.24 x 190.08 um
     - unchanged (DEF compared with release 1.4's)
     - unchanged
   * - coverage, mutants
     - 99.6%, 98.7%; 27 of 30, 16 of 20
     - 99.6%, 98.7%; 27 of 30, 17 of 20
     - 90%; 85% and 70%

Setup at SS rose from +13.4 to +39.4 ps, and the static drop fell from 2.87% to 1.50% of VDD; its worst
point is now ``clkbuf_leaf_60_core_clk`` at (182.7, 45.1) um, 10.5 mV. The causes of these two moves were
not traced. The hold at FF fell from 11.1 to 9.6 ps, within the +5 ps margin, and the SLVT share rose from
3.1 to 10.1%.

Hand-off views
--------------

After the release was recorded, ``make datasheet RUN=r37 FLOW_THREADS=4`` in s18's checkout (commit
4a8dba1; every recorded stage input matched, so no stage ran again) wrote the views, the Gray-bus report,
the scan chain list, the manifest and the lane-port data sheet, and exited 0 in 20 minutes. All 616
cross-checks of the views against the routed block agreed within 3 ps (setup and hold within 0.19 ps,
clock to output within 0.64 ps). The clock report that it ran first gave the same lines as s18's and
failed on the same gate check; the data sheet records that. Release 1.6's lane-port figures:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (e7)
     - release 1.6 (r37)
     - limit
   * - block setup time at the pin, slow / fast
     - 120.7 / 58.0 ps
     - 137.7 / 62.2 ps (``lane2_data[53]``)
     - 2,478.8 ps
   * - block hold time at the pin, slow / fast
     - 62.6 / 46.7 ps
     - 60.7 / 48.2 ps
     - 92 ps
   * - lane clock insertion, slow / fast
     - 125.2 to 148.4 / 79.0 to 98.5 ps
     - 124.5 to 149.0 / 79.3 to 94.3 ps
     - 150 ps (plan)
   * - scan chains
     - 22,057 flops
     - 22,117 flops; chains 1, 3 and 4 to 10 inverted
     - -

The text files are in ``runs/views``, and the integration notes now give release 1.6's figures throughout:
the lane-port data sheet, the east-edge slack, the clocks and gate check, the scan chains and their
inversions, the shift-mode crossing list (with the lane heartbeat), and the supply straps, which the
notes had given as 23 M9 and 17 M8 straps a net where the LEF has 22 and 23 M9 and 17 and 18 M8 straps
for ``VDD`` and ``VSS``, and the ``scan_en`` path, which the notes had given as ``BUFx4`` buffers of at most
32 loads each, where the final netlist has buffers and inverters of several sizes left by the timing
repair. The interface's register table now names release 1.6 with releases 1.0 to 1.4.

On r38, ``make datasheet RUN=r38 FLOW_THREADS=4`` in the working tree at commit 568894a (the build
folder of the threshold step, above, whose final DEF, netlist and abstract equal s19's) wrote them again
and exited 0 in 21 minutes. All 616 cross-checks agreed within 3 ps (setup and hold within 0.19 ps, clock
to output within 0.64 ps), and the clock report passed. The Gray-bus report, the scan chain list and every
figure of the data sheet equal r37's; only the manifest's commit and checksums and the data sheet's
clock report verdict changed. ``runs/views`` holds r38's files.

Not done
--------

- No release run (``--release``) on s19's build and no DRC draw beyond s19's default one, for time.
- The threshold step's 1 ps allowance for the difference between its two-corner session and the clock
  report's one-corner sessions was not measured copy by copy; on r38 the step's session puts the copies
  between -5.8 and +5.2 ps, and the clock report between -3.9 and +5.6 ps at SS and -5.1 and +3.6 ps at FF.

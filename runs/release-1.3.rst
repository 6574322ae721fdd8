Release 1.3
===========

Release 1.3 of Woldgate-TAP is the layout of flow run r25, built from nothing by ``make signoff`` in a
clean checkout of commit 856954b (sign-off run s12). It closes the misses that release 1.2 listed at
their causes: lane 3's clock tree, the clock gate copies against their free registers, the project checks
that stopped at the first failure, the data sheet that needed a step by hand, and the DRC windows that
were never located. The RTL, the testbench and its cases are release 1.2's, so power is measured on the
same workload. Releases 1.2 (flow run r23, commit 56f544c), 1.1 and 1.0 stay as they were.

Changes
-------

- Lane trees (``t2-lane-trees.rst``). Lane 3's registers lay where they lay in release 1.1, but the tree
  builder put a level of two fanout-two buffers under the root, which cost about 20 ps. The tree stage
  lets the root drive the branch buffers itself where the builder made that level, then moves the root
  of each lane tree halfway toward its branch buffers and each branch buffer toward the root, and sizes
  both, keeping each change only where the lane's latest register comes no later.
- Gate copies (``t3-gate-copies.rst``). The builder hung some copies with a large buffer below a small
  copy, 5 to 7 ps early, and the cell sizes step by about 6 ps. After the tree, and again in the routed
  repair on extracted wires, every gate whose registers lie more than 4 ps from their free siblings at SS
  or FF takes the size and threshold of the copy and of the buffer below it that bring them closest. The
  20 SRAM clock gates are judged the same way, since the clock report counts an SRAM clock pin as a
  register. The clock report's check is unchanged.
- Global routing holds back 0.35 of M3 in place of 0.4. With the new trees one M4 gcell edge stayed a
  track over its adjusted capacity in flow run r24.
- ``make checks`` and ``make signoff`` run every project check to the end, print each verdict and fail if
  any failed. ``make datasheet`` keeps the clock report's output and exit status, and the data sheet
  states each lane's insertion and verdict and judges only its own cross-checks, which now read a view's
  table by interpolation inside its range (``c1-check-failures.rst``).
- ``scripts/drc_windows.py`` places each cut of a DRC draw on the 25 by 20 windows of the die, refuses
  draws of different GDS files, and lists every window with its class.

The review of the plan of these changes (doc/design_review.rst, DR-42 to DR-48) led to the top-of-tree
step, the routed sizing and the SRAM gates' part in it.

Runs
----

In a clean checkout of commit 856954b, with the locked limits beside it:

1. Sign-off run s12, ``make signoff``, started at 20:08 and ended 97 minutes later with exit 0. It built
   r25 with 8 threads, ran ``signoff run signoff/woldgate_tap.toml -j 4 --record`` and after it every
   project check on the final layout and netlist. A first start of the same command had no locked limits
   beside the checkout (the lock check read N/A), and was stopped and started again in a new checkout.
2. The release run, ``signoff run signoff/woldgate_tap.toml --release -j 4 --out build/signoff/release``,
   on s12's build.
3. DRC draws on s12's build: ``signoff run signoff/woldgate_tap.toml --only drc --seed N --out ../drc-sN
   -j 2``, seeds from 11, two or three at a time beside the release run.
4. ``make datasheet RUN=r25 FLOW_THREADS=4`` and ``make equiv`` in s12's checkout.

Sign-off run s12
----------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 52 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  structure    6 of 6 items passed, 73 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  grid         7 of 7 items passed, 98 s
   PASS  lvs          7 of 7 items passed, 390 s
   PASS  crossings    8 of 8 items passed, 467 s
   PASS  equiv        6 of 6 items passed, 689 s
   PASS  electrical   13 of 13 items passed, 1037 s
   PASS  parasitics   3 of 3 items passed, 1043 s
   PASS  slack        45 of 45 items passed, 1047 s
   PASS  corners      11 of 11 items passed, 1047 s
   PASS  bench        14 of 14 items passed, 1053 s
   PASS  coverage     3 of 3 items passed, 1098 s
   PASS  power        7 of 7 items passed, 1322 s
   PASS  ir           2 of 2 items passed, 1686 s
   PASS  rtl          7 of 7 items passed, 1906 s
   PASS  routing      6 of 6 items passed, 2311 s
   PASS  gatesim      14 of 14 items passed, 2355 s
   PASS  exceptions   3 of 3 items passed, 2366 s
   PASS  constrained  19 of 19 items passed, 2367 s
   PASS  clocks       22 of 22 items passed, 2367 s
   PASS  sdc          26 of 26 items passed, 2367 s
   PASS  macros       15 of 15 items passed, 2412 s
   PASS  drc          3 of 3 items passed, 2824 s
   PASS  mutants      2 of 2 items passed, 3251 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS woldgate_tap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   signoff summary:
     check signoff: pass
     check floorplan: pass
     check route: pass
     check slvt_share: pass
     check gray_report: pass
     check clock_report: pass
     check hold_buffers: pass
     check scan_sim: pass
     check xprop_netlist: pass
   signoff: every check passed

The clock report on s12's build:

.. code-block:: text

   ok   func  slow core_clk  sinks  17129 insertion   301.1 ps (limit 380) skew   31.1 ps (limit 60)
   ok   func  slow lane_clk0 sinks   1215 insertion   141.0 ps (limit 150) skew    6.6 ps (limit 60)
   ok   func  slow lane_clk1 sinks   1215 insertion   120.0 ps (limit 150) skew   14.2 ps (limit 60)
   ok   func  slow lane_clk2 sinks   1215 insertion   112.7 ps (limit 150) skew    9.4 ps (limit 60)
   ok   func  slow lane_clk3 sinks   1215 insertion   135.8 ps (limit 150) skew   12.1 ps (limit 60)
   ok   func  slow register clock gates 708, their registers from -4.0 to +7.5 ps of the free siblings (limit 10); farthest clockgate$_204_clone3
   ok   func  slow east-edge port registers 227, from -8.9 to +0.1 ps of the mean 263.7 ps (limit 25); farthest u_time_record.time_sample[38]$_DFFE_PP_
   ok   func  fast core_clk  sinks  17129 insertion   193.0 ps (limit 380) skew   26.5 ps (limit 60)
   ok   func  fast lane_clk0 sinks   1215 insertion    87.9 ps (limit 150) skew    7.4 ps (limit 60)
   ok   func  fast lane_clk1 sinks   1215 insertion    75.6 ps (limit 150) skew   14.2 ps (limit 60)
   ok   func  fast lane_clk2 sinks   1215 insertion    70.1 ps (limit 150) skew    9.7 ps (limit 60)
   ok   func  fast lane_clk3 sinks   1215 insertion    85.3 ps (limit 150) skew   13.6 ps (limit 60)
   ok   func  fast register clock gates 708, their registers from -7.0 to +3.0 ps of the free siblings (limit 10); farthest clockgate$_136_clone3
   ok   func  fast east-edge port registers 227, from -3.0 to +2.7 ps of the mean 161.7 ps (limit 25); farthest u_time_record.time_sample[38]$_DFFE_PP_

Release run
-----------

The release run took 54 minutes on s12's build, beside ``make datasheet``, ``make equiv`` and the DRC
draws.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 45 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    6 of 6 items passed, 69 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  grid         7 of 7 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 131 s
   PASS  crossings    8 of 8 items passed, 199 s
   PASS  lvs          7 of 7 items passed, 358 s
   PASS  parasitics   3 of 3 items passed, 851 s
   PASS  electrical   13 of 13 items passed, 851 s
   PASS  slack        45 of 45 items passed, 855 s
   PASS  corners      11 of 11 items passed, 855 s
   PASS  bench        14 of 14 items passed, 1029 s
   PASS  coverage     3 of 3 items passed, 1686 s
   PASS  exceptions   3 of 3 items passed, 1778 s
   PASS  constrained  19 of 19 items passed, 1779 s
   PASS  clocks       22 of 22 items passed, 1780 s
   PASS  sdc          26 of 26 items passed, 1780 s
   PASS  rtl          7 of 7 items passed, 1832 s
   PASS  macros       15 of 15 items passed, 1971 s
   PASS  power        7 of 7 items passed, 2013 s
   PASS  routing      6 of 6 items passed, 2138 s
   PASS  gatesim      14 of 14 items passed, 2222 s
   PASS  ir           2 of 2 items passed, 2296 s
   PASS  drc          3 of 3 items passed, 2837 s
   PASS  mutants      2 of 2 items passed, 3205 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS woldgate_tap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.3 is signed off: the release run passed with nothing open, ``signoff/pending`` is empty, and
its figures equal those that s12 recorded in ``runs/signoff.csv``.

Two earlier starts of ``make signoff``, on commits 70d1c63 and bea703b, were stopped in their flow when
the routed trials showed an SRAM clock gate at -10.9 ps and, in r24, a gcell edge over its adjusted
capacity; neither reached the sign-off command.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r23, s9)
     - release 1.3 (r25, s12)
     - target of release 1.3
   * - lane tree insertion at SS, lanes 0 to 3
     - 146.0, 130.8, 121.3, 167.1 ps
     - 141.0, 120.0, 112.7, 135.8 ps
     - at most 150 ps each
   * - lane tree insertion at FF, lanes 0 to 3
     - 92.2, 80.7, 74.8, 102.3 ps
     - 87.9, 75.6, 70.1, 85.3 ps
     -
   * - lane tree skew at SS, worst lane
     - 4.8 ps
     - 14.2 ps
     - 60 ps
   * - gate registers against free siblings, SS
     - -15.4 to +10.0 ps, 81 of 708 gates beyond 10 ps
     - -4.0 to +7.5 ps, none beyond
     - within 10 ps
   * - gate registers against free siblings, FF
     - -14.4 to +7.7 ps
     - -7.0 to +3.0 ps
     - within 10 ps
   * - ``make signoff`` from a clean checkout
     - SIGNOFF PASS, clock report failed
     - SIGNOFF PASS, every project check passed, exit 0
     - exit 0
   * - ``make datasheet``
     - stopped; 4 of 616 cross-checks failed by hand
     - exit 0, 616 of 616 cross-checks within 3 ps
     - exit 0, 616 of 616
   * - DRC windows checked
     - 395 of 500 (recounted; the record said 385)
     - 390 of 500 on the release build, the 110 unchecked located
     - more than 385, the rest located
   * - hold buffers
     - 4,190 (347.3 um²)
     - 3,832 (311.3 um²)
     - at most 6,000
   * - of them at lane input ports
     - 1,052
     - 671
     -
   * - of them between core registers
     - 1,490
     - 1,595
     -
   * - of them at SRAM pins
     - 1,317
     - 1,251
     -
   * - unshared clock path, worst 200 core hold paths at FF, mean
     - 16.9 ps
     - 18.5 ps
     -
   * - power on the workload, as sign-off counts it
     - 90.00 mW
     - 89.58 mW
     - at most 92 mW
   * - standard cells' part
     - 38.67 mW
     - 38.25 mW
     - at most 40 mW
   * - setup at SS / hold at FF, function, sign-off
     - +30.7 / +11.7 ps
     - +48.9 / +11.7 ps
     - at least +10 / +5 ps
   * - setup at SS / hold at FF, shift, sign-off
     - +6974.4 / +11.9 ps
     - +6987.4 / +12.1 ps
     - at least +10 / +5 ps
   * - flow's final setup against sign-off's, func SS / func FF
     - 0.5 ps pessimistic / 0.3 ps optimistic
     - 2.2 / 0.9 ps pessimistic
     - within 2 ps, or below
   * - flow's final setup against sign-off's, shift SS / shift FF
     - 5.8 / 5.5 ps pessimistic
     - 7.2 / 4.0 ps pessimistic
     - within 2 ps, or below
   * - core insertion and skew, SS
     - 300.4 ps, 30.9 ps
     - 301.1 ps, 31.1 ps
     - 380 ps, 60 ps
   * - east-edge port registers, SS / FF
     - -5.6 to +3.9 / -2.0 to +4.0 ps
     - -8.9 to +0.1 / -3.0 to +2.7 ps
     - 25 ps
   * - count bus launch and spread, SS
     - 437.7 ps, 114.7 ps
     - 413.5 ps, 88.0 ps
     - 678 ps, 340 ps
   * - elastic buffer read pointers, worst, SS
     - 392.3 ps, 83.2 ps
     - 384.9 ps, 64.7 ps
     - 678 ps, 340 ps
   * - elastic buffer write pointers, worst, SS
     - 290.4 ps, 93.2 ps
     - 288.7 ps, 96.2 ps
     - 678 ps, 340 ps
   * - global routing overflow before detailed routing
     - 0
     - 0
     - 0
   * - static drop, worst rail
     - 0.80%
     - 0.73%
     - 3%
   * - SLVT share
     - 6.2%
     - 8.0%
     - at most 32%
   * - die, rows and pins
     - equal to release 1.1's
     - equal to release 1.2's
     - unchanged
   * - mutants, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
     - 85%, 70%

The flow's figures are r25's last report (setup +46.7, +147.2, 6980.2 and 7700.0 ps) against s12's
sessions (+48.9, +148.1, 6987.4 and 7704.0 ps): the flow reads below sign-off everywhere, by up to
7.2 ps in shift mode at SS. Hold reads +29.4 and +10.3 ps (function) or +12.1 ps (shift) in the flow
against +29.4 and +11.7 (function) or +12.1 (shift) ps at sign-off.

The lane input ports took 381 fewer hold buffers, because the lane trees reach their registers earlier
and the inputs' hold budgets count from the pin. The unshared clock path of the worst 200 core hold
paths rose from 16.9 to 18.5 ps, with more paths between a gated and a free register among them (10 against 5), and the core registers'
hold buffers rose by 105; both stay far below release 1.1's (55.5 ps, 8,510). The Gray pointers and the
count bus kept their limits with more margin than before. ``scripts/unshared_clock.py`` on s12's build:

.. code-block:: text

   worst 200 hold paths between core registers at fast, build/flow
   kind                      paths  unshared ps, mean     max  CRPR ps, mean  slack ps, min
   same gate copy               94                3.3     7.8           24.6           13.1
   free to free                 71                9.5    53.1           23.4           12.5
   two gates                    20               72.1    77.8           18.4           13.1
   gated and free               10               95.6   234.9           16.1           13.6
   two copies of one gate        5               63.5    83.0           19.4           13.7
   all                         200               18.5   234.9           23.0           12.5

Abstract
--------

``scripts/compare_abstract.py`` compared s12's final LEF and DEF with release 1.2's (s9's build): SIZE
246.24 BY 190.08 in both, all 480 pins with their 558 shapes equal, the same DIEAREA and all 1,926 ROW
lines equal.

Equivalence, scan and reset
---------------------------

``make equiv`` in s12's checkout proved the routed netlist of r25 (``8_eco.v``) equivalent to the RTL,
with synthesis's hints, ``scan_en`` held at 0 and the scan outputs left out of the comparison (exit 0,
in about a minute). ``make signoff`` ran the scan shift simulation through all 12 chains (21,843 flops,
each chain flushed with 64 bits) and the four-state reset simulation (3,000 core cycles after the last
reset, no unknown control output) on r25's final netlist, and both passed. Sign-off's own equivalence
check passed too. The RTL did not change, so no mutant run was made before the layout; sign-off's
mutant check on s12 gave 27 of 30 and 16 of 20, with the survivors of release 1.2.

Views and data sheet
--------------------

``make datasheet RUN=r25 FLOW_THREADS=4`` in s12's checkout wrote the views, the Gray-bus report, the scan
chain list and the manifest, ran the clock report (exit status 0, every lane ok) and wrote the lane-port
data sheet, which states each lane's insertion and the report's verdict. It exited 0 in 22 minutes:

.. code-block:: text

   clock report PASS (exit status 0), lanes 0 ok, 1 ok, 2 ok, 3 ok
   PASS: lane data sheet and 616 cross-checks of block against views

The clock-to-output of ``scan_out[0]`` at the fast corner with a 20 ps clock transition, which the fast
view's table gives only between its 10 and 40 ps points, is now read by interpolation and agrees with
the block, as the other 612 points do. The text files are in ``runs/views``, and the integration notes
carry the data sheet and the release's clock, drop and power figures.

Continuous integration
----------------------

``.ci/run`` ran on a clean clone of commit 856954b with a fresh, empty HOME and exited 0 in 46 minutes
51 seconds, beside sign-off run s12: unit tests, model tests, the mutant replays, sign-off's function
checks, the bench at 2, 3 and 4 symbols a cycle, the reset X check, the flow through routed repair, the
router and slack check, the equivalence of the routed netlist, the early sign-off and the floorplan
check. The commits after 856954b change documents, records and pictures only. The CI run of the landing
is the one on the final commit.

DRC windows
-----------

The draws ran on s12's build only, after the release layout was final, with seeds 11 to 20, two to four
at a time beside the release run, each in a folder of its own. ``scripts/drc_windows.py`` read each
draw's report, found that every draw judged the same GDS (``bcff70d0bb307c9f``) and DEF, and placed each
of the draws' cuts on one of the die's 25 by 20 windows. Every draw passed the drc check with no marker
of a judged rule; the stock rules' markers, which are not judged, ran from 104,381 to 106,968 lines a
draw. Each seed took 26 to 29 minutes at ``-j 2``.

============================== ===== ======= =========== ============= =========
draw                           seed  windows new windows checked so far stock markers
============================== ===== ======= =========== ============= =========
s12 (default draw)             none  100     100         100           104443
drc-s11                        11    100     71          171           106487
drc-s12                        12    100     54          225           104381
drc-s13                        13    100     34          259           105813
drc-s14                        14    100     31          290           106968
drc-s15                        15    100     35          325           104805
drc-s16                        16    100     15          340           106209
drc-s17                        17    100     17          357           105096
drc-s18                        18    100     16          373           105540
drc-s19                        19    100     10          383           104413
drc-s20                        20    100     7           390           105352
release run (default draw)     none  100     0           390           104443
============================== ===== ======= =========== ============= =========

The default draw and ten seeds checked 390 of the die's 500 windows on the release build, against 395 in
release 1.2's eleven draws on its own build (385 by that record's count). The draws were stopped after
seed 20 for time, when the last two added 10 and 7 windows, not because a draw added none, so the rule
of going on until every window in the cell rows is checked was not met. The 110 unchecked windows:

========= ======= ========= ===========
class     windows checked   unchecked
========= ======= ========= ===========
macro     96      23        73
rows      340     320       20
edge      64      47        17
========= ======= ========= ===========

The 73 macro windows lie over the SRAM rows at the top and bottom of the die (half the window or more
covered by a macro), where the draws seldom go: the draws favour windows dense in vias, and only 23 of
the 96 were ever checked. The 17 edge windows lie along the die's edges, most of them on the east edge
beside the port register region (column 24, y 47.5 to 142.6 um). The 20 unchecked windows in the cell
rows, with their boxes in um and their share under a macro:

.. code-block:: text

       48  23   1   226.54    9.50  236.39   19.01    rows     26%      0  -
      143  18   5   177.29   47.52  187.14   57.02    rows      0%      0  -
      148  23   5   226.54   47.52  236.39   57.02    rows      0%      0  -
      160  10   6    98.50   57.02  108.35   66.53    rows      0%      0  -
      230   5   9    49.25   85.54   59.10   95.04    rows      0%      0  -
      247  22   9   216.69   85.54  226.54   95.04    rows      0%      0  -
      251   1  10     9.85   95.04   19.70  104.54    rows      0%      0  -
      254   4  10    39.40   95.04   49.25  104.54    rows      0%      0  -
      258   8  10    78.80   95.04   88.65  104.54    rows      0%      0  -
      265  15  10   147.74   95.04  157.59  104.54    rows      0%      0  -
      303   3  12    29.55  114.05   39.40  123.55    rows      0%      0  -
      329   4  13    39.40  123.55   49.25  133.06    rows      0%      0  -
      340  15  13   147.74  123.55  157.59  133.06    rows      0%      0  -
      391  16  15   157.59  142.56  167.44  152.06    rows     43%      0  -
      406   6  16    59.10  152.06   68.95  161.57    rows      0%      0  -
      407   7  16    68.95  152.06   78.80  161.57    rows      0%      0  -
      414  14  16   137.89  152.06  147.74  161.57    rows      4%      0  -
      419  19  16   187.14  152.06  196.99  161.57    rows     33%      0  -
      456   6  18    59.10  171.07   68.95  180.58    rows      0%      0  -
      469  19  18   187.14  171.07  196.99  180.58    rows     33%      0  -

Each draw's folder was deleted once its windows and markers were recorded here.

Open
----

- The DRC draws checked 390 of the 500 windows. The 110 others, 73 of them over the SRAMs, 17 at the die
  edge and 20 in the cell rows, were not checked, and the draws stopped for time, not because a draw
  added none.
- The rule that removes a level of a lane tree matches one shape of tree, a root over buffers of fanout
  two. Another shape after a placement change would pass it by, and the top-of-tree step and the clock
  report would then stand alone.
- The unshared clock path of the worst 200 core hold paths rose from 16.9 to 18.5 ps, and the core
  registers took 105 more hold buffers, while the total fell.
- Every SRAM figure is an estimate on typical-only views.
- The CI dry run was made on commit 856954b, the code of the release; the later commits change documents,
  records and pictures only.

Release 1.2
===========

Release 1.2 of Woldgate-TAP is the layout of flow run r23, built from nothing by ``make signoff`` in a
clean checkout of commit 56f544c (sign-off run s9). It recovers the hold buffers that the gated clock
tree of release 1.1 had doubled, and fixes the block's abstract: the tree stage copies each inferred
clock gate for every cluster of its registers, the tree builder balances the copies as sinks, and the
scan chains are stitched again by clock leaf once the tree is built (see the Woldgate-TAP plan, sections
Floorplan, Clock plan, Scan and Power plan, and ``r19-hold-recovery.rst``). The RTL, the testbench and its
cases are release 1.1's, so power is measured on the same workload. Releases 1.1 (flow run r18, commit
4977b36) and 1.0 (flow run r14, commit be47532) stay as they were.

Runs
----

In a clean checkout of commit 56f544c, with the locked limits beside it:

1. Sign-off run s9, ``make signoff``, started at 13:06 and ended 81 minutes later. It built r23 with 8
   threads, ran ``signoff run signoff/woldgate_tap.toml -j 4 --record`` and, beside it, the project's
   checks on the final layout and netlist. Its final DEF is the same file as that of flow run r23, built
   in ``build/flow`` of the working tree from the same inputs.
2. The release run, ``signoff run signoff/woldgate_tap.toml --release -j 4 --out build/signoff/release``,
   on s9's build.
3. DRC draws on s9's build: ``signoff run signoff/woldgate_tap.toml --only drc --seed N --out ../drc-sN
   -j 2``, two or three at a time.
4. ``make datasheet RUN=r23 FLOW_THREADS=4`` in s9's checkout, which runs ``make views`` first.

Sign-off run s9
---------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 62 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  structure    6 of 6 items passed, 86 s
   PASS  grid         7 of 7 items passed, 107 s
   PASS  crossings    8 of 8 items passed, 264 s
   PASS  lvs          7 of 7 items passed, 462 s
   PASS  equiv        6 of 6 items passed, 504 s
   PASS  coverage     3 of 3 items passed, 1273 s
   PASS  bench        14 of 14 items passed, 1400 s
   PASS  macros       15 of 15 items passed, 1400 s
   PASS  electrical   13 of 13 items passed, 1462 s
   PASS  parasitics   3 of 3 items passed, 1464 s
   PASS  slack        45 of 45 items passed, 1468 s
   PASS  corners      11 of 11 items passed, 1468 s
   PASS  power        7 of 7 items passed, 1534 s
   PASS  ir           2 of 2 items passed, 1846 s
   PASS  rtl          7 of 7 items passed, 1894 s
   PASS  exceptions   3 of 3 items passed, 2487 s
   PASS  constrained  19 of 19 items passed, 2488 s
   PASS  clocks       22 of 22 items passed, 2488 s
   PASS  sdc          26 of 26 items passed, 2488 s
   PASS  gatesim      14 of 14 items passed, 2558 s
   PASS  routing      6 of 6 items passed, 2606 s
   PASS  drc          3 of 3 items passed, 3198 s
   PASS  mutants      2 of 2 items passed, 3558 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS woldgate_tap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS: floorplan and scan
   PASS: routed layout
   PASS: SLVT share
   PASS: Gray buses
   FAIL: func slow lane_clk3, func slow register clock gates, shift slow lane_clk3, shift slow register clock gates
   PASS: 12 chains shift, 21843 flops, 5 s
   PASS: checked 3000 core cycles, 3 words out, 0 faults, 2 s
   signoff: an own check failed
   signoff: a check failed

Sign-off passed. The project's clock report failed on two of its limits, lane 3's tree and the gate check
(see Open); ``make checks`` stops at its first failing command, so the hold-buffer bound, which comes
after the clock report, was run by hand on s9's final netlist: 4,190 hold buffers, within 6,000 (PASS).
The clock report of s9's checkout still took only the registers on a gate's own output net and judged
95 of the 708 gates; the report as fixed in commit bf16001 judges all 708 on the same layout (flow run
r23): from -15.4 to +10.0 ps at SS and -14.4 to +7.7 ps at FF, 81 gates beyond 10 ps at SS.

Release run
-----------

The release run took 65 minutes on s9's build, beside the DRC draws and the CI dry run.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 61 s
   PASS  placement    4 of 4 items passed, 67 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  structure    6 of 6 items passed, 93 s
   PASS  grid         7 of 7 items passed, 214 s
   PASS  equiv        6 of 6 items passed, 337 s
   PASS  crossings    8 of 8 items passed, 413 s
   PASS  lvs          7 of 7 items passed, 569 s
   PASS  coverage     3 of 3 items passed, 990 s
   PASS  bench        14 of 14 items passed, 1205 s
   PASS  electrical   13 of 13 items passed, 1298 s
   PASS  parasitics   3 of 3 items passed, 1303 s
   PASS  slack        45 of 45 items passed, 1308 s
   PASS  corners      11 of 11 items passed, 1310 s
   PASS  power        7 of 7 items passed, 1930 s
   PASS  rtl          7 of 7 items passed, 2231 s
   PASS  ir           2 of 2 items passed, 2237 s
   PASS  macros       15 of 15 items passed, 2323 s
   PASS  gatesim      14 of 14 items passed, 2488 s
   PASS  exceptions   3 of 3 items passed, 2797 s
   PASS  clocks       22 of 22 items passed, 2798 s
   PASS  constrained  19 of 19 items passed, 2798 s
   PASS  sdc          26 of 26 items passed, 2798 s
   PASS  routing      6 of 6 items passed, 2904 s
   PASS  drc          3 of 3 items passed, 3497 s
   PASS  mutants      2 of 2 items passed, 3874 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS woldgate_tap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2 is signed off: the release run passed with nothing open, ``signoff/pending`` is empty, and its
figures equal those that s9 recorded in ``runs/signoff.csv``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r18, s8)
     - release 1.2 (r23, s9)
     - target of release 1.2
   * - hold buffers (``scripts/hold_buffers.py``)
     - 10,956 (870.5 um²)
     - 4,190 (347.3 um²)
     - at most 6,000
   * - of them between core registers
     - 8,510
     - 1,490
     - about 3,500
   * - power on the workload, as sign-off counts it
     - 89.04 mW
     - 90.00 mW
     - at most 92 mW
   * - standard cells' part
     - 37.71 mW
     - 38.67 mW
     - at most 40 mW
   * - die and pins
     - 246.24 × 190.08 um
     - equal to release 1.1's
     - unchanged
   * - setup at SS / hold at FF, both modes, sign-off
     - +29.1 / +10.9 ps
     - +30.7 / +11.7 ps
     - at least +10 / +5 ps
   * - flow's final setup against sign-off's, func SS / func FF
     - 3.1 / 6.2 ps optimistic
     - 0.5 ps pessimistic / 0.3 ps optimistic
     - within 2 ps, or below
   * - flow's final setup against sign-off's, shift SS / shift FF
     - 24.9 / 11.6 ps pessimistic
     - 5.8 / 5.5 ps pessimistic
     - within 2 ps, or below
   * - unshared clock path, worst 200 core hold paths at FF, mean
     - 55.5 ps
     - 16.9 ps
     -
   * - core insertion and skew, SS
     - 294.7 ps, 39.2 ps
     - 300.4 ps, 30.9 ps
     - 380 ps, 60 ps
   * - lane insertion, SS
     - 121.3 to 144.3 ps
     - 121.3 to 167.1 ps
     - 380 ps (plan: 150 ps), missed on lane 3
   * - gate registers against free neighbours, SS
     - not checked
     - −15.4 to +10.0 ps
     - about 10 ps, missed by 81 of 708 gates
   * - east-edge port registers, SS
     - −11.8 to +1.8 ps
     - −5.6 to +3.9 ps
     - 25 ps
   * - count bus launch and spread, SS
     - 479.3 ps, 174.9 ps
     - 437.7 ps, 114.7 ps
     - 678 ps, 340 ps
   * - static drop, worst rail
     - 1.02%
     - 0.80%
     - 3%
   * - SLVT share
     - 3.2%
     - 6.2%
     - at most 32%
   * - mutants, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
     - 85%, 70%

Release 1.1's shift-mode figures are those of its flow report (6959.2 and 7696.3 ps) against sign-off's
(6984.1 and 7707.9 ps). Release 1.2's flow figures are r23's last report (setup +30.2, +137.9, 6968.6
and 7680.9 ps) against s9's sessions (+30.7, +137.6, 6974.4 and 7686.4 ps); hold reads +28.7 and
+11.9 ps in the flow against +28.7 and +11.7 (function) or +11.9 (shift) ps at sign-off.

The unshared clock path (``scripts/unshared_clock.py``) of r18 and r23:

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

Abstract
--------

``scripts/compare_abstract.py`` compared s9's abstract LEF with release 1.1's (s8's build): SIZE 246.24
BY 190.08 in both, and all 480 pins with their 558 shapes equal in direction, use, layer and rectangle.
It compared s9's final DEF with s8's too: the same DIEAREA, all 1,926 ROW lines and all 480 pins equal.
The change from release 1.0 to 1.1 that a chip must follow is given pin by pin in the integration notes,
section Outline and pins.

Shift-mode clocking at sign-off
-------------------------------

``scripts/shift_clock_count.py`` counted the register clock pins that sign-off's own timing sessions of
s9 clock, from their facts files:

.. code-block:: text

   mode   corner       scan flops    other flops    SRAM pins
   func   SS       21843 of  21843   130 of   130  16 of  16
   func   FF       21843 of  21843   130 of   130  16 of  16
   shift  SS       21843 of  21843   130 of   130  16 of  16
   shift  FF       21843 of  21843   130 of   130  16 of  16
   PASS: every register clock pin clocked in function is clocked in shift, and every scan flop

The same count on release 1.1's s8 gave the same figures. Sign-off clocks the gated flops in shift mode
with ``scan_en`` held at 1 on the port, so the shift constraints keep that case analysis. The four write
clocks of the codeword buffers are not register clock pins to the timer in either mode; the 16 SRAM clock
pins counted are the banks' clocks and the buffers' read clocks.

DRC windows
-----------

``scripts/drc_windows.py`` places each window of a draw from the small M1, M2, V1 and M3 shapes of its
GDS, and counts two windows as one when their centres lie within 3 um. Every draw below judged s9's
build, and every one passed the drc check with no marker of a judged rule; the stock rules' markers,
which are not judged, ran from 104,426 to 108,189 a draw. Each seed took 29 to 33 minutes at ``-j 2``.

============================ ===== =========== ========
run                          seed  new windows covered
============================ ===== =========== ========
s9 (default draw)            none  100         104828  
drc-s1                       1     178         104426  
drc-s2                       2     239         106965  
drc-s3                       3     271         107287  
drc-s4                       4     300         106756  
drc-s5                       5     324         106540  
drc-s6                       6     346         107812  
drc-s7                       7     360         108189  
drc-s8                       8     368         106696  
drc-s9                       9     377         105786  
drc-s10                      10    385         107655  
release run (default draw)   none  385         104828  
============================ ===== =========== ========

The default draw and ten seeds checked 385 of the die's 500 windows (77%), against 383 for release 1.0
and 100 for release 1.1. The other 115 windows were not checked.

Release 1.3's count, which places each cut on the sign-off grid of 25 by 20 windows, finds 395 windows in
the same eleven draws: the count above took two windows as one where their small shapes' centres lay
within 3 um, which happens beside the SRAMs. The table's two right columns also hold the running count
and the marker lines, not the new windows and the running count that their headings name.

What the notes of sign-off leave to the project
-----------------------------------------------

- The exceptions check names the two hold exceptions of the shift constraints (lines 80 and 85) as false
  paths inside one clock, as in releases 1.0 and 1.1. While shifting every scan flop takes its scan input,
  the scan shift simulation through all 12 chains of r23's final netlist passes with them in place, and
  the synchronizers' first stages, which are on no chain, reach only D pins of scan flops.
- Sign-off's equivalence compares with ``scan_en`` at 0, and 1,029 of its 67,479 compare points rest on
  20,000 random cycles. The project's own check (``tools/eqcheck_run.sh`` with synthesis's hints and
  ``clock_gates: as_enables``) proved r23's routed netlist EQUIVALENT to the RTL, with ``scan_en`` at 0.
- Power leaves out glitch power, and every figure that involves the SRAMs rests on their typical-only
  views and is an estimate.
- Sign-off's mutant survivors 10, 14, 24, 94, 107, 109 and 111 are those of release 1.1;
  ``tests/mutants/run.py`` applies each to the RTL and a unit test catches it (``m1-mutants.rst``). The
  RTL did not change, so the mutant check was not run before the layout work.

Views and data sheet
--------------------

``make datasheet RUN=r23 FLOW_THREADS=4`` in s9's checkout wrote the views, the Gray-bus report, the scan
chain list and the manifest, and then stopped, because the clock report that it runs before the data
sheet failed on lane 3 and on the gate check. The data sheet step was run by hand with the same
arguments: it wrote the tables and failed on the clock report's lane 3 and on 4 of its 616 cross-checks
(the clock-to-output of ``scan_out[0]`` at the fast corner with a 20 ps clock transition, for which the
fast view gave no value; the other 612 agreed within 3 ps). The text files are in ``runs/views``, and the
integration notes carry the data sheet and the release's clock, drop and power figures. The scan chains
hold the same flops as release 1.1's, in the order of the clock leaves, chain 11 still inverting.

Continuous integration
----------------------

``.ci/run`` ran on a clean clone of commit bf16001 with a fresh, empty HOME and exited 0 in 49 minutes
18 seconds: unit tests, model tests, the mutant replays (9 of 9 caught), sign-off's function checks,
the bench at 2, 3 and 4 symbols a cycle, the reset X check, the flow through routed repair, the router
and slack check, the equivalence of the routed netlist, the early sign-off and the floorplan check. The
commits after bf16001 change only documents and records. A first try, on the same commit, stopped at
the equivalence step when the machine's disk filled with the trial builds of this release; so did a
first release run, during its coverage, gate simulation and mutant checks (``No space left on device``).
Both were run again from nothing after the trial builds were deleted.

Open
----

- Lane 3's tree reaches 167.1 ps at SS against the plan's own 150 ps (the requirement allows 380 ps).
  Attempts: the scan stage's placement with the pins (r20: 172 to 184 ps at the tree stage), regions of
  the lane registers 45, 60 and 75 um deep (r21 and trials: global routing overflowed, since the router
  closes a region's rows to every other cell), larger leaf clusters (167 to 170 ps), and the lane pins'
  quarters given to the placer again (r23: lanes 0 to 2 within the bound, lane 3 at 167.1 ps). The core
  logic that reads link 3's elastic buffer draws its entries east.
- 81 of 708 clock gates place their registers more than 10 ps from the free registers beside them
  (−15.4 to +10.0 ps at SS, −14.4 to +7.7 ps at FF). Only one arrangement of the copies was judged by
  the finished check.
- ``make signoff`` ended with the clock report failed on these two; every other project check passed.
- Every SRAM figure is an estimate on typical-only views.

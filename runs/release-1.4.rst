Release 1.4
===========

Release 1.4 of Woldgate-TAP is the base with spare cells: the layout of flow run r30, with 214 spare groups
fixed at the floorplan, built from nothing by ``make signoff`` in a clean checkout (sign-off runs s14 and
s15). Its RTL, testbench and cases are release 1.3's, and so are the die, the rows and every pin. It holds
release 1.3's figures, with the margins given below. Releases 1.3 (flow run r25, commit 856954b), 1.2, 1.1
and 1.0 stay as they were.

Changes
-------

- Spare groups (the Woldgate-TAP plan, section Spare cells; ``b1-spare-base.rst``). The floorplan stage
  chooses the cells from the netlist's counts, places 214 groups of 15 cells by reach, checks every free
  site within 14 um of one, fixes them and marks the ties, the logic and the tie nets dont_touch. The
  spare flops hang on core_clk, or in the west column on the lane clock and core_clk in turn, and the scan
  stage chains them.
- The lane trees' level rule also takes a single middle buffer under the root (lane 0 of r27).
- A gate copy still late after sizing tries the net one level up (no copy needed it in r30).
- Global routing holds back 0.25 of M4 in place of 0.3 (one edge over in r28, trial t6).
- New project checks: ``scripts/spare_reach.py`` in ``make checks`` and ``make signoff``, and
  ``scripts/base_digest.py`` (``make digest``). The sign-off settings shared with the metal-only change
  moved to ``signoff/woldgate_tap.common.toml``.

Runs
----

In clean checkouts with the locked limits beside them:

1. Sign-off run s14, ``make signoff`` at commit 1f3878b, 96 minutes: SIGNOFF PASS (28 checks), and 9 of
   the 10 project checks passed. The hold buffer count failed at once with ``FAIL: no [[crossing]]
   sources in signoff/woldgate_tap.toml``: it read the crossings from that file alone, and they had moved
   to the common settings. The count, mended in commit 71f51be, passed on s14's build (4,243 buffers).
2. Sign-off run s15, ``make signoff`` at commit 71f51be, which changes no input of the flow, 107 minutes
   beside the change's runs: it built r30 again, with the same final DEF and netlist and the same base
   digest as s14, and gave SIGNOFF PASS (28 checks, the same list as s14's) and every project check
   passed, exit 0 (``signoff: every check passed``). It wrote ``runs/signoff.csv``.
3. The release run, ``signoff run signoff/woldgate_tap.toml --release -j 2 --out build/signoff/release``,
   and ``make datasheet RUN=r30 FLOW_THREADS=4`` on s15's build. The data sheet exited 0 in 24 minutes,
   with the clock report's verdict (every lane within 150 ps) and 616 of 616 cross-checks within 3 ps
   (``runs/views``).
4. The change of release 1.5 on s14's build (trial e6 and the change's sign-off run), below.

Sign-off run s14
----------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 53 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    6 of 6 items passed, 70 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  grid         7 of 7 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 205 s
   PASS  lvs          7 of 7 items passed, 496 s
   PASS  crossings    8 of 8 items passed, 619 s
   PASS  bench        14 of 14 items passed, 1102 s
   PASS  power        7 of 7 items passed, 1246 s
   PASS  electrical   13 of 13 items passed, 1426 s
   PASS  parasitics   3 of 3 items passed, 1427 s
   PASS  slack        45 of 45 items passed, 1435 s
   PASS  corners      11 of 11 items passed, 1437 s
   PASS  rtl          7 of 7 items passed, 1456 s
   PASS  coverage     3 of 3 items passed, 1588 s
   PASS  ir           2 of 2 items passed, 1707 s
   PASS  macros       15 of 15 items passed, 1816 s
   PASS  routing      6 of 6 items passed, 2094 s
   PASS  gatesim      14 of 14 items passed, 2336 s
   PASS  exceptions   3 of 3 items passed, 2448 s
   PASS  constrained  19 of 19 items passed, 2448 s
   PASS  clocks       22 of 22 items passed, 2449 s
   PASS  sdc          26 of 26 items passed, 2449 s
   PASS  drc          3 of 3 items passed, 2895 s
   PASS  mutants      2 of 2 items passed, 3233 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS woldgate_tap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The structure, equivalence, RTL and crossing checks pass with the spares and need no allowance, as on
the first placed build: the spare gates' outputs are open, their inputs tied, and the spare flops, which
nothing reads while ``scan_en`` is low, are on the chains. The drop check's worst point moved to a clock
leaf buffer in the first row above the south macro row's halo::

   drop/VDD  2.8737 % (at most 3), 20.1 mV at clkbuf_leaf_35_core_clk (175.554, 45.09)
   drop/VSS  1.7527 % (at most 3), 12.3 mV at clkbuf_leaf_44_core_clk (108.432, 166.32)

The clock report on s14's build (SS, functional mode; shift mode gives the same trees):

.. code-block:: text

   ok   func  slow core_clk  sinks  17317 insertion   311.4 ps (limit 380) skew   25.3 ps (limit 60)
   ok   func  slow lane_clk0 sinks   1221 insertion   146.7 ps (limit 150) skew   30.3 ps (limit 60)
   ok   func  slow lane_clk1 sinks   1222 insertion   130.3 ps (limit 150) skew   21.6 ps (limit 60)
   ok   func  slow lane_clk2 sinks   1221 insertion   125.2 ps (limit 150) skew   18.9 ps (limit 60)
   ok   func  slow lane_clk3 sinks   1222 insertion   148.4 ps (limit 150) skew   26.4 ps (limit 60)
   ok   func  slow register clock gates 690, their registers from -4.1 to +6.4 ps of the free siblings (limit 10)
   ok   func  slow east-edge port registers 227, from -5.5 to +1.0 ps of the mean 273.4 ps (limit 25)
   ok   func  fast register clock gates 690, their registers from -5.6 to +2.9 ps of the free siblings (limit 10)
   ok   func  fast east-edge port registers 227, from -3.3 to +2.3 ps of the mean 167.7 ps (limit 25)

Spares
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (r30)
     - target
   * - groups, LVT and RVT, complete
     - 214, 107 and 107, all complete
     - about 150 to 250, half at each threshold
   * - spare cells, area
     - 3,210 (2.1% of 153,887 placed cells), 362 um²
     - about 2%, under 1% of the core
   * - spares where the floorplan fixed them
     - 3,210 of 3,210
     - all
   * - placed logic cell to the nearest complete group (either threshold)
     - at most 14.01 um, 99% within 12.93 um, mean 7.58 um (150,378 cells)
     - at most 15 um
   * - the same for one threshold (information)
     - LVT at most 46.5 um, RVT 54.5 um
     -
   * - complete groups in each unit's area
     - 4 to 72 (fewest: the followers of links 1 and 3)
     - at least 2
   * - spare flops by clock, depth
     - core_clk 188, lane clocks 6, 7, 6 and 7; 3 to 7 buffers below the port, none under a gate
     - a free leaf of its area's tree
   * - spare flops on the chains
     - 214; 12 chains shift 22,057 flops
     - every one
   * - starting utilization
     - 64.1%
     - about 63%, at most 64.5%

Release run
-----------

``signoff run signoff/woldgate_tap.toml --release -j 2`` on s15's build took 110 minutes beside the data
sheet and the change's runs, and ended::

   PASS  drc          3 of 3 items passed, 5924 s
   SIGNOFF PASS woldgate_tap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record was among the 29 (the figures of ``runs/signoff.csv`` as s15 wrote them), nothing was open and
``signoff/pending`` is empty.

Base digest
-----------

``scripts/base_digest.py`` hashes every instance's master, place, orientation and status from the final
DEF, the fill cells and each GDS layer below M1. Two builds of commit 2520b29 at 8 threads, one in a
clean checkout and one in the work tree (r29), gave the same digest, 19 items. A copy of r29's DEF with
``spare_000_nand2_0`` moved by one site made the comparison fail and name it::

   base digest: DIFFERS cells: 160029 here, 160029 in digest_r29.txt
     spare_000_nand2_0  NAND2x1_ASAP7_75t_L  11178  1620  N  FIXED  ->  spare_000_nand2_0  NAND2x1_ASAP7_75t_L  11232  1620  N  FIXED

The digest of the release build is ``runs/release-1.4-digest.txt``. The reach report failed on the same
moved spare (``spare_000_nand2_0 was ... at the floorplan``) and on a copy with a spare flop moved under a
clock gate (``spare_000_flop/CLK lies under a clock gate``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (r25, s12)
     - release 1.4 (r30, s14)
     - limit
   * - setup, SS, functional
     - +48.9 ps
     - +13.4 ps
     - at least +10 ps
   * - hold, FF, functional and shift
     - +11.7 and +12.1 ps
     - +11.1 and +11.1 ps
     - at least +5 ps
   * - flow's final setup against sign-off's, SS
     - 46.7 against 48.9 ps
     - 14.1 against 13.4 ps
     - within 2 ps or below
   * - core insertion and skew, SS
     - 301.1 ps, 31.1 ps
     - 311.4 ps, 25.3 ps
     - 380 ps, 60 ps
   * - lane trees, SS
     - 112.7 to 141.0 ps
     - 125.2 to 148.4 ps
     - 150 ps (plan)
   * - gate registers against free siblings
     - -4.0 to +7.5 (SS), -7.0 to +3.0 ps (FF)
     - -4.1 to +6.4 (SS), -5.6 to +2.9 ps (FF)
     - 10 ps
   * - east-edge port registers
     - -8.9 to +0.1 ps (SS)
     - -5.5 to +1.0 ps (SS), -3.3 to +2.3 ps (FF)
     - 25 ps
   * - Gray count bus, read and write pointers (SS)
     - 413.5/88.0, 384.9/64.7, 288.7/96.2 ps
     - 390.7/66.9, 406.0/77.5, 232.4/41.5 ps
     - 678 ps, 340 ps
   * - global routing overflow
     - 0
     - 0
     - 0
   * - hold buffers
     - 3,832
     - 4,243
     - at most 6,000
   * - power on the workload, standard cells
     - 89.58 mW, 38.25 mW
     - 90.28 mW, 38.95 mW
     - 92 mW, 40 mW
   * - static drop, VDD and VSS
     - 0.73%, 0.69%
     - 2.87%, 1.75%
     - 3%
   * - SLVT share
     - 8.0%
     - 3.1%
     - at most 32%
   * - placed cells
     - 149,837
     - 153,887
     -
   * - die, rows and pins
     - 246.24 x 190.08 um
     - unchanged
     - unchanged

Setup at SS fell from +48.9 to +13.4 ps. The worst paths in the flow's final report are east-edge
inputs such as ``time_base`` into the time record, which carry four hold buffers each because their
registers are clocked 250 ps after the port's edge, and the reply entry registers' read mux. The
spare groups take 0.8% of the core and placement packs the rest tighter, which moved these paths.

The change of release 1.5 on this base
--------------------------------------

``make metal-eco`` in a checkout with s14's build made the change on r30 (trial e6): 31 connections,
23 nets routed again, no router violation, no cell added, moved or resized. With the RVT OR2 of group 099
on the reply data bit, that path kept 10.7 ps of setup at SS in the flow's report, the worst of the block,
so the change file takes group 118's LVT OR2 and the worst setup stays the base's 14.1 ps.

The change's sign-off run, ``signoff run signoff/woldgate_tap_eco.toml -j 4`` on that layout (commit
d2a10e5's configuration), took 56 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 57 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    6 of 6 items passed, 83 s
   PASS  grid         7 of 7 items passed, 85 s
   PASS  design       14 of 14 items passed, 184 s
   PASS  crossings    8 of 8 items passed, 248 s
   PASS  frozen       7 of 7 items passed, 260 s
   PASS  equiv        6 of 6 items passed, 367 s
   PASS  lvs          7 of 7 items passed, 402 s
   PASS  electrical   13 of 13 items passed, 789 s
   PASS  parasitics   3 of 3 items passed, 791 s
   PASS  slack        45 of 45 items passed, 794 s
   PASS  corners      11 of 11 items passed, 794 s
   PASS  bench        16 of 16 items passed, 854 s
   ERROR power        0 of 1 items passed, 1022 s
   ERROR ir           0 of 1 items passed, 1022 s
   PASS  macros       15 of 15 items passed, 1111 s
   PASS  rtl          7 of 7 items passed, 1819 s
   PASS  exceptions   3 of 3 items passed, 1881 s
   PASS  constrained  19 of 19 items passed, 1882 s
   PASS  clocks       22 of 22 items passed, 1882 s
   PASS  sdc          26 of 26 items passed, 1882 s
   PASS  coverage     3 of 3 items passed, 2024 s
   PASS  routing      6 of 6 items passed, 2107 s
   PASS  gatesim      18 of 18 items passed, 2149 s
   PASS  drc          3 of 3 items passed, 2974 s
   PASS  mutants      2 of 2 items passed, 3352 s
   ERROR goals        9 of 11 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL woldgate_tap-eco (not signed off): 26 passed; failed: power, ir, goals, record

The frozen check kept every item (cells added, moved, removed and resized 0, nets routed again 23).
Setup is +14.1 ps at SS and hold +11.1 ps at FF in both modes. The bench and the gate simulation ran the
nine runs of the patched copy, the two new ones among them. Power and drop stopped because the shared
workload, ``test=workload``, named no run of the change's bench, whose runs carry ``+cases``; the goals
on power stopped with them. Commit 7e217a8 gives the change its own workload. The record check fails
until a run of the change with ``--record`` writes its rows, which belongs to release 1.5.

With that commit, ``signoff run signoff/woldgate_tap_eco.toml --only power,ir,goals -j 2`` on the same
layout passed power (90.11 mW on the workload, 38.91 mW in the standard cells, under the goals' 92 and 40
mW) and the drop (2.87% of VDD, 1.75% of VSS, at the base's worst points); the other goals need the
checks that this run left out.

``make eco-checks`` on the changed layout passed every check: the Gray-bus and clock reports (the same
figures as the base's, to 0.1 ps), 4,243 hold buffers, 3.1% SLVT, the reach report printed without its
limits (210 complete groups, four used), the base digest equal to the base's (cells, fill and every
layer below M1), the scan shift simulation of 22,057 flops, the four-state reset simulation, the
project's equivalence run of the changed netlist against the patched RTL (EQUIVALENT) and the copy's
bench.

DRC draws
---------

Sign-off's DRC deck runs on 100 of the die's 500 windows a run, and ``--seed`` draws others. After the
release run, draws were made on s15's build, the release layout (GDS ``4881fd03286b1fda``, the same in
every draw), with ``signoff run signoff/woldgate_tap.toml --only drc --seed N --out ../drc-sN -j 2``,
seeds 21 to 37, two to four at a time beside the runs of release 1.5, each in 29 to 34 minutes.
``scripts/drc_windows.py`` placed each draw's cuts on the 25 by 20 windows of the die:

.. code-block:: text

   draw                              windows   new  checked  markers
   s15's release run (default draw)      100   100      100  107146 lines in violations.txt
   ../drc-s21                            100    70      170  109364 lines in violations.txt
   ../drc-s22                            100    57      227  107101 lines in violations.txt
   ../drc-s23                            100    44      271  106989 lines in violations.txt
   ../drc-s24                            100    27      298  106068 lines in violations.txt
   ../drc-s25                            100    26      324  106388 lines in violations.txt
   ../drc-s26                            100    18      342  109268 lines in violations.txt
   ../drc-s27                            100    18      360  108114 lines in violations.txt
   ../drc-s28                            100    11      371  107376 lines in violations.txt
   ../drc-s29                            100     8      379  109018 lines in violations.txt
   ../drc-s30                            100     9      388  106301 lines in violations.txt
   ../drc-s31                            100     4      392  106091 lines in violations.txt
   ../drc-s32                            100     7      399  109602 lines in violations.txt
   ../drc-s33                            100     4      403  106155 lines in violations.txt
   ../drc-s34                            100     4      407  106549 lines in violations.txt
   ../drc-s35                            100     2      409  108195 lines in violations.txt
   ../drc-s36                            100     4      413  107716 lines in violations.txt
   ../drc-s37                            100     4      417  106694 lines in violations.txt

   class     windows  checked  unchecked
   macro          96       28         68
   rows          340      336          4
   edge           64       53         11

Every draw passed the drc check with no marker of a judged rule; the markers counted above lie in the rules
that stock blocks break too, which sign-off does not judge. The default draw and seventeen seeds checked
417 of the die's 500 windows, 336 of the 340 in the cell rows. The draws were stopped for time after seed
37, while each still added two to four windows, not because a draw added none. Unchecked in the cell rows
(x and y in um):

- window 238, 128.04 to 137.89 by 85.54 to 95.04, with no SRAM over it;
- window 391, 157.59 to 167.44 by 142.56 to 152.06, 43% of it over an SRAM;
- window 435, 98.50 to 108.35 by 161.57 to 171.07, 27% over an SRAM;
- window 448, 226.54 to 236.39 by 161.57 to 171.07, 26% over an SRAM.

The other 79 unchecked windows are 68 over the SRAMs (half or more of the window) and 11 at the die's
edge, nine of them down the east edge (column 24 of the grid). Each draw's folder was deleted once its
windows and markers were recorded here.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit d2a10e5, with an empty HOME, passed in 46 minutes 15 seconds. The
commits after it change the hold buffer count, which ``make ci`` does not run, the sign-off settings (the
base's power workload moved from the shared file into ``signoff/woldgate_tap.toml`` with the same value,
read by CI's function checks), the change's files, the documents and the records. No CI run was made on
the final commit.

Not done
--------

- The DRC draws (default and seeds 21 to 37) checked 336 of the 340 windows in the cell rows and 417 of the
  die's 500; four windows in the rows, 68 over the SRAMs and 11 at the edge were not checked, and the
  draws stopped for time while still adding windows (above).
- Every SRAM figure is an estimate on typical-only views.

Release 1.5
===========

Release 1.5 of Woldgate-TAP is the first functional change made in metal only. It is release 1.4's base,
flow run r30, rebuilt from nothing, with the change of ``eco/release-1.5.change`` made on its spare cells by
the change stage (change build e7). Every cell, its place and orientation, the layers below M1 and the fill
are release 1.4's; only wires and vias differ. The RTL, testbench and cases of the tree stay as release 1.3
signed them off, and the change's RTL, model and bench changes are ``eco/release-1.5.patch``, which make
applies to a copy. Releases 1.4 (flow run r30, sign-off run s15), 1.3, 1.2, 1.1 and 1.0 stay as they were.

What changes
------------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4
     - release 1.5
   * - ``filter`` reset value, every link
     - ``3'b111``
     - ``3'b011``: uplink records stay off the output until enabled
   * - register ``8'h42``, ``revision``
     - unknown: a read is refused (status ``2'b01``) with data 0
     - read-only, reads ``32'h0000_0001``; a write is refused

The interface specification's register table (section Register values by release) gives both registers'
values for each release, and the integration notes (section Spare cells and metal-only changes) say where
the spares are and how a change like this one is made.

The change file
---------------

``eco/release-1.5.change`` holds 31 connections, one ``connect INSTANCE PIN NET`` a line. A net written as
``@INSTANCE/PIN`` is the base's net on that pin. It was written from the cones that differ between the base's
synthesis and the patched copy's (``scripts/cone_diff.py`` with the cell libraries, ``e1-eco-trial.rst``).
By structure alone 16,360 of 21,973 registers differ, because the copy's synthesis maps much of the
design anew; ABC proves the equal cones and leaves 179 registers open: the four ``filter_register[n][2]``,
with a counterexample, ``entry_status[0..1][0]`` and ``entry_data[0..1][0]``, which change only on a read
of ``8'h42``, and 171 decoder registers whose RTL is unchanged. The change file follows from the eight
configuration registers, and the equivalence run against the patched RTL proves the result. The trial
took group 099's RVT OR2 for the reply data bit, and the change file now takes group 118's LVT one
(``release-1.4.rst``).

.. list-table::
   :header-rows: 1

   * - function
     - spare cells used (group, cell, place in um)
     - pins of the base moved
   * - filter reset value: bit 2 of each link's ``filter`` loads ``~request_data[2] | rst``
     - group 117: ``spare_117_or2`` (RVT OR2x2, 173.77, 103.41)
     - ``B2`` of the four OAI22 cells ``_254978_``, ``_254983_``, ``_254988_``, ``_254993_`` (one a link),
       from the old load net to ``eco_filter_load``
   * - address decode of ``8'h42``
     - group 120 (LVT): ``spare_120_nand2_0`` (227.02, 103.41), ``spare_120_nand2_1`` (227.34, 103.41),
       ``spare_120_nor2_0`` (227.66, 103.41), ``spare_120_and2`` (228.64, 103.41)
     - none
   * - reply status bit 0 clears on a read of ``8'h42``
     - group 101: ``spare_101_inv_0`` (RVT INVx1, 200.72, 94.50), ``spare_101_and2`` (RVT AND2x2, 201.04,
       94.50)
     - ``D`` of ``u_config.entry_status[0][0]`` and ``u_config.entry_status[1][0]``
   * - reply data bit 0 sets on a read of ``8'h42``
     - group 118: ``spare_118_or2`` (LVT OR2x2, 192.19, 103.41)
     - ``D`` of ``u_config.entry_data[0][0]`` and ``u_config.entry_data[1][0]``

Nine spare cells of four groups are used, 22 of their pins move off their tie nets, and eight pins of the
base move to new nets. The change stage routes 23 nets again: the eight new nets (``eco_filter_load``,
``eco_revision_high_n``, ``eco_revision_low_n``, ``eco_revision_address``, ``eco_revision_read``,
``eco_revision_read_n``, ``eco_reply_status_0``, ``eco_reply_data_0``), ten nets of the base that gain a
spare's input or lose a moved pin (``_001041_``, ``net4842``, ``_061713_``, ``_029686_``, ``_044935_``,
``_028978_``, ``_000699_``, ``_061387_``, ``_133297_``, ``_140697_``), and five tie nets of the four groups
that lose pins (``spare_101_low``, ``spare_117_high``, ``spare_118_high``, ``spare_120_low``,
``spare_120_high``). Four groups are no longer complete: the reach report counts 210 complete groups after
the change, against 214 before.

Runs
----

In a clean checkout of commit 760b99d with the locked limits beside it (sign-off run s16):

1. ``make signoff-eco`` (1 hour 57 minutes in all, exit 0): ``make clean``, then ``make digest-check``
   rebuilt the base from nothing (flow run r30 again, 24 minutes at 8 threads) and compared its digest with
   ``runs/release-1.4-digest.txt``: the same 19 items. ``make metal-eco`` made the change (change build e7)
   and wrote its GDS. ``signoff run signoff/woldgate_tap_eco.toml -j 4 --record`` judged it (60 minutes),
   and ``make eco-checks`` ran the project's checks on the changed layout (21 minutes).
2. ``signoff run signoff/woldgate_tap_eco.toml --release -j 4`` on s16's build, below.
3. ``make datasheet-eco RUN=e7`` on s16's build, after the commit that adds the target, below.
4. DRC draws on the changed GDS: ``signoff run signoff/woldgate_tap_eco.toml --only drc --seed N --out
   ../drc-eN -j 2``, below.

The rebuilt base's final DEF and netlist are byte for byte those of release 1.4's build (s15), and the
changed layout's DEF is byte for byte the one of the trial on s14's build (``release-1.4.rst``).

The change stage
----------------

.. code-block:: text

   metal eco: 31 connections from eco/release-1.5.change
   metal eco: 23 nets to route again
   metal eco: 292753 cells, none added, moved or resized
   stage 10_metal_eco: slow setup 14.1 hold 30.9, fast setup 127.2 hold 11.1, shift_slow setup 6945.4
     hold 30.9, shift_fast setup 7692.4 hold 11.1, router violations 0, tns 0.0 ps

The base's final stage read 14.1 ps of setup at SS and 11.1 ps of hold at FF, so the worst setup and hold
figures stay the base's; shift setup at FF moved by 0.2 ps.

Sign-off run s16
----------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  placement    4 of 4 items passed, 74 s
   PASS  structure    6 of 6 items passed, 82 s
   PASS  grid         7 of 7 items passed, 101 s
   PASS  design       14 of 14 items passed, 169 s
   PASS  crossings    8 of 8 items passed, 290 s
   PASS  frozen       7 of 7 items passed, 458 s
   PASS  lvs          7 of 7 items passed, 627 s
   PASS  equiv        6 of 6 items passed, 732 s
   PASS  bench        16 of 16 items passed, 1222 s
   PASS  power        7 of 7 items passed, 1419 s
   PASS  electrical   13 of 13 items passed, 1568 s
   PASS  parasitics   3 of 3 items passed, 1574 s
   PASS  slack        45 of 45 items passed, 1578 s
   PASS  corners      11 of 11 items passed, 1578 s
   PASS  ir           2 of 2 items passed, 1660 s
   PASS  coverage     3 of 3 items passed, 1691 s
   PASS  rtl          7 of 7 items passed, 2148 s
   PASS  macros       15 of 15 items passed, 2217 s
   PASS  routing      6 of 6 items passed, 2475 s
   PASS  gatesim      18 of 18 items passed, 2527 s
   PASS  exceptions   3 of 3 items passed, 2582 s
   PASS  clocks       22 of 22 items passed, 2582 s
   PASS  constrained  19 of 19 items passed, 2582 s
   PASS  sdc          26 of 26 items passed, 2583 s
   PASS  drc          3 of 3 items passed, 3208 s
   PASS  mutants      2 of 2 items passed, 3620 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS woldgate_tap-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compares the changed layout with a copy of the base's final DEF, and its figures are:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - goal
   * - ``cells_added``
     - 0
     - at most 0
   * - ``cells_moved``
     - 0
     - at most 0
   * - ``cells_removed``
     - 0
     -
   * - ``cells_resized``
     - 0
     -
   * - ``nets_rerouted``
     - 23
     -

Its seven items (ports, placement, base layers, pins, pin order, outline, clock tree) each found 0 changes.
The bench and the gate simulation ran the nine runs of the patched copy, ``filter_reset`` and ``revision``
among them. The equivalence check compared the changed layout with the base's netlist carrying the
configuration unit's cones of the copy (``eco/README.rst``); the RTL check, which compares the copy's RTL
with that netlist, notes that 1,029 of its 67,638 compare points, in the decoders' Chien-Forney units, rest
on 20,000 random cycles rather than a proof (1,019 in release 1.4's run s15). The project's own equivalence run (below) proves the changed
netlist equal to the patched RTL. The mutant runs of the copy kill 27 of 30 and 16 of 20, with release
1.4's survivors. The record wrote 20 figures of ``woldgate_tap-eco`` into ``runs/signoff.csv``.

The project's checks of the changed layout
------------------------------------------

``make eco-checks`` passed every check:

- Gray-bus report: count bus 390.7 ps launch and 66.9 ps spread, read pointers at most 406.0 and 77.5 ps,
  write pointers at most 232.4 and 41.5 ps (SS), as the base.
- Clock report: core 311.4 ps and 25.3 ps (SS), 198.8 ps and 24.8 ps (FF); lanes 125.2 to 148.4 ps (SS);
  690 gate copies within -4.1 to +6.4 ps (SS) and -5.6 to +2.9 ps (FF); east-edge registers -5.5 to
  +1.0 ps of the mean (SS), in both modes, as the base.
- 4,243 hold buffers (bound 6,000), SLVT 3.1% of the logic cells.
- Reach report, printed without its limits, which are the base's: 210 complete groups, the four used ones
  incomplete, every spare where the floorplan fixed it. With those four groups used, 765 logic cells at the
  east end of the configuration area (around x = 232 um, y = 101 um) lie farther than 15 um from a
  complete group, at most 20.04 um.
- Base digest of the changed layout: equal to the rebuilt base's (cells, fill and every layer below M1).
- Scan shift simulation of the changed netlist: 12 chains, 22,057 flops. Four-state reset simulation:
  3,000 core cycles, no fault.
- The project's equivalence run of the changed netlist against the patched RTL: EQUIVALENT.
- The copy's bench: all nine runs pass.

Release run
-----------

``signoff run signoff/woldgate_tap_eco.toml --release -j 4`` on s16's build took 60 minutes and ended::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS woldgate_tap-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check of the whole run above passed again with the same figures; the record's 22 items (each of the
20 figures within its band of the row that s16's ``--record`` wrote, no figure unlisted and none
unmeasured) passed; nothing was open, and ``signoff/pending`` is empty. Line and
branch coverage of the copy's bench are 99.6% and 98.7%, and the mutant runs kill 27 of 30 and 16 of 20.

Views and data sheet
--------------------

``make datasheet-eco RUN=e7 FLOW_THREADS=4`` in s16's checkout, at commit ff11f43, which adds the targets
and changes no input of the flow or the change (no stage ran again), wrote the views of the changed layout
from its database with the base's SRAM views, the Gray-bus report, the scan chain list, the manifest and
the lane-port data sheet, and exited 0 in 26 minutes. The clock report passed, and all 616 cross-checks of
the views against the routed block agreed within 3 ps. The text files are in ``runs/views``; the data sheet,
the Gray-bus report and the scan chain list equal release 1.4's but for the run's name.

The abstract LEF of the changed layout equals release 1.4's in its size, its 480 pins and their 558 shapes
(``scripts/compare_abstract.py``: PASS), and so do the DEF's die, rows and pins. Its obstructions differ
where the change's wires run: 233 lines of the LEF's obstruction rectangles, around the configuration
unit. The changed layout's shift-mode constraints, written by the change stage, name another register as
the clock reference of the scan ports' budgets (``link[0].u_decoder.u_gearbox.assembly[3][4]`` in place
of ``link[0].u_follower.record_kind[1]``): the constraints take the register at the mean arrival of the
shift clock's tree, which the stage measures again on the changed layout's wires. Sign-off's constraint
checks passed on them.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (r30, s15)
     - release 1.5 (e7, s16)
     - limit
   * - setup, SS, functional
     - +13.4 ps
     - +14.1 ps
     - at least +10 ps
   * - hold, FF, functional and shift
     - +11.1 and +11.1 ps
     - +11.1 and +11.1 ps
     - at least +5 ps
   * - flow's final setup against sign-off's, SS
     - 14.1 against 13.4 ps
     - 14.1 (change stage) against 14.1 ps
     - within 2 ps or below
   * - core insertion and skew, SS
     - 311.4 ps, 25.3 ps
     - 311.4 ps, 25.3 ps
     - 380 ps, 60 ps
   * - lane trees, SS
     - 125.2 to 148.4 ps
     - 125.2 to 148.4 ps
     - 150 ps (plan)
   * - gate registers against free siblings
     - -4.1 to +6.4 (SS), -5.6 to +2.9 ps (FF)
     - -4.1 to +6.4 (SS), -5.6 to +2.9 ps (FF)
     - 10 ps
   * - east-edge port registers
     - -5.5 to +1.0 ps (SS), -3.3 to +2.3 ps (FF)
     - -5.5 to +1.0 ps (SS), -3.3 to +2.3 ps (FF)
     - 25 ps
   * - Gray count bus, read and write pointers (SS)
     - 390.7/66.9, 406.0/77.5, 232.4/41.5 ps
     - 390.7/66.9, 406.0/77.5, 232.4/41.5 ps
     - 678 ps, 340 ps
   * - routing
     - global routing overflow 0, 0 router violations
     - 23 nets routed again, 0 router violations
     - 0
   * - cells added, moved, removed, resized
     - -
     - 0, 0, 0, 0
     - 0 added, 0 moved
   * - hold buffers
     - 4,243
     - 4,243
     - at most 6,000
   * - power on the workload, standard cells
     - 90.28 mW, 38.95 mW
     - 90.11 mW, 38.91 mW
     - 92 mW, 40 mW
   * - static drop, VDD and VSS
     - 2.87%, 1.75%
     - 2.87%, 1.75%
     - 3%
   * - SLVT share
     - 3.1%
     - 3.1%
     - at most 32%
   * - wire length, vias
     - 850,536 um, 1,429,680 vias
     - 850,837 um, 1,429,799 vias
     -
   * - complete spare groups, reach
     - 214; every logic cell within 14.01 um
     - 210; 765 cells beyond 15 um, at most 20.04 um
     - 15 um (base)
   * - synthesized cells (sign-off's count)
     - 137,366 (the base's synthesis)
     - 139,223 (the patched copy's synthesis)
     -
   * - base digest
     - ``runs/release-1.4-digest.txt``
     - the rebuilt base's equal to it; the changed layout's base layers equal to the base's
     - equal

Power is 0.17 mW lower. The patched workload run puts 547 records on the output against 583, since
uplink records are off by default; its activity was not compared net by net. The synthesized cell count is that of the copy's own synthesis, which sign-off's size
check reads; the layout's cells are the base's.

DRC over the change
-------------------

Sign-off's DRC deck runs on 100 of the die's 500 windows a run, and ``--seed`` draws others. The change's
wires had to be checked wherever they run, so draws were made on the changed GDS (``d7f3de4c78352e82``,
the same in every draw) with ``signoff run signoff/woldgate_tap_eco.toml --only drc --seed N --out
../drc-eN -j 2`` in s16's checkout, up to four at a time beside the other runs, each in 30 to 31 minutes.
``scripts/drc_windows.py --changed-from build/flow/final/woldgate_tap.gds`` compared the top cells of the
changed and the base GDS: 702 areas differ (363 via or cell instances, the rest drawn shapes on M2 to
M7), in 19 windows, all in the cell rows around the configuration unit (columns 16 to 23, rows 9 to 11
of the 25 by 20 grid). Seeds 1 to 9 were drawn first; window 295 (196.99 to 206.84 um in x, 104.54 to
114.05 um in y), where the change's M4 to M6 wires pass, was still unchecked, and seeds 21 to 24 followed,
of which 21 checked it.

.. code-block:: text

   draw                              windows   new  checked  markers
   s16's release run (default draw)      100   100      100  107160 lines in violations.txt
   ../drc-e1                             100    80      180  106594 lines in violations.txt
   ../drc-e2                             100    59      239  108115 lines in violations.txt
   ../drc-e3                             100    35      274  108739 lines in violations.txt
   ../drc-e4                             100    28      302  108165 lines in violations.txt
   ../drc-e5                             100    25      327  107311 lines in violations.txt
   ../drc-e6                             100    23      350  109089 lines in violations.txt
   ../drc-e7                             100    14      364  109398 lines in violations.txt
   ../drc-e8                             100    14      378  106649 lines in violations.txt
   ../drc-e9                             100     7      385  107420 lines in violations.txt
   ../drc-e21                            100     7      392  109366 lines in violations.txt
   ../drc-e22                            100     2      394  107111 lines in violations.txt
   ../drc-e23                            100     6      400  106993 lines in violations.txt
   ../drc-e24                            100     2      402  106076 lines in violations.txt

   class     windows  checked  unchecked
   macro          96       23         73
   rows          340      331          9
   edge           64       48         16

   PASS: every one of the 19 changed windows was checked by a draw

Every draw passed the drc check with no marker of a judged rule; the markers counted above lie in the rules
that stock blocks break too, which sign-off does not judge. Each of the 19 changed windows was checked by
one to eight draws. Over the whole die the draws checked 402 of the 500 windows; the other 98 are 73 over
the SRAMs, 16 at the die edge and 9 in the cell rows, none of them changed. The same script, given the
first three draws alone, failed with two changed windows unchecked, and given a draw and the base's DEF,
failed because the draw had not judged that DEF. Each draw's folder was deleted once its windows and
markers were recorded here.

Continuous integration
----------------------

``make ci`` now runs the patched copy's bench (``make eco-bench``: the copy, its bench cases and all nine
runs, about 3 minutes). ``.ci/run`` on a clean clone of commit 7e1eff4, with an empty HOME and a bare
environment, passed in 60 minutes 35 seconds, beside four DRC draws of release 1.4; the copy's nine runs
passed in it. The commits after it add the DRC draws of release 1.4 and this section to the records.

Open
----

- With groups 101, 117, 118 and 120 in use, 765 logic cells at the east end of the configuration area lie
  farther than 15 um from a complete group (at most 20.04 um), so a later fix there reaches farther than
  the base's limit.
- Setup at SS stays at +14.1 ps and the static drop at 2.87% of VDD, release 1.4's margins.
- Sign-off's RTL check rests 1,029 of its 67,638 compare points on random cycles, as in earlier releases;
  the project's equivalence run of the changed netlist is a full proof.
- Every SRAM figure is an estimate on typical-only views.

Release 1.1
===========

Release 1.1 of Woldgate-TAP is the layout of flow run r18, built from nothing by ``make signoff`` in a
clean checkout of commit 4977b36 (sign-off run s8). It gates the core clock for power: synthesis infers
251 clock gates over 10,806 of the 21,973 flops from their enables, and each SRAM wrapper gates its
macro's clock pins by their access (see the Woldgate-TAP plan, sections Clock plan, Scan and Power plan).
The testbench and its cases are those of release 1.0, frozen for this release, so the power figure is
measured on the same workload. Release 1.0 (flow run r14, commit be47532) stays as it was.

Runs
----

In a clean checkout of each commit, with the locked limits beside it:

1. Sign-off run s7, ``make signoff`` at commit 5a8ca9b, built flow run r17 and failed one item of one
   check: the electrical check's port buffers, since setup repair in the tree stage had taken out the
   buffer of ``core_rst_n``, which then drove the two reset synchronizer flops directly. Every other
   check passed, and so did every project check. Its mutant draw left a survivor that no unit test had
   yet caught (14, the codeword buffer's read clock gate held open); commit a33a091 added the unit test
   that catches it.
2. Sign-off run s8, ``make signoff`` at commit 4977b36, whose routed repair puts a buffer beside every
   port that meets logic directly, started at 06:43 and ended 75 minutes later. It built r18 with 8
   threads, ran ``signoff run signoff/woldgate_tap.toml -j 4 --record`` and, beside it, every project
   check on the final layout and netlist.
3. The release run, ``signoff run signoff/woldgate_tap.toml --release -j 4 --out
   build/signoff/release``, on s8's build. It applies the release bars, allows no open item, and
   compares its figures with ``runs/signoff.csv`` as s8 wrote it.
4. ``make datasheet RUN=r18 FLOW_THREADS=4`` in s8's checkout, which runs ``make views`` first.

r18 equals r17 up to detailed routing. Its routed repair buffered ``core_rst_n`` alone (one cell more),
with the same flow figures at every stage (final: setup +32.2 ps slow, +137.0 ps fast; hold +29.9 ps slow
and +10.9 ps fast in both modes; router violations 0), and the project's checks gave the same figures on
both.

Sign-off run s8
---------------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1191 s
   PASS  slack        45 of 45 items passed, 1195 s
   PASS  power        7 of 7 items passed, 1430 s
   PASS  clocks       22 of 22 items passed, 2308 s
   PASS  gatesim      14 of 14 items passed, 2414 s
   PASS  drc          3 of 3 items passed, 3010 s
   PASS  mutants      2 of 2 items passed, 3419 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS woldgate_tap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS: floorplan and scan
   PASS: routed layout
   PASS: SLVT share
   PASS: Gray buses
   PASS: clock trees
   PASS: 12 chains shift, 21843 flops, 5 s
   PASS: checked 3000 core cycles, 3 words out, 0 faults, 2 s
   signoff: every step exited 0

Release run
-----------

The release run took 53 minutes on s8's build.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1241 s
   PASS  power        7 of 7 items passed, 1452 s
   PASS  clocks       22 of 22 items passed, 2182 s
   PASS  drc          3 of 3 items passed, 2744 s
   PASS  mutants      2 of 2 items passed, 3162 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... power_mw=89.039 period_ns=0.6779 setup_slack_ns=0.029063 hold_slack_ns=0.010865
     ... die_aspect=1.2955 standard_cell_power_mw=37.708
   SIGNOFF PASS woldgate_tap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 is signed off: the release run passed with nothing open, and ``signoff/pending`` is empty. Its
figures equal those that s8 recorded in ``runs/signoff.csv``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r14, s4)
     - release 1.1 (r18, s8)
     - target
   * - power on the workload, as sign-off counts it
     - 181.8 mW
     - 89.0 mW
     - at most 140 mW
   * - standard cells' part (total less the SRAMs')
     - 58.2 mW
     - 37.7 mW
     - at most 50 mW
   * - SRAM views
     - 81.5 mW
     - 9.3 mW
     -
   * - setup slack, SS
     - +34.8 ps
     - +29.1 ps
     - at least +10 ps
   * - hold slack, FF, both modes
     - +10.3 ps
     - +10.9 ps
     - at least +5 ps
   * - core insertion and skew, SS
     - 279.1 ps, 37.0 ps
     - 294.7 ps, 39.2 ps
     - 380 ps, 60 ps
   * - lane insertion, SS
     - 119.7 to 134.2 ps
     - 121.3 to 144.3 ps
     - 380 ps (plan: 150 ps)
   * - east-edge port registers, SS
     - −4.3 to +1.1 ps
     - −11.8 to +1.8 ps
     - 25 ps
   * - count bus launch and spread, SS
     - 397.6 ps, 117.8 ps
     - 479.3 ps, 174.9 ps
     - 678 ps, 340 ps
   * - static drop, worst rail
     - 1.35%
     - 1.02%
     - 3%
   * - die area
     - 48,027 um²
     - 46,805 um²
     - at most 48,100 um²
   * - east register region
     - 2,284 um²
     - 1,124 um²
     -
   * - global routing overflow
     - 18 gcell edges
     - 0
     - 0
   * - mutants, all and control
     - 26 of 30, 16 of 20
     - 27 of 30, 16 of 20
     - 85%, 70%
   * - hold buffers
     - 5,173
     - 10,956
     -

The figures come from sign-off runs s4 and s8, the clock and Gray-bus reports that ``make signoff`` ran
beside them, and ``scripts/hold_buffers.py``. The power by part and by unit is in the Woldgate-TAP plan,
section Power plan (``scripts/power_parts.py`` on both runs' ``power/instances.tsv``).

What the notes of sign-off leave to the project
-----------------------------------------------

- The exceptions check names the two hold exceptions of the shift constraints (lines 80 and 85, the
  crossing registers and the elastic buffers' entries) as false paths inside one clock and leaves their
  proof to the project. They are covered as in release 1.0: while shifting every scan flop takes its scan
  input, the scan shift simulation through all 12 chains of r18's final netlist passes with them in place,
  and the synchronizers' first stages, which are on no chain, reach only D pins of scan flops.
- Sign-off's equivalence compares with ``scan_en`` at 0, and 1,029 of its 67,479 compare points rest on
  20,000 random cycles. The project's own check (``tools/eqcheck_run.sh`` with synthesis's hints and
  ``clock_gates: as_enables``) proved r18's routed netlist EQUIVALENT to the RTL, with ``scan_en`` at 0.
- Power leaves out glitch power, and every figure that involves the SRAMs rests on their typical-only views
  and is an estimate.
- The DRC deck ran on 100 of the die's 500 windows. No other seed was run on r18.
- Sign-off's mutant survivors 10, 24, 94, 107, 109 and 111 are release 1.0's, and 14 is the read clock
  gate held open; ``tests/mutants/run.py`` applies each to the RTL and a unit test catches it
  (``m1-mutants.rst``).

Open
----

- The flow's last report is within 2 ps of sign-off's for hold in both modes at both corners (0.0 ps at FF
  and at SS), but not for setup: +32.2 against +29.1 ps at SS and +137.0 against +130.8 ps at FF in the
  functional mode, and 6959.2 against 6984.1 ps in the shift mode at SS.
- The hold buffers doubled with the gated tree (``g1-clock-gating.rst``).
- Every SRAM figure is an estimate on typical-only views.

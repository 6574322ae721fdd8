Release 1.0
===========

Release 1.0 of Woldgate-TAP is the layout of flow run r14. Sign-off run s4 first built and judged it in a
clean checkout of commit e5caed4 (``s4-signoff-r14.rst``). That machine was then replaced, and with it the
build folder, so release 1.0 was made again from nothing on its successor, on the main line as it then
stood, commit be47532. The commits between e5caed4 and be47532 change only README.md, doc/, runs/ and
tools/README.rst, so every build input is the same.

Runs
----

In a clean checkout of commit be47532, with the locked limits beside it:

1. Sign-off run s5, ``make signoff FLOW_THREADS=4``, started at 19:59 and ended 113 minutes later. It built
   the flow from synthesis to the GDS in 30 minutes, ran ``signoff run signoff/woldgate_tap.toml -j 4
   --record``, and then every project check on the final layout and netlist.
2. The release run, ``signoff run signoff/woldgate_tap.toml --release -j 4 --out build/signoff/release``,
   on the same build, in 64 minutes. It applies the release bars, allows no open item, and compares its
   figures with ``runs/signoff.csv``.
3. ``make datasheet RUN=r14 FLOW_THREADS=4``, which runs ``make views`` first, in 28 minutes.
4. The DRC check alone with other seeds, ``signoff run signoff/woldgate_tap.toml --only drc --seed N --out
   build/signoff/drc-sN -j 4``, up to three at a time.

The build is r14 again. Every stage's timing figures equal r14's to the last digit (final stage: setup
+32.6 ps slow, +137.7 ps fast, shift +6955.9 / +7709.7 ps; hold +31.5 ps slow and +10.3 ps fast in both
modes; router violations 0), the routed netlist's checksum is the one that the manifest of s4's checkout
gave, and s5 wrote ``runs/signoff.csv`` back unchanged: its 19 figures equal s4's.

Sign-off run s5
---------------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3566 s
   PASS  mutants      2 of 2 items passed, 3937 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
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

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1313 s
   PASS  exceptions   3 of 3 items passed, 2352 s
   PASS  drc          3 of 3 items passed, 3452 s
   PASS  mutants      2 of 2 items passed, 3840 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_tapped_gbps=64.01 bench_latency_max_cycles=38 bench_latency_min_cycles=38
     bench_deskew_spread_cycles=1.439 synth_cells=1.4373e+05 die_area_um2=48027 core_area_um2=47077
     cell_area_um2=22951 wire_length_um=8.47e+05 power_mw=181.76 period_ns=0.6779
     setup_slack_ns=0.034781 hold_slack_ns=0.010303 timed_endpoints=90174 exceptions=10
     excepted_endpoints=5500 max_delays_ns=0.678 latency_variation_cycles=0 die_aspect=1.2959
   SIGNOFF PASS woldgate_tap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 is signed off: the release run passed with nothing open, and ``signoff/pending`` is empty. The
figures of its report equal those of s4 and s5 (setup +34.8 ps at SS, hold +10.3 ps at FF in both modes,
181.8 mW, 1.35% drop, die aspect 1.296).

What the notes of the release run leave to the project, and where the project covers it:

- The exceptions check names the two hold exceptions of the shift constraints (the crossing registers
  and the elastic buffers' entries) as false paths inside one clock, since one shift clock drives all five
  trees, and leaves their proof to the project. While shifting, every scan flop takes its scan input, so
  no D pin that these exceptions name is captured. The scan shift simulation through all 12 chains of the
  final netlist (21,843 flops; a random stream goes through each chain, whose length is traced from the
  netlist, and is compared bit for bit at its scan output) passes with them in place, and the
  synchronizers' first stages, which are on no chain, reach only D pins of scan flops. The integration
  notes, section Scan, say how capture must treat these paths.
- The equivalence check of sign-off compares with scan_en at 0, and 1,042 of its 67,459 compare points
  (in the Chien-Forney evaluators) rest on 20,000 random cycles rather than a proof. The project's own
  equivalence check of the routed netlist (``make equiv``, run by ``make ci``) proved it equivalent to the
  RTL with scan_en held at 0, in the CI dry run of this commit.
- Power leaves out glitch power, and every figure that involves the SRAMs rests on their typical-only views
  and is an estimate.
- The DRC deck ran on 100 of the die's 500 windows; the runs under DRC windows add others.

DRC windows
-----------

The window places were estimated from the small M1, M2 and V1 shapes that each window's GDS holds,
and two windows count as one when their centres lie within 3 um. The default draws of s5 and of the
release run were the same 100 windows. Every run below judged the build of s5.

=============== ======= ============= ============ ============ ============================
run             seed    new windows   covered      time (s)     markers of judged rules
=============== ======= ============= ============ ============ ============================
s5, release     none    100           100          3566, 3452   0
drc-s1          1       78            178          1162         0
drc-s2          2       58            236          1021         0
drc-s3          3       34            270          1067         0
drc-s4          4       30            300          1059         0
drc-s5          5       23            323          1117         0
drc-s6          6       21            344          1090         0
drc-s7          7       15            359          1072         0
drc-s8          8       6             365          1194         0
drc-s9          9       11            376          1171         0
drc-s10         10      7             383          1134         0
=============== ======= ============= ============ ============ ============================

Ten seeds and the default draw checked 383 of the die's 500 windows (77%), with no marker of a judged rule
in any, so the V0.M1.AUX.3 fix holds over them. The other 117 windows were not checked; each further seed
adds fewer new windows (7 with seed 10), at about 19 minutes a run. The stock rules' markers, which are
not judged, ranged from 107,916 to 111,782 a run. Seeds 1 to 6 added the same numbers of new windows as
on r10 (``d1-drc-aux3.rst``) but for seed 2 (58 against 60) and seed 4 (30 against 29), which ended at 344
where r10's ended at 345: the window places are estimates, and the counts may be off by a few.

Hand-off
--------

``make datasheet RUN=r14`` in the same checkout wrote the hand-off views from the build: the GDS, the
abstract LEF, Liberty views at the slow and the fast corner (one session a corner, without drivers or
derates), the routed netlist with its scan chains, the SPEF, the SDC of both modes (checked to read no
file), the Gray-bus report, the scan chain list, the manifest and the lane-port data sheet. The data sheet
script timed the routed block at 23 lane pins at both corners, and all 592 checks agreed with the Liberty
views within 3 ps. The Gray-bus report, scan chain list and data sheet are byte for byte those of s4's
checkout, and so are the checksums of the netlist, LEF, Liberty views and SDCs; the GDS and SPEF differ
only in checksum, as each carries its date. The text files and the manifest are in ``runs/views``; the
large views are rebuilt by ``make views``.

The CI dry run (``.ci/run`` with an empty HOME, on a clean checkout of be47532 on the same machine) passed
in 51 minutes.

Open at the release
-------------------

- The flow's last report and sign-off differ on setup by 2.2 ps in the functional mode at the slow
  corner, and by 31.6 ps (slow) and 10.3 ps (fast) in the shift mode, the flow being pessimistic; hold
  agrees within 2 ps in both modes at both corners, and so does fast-corner functional setup.
- The DRC deck saw 383 of the die's 500 windows on this build, over the default draw and ten seeds, with
  no marker of a judged rule; 117 windows were not checked.
- One mutant survivor (a video bank clocked on the other edge) is seen by no zero-delay test.
- Every figure that involves the SRAMs rests on their typical-only views and is an estimate.

Layout runs
===========

Woldgate-TAP is laid out as one flat level, ``woldgate_tap``, by ``make`` from synthesis to the GDS. Each
run below went through the stages of the make flow on the full design, with about 142,000 synthesized
cells and 16 SRAM macros. A run that decided something has a record of its own in this folder.

Figures
-------

Each figure is taken from the stage reports of the run's build folder (``reports/STAGE.rpt``), whose
first lines give setup and hold for every scene. Stages from detailed routing on are timed on extracted
wires, unless the record says otherwise.

- WNS and TNS are the setup figures of the functional mode at SS, in ps.
- Hold is the worst hold slack over both modes and both corners, in ps.
- Overflow is the global router's total overflow, in gcell edges.
- DRC is the count of the router's violations after its last detailed route.
- Area is the cell area of the last stage, in um2.

======================= ================ =========== ======== ======== ======== ======== ===== ======
run                     commit           stage       WNS      TNS      hold     overflow DRC   area
======================= ================ =========== ======== ======== ======== ======== ===== ======
r1 (r1-handover)        uncommitted      final, GDS  +12.8    0        -79.1    2        0     31006
r2 (r2-modes)           uncommitted      final, GDS  +3.6     0        +9.1     2        0     31439
r3 (r3-early-signoff)   uncommitted      final, GDS  +3.4     0        -24.7    4        0     31381
r4 (r4-setup-margin)    uncommitted      final, GDS  +17.8    0        +7.1     6        0     31483
r5 (r5-checks)          uncommitted      final, GDS  +13.9    0        +4.0     0        0     31414
r6 (r6-lane-trees)      uncommitted      final, GDS  +22.2    0        +6.9     0        0     31387
r7 (r6-lane-trees)      uncommitted      final, GDS  -0.0     -0.04    +7.6     0        0     31365
r8 (r6-lane-trees)      uncommitted      final, GDS  +17.9    0        +6.5     12       0     31412
r9                      uncommitted      final, GDS  +17.9    0        +6.5     12       0     31412
r10 (r10-ir-grid)       uncommitted      final, GDS  +11.7    0        +6.3     24       0     31436
r11 (r11-routed-timing) ca0b900 (tree)   final, GDS  +33.4    0        +10.1    18       0     31126
r12 (s3-signoff-r12)    48939b7          final, GDS  +33.4    0        +10.1    18       0     31126
r13 (s3-signoff-r12)    7687a80 (tree)   eco only    +33.4    0        +10.1    18       0     31126
r14 (s4-signoff-r14)    e5caed4          final, GDS  +32.6    0        +10.3    18       0     31129
r14 again (release-1.0) be47532          final, GDS  +32.6    0        +10.3    18       0     31129
r15 (g1-clock-gating)   uncommitted      final, GDS  +13.9    0        +8.4     17       0     31229
r16 (g1-clock-gating)   f926537 (tree)   final, GDS  +31.3    0        +11.0    1        0     31080
r17 (release-1.1)       5a8ca9b          final, GDS  +32.2    0        +10.9    0        0     31030
r18 (release-1.1)       4977b36          final, GDS  +32.2    0        +10.9    0        0     31030
r19 (r19-hold-recovery) 6612378 (tree)   final, GDS  +18.3    0        +11.3    0        0     n/a   
r20 (r19-hold-recovery) uncommitted      tree        +5.6     0        +10.0    -        -     -
r21 (r19-hold-recovery) 10c7c7e (tree)   groute      -        -        -        failed   -     -
r22 (r19-hold-recovery) fcfaffe          final, GDS  +30.5    0        +11.7    0        0     n/a   
r23 (r19-hold-recovery) 56f544c (tree)   final, GDS  +30.2    0        +11.9    0        0     30741 
r23 again (release-1.2) 56f544c          final, GDS  +30.2    0        +11.9    0        0     30741 
r24 (t2-lane-trees)     70d1c63 (tree)   final, GDS  +46.5    0        +11.6    1        0     30626 
r25 (release-1.3)       856954b          final, GDS  +46.7    0        +10.3    0        0     30631 
r26 (b1-spare-base)     805e67a (tree)   final, GDS  +32.0    0        +10.6    5        0     n/a   
r27 (b1-spare-base)     805e67a (tree)   final, GDS  +16.9    0        +10.8    0        0     31109 
r28 (b1-spare-base)     805e67a (tree)   final, GDS  +12.5    0        +11.2    1        0     31021 
r29 (b1-spare-base)     2520b29          final, GDS  +12.5    0        +11.2    1        0     31021 
r30 (release-1.4)       1f3878b          final, GDS  +14.1    0        +11.1    0        0     31002 
r30 again (release-1.5) 760b99d          final, GDS  +14.1    0        +11.1    0        0     31002 
r30 again (new machine) e7d340a          final, GDS  +14.1    0        +11.1    0        0     31002 
r31 (release-1.6)       e72c802          final, GDS  +28.7    0        +9.3     0        0     31048 
r32 (release-1.6)       uncommitted      final, GDS  +31.7    0        +8.7     0        0     31062 
r34 (release-1.6)       uncommitted      final, GDS  +28.4    0        +9.4     0        0     31088 
r35 (release-1.6)       uncommitted      final, GDS  +26.5    0        +10.5    0        0     31076 
r36 (release-1.6)       ad36551          final, GDS  +26.5    0        +10.5    0        0     31076 
r37 (release-1.6)       4a8dba1          final, GDS  +39.1    0        +9.4     0        0     31140 
r38 (release-1.6)       568894a          final, GDS  +39.1    0        +9.4     0        0     31140 
e7 (release-1.5)        760b99d          change, GDS +14.1    0        +11.1    -        0     31002 
======================= ================ =========== ======== ======== ======== ======== ===== ======

Runs r1 to r10 were made from a working tree with uncommitted changes to the flow, so none has a commit of
its own. From r11 on, the routed figures are timed on the open extraction that sign-off uses, so they are
not comparable with the earlier rows on setup (``r11-routed-timing.rst``). Run r11 was made from the
working tree while commit ca0b900 was written, with that commit's flow inputs, and r13 reran only the
routed repair of r12's database with the flow of commit 7687a80, to try the slew repair. Runs r12 and r14
were built from nothing by ``make signoff`` in clean checkouts of the commits named. After the machine
was replaced, ``make signoff`` built r14 again from nothing at commit be47532 for release 1.0 (sign-off run s5),
with the same build inputs, the same figures at every stage and the same routed netlist.

Runs r19 to r23 are release 1.2's hold recovery, built with 8 threads in ``build/flow`` from the fixed
abstract (``r19-hold-recovery.rst``). Runs r19, r21 and r23 were made from the working tree while the
commits named were written, with those commits' flow inputs, and r20 from a working tree whose scan
stage change went into commit 10c7c7e; r20 was stopped after the tree stage, and r21 failed global
routing. Runs r19 and r22 were overwritten in the build folder before their area was read. ``make
signoff`` built r23 again from nothing in a clean checkout of commit 56f544c (sign-off run s9), with the
same DEF at the end, and it is release 1.2.

Runs r24 and r25 are release 1.3. Run r24 reran the tree stage and everything after it on r23's
placement in ``build/flow``, from the working tree while commit 70d1c63 was written, with that commit's
flow inputs; its global routing left one gcell edge a track over its adjusted capacity, with free tracks
(``t2-lane-trees.rst``, ``t3-gate-copies.rst``). ``make signoff`` built r25 from nothing in a clean
checkout of commit 856954b (sign-off run s12), and it is release 1.3. Trials t3 to t6 of the gate
copies ran the stages from the tree, or only the routed repair and the final stage, on r23's placement
in folders of their own and are recorded in ``t3-gate-copies.rst``; the lane trials of t2 ran the tree
stage alone.

Runs r26 to r30 are release 1.4, the base with spare groups, built with 8 threads
(``b1-spare-base.rst``). Runs r26 to r28 were made from the working tree while commit 805e67a was written:
r26 before the west column's spare flops took core_clk in turn, r27 before the lane trees' level rule took a
single middle buffer, and r28 with both but with the gate copies' step a level up not yet in the tree stage
(no copy needed it). Run r26's build folder was deleted before its area was read. ``make signoff`` built
r29 in a clean checkout of commit 2520b29 and was stopped after the final stage, when r28's global routing
showed one edge over; the same commit was built in the working tree too, and both final layouts have the
same base digest. ``make signoff`` built r30 from nothing in a clean checkout of commit 1f3878b (sign-off
run s14), and it is release 1.4. Trials t4 and t5 ran the tree stage alone on r27's placement, and t6 the
global routing alone on r28's tree stage. The change of release 1.5 was tried on r26 (trials e1 to e5,
``e1-eco-trial.rst``) and then on r30 (trial e6 and the change's sign-off run, ``release-1.4.rst``).
``make signoff-eco`` built r30 again in a clean checkout of commit 760b99d (sign-off run s16), to the same
final DEF, netlist and base digest, and made the change of release 1.5 on it (change build e7,
``release-1.5.rst``); e7's row is the change stage's report, whose global routing is incremental over the
23 touched nets and gives no overflow figure.

Runs r31 to r38 are release 1.6, from the RTL with the two faults mended, built with 8 threads
(``release-1.6.rst``). The machine was replaced before them: ``make final`` at commit e7d340a there gave
r30 again, with release 1.4's stage figures to the last digit. Run r31 is the new RTL at commit e72c802 in
the working tree; r32, r34 and r35 tried the tree stage's and the routed repair's changes of commit
ad36551 in turn (r32 in r31's build folder, r35 in a copy of the working tree), and r33 was stopped in
synthesis. ``make final`` at ad36551 built r36 in the working tree, and ``make signoff`` built it again
in a clean checkout of that commit (sign-off run s17), to the same final DEF and netlist byte for byte;
sign-off failed it on one gate copy's clock slew. ``make signoff`` built r37 in a clean checkout of commit
4a8dba1 (sign-off run s18), which missed the clock report's gate bound on one copy. Run r38 is r37 with
the routed repair's threshold step of commit 568894a: ``make final`` ran the routed repair and the final
stage again in a build folder holding s18's earlier stages, and ``make signoff`` built it again from
nothing in a clean checkout of 568894a (sign-off run s19), to the same final DEF and netlist byte for
byte. r38 is release 1.6.

Runs r15 to r18 are the gated design of release 1.1, built with 8 threads. Run r15 was made from a
working tree on top of commit 2f42ac7, and r16 from the working tree while commit f926537 was written, with
that commit's flow inputs. Run r17 was built from nothing by ``make signoff`` in a clean checkout of commit
5a8ca9b (sign-off run s7); it equals r16 up to the tree stage, and its global routing holds back less of
M2. Sign-off failed it on one item, the port ``core_rst_n`` without a buffer. Run r18 is r17 with the
routed repair that buffers such ports, built from nothing by ``make signoff`` at commit 4977b36 (sign-off
run s8), and it is release 1.1.

The r1 figures come from the final layout timed again with its SPEF, since the flow of r1 timed the routed
stages without wires. The r3 hold figure comes from the new shift-mode port budgets, read only by its
final stage.

Records
-------

- r1: the flow as handed over (``r1-handover.rst``)
- r2: both modes, routed parasitics and the east-edge group (``r2-modes.rst``)
- r3: constraints against the early sign-off (``r3-early-signoff.rst``)
- r4: setup margin and the SLVT price (``r4-setup-margin.rst``)
- r5: the project's checks on the full flow (``r5-checks.rst``)
- r6 to r8: the lane trees' insertion (``r6-lane-trees.rst``)
- r10: the supply grid against the IR drop (``r10-ir-grid.rst``)
- r11: routed timing on the open extraction, and the shift-mode crossings (``r11-routed-timing.rst``)
- d1: the V0.M1.AUX.3 markers and router wires on M1 (``d1-drc-aux3.rst``)
- p1: the floorplan and unit pictures of r10 (``p1-pictures.rst``)
- c1: each project check failing once on a bad input (``c1-check-failures.rst``)
- r15 and r16: the first layouts of the gated design (``g1-clock-gating.rst``)
- r19 to r23: gate copies low in the tree, chains stitched again by clock leaf, the lane placement
  (``r19-hold-recovery.rst``)
- t1: the flow's setup against sign-off's on r18 (``t1-setup-agreement.rst``)
- t2 and r24: lane 3's tree in r18 and r23, and the top of the lane trees (``t2-lane-trees.rst``)
- t3 to t6 and r24: the gate copies against their free siblings (``t3-gate-copies.rst``)
- r26 to r29, t4 to t6: the spare groups in the base, the lane trees and global routing with them in
  (``b1-spare-base.rst``)
- e1 to e5: release 1.5's change tried on r26, and the netlist of its equivalence check (``e1-eco-trial.rst``)
- e6: release 1.5's change tried on r30 in s14's build (``release-1.4.rst``)
- e7: release 1.5's change on r30 rebuilt by ``make signoff-eco`` (``release-1.5.rst``)
- r31 to r38: the two RTL faults mended, lane 2's tree, the gate copies' small subtrees and their
  thresholds on the routed layout
  (``release-1.6.rst``)

Sign-off runs and the mutant runs have records of their own:

- s1: the first whole sign-off run, full1, on r2 (``s1-signoff-full1.rst``)
- s2: the whole sign-off run full2 on r9 (``s2-signoff-full2.rst``)
- s3: make signoff on commit 48939b7, flow run r12 (``s3-signoff-r12.rst``)
- s4: make signoff on commit e5caed4, flow run r14 (``s4-signoff-r14.rst``)
- s5 and the release run: make signoff and the release run on commit be47532, flow run r14 built again
  (``release-1.0.rst``)
- m1: the mutant runs mut and mut2, and m2 on the gated RTL (``m1-mutants.rst``)
- s7 and s8, and the release run of release 1.1: make signoff on commits 5a8ca9b (flow run r17) and 4977b36
  (flow run r18), and the release run on s8's build (``release-1.1.rst``)
- s9, the release run of release 1.2 and its DRC draws: make signoff on commit 56f544c (flow run r23
  built again), and the release run on s9's build (``release-1.2.rst``)
- s12, the release run of release 1.3 and its DRC draws: make signoff on commit 856954b (flow run r25),
  and the release run on s12's build (``release-1.3.rst``)
- s14 and s15, the release run of release 1.4 and the change's sign-off run on s14's build: make signoff
  on commits 1f3878b and 71f51be (flow run r30, built twice), and the release run on s15's build
  (``release-1.4.rst``)
- s16, the release run of release 1.5 and its DRC draws: make signoff-eco on commit 760b99d (flow run r30
  built again, change build e7), and the release run of the change's configuration on s16's build
  (``release-1.5.rst``)
- s17, s18 and s19: make signoff on commits ad36551 (flow run r36 built again), 4a8dba1 (flow run r37)
  and 568894a (flow run r38), release 1.6 (``release-1.6.rst``)

Run r9 is r8's settings run again in ``build/flow`` by ``make FLOW_THREADS=4 final``,
in 14 minutes on 4 threads. Its stage figures equal r8's to the last digit. Its routed netlist was proved
equal to the RTL (``make equiv``), ``make views`` wrote its hand-off views, and the routing, floorplan and
SLVT checks passed on it. The clock and Gray-bus reports passed on r8, in both modes and at both corners,
with the lane trees between 118 and 135 ps at SS.

Run r10 was the delivered flow until r14. It is r9 with the denser supply grid of its record, run again in
``build/flow``, and the project's checks passed on it.

Run r14 is the delivered flow. ``make signoff`` built it in a clean checkout of commit e5caed4, and
sign-off run s4 judged it. It is the layout of release 1.0, built again at commit be47532, where sign-off run s5 and
the release run passed it (``release-1.0.rst``).

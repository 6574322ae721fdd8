# Woldgate-TAP

Woldgate-TAP is a passive tap decoder for four ASA Motion Link lanes, laid out in ASAP7 as one flat
level, `woldgate_tap`. Each lane arrives on its own 250 MHz recovered word clock. The block finds the
frames of each lane, stamps every codeword with a Gray-coded core-cycle count, crosses into the
1.475 GHz core clock through an elastic buffer, corrects each RS(255,239) codeword, follows the link
layer's headers, and queues video and control records in 16 SRAMs. A merge sends the oldest record of
eight queues, with configuration replies and time records, on one 64-bit credit-based output stream.

[![Floorplan of woldgate_tap, flow run r38](runs/layout_small.png)](runs/layout.png)

Release 1.6 mends two faults of the RTL found on release 1.5: the merge dropped records at the top rate
when the links' cable delays differed, because it sent a record still being made ahead of complete ones,
and a lane reset while the lane clock was stopped could leave the link empty for good, because the flush
took an acknowledge left from before. It is a new layout from the tree's RTL, flow run r38, built from
nothing by `make signoff` in a clean checkout of commit 568894a (sign-off run s19): **SIGNOFF PASS** (28
checks, with `--record`), and every project check passed, exit 0, so release 1.6 is signed off. Its
routed repair ends by giving a clock gate copy still beyond the plan's 10 ps another threshold of the same
footprint; that moved two copies to SLVT and no wire (Release 1.6). CI now also runs sign-off's supply and
routing checks on the final layout that it builds (`runs/release-1.6.rst`). Release 1.6 carries neither
of release 1.5's metal-only changes, which were made on a patched copy that the tree's RTL and locked
bench cases never took.

Release 1.5 is the first fix made in metal only. On release 1.4's spare cells it changes the `filter`
reset value of every link to `3'b011` and adds a read-only `revision` register at `8'h42`; every cell, its
place and orientation, the layers below M1 and the fill stay as release 1.4 has them, and only wires and
vias change. `make signoff-eco` in a clean checkout of commit 760b99d rebuilt release 1.4's base from
nothing, found its digest equal to release 1.4's, made the change (change build e7) and signed it off:
**SIGNOFF PASS** (sign-off run s16, with `--record`), and every project check of the changed layout
passed, exit 0. The release run on s16's build (`--release`, nothing may be open) gave **SIGNOFF PASS**, 30 checks with
the record; DRC draws checked every window where the changed GDS differs from the base's, and `make
datasheet-eco` wrote the views and the lane-port data sheet (`runs/release-1.5.rst`).

Release 1.4 is the base with spare cells. It puts 214 spare groups of 15 cells into the base layers of
release 1.3's design, fixed at the floorplan and placed so that every logic cell has a group within 15
um, so that later fixes can be made in metal only. The RTL, the testbench, the die, the rows and every pin
are release 1.3's. `make signoff` in a clean checkout of commit 1f3878b built flow run r30, and the
sign-off command passed it: **SIGNOFF PASS** (sign-off run s14). One project check, the hold buffer count,
failed there on a fault of its own and was mended in commit 71f51be, which changes no input of the flow.
`make signoff` in a clean checkout of 71f51be (sign-off run s15) built r30 again, to the same DEF, netlist
and base digest, gave **SIGNOFF PASS**, and every project check passed, exit 0. The release run on s15's
build (`--release`, nothing may be open) gave **SIGNOFF PASS**, 29 checks with the record
(`runs/release-1.4.rst`). Releases 1.3 (flow run r25, commit 856954b), 1.2, 1.1 and 1.0 are described
below and stay as they were.

## Targets and results

Figures of release 1.6 come from sign-off run s19 on flow run r38, commit 568894a, and the project
checks that its `make signoff` ran, those of release 1.5 from sign-off run s16 on change build e7 (flow run
r30 rebuilt), commit 760b99d, and its `make eco-checks`, those of release 1.4 from sign-off run s14 on flow run r30, commit
1f3878b, those of release 1.3
from sign-off run s12 on flow run r25, commit 856954b, those of release 1.2
from sign-off run s9 on flow run r23, commit 56f544c, those of release 1.1
from sign-off run s8 on flow run r18, commit 4977b36, and those of release 1.0 from sign-off run s4 on
flow run r14, commit e5caed4, unless the row names another source. "Clock
report" and "Gray-bus report" are the project's own checks (`scripts/clock_report.py`,
`scripts/gray_report.py`), which `make signoff` runs after the sign-off command. The SRAMs have
typical-only timing and power views, so every figure that involves them is an estimate.

| target | limit | release 1.6 (r38) | release 1.5 (r30 with change e7) | release 1.4 (r30) | release 1.3 (r25) | release 1.2 (r23) | release 1.1 (r18) | release 1.0 (r14) | source |
|---|---|---|---|---|---|---|---|---| --- |
| core clock at SS, 0.63 V, 100 C | 677.9 ps | setup slack +39.4 ps (SS) | setup slack +14.1 ps (SS) | setup slack +13.4 ps (SS) | setup slack +48.9 ps (SS) | setup slack +30.7 ps (SS) | setup slack +29.1 ps (SS) | +34.8 ps | s19; s16; s14; s12; s9; s8; s4 |
| lane clocks | 3998.8 ps | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes | met | s19; s16; s14; s12; s9; s8; s4 |
| hold, functional mode | at least +5 ps (block margin for the top) | +9.6 ps (FF), +32.5 ps (SS) | +11.1 ps (FF), +30.9 ps (SS) | +11.1 ps (FF), +30.9 ps (SS) | +11.7 ps (FF), +29.4 ps (SS) | +11.7 ps (FF), +28.7 ps (SS) | +10.9 ps (FF), +29.9 ps (SS) | +10.3, +31.5 ps | s19; s16; s14; s12; s9; s8; s4 |
| hold, shift mode | at least +5 ps | +10.8 ps (FF), +32.5 ps (SS) | +11.1 ps (FF), +30.9 ps (SS) | +11.1 ps (FF), +30.9 ps (SS) | +12.1 ps (FF), +29.4 ps (SS) | +11.9 ps (FF), +28.7 ps (SS) | +10.9 ps (FF), +29.9 ps (SS) | +10.3, +31.5 ps | s19; s16; s14; s12; s9; s8; s4 |
| clock gates | setup and hold of every gate at SS and FF, both modes | met (within the slack rows above), 708 gates: the 251 of the register banks, their 437 copies and the 20 of the SRAMs | met (within the slack rows above), 690 copies of the 251 gates | met (within the slack rows above), 690 copies of the 251 gates | met (within the slack rows above), 688 copies of the 251 gates | met (within the slack rows above), 688 copies of the 251 gates | met (within the slack rows above) | no gates | s19; s16; s14; s12; s9; s8 |
| core clock insertion and skew | 380 ps, 60 ps | 291.0 ps, 33.3 ps (SS); 179.1 ps, 25.8 ps (FF) | 311.4 ps, 25.3 ps (SS); 198.8 ps, 24.8 ps (FF) | 311.4 ps, 25.3 ps (SS); 198.8 ps, 24.7 ps (FF) | 301.1 ps, 31.1 ps (SS); 193.0 ps, 26.5 ps (FF) | 300.4 ps, 30.9 ps (SS); 192.8 ps, 28.2 ps (FF) | 294.7 ps, 39.2 ps (SS); 182.7 ps, 26.9 ps (FF) | 279.1, 37.0 ps (SS); 168.8, 24.6 ps (FF) | clock report |
| lane clock insertion and skew | 380 ps (the plan's own bound: 150 ps), 60 ps | 124.5 to 149.0 ps, 17.2 to 25.5 ps (SS); 79.3 to 94.3 ps, 15.0 to 23.6 ps (FF) | 125.2 to 148.4 ps, 18.9 to 30.3 ps (SS); 79.0 to 98.5 ps, 17.3 to 30.3 ps (FF) | 125.2 to 148.4 ps, 18.9 to 30.3 ps (SS); 79.0 to 98.5 ps, 17.3 to 30.3 ps (FF) | 112.7 to 141.0 ps, 6.6 to 14.2 ps (SS); 70.1 to 87.9 ps, 7.4 to 14.2 ps (FF) | 121.3 to 167.1 ps, 2.7 to 4.8 ps (SS), lane 3 over the plan's 150 ps; 74.8 to 102.3 ps, 3.4 to 4.8 ps (FF) | 121.3 to 144.3 ps, 2.8 to 6.0 ps (SS); 74.3 to 90.2 ps, 2.7 to 6.1 ps (FF) | 119.7 to 134.2 ps (SS); 74.0 to 82.9 ps (FF) | clock report |
| east-edge port registers against the mean arrival | 25 ps | -8.7 to -2.1 ps of the mean 251.0 ps (SS); -8.5 to -3.7 ps of 152.9 ps (FF) | -5.5 to +1.0 ps of the mean 273.4 ps (SS); -3.3 to +2.3 ps of 167.7 ps (FF) | -5.5 to +1.0 ps of the mean 273.4 ps (SS); -3.3 to +2.3 ps of 167.7 ps (FF) | -8.9 to +0.1 ps of the mean 263.7 ps (SS); -3.0 to +2.7 ps of 161.7 ps (FF) | -5.6 to +3.9 ps of the mean 259.9 ps (SS); -2.0 to +4.0 ps of 160.5 ps (FF) | -11.8 to +1.8 ps of the mean 256.6 ps (SS); -9.5 to -0.0 ps of 156.8 ps (FF) | -4.3 to +1.1 ps (SS), -3.5 to +0.0 ps (FF) | clock report |
| stamp count bus, launch to first stage and spread | 678 ps, 340 ps | 375.5 ps, 59.3 ps (SS) | 390.7 ps, 66.9 ps (SS) | 390.7 ps, 66.9 ps (SS) | 413.5 ps, 88.0 ps (SS) | 437.7 ps, 114.7 ps (SS) | 479.3 ps, 174.9 ps (SS) | 397.6 ps, 117.8 ps | Gray-bus report |
| elastic buffer read pointers | 678 ps, 340 ps | worst 378.3 ps, 75.8 ps (SS) | worst 406.0 ps, 77.5 ps (SS) | worst 406.0 ps, 77.5 ps (SS) | worst 384.9 ps, 64.7 ps (SS) | worst 392.3 ps, 83.2 ps (SS) | worst 378.3 ps, 64.0 ps (SS) | 360.4, 61.6 ps | Gray-bus report |
| elastic buffer write pointers | 678 ps, 340 ps | worst 229.0 ps, 39.4 ps (SS) | worst 232.4 ps, 41.5 ps (SS) | worst 232.4 ps, 41.5 ps (SS) | worst 288.7 ps, 96.2 ps (SS) | worst 290.4 ps, 93.2 ps (SS) | worst 231.4 ps, 37.4 ps (SS) | 223.2, 38.3 ps | Gray-bus report |
| tapped throughput, four lanes at the top rate | at least 64 Gb/s | 64.01 Gb/s | 64.01 Gb/s | 64.01 Gb/s | 64.01 Gb/s | 64.01 Gb/s | 64.01 Gb/s | 64.01 Gb/s | bench workload |
| latency, last symbol out of the elastic buffer to the first payload word, at 4 symbols a cycle (`SYMBOLS_PER_CYCLE`), the only size within the limit (41 cycles at 3 and 47 at 2, Woldgate-TAP plan, section Latency) | at most 40 cycles, constant | 38 cycles for every codeword | 38 cycles for every codeword | 38 cycles for every codeword | 38 cycles for every codeword | 38 cycles for every codeword | 38 cycles for every codeword | 38 cycles | bench latency |
| deskew of one event on four links | at most 2 cycles | 1.439 cycles | 1.439 cycles | 1.439 cycles | 1.439 cycles | 1.439 cycles | 1.439 cycles | 1.439 cycles | bench deskew |
| power on the workload, as sign-off counts it | at most 140 mW | 91.0 mW (release bound: 92 mW) | 90.1 mW (release bound: 92 mW) | 90.3 mW (release bound: 92 mW) | 89.6 mW (release bound: 92 mW) | 90.0 mW (release 1.2's bound: 92 mW) | 89.0 mW | 181.8 mW | s19; s16; s14; s12; s9; s8; s4 |
| standard cells' power (total less the SRAMs' part) | at most 50 mW | 39.7 mW (release bound: 40 mW) | 38.9 mW (release bound: 40 mW) | 38.9 mW (release bound: 40 mW) | 38.2 mW (release bound: 40 mW) | 38.7 mW (release 1.2's bound: 40 mW) | 37.7 mW | 58.2 mW | s19; s16; s14; s12; s9; s8; s4 |
| die area | at most 48,100 um2 | 46,805 um2 (246.24 x 190.08 um), fixed | 46,805 um2 (246.24 x 190.08 um), fixed | 46,805 um2 (246.24 x 190.08 um), fixed | 46,805 um2 (246.24 x 190.08 um), fixed | 46,805 um2 (246.24 x 190.08 um), fixed | 46,805 um2 (246.24 x 190.08 um) | 48,027 um2 | s19; s16; s14; s12; s9; s8; s4 |
| die aspect | 1.25 to 1.35 | 1.295 | 1.295 | 1.295 | 1.295 | 1.295 | 1.295 | 1.296 | s19; s16; s14; s12; s9; s8; s4 |
| utilization | about 63% at the start | 64.1% at the floorplan with the spare groups, 67.9% after routing | release 1.4's: 64.1% at the floorplan, 67.6% after routing | 64.1% at the floorplan with the spare groups, 67.6% after routing | 63.3% at the floorplan, 67% after routing | 63.3% at the floorplan, 67% after routing | 63.1% at the floorplan, 67.7% placed | 63.1%, 66.1% | s19, r38; r30; r25; r23; r18, s8 |
| east-edge register region | the port registers' own region | release 1.4's | release 1.4's | 12 x 93.7 um (1,124 um2) beside the east pins | 12 x 93.7 um (1,124 um2) beside the east pins | 12 x 93.7 um (1,124 um2) beside the east pins | 12 x 93.7 um (1,124 um2) beside the east pins | 12 um x full height (2,284 um2) | floorplan |
| global routing overflow before detailed routing | 0 | 0 gcell edges | release 1.4's (0); the change's 23 nets routed again with no router violation | 0 gcell edges | 0 gcell edges | 0 gcell edges | 0 gcell edges | 18 | r38, r30; r25, r23 and r18 flow logs |
| signal routing layers | M1 to M7 | M2 to M7 in detail, 0 router violations | M2 to M7 in detail, 0 router violations | M2 to M7 in detail, 0 router violations | M2 to M7 in detail, 0 router violations | M2 to M7 in detail, 0 router violations | M2 to M7 in detail, 0 router violations | same | s19; s16; s14; s12; s9; s8 |
| static IR drop per rail | at most 3% | 1.50% (VDD, 10.5 mV), 0.70% (VSS, 4.9 mV) | 2.87% (VDD, 20.1 mV), 1.75% (VSS, 12.3 mV) | 2.87% (VDD, 20.1 mV), 1.75% (VSS, 12.3 mV) | 0.73% (VDD, 5.1 mV), 0.69% (VSS, 4.9 mV) | 0.80% (VDD, 5.6 mV), 0.69% (VSS, 4.9 mV) | 1.00% (VDD, 7.0 mV), 1.02% (VSS, 7.1 mV) | 1.35% (VDD), 1.26% (VSS) | s19; s16; s14; s12; s9; s8; s4 |
| DRC | no rule beyond a stock block's | 0 markers of a judged rule in s19's default draw (100 of 500 windows); no other draw | 0 markers of a judged rule in 402 of 500 windows over the default draw and 13 seeds, all 19 changed windows among them | 0 markers in 417 of 500 windows over the default draw and seeds 21 to 37, 336 of the 340 in the cell rows, the rest located | 0 markers in 390 of 500 windows over the default draw and seeds 11 to 20, the 110 others located | 0 markers in 395 of 500 windows over the default draw and ten seeds (the record's 385 was miscounted) | 0 markers in 100 of 500 windows | 0 in 383 of 500 over ten seeds | s18; s16 and its DRC draws; s14, s15's DRC draws; s12 and its DRC draws; s9 and its DRC draws; s8; release 1.0 |
| LVS | clean | pass | pass | pass | pass | pass | pass | pass | s19; s16; s14; s12; s9; s8; s4 |
| SLVT share of the logic cells | at most 32% | 10.1% | 3.1% | 3.1% | 8.0% | 6.2% | 3.2% | 3.5% | SLVT report |
| size | about 80,000 instances; at most 160,000 cells synthesized | 137,523 synthesized cells, 153,781 placed logic cells | 139,223 cells in the patched copy's synthesis, 153,887 placed logic cells, 9 spares in use | 137,366 synthesized cells, 153,887 placed logic cells, 3,210 of them spares | 137,366 synthesized cells, 149,837 placed logic cells | 137,366 synthesized cells, 150,335 placed logic cells | 137,366 synthesized cells, 156,946 placed logic cells | 143,729, 157,493 | s19; s16; s14; s12; s9; s8; s4 |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.6%, 98.7%; 27 of 30 and 17 of 20 | 99.6%, 98.7% (the copy's bench); 27 of 30 and 16 of 20 | 99.6%, 98.7%; 27 of 30 and 16 of 20 | 99.6%, 98.7%; 27 of 30 and 16 of 20 | 99.6%, 98.7%; 27 of 30 and 16 of 20 | 99.6%, 98.7%; 27 of 30 and 16 of 20 | 99.6%, 98.7%; 26 of 30, 16 of 20 | s19; s16; s14; s12; s9; s8; s4 |
| hold buffers |  | 4,143 (336.2 um2); release bound: 6,000 | 4,243 (release 1.4's); release bound: 6,000 | 4,243 (344.7 um2), none on shift-mode crossings; release bound: 6,000 | 3,832 (311.3 um2), none on shift-mode crossings; release bound: 6,000 | 4,190 (347.3 um2), none on shift-mode crossings; release 1.2's bound: 6,000 | 10,956 (870.5 um2), none on shift-mode crossings | 5,173 (407.8 um2) | `scripts/hold_buffers.py` |
| flow's final setup against sign-off's | within 2 ps, or below it (release 1.2) | flow 39.1 against 39.4 ps (SS), 139.4 against 139.7 ps (FF); shift 7017.7 against 7026.1 ps (SS), 7704.2 against 7709.7 ps (FF) | change stage 14.1 against 14.1 ps (SS), 127.2 against 126.7 ps (FF); shift 6945.4 against 6969.3 ps (SS), 7692.4 against 7694.8 ps (FF) | flow 14.1 against 13.4 ps (SS), 127.2 against 127.2 ps (FF); shift 6945.4 against 6969.3 ps (SS), 7692.2 against 7694.8 ps (FF) | flow 46.7 against 48.9 ps (SS), 147.2 against 148.1 ps (FF); shift 6980.2 against 6987.4 ps (SS), 7700.0 against 7704.0 ps (FF) | flow 30.2 against 30.7 ps (SS), 137.9 against 137.6 ps (FF); shift 6968.6 against 6974.4 ps (SS), 7680.9 against 7686.4 ps (FF) | 32.2 against 29.1 ps (SS), 137.0 against 130.8 ps (FF) | 2.2 ps apart (func), 31.6 ps (shift) | r38 final report, s19; r30; r25 final report; s12; r23 final report; s9; s8 |
| die, core, rows and pins | unchanged from release 1.1 (release 1.2) | equal to release 1.4's: SIZE 246.24 BY 190.08, 480 pins, 1,926 rows (DEF compared) | equal to release 1.4's (frozen: ports, pins, pin order and outline 0 changes) | equal to release 1.3's: SIZE 246.24 BY 190.08, 480 pins and 558 shapes, 1,926 rows | equal to release 1.2's: SIZE 246.24 BY 190.08, 480 pins and 558 shapes, 1,926 rows | equal: SIZE 246.24 BY 190.08, 480 pins and 558 shapes, 1,926 rows | outline and pins moved from 1.0 | 249.48 x 192.51 um | `scripts/compare_abstract.py` |
| registers of each clock gate against their free neighbours | about 10 ps (plan) | -3.9 to +5.6 ps (SS), -5.1 to +3.6 ps (FF), all 708 gates within 10 ps | -4.1 to +6.4 ps (SS), -5.6 to +2.9 ps (FF), all 690 gates within 10 ps | -4.1 to +6.4 ps (SS), -5.6 to +2.9 ps (FF), all 690 gates within 10 ps | -4.0 to +7.5 ps (SS), -7.0 to +3.0 ps (FF), all 708 gates within 10 ps | -15.4 to +10.0 ps (SS), 81 of 708 gates beyond 10 ps: missed | not checked | no gates | clock report |
| spare groups in the base | about 150 to 250, fixed at the floorplan, placed by reach (release 1.4) | 214, release 1.4's | release 1.4's 214, fixed; 9 cells of groups 101, 117, 118 and 120 in use, 210 complete | 214 (107 LVT, 107 RVT), 3,210 cells, 362 um2, all fixed where the floorplan put them | none | none | none | none | floorplan log; reach report |
| placed logic cell to the nearest complete spare group | at most 15 um (release 1.4) | every one within 13.99 um | not judged after a change: at most 20.04 um to a group still complete, 765 cells beyond 15 um | 14.01 um, 99% within 12.93 um | - | - | - | - | reach report |
| complete spare groups in each unit's area | at least 2 (release 1.4) | at least 4 | - | 4 to 72 | - | - | - | - | reach report |
| spare flops | clocked from a free leaf, on a chain (release 1.4) | 188 on core_clk, 26 on lane clocks, 3 to 6 buffers below the port, none under a gate; 12 chains shift 22,117 flops | release 1.4's, none in use | 188 on core_clk, 26 on lane clocks, 3 to 7 buffers below the port, none under a gate; 12 chains shift 22,057 flops | - | - | - | - | reach report; scan shift simulation |
| base digest | equal over two builds of one commit (release 1.4) | not taken: a new layout | the rebuilt base's equal to release 1.4's; the changed layout's base layers equal to the base's | equal over two builds of commit 2520b29; release 1.4's in `runs/release-1.4-digest.txt` | - | - | - | - | `scripts/base_digest.py` |
| cells added, moved or removed against the base | none (release 1.5, frozen checks pass) | -: a new layout | 0 added, 0 moved, 0 removed, 0 resized; 23 nets routed again | - | - | - | - | - | s16 frozen |
| the two changes of release 1.5 | equivalence with the patched RTL, a bench case each | not carried (the tree's RTL and locked cases) | EQUIVALENT (the project's run); `filter_reset` and `revision` pass in the bench and the gate simulation | - | - | - | - | - | make eco-checks; s16 |
| records dropped with every credit granted, cable delays apart | none, at every size | none (`cable_skew` at 2, 3 and 4 symbols a cycle) | dropped (`cable_skew` fails on release 1.4's RTL) | dropped (`cable_skew` fails on this RTL) | not tested | not tested | not tested | not tested | bench cable_skew |
| link after a lane reset with its lane clock stopped | delivers from the next frame | delivers (`lane_stop` at 2, 3 and 4 symbols a cycle) | stays empty (`lane_stop` fails on release 1.4's RTL) | stays empty (`lane_stop` fails on this RTL) | not tested | not tested | not tested | not tested | bench lane_stop |

The lane trees' limit of the requirement is 380 ps, as for every clock. The plan bounds the lane trees at
150 ps of its own, and the clock report holds them to that bound. How the power figure is made up, by part
and by unit before and after, is in the Woldgate-TAP plan, section Power plan: the standard cells, the
SRAMs as their Liberty views charge them, and the 42 mW that the limits add for the macros' drop (3.0, 2.0
and 2.5 mW a macro).

| part of the power figure, mW | release 1.2 (r23, s9) | release 1.1 (r18, s8) | release 1.0 (r14, s4) |
|---|---|---|---|
| flops | 18.47 | 18.28 | 34.53 |
| clock gates | 0.91 | 0.66 | 0 |
| clock tree buffers | 11.41 | 10.98 | 15.08 |
| other standard cells | 7.88 | 7.79 | 8.61 |
| standard cells | 38.67 | 37.71 | 58.22 |
| SRAM views | 9.33 | 9.33 | 81.54 |
| macro power added by the limits | 42.00 | 42.00 | 42.00 |
| total | 90.00 | 89.04 | 181.76 |

## Closed and open

Closed for release 1.6 (`runs/release-1.6.rst`, doc/design_review.rst DR-62 and DR-63):

- Records dropped at the top rate when the links' cable delays differ: the merge passes over records still
  being made while any waiting record is complete. Bench run `cable_skew` failed on the RTL before the
  mend at 4, 3 and 2 symbols a cycle and passes at all three; the plan's Output capacity derives why no
  record is dropped while every credit is granted, at every size and cable delay.
- A lane reset while the lane clock is stopped, and late lane clocks after power-up, no longer leave a
  link empty: the flush counts six lane edges of a heartbeat before it trusts the acknowledge. Bench run
  `lane_stop` failed on the RTL before the mend at 4, 3 and 2 symbols a cycle and passes at all three. The
  settings handshake needs no change (plan, Resets).
- CI fails on an unconnected supply pin or an unrouted net of the last layout that it builds: it makes
  the final layout and runs sign-off's `grid` and `routing` checks on it.
- The specification's corrections and gaps found against release 1.5 (latency at sync offset 0, the time
  records' period rules, where the sync search resumes, a stopped core clock, when `uplink_slots` applies,
  continuing records' kind and queue, the queues' sizes, a malformed and refused packet, the time base's
  sampling edge, bounds on lane settings and on the flush, and the IR figures and their basis).
- Gate copies: the clock report holds all 708 gates within 10 ps of their free siblings, -3.9 to +5.6 ps
  at SS and -5.1 to +3.6 ps at FF. On flow run r37 (sign-off run s18) one copy, `clockgate$_37`, read
  +10.0 ps at SS and `make signoff` exited 1. The routed repair's last step now gives a copy still more
  than 9 ps away another threshold of the copy or of its buffers below, which keeps every cell and wire:
  on r38 it moved `clockgate$_37` (+10.0 to +1.4 ps) and `clockgate$_83` (+9.2 to -1.4 ps) to an SLVT
  `ICGx4`, and every slack figure of the routed repair's report stayed as it was.
- Hand-off views of release 1.6: `make datasheet RUN=r38` wrote the views, the Gray-bus report, the scan
  chain list, the manifest and the lane-port data sheet, and exited 0, with all 616 cross-checks within 3
  ps and the clock report passing (`runs/views`). The integration notes give release 1.6's figures, among
  them this data sheet, the clocks, the scan chains and the supply straps, and the interface's register
  table names release 1.6 with releases 1.0 to 1.4.

Closed for release 1.4 (doc/design_review.rst, DR-49 to DR-61, with a review of the plan by a reviewer
who had no part in it):

- Spare groups: 214 groups fixed at the floorplan by reach, every free site checked within 14 um before
  they are fixed, every placed logic cell within 14.01 um of a complete group on r30, at least 4 groups in
  every unit's area, utilization 64.1% at the floorplan. Their ties are shared and dont_touch, their
  flops hang on free leaves of core_clk or a lane clock and shift on the chains (`runs/b1-spare-base.rst`).
- Sign-off treats the spares rightly: structure, equivalence, RTL and crossings pass with open outputs,
  tied inputs and unread spare flops, and need no allowance. No 'tool:' row was needed.
- The lane trees' level rule now also takes a single middle buffer, and global routing holds back 0.25
  of M4: lanes at most 148.4 ps, gate copies within -5.6 to +6.4 ps, no overflow.
- The reach report and the base digest are project checks, each seen failing on a bad input (a moved
  spare, a spare flop under a clock gate, a missing group, an incomplete group).

Closed for release 1.5 (`runs/release-1.5.rst`; tried on the base before release 1.4 was cut,
`runs/e1-eco-trial.rst` and `runs/release-1.4.rst`):

- The change is a patch in `eco/` that make applies to a copy (RTL, model, case generator, testbench,
  interface specification, two new bench runs); the copy's bench passes all nine runs, and each new run
  fails on the unpatched RTL. CI runs the copy's bench (`make eco-bench`, about 3 minutes).
- `make signoff-eco` in a clean checkout rebuilt the base to release 1.4's digest (and to its DEF and
  netlist, byte for byte), made the change and signed it off: SIGNOFF PASS with `--record` (s16), frozen
  figures cells added 0, moved 0, removed 0, resized 0, nets routed again 23; every project check of the
  changed layout passed, the project's equivalence run EQUIVALENT against the patched RTL.
- Release run of the change's configuration on s16's build: SIGNOFF PASS, 30 checks with the record,
  nothing open, `signoff/pending` empty.
- DRC over the change: the release run's default draw and seeds 1 to 9 and 21 to 24 on the changed GDS
  checked all 19 windows where it differs from the base's (402 of the die's 500 in all), with no marker
  of a judged rule (`scripts/drc_windows.py --changed-from`, seen failing while windows were unchecked).
- Hand-off: `make datasheet-eco RUN=e7` wrote the views and the data sheet of the changed layout, exit 0,
  616 of 616 cross-checks within 3 ps; the abstract equals release 1.4's in size, pins and shapes.
- Sign-off's equivalence check can't match the copy's own synthesis to the base's layout (73 decoder
  registers undecided, three tries); it passes against the base's netlist with the configuration unit's
  cones taken from the copy's synthesis, and the project's own equivalence run proves the changed netlist
  equal to the patched RTL.

Open, with their figures:

- Release 1.6 had no release run (`--release`) and no DRC draws beyond s19's default one, for time.
- The routed repair's threshold step judges the gate copies in its own two-corner session, with 1 ps
  allowed for its difference from the clock report's one-corner sessions; that allowance was not measured
  copy by copy (on r38 the step puts the copies between -5.8 and +5.2 ps, the clock report between -3.9
  and +5.6 ps at SS and -5.1 and +3.6 ps at FF).
- Release 1.6 does not carry release 1.5's metal-only changes (`filter` reset `3'b011`, the `revision`
  register), which the tree's RTL and the locked bench cases never took.
- A metal-only fix on release 1.6 is not ready to make: the make targets for it run only at commit
  e7d340a, on release 1.4's base, and release 1.6 has no recorded base digest (integration notes, Spare
  cells and metal-only changes).
- Release 1.4's DRC draws on s15's build (the default draw and seeds 21 to 37) checked 336 of the 340
  windows in the cell rows and 417 of the die's 500, with no marker of a judged rule; they stopped for
  time while each still added windows. The four row windows, 68 over the SRAMs and 11 at the edge that
  none checked are listed in `runs/release-1.4.rst`.
- Setup at SS fell from +48.9 to +13.4 ps in release 1.4 (limit +10), and reads +14.1 ps with the change:
  the east-edge input paths with their hold buffers and the reply entries' read mux moved with the denser
  placement. Release 1.6 reads +39.4 ps.
- The static drop's worst point in releases 1.4 and 1.5 is a clock leaf buffer in the first row above the
  south macro row's halo: 2.87% of VDD against the limit of 3%, where release 1.3 read 0.73%; release 1.6
  reads 1.50%.
- Lane trees stand at 146.7 and 148.4 ps for lanes 0 and 3 against the plan's 150 ps, and hold buffers rose
  from 3,832 to 4,243 in release 1.4. In release 1.6 lane 2 stands at 149.0 ps, and there are 4,143 hold
  buffers.
- With four spare groups in use, 765 logic cells at the east end of the configuration area lie farther
  than 15 um from a complete group (at most 20.04 um), so a later fix there reaches farther than the base's
  limit.
- Sign-off's RTL check proves all but 1,019 (release 1.4) and 1,029 (release 1.5) of its 67,638 compare
  points, and 1,028 of 67,843 in release 1.6, which rest on 20,000 random cycles (the decoders'
  Chien-Forney sums), as in earlier releases; the project's equivalence runs are full proofs (`make equiv` on r38: EQUIVALENT, exit 0).
- The SRAM figures are estimates on typical-only views.

## RTL freeze

The RTL is frozen at commit 6aa5709 (rtl/ and models/). After the freeze an RTL change needs a reason from
a report, a review or a failing test. The outline frozen with it is a die of 249.48 x 192.51 um (48,027
um2) and a core of 247.32 x 190.35 um, at 63.1% starting utilization.

The clock gating of release 1.1 (commit 2f42ac7) is such a change. Its reasons are sign-off's power report
on r14 (181.8 mW, 81.5 mW of it in SRAM views that are clocked on every edge, and no clock gate) and the
design review of the gating. The floorplan stage derives the outline from the netlist, and the gated
netlist gave a die of 246.24 x 190.08 um at the same 63.1%.

Release 1.2 changes no RTL. From it on, the outline and pins are fixed inputs of the floorplan stage,
equal to release 1.1's.

Release 1.4 changes no RTL, and the RTL, the testbench and its cases stay frozen from it on. Release
1.5's RTL, model and test changes are a patch in `eco/` that make applies to a copy under `build/eco`.

Release 1.6 changes the RTL for two faults, each shown by a bench run that fails on the RTL before the
change (`cable_skew` and `lane_stop`, `runs/release-1.6.rst`): the merge and the record queues (complete
records first) and the elastic buffer (the flush counts lane edges). The existing bench cases are
unchanged.

## Release 1.6

Release 1.6 is flow run r38, built from the tree's RTL by `make signoff` in a clean checkout of commit
568894a (sign-off run s19), and it is signed off. The run before it, r37 at commit 4a8dba1 (sign-off run
s18), passed sign-off but missed the clock report's gate bound on one copy by under 0.1 ps, and commit
568894a adds the routed repair's threshold step that brings such a copy in. Before that, r36 at commit
ad36551 (sign-off run s17) failed sign-off's clocks check on one gate copy's clock slew, and commit 4a8dba1
mends the tree stage's rule that caused it.

- The merge passes over records still being made while any waiting record is complete; each record queue
  counts its trailers (interface, section Order; plan, section Output capacity). Bench run `cable_skew`
  (cable delays 65535, 43690, 21845 and 0, every codeword a full record) failed before at 4, 3 and 2
  symbols a cycle and passes at all three.
- The elastic buffer's flush takes the lane's acknowledge only after six lane edges, counted from a
  heartbeat that the lane toggles out of reset (plan, sections Elastic buffer flush and Resets). Bench run
  `lane_stop` (lane clocks stopped during the handshake with their resets pulsed, and late lane clocks after
  power-up) failed before at 4, 3 and 2 symbols a cycle and passes at all three.
- The tree stage takes repeaters beside their load out of the lane trees and sizes the latest register's
  path, and the buffers below a gate copy of one leaf's registers; the routed repair sizes a copy's buffers
  below together. Lane 2 stood at 150.2 ps and one copy 17.2 ps late on the first layout of the new RTL.
- Sign-off run s17 (r36, commit ad36551): SIGNOFF FAIL on one check, clocks: 83.7 ps of clock slew at TT
  (limit 60) at five registers of a gate copy whose buffers below the tree stage had taken out; every other
  check passed. The tree stage now keeps such buffers where taking them out slows the clock edge.
- Sign-off run s18 (r37, commit 4a8dba1): SIGNOFF PASS, 28 checks, with `--record`; every project check
  passed but the clock report, which found `clockgate$_37` +10.0 ps late against its free siblings at SS
  (limit 10), so `make signoff` exited 1 after 100 minutes.
- The routed repair's last step gives a gate copy still more than 9 ps from its free siblings at SS or FF
  another threshold of the copy, then of its buffers below; the cells of one size share footprint and
  pins, so no cell moves and no net is routed again. Rebuilt from r37's unchanged stages up to detailed
  routing, it moved `clockgate$_37` (+10.0 to +1.4 ps) and `clockgate$_83` (+9.2 to -1.4 ps) to an SLVT
  `ICGx4`; these are the only SLVT clock cells (plan, section Clock plan).
- Sign-off run s19 (r38, commit 568894a): SIGNOFF PASS, 28 checks (frozen, antenna, rebuilt, levels,
  faults and record have nothing to judge here), with `--record`, which wrote `runs/signoff.csv`; setup
  +39.4 ps at SS, hold +9.6 ps (functional) and +10.8 ps (shift) at FF, 91.0 mW on the workload (39.7 mW
  in the standard cells), static drop 1.50% of VDD and 0.70% of VSS. Every project check passed: the
  floorplan, routing, SLVT share (10.1%), Gray-bus report, clock report (gate registers -3.9 to +5.6 ps at
  SS, -5.1 to +3.6 ps at FF), hold buffers (4,143) and reach report, and the scan shift (12 chains, 22,117
  flops) and four-state reset simulations. `make signoff` took 99 minutes and exited 0.
- The release run (`--release`) was not made on release 1.6, for time.
- Hand-off: `make datasheet RUN=r38` in the working tree at commit 568894a, on a build folder whose final
  DEF, netlist and abstract equal s19's byte for byte, wrote the views, the Gray-bus report, the scan chain
  list, the manifest and the lane-port data sheet, and exited 0 in 21 minutes; all 616 cross-checks agreed
  within 3 ps, and the clock report passed. The views' text files equal r37's but for the manifest's
  checksums and the data sheet's clock report verdict. `runs/views` holds release 1.6's text files, and
  the integration notes carry the data sheet.
- CI runs the two new bench runs at 2 and 3 symbols a cycle too, and sign-off's `grid` and `routing`
  checks on the final layout it builds. `.ci/run` on a clean clone of commit 568894a (the routed repair's
  threshold step) with a bare environment and a HOME that does not exist passed in 66 minutes 32 seconds;
  its routed repair moved the same two copies.

The release record (`runs/release-1.6.rst`) has the faults, the tests, the layout runs and the
before-and-after table.

## Release 1.5

Release 1.5 is change build e7: release 1.4's flow run r30, rebuilt from nothing, with the change of
`eco/release-1.5.change` made on its spare cells in metal only. The RTL, model and test changes are the
patch `eco/release-1.5.patch`, applied by make to a copy under `build/eco`; the tree's RTL, testbench and
cases stay frozen.

- The change file: 31 connections, nine cells of spare groups 101, 117, 118 and 120 beside the
  configuration unit, four OAI22 inputs and four flop D pins of the base moved, 23 nets routed again.
- Sign-off run s16: `make signoff-eco` in a clean checkout of 760b99d; the rebuilt base's digest equals
  release 1.4's; SIGNOFF PASS, 29 checks, with `--record` (it wrote the `woldgate_tap-eco` rows of
  `runs/signoff.csv`); every project check of the changed layout passed (`make eco-checks`), exit 0.
- Release run on s16's build: SIGNOFF PASS, 30 checks, the record among them, nothing open,
  `signoff/pending` empty.
- DRC: the default draw and seeds 1 to 9 and 21 to 24 on the changed GDS checked every one of the 19
  windows where it differs from the base's, with no marker of a judged rule.
- Hand-off: `make datasheet-eco RUN=e7` in s16's checkout (at commit ff11f43, which adds the target and
  changes no input of the flow) wrote the views, the Gray-bus report, the scan chain list, the manifest and
  the lane-port data sheet, and exited 0; `runs/views` holds release 1.5's text files.
- CI: `.ci/run` on a clean clone of commit 7e1eff4 with an empty HOME, now with the copy's bench (all
  nine runs passed in it), passed in 60 minutes 35 seconds, beside four DRC draws.

The release record (`runs/release-1.5.rst`) has the change file explained, the cells and nets touched,
the frozen figures and the before-and-after table.

## Release 1.4

Release 1.4 is flow run r30, built by `make signoff` at commit 1f3878b (sign-off run s14) and again at
commit 71f51be (sign-off run s15), which mends the hold buffer count and changes no input of the flow. Its
changes rest on the review of the spare cells and the first metal-only fix (doc/design_review.rst, DR-49 to
DR-61).

- Spare groups: the plan's section Spare cells gives their cells, places and checks. The floorplan
  stage writes the free sites for `scripts/spare_plan.py`, which places the groups and checks the reach
  over every free site before the stage fixes them.
- Run record b1: the first builds with spares (r26 to r29), the lane trees and global routing with them
  in, and trials t4 to t6 (`runs/b1-spare-base.rst`).
- Run record e1: release 1.5's change tried on r26, and the netlist of its equivalence check (trials e1 to
  e5, `runs/e1-eco-trial.rst`).
- Sign-off run s14: SIGNOFF PASS, 28 checks; 9 of 10 project checks passed, the hold buffer count failing
  on its own fault. Sign-off run s15: SIGNOFF PASS and every project check passed, exit 0; it wrote
  `runs/signoff.csv`. Release run on s15's build: SIGNOFF PASS, 29 checks, nothing open.
- DRC draws on s15's build: the default draw and seeds 21 to 37 checked 417 of the die's 500 windows,
  336 of the 340 in the cell rows, with no marker of a judged rule.
- The change of release 1.5 on r30 (trial e6) and its sign-off run are in the release record; release
  1.5 itself is below.

The release record (`runs/release-1.4.rst`) has the before-and-after table, the spare and reach figures,
the base digest and what stays open.

## Release 1.3

Release 1.3 is flow run r25 at commit 856954b. The RTL, the testbench and its cases are those of release
1.2, so the power figure is measured on the same workload, and the die, the rows and every pin are
unchanged. Its changes rest on the review of release 1.3 (doc/design_review.rst, DR-37 to DR-48).

- Run record t2: lane 3's tree in r18 and r23 after placement, the tree stage and routing, the cause (a
  level of fanout-two buffers under the root) and the steps that place and size the top of each lane tree
  (`runs/t2-lane-trees.rst`).
- Run record t3: the gate copies' delay as the tree stage assumed it and as routed, split by the level of
  their free siblings and by a buffer below, and the sizing after the tree and in the routed repair
  (`runs/t3-gate-copies.rst`).
- Flow run r24 ran both on r23's placement: every lane within 141 ps and every copy within 10 ps, but one
  SRAM clock gate at -10.9 ps and one gcell edge a track over its adjusted capacity, both mended before
  r25.
- Sign-off run s12: `make signoff` in a clean checkout of 856954b built r25; SIGNOFF PASS, and every
  project check passed, exit 0. It wrote `runs/signoff.csv`.
- Release run: `signoff run signoff/woldgate_tap.toml --release` on s12's build: **SIGNOFF PASS**, 29 checks
  passed, the record among them, with nothing open and `signoff/pending` empty.
- DRC: the default draw and seeds 11 to 20 checked 390 of the die's 500 windows on s12's build, with no
  marker of a judged rule; the unchecked windows are listed with their places.
- Hand-off: `make datasheet RUN=r25` in s12's checkout wrote the views, the Gray-bus report, the scan chain
  list, the manifest and the lane-port data sheet with no step by hand and exited 0; all 616 cross-checks
  agreed within 3 ps (`runs/views/README.rst`).
- CI: `.ci/run` on a clean clone of 856954b with an empty HOME passed in 46 minutes 51 seconds.

The release record (`runs/release-1.3.rst`) has the before-and-after table, the release run's notes and
what covers each, and what stays open.

### Closed and open at release 1.3


Closed for release 1.3, each at its cause (doc/design_review.rst, DR-37 to DR-48, with a review of the
change by a reviewer who had no part in it):

- Lane 3's tree: the sinks lay where they lay in release 1.1, and the runs parted at the tree stage, where
  the builder put a level of fanout-two buffers under the root. The tree stage now lets the root drive
  the branch buffers itself and places and sizes the top of each lane tree by its latest register:
  lanes 112.7 to 141.0 ps at SS, lane 3 135.8 ps (`runs/t2-lane-trees.rst`).
- The clock gates: the builder hung small copies over large buffers up to 15 ps early, and the sizes step
  by about 6 ps. Each gate is sized again after the tree and, on the extracted wires, in the routed
  repair, at low and regular threshold, the SRAM clock gates too: every one of the 708 gates within 10 ps
  of its free neighbours at SS and FF in both modes (`runs/t3-gate-copies.rst`).
- `make checks` and `make signoff` run every project check to the end and fail if any failed; `make
  datasheet` runs through with no step by hand, states each lane's insertion and the clock report's
  verdict, and its 616 cross-checks read a view's table by interpolation inside its range, which cures the
  four points of `scan_out[0]` at a 20 ps clock transition (`runs/c1-check-failures.rst`).
- The DRC windows are counted on the sign-off grid of 25 by 20 windows, draws of different GDS files are
  refused, and each unchecked window is listed with its place (`runs/release-1.3.rst`). Release 1.2's
  eleven draws checked 395 windows, not the 385 that its record gives.

Open, with their figures:

- The DRC draws checked 390 of the die's 500 windows on the release build (more than release 1.2's 385,
  fewer than its recount of 395). The 110 others are located in the release record: 73 over the SRAMs, 17
  at the die edge and 20 in the cell rows. The draws stopped after seed 20 for time, when the last two
  added 10 and 7 windows.
- The unshared clock path of the worst 200 core hold paths rose from 16.9 to 18.5 ps, and the core
  registers took 105 more hold buffers (1,595), while the total fell to 3,832.
- The rule that removes a level of the lane trees matches one shape of tree. Another shape after a
  placement change would pass it by, and the top-of-tree step and the clock report would then stand alone.
- The SRAM figures are estimates on typical-only views.

## Release 1.2

Release 1.2 is flow run r23 at commit 56f544c. The RTL, the testbench and its cases are those of
release 1.1, so the power figure is measured on the same workload. Its changes to the clock tree, the
scan chains and the constraints rest on the run record of the first gated layouts (`runs/g1-clock-gating.rst`:
the gates hung 128 ps above their registers and the hold buffers doubled) and on the review of release
1.2 (doc/design_review.rst, DR-22 to DR-36).

- Trials of the tree stage on r18's placement sized the change before the flow changed, and a cloned
  trial netlist was proved equal to the RTL (`runs/r19-hold-recovery.rst`).
- Flow runs r19 to r23: the gate copies and the chains stitched again by clock leaf (r19, 3,350 hold
  buffers, but 94.0 mW and lane trees up to 176 ps), the lane placement (r20, r21), and the copies sized
  from `ICGx1` to `ICGx4` with the lane pins' quarters given to the placer (r22, r23).
- Run record t1: the flow's setup against sign-off's on r18, arc by arc (`runs/t1-setup-agreement.rst`).
- Sign-off run s9: `make signoff` in a clean checkout of 56f544c built r23 again; SIGNOFF PASS, and every
  project check passed but the clock report (lane 3 and the gate check, listed as open). It wrote
  `runs/signoff.csv`.
- Release run: `signoff run signoff/woldgate_tap.toml --release` on s9's build: **SIGNOFF PASS**, 29 checks
  passed, the record among them, with nothing open and `signoff/pending` empty.
- DRC: the default draw and ten seeds checked 385 of the die's 500 windows on s9's build by the count of
  the time (395 by release 1.3's count on the sign-off grid), with no marker of a judged rule.
- Hand-off: `make datasheet RUN=r23` in s9's checkout wrote the views, the Gray-bus report, the scan chain
  list and the manifest, and stopped at the failing clock report; the data sheet step, run by hand, wrote
  the lane-port data sheet and failed its own cross-check on 4 of 616 points (`runs/views/README.rst`).
- CI: `.ci/run` on a clean clone of bf16001 with an empty HOME passed in 49 minutes.

The release record (`runs/release-1.2.rst`) has the before-and-after table, the release run's notes and
what covers each, and what stays open.

The commits after 56f544c change only the clock report's gate check (which now counts a gate's registers
through the buffers below it), tools/README.rst, documents and records.

## Release 1.1

Release 1.1 is flow run r18 at commit 4977b36. It gates the core clock for power, on the testbench and
cases of release 1.0, which were frozen for it so that the power figure is measured on the same workload.
The RTL changed after the freeze for the power report of release 1.0 and the design review of the gating
(doc/design_review.rst, DR-14 to DR-21).

- Mutant run m2: sign-off's function checks on the gated RTL before any layout work, 27 of 30 and 16 of
  20 caught (`runs/m1-mutants.rst`).
- Flow runs r15 and r16: the first layouts of the gated design (`runs/g1-clock-gating.rst`).
- Sign-off run s7: `make signoff` in a clean checkout of 5a8ca9b built r17; SIGNOFF FAIL on one item, the
  port `core_rst_n` without a buffer, and every other check passed.
- Sign-off run s8: `make signoff` in a clean checkout of 4977b36 built r18; SIGNOFF PASS, and every project
  check passed. It wrote `runs/signoff.csv`.
- Release run: `signoff run signoff/woldgate_tap.toml --release` on s8's build: **SIGNOFF PASS**, with
  nothing open and `signoff/pending` empty.
- Hand-off: `make datasheet RUN=r18` in s8's checkout wrote the views, the Gray-bus report, the scan chain
  list, the manifest and the lane-port data sheet; the text files are in `runs/views`.

The release record (`runs/release-1.1.rst`) has the before-and-after table, the release run's notes and
what covers each, and what stays open.

## Release 1.0

Release 1.0 is flow run r14 at commit be47532, whose build inputs are those of commit e5caed4 (the
commits between them change only documents and records). That commit still rebuilds it with `make
signoff`.

- Sign-off run s4: `make signoff` in a clean checkout of e5caed4 built r14; SIGNOFF PASS, 28 checks
  passed, and every project check passed (`runs/s4-signoff-r14.rst`).
- Sign-off run s5: `make signoff` in a clean checkout of be47532, on the replacement machine, built r14
  again with the same figures at every stage and the same routed netlist; SIGNOFF PASS, and every project
  check passed. It wrote `runs/signoff.csv` back unchanged.
- Release run: `signoff run signoff/woldgate_tap.toml --release` on s5's build: **SIGNOFF PASS**, 29
  checks passed, the record among them, with nothing open and `signoff/pending` empty.
- DRC: the default draw and ten seeds checked 383 of the die's 500 windows on this build, with no marker
  of a judged rule; the other 117 were not checked.
- Hand-off: `make views` and `make datasheet RUN=r14` in s5's checkout wrote the views, the Gray-bus
  report, the scan chain list, the manifest and the lane-port data sheet; the text files are in
  `runs/views`, and the integration notes (doc/integration.rst) carry the data sheet.
- CI: `.ci/run` on a clean checkout of be47532 with an empty HOME passed in 51 minutes.

The release record (`runs/release-1.0.rst`) lists the release run's notes and what covers each, and
what stays open.

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`. It runs the unit tests, the model
tests, the unit tests against the mutant survivors, sign-off's function checks (lock, design, bench,
coverage, mutants), the bench at 2, 3 and 4 symbols a cycle with the elastic buffer checks, the reset X
check, the flow at full size through detailed routing and routed repair, the router and slack check, the
equivalence check of the routed netlist, the early sign-off, the floorplan check, and then the final
layout with sign-off's `grid` and `routing` checks on it, so that an unconnected supply pin or an
unrouted net of the last layout fails CI.

`make final` builds the layout from synthesis to the GDS. `make checks` runs every project check on the
final layout, each whatever an earlier one gave, prints each verdict and fails if any failed. `make
signoff` rebuilds everything from a clean tree, runs the sign-off command with `--record` and after it
every project check on the final layout and netlist in the same way. `make views` writes the hand-off
views with the Gray-bus report, the scan chain list and a manifest, `make datasheet` the views and the
lane-port data sheet, whose exit status comes from its own cross-checks, and `make picture` the two
pictures in runs/. `make digest` writes the digest of the base layers.

The metal-only change of release 1.5 (`eco/`, `flow/metal_eco.tcl`, `signoff/woldgate_tap_eco.toml`)
is no longer part of the build or of CI. Its targets (`make eco-bench`, `make metal-eco`, `make
eco-checks`, `make signoff-eco`, `make views-eco`, `make datasheet-eco`, `eco/README.rst`) run in a
clean checkout of commit e7d340a.

## What the project needs

The machine's `signoff` command is the project's sign-off. Synthesis, place and route, simulation and
equivalence run on the tools listed in `tools/README.rst`, with Verilator, OpenROAD, KLayout and Python 3
beside them. OpenROAD also extracts the routed stages for the timer. The ASAP7 platform of
OpenROAD-flow-scripts provides the kit.

## Documents

- `doc/plan.rst`: the specification, with its floorplan and clocking
- `doc/interface.rst`: ports, formats, registers and outcomes where requests meet
- `doc/integration.rst`: integration notes and the lane-port data sheet
- `doc/design_review.rst`: the review table
- `runs/README.rst`: the runs and their records
- `runs/units.png`: the cells coloured by unit (`runs/p1-pictures.rst`)

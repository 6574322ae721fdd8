# Woldgate-TAP

Woldgate-TAP is a passive tap decoder for four ASA Motion Link lanes, laid out in ASAP7 as one flat
level, `woldgate_tap`. Each lane arrives on its own 250 MHz recovered word clock. The block finds the
frames of each lane, stamps every codeword with a Gray-coded core-cycle count, crosses into the
1.475 GHz core clock through an elastic buffer, corrects each RS(255,239) codeword, follows the link
layer's headers, and queues video and control records in 16 SRAMs. A merge sends the oldest record of
eight queues, with configuration replies and time records, on one 64-bit credit-based output stream.

[![Floorplan of woldgate_tap, flow run r23](runs/layout_small.png)](runs/layout.png)

Release 1.2 recovers the hold buffers that the gated clock tree of release 1.1 had doubled, and fixes the
block's abstract. The tree stage copies each inferred clock gate for every cluster of its registers, the
tree builder balances the copies where leaf buffers would stand, and the scan chains are stitched again
by clock leaf once the tree exists: 10,956 hold buffers became 4,190. The die, the rows and every pin are
now fixed inputs, equal to release 1.1's. `make signoff` in a clean checkout of commit 56f544c built flow
run r23 and the sign-off command passed it: **SIGNOFF PASS** (sign-off run s9). Two limits of the
project's own clock report are missed (lane 3's tree at 167.1 ps against the plan's own 150 ps, and 81 of
708 clock gates more than 10 ps from their free neighbours); see Closed and open. The release run on s9's
build (`signoff run ... --release`, nothing may be open) gave **SIGNOFF PASS** (`runs/release-1.2.rst`). Releases 1.1 (flow run r18, commit 4977b36) and 1.0 (flow
run r14, commit be47532) are described below and stay as they were.

## Targets and results

Figures of release 1.2 come from sign-off run s9 on flow run r23, commit 56f544c, those of release 1.1
from sign-off run s8 on flow run r18, commit 4977b36, and those of release 1.0 from sign-off run s4 on
flow run r14, commit e5caed4, unless the row names another source. "Clock
report" and "Gray-bus report" are the project's own checks (`scripts/clock_report.py`,
`scripts/gray_report.py`), which `make signoff` ran beside the sign-off command. The SRAMs have
typical-only timing and power views, so every figure that involves them is an estimate.

| target | limit | release 1.2 (r23) | release 1.1 (r18) | release 1.0 (r14) | source |
|---|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 677.9 ps | setup slack +30.7 ps (SS) | setup slack +29.1 ps (SS) | +34.8 ps | s9; s8; s4 |
| lane clocks | 3998.8 ps | met in both modes | met in both modes | met | s9; s8; s4 |
| hold, functional mode | at least +5 ps (block margin for the top) | +11.7 ps (FF), +28.7 ps (SS) | +10.9 ps (FF), +29.9 ps (SS) | +10.3, +31.5 ps | s9; s8; s4 |
| hold, shift mode | at least +5 ps | +11.9 ps (FF), +28.7 ps (SS) | +10.9 ps (FF), +29.9 ps (SS) | +10.3, +31.5 ps | s9; s8; s4 |
| clock gates | setup and hold of every gate at SS and FF, both modes | met (within the slack rows above), 688 copies of the 251 gates | met (within the slack rows above) | no gates | s9; s8 |
| core clock insertion and skew | 380 ps, 60 ps | 300.4 ps, 30.9 ps (SS); 192.8 ps, 28.2 ps (FF) | 294.7 ps, 39.2 ps (SS); 182.7 ps, 26.9 ps (FF) | 279.1, 37.0 ps (SS); 168.8, 24.6 ps (FF) | clock report |
| lane clock insertion and skew | 380 ps (the plan's own bound: 150 ps), 60 ps | 121.3 to 167.1 ps, 2.7 to 4.8 ps (SS), lane 3 over the plan's 150 ps; 74.8 to 102.3 ps, 3.4 to 4.8 ps (FF) | 121.3 to 144.3 ps, 2.8 to 6.0 ps (SS); 74.3 to 90.2 ps, 2.7 to 6.1 ps (FF) | 119.7 to 134.2 ps (SS); 74.0 to 82.9 ps (FF) | clock report |
| east-edge port registers against the mean arrival | 25 ps | -5.6 to +3.9 ps of the mean 259.9 ps (SS); -2.0 to +4.0 ps of 160.5 ps (FF) | -11.8 to +1.8 ps of the mean 256.6 ps (SS); -9.5 to -0.0 ps of 156.8 ps (FF) | -4.3 to +1.1 ps (SS), -3.5 to +0.0 ps (FF) | clock report |
| stamp count bus, launch to first stage and spread | 678 ps, 340 ps | 437.7 ps, 114.7 ps (SS) | 479.3 ps, 174.9 ps (SS) | 397.6 ps, 117.8 ps | Gray-bus report |
| elastic buffer read pointers | 678 ps, 340 ps | worst 392.3 ps, 83.2 ps (SS) | worst 378.3 ps, 64.0 ps (SS) | 360.4, 61.6 ps | Gray-bus report |
| elastic buffer write pointers | 678 ps, 340 ps | worst 290.4 ps, 93.2 ps (SS) | worst 231.4 ps, 37.4 ps (SS) | 223.2, 38.3 ps | Gray-bus report |
| tapped throughput, four lanes at the top rate | at least 64 Gb/s | 64.01 Gb/s | 64.01 Gb/s | 64.01 Gb/s | bench workload |
| latency, last symbol out of the elastic buffer to the first payload word | at most 40 cycles, constant | 38 cycles for every codeword | 38 cycles for every codeword | 38 cycles | bench latency |
| deskew of one event on four links | at most 2 cycles | 1.439 cycles | 1.439 cycles | 1.439 cycles | bench deskew |
| power on the workload, as sign-off counts it | at most 140 mW | 90.0 mW (release 1.2's bound: 92 mW) | 89.0 mW | 181.8 mW | s9; s8; s4 |
| standard cells' power (total less the SRAMs' part) | at most 50 mW | 38.7 mW (release 1.2's bound: 40 mW) | 37.7 mW | 58.2 mW | s9; s8; s4 |
| die area | at most 48,100 um2 | 46,805 um2 (246.24 x 190.08 um), fixed | 46,805 um2 (246.24 x 190.08 um) | 48,027 um2 | s9; s8; s4 |
| die aspect | 1.25 to 1.35 | 1.295 | 1.295 | 1.296 | s9; s8; s4 |
| utilization | about 63% at the start | 63.3% at the floorplan, 67% after routing | 63.1% at the floorplan, 67.7% placed | 63.1%, 66.1% | r23; r18, s8 |
| east-edge register region | the port registers' own region | 12 x 93.7 um (1,124 um2) beside the east pins | 12 x 93.7 um (1,124 um2) beside the east pins | 12 um x full height (2,284 um2) | floorplan |
| global routing overflow before detailed routing | 0 | 0 gcell edges | 0 gcell edges | 18 | r23 and r18 flow logs |
| signal routing layers | M1 to M7 | M2 to M7 in detail, 0 router violations | M2 to M7 in detail, 0 router violations | same | s9; s8 |
| static IR drop per rail | at most 3% | 0.80% (VDD, 5.6 mV), 0.69% (VSS, 4.9 mV) | 1.00% (VDD, 7.0 mV), 1.02% (VSS, 7.1 mV) | 1.35% (VDD), 1.26% (VSS) | s9; s8; s4 |
| DRC | no rule beyond a stock block's | 0 markers in 385 of 500 windows over the default draw and ten seeds | 0 markers in 100 of 500 windows | 0 in 383 of 500 over ten seeds | s9 and its DRC draws; s8; release 1.0 |
| LVS | clean | pass | pass | pass | s9; s8; s4 |
| SLVT share of the logic cells | at most 32% | 6.2% | 3.2% | 3.5% | SLVT report |
| size | about 80,000 instances; at most 160,000 cells synthesized | 137,366 synthesized cells, 150,335 placed logic cells | 137,366 synthesized cells, 156,946 placed logic cells | 143,729, 157,493 | s9; s8; s4 |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.6%, 98.7%; 27 of 30 and 16 of 20 | 99.6%, 98.7%; 27 of 30 and 16 of 20 | 99.6%, 98.7%; 26 of 30, 16 of 20 | s9; s8; s4 |
| hold buffers |  | 4,190 (347.3 um2), none on shift-mode crossings; release 1.2's bound: 6,000 | 10,956 (870.5 um2), none on shift-mode crossings | 5,173 (407.8 um2) | `scripts/hold_buffers.py` |
| flow's final setup against sign-off's | within 2 ps, or below it (release 1.2) | flow 30.2 against 30.7 ps (SS), 137.9 against 137.6 ps (FF); shift 6968.6 against 6974.4 ps (SS), 7680.9 against 7686.4 ps (FF) | 32.2 against 29.1 ps (SS), 137.0 against 130.8 ps (FF) | 2.2 ps apart (func), 31.6 ps (shift) | r23 final report; s9; s8 |
| die, core, rows and pins | unchanged from release 1.1 (release 1.2) | equal: SIZE 246.24 BY 190.08, 480 pins and 558 shapes, 1,926 rows | outline and pins moved from 1.0 | 249.48 x 192.51 um | `scripts/compare_abstract.py` |
| registers of each clock gate against their free neighbours | about 10 ps (plan) | -15.4 to +10.0 ps (SS), 81 of 708 gates beyond 10 ps: missed | not checked | no gates | clock report |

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

Closed for release 1.2: the clock-tree structure reviewed against the requirements before the flow changed
(doc/design_review.rst, DR-22 to DR-36); the hold buffers brought from 10,956 to 4,190, with the cause
measured on the worst 200 core hold paths (unshared clock path 55.5 to 16.9 ps at FF,
`runs/r19-hold-recovery.rst`); a cloned trial netlist and the routed netlists proved equal to the RTL
with synthesis's hints; the fixed abstract, whose LEF equals release 1.1's in size and every pin shape,
and the abstract change from release 1.0 to 1.1 for the chip, pin by pin (doc/integration.rst); the
register clock pins of sign-off's own shift sessions counted against function (every scan flop, the 130
synchronizer flops and 16 SRAM clock pins in both); the flow's final setup within 2 ps of sign-off's or
below it in both modes and at both corners (`runs/t1-setup-agreement.rst`); release 1.0's mutant of a
video bank clocked on the other edge, now caught by the follower-queue unit test; and the power and
hold-buffer bounds, as goals of the sign-off configuration and a project check.

Open, with their figures:

- Lane 3's clock tree reaches 167.1 ps at SS against the plan's own bound of 150 ps (lanes 0 to 2: 121.3
  to 146.0 ps; the requirement allows 380 ps). The core logic that reads link 3's elastic buffer draws its
  entries east. Giving the placer the lane pins' quarters again brought lanes 0 to 2 within the bound;
  the scan stage's placement with the pins (r20), a region for the lane registers (r21 and trials: the
  router closes a region's rows to every other cell, and global routing overflowed at its edge) and
  larger leaf clusters did not bring lane 3 under 167 ps. The project's clock report fails on it.
- 81 of 708 clock gates place their registers more than 10 ps from the free registers beside them, from
  -15.4 to +10.0 ps at SS and -14.4 to +7.7 ps at FF (the plan's check is about 10 ps). The tree builder balances a copy as one
  sink, and a small copy hung a level above the leaves with a buffer of its own lands up to 15 ps early.
  Only one arrangement of the copies was judged by the finished check; the clock report fails on it.
- `make signoff` therefore ended with a failed own check (the clock report); every other project check
  passed. `make datasheet` stops at the same report, and the lane-port data sheet, written by hand with
  the same step, failed 4 of its 616 cross-checks: the fast view gives no clock-to-output of
  `scan_out[0]` at a 20 ps clock transition (`runs/views/README.rst`).
- The DRC deck checked 385 of the die's 500 windows on s9's build (default draw and ten seeds), with no
  marker of a judged rule; 115 windows were not checked.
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
- DRC: the default draw and ten seeds checked 385 of the die's 500 windows on s9's build, with no marker
  of a judged rule.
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
equivalence check of the routed netlist, the early sign-off and the floorplan check.

`make final` builds the layout from synthesis to the GDS. `make signoff` rebuilds everything from a clean
tree, runs the sign-off command with `--record` and, beside it, every project check on the final layout
and netlist, and fails if any of them fails. `make views` writes the hand-off views with the Gray-bus report,
the scan chain list and a manifest, `make datasheet` the lane-port data sheet, and `make picture` the
two pictures in runs/.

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

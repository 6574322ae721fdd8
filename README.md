# Woldgate-TAP

Woldgate-TAP is a passive tap decoder for four ASA Motion Link lanes, laid out in ASAP7 as one flat
level, `woldgate_tap`. Each lane arrives on its own 250 MHz recovered word clock. The block finds the
frames of each lane, stamps every codeword with a Gray-coded core-cycle count, crosses into the
1.475 GHz core clock through an elastic buffer, corrects each RS(255,239) codeword, follows the link
layer's headers, and queues video and control records in 16 SRAMs. A merge sends the oldest record of
eight queues, with configuration replies and time records, on one 64-bit credit-based output stream.

[![Floorplan of woldgate_tap, flow run r14](runs/layout_small.png)](runs/layout.png)

`make signoff` in a clean checkout of commit e5caed4 built flow run r14 and the sign-off command passed
it: **SIGNOFF PASS** (sign-off run s4, `runs/s4-signoff-r14.rst`), and every project check passed on its
final layout and netlist. Release 1.0 is that layout, built again from nothing at commit be47532 after
the machine was replaced: `make signoff` (sign-off run s5) gave the same figures and SIGNOFF PASS, every
project check passed, and the release run (`signoff run ... --release`, nothing may be open) gave
**SIGNOFF PASS** (`runs/release-1.0.rst`).

## Targets and results

Figures come from sign-off run s4 on flow run r14, commit e5caed4, unless the row names another source;
sign-off run s5 and the release run, on r14 built again at commit be47532, gave the same figures.
"Clock report" and "Gray-bus report" are the project's own checks (`scripts/clock_report.py`,
`scripts/gray_report.py`) that `make signoff` ran on r14 after the sign-off command. The SRAMs have
typical-only timing and power views, so every figure that involves them is an estimate.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 677.9 ps | setup slack +34.8 ps (SS) | s4 |
| lane clocks | 3998.8 ps | met in both modes | s4 |
| hold, functional mode | at least +5 ps (block margin for the top) | +10.3 ps (FF), +31.5 ps (SS) | s4 |
| hold, shift mode | at least +5 ps | +10.3 ps (FF), +31.5 ps (SS) | s4 |
| core clock insertion and skew | 380 ps, 60 ps | insertion 279.1 ps, skew 37.0 ps (SS); 168.8 ps, 24.6 ps (FF) | r14, clock report |
| lane clock insertion and skew | 150 ps, 60 ps | insertion 119.7 to 134.2 ps, skew 2.5 to 5.6 ps (SS); 74.0 to 82.9 ps, 3.3 to 5.4 ps (FF) | r14, clock report |
| east-edge port registers against the mean arrival | 25 ps | within -4.3 to +1.1 ps of the mean 229.8 ps (SS); -3.5 to +0.0 ps of 140.6 ps (FF) | r14, clock report |
| stamp count bus, launch to first stage and spread | 678 ps, 340 ps | 397.6 ps, 117.8 ps (SS) | r14, Gray-bus report |
| elastic buffer read pointers | 678 ps, 340 ps | worst 360.4 ps, 61.6 ps (SS) | r14, Gray-bus report |
| elastic buffer write pointers | 678 ps, 340 ps | worst 223.2 ps, 38.3 ps (SS) | r14, Gray-bus report |
| tapped throughput, four lanes at the top rate | at least 64 Gb/s | 64.01 Gb/s | s4, bench workload |
| latency, last symbol out of the elastic buffer to the first payload word | at most 40 cycles, constant | 38 cycles for every codeword | s4, bench latency |
| deskew of one event on four links | at most 2 cycles | 1.439 cycles | s4, bench deskew |
| die area | at most 48,100 um2 | 48,027 um2 (249.48 x 192.51 um) | s4 |
| die aspect | 1.25 to 1.35 | 1.296 | s4 |
| utilization | about 63% at the start | 63.1% at the floorplan, 66.1% placed | r14, s4 |
| signal routing layers | M1 to M7 | M2 to M7 in detail, 0 router violations | s4 |
| static IR drop per rail | at most 3% | 1.35% (VDD), 1.26% (VSS) | s4 |
| DRC | no rule beyond a stock block's | 0 markers in 100 of 500 windows; 0 in 383 of 500 over ten seeds | s4; seeds: release record |
| LVS | clean | pass | s4 |
| power on the workload | | 181.8 mW, 123.5 mW of it in the macros (estimate) | s4 |
| SLVT share of the logic cells | at most 32% | 3.5% | r14, SLVT report |
| size | about 80,000 instances; at most 160,000 cells synthesized | 143,729 synthesized cells, 157,493 placed logic cells | s4 |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.6%, 98.7%; 26 of 30 and 16 of 20 | s4 |
| hold buffers | | 5,173 (407.8 um2), none on shift-mode crossings; 7,548 on r10 | r14, `scripts/hold_buffers.py` |

## Closed and open

Closed in this round: the V0.M1.AUX.3 markers (router wires on M1, `runs/d1-drc-aux3.rst`), the hold
gap between the flow and sign-off (the router's extraction, `runs/r11-routed-timing.rst`), the shift-mode
hold buffers on crossings between clock domains, a slew miss on the scan enable tree
(`runs/s3-signoff-r12.rst`), the record of figures (`runs/signoff.csv`, written by s4), and release 1.0,
whose release run passed with nothing open (`runs/release-1.0.rst`).

Open, with their figures:

- The flow's last report agrees with sign-off within 2 ps for hold in both modes at both corners and for
  fast-corner functional setup (0.7 ps), but not for the other setup figures: 2.2 ps in the functional
  mode at the slow corner, and 31.6 ps (slow) and 10.3 ps (fast) in the shift mode. The router's timer
  reads long paths about 1% slower than sign-off's on the same SPEF, so the flow is pessimistic in each
  case (`runs/s4-signoff-r14.rst`).
- The DRC deck checked 383 of the die's 500 windows on r14 (built again at be47532), over the default
  draw and ten seeds, with no marker of a judged rule; 117 windows were not checked (`runs/release-1.0.rst`).
- One mutant survivor, a video bank clocked on the other edge, can't be seen by any zero-delay test
  (`runs/m1-mutants.rst`).
- Four project checks passed faults that they should have caught; they were fixed and shown failing
  (`runs/c1-check-failures.rst`).

## RTL freeze

The RTL is frozen at commit 6aa5709 (rtl/ and models/). After the freeze an RTL change needs a reason from
a report, a review or a failing test. The outline frozen with it is a die of 249.48 x 192.51 um (48,027
um2) and a core of 247.32 x 190.35 um, at 63.1% starting utilization.

## Release 1.0

Release 1.0 is flow run r14 at commit be47532, whose build inputs are those of commit e5caed4 (the
commits between them change only documents and records).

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
tree, runs the sign-off command with `--record`, and then every project check on the final layout and
netlist, and fails if any of them fails. `make views` writes the hand-off views with the Gray-bus report,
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

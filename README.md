# Woldgate-TAP

Woldgate-TAP is a passive tap decoder for four ASA Motion Link lanes, laid out in ASAP7 as one flat
level, `woldgate_tap`. Each lane arrives on its own 250 MHz recovered word clock. The block finds the
frames of each lane, stamps every codeword with a Gray-coded core-cycle count, crosses into the
1.475 GHz core clock through an elastic buffer, corrects each RS(255,239) codeword, follows the link
layer's headers, and queues video and control records in 16 SRAMs. A merge sends the oldest record of
eight queues, with configuration replies and time records, on one 64-bit credit-based output stream.

![Layout of woldgate_tap, run full2](runs/layout.png)

The design is **not signed off yet**. The sign-off run full2 passed 26 checks and failed three: the
static IR drop, two DRC markers and the missing record of figures. A denser grid (flow run r10) has since
brought the drop to 1.35%, judged by sign-off's power, drop, grid, routing and DRC checks alone (run
ir-final); one DRC marker and the record remain in `signoff/pending` with their figures and reasons. No
whole sign-off run has judged r10 yet.

## Targets and results

Figures come from the sign-off command's run `full2` on flow run r9 (commit 5d4b9a7, judged with the sign-off
configuration of commit c876088), unless the row names another run. The SRAMs have typical-only timing and power views, so every figure that involves
them is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 677.9 ps | setup slack +22.7 ps (SS), hold +1.8 ps (FF) | full2 |
| lane clocks | 3998.8 ps | met in both modes | full2 |
| tapped throughput, four lanes at the top rate | at least 64 Gb/s | 64.01 Gb/s | full2, bench workload |
| latency, last symbol out of the elastic buffer to the first payload word | at most 40 cycles, constant | 38 cycles for every codeword | full2, bench latency |
| deskew of one event on four links | at most 2 cycles | 1.439 cycles | full2, bench deskew |
| core clock insertion and skew | 380 ps, 60 ps | 268.8 ps, 36.8 ps (SS) | r9, clock report |
| lane clock insertion | 150 ps (plan) | 118 to 135 ps (SS) | r9, clock report |
| east-edge port registers against the mean arrival | 25 ps | within 4.0 ps | r9, clock report |
| Gray buses, launch to first stage and spread | 678 ps, 340 ps | pass, worst launch 441 ps (SS) | r9, Gray-bus report |
| outline | about 1.3:1 at 63% starting utilization | die 249.48 x 192.51 um (1.30:1), 62.8% at the start, 66.7% routed | full2 |
| signal routing layers | M1 to M7 | M1 to M7, 0 router violations | full2 |
| static IR drop per rail | at most 3% | 1.35% (VDD), 1.25% (VSS); 5.7% on the earlier grid of full2 | ir-final on flow run r10 |
| DRC | no rule beyond a stock block's | 1 marker of V0.M1.AUX.3 in 100 of 500 windows: open (2 in full2) | ir-final on flow run r10 |
| power on the workload | | 181.9 mW, 123.5 mW of it in the macros (estimate) | full2 |
| SLVT share of instances | at most 32% | 3.8% | r9, SLVT report |
| size | about 80,000 instances | 143,729 synthesized cells, 159,870 placed | full2 |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.6%, 98.7%; 26 of 30 and 16 of 20 | full2 |

## RTL freeze

The RTL is frozen at commit 6aa5709 (rtl/ and models/). After the freeze an RTL change needs a reason from
a report, a review or a failing test. At the freeze the layout of run full2 has a die of 249.48 x 192.51 um
(48,027 um2), a core of 247.32 x 190.35 um (47,077 um2) and a utilization of 66.7% after routing, from
62.8% at the floorplan. These figures are offered for the outline goal of the limits.

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`. It runs the unit tests, the model
tests, sign-off's function checks (lock, design, bench, coverage, mutants), the bench at 2 and 3
symbols a cycle, the reset X check, the flow at full size through detailed routing, the router and
slack check, the equivalence check of the routed netlist, the early sign-off and the floorplan check.

`make final` builds the layout from synthesis to the GDS, `make views` writes the hand-off views, and
`make signoff` rebuilds everything from a clean tree and runs the sign-off command and the project's
own checks.

## What the project needs

The machine's `signoff` command is the project's sign-off. Synthesis, place and route, simulation and
equivalence run on the tools listed in `tools/README.rst`, with Verilator, OpenROAD, KLayout and Python 3
beside them. The ASAP7 platform of OpenROAD-flow-scripts provides the kit.

## Documents

- `doc/plan.rst`: the specification, with its floorplan and clocking
- `doc/interface.rst`: ports, formats, registers and outcomes where requests meet
- `doc/integration.rst`: integration notes and the lane-port data sheet
- `doc/design_review.rst`: the review table
- `runs/README.rst`: the runs and their records

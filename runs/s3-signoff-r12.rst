s3: make signoff on commit 48939b7 (flow run r12)
==================================================

Run s3 is ``make signoff FLOW_THREADS=4`` in a clean checkout of commit 48939b7. It built flow run r12
from nothing (synthesis to the GDS, 31 minutes), ran ``signoff run signoff/woldgate_tap.toml -j 4
--record`` on it (67 minutes), and then the project's own checks. Every stage report of r12 equals that
of r11 (``r11-routed-timing.rst``). The run failed, and the three causes were fixed before the next run.

=========================== ============== ==============
figure                      s2 (full2, r9) s3 (r12)
=========================== ============== ==============
setup, func SS              +22.7 ps       +35.3 ps
hold, func FF               +1.8 ps        +10.1 ps
hold, shift                 +1.8 ps        -100.8 ps
slew misses                 0              11 pins
DRC markers (100 windows)   2              2
IR drop, VDD / VSS          5.65 / 5.72%   1.35 / 1.26%
power                       181.9 mW       181.7 mW
=========================== ============== ==============

.. code-block:: text

   FAIL  slack        42 of 45 items passed, 1534 s
           fail hold/shift/SS: -0.10084 ns (at least 0), link[2].u_lane_link.u_elastic_buffer.write_gray[0]$_DFFE_PP_/QN
           to link[2].u_lane_link.u_elastic_buffer.u_write_gray_sync.first_stage[0]$_DFF_P_/D; 164 of 44987 endpoints miss
   FAIL  sdc          25 of 26 items passed, 2738 s
           fail read/shift: constraints/woldgate_tap_shift.sdc:58: instance 'link\\[*\\].u_lane_link.u_elastic_buffer.write_gray*' not found
   FAIL  exceptions   2 of 3 items passed, 2736 s
           fail paths: 2 of 10 exceptions match no path in any mode
   FAIL  electrical   11 of 13 items passed, 1525 s
           fail slew/func/SS: 11 pins over; worst rebuffer4714/A 0.34 ns (at most 0.32)
   OPEN  drc          3 of 4 items passed, 3692 s
           fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 ...' at (109.95, 73.58), (114.38, 70.33)

Causes and fixes
----------------

Shift hold, sdc and exceptions have one cause. The shift constraints named the crossing registers with
escaped brackets (``link\[*\]``). The router matched them, so the flow dropped those hold checks and
added no buffers, but sign-off's timer found no instance, so it timed the paths and failed them. The
names now use plain wildcards (``link*.u_lane_link...``), which an OpenROAD session on s3's database
matched to all 148 source registers, 184 target pins and 2,848 buffer entries.

The slew misses are on one net of the scan enable tree, an ``INVx1`` driving ten loads and 12.9 fF of
wire, 338 ps at the slow corner against 320 ps. The router's timer gave that pin 32 ps and its repair
saw nothing, since the net carries no timed path. The routed repair now asks the open timer for every
driver over 90% of the slew limit on the extracted wires and upsizes it (``flow/slew_check.tcl``,
``upsize_slew_drivers`` in ``flow/common.tcl``). On s3's routed database that found the one ``INVx1`` and
made it an ``INVx2``.

The two DRC markers are router wires on M1 across pin contacts, as in ``d1-drc-aux3.rst``. Detailed
routing now starts at M2.

The flow against sign-off
-------------------------

The flow's last report (``reports/9_final.rpt``) against sign-off, both on the open extraction:

=============================== ========== ==========
slack (ps)                      flow       sign-off
=============================== ========== ==========
setup, func, slow / SS          +33.4      +35.3
hold, func, slow / SS           +32.2      +32.2
setup, func, fast / FF          +139.4     +140.7
hold, func, fast / FF           +10.1      +10.1
setup, shift, slow / SS         +6965.4    +6996.9
=============================== ========== ==========

Setup and hold agree within 2 ps in the functional mode. Shift hold could not be compared, since the
two read different exceptions.

Passed
------

Lock, design, bench, coverage (99.6% lines, 98.7% branches), mutants (26 of 30, 16 of 20), gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, routing, lvs, power, ir, parasitics,
corners, clocks, constrained and goals passed (die 48,027 um2 against 48,100, aspect 1.296). The record
check wrote runs/signoff.csv in the checkout, which was not kept since the run failed.

s4: make signoff on commit e5caed4 (flow run r14)
==================================================

Run s4 is ``make signoff FLOW_THREADS=4`` in a clean checkout of commit e5caed4, started at 17:27. It
built flow run r14 from nothing in 28 minutes, ran ``signoff run signoff/woldgate_tap.toml -j 4 --record``
on it in 68 minutes, and then the project's own checks on the final layout and netlist: floorplan and
scan, routed layout, SLVT share, Gray buses, clock trees, the scan shift simulation through every chain
and the four-state reset simulation. The sign-off command ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1589 s
   PASS  slack        45 of 45 items passed, 1595 s
   PASS  sdc          26 of 26 items passed, 2771 s
   PASS  exceptions   3 of 3 items passed, 2770 s
   PASS  drc          3 of 3 items passed, 3596 s
   SIGNOFF PASS woldgate_tap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record: its 19 figures went to
runs/signoff.csv, which is committed as written. Every project check then passed, and ``make signoff`` printed ``signoff: every step exited 0``:

.. code-block:: text

   PASS: floorplan and scan
   PASS: routed layout
   SLVT share of the logic cells 3.5% (limit 32%)
   PASS: Gray buses
   PASS: clock trees
   PASS: 12 chains shift, 21843 flops, 4 s
   PASS: checked 3000 core cycles, 3 words out, 0 faults, 2 s

The scan shift simulation ran through every chain of the final netlist with the shift-mode exceptions in
place, and the four-state reset simulation ran on the same netlist. The synchronizer flops are on no chain
(``0 synchronizer flops`` in each chain line), so nothing that shifts passes through a register that the
exceptions cover as a target.

Clock report on r14: core insertion 279.1 ps at the slow corner and 168.8 ps at the fast one, skew 37.0
and 24.6 ps; lane insertion 119.7 to 134.2 ps and 74.0 to 82.9 ps, skew 2.5 to 5.6 ps. Gray-bus report:
count 397.6 / 117.8 ps, read pointers at most 360.4 / 61.6 ps, write pointers at most 223.2 / 38.3 ps
(launch / spread at the slow corner).

Against s3
----------

=========================== ============== ==============
figure                      s3 (r12)       s4 (r14)
=========================== ============== ==============
setup, func SS              +35.3 ps       +34.8 ps
hold, func FF               +10.1 ps       +10.3 ps
hold, shift FF              -100.8 ps      +10.3 ps
slew, worst at SS           340 ps         286 ps (limit 320)
DRC markers (100 windows)   2              0
IR drop, VDD / VSS          1.35 / 1.26%   1.35 / 1.26%
power                       181.7 mW       181.8 mW
hold buffers                5,139 (r11)    5,173
=========================== ============== ==============

The DRC windows of the default draw held the r10 marker at (82.99, 52.52) and both of s3's. A second drc
run on r14 with ``--seed 3``, whose windows held three markers on r10 (``d1-drc-aux3.rst``), passed too
(``signoff run ... --only drc --seed 3``). The other windows of the die were not checked on r14.

The flow against sign-off
-------------------------

The flow's last report (``reports/9_final.rpt``) against sign-off, both on the open extraction of the
same DEF:

=============================== ========== ========== =========
slack (ps)                      flow       sign-off   difference
=============================== ========== ========== =========
setup, func, slow / SS          +32.6      +34.8      2.2
hold, func, slow / SS           +31.5      +31.5      0.0
setup, func, fast / FF          +137.7     +138.4     0.7
hold, func, fast / FF           +10.3      +10.3      0.0
setup, shift, slow / SS         +6955.9    +6987.5    31.6
hold, shift, slow / SS          +31.5      +31.5      0.0
setup, shift, fast / FF         +7709.7    +7720.0    10.3
hold, shift, fast / FF          +10.3      +10.3      0.0
=============================== ========== ========== =========

Hold agrees to the tenth of a picosecond in both modes at both corners. Setup does not agree within 2 ps
everywhere: the router's timer reads long paths slower than sign-off's timer on the same SPEF. On the
worst shift path (a lane front-end register to ``entry_correction``, about 3 ns of logic at the slow
corner) the flow's arrival is 3,018 ps against sign-off's 2,987 ps, about 1%. The flow is pessimistic in
every such case, so its repair errs on the safe side, but the agreement item stays open with these
figures.

Hold buffers
------------

``scripts/hold_buffers.py`` on r14's final netlist: 747 on lane input ports (61.9 um2), 1,635 on SRAM
pins (137.4 um2), none on shift-mode crossings, 2,791 others (208.5 um2), 5,173 in all (407.8 um2),
against 7,548 (615.5 um2) on r10.

r10: the supply grid against the IR drop
========================================

Run r10 is the flow of r9 with a denser supply grid, run by ``make FLOW_THREADS=4 final`` in
``build/flow`` in 16 minutes 23 seconds on 4 threads, beside a sign-off run of another folder. Only the
grid changed (``flow/pdn.tcl`` and the power grid settings in ``flow/settings.tcl``).

Cause
-----

Sign-off failed the layout of r9 on static drop, at 0.7 V and 181.8 mW, of which 123.5 mW are the
macros:

.. code-block:: text

   drop/VDD  5.6531 % (at most 3), 39.6 mV at link[1].u_decoder.u_buffer.u_macro (118.606, 177.312)
   drop/VSS  5.7256 % (at most 3), 40.1 mV at link[1].u_decoder.u_buffer.u_macro (118.606, 177.312)
   static, with ideal supplies: VDD over its 12 pin shapes on M9; VSS over its 12 pin shapes on M9

The four register files were the worst places, 37 to 40 mV down, the control banks 19 to 26 mV and the
video banks 12 to 15 mV, against 7 mV at most for a standard cell. A register file takes 10.6 mW (8.1 mW
from Liberty and 2.5 mW of the plan), about 15 mA, on 8.36 by 28 um, through 18 M4 pins a net. The M5
straps at 5.4 um crossed each of those pins once or twice, and the M7 straps at 21.6 um missed the two
register files of each row, so their current ran up to 10 um along the M6 straps. The M8 and M9 mesh
fed the M7 straps only every 21.6 um.

Fix
---

The grid keeps its layers and widths, and only its pitches change. The M7 straps and the M8 and M9 mesh
are denser over the whole core, and every macro gets M5 straps of its own across its M4 pins.

=================== ===================== =====================
part                r9                    r10
=================== ===================== =====================
M5 straps           0.12 um every 5.4 um  unchanged
M6 straps           0.288 um every 5.4 um unchanged
M7 straps           0.544 um every 21.6   0.544 um every 5.4
M8 and M9 mesh      1.6 um every 21.6     1.6 um every 10.8
M5 over the macros  core straps only      0.12 um every 1.08
=================== ===================== =====================

Pitches are those of one net. The M6 to M7 and M8 to M9 vias keep their cut pitches of 0.078 and 0.114
um. The M9 straps remain the supply pins along their whole length, now 23 a net.

The pitches were chosen on the final layout of r9. Its grid was removed and built again in one session,
each instance took the power of sign-off's report (macros with the plan's figure added), M8 and M9 took
0.01 ohm per um, and ``analyze_power_grid`` solved both nets. On r9's own grid that gave 35.4 and 44.2
mV, against sign-off's 39.6 and 40.1 mV.

============================================================ ============ ============
trial                                                        VDD (mV)     VSS (mV)
============================================================ ============ ============
r9's grid                                                    35.4         44.2
M8 and M9 mesh every 10.8 um                                 32.8         27.9
M7, M8 and M9 every 10.8 um                                  22.4         17.3
M7, M8 and M9 every 10.8 um, M5 every 1.08 um over macros    13.5         11.8
M7 every 5.4 um, M8 and M9 every 10.8 um, M5 over macros     9.6          9.8
as above, M5 every 2.7 um, M7 21.6 um (4.32 over macros)     8.0          5.0
============================================================ ============ ============

The last trial drops less, but it doubles the M5 straps and their via stacks down to the rails, through
M3 and M4, the most crowded signal layers. M7 carried 29,000 um of signal wire in r9, the least of the
signal layers above M2, so the dense M7 straps cost far less, and r10 takes the fifth trial.

Results
-------

========================== ======================== ========================
figure                     r9                       r10
========================== ======================== ========================
drop VDD                   5.65% (39.6 mV)          1.35% (9.46 mV)
drop VSS                   5.73% (40.1 mV)          1.25% (8.76 mV)
worst place                register file, link 1    clock buffer beside the
                                                    register files
setup WNS at SS            +17.9 ps                 +11.7 ps
hold, worst                +6.5 ps                  +6.3 ps
global route overflow      12                       24
router violations          0                        0
M7 routing resource        943,692                  738,590
cell area                  31,412 um2               31,436 um2
========================== ======================== ========================

The drop figures are sign-off's ``ir`` check on r10 (power, grid and ir passed, 182.0 mW):

.. code-block:: text

   drop/VDD  1.3511 % (at most 3), 9.46 mV at macro_clock_buffer_1 (106.974, 189.81)
   drop/VSS  1.2507 % (at most 3), 8.76 mV at macro_clock_buffer_15 (106.866, 3.24)
   static, with ideal supplies: VDD over its 23 pin shapes on M9; VSS over its 23 pin shapes on M9

The register files are now 7.6 to 8.1 mV down. The worst places are the cells in the channel between the
two register files at the north and south edges. The grid took 22% of M7's routing resource and 6.5% of M5's, and
the router ended with no violation. Setup at SS lost 6 ps, on the same kind of path as in r9, the elastic buffer's read pointer into the
gearbox. The
project's checks (``make checks``) passed on r10.

Feeding
-------

Sign-off feeds each M9 strap along its whole length, which stands for a chip grid that ties every M9
strap at least once every 10.8 um. With point feeds on the M9 straps, one every 20 um in both directions,
the same trial setup gave 16.2 mV on VDD and 17.2 mV on VSS (2.4%), and with one every 40 um, 20.2 and
30.4 mV. The chip's grid over the block must therefore reach every M9 strap densely, as the
integration guide asks.

Notes
-----

The grid stage now warns 15 times that no via fits between a macro's M5 strap and an M6 strap that
overlaps it by 6 nm at the macro grid's edge (PDN-0110). Those straps are joined elsewhere, and the grid
check passes.

The sign-off run of grid, power, ir, routing and drc on r10 passed the drop, grid, power and routing
(0 violations, 0 opens, 0 shorts). Its ir check still fails one item, because a pending row for
``woldgate_tap:ir`` must now be removed from sign-off's records. The drc check stayed open on one marker,
``V0.M1.AUX.3`` at (82.99, 52.52), in a cell layer below the grid. It was not followed up.

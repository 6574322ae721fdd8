r1: the flow as handed over
===========================

Run r1 is the first run of the real design from synthesis to GDS with the flow as it was handed over,
in ``build/flow`` with 8 threads. The RTL was the working tree on top of commit 3867e13, with other
engineers' uncommitted changes in ``rtl/``. It reached the GDS and failed in the clock report.

What went wrong
---------------

The stages after detailed routing printed slacks that no wire had touched:

.. code-block:: text

   stage 7_route: setup 41.24169921875 ps, hold -28.733213424682617 ps, tns 0.0 ps
   stage 8_eco: setup 11.5421142578125 ps, hold 10.00738525390625 ps, tns 0.0 ps
   stage 9_final: setup 41.24169921875 ps, hold -27.607656478881836 ps, tns 0.0 ps

The router's extraction reaches the timer only through a SPEF that is written and read back, and the
stage scripts never read one, so the route and final figures were timed without wires. The repair in the
routed stage fell back to placement estimates, where only 4 endpoints missed hold, and it reported its own
estimate. This is the
"repair does not reach the database" seen on the stand-in: the repair did reach it, but neither the
repair nor the report saw the routed wires. The route stage also extracted before it saved, which drops
the router's patches.

The flow timed the functional mode only. Timed on the final layout with its extracted SPEF, in both
modes, the layout gave:

============ ========== =========
scene        setup (ps) hold (ps)
============ ========== =========
func, SS     +12.8      +28.0
func, FF     +122.0     +9.1
shift, SS    +6976      -79.1
shift, FF    +7605      -61.3
============ ========== =========

In shift mode all five clock pins carry one clock, so each path from a lane tree (about 106 ps of
insertion at SS) to a core-tree flop (about 233 ps) is a hold path. The worst were the lane-to-core
synchronizers' first stages:

.. code-block:: text

   Startpoint: link[0].u_lane_link.u_elastic_buffer.flush_acknowledge$_DFFE_PP_
   Endpoint: link[0].u_lane_link.u_elastic_buffer.u_flush_acknowledge_sync.first_stage$_DFF_P_
   Mode: shift
   Corner: shift_slow
           -79.11   slack (VIOLATED)

A trial hold repair on the routed database in both modes found 427 endpoints and mended them with 4,101
buffers (1.0% of area).

The clock report found no east-edge port register, since it walked only through buffers and inverters
from the ports, and it judged skew on early against late arrivals, so the 5% derates alone added about
27 ps to the core tree's 74.7 ps. Its shift rows were printed but never failed.

Fix
---

Run r2 has the changes.

- Both modes are read in every stage, with two scenes of their own for shift, so every repair sees shift
  hold.
- After detailed routing the stages save first, then extract, write the SPEF and read it back before
  they time or repair.
- The east-edge port registers are found through the timing graph: every first flop behind the input
  ports and every last flop ahead of the output ports.

Figures
-------

============ ======== ========== ====== ====== ======== =========== =========
stage        WNS (ps) TNS (ps)   hold   shift  overflow router DRC  area
                                 (ps)   hold                        (um2)
============ ======== ========== ====== ====== ======== =========== =========
3_scan       -581.8   -677559    -9.9   n/a
4_place      -79.3    -1376      -10.7  n/a
5_cts        +8.1     0          +10.0  n/a
6_groute     +10.6    0          +10.0  n/a    2
7_route      +41.2    0          -28.7  n/a             0           30990
8_eco        +11.5    0          +10.0  n/a             0           31006
final, SPEF  +12.8    0          +9.1   -79.1                       31006
============ ======== ========== ====== ====== ======== =========== =========

The 7_route and 8_eco rows are the flow's own, without wires, and the last row is the final layout timed
again with its SPEF. Equivalence was not run on r1.

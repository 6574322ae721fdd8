g1: clock gating, flow runs r15 and r16
======================================

Release 1.1 gates the core clock for power (see the Woldgate-TAP plan, sections Clock plan, Scan and Power
plan). Synthesis infers 251 gates over 10,806 flops, and each SRAM wrapper gates its macro's clock pins by
their access. Two layouts were built from the gated RTL in ``build/flow`` with 8 threads, and their final
folders were kept as ``build/r15`` and ``build/r16``.

r15
---

Run r15 was the first layout of the gated netlist. Its SRAM wrappers used ``ICGx2``, each SRAM gate hung on
the input net of the nearest register leaf buffer, and the pins were placed with a spacing of 0.8 um all
round. It met timing (setup +13.9 ps at SS, hold +8.4 ps at FF), and sign-off's power check on it gave
88.94 mW (run p15, ``--only power``). The clock report failed:

.. code-block:: text

   FAIL func  slow core_clk  sinks  17129 insertion   368.6 ps (limit 380) skew   83.2 ps (limit 60)
   FAIL func  slow lane_clk1 sinks   1215 insertion   152.8 ps (limit 150) skew    2.8 ps (limit 60)
   ok   shift slow core_clk  sinks   6307 insertion   318.9 ps (limit 380) skew   34.1 ps (limit 60)

The registers lay between 261 and 291 ps at SS, gated or not, and the core skew came from the SRAM clock
pins at 331 to 344 ps. A gate that drives a macro pin is slower than a leaf buffer, so on the leaf's own
input net it put the macro 50 to 65 ps late. The wider pin spacing had spread the lane pins over their
quarters too, and lane_clk1's tree took more wire. In shift mode OpenSTA passed no edge through a gate
whose test enable is held at 1, so 10,822 gated core sinks had no clock there, and the report did not
notice.

Fixes, all in r16: each SRAM gate takes the net one level above the leaf buffer, and the wrapper's gate
is an ``ICGx4``; the pins are placed at 0.144 um as before and only the east pins are then spread evenly
over 90 um around ``core_clk``; the shift constraints hold the scan flops' enables instead of the port
when the project's OpenSTA reports ask; and the clock report fails when a functional sink gets no shift
clock.

r16
---

.. list-table::
   :header-rows: 1

   * - figure
     - r14 (release 1.0)
     - r15
     - r16
   * - setup, SS, final (ps)
     - +32.6
     - +13.9
     - +31.3
   * - hold, FF, final (ps)
     - +10.3
     - +8.4
     - +11.0
   * - core skew and insertion, SS (ps)
     - 37.0, 279.1
     - 83.2, 368.6
     - 39.1, 295.0
   * - lane insertion, SS (ps)
     - 119.7 to 134.2
     - 112.3 to 152.8
     - 121.5 to 143.8
   * - east-edge port registers, SS (ps)
     - −4.3 to +1.1
     - −10.3 to +5.2
     - −13.0 to +0.4
   * - east register region (um²)
     - 2,284 (full height)
     - 2,010
     - 1,124
   * - global routing overflow (gcell edges)
     - 18
     - 17
     - 1
   * - placed utilization (detailed placement)
     - 65.1%
     - 64.9%
     - 65.0%
   * - hold buffers
     - 5,173 (407.8 um²)
     -
     - 10,993 (872.5 um²)

Every project check passed on r16: floorplan and scan, routing and slack, SLVT share (4.6%), Gray buses
and clock trees (``make checks``, 19 minutes). Its routed netlist was proved equal to the RTL by
``tools/eqcheck_run.sh`` with synthesis's hints (EQUIVALENT, ``scan_en`` at 0), the scan shift simulation
flushed all 12 chains (21,843 flops), and the four-state reset simulation passed on it.

The hold buffers doubled. 8,554 of them sit on paths between core registers alone, against 2,336 in r14.
The tree builder puts the gates 128 ps ahead of the last register, so a path between a gated and a free
register shares less of its clock path, and the timing derates of the part that is not shared count
against hold. This costs about 465 um² of cells, and no limit was broken by it. It stays listed as a
weakness.

Global routing
--------------

The 18 overflowing edges of r14 lay behind the east pins, which the pin placer had crowded into 17 um
around ``core_clk``. With the east pins spread, r16's global routing ended with one M2 edge over its
adjusted capacity, with free tracks, at (87.2, 133.4) um. Counting every round out
(``-congestion_iterations 50``) changed nothing, since the router ends once each such edge has free
tracks. Trial routes of r16's tree stage then gave one edge with M2 held back at 0.45 (another place), three
with timing left out of the routing order, and none with M2 at 0.4. Global and incremental routing now hold
back 0.4 of M2, while the placer keeps 0.5.

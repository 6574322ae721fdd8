r5: the project's checks on the full flow
==========================================

Run r5 is ``make FLOW_THREADS=4 final`` in ``build/flow``, with every change of r2 to r4 and the final
constraints, on the working tree on top of commit f565bc5. It took 14 minutes 42 seconds to the GDS, on 4
threads beside other jobs. The project's checks, the equivalence check and the hand-off views ran on it
afterwards.

Figures
-------

============ ======== ======== ============ ============= ======== =========== =========
stage        WNS (ps) TNS (ps) hold SS/FF   shift hold    overflow router DRC  area
                               (ps)         SS/FF (ps)                         (um2)
============ ======== ======== ============ ============= ======== =========== =========
3_scan       -448.1   -333725  -4.6/-8.4    +39.9/-7.0                         29956
4_place      -75.8    -692     +4.2/-8.2    +36.0/-8.2                         30602
5_cts        +2.1     0        +16.6/+10.0  +20.6/+10.0                        31153
6_groute     +17.2    0        +28.3/+10.0  +28.3/+10.0   0                    31414
7_route      +14.6    0        +21.5/+4.0   +21.5/+4.0             0           31414
8_eco        +14.6    0        +21.5/+4.0   +21.5/+4.0             0           31414
9_final      +13.9    0        +21.5/+4.0   +21.5/+4.0                         31414
============ ======== ======== ============ ============= ======== =========== =========

Nothing missed after routing, so the routed repair left the layout as it was. The routed netlist has
165,671 cells, 5.8% of them SLVT, and 6,611 hold buffers.

Worst paths
-----------

At SS the worst setup paths are inside the RS decoder's Chien search (RTL ``chien_forney``) and on the
elastic buffer's read path into the gearbox:

.. code-block:: text

   Startpoint: link[2].u_decoder.u_chien_forney.evaluator_base[10]$_DFFE_PP_
   Endpoint: link[2].u_decoder.u_chien_forney.evaluator_sum[18]$_DFFE_PP_
             14.56   slack (MET)
   Startpoint: link[1].u_lane_link.u_elastic_buffer.read_pointer[1]$_DFFE_PP_
   Endpoint: link[1].u_decoder.u_gearbox.word_bytes[1][7]$_DFFE_PP_
             18.74   slack (MET)

At FF the worst hold path ends at an SRAM's write data, whose 50 ps hold time the routed wires eat into:

.. code-block:: text

   Startpoint: link[3].u_follower.write_data[6]$_DFF_P_
   Endpoint: link[3].u_queues.u_control.g_control.u_bank.u_macro
   Corner: fast
              3.99   slack (MET)

Checks
------

- Router: no violation after the last detailed route; ``check_route.py`` passed.
- Floorplan and scan: ``check_floorplan.py`` passed on ``4_place.def``.
- Equivalence: ``8_eco.v`` proved equal to the RTL in 58 seconds (``make equiv``).
- Views: ``make views`` wrote the GDS, LEF, netlist, SPEF, both modes' SDC and a Liberty view for each
  corner in 41 seconds.
- Gray buses: every launch and spread within 678 ps and 340 ps. The shift-mode hold buffers on the
  crossings raised the worst write-pointer launch at SS to 500.9 ps (193 ps in r1) and its spread to
  140.7 ps.
- Clock trees: the core tree and the east-edge group passed at both corners (core insertion 256.7 ps,
  skew 25.5 ps, port registers within -1.6 to +1.1 ps of the mean at SS), but three lane trees were over
  their 150 ps at SS. The record "r6 to r8: the lane trees' insertion" follows that up.

The shift-mode rows of the clock report did not run: the session read the shift constraints while they
were being rewritten for r6, and stopped with a Tcl error.

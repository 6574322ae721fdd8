r2: both modes, routed parasitics and the east-edge group
=========================================================

Run r2 is the flow with the fixes of r1 (see r1: the flow as handed over), in ``build/flow`` with 8
threads, on the working tree on top of commit 3867e13. It reached the GDS in 8 minutes 26 seconds.

Changes
-------

- Every stage reads both modes' constraints, and the shift mode gets the scenes ``shift_slow`` and
  ``shift_fast``, so that the repairs after the tree, after global routing and after detailed routing see
  shift hold.
- After detailed routing each stage saves the layout, then extracts, writes the SPEF and reads it back
  for every scene before it reports or repairs.
- Each stage report begins with one line for each scene and the router's violation count.
- The east-edge group takes the first flop behind every input port (``cfg_*``, ``time_base``,
  ``out_credit``) and the last flop ahead of every output port, found through the timing graph.

Results
-------

The group grew from 68 to 228 registers:

.. code-block:: text

   region east_ports: 228 instances in {236.40000000000003 1.08 248.40000000000003 191.43000000000004}

The repair after the tree padded the lane-to-core paths for shift, and no stage after it missed hold in
either mode. Detailed routing ended with no violation, so the routed repair had nothing to do.

============ ======== ======== ============ ============= ======== =========== =========
stage        WNS (ps) TNS (ps) hold SS/FF   shift hold    overflow router DRC  area
                               (ps)         SS/FF (ps)                         (um2)
============ ======== ======== ============ ============= ======== =========== =========
3_scan       -527.0   -728623  -4.8/-10.6   +33.9/-10.6                        29930
4_place      -73.9    -1089    +12.9/-11.0  +32.8/-11.0                        30583
5_cts        +0.7     0        +14.0/+10.0  +27.0/+10.0                        31140
6_groute     -4.2     -14.4    +28.1/+10.0  +28.1/+10.0   2                    31439
7_route      +3.6     0        +27.7/+9.1   +27.7/+9.1             0           31439
8_eco        +3.6     0        +27.7/+9.1   +27.7/+9.1             0           31439
9_final      +3.6     0        +27.7/+9.1   +27.7/+9.1                         31439
============ ======== ======== ============ ============= ======== =========== =========

WNS is at SS in function, and shift setup kept about 6.9 ns. From 7_route on the figures are timed on
extracted wires.

The clock report on the final layout:

.. code-block:: text

   ok   func  slow core_clk  sinks  17129 insertion   260.6 ps (limit 380) skew   30.3 ps (limit 60)
   ok   func  slow lane_clk3 sinks   1215 insertion   142.5 ps (limit 150) skew    6.2 ps (limit 60)
   ok   func  slow east-edge port registers 228, from -3.1 to +3.3 ps of the mean 221.8 ps (limit 25)
   ok   func  fast core_clk  sinks  17129 insertion   163.4 ps (limit 380) skew   24.1 ps (limit 60)
   ok   func  fast east-edge port registers 228, from -5.0 to +2.0 ps of the mean 135.7 ps (limit 25)

The routed netlist (``8_eco.v``) was proved equal to the RTL in 56 seconds, with the 16 SRAMs compared at
their pins and ``scan_en`` held at 0.

A whole sign-off run on a copy of r2's final layout agreed on hold and found more setup slack than the
flow, whose figure is the more cautious:

============ ========================= ==========================
figure       flow, ``9_final.rpt``     sign-off, ``timing``
============ ========================= ==========================
setup, SS    +3.6 ps                   +17.6 ps
hold, SS     +27.7 ps                  +27.6 ps
hold, FF     +9.1 ps                   +9.1 ps
============ ========================= ==========================

Worst path
----------

The worst setup path at SS runs from the elastic buffer's read pointer through the read multiplexer to
the gearbox (RTL ``elastic_buffer`` into ``rs_gearbox``). It carries six hold buffers, about 200 ps, that
shift mode needs on the storage words that share its last gates:

.. code-block:: text

   Startpoint: link[2].u_lane_link.u_elastic_buffer.read_pointer[2]$_DFFE_PP_
     88.00  543.57 v _214339_/Y (OA332x1_ASAP7_75t_R)
     37.51  581.08 v hold23529/Y (BUFx2_ASAP7_75t_R)
     42.19  623.28 v hold23530/Y (BUFx4_ASAP7_75t_R)
   Endpoint: link[2].u_decoder.u_gearbox.word_bytes[5][5]$_DFFE_PP_/D
              3.58   slack (MET)

Open after r2
-------------

The setup margin at SS is 3.6 ps, and SLVT holds 2.7% of the instances. Run r4 gives the repair a setup
margin and synthesis a lower SLVT price.

r4: setup margin and the SLVT price
===================================

Run r4 is the flow of r3 with the new shift constraints, in ``build/r4`` with 4 threads. It reached the
GDS with 18 ps of setup slack at SS, against 3.6 ps in r2 and 3.4 ps in r3.

Cause
-----

In r2 and r3 the repair after the tree reached its setup margin and then gave it back in hold repair.
The shift-mode hold buffers on the elastic buffer's words sit behind the read multiplexer, on the same
gates as the read pointer's path to the gearbox, and hold repair spends setup slack down to zero. The
log of the tree stage in r4 shows it: setup repair reached +25.1 ps, hold repair then added 4,236
buffers at 2,194 endpoints, and the stage ended at +0.2 ps.

Synthesis also priced SLVT at 0.25, six times the synthesis default, which left 1.0% SLVT in its netlist
and 2.7% after routing, where the limit is 32%.

Fix
---

- Synthesis prices SLVT at 0.1 (``leak_price``).
- The repairs after the tree and after global routing aim at a setup margin of 15 ps
  (``setup_margin`` in the flow settings). The global-route stage repairs setup before hold, after the
  tree's hold buffers are in, so its margin stands.

A trial on r4's tree-stage layout showed the same: a setup repair with a 15 ps margin that removes no
buffer, after hold repair, took SS setup from 0.2 ps to 21.7 ps, and hold repair then left 11.2 ps.

Results
-------

============ ======== ======== ============ ============= ======== =========== =========
stage        WNS (ps) TNS (ps) hold SS/FF   shift hold    overflow router DRC  area
                               (ps)         SS/FF (ps)                         (um2)
============ ======== ======== ============ ============= ======== =========== =========
3_scan       -448.1   -333725  -4.6/-8.4    +39.9/-7.0                         29956
4_place      -64.0    -629     +4.2/-8.2    +35.4/-8.2                         30595
5_cts        +0.2     0        +17.5/+10.0  +17.6/+10.0                        31189
6_groute     +17.5    0        +26.5/+10.0  +26.5/+10.0   6                    31483
7_route      +18.3    0        +20.9/+7.1   +20.9/+7.1             0           31483
8_eco        +18.3    0        +20.9/+7.1   +20.9/+7.1             0           31483
9_final      +17.8    0        +20.9/+7.1   +20.9/+7.1                         31483
============ ======== ======== ============ ============= ======== =========== =========

SLVT rose to 4.1% of the synthesized cells and 5.4% of the routed ones. The routed layout has 6,749 hold
buffers, against 8,016 in r2. The worst setup paths at SS after routing:

.. code-block:: text

   Startpoint: cfg_valid (input port clocked by core_clk)
   Endpoint: u_config.request_tag[11]$_DFFE_PP_
             18.30   slack (MET)
   Startpoint: link[1].u_lane_link.u_elastic_buffer.read_pointer[0]$_DFFE_PP_
   Endpoint: link[1].u_decoder.u_gearbox.word_bytes[4][6]$_DFFE_PP_
             19.27   slack (MET)

The first is the configuration unit's input register (RTL ``config_unit``) behind its 305 ps input
budget, the second the elastic buffer's read path into the gearbox (``elastic_buffer``, ``rs_gearbox``).

The synthesis of r4 read the old functional constraints, with the scan ports at 0 ns. Its stages from
the tree on read the new ones, which differ only at the scan ports.

The lower SLVT price raised the outer lanes' clock trees over their 150 ps, and r8 set it back to 0.25
with the setup margin kept (see r6 to r8: the lane trees' insertion).

r3: constraints against the early sign-off
==========================================

Run r3 is the flow of r2 with the derates moved from the stage scripts into both SDC files, in
``build/r3`` with 8 threads. Its placed layout (``4_place.def``) was judged by the early sign-off, which
reads only the committed constraints in both modes and at both corners.

Findings
--------

The first early run (on r2's placed layout, before the move) failed the check ``sdc`` in both modes:

.. code-block:: text

   fail derate/func: -early -cell_delay -clock, -late -cell_delay -clock, -early -cell_delay -data and 5 more:
        derated 0% on the whole design (at least 5%); link[0].u_decoder.u_buffer.u_macro, ... and 13 more:
        derated 0%, with a typical view only (at least 10% each way)
   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 9 more: no [[timing.port]] gives input_ns
   fail driver/func: cfg_data[0], cfg_data[10], cfg_data[11] and 389 more: driven by BUFx4_ASAP7_75t_R, and no
        [[timing.port]] gives its driver
   fail load/func: cfg_ready, out_data[0], out_data[10] and 77 more: no [[timing.port]] gives load_ff
   fail input_delay/shift: cfg_data[0], cfg_data[10], cfg_data[11] and 389 more: no [[timing.port]] gives input_ns

The derates lived in the flow's own scripts, so sign-off saw none. The limits give port budgets for the
functional mode and the lane, configuration, time and output ports only, and no driver or load at all.

Fixes
-----

- Both SDC files set 5% early and late on cells and nets, and 10% each way on the 16 SRAMs, which have a
  typical view only. The stage scripts and the report sessions no longer set derates of their own, and
  the timing views reset them for the top.
- The shift mode's tester timing counts from the mean arrival of ``scan_clk`` (``at_mean_arrival``), as
  the functional east-edge ports do from ``core_clk``. A budget against the pin would need
  ``against = "pin"``, which only the locked limits may set.
- In function the scan ports keep the east-edge configuration budgets (305 ps in, 340 ps out) against
  their chain's clock. Delays of 0 ns were refused (``max above 0``).
- The sign-off configuration needs port entries that the limits leave open: the drivers
  (``BUFx8_ASAP7_75t_R`` on the five clock pins, ``BUFx4_ASAP7_75t_R`` elsewhere), a load of 4 fF, the
  scan ports' budgets in function and the tester's budgets in shift (1 to 2 ns in, 0 to 2 ns out). They
  were judged from a copy of the configuration, since the configuration itself is not part of the flow.

Counting from the mean arrival moved shift hold at the lane chains' ``scan_out`` ports, whose flops are
clocked about 80 ps ahead of the mean. The final stage of r3, which read the new shift file, showed it:

.. code-block:: text

   Startpoint: link[2].u_lane_link.u_front_end.previous_data[11]$_DFFE_PP_
   Endpoint: scan_out[2] (output port clocked by scan_clk)
   Mode: shift
   Corner: shift_fast
            -24.65   slack (VIOLATED)

The repairs of later runs see it from the tree on, as for every other shift hold path.

Figures
-------

============ ======== ======== ============ ============= ======== =========== =========
stage        WNS (ps) TNS (ps) hold SS/FF   shift hold    overflow router DRC  area
                               (ps)         SS/FF (ps)                         (um2)
============ ======== ======== ============ ============= ======== =========== =========
3_scan       -499.1   -616373  +3.5/-7.8    +39.1/-7.8                         29960
4_place      -57.7    -613     +13.9/-8.0   +35.8/-8.0                         30599
5_cts        +0.2     0        +15.7/+9.9   +23.1/+9.9                         31184
6_groute     +3.1     0        +27.1/+10.0  +27.1/+10.0   4                    31381
7_route      +3.5     0        +23.0/+9.0   +23.0/+9.0             0           31381
8_eco        +3.5     0        +23.0/+9.0   +23.0/+9.0             0           31381
9_final      +3.4     0        +23.0/+9.0   -7.2/-24.7                         31381
============ ======== ======== ============ ============= ======== =========== =========

The 9_final row is timed with the new shift constraints, the rows above it with the old ones.

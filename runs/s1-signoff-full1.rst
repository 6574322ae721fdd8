s1: first whole sign-off run
============================

Run full1 is ``signoff run signoff/woldgate_tap.toml -D flow=snap1 -j 4`` on a copy of flow run r2, with
the sign-off configuration of commit ae102c1. It took 62 minutes and peaked at about 30 GB. It passed 22
checks and failed seven.

========================= =====================================================================
check                     what failed
========================= =====================================================================
crossings                 28,326 crossings with no entry: no crossing was listed yet
sdc                       no port entry gave the drivers, loads, scan-port and shift-mode budgets
exceptions                6 of 14 exceptions matched no path
electrical                10 pins over the 320 ps slew limit at SS, worst 323.7 ps
slack                     shift-mode output hold at FF, -0.9 ps, into ``scan_out[2]``
ir                        5.65% on VDD and 5.73% on VSS, limit 3%
record                    no row in ``runs/signoff.csv``
========================= =====================================================================

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 2317 s
           fail drop/VDD: 5.6531 % (at most 3), 39.6 mV at link[1].u_decoder.u_buffer.u_macro (118.606, 177.312)
   FAIL  slack        44 of 45 items passed, 1263 s
           fail output_hold/shift/FF: -0.000873 ns (at least 0), link[2].u_lane_link.u_front_end.raw_data[16]$_DFF_P_/QN to scan_out[2]

What followed
-------------

The crossings were listed from the run's drafts, each with its scheme and reason; a run of the crossings
check alone (cross1) then passed 8 of 8 items. Drivers, loads and the shift-mode tester budgets went into
the sign-off configuration, and the exceptions that matched nothing left the constraints. The flow of runs
r3 to r9 loads both modes at every stage, and in run s2 the slew and shift-hold misses were gone. The drop is
dominated by the macros, which sign-off charges 123.5 mW of the 181.8 mW.

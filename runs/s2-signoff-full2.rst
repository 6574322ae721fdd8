s2: whole sign-off run on flow run r9
=====================================

Run full2 is ``signoff run signoff/woldgate_tap.toml -D flow=snap9 -j 4`` on a copy of flow run r9
(commit 5d4b9a7), judged with the sign-off configuration of commit c876088. It took 68 minutes. It passed
26 checks and failed three.

=============== ============= =============
figure          s1 (full1)    s2 (full2)
=============== ============= =============
setup, SS       +11.8 ps      +22.7 ps
hold, worst     -0.9 ps       +1.8 ps
slew misses     10            0
exceptions      6 unmatched   0 unmatched
IR drop         5.73%         5.72%
DRC markers     0             2
=============== ============= =============

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 2541 s
           fail drop/VSS: 5.7234 % (at most 3), 40.1 mV at link[1].u_decoder.u_buffer.u_macro (118.606, 177.312)
   FAIL  drc          3 of 4 items passed, 3773 s
           fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction
           perpendicular to the M1 length' at (171.05, 127.58) in woldgate_tap, (128.13, 120.56) in woldgate_tap
   ERROR record       0 of 1 items passed, 0 s

Both DRC markers lie about 70 nm inside the left edge of a logic cell that abuts another cell: an
``AO21x1`` beside a ``DECAPx4`` and an ``AND2x2`` (LVT) beside an ``OR2x2`` (RVT). The deck ran on 100 of the
die's 500 windows, so more markers of the rule are likely. Their cause is not found yet. The drop is the
same as in s1, because the grid had not changed. All three stand in ``signoff/pending``.

t3: clock gate copies against their free siblings
==================================================

The tree stage copies each of the 251 register clock gates once per cluster of at most 24 registers
within 45 um (688 copies), and the tree builder balances the copies as sinks. The clock report asks
that the registers of every gate arrive within 10 ps of the free registers found under the gate's
input net, or a level up. Flow run r23 missed that limit at 81 of 708 gates, every miss early
(-15.4 to +10.0 ps at SS, -14.4 to +7.7 ps at FF). Trial t3 reran the stages from the tree on r23's
placement (``make final FLOW_THREADS=4``, 27 minutes).

Cause
-----

``scripts/gate_copy_delay.py`` times every gate on the tree stage's DEF with estimated wires (M5 for
the clock nets, as the builder uses) and on the routed DEF with its SPEF. It splits the delay from
the copy's clock pin to its registers into the ICG arc, the wire and the buffers below the copy, and
sets the copy's own arrival against the free siblings. On r23 at SS the error was already there on
estimated wires. Routing moved the mean offset by 1.2 ps, and the copy's delay by the same amount:

.. code-block:: text

   group                              gates           offset            above           behind              arc             wire          buffers
                                               tree  routed     tree  routed     tree  routed     tree  routed     tree  routed     tree  routed
   beyond, level 0, buffer below         31    -13.9   -10.8    -72.5   -68.1     58.7    57.3     26.5    25.9      1.6     1.4     30.6    30.0
   beyond, level 1, buffer below         40    -12.3   -11.4    -66.7   -64.8     54.5    53.4     24.5    23.9      1.3     1.3     28.6    28.1
   within, level 1, buffer below        363     -6.1    -4.6    -63.3   -60.8     57.3    56.1     25.7    25.1      1.3     1.3     30.3    29.7
   all                                  708     -6.5    -5.3    -61.8   -59.3     55.2    54.0     27.4    26.7      1.3     1.3     26.5    26.1
   between the stages: 0 gates changed level, 0 were resized, 0 changed buffering below

No copy changed size, level or buffering after the tree. The wire below a copy is about 1 ps. The
copy's delay to its registers is close to that of similar copies within the limit (57 ps against
59 ps, level 0 with a buffer below), but the copies beyond the limit hang 5 to 7 ps earlier in the
tree than those within it. The error therefore lies in where the builder hangs a copy and in the
cells it picks for it, not in the wire estimate. The builder puts its root buffer (``BUFx24``) below
577 copies, and mostly ``ICGx1`` or ``ICGx2`` above it, and a copy with one buffer below replaces two
buffer stages on the free side. These cell delays come in steps of about 6 ps that the builder does
not trim within its 60 ps skew limit. The gates beyond the limit are mostly such copies, 62
``ICGx2`` and 17 ``ICGx1``.

Fix
---

After the tree is built, ``flow/cts.tcl`` finds each copy's free siblings as the clock report does
and times them on estimated wires at SS and FF. Where the copy's registers lie more than
``clone_trim`` (4 ps) from its siblings, the buffer below the copy is tried at each clock buffer
size, and then the copy at ``ICGx1`` to ``ICGx4``. A size is kept only when it brings the registers
closer. A copy still early gets a ``BUFx2`` to ``BUFx4`` ahead of its clock pin, kept only where it
helps. The settings are ``clone_trim``, ``clone_sizes`` and ``clone_delay_buffers`` in
``flow/settings.tcl``. The step takes about 4.5 minutes. Its log line in t3:

.. code-block:: text

   cts: trimmed 498 of 688 gate copies, 2 behind a buffer; beyond 10 ps: 95 before, 2 after; registers from -14.1..+11.7 to -10.9..+10.3 ps of their free siblings

It left 253 ``BUFx24`` below copies (577 in r23) and 350 ``BUFx4`` (49), with 207 copies at ``ICGx4``
(54).

Result
------

The clock report on t3 still fails the gate check, with 15 gates beyond 10 ps at SS against 82 by
the analysis script on r23. The report's own lines:

.. code-block:: text

   FAIL func  slow register clock gates 708, their registers from -15.1 to +10.9 ps of the free siblings (limit 10); farthest clockgate$_136_clone3; siblings found on the gate's own net for 277, one level up for 401, higher for 30
   FAIL func  fast register clock gates 708, their registers from -14.5 to +5.1 ps of the free siblings (limit 10); farthest clockgate$_136_clone3; siblings found on the gate's own net for 277, one level up for 401, higher for 30

==================================================  ==========  ==========
Figure                                              r23         t3
==================================================  ==========  ==========
gates beyond 10 ps at SS (analysis script)          82          15
gate offset at SS, ps (clock report)                -15.4/+10.0 -15.1/+10.9
gate offset at FF, ps (clock report)                -14.4/+7.7  -14.5/+5.1
mean offset at SS, routed, ps                       -5.3        -1.6
level 0, buffer below: gates beyond / mean offset   31 / -10.8  8 / -12.7
level 0, no buffer: gates beyond / mean offset      11 / -10.9  4 / -10.4
level 1, buffer below: gates beyond / mean offset   40 / -11.4  1 / -11.5
level 2 and up: gates beyond                        0           2 (both late)
within, level 0, buffer below: mean offset          -4.6        -1.9
within, level 1, buffer below: mean offset          -4.6        -1.1
hold buffers                                        4,190       4,274
hold buffers, core_clk registers alone              1,490       1,581
unshared clock, worst 200 core hold paths, FF, ps   16.9        13.0
worst setup, func SS, final, ps                     30.2        24.0
worst hold, func FF, final, ps                      11.9        12.0
==================================================  ==========  ==========

Most of the gates moved toward their siblings and the mean offset fell from -5.3 to -1.6 ps, but
the farthest ones did not. The trim judged them by the router's own estimate, by which only two
copies were left beyond 10 ps. The open timer on the same tree stage puts ``clockgate$_136_clone3``
at -18.6 ps and ``clockgate$_91`` at -19.9 ps, and after routing at -15.1 and -14.1 ps. The trim
never touched these copies (``ICGx1`` over ``BUFx24``, as in r23). The two estimates disagree by 8 ps
or more on such copies, and that disagreement is still unexplained. Hold buffers rose by 84 (91 more
between core registers and 59 more at SRAM pins, 33 fewer at lane input ports), although the
unshared clock path of the worst 200 core hold paths fell from 16.9 to 13.0 ps. The trial is therefore not an improvement to keep as it stands.

Sizing again on the routed wires
--------------------------------

On the extracted wires of the routed layout the router's timer and the clock report agree: the
routed repair of t3's layout, run again with the same sizing step on the SPEF (trial t4), left the
copies from -15.2 to +7.5 ps by its own count and the report read -15.1 to +7.5 ps. The trim on the
tree stage's estimated wires was therefore misled by the estimate, not by the timer. Sizes alone
step by about 6 ps, so a copy near -15 ps had no size that brought it inside 10 ps. The step now tries
every cell at low and regular threshold (``clone_sizes`` and ``clone_below_buffers`` in
``flow/settings.tcl``), in the tree stage and again in the routed repair (``flow/eco.tcl``), where it
changes sizes only and so keeps every extracted wire. Each trial below reran the routed repair and
the final stage on t3's routed layout:

.. code-block:: text

   t4  eco: sized 202 of 688 gate copies, 0 behind a buffer; beyond 10 ps: 11 before, 8 after; registers from -15.2..+10.9 to -15.2..+7.5 ps of their free siblings
   t5  eco: sized 202 of 688 gate copies, 0 behind a buffer; beyond 10 ps: 11 before, 0 after; registers from -15.1..+10.9 to -7.1..+7.5 ps of their free siblings
   t6  eco: sized 212 of 708 gate copies, 0 behind a buffer; beyond 10 ps: 15 before, 0 after; registers from -15.1..+10.9 to -7.1..+7.5 ps of their free siblings

On t5 the clock report still failed at SS on one gate, an SRAM clock gate at -10.9 ps. The report
reads the kit's SRAM views, which carry no macro flag, so it counts an SRAM clock pin as a register
and judges the 20 SRAM gates with the 688 copies. The flow's timer marks the SRAMs as macros, and the
step had left them out. In t6 the step takes the macro clock pins below a gate as its registers, and
the clock report passed the gate check at both corners and in both modes:

.. code-block:: text

   ok   func  slow register clock gates 708, their registers from -4.0 to +7.5 ps of the free siblings (limit 10); farthest clockgate$_204_clone3; siblings found on the gate's own net for 277, one level up for 401, higher for 30
   ok   func  fast register clock gates 708, their registers from -7.0 to +3.1 ps of the free siblings (limit 10); farthest clockgate$_136_clone3; siblings found on the gate's own net for 277, one level up for 401, higher for 30

Flow run r24 ran the whole tree stage and what follows on r23's placement, with t5's sizing and the
new lane tree steps (``t2-lane-trees.rst``). By the router's count the tree stage left no copy beyond
10 ps (94 before, -6.8 to +6.8 ps after) and the routed repair found one and sized it. Its clock report
failed only on the same kind of SRAM gate (-10.9 ps at SS; -9.1 to +3.1 ps at FF), which t6's change
covers. r24 had 3,756 hold buffers against r23's 4,190.

Not checked
-----------

The analysis script was run at SS only. Its tables count the 20 SRAM gates as well, because the macro
flag was not read from the timer's output. Power was not measured, although the trim made 153 more
copies ``ICGx4``. Sign-off, equivalence and the simulations were not run on t3. The lane 3 tree still
misses its 150 ps insertion limit at SS (167.2 ps), which this work does not touch. The sizing loop
lost one unused variable after the trial. The flow ran the same steps otherwise.

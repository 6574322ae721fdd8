r11: routed timing against sign-off, and the shift-mode crossings
===================================================================

Run r11 is the flow of commit ca0b900, run by ``make BUILD=build/r11 FLOW_THREADS=4 final`` from the
working tree while that commit was being written, so its flow inputs are the commit's, but it was not a
clean checkout. It reused r10's synthesis, whose inputs did not change. Run r12 is the same flow built
from nothing by ``make signoff`` in a clean checkout of commit 48939b7, whose flow inputs equal
ca0b900's. Every stage report of r12 equals r11's to the last digit, so the figures below hold for both.

Three changes went in together: the routed stages are timed on the open extraction, the routed repair
aims at margins, and the shift constraints drop the hold checks of the crossing registers.

Hold at the fast corner, the flow against sign-off
---------------------------------------------------

On r10 the flow's last report read fast-corner hold at +6.3 ps, and sign-off read +1.5 ps on the same
layout (``signoff run --only slack,corners,parasitics``, folder t10). The worst path was the same in
both, a follower register into the write data of a video bank:

.. code-block:: text

   flow, r10     clock at the SRAM 161.31 ps, data at the pin 218.37 ps, slack  6.30 ps
   sign-off, t10 clock at the SRAM 166.70 ps, data at the pin 218.70 ps, slack  1.50 ps

Three candidates were tried on r10's final database, each in one session of the router:

=================================================================== ============ ============
trial                                                               fast hold    slow setup
=================================================================== ============ ============
the flow as it was (SPEF read once for every scene)                 6.30         11.74
SPEF read once a scene (``read_spef -corner``)                      6.30         11.74
the platform's via resistances set on the cut layers first          6.30         11.74
sign-off's own SPEF of t10, read by the router                      2.29         23.42
sign-off, t10                                                       1.50         23.38
=================================================================== ============ ============

The way the SPEF was read changed nothing. The extraction did. The router's extractor gave the net from
``macro_clock_buffer_19`` to its SRAM 0.205 fF, where the open extractor that sign-off runs gave 0.164 fF
plus 0.006 fF of coupling, and over all 161,748 nets it gave 147.5 pF against 132.3 pF, about 11% more.
With more capacitance the flow saw every path slower than sign-off does, so it was 4.8 ps optimistic on
hold and 11.6 ps pessimistic on setup.

The routed stages now write their DEF and extract it with OpenROAD's extractor and the kit's rules
(``flow/extract.tcl``), with the platform's via resistances on the cut layers, and the router reads that
SPEF for every scene. On r10's DEF it gave a SPEF of the same size as sign-off's and the same values on
the nets compared. The SRAM derate (twice the cells' own) is the same in the flow's and in sign-off's
SDC, and the shift scenes read the same SPEF as the functional ones, so neither was a cause.

Routed repair to margins
------------------------

The routed repair used to run only on negative slack, so r10 was handed on with whatever the earlier
stages left. It now repairs until setup reaches 12 ps and hold 7 ps, 2 ps over sign-off's targets of
10 and 5 ps. On r11 the routed layout read +2.0 ps of fast hold. The repair resized 60 cells and added
1,423 hold buffers, which took the wires off 1,466 nets, and the ECO route wired them again with 0
violations.

Hold buffers of the shift-mode crossings
----------------------------------------

In shift mode one clock drives all five trees, so every functional path from one domain's register into
another's D pin is timed for hold across trees whose insertion differs by up to 150 ps. While shifting,
``scan_en`` is high and every scan flop takes SI, so such a path is never captured, but the kit's scan
flop checks hold on D whatever SE holds. The shift constraints now drop those checks by name: from the
Gray pointers, the stamp count, the flush and settings handshakes and the held settings to the
synchronizers' first stages and the lane's settings register, and from the elastic buffers' entries to
any D pin (they are read only by the core). Every SI path keeps its checks. Sign-off's exceptions check
judges that each exception has a reason and matches real paths.

``scripts/hold_buffers.py`` counts the hold buffers of each final netlist by the paths they serve:

=========================== ================ ================
class                       r10              r11
=========================== ================ ================
lane input ports            705 (58.5 um2)   747 (61.9 um2)
SRAM pins                   1,534 (129.7)    1,641 (137.9)
crossings in shift mode     3,890 (320.3)    0
other                       1,419 (107.0)    2,751 (205.6)
total                       7,548 (615.5)    5,139 (405.5)
=========================== ================ ================

Of the r10 crossing buffers, 3,685 served the elastic buffer entries, 143 the write pointers, 36 the
flush acknowledges and 26 the settings acknowledges; all ended on D pins. The class "other" grew by
the routed repair's 1,423 buffers, which mostly serve core registers alone.

The Gray buses lost their shift-mode buffers too. From ``make checks`` (``scripts/gray_report.py``),
worst over the four links, against 678 ps of launch and 340 ps of spread:

=============================== ====================== ======================
bus, slow corner                r10 launch / spread    r11 launch / spread
=============================== ====================== ======================
stamp count (48 bits)           391.1 / 116.6          397.6 / 118.5
read pointers                   360.0 / 63.6           360.4 / 61.7
write pointers                  523.7 / 137.9          221.5 / 37.3
=============================== ====================== ======================

At the fast corner the write pointers went from 273.1 / 69.5 to 125.1 / 20.0 ps.

Figures
-------

=================================== ============ ============
figure (flow's own reports)         r10          r11
=================================== ============ ============
setup after the tree, slow          +0.1         +21.6
setup at global route, slow         +15.0        +21.1
setup routed, slow                  +11.7        +33.4
hold routed, fast (both modes)      +6.3         +10.1
router violations                   0            0
cell area of the final stage, um2   31,436       31,126
cells of the routed netlist         166,067      163,578
SLVT share                          3.7%         3.3%
=================================== ============ ============

The r10 routed figures are on the router's extraction and the r11 ones on the open extraction, so the
setup gain is mostly the extraction. The gain after the tree, where both runs estimate the wires alike,
comes from the shift-mode hold buffers that are gone.

The clock trees did not change: core insertion 278.4 ps at the slow corner with 37.0 ps of skew (271.7
and 36.1 on r10), lanes 119.4 to 133.3 ps.

Not checked here
----------------

Sign-off's figures for r12 are in its own record (``s3-signoff-r12.rst``). The scan shift simulation
through every chain runs on r12's final netlist as part of ``make signoff``.

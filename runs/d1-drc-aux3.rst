d1: V0.M1.AUX.3 at pin contacts
===============================

Sign-off's drc check fails flow run r10 (``build/flow``, GDS hash ``4c7e1bf6``) on rule
``V0.M1.AUX.3``, which wants each V0 exactly as wide as its M1 across the M1's length. The deck runs on
100 of the die's 500 windows per run, so the layout was checked again with other seeds, one run at a
time with ``-j 4``, and a rerouted copy was checked on the same windows.

Windows
-------

The windows are not on a 10 um grid. Each window GDS holds the shapes that touch a box of 1/25 of the
die's width by 1/20 of its height (9.979 by 9.626 um), grown by a halo of 0.6 um. A window's place was
taken as the box that every M2, V1, V2 and M3 shape in its GDS touches (script ``build/h8/coverage.py``,
table in ``build/h8/windows.json``). The default seed drew 98 of the same 100 windows on r9 (full2) and
r10 (ir-final), so reruns without ``--seed`` add almost nothing.

Every run below judged the same files of r10 (GDS hash ``4c7e1bf6``), each with ``signoff run
signoff/woldgate_tap.toml --only drc --seed N --out build/signoff/drc-sN -j 4``. Run ir-final is the
earlier run without ``--seed``, and drc-s1 was started separately on the same files.

=========== ======= ============= ============ ============ ================== ===========
run         seed    new windows   covered      time (s)     V0.M1.AUX.3        stock
=========== ======= ============= ============ ============ ================== ===========
ir-final    none    100           100          1826         1                  109,173
drc-s1      1       78            178          1461         0                  108,481
drc-s2      2       60            238          1250         2 (2 new)          112,303
drc-s3      3       34            272          1151         3 (0 new)          111,016
drc-s4      4       29            301          1115         3 (1 new)          111,661
drc-s5      5       23            324          1196         1 (0 new)          110,737
drc-s6      6       21            345          1132         2 (0 new)          110,254
=========== ======= ============= ============ ============ ================== ===========

The last column counts the markers of STOCK rules, which are not judged. Each marker was reported by
every run whose windows hold it, and by no other, which bears out the
window places.

Full coverage was not reached. The draws are independent, so each run adds about a fifth of the
windows still unchecked, and every window would take about 25 runs, over 9 hours at 20 minutes a run.
After seven runs 345 of the 500 windows (69%) were checked, and 155 never were (listed in
``build/h8/covered.json``). At the rate seen, four markers in 345 windows, they may hold about two more.

Markers
-------

No rule other than ``V0.M1.AUX.3`` failed in any run. Every other marker lies in a STOCK rule.

Four markers were found on r10, and two on r9 (full2). Places are the marker boxes' centres, in um.

====== ================ ================================ ==================================== ================================== ======================
layout place            marked cell                      left neighbour                       right neighbour                    runs that saw it
====== ================ ================================ ==================================== ================================== ======================
r10    (82.99, 52.52)   ``_181520_`` OR2x2 L, FN         ``_182108_`` OR2x2 L, N              ``_181581_`` INVx1 R, N            ir-final, s3, s5, s6
r10    (74.85, 161.06)  ``_214333_`` OR2x2 R, N          ``_212006_`` OA211x2 R, N            ``rebuffer814`` INVx1 SL, N        s2, s3, s4
r10    (24.54, 91.94)   ``_257125_`` OAI22x1 R, N        ``hold15479`` BUFx2 R, N             ``FILLER_336_440`` DECAPx1 R, N    s2, s3, s4, s6
r10    (35.97, 158.89)  ``_208323_`` OR2x2 R, N          ``FILLER_584_644`` FILLERxp5 L, N    ``_208333_`` XOR2x1 R, N           s4
r9     (171.05, 127.58) ``_250259_`` AO21x1 R, N         ``FILLER_468_3136`` DECAPx4 R, N     ``FILLER_468_3152`` DECAPx2 R, N   full2
r9     (128.13, 120.56) ``_233821_`` OR2x2 R, FN         ``FILLER_442_2347`` FILLERxp5 R, N   ``_233815_`` AND2x2 L, FN          full2
====== ================ ================================ ==================================== ================================== ======================

Masters are ``NAME_ASAP7_75t_L`` (LVT), ``_R`` (RVT) and ``_SL`` (SLVT). Each marker is an 18 by 18 nm
box on one V0 of the marked cell: the B input of ``OR2x2`` (0.063 um from the cell's left edge, or 0.261
when it is flipped), the A1 input of ``AO21x1`` (0.081 um) and the B2 input of ``OAI22x1`` (0.243 um).

The neighbours come from each layout's ``final/woldgate_tap.def`` and the cell LEFs (script
``build/h8/neighbours.py``). The markers lie near either edge of a cell and in the middle of one, beside
logic cells of all three flavours, decaps and fillers, in both orientations. What they share is not an
abutment but the pin under them.

Cause
-----

Each marked V0 is the contact of an input pin whose M1 is exactly as wide as the V0 there, as the kit
draws it. In ``OR2x2`` (pin B) and ``AO21x1`` the V0 sits on a horizontal arm of 18 nm, flush at top
and bottom. In ``OAI22x1`` it sits on a vertical bar of 18 nm, flush at left and right. The cells in the
GDS are the kit's own (``gds/cells`` passed), so the cells alone are clean.

The extra M1 is the router's. ``flow/route.tcl`` and ``flow/eco.tcl`` run ``detailed_route
-bottom_routing_layer M1``, while global routing and ``set_routing_layers`` start at M2. The router then
draws short M1 wires from a pin's access point to VIA12s on the M2 tracks, and those wires land on the
pin across its V0. At (82.99, 52.52) net ``net12250`` enters the B pin of ``_181520_`` from an M2 track
below and leaves on the track above:

.. code-block:: text

   NEW M1 ( 82989 52515 ) ( * 52533 )
   NEW M1 ( 82989 52497 ) ( * 52515 )
   NEW M1 ( 82989 52533 ) VIA12
   NEW M1 ( 82989 52497 ) VIA12

That wire is 18 nm wide and runs from y = 52.486 to 52.544 um across the pin's arm (52.506 to 52.524),
so the merged M1 now stands beyond the V0 on all four sides. At (24.54, 91.94) two M1 wires of the pin's
net run on the tracks either side of the half-track pin bar of ``OAI22x1``, and merge with it into an M1
54 nm wide around the V0. The two markers on r9 have the same form, an M1 wire and VIA12 along the arm
of ``AO21x1`` and of ``OR2x2``.

The kit's technology LEF says of M1 that only landing on pins is allowed, and the platform's own
``MIN_ROUTING_LAYER`` is M2. r10 has 61,218 M1 wire segments in 54,139 of its 161,748 nets (1,877 um in
all), 53,975 of them 18 nm long or less. Only those that land across a V0 on a pin of the V0's width
break the rule, about one in 86 windows.

Fix
---

Let the router start at M2, as the global router and ``set_routing_layers`` already do. In the flow of
r10 that is ``flow/route.tcl`` lines 16 and 17:

.. code-block:: tcl

   # Route in detail on M2 to M7; M1 keeps to the cells' pins, and M8 and M9 stay for power
   detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \

and ``flow/eco.tcl`` line 23, the same ``-bottom_routing_layer $min_signal_layer``. No placement rule,
padding or ``dont_use`` is needed, and nothing changes in ``flow/gds.py``. The routed stages must run
again. Commit 7687a80 makes exactly this change (now ``flow/route.tcl`` line 19 and ``flow/eco.tcl``
line 28); no layout of the flow with it was judged here.

Prototype
---------

The final database of r10 was read in one router session (``build/h8/route_m2.tcl``, 4 threads), every
signal wire was removed, and the design was routed again by ``global_route`` and ``detailed_route
-bottom_routing_layer M2`` with the flow's layers and adjustments. Cells, fillers, taps and the grid were
left as they were, so every row stays filled. The DEF was streamed by ``flow/gds.py`` into
``build/h8flow/final``, with r10's netlist beside it, and judged by ``signoff run
signoff/woldgate_tap.toml --only drc -D flow=h8flow --seed 3 --out build/signoff/h8-s3 -j 4``. Seed 3
drew the same 100 windows as on r10, and they hold all three r10 markers.

========================================== ===================== =====================
figure                                     r10                   prototype (h8)
========================================== ===================== =====================
M1 wire                                    1,877 um, 61,218 seg. 0
M2 wire                                    171,251 um            150,388 um
M3 to M7 wire                              677,211 um            699,616 um
total wire                                 850,342 um            850,006 um
vias                                       1,535,013             1,558,203
router violations                          0                     0
detailed route, wall time on 4 threads     40 s                  28 s
setup WNS at SS                            +11.7 ps              +23.9 ps
hold, worst (fast corner)                  +6.3 ps               +5.7 ps
V0.M1.AUX.3 markers, seed-3 windows        3                     0
stock markers, seed-3 windows              111,016               110,504
========================================== ===================== =====================

.. code-block:: text

   r10, drc-s3   fail rule/V0.M1.AUX.3: 3 of 'V0 must exactly be the same width as M1 ...' at
                 (74.85, 161.06), (82.99, 52.52), (24.54, 91.94)
   h8,  h8-s3    PASS  drc  3 of 3 items passed, 1148 s

At the four r10 marker places the prototype reaches the same pins without crossing the V0. The B pin
of ``_181520_`` is now entered by a VIA12 on its vertical bar at x = 83.025 um, whose M1 is as wide as
the bar, and the arm under the V0 is as the kit draws it. The router ended with no violation after its
fifth pass, and ``check_antennas`` and ``check_placement`` passed. The stock markers of the same windows
fell from 111,016 to 110,504. Every marker of ``M1.S.4-5`` (51) and ``M1.S.6`` (64) went, and 920 of
the 944 of ``V1.S.4``, while ``M4.S.5`` rose from 1,880 to 2,246 and ``M5.S.5`` from 277 to 338. The timing figures are the
route stage's own report on the open extraction (``build/h8flow/reports/9_h8.rpt`` against r10's
``reports/9_final.rpt``).

Not done
--------

- Sign-off judged the prototype on one seed, 100 windows. Its other 400 windows, and timing, power, lvs
  and the rest of sign-off on it, were not run.
- The flow itself was not changed or run. The prototype rerouted the final database in one session and
  skipped the routed repair of ``flow/eco.tcl``, which on r10 repaired nothing.
- 155 of r10's 500 windows were never checked. The fourth r10 marker, at (35.97, 158.89), lies outside
  seed 3's windows, so in the prototype its place was only looked at in the GDS.
- Run drc-s6 ended FAIL rather than OPEN, because the pending list no longer holds this item.

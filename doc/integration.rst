Woldgate-TAP integration notes
==============================

Woldgate-TAP is a hard block for the data-logger chip, one flat level named
``woldgate_tap`` in ASAP7. The chip carries two of them, one for each group of four
camera links. The four PHYs of a block abut its west edge, and the output stream,
the configuration stream and the chip time base connect on its east edge. These
notes give what you need to place the block, connect it and time it. The ports,
their protocols and the reset rules are specified in the Woldgate-TAP interface.
Layout figures are those of release 1.6, flow run r38, built at commit 568894a
and signed off by sign-off run s19, unless a sentence names another layout.
Release 1.6 keeps the outline, the rows and every pin that the block has had
since release 1.1.

Outline and pins
----------------

The outline is a rectangle of about 1.3:1, long west to east. From release 1.2 the
outline, the rows and every pin's layer, position and size are fixed inputs of the
layout, written once from release 1.1's layout (flow run r18), so a netlist change no
longer moves them. The abstracts of releases 1.2 to 1.6 equal release 1.1's in
size and in every pin shape; on release 1.6 the project's floorplan check found
the die and all 478 signal pins on the abstract's layer and place.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die size
     - 246.24 × 190.08 um
   * - core area
     - 244.08 × 187.92 um, 1.08 um from each edge of the die
   * - pin layers
     - M4 and M6 on the west and east edges
   * - routing layers used by the block
     - M1 to M7 for signals, M8 and M9 for power

The lane ports are on the west edge, link 0 at the north. The pins of each link
(data, valid, status, reset and its scan chain) lie within that link's quarter of
the edge, with ``lane_clk{n}`` in the middle of them, so that the PHY of link *n*
abuts that quarter. The core-side ports are on the east edge, with ``core_clk``
at its middle. The west edge has 292 pins and the east edge 186. The exact pin
positions are in the LEF view.

Abstract change from release 1.0 to 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A chip floorplanned around release 1.0 must follow more than the outline when it
takes release 1.1 or a later one. The die shrank by 3.24 um in x and 2.43 um in y, every east
pin moved with the east edge, the east pins were spread over 90 um around
``core_clk``, and the west pins moved with the core height, so the PHYs' abutment
must follow too. Each lane clock stays at the middle of its link's quarter, which
moved with the core height. The tables below come from a comparison of flow run
r14's LEF (release 1.0) with flow run r18's (release 1.1), written by
``scripts/abstract_change.py``. A position is the middle of the pin's shape, in um
from the die's lower left corner.

============== ========================= ========================= =============
Item           Release 1.0 (r14)         Release 1.1 (r18)         Change
============== ========================= ========================= =============
Die            249.48 x 192.51           246.24 x 190.08           -3.24 x -2.43
Core           247.32 x 190.35           244.08 x 187.92           -3.24 x -2.43
East pins span 0.732 to 116.560 (115.83) 50.028 to 139.692 (89.66)
============== ========================= ========================= =============

The core keeps its 1.08 um margin inside the die, so the core sizes follow from the die sizes. Every east pin's x moved with the east die edge, by the die width change.

Pin groups
^^^^^^^^^^

A move is the change of a pin's y along its edge. The largest move of each group names its pin, and the last column counts the pins that changed layer.

==== ========================== ==== ================== ================== ======================== =============
Edge Group                      Pins y in 1.0           y in 1.1           Largest move             Layer changes
==== ========================== ==== ================== ================== ======================== =============
west lane clocks                4    25.360 to 167.196  25.068 to 165.036  -2.160 (lane_clk0)       3
west lane scan ports            8    2.128 to 190.096   2.128 to 187.932   -46.612 (scan_in[1])     4
west lane0 valid, status, reset 6    150.160 to 150.544 148.332 to 148.764 -1.872 (lane0_status[2]) 5
west lane0_data                 64   144.876 to 150.060 143.056 to 148.240 -5.564 (lane0_data[0])   25
west lane1 valid, status, reset 6    97.356 to 104.556  97.212 to 101.100  -3.456 (lane1_valid)     3
west lane1_data                 64   102.972 to 114.924 104.080 to 114.348 +11.376 (lane1_data[0])  37
west lane2 valid, status, reset 6    90.448 to 92.028   92.368 to 92.944   +2.300 (lane2_valid)     4
west lane2_data                 64   85.260 to 95.248   84.880 to 93.904   -9.548 (lane2_data[17])  30
west lane3 valid, status, reset 6    41.916 to 42.348   41.340 to 41.772   -0.576 (lane3_status[0]) 0
west lane3_data                 64   42.448 to 47.632   41.872 to 47.056   +4.032 (lane3_data[1])   22
east cfg                        35   87.276 to 92.316   91.728 to 114.444  +23.420 (cfg_data[6])    18
east core scan ports            16   0.732 to 98.128    50.028 to 139.692  +138.384 (scan_in[8])    1
east core_clk                   1    95.772 to 95.772   94.620 to 94.620   -1.152 (core_clk)        0
east core_rst_n                 1    93.900 to 93.900   102.684 to 102.684 +8.784 (core_rst_n)      0
east out control                4    92.892 to 94.908   67.692 to 84.540   -26.064 (out_credit)     0
east out_data                   64   89.292 to 106.000  55.068 to 126.252  -49.324 (out_data[18])   29
east scan_en                    1    101.388 to 101.388 138.876 to 138.876 +37.488 (scan_en)        0
east time_base                  64   62.032 to 116.560  70.236 to 138.012  +75.456 (time_base[42])  32
==== ========================== ==== ================== ================== ======================== =============

Clocks and representative pins
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=============== ==== ========================= ========================= ====== =======
Pin             Edge Release 1.0: layer (x, y) Release 1.1: layer (x, y) dx     dy
=============== ==== ========================= ========================= ====== =======
lane_clk0       west M4 (0.0420, 167.196)      M4 (0.0420, 165.036)      +0.000 -2.160
lane_clk1       west M6 (0.0345, 119.632)      M4 (0.0420, 118.092)      +0.007 -1.540
lane_clk2       west M4 (0.0420, 72.876)       M6 (0.0345, 72.016)       -0.007 -0.860
lane_clk3       west M6 (0.0345, 25.360)       M4 (0.0420, 25.068)       +0.007 -0.292
core_clk        east M4 (249.4380, 95.772)     M4 (246.1980, 94.620)     -3.240 -1.152
lane0_data[0]   west M4 (0.0420, 148.620)      M6 (0.0345, 143.056)      -0.007 -5.564
lane1_valid     west M4 (0.0420, 104.556)      M4 (0.0420, 101.100)      +0.000 -3.456
lane_rst_n2     west M4 (0.0420, 92.028)       M6 (0.0345, 92.560)       -0.007 +0.532
lane3_status[3] west M6 (0.0345, 42.064)       M6 (0.0345, 41.488)       +0.000 -0.576
scan_in[0]      west M6 (0.0345, 190.096)      M4 (0.0420, 187.932)      +0.007 -2.164
scan_out[3]     west M6 (0.0345, 41.872)       M4 (0.0420, 39.756)       +0.007 -2.116
out_data[0]     east M4 (249.4380, 105.996)    M4 (246.1980, 65.196)     -3.240 -40.800
out_valid       east M6 (249.4455, 93.520)     M6 (246.2050, 74.448)     -3.240 -19.072
cfg_data[0]     east M6 (249.4455, 90.832)     M6 (246.2050, 107.920)    -3.240 +17.088
cfg_ready       east M4 (249.4380, 87.852)     M6 (246.2050, 91.728)     -3.233 +3.876
time_base[0]    east M4 (249.4380, 99.084)     M6 (246.2050, 88.272)     -3.233 -10.812
core_rst_n      east M4 (249.4380, 93.900)     M4 (246.1980, 102.684)    -3.240 +8.784
scan_en         east M4 (249.4380, 101.388)    M4 (246.1980, 138.876)    -3.240 +37.488
scan_in[4]      east M6 (249.4455, 0.976)      M6 (246.2050, 50.192)     -3.240 +49.216
scan_out[11]    east M4 (249.4380, 97.356)     M6 (246.2050, 52.496)     -3.233 -44.860
=============== ==== ========================= ========================= ====== =======

Lane clocks
^^^^^^^^^^^

Each lane clock is placed in the middle of its link's quarter of the core height, so it moves by the core height change times the share of the core below that middle. The rest comes from snapping to a track.

========= ================== ================== ============= ======
Pin       Quarter middle 1.0 Quarter middle 1.1 Expected move Move
========= ================== ================== ============= ======
lane_clk0 167.636            165.510            -2.126        -2.160
lane_clk1 120.049            118.530            -1.519        -1.540
lane_clk2 72.461             71.550             -0.911        -0.860
lane_clk3 24.874             24.570             -0.304        -0.292
========= ================== ================== ============= ======

Pin shapes
^^^^^^^^^^

Each cell gives the number of pins on that edge and layer, and their shape sizes in um (across the edge by along it).

==== ===== ================== ==================
Edge Layer Release 1.0        Release 1.1
==== ===== ================== ==================
west M4    167: 0.084 x 0.024 168: 0.084 x 0.024
west M6    125: 0.069 x 0.032 124: 0.069 x 0.032
east M4    106: 0.084 x 0.024 108: 0.084 x 0.024
east M6    80: 0.069 x 0.032  78: 0.070 x 0.032
==== ===== ================== ==================

Resets
------

Both kinds of reset are asynchronous and active low. Each asserts its domain at
once and is released inside the block by a synchronizer of two flops, so you can
assert and release it at any time, with no timing to any clock. The path from each
reset pin to its synchronizers is bounded at 678 ps and has no hold check.

.. list-table::
   :header-rows: 1
   :widths: 18 16 30 36

   * - reset
     - domain
     - minimum low time
     - while it is low
   * - ``core_rst_n``
     - ``core_clk``
     - 8 core cycles (5.42 ns)
     - ``out_valid`` low from the next core edge, ``cfg_ready`` low,
       ``out_credit`` ignored
   * - ``lane_rst_n{n}``
     - ``lane_clk{n}``
     - 4 lane cycles (16 ns), also with the lane clock stopped
     - words on the lane's ports dropped

You must reset the output receiver and the configuration source together with
``core_rst_n``. A core reset cuts a record that is leaving and a configuration
packet that is arriving, and only a receiver and a source that are reset with the
block start again in step with it.

The credit counter is zero after a core reset. After ``core_rst_n`` rises, the
receiver must wait at least 16 core cycles before its first ``out_credit`` pulse,
because the core leaves reset up to 3 core edges after the rise and a pulse before
then may be lost. It then grants its whole depth again, one pulse per word of
room, and never more than 1,023 credits ahead of the words received. The first
record after a core reset is a time record.

A core reset also flushes every link's elastic buffer, which ends after six lane
edges and the lane's answer (at most 44.1 ns after the reset at the lowest lane
rate), and sends every link's lane settings again from 15 core cycles after the
reset. Each PHY can reset its own lane with ``lane_rst_n{n}`` at any time, also
with its clock stopped. The core and the other links go on, the link's queues keep
their records, and the configured lane settings return by themselves when the lane
leaves reset. While a lane clock is stopped the core still sees the lane reset,
and the link stays empty until the clock returns and the flush has counted six
lane edges. A lane clock that starts late after power-up behaves the same, if its
``lane_rst_n{n}`` was asserted.

At full load the four links need about 72% of the output's cycles, whatever the
cable delays and at every ``SYMBOLS_PER_CYCLE`` (the Woldgate-TAP plan, section
Output capacity), and no record is dropped while every credit is granted. The
receiver must return credits at that rate on average, or the queues fill and
records are dropped and counted.

Lane-port timing
----------------

The PHY forwards its word clock with the data, so every figure below counts from
the rising edge of ``lane_clk{n}`` at the block's pin. The lane trees are kept
shallow for this reason. A deep tree delays the capturing flops' clock past the
end of the PHY's 100 ps hold, and the data path would need long delay chains.

The tables below are generated by ``scripts/lane_datasheet.py`` from the Liberty views
``woldgate_tap_slow.lib`` and ``woldgate_tap_fast.lib``, the clock report
(``scripts/clock_report.py``) and the budgets of ``constraints/woldgate_tap_func.sdc``,
for flow run r38, the layout of release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 40 13 13 34

   * - parameter
     - min
     - max
     - source
   * - ``lane_clk{n}`` period
     - 3,998.8 ps
     -
     - functional constraints (250 MHz plus 300 ppm)
   * - ``lane_clk{n}`` high or low time
     - 73.2 ps
     -
     - minimum pulse width of the slow view, worst entry (``lane_clk3``)
   * - PHY data valid after the edge (``lane{n}_data``, ``lane{n}_valid``,
       ``lane{n}_status``)
     -
     - 1,400 ps
     - required of the PHY, maximum input delay of the functional constraints
   * - PHY data held after the edge
     - 100 ps
     -
     - required of the PHY, minimum input delay of the functional constraints
   * - block setup time at the pin, limit
     -
     - 2,478.8 ps
     - period less the PHY's 1,400 ps and 120 ps of setup uncertainty
   * - block setup time at the pin, slow
     -
     - 137.7 ps
     - slow view, worst table entry (``lane2_data[53]``)
   * - block setup time at the pin, fast
     -
     - 62.2 ps
     - fast view, worst table entry (``lane2_data[53]``)
   * - block hold time at the pin, limit
     -
     - 92 ps
     - the PHY's 100 ps less 8 ps of hold uncertainty
   * - block hold time at the pin, slow
     -
     - 60.7 ps
     - slow view, worst table entry (``lane0_data[57]``)
   * - block hold time at the pin, fast
     -
     - 48.2 ps
     - fast view, worst table entry (``lane3_status[3]``)
   * - lane clock insertion delay, pin to flops, limit
     -
     - 150 ps
     - clock report
   * - lane clock insertion delay, slow
     - 124.5 ps
     - 149.0 ps
     - clock report, slow corner, over the four lanes
   * - lane clock insertion delay, fast
     - 79.3 ps
     - 94.3 ps
     - clock report, fast corner, over the four lanes
   * - lane clock skew, limit
     -
     - 60 ps
     - clock report
   * - lane clock skew, slow
     - 17.2 ps
     - 25.5 ps
     - clock report, slow corner, over the four lanes
   * - lane clock skew, fast
     - 15.0 ps
     - 23.6 ps
     - clock report, fast corner, over the four lanes
   * - input capacitance of a lane data, valid or status pin, slow
     -
     - 1.19 fF
     - slow view (``lane2_data[11]``)
   * - input capacitance of a lane data, valid or status pin, fast
     -
     - 1.26 fF
     - fast view (``lane2_data[11]``)
   * - input capacitance of ``lane_clk{n}``, slow
     - 5.56 fF
     - 7.93 fF
     - slow view, over the four lanes
   * - input capacitance of ``lane_clk{n}``, fast
     - 6.02 fF
     - 8.39 fF
     - fast view, over the four lanes
   * - ``lane_rst_n{n}`` low time
     - 4 lane cycles
     -
     - Woldgate-TAP interface, section Resets
   * - ``lane_rst_n{n}`` delay, pin to the synchronizers
     -
     - 678 ps
     - functional constraints, no hold check

Each lane's worst setup and hold times are the largest entries of its pins' tables in
each view. The insertion delay is that of the clock report, which times the trees with
the constraints' drivers and derates.

.. list-table::
   :header-rows: 1
   :widths: 8 13 13 13 13 13 13 14

   * - lane
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
     - insertion, slow
     - insertion, fast
     - clock report
   * - 0
     - 113.8 ps
     - 56.5 ps
     - 60.7 ps
     - 47.6 ps
     - 129.5 ps
     - 83.9 ps
     - ok
   * - 1
     - 117.5 ps
     - 55.7 ps
     - 59.7 ps
     - 47.1 ps
     - 124.5 ps
     - 79.3 ps
     - ok
   * - 2
     - 137.7 ps
     - 62.2 ps
     - 42.1 ps
     - 41.9 ps
     - 149.0 ps
     - 94.3 ps
     - ok
   * - 3
     - 120.4 ps
     - 56.2 ps
     - 59.4 ps
     - 48.2 ps
     - 141.0 ps
     - 92.1 ps
     - ok

The clock report bounds the insertion delay of each lane tree at 150 ps at both corners.
Its verdict is ok for lanes 0, 1, 2 and 3. The clock report as a whole fails, with exit
status 1, on func slow register clock gates and shift slow register clock gates. The
data sheet states these figures as timed and does not judge them.

The setup and hold columns were checked against the routed block itself, timed at both
corners on the final netlist and parasitics with the functional constraints as the views
were written, without the constraints' drivers and without derates, and with clock/data
transitions of 0/0, 20/20 and 0/160 ps. A transition between two entries of a table's
axis takes the value interpolated between them. The input delay and the clock
uncertainty were set to zero, so that the slack of each pin gives its own setup or hold
time. Five or six pins of each lane were timed, 23 in all: ``lane{n}_data[0]``,
``lane{n}_data[63]``, ``lane{n}_valid``, ``lane{n}_status[0]`` and the pins with the
lane's worst setup and hold entries in the slow view. The clock-to-output arcs of
``scan_out[0]`` to ``scan_out[3]``, the outputs of the lane chains, were checked the
same way at a load on the tables' grid. All 616 checks agree with the views within the
tolerance of 3 ps, setup and hold within 0.19 ps and clock to output within 0.64 ps.

The setup limit is the lane period less the PHY's 1,400 ps and 120 ps of setup
uncertainty, and the hold limit is the PHY's 100 ps less 8 ps of hold uncertainty.
The functional constraints model the PHY with an input delay of 1,400 ps (maximum)
and 100 ps (minimum) on ``lane_clk{n}``, and the sign-off checks count the lane
ports from the clock pin. Every status bit is used, so you must connect all four.

The setup and hold times of the views are the worst entries of their tables, so
they hold at any clock and data transition in those tables. The views carry no
clock uncertainty, so the chip's own uncertainty applies to them.

East-edge ports
---------------

The east-edge budgets count from the mean arrival of ``core_clk`` at the block's
registers, and the chip's tree must give the neighbours' registers the same
arrival (see Clocks). The constraints model each input as driven by a
``BUFx4_ASAP7_75t_R`` and each output as loaded with 4 fF, and the clock pins as
driven by a ``BUFx8_ASAP7_75t_R``. Minimum input and output delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ports
     - delay outside the block
     - left inside the block, setup uncertainty of 20 ps taken
   * - ``cfg_data``, ``cfg_valid``, ``cfg_last``
     - 305 ps input
     - 352.9 ps
   * - ``time_base``, ``out_credit``
     - 373 ps input
     - 284.9 ps
   * - ``out_data``, ``out_valid``, ``out_sop``, ``out_eop``, ``cfg_ready``
     - 340 ps output
     - 317.9 ps
   * - ``core_rst_n``, ``lane_rst_n{n}``
     - none
     - 678 ps to the reset synchronizers, no hold check

Release 1.6 meets these budgets and every path inside the block on extracted
wires, with 39.4 ps of setup slack at the slow corner in functional mode, and
9.6 ps of hold slack at the fast corner in functional mode and 10.8 ps in shift
mode (sign-off run s19).

Flat timing at the top reads hold inside a block a few picoseconds worse than the
block's own timing, so the block closes with at least 5 ps of hold. The flow
repairs hold to a margin of 10 ps before routing, and the routed repair repairs
again until hold reaches 7 ps and setup 12 ps on the same extraction as sign-off.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 14 40 28

   * - clock
     - period
     - insertion, slow / fast
     - skew, slow / fast
   * - ``core_clk``
     - 677.9 ps
     - 291.0 / 179.1 ps, mean 251.0 / 152.9 ps
     - 33.3 / 25.8 ps
   * - ``lane_clk0`` to ``lane_clk3``
     - 3998.8 ps
     - 124.5 to 149.0 / 79.3 to 94.3 ps
     - 17.2 to 25.5 / 15.0 to 23.6 ps

The figures are those of the project's clock report on flow run r38, as
``make signoff`` ran it in sign-off run s19 and ``make datasheet`` again for the
views. Every lane tree is within the plan's own bound of 150 ps at both corners.
The latest is ``lane_clk2``, 149.0 ps at the slow corner.

Insertion is the latest arrival at a flop's clock pin, counted from the block's
clock pin, and the mean is the average over the domain's flops of the middle of
each flop's early and late arrival. The project's clock report limits the
insertion to 380 ps for ``core_clk`` and 150 ps for each lane clock, and the skew
to 60 ps. It also holds the sinks of every clock gate, 708 with the copies that
the tree stage makes, within 10 ps of the free registers beside them. They lie
within −3.9 to +5.6 ps at the slow corner and −5.1 to +3.6 ps at the fast
corner, and sign-off's own clock checks pass. Two copies, ``clockgate$_37`` and
``clockgate$_83``, are SLVT ``ICGx4`` cells, which the routed repair chose to bring
their registers within the bound; every other clock cell is LVT or RVT.

The chip's tree must balance ``core_clk`` so that the block's registers and their
neighbours see the same arrival, because the east-edge budgets count from the
block's mean arrival. Give the top's tree builder the block's ``core_clk`` pin as
a sink with an insertion of 251.0 ps at the slow corner and 152.9 ps at the fast
corner, the block's mean. The 227 east-edge port registers lie within −8.7 to
−2.1 ps of that mean at the slow corner and −8.5 to −3.7 ps at the fast corner,
against a limit of 25 ps, because sign-off holds port registers within 5% of the
period (33.9 ps) of the mean.

The lane clocks are asynchronous to ``core_clk`` and to each other, and every
crossing is inside the block, so the chip balances them against nothing. Each
PHY's clock and data must reach the block's pins together, as the lane-port
timing assumes. A lane clock may stop, for example while its PHY is down. It
should keep running at its held frequency through uplink slots.

``core_clk`` may stop for up to 4 ns at a time, with at least 200 core cycles
between stops, and the block loses nothing. A longer stop can fill a link's
elastic buffer, and the lane then drops words. The frames that lose words may give
wrong or missing records of that link, and later frames are right.

Two blocks on the chip
----------------------

The chip's two blocks are the same layout. They share the core clock, the time
base and the scan controls, and each has its own PHYs, resets, streams and
registers.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - ports
     - shared
     - what the top must do
   * - ``core_clk``
     - yes
     - drive both pins from the chip's balanced tree, each balanced with the
       insertion above, so that both blocks and all their neighbours see one
       arrival
   * - ``time_base``
     - yes
     - route one bus to both blocks, within the 373 ps input budget at each
   * - ``scan_en``, ``scan_in``
     - yes
     - one tester channel can drive the same pin of both blocks, because their
       chains are the same
   * - ``scan_out``
     - no
     - give each block's chain outputs tester channels or compactor inputs of
       their own
   * - ``lane_clk{n}``, ``lane{n}_data``, ``lane{n}_valid``, ``lane{n}_status``,
       ``lane_rst_n{n}``
     - no
     - connect each block's own four PHYs. The eight lane clocks are
       asynchronous to each other.
   * - ``core_rst_n``
     - either
     - reset each block together with its own output receiver and configuration
       source
   * - ``out_data``, ``out_valid``, ``out_sop``, ``out_eop``, ``out_credit``
     - no
     - give each block its own output receiver and credit return
   * - ``cfg_data``, ``cfg_valid``, ``cfg_last``, ``cfg_ready``
     - no
     - give each block its own configuration source. Both blocks answer the same
       identification value (``32'h5754_4150``), so the chip tells them apart by
       the stream it uses.

Each block stamps its records with its own core-cycle count, which restarts at its
own core reset. Even with one shared ``core_rst_n`` the two counts can differ by a
cycle, because each block leaves reset 2 or 3 core edges after the rise. To relate
the stamps of the two blocks, use each block's time records, which pair its count
with ``time_base`` in the same cycle.

Scan
----

In shift mode the tester drives all five clock pins with one 100 MHz clock and
holds ``scan_en`` high. ``scan_en`` must be held low in functional mode. The
constraints fix ``scan_en`` by case analysis in both modes, so its path through
the block, a tree of buffers and inverters that the scan stage builds and the
timing repair reshapes, is not timed. The pattern must give it time to settle
before a capture edge.

The block has 12 chains, each within one clock domain, so the chains need no
lockup latch. The reset synchronizers and the two-stage synchronizers are left
off the chains as plain flops. The SRAMs are disabled while ``scan_en`` is high.

Every clock gate of the block, 251 on register banks with their 437 copies and
one on each of the 20 SRAM clock pins, takes ``scan_en`` on its test enable.
While ``scan_en`` is high every gate is open, so each flop of a chain takes every shift edge. In capture
each gate follows its functional enable, so a gated flop captures only where
its bank would load in function. Note that OpenSTA passes no edge through a gate
whose test enable is held at 1: if you time shift mode with OpenSTA and hold
``scan_en`` at 1 on the port, hold the scan flops' SE pins at 1 instead, as the
block's shift constraints do when ``shift_enable_at_flops`` is set.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - pins
     - flops per chain
     - ``scan_out`` against ``scan_in``
   * - 0 and 2
     - ``lane_clk0`` and ``lane_clk2``
     - west edge, in their link's quarter
     - 1,200
     - as shifted in
   * - 1 and 3
     - ``lane_clk1`` and ``lane_clk3``
     - west edge, in their link's quarter
     - 1,201
     - inverted
   * - 4 to 10
     - ``core_clk``
     - east edge
     - 2,165
     - inverted
   * - 11
     - ``core_clk``
     - east edge
     - 2,160
     - as shifted in

The chains hold 22,117 scan flops, with the 214 spare flops. Chains 1, 3 and 4
to 10 pass an odd number of inversions, so the tester must expect the complement
of the bits it shifts in on them. The inversions follow the layout's cells and
differ from one layout to the next, so take them from the scan chain list of the
release's views. The project's scan shift simulation shifted 64 bits through
every chain of the final netlist of flow run r38 and checked them
(``make signoff``, sign-off run s19).

The flow stitches the chains after a first, rough placement. Each lane chain holds
every scan flop of its lane domain and runs as a loop from its pins, east through
the upper half of its flops and back west through the lower half. The core flops
are sorted by height into eight bands of equal count, chain 4 the southmost and
chain 11 the northmost, and each band is a loop from the east edge in the same
way. From release 1.2 the tree stage stitches each chain again once the clock
tree is built: the chain keeps its flops and ends, the flops of each leaf net of
the tree follow each other, and the leaves keep the chain's old order, so that few
shift hops join two leaves. The order therefore follows the rough placement and
the clock tree, not the final placement.

The shift constraints let the tester's inputs change 1 to 2 ns after the shift
edge and strobe the outputs once, 2 ns before the next edge, both counted from the
mean arrival of the shift clock over the block's flops. They take the five clock
pins as one clock with no skew between the pins. The five trees are not balanced
against each other, and in shift mode their mean arrivals differ by 146.2 ps at
the slow corner and 89.2 ps at the fast corner. In functional mode the scan
ports are idle and keep the budgets of the configuration ports (305 ps in, 340 ps
out) against their chain's clock.

In shift mode every scan flop takes its scan input, so the functional paths between
clock domains are never captured while shifting. The shift constraints drop the
hold checks of those paths by naming the crossing registers below, towards D pins
only, so every path into a scan input keeps its checks. The synchronizers' first
stages are the one exception to the first sentence: they are on no chain, so they
take whatever arrives while shifting. Their outputs reach only D pins of scan
flops, which are not captured while shifting, so no shifted bit depends on them,
and the scan shift simulation through every chain of flow run r38 passed with
these exceptions in place. The project's hold buffer report finds no hold buffer
on those paths in release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - crossing register
     - direction
     - reaches
   * - ``u_stamp_counter.count_gray`` (Gray count, 12 bits)
     - core to lanes
     - first stage of each lane's count synchronizer
   * - ``u_elastic_buffer.write_gray`` (4 bits)
     - lane to core
     - first stage of the write-pointer synchronizer
   * - ``u_elastic_buffer.read_gray`` (4 bits)
     - core to lane
     - first stage of the read-pointer synchronizer
   * - ``u_elastic_buffer.flush_request``
     - core to lane
     - first stage of its synchronizer
   * - ``u_elastic_buffer.flush_acknowledge``
     - lane to core
     - first stage of its synchronizer
   * - ``u_elastic_buffer.lane_heartbeat``
     - lane to core
     - first stage of its synchronizer
   * - ``u_settings_sender.request``
     - core to lane
     - first stage of the receiver's request synchronizer
   * - ``u_settings_receiver.acknowledge``
     - lane to core
     - first stage of the sender's acknowledge synchronizer
   * - ``u_settings_sender.held`` (22 bits)
     - core to lane
     - the lane's settings register, ``u_settings_receiver.settings``
   * - ``u_elastic_buffer.storage`` (8 entries)
     - lane to core
     - the decoder's gearbox registers, through the read multiplexer

Every register except the count lies in ``link[n].u_lane_link`` of each link.

A capture must never cross between asynchronous domains, because these paths have
no hold check in either mode. Either pulse one domain's clock in each capture, or
treat as unknown the synchronizers' first stages, the core registers that read
the elastic buffer storage and the lanes' settings registers.

Power
-----

The supply pins are the block's M8 and M9 straps of ``VDD`` and ``VSS``. The M9
straps, 22 of ``VDD`` and 23 of ``VSS``, are 1.6 um wide and run north to south over
the whole height of the core, each net's every 10.8 um. The M8 straps, 17 of ``VDD``
and 18 of ``VSS``, run west to east. Connect the chip grid to the M9 straps.

The drop figures assume that each M9 strap is fed along its whole length, which
stands for a chip grid that ties into every M9 strap at least every 10.8 um along
it, as a bump array at that pitch would. Point feeds were tried on flow run r10
only, not on release 1.6: with feeds every 20 um r10 gave 2.4% (16.2 mV on
``VDD`` and 17.2 mV on ``VSS``), and with feeds every 40 um up to 30.4 mV, so a
sparser tie-in uses most of the block's 3% or more.

The block holds its static drop within 3% per rail from its own M9 pins, judged at
sign-off's typical corner, 0.7 V, which is 21 mV. Release 1.6 reads 1.50% on ``VDD``
(10.5 mV) and 0.70% on ``VSS`` (4.9 mV) there (sign-off run s19). The drop in the
chip's grid down to the M9 pins adds to the block's share, so the chip must keep its
own within the rest, about 10.5 mV on ``VDD`` and 16.1 mV on ``VSS``. Release 1.6
draws 91.01 mW on the workload activity at the typical corner (the same run), and
the chip's two blocks twice that. Of the 91.01 mW, 39.68 mW is in the standard
cells, and the rest is the SRAMs as their views charge them and the 42 mW of macro
power that the limits add for the drop. The clock gates pass a core edge only while
their registers or SRAM ports are used, so the block's power depends on its traffic.
The figure is that of the workload run, four lanes at the top rate, and no other
traffic was measured.

Hand-off views
--------------

``make final`` runs synthesis and every layout stage and writes the GDS.
``make views`` then writes a Liberty view for each corner from the final layout and
collects the views in ``build/flow/views``. ``make final`` runs again only the
stages whose inputs have changed. ``make datasheet RUN=<run>`` runs ``make views``,
then writes the lane-port data sheet from the views and the clock report, and fails
if the block disagrees with the views in any of its cross-checks. The views and data
sheet of release 1.6 were written by ``make datasheet RUN=r38`` from flow run r38 at
commit 568894a, whose final layout and netlist sign-off run s19 built again byte for
byte, and the block agreed with the views in all 616 cross-checks. Beside the
views, ``make views`` writes the Gray-bus report, the scan
chain list and a manifest with the commit and each file's checksum, and checks that
neither SDC reads a file. The text files of the release, with the lane-port data
sheet, are kept in ``runs/views``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - view
     - contents
   * - ``woldgate_tap.gds``
     - layout of the block and its macros
   * - ``woldgate_tap.lef``
     - outline, pins on M4 and M6, blockages on M1 to M7 and the M8 and M9 supply
       pins
   * - ``woldgate_tap_slow.lib``, ``woldgate_tap_fast.lib``
     - timing model of the ports at the slow and fast corners, made without
       derates and without the constraints' drivers, so that the chip applies its
       own
   * - ``woldgate_tap.v``
     - Verilog netlist of the routed block with its scan chains
   * - ``woldgate_tap.spef``
     - parasitics of the routed block
   * - ``woldgate_tap_func.sdc``, ``woldgate_tap_shift.sdc``
     - constraints of the functional and shift modes as the layout used them

``make checks`` runs the project's checks on the final layout. Among them, the
Gray-bus report gives the launch delay and bit-to-bit spread of the count bus and
the elastic buffer pointers at both corners, and the clock report gives the trees'
insertion and skew and the east-edge group.

Spare cells and metal-only changes
----------------------------------

From release 1.4 the block holds 214 spare groups in its base layers. Each group
has two NAND2, two NOR2, two inverters, an AOI22, an OAI22, an XOR2, an AND2, an
OR2, a BUFx8, a scan flop and its own TIELO and TIEHI, all named
``spare_<group>_<role>``. Half the groups are LVT and half RVT. They stand on a
13 um staggered grid, at 9.2 um around the merge, configuration unit and time
records, down each SRAM pin channel and along each macro row's inner edge, and
every logic cell of release 1.6 lies within 13.99 um of one
(``build/flow/reports/spare_reach.rst`` gives each group's place). The spare
flops are on the scan chains and on free leaves of the clock trees, so a fix
that uses one needs no new clock or scan connection.

A fix after tape-out is made in metal only, so that the base layers stay. The
make targets named below are those of commit e7d340a, where they take release
1.4's layout as the base; the tree of release 1.6 no longer has them, and release
1.6 has no recorded base digest, so a fix on release 1.6 first needs both for its
own layout. The steps are:

#. Write the RTL and test change as a patch in ``eco/`` and check it on a copy
   (``make eco-source eco-synth eco-bench``).
#. Compare the two synthesized netlists (``scripts/cone_diff.py`` with
   ``--liberty``) and write a change file of ``connect INSTANCE PIN NET`` lines
   that takes spare cells off their ties. A pin of the base may only move to
   another net.
#. ``make metal-eco`` makes the connections on the base's final database,
   routes the touched nets again and stops if a cell was added, moved or
   resized. ``make signoff-eco`` rebuilds the base, stops unless its digest
   equals the released one, makes the change and signs it off with a frozen
   table that keeps the placement, the base layers, the pins and the clock tree.
#. Draw DRC windows on the changed GDS until every window where it differs from
   the base's is checked (``scripts/drc_windows.py --changed-from``), and write
   the views and data sheet of the changed layout (``make datasheet-eco``).

Release 1.5 was such a fix on release 1.4: it set the ``filter`` reset value of
every link to ``3'b011`` and added the read-only ``revision`` register at
``8'h42`` (the Woldgate-TAP interface, section Register values by release), on
nine cells of spare groups beside the configuration unit. Release 1.6 is a new
layout from the RTL and does not carry that change, and all 214 of its spare
groups are unused.

Estimates
---------

The SRAMs have typical-only timing and power views. Every figure that rests on
them is an estimate: the timing of paths to and from an SRAM, which the
constraints derate by 10% each way, the fast-corner hold figure above, the macro
power and the static drop.

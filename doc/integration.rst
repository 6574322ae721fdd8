Woldgate-TAP integration notes
==============================

Woldgate-TAP is a hard block for the data-logger chip, one flat level named
``woldgate_tap`` in ASAP7. The chip carries two of them, one for each group of four
camera links. The four PHYs abut its west edge, and the output stream, the
configuration stream and the chip time base connect on its east edge. These notes
give what you need to place the block, connect it and time it. The ports, their
protocols and the reset rules are specified in the Woldgate-TAP interface.

Outline and pins
----------------

The outline is a rectangle of about 1.3:1, long west to east. Its size is derived
from the netlist (the Woldgate-TAP plan, section Floorplan).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die size
     - 249.48 × 192.51 um
   * - core area
     - 247.32 × 190.35 um, 1.08 um from each edge of the die
   * - pin layers
     - M4 and M6 on the west and east edges
   * - routing layers used by the block
     - M1 to M7 for signals, M8 and M9 for power

The lane ports are on the west edge, link 0 at the north. The pins of each link
(data, valid, status, reset and its scan chain) lie within that link's quarter of
the edge, with ``lane_clk{n}`` in the middle of them, so that the PHY of link *n*
abuts that quarter. The core-side ports are on the east edge, with ``core_clk``
at its middle. The exact pin positions are in the LEF view.

Resets
------

You must reset the output receiver and the configuration source together with
``core_rst_n``. A core reset cuts a record that is leaving and a configuration
packet that is arriving, and only a receiver and a source that are reset with the
block start again in step with it. After ``core_rst_n`` rises, the receiver must
wait at least 16 core cycles before its first ``out_credit`` pulse (the
Woldgate-TAP interface, section Resets and section Words and credits). It then
grants its whole depth again, one pulse per word of room, and never more than
1,023 credits ahead of the words received.

Each PHY may reset its own lane with ``lane_rst_n{n}`` at any time, also with its
clock stopped. The core and the other links go on, and the configured lane
settings return by themselves when the lane leaves reset.

At full load the four links need about 68% of the output's cycles (the
Woldgate-TAP plan, section Output capacity). The receiver must return credits at
that rate on average, or the queues fill and records are dropped and counted.

Lane-port timing
----------------

The PHY forwards its word clock with the data, so every figure below counts from
the rising edge of ``lane_clk{n}`` at the block's pin. The lane trees are kept
shallow for this reason. A deep tree delays the capturing flops' clock past the
end of the PHY's 100 ps hold, and the data path would need long delay chains.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - parameter
     - min
     - max
     - note
   * - ``lane_clk{n}`` period
     - 3998.8 ps
     -
     - 250 MHz plus 300 ppm
   * - ``lane_clk{n}`` high or low time
     - 69 ps
     -
     - minimum pulse width of the slow view
   * - PHY data valid after the edge (``lane{n}_data``, ``lane{n}_valid``,
       ``lane{n}_status``)
     -
     - 1,400 ps
     - required of the PHY
   * - PHY data held after the edge
     - 100 ps
     -
     - required of the PHY
   * - block setup time at the pin
     -
     - 2,478.8 ps
     - limit, 127 ps in the slow view
   * - block hold time at the pin
     -
     - 92 ps
     - limit, 70 ps in the slow view
   * - lane clock insertion delay, pin to flops
     -
     - 150 ps
     - limit, 118.0 to 134.8 ps at the slow corner
   * - lane clock skew
     -
     - 60 ps
     - limit, 3.0 to 5.8 ps at the slow corner
   * - input capacitance of a lane data, valid or status pin
     -
     - 1.22 fF
     - fast view, 1.15 fF in the slow view
   * - input capacitance of ``lane_clk{n}``
     -
     - 12.4 fF
     - 6.5 to 12.4 fF over the four lanes
   * - ``lane_rst_n{n}`` low time
     - 4 lane cycles
     -
     - asynchronous, at most 678 ps from the pin to the synchronizers

The setup limit is the lane period less the PHY's 1,400 ps and 120 ps of setup
uncertainty, and the hold limit is the PHY's 100 ps less 8 ps of hold uncertainty.
The functional constraints model the PHY with an input delay of 1,400 ps (maximum)
and 100 ps (minimum) on ``lane_clk{n}``, and the sign-off checks count the lane
ports from the clock pin. Every status bit is used, so you must connect all four.

The measured setup and hold times are the worst entries of the Liberty views'
tables over every lane pin, so they hold at any input and clock transition in
those tables. The insertion and skew figures are those of flow run r9.

East-edge ports
---------------

The east-edge budgets count from the mean arrival of ``core_clk`` at the block's
registers, which the chip's balanced tree gives to the neighbours as well. The
constraints model each input as driven by a ``BUFx4_ASAP7_75t_R`` and each output
as loaded with 4 fF, and the clock pins as driven by a ``BUFx8_ASAP7_75t_R``.
Minimum input and output delays are 0.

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

Flow run r9 meets these budgets with 17.9 ps of setup slack at the slow corner and
6.5 ps of hold slack at the fast corner over the whole block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - insertion delay
     - skew
   * - ``core_clk``
     - 677.9 ps
     - at most 380 ps, 268.8 ps at the slow corner
     - at most 60 ps, 36.8 ps at the slow corner
   * - ``lane_clk0`` to ``lane_clk3``
     - 3998.8 ps
     - at most 150 ps, 118.0 to 134.8 ps at the slow corner
     - at most 60 ps, 5.8 ps at the slow corner

The core insertion delay matches the chip's neighbours, so that the east-edge
budgets hold from the chip's balanced tree. The east-edge port registers (228 of
them) arrive within 25 ps of the core domain's mean arrival, and within 4.0 ps of
it at the slow corner in flow run r9. The lane clocks are asynchronous
to ``core_clk`` and to each other, and every crossing is inside the block. A lane
clock may stop, for example while its PHY is down. It should keep running at its
held frequency through uplink slots.

Scan
----

In shift mode the tester drives all five clock pins with one 100 MHz clock and
holds ``scan_en`` high. ``scan_en`` must be held low in functional mode. The block
has 12 chains. Chains 0 to 3 hold the flops of the lane domains of links 0 to 3,
and their pins are on the west edge in their link's quarter. Chains 4 to 11 hold
the core flops, and their pins are on the east edge. No chain crosses a domain.
The reset synchronizers and the two-stage synchronizers are not on the chains. The
SRAMs are disabled while ``scan_en`` is high.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flops per chain
     - ``scan_out`` against ``scan_in``
   * - 0 to 3
     - ``lane_clk0`` to ``lane_clk3``
     - 1,193
     - inverted
   * - 4 to 10
     - ``core_clk``
     - 2,134
     - as shifted in
   * - 11
     - ``core_clk``
     - 2,133
     - inverted

The figures are those of the delivered netlist (flow run r9), 21,843 scan flops
in all. Chains 0 to 3 and 11 pass an odd number of inversions, so the tester must
expect the complement of the bits it shifts in. The project's scan shift
simulation shifts 64 bits through every chain of that netlist and checks them.

Power
-----

The supply pins are the block's M8 and M9 mesh, ``VDD`` and ``VSS``, over the
whole block. Connect the chip grid to the M9 stripes. The block's grid is meant to
hold its static drop within 3% per rail from its own pins, at 0.63 V. The drop in
the chip grid up to those pins adds to it, so the chip must keep its own share
within its part of the chip's limit.

The block draws 181.8 mW on the workload activity at the typical corner, 123.5 mW
of it in the macros by their typical-only views, so these are estimates. With that
macro power the worst drop is 5.7% of the supply (40.1 mV on VSS, at the codeword
buffer of link 1) in sign-off run full1, over the 3% limit. The grid must be
strengthened before you can rely on the 3% figure.

Hand-off views
--------------

``make final`` runs synthesis and every layout stage and writes the GDS.
``make views`` then writes a Liberty view for each corner from the final layout
and collects the views in ``build/flow/views``. ``make final`` runs again only the
stages whose inputs have changed. Flow run r9 wrote the delivered views this way, and its
routed netlist was proved equal to the RTL by ``make equiv``.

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

The SRAMs have typical-only timing models. Timing figures that rest on them carry a
10% derate and are estimates.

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

The outline is a rectangle of about 1.3:1, long west to east. Its size comes from
the first synthesis and is given here once the floorplan is fixed.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die size
     - to be filled from the first placement run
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
     - to be filled from the sign-off timing run
     -
     -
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
     - limit, measured value to be filled from the sign-off timing run
   * - block hold time at the pin
     -
     - 92 ps
     - limit, measured value to be filled from the sign-off timing run
   * - lane clock insertion delay, pin to flops
     -
     - 150 ps
     - measured value to be filled from the first clock tree run
   * - lane clock skew
     -
     - 60 ps
     - measured value to be filled from the first clock tree run
   * - input capacitance of a lane pin
     -
     - to be filled from the Liberty view
     -
   * - ``lane_rst_n{n}`` low time
     - 4 lane cycles
     -
     - asynchronous, at most 678 ps from the pin to the synchronizers

The setup limit is the lane period less the PHY's 1,400 ps and 120 ps of setup
uncertainty, and the hold limit is the PHY's 100 ps less 8 ps of hold uncertainty.
The functional constraints model the PHY with an input delay of 1,400 ps (maximum)
and 100 ps (minimum) on ``lane_clk{n}``, and the sign-off checks count the lane
ports from the clock pin. Every status bit is used, so you must connect all four.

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
     - at most 380 ps
     - at most 60 ps
   * - ``lane_clk0`` to ``lane_clk3``
     - 3998.8 ps
     - at most 150 ps
     - at most 60 ps

The core insertion delay matches the chip's neighbours, so that the east-edge
budgets hold from the chip's balanced tree. The east-edge port registers arrive
within 25 ps of the core domain's mean arrival. The lane clocks are asynchronous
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
   * - 0 to 3
     - ``lane_clk0`` to ``lane_clk3``
     - to be filled from the first synthesis run
   * - 4 to 11
     - ``core_clk``
     - to be filled from the first synthesis run

Power
-----

The supply pins are the block's M8 and M9 mesh, ``VDD`` and ``VSS``, over the
whole block. Connect the chip grid to the M9 stripes. The block holds its static
drop within 3% per rail from its own pins, at 0.63 V, with the macro powers of the
Woldgate-TAP plan, section Power plan. The drop in the chip grid up to those pins
adds to it, so the chip must keep its own share within its part of the chip's
limit.

Hand-off views
--------------

The Makefile builds these views from the routed block.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - layout of the block and its macros
   * - LEF
     - outline, pins, blockages on M1 to M7 and the M8 and M9 supply pins
   * - Liberty
     - timing model of the ports at the slow and fast corners
   * - netlist
     - Verilog netlist with scan chains
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - constraints for the functional and shift modes
   * - Gray-bus report
     - launch delay and bit-to-bit spread of the count bus and the elastic buffer
       pointers at both corners

The SRAMs have typical-only timing models. Timing figures that rest on them carry a
10% derate and are estimates.

Woldgate-TAP integration notes
==============================

Woldgate-TAP is a hard block for the data-logger chip, one flat level named
``woldgate_tap`` in ASAP7. The chip carries two of them, one for each group of four
camera links. The four PHYs of a block abut its west edge, and the output stream,
the configuration stream and the chip time base connect on its east edge. These
notes give what you need to place the block, connect it and time it. The ports,
their protocols and the reset rules are specified in the Woldgate-TAP interface.
Layout figures come from flow run r10, the delivered layout, unless a sentence
names another run.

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
at its middle. The west edge has 292 pins and the east edge 186. The exact pin
positions are in the LEF view.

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

A core reset also flushes every link's elastic buffer, which takes at least 32
core cycles, and sends every link's lane settings again from 15 core cycles after
the reset. Each PHY can reset its own lane with ``lane_rst_n{n}`` at any time, also
with its clock stopped. The core and the other links go on, the link's queues keep
their records, and the configured lane settings return by themselves when the lane
leaves reset. While a lane clock is stopped the core still sees the lane reset,
and the link stays empty until the clock returns.

At full load the four links need about 72% of the output's cycles (the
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

Flow run r10 meets these budgets and every path inside the block on extracted
wires, with at least 11.7 ps of setup slack at the slow corner and 6.3 ps of hold
slack at the fast corner over both modes. The final layout has [final run].

Flat timing at the top reads hold inside a block a few picoseconds worse than the
block's own timing, so the block is meant to close with at least 5 ps of hold. The
flow repairs hold to a margin of 10 ps before routing, and after routing it
repairs again only where a slack is negative. The 6.3 ps of flow run r10 meets the
5 ps by the flow's own timing. That path ends at an SRAM's write data, so the
figure is an estimate. Sign-off's timing read 1.8 ps on flow run r9, where the
flow read 6.5 ps (sign-off run full2), so no sign-off run has confirmed the 5 ps
yet.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 12 28 20 24

   * - clock
     - period
     - insertion, slow / fast, flow run r10
     - skew, slow / fast, flow run r10
     - final run
   * - ``core_clk``
     - 677.9 ps
     - 271.7 / 162.3 ps, mean 223.9 / 135.7 ps
     - 36.1 / 22.4 ps
     - [final run]
   * - ``lane_clk0`` to ``lane_clk3``
     - 3998.8 ps
     - 119.8 to 133.5 / 74.0 to 82.4 ps
     - 3.1 to 5.1 / 3.2 to 4.5 ps
     - [final run]

Insertion is the latest arrival at a flop's clock pin, counted from the block's
clock pin, and the mean is the average arrival over the domain's flops. The
project's clock report limits the insertion to 380 ps for ``core_clk`` and 150 ps
for each lane clock, and the skew to 60 ps.

The chip's tree must balance ``core_clk`` so that the block's registers and their
neighbours see the same arrival, because the east-edge budgets count from the
block's mean arrival. Give the top's tree builder the block's ``core_clk`` pin as
a sink with an insertion of 223.9 ps at the slow corner and 135.7 ps at the fast
corner, the block's mean. The 228 east-edge port registers lie within −4.3 to
+0.6 ps of that mean at the slow corner and −3.6 to +0.8 ps at the fast corner,
against a limit of 25 ps, because sign-off holds port registers within 5% of the
period (33.9 ps) of the mean.

The lane clocks are asynchronous to ``core_clk`` and to each other, and every
crossing is inside the block, so the chip balances them against nothing. Each
PHY's clock and data must reach the block's pins together, as the lane-port
timing assumes. A lane clock may stop, for example while its PHY is down. It
should keep running at its held frequency through uplink slots.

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
the block (a tree of ``BUFx4`` buffers, each driving at most 32 loads) is not
timed. The pattern must give it time to settle before a capture edge.

The block has 12 chains, each within one clock domain, so the chains need no
lockup latch. The reset synchronizers and the two-stage synchronizers are left
off the chains as plain flops. The design has no clock gates, and the SRAMs are
disabled while ``scan_en`` is high.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - pins
     - flops per chain
     - ``scan_out`` against ``scan_in``
   * - 0 to 3
     - ``lane_clk0`` to ``lane_clk3``
     - west edge, in their link's quarter
     - 1,193
     - inverted
   * - 4 to 10
     - ``core_clk``
     - east edge
     - 2,134
     - as shifted in
   * - 11
     - ``core_clk``
     - east edge
     - 2,133
     - inverted

The chains hold 21,843 scan flops in all, the same in flow runs r9 and r10. Chains
0 to 3 and 11 pass an odd number of inversions, so the tester must expect the
complement of the bits it shifts in. The project's scan shift simulation shifted
64 bits through every chain of the netlist of flow run r9 and checked them.

The flow stitches the chains after a first, rough placement. Each lane chain holds
every scan flop of its lane domain and runs as a loop from its pins, east through
the upper half of its flops and back west through the lower half. The core flops
are sorted by height into eight bands of equal count, chain 4 the southmost and
chain 11 the northmost, and each band is a loop from the east edge in the same
way. The order therefore follows the rough placement, not the final one.

The shift constraints let the tester's inputs change 1 to 2 ns after the shift
edge and strobe the outputs once, 2 ns before the next edge, both counted from the
mean arrival of the shift clock over the block's flops. They take the five clock
pins as one clock with no skew between the pins. The five trees are not balanced
against each other, and in shift mode their mean arrivals differ by 114.7 ps at
the slow corner and 68.9 ps at the fast corner. In functional mode the scan
ports are idle and keep the budgets of the configuration ports (305 ps in, 340 ps
out) against their chain's clock.

In shift mode every scan flop takes its scan input, so the functional paths between
clock domains are never captured while shifting. The shift constraints drop the
hold checks of those paths by naming the crossing registers below, towards D pins
only, so every path into a scan input keeps its checks. Flow run r10 was built
before these exceptions and carries hold buffers on those paths.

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

The supply pins are the block's M8 and M9 straps of ``VDD`` and ``VSS``. Each net
has 23 M9 straps, 1.6 um wide, running north to south every 10.8 um over the whole
height of the core, and 17 M8 straps running west to east. Connect the chip grid
to the M9 straps.

The drop figures assume that each M9 strap is fed along its whole length, which
stands for a chip grid that ties into every M9 strap at least every 10.8 um along
it, as a bump array at that pitch would. With point feeds every 20 um the trials
of flow run r10 gave 2.4% (16.2 mV on ``VDD`` and 17.2 mV on ``VSS``), and with
feeds every 40 um up to 30.4 mV, so a sparser tie-in uses most of the block's 3%
or more.

The block holds its static drop within 3% per rail from its own M9 pins. Sign-off
measured 1.35% on ``VDD`` (9.46 mV) and 1.25% on ``VSS`` (8.76 mV) at its typical
corner, 0.7 V, in run ir-final on flow run r10. The final layout has [final run].
The worst places are the SRAM clock buffers between the two codeword buffers at
the north and south edges. The drop in the chip's grid down to the M9 pins adds to
the block's share, so the chip must keep its own within the rest of its limit.
The block draws 182.0 mW on the workload activity at the typical corner, 123.5 mW
of it in the macros (the same run), and the chip's two blocks twice that.

Hand-off views
--------------

``make final`` runs synthesis and every layout stage and writes the GDS.
``make views`` then writes a Liberty view for each corner from the final layout
and collects the views in ``build/flow/views``. ``make final`` runs again only the
stages whose inputs have changed. The views there were written from flow run r9,
whose routed netlist was proved equal to the RTL by ``make equiv``. Flow run r10
changed the supply grid and has not written views yet, so the LEF view still shows
the earlier grid's 12 M9 pin shapes a net.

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

Estimates
---------

The SRAMs have typical-only timing and power views. Every figure that rests on
them is an estimate: the timing of paths to and from an SRAM, which the
constraints derate by 10% each way, the fast-corner hold figure above, the macro
power and the static drop.

Woldgate-TAP plan
=================

Woldgate-TAP is a passive tap for four ASA Motion Link lanes. Each lane arrives
on the recovered word clock of its PHY. The block finds the frames of each lane,
stamps every codeword with the core-cycle count, and moves the words into the
core clock through an elastic buffer. In the core, each link has an RS(255,239)
decoder, a link-layer follower that parses the headers and splits video from
control, and its own queues. A merge sends the oldest waiting record of all links
on one 64-bit credit-based output stream, together with configuration replies and
periodic time records.

The block is one flat level, ``woldgate_tap``, laid out in ASAP7. The RTL stays
hierarchical with one module per file. What you see at the ports and registers is
specified in the Woldgate-TAP interface. This plan gives the structure, derives the
sizes and margins, and sets out the floorplan, the clock plan and the power plan.

Design
------

Every link is an identical chain of units. The units below are named as in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - unit
     - domain
     - function
   * - ``lane_link``
     - both
     - Lane front end (sync search, slot tracking, codeword stamps), elastic buffer
       of 8 words with Gray pointers, count synchronizer, lane settings sender and
       receiver, the lane's reset synchronizer and the synchronizer that brings the
       lane reset into the core
   * - ``rs_decoder``
     - core
     - Gearbox to ``SYMBOLS_PER_CYCLE`` bytes a cycle, syndromes, key-equation
       solver (reformulated inversionless Berlekamp-Massey, 25 processing
       elements, 16 iterations), Chien search and Forney, correction from a
       codeword buffer in one ``regfile_64x64``
   * - ``link_follower``
     - core
     - Frame, security and encapsulation headers, slot rules, record building,
       admission to the queues, stamp correction
   * - ``link_queues``
     - core
     - Video queue in two ``ram_256x64`` banks interleaved by word, control and
       uplink queue in one ``ram_128x64``
   * - ``merge``
     - core
     - Oldest record first among ten sources, credit counter, output registers
   * - ``time_record``
     - core
     - Time records from ``time_base`` and the core count
   * - ``config_unit``
     - core
     - Configuration packets, register file, event counters, replies

The parameter ``SYMBOLS_PER_CYCLE`` sets the bytes that the decoder handles in a
core cycle. It works at 2, 3 and 4 and is set to 4, because only 4 meets the
latency bound of 40 cycles (see Latency below). The first synthesis was run at all
three values.

.. list-table::
   :header-rows: 1

   * - ``SYMBOLS_PER_CYCLE``
     - 2
     - 3
     - 4
   * - cells after the first synthesis
     - 122,639
     - 131,639
     - 141,984
   * - registers
     - 21,295
     - 21,691
     - 21,942
   * - area with the macros (um²)
     - 24,936
     - 26,084
     - 27,433
   * - latency (core cycles)
     - 47
     - 41
     - 38

The plan expected about 80,000 instances, and the first synthesis counts far more
at every value. About 22,000 of the cells are flops and about 25,000 are
inverters. The kit's flops have an inverted output only, and synthesis keeps the
polarity of every register so that the netlist can be proved equal to the RTL, so
most flops drive an inverter. The count of the first synthesis therefore
corrects the planned size. The netlist of flow run r9, which run r10 keeps, has
143,745 cells and 21,973 registers.

The decode path never stalls. The decoder drains its elastic buffer at
``SYMBOLS_PER_CYCLE`` bytes a core cycle, and back-pressure ends at the queues,
which refuse whole records when they lack room. The elastic buffers therefore
cannot overflow while the core clock runs.

Clocks and crossings
--------------------

``core_clk`` has a period of 677.9 ps (1.475 GHz rounded down). Each lane clock
runs at 250 MHz within 300 ppm, and the constraints use the fastest lane period,
3998.8 ps. One lane word takes 5.899 core cycles at that rate, and a codeword
(2040 line bits, 32 lane words counting the sync word's share) arrives every
188.76 core cycles. The five clocks are asynchronous to each other.

Every crossing goes through the ``synchronizer`` wrapper (two flops) or is
qualified by a synchronized pointer or request. In functional mode each is bounded
by a maximum delay of 678 ps without clock latency and has no hold check.

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - core count to the four lanes
     - Gray code of the count's 12 low bits, one launch register, a two-stage
       synchronizer in each lane
   * - elastic buffer write pointer, lane to core
     - 4-bit Gray code, synchronizer
   * - elastic buffer read pointer, core to lane
     - 4-bit Gray code, synchronizer
   * - elastic buffer words, lane to core
     - read from the flops under the synchronized write pointer
   * - flush request and acknowledge
     - level handshake, synchronizer each way, the request held at least 32 core
       cycles (see Elastic buffer flush below)
   * - lane settings (22 bits) and their acknowledge
     - level handshake on a held register that never changes under a request
   * - lane reset into the core
     - synchronizer, so that the core sees a lane reset with the lane clock
       stopped

Latency
-------

Latency is counted from the core edge R at which the elastic buffer word that
holds a codeword's last symbol (byte 254) leaves the buffer, to the core edge at
which ``out_data`` starts holding the record's first payload word, with no other
traffic. The requirement allows 40 cycles, the same for every codeword.

The decoder presents its first beat after edge R + D_DEC, whatever the error
count and whatever byte of its buffer word the last symbol occupies. D_DEC is 25
cycles (26 at 2 symbols a cycle). The solver is loaded a fixed 5 cycles after R (6
at 2 symbols a cycle), which covers the buffer read and the gearbox at the worst
byte position with one cycle to spare at 4 symbols a cycle and none at 3 and 2.
The load, 16 iterations, the evaluation, two product stages and the output
register take 20 cycles more. At 4 and 2 symbols a cycle the gearbox puts one zero
byte in front of each codeword, so that 256 bytes fill whole beats, and the
syndromes are unchanged by it.

Beat *b* carries codeword bytes *S·b* to *S·b + S − 1*. The first payload word
(bytes 24 to 31 of an opening codeword) is complete in beat ⌈32/S⌉ − 1, and the
follower writes it two cycles later. A codeword that continues a packet has
payload from byte 0, and the follower holds it back by 24 bytes so that its first
payload word is written in the same cycle as that of an opening codeword. The
header word is written one cycle ahead of it. A word written into an empty queue
is at the head one cycle after it is on the write port. The merge sends a header
word 3 cycles after it reaches the head of an idle merge (edge H + 3), and the
first payload word, which is already waiting, one cycle after the header.

.. list-table::
   :header-rows: 1

   * - stage (core cycles)
     - S = 4
     - S = 3
     - S = 2
   * - decoder, R to the first beat (D_DEC)
     - 25
     - 25
     - 26
   * - follower, first beat to the header word on the write port
     - 8
     - 11
     - 16
   * - queue, write port to a valid head
     - 1
     - 1
     - 1
   * - merge, valid head to the header word on ``out_data``
     - 3
     - 3
     - 3
   * - merge, header word to the first payload word
     - 1
     - 1
     - 1
   * - total
     - 38
     - 41
     - 47
   * - measured by the latency run
     - 38
     - 41
     - 47

Only ``SYMBOLS_PER_CYCLE = 4`` meets the bound, with 2 cycles of margin. The
figure at 4 comes from the latency run of sign-off runs fn and full1, and those at
3 and 2 from the testbench's latency run on RTL whose default was set to 3 and 2.
The run covers opening and continuing codewords, 0 to 8 errors, uncorrectable
codewords and every byte position of the last symbol, and its largest and
smallest figures were equal at every value.

Output capacity
---------------

The output carries one 64-bit word a core cycle, 94.4 Gb/s. After every trailer
the merge waits two cycles before it chooses the next record, so that the finished
queue's next header takes part in the choice. A record of *n* words therefore
holds the output for *n* + 2 cycles. Each link at the top rate finishes a codeword
every 188.76 core cycles, and its longest record is 32 words (header, 30 payload
words for 239 bytes, trailer), which takes 34 cycles. Four links at full load
therefore need 136 of 188.76 cycles, 72% of the output.

A record that the merge sends while the decoder is still making it (a live
record) receives a payload word only as the decoder produces one, every 8/S
cycles, and holds the output until its trailer: at most 66 cycles at 4 symbols a
cycle, 88 at 3 and 130 at 2 (the positions of a codeword at S a cycle, the trailer
and the wait). A complete record takes at most 34. Stamps do not follow the order
in which records are made, because the cable delay takes up to 4,096 cycles off a
link's stamps, so the oldest header can belong to a record that has only just
started. The merge therefore takes a live record only while no waiting record is
complete (Order, in the interface).

With that rule a live record fills only time in which the output would otherwise
wait. It starts only when no complete record waits, and it ends within 130
cycles, in which each other link completes at most one record. Complete records
then leave at 34 cycles each, and no live record starts until all have gone. Each
link completes one record every 188.76 cycles, so such a stretch holds at most
seven records (238 cycles at 2 symbols a cycle, fewer at 3 and 4). A link then
has at most two complete records waiting and one being made, 96 words, and even
the control queue (128 words) admits its next record. The argument uses neither
the stamps nor the cable delays, and the bench run cable_skew checks it at 2, 3 and 4
symbols a cycle.

The workload run plays all four lanes at the top rate and measured 64.01 Gb/s
tapped with no record lost (sign-off runs fn and full1), which is the full line
rate of the four lanes.

Stamps and deskew
-----------------

Each lane samples the Gray count through its synchronizer at every lane edge. A
codeword's stamp is the count at the edge that captured the PHY word holding the
codeword's first bit, less the time from that bit to the edge (its distance from
the word's end times ``bit_time``). The stamp carries four fraction bits. The core
extends it to 32 integer bits when the word leaves the elastic buffer, the
follower subtracts the link's cable delay, and the result is rounded once, in the
record header.

The requirement is that one event seen on all four links gives corrected stamps
within 2 core cycles of each other. The error between two links is budgeted below.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - term
     - bound (core cycles)
     - reason
   * - sampling of the count at a lane edge
     - under 1.00
     - the count moves once a cycle, and a lane edge can fall anywhere in it
   * - spread of the count bus over all 48 first-stage pins
     - 0.50
     - 340 ps of a 677.9 ps cycle
   * - difference of lane clock insertion delays
     - 0.20
     - lane trees within 135 ps of each other
   * - truncation of the bit-time correction, and line rates 600 ppm apart
     - 0.07
     - 1/16 cycle, and 64 bit times × 600 ppm
   * - resolution of the programmed cable delay
     - 0.06
     - 1/32 cycle on each link
   * - total before rounding
     - under 1.83
     -

Rounding moves each stamp by at most half a cycle, so two rounded stamps differ by
less than their true difference plus 1. With a true difference under 2 cycles, the
rounded stamps differ by 2 at most. The synchronizer's fixed delay of about two
lane periods shifts every link's stamp alike and drops out of the comparison.

On the layout of flow run r9 the count bus spreads over 128.1 ps at the
slow corner (0.19 cycles against the 0.50 budgeted), and the lane trees' insertion
delays lie between 118.0 and 134.8 ps, 0.02 cycles apart. The deskew run, with
lane clocks at different phases and up to 600 ppm apart, measured a spread of
1.439 cycles (sign-off runs fn and full1).

Elastic buffer
--------------

The lane front end is 3 lane edges deep. It captures the PHY word at edge *e*,
searches and aligns at the next edge, and forms the entry at the one after, so the
aligned word that completes with the word captured at *e* is written into the
buffer at edge *e* + 3.

The buffer has 8 entries. An entry written at lane edge *t* is visible to the core
after the second core edge after *t* and leaves it at the third when the decoder
is ready, so it leaves no later than 3 × 677.9 = 2,034 ps after *t*, within one
lane period. The decoder takes at most one word every second cycle, and a word
every 8/S core cycles on average (4 cycles at 2 symbols a cycle, 2,712 ps), which
is faster than the lane writes (3,999 ps), so words never wait at the reader. The
decoder also holds back a word that would complete a codeword less than D_DEC +
⌈255/S⌉ + 4 cycles after the previous one (93 cycles at 4 symbols a cycle, 114 at
3 and 158 at 2). Codewords arrive 188.76 cycles apart at the top rate, so this
never holds a word back in operation.

The lane side learns that an entry is free through its two-stage read-pointer
synchronizer. The read happens before lane edge *t* + 1, the synchronizer holds it
after edge *t* + 2, and the write logic counts the entry free from edge *t* + 3. In
the lane's view at most 3 entries are in use (those written at *t* to *t* + 2), or
4 when either synchronizer resolves one edge late. A 4-entry buffer would leave no
margin, and Gray pointers need a power of two, so the buffer has 8. Pointers are 4
bits wide (0 to 15), so that full and empty differ. A lane that finds the buffer
full drops the word, which can only happen while the core clock is stopped.

Elastic buffer flush
--------------------

The core flushes a link's buffer after a core reset and after a lane reset. It
raises its flush request, the lane stops writing, clears its write pointer and
raises its acknowledge, the core clears its read pointer and drops the request,
and the lane drops the acknowledge and waits for the next frame.

The acknowledge that the core sees can be stale. A short core reset can fall
between the drop of the request and the fall of the acknowledge, so the core
raises the request again while the old acknowledge is still high. A lane reset
while the lane clock is stopped leaves the acknowledge of an earlier request at
the core, and a lane clock that has never run leaves whatever its flop holds. Had
the core taken such an acknowledge as the answer, it could clear its read pointer
while the lane's write pointer still counted words written after the last flush,
or end the flush while the lane, reset on its first edges after the clock
returned, still waited for a request.

The core therefore counts lane edges. The lane toggles a heartbeat at every edge
out of reset, and the core takes the acknowledge only after six changes of its
synchronized copy since the later of the two resets. The lane answers a request
within four of its edges (the sampling phase, two synchronizer stages and the
acknowledge register), one change may already be in the synchronizer when the
count starts, and the sixth covers the acknowledge and heartbeat synchronizers
resolving a core cycle apart. Six edges take 24.0 ns at the lowest lane rate. With
the lane clock stopped the count stands still, so the flush ends only after the
clock returns and the lane, reset on its first edges, has answered.

Codeword buffer reuse
---------------------

The codeword buffer holds two codewords of 32 words. Codeword *k* goes into half
*k* mod 2, so codeword *k* + 2 overwrites codeword *k*. Writes follow the lane.

The last read of codeword *k* for correction precedes its last data beat, which the
decoder presents after edge R + D_DEC + ⌈239/S⌉ − 1. The first bit of codeword
*k* + 2 lies 2041 line bits after the last bit of codeword *k*, at least 31 lane
words later, so it leaves the elastic buffer no earlier than R + 181 (31 × 5.899
cycles, less one cycle for the crossing).

.. list-table::
   :header-rows: 1

   * - core cycles after R
     - S = 4
     - S = 3
     - S = 2
   * - last correction read of codeword *k*, before
     - 84
     - 104
     - 145
   * - first write of codeword *k* + 2, not before
     - 181
     - 181
     - 181
   * - margin
     - 97
     - 77
     - 36

This holds only because the corrector never stalls. A codeword that the decoder
abandons (a cut, a lane going down or a new frame) gives its half back, and the
next codeword is written into that same half. A new codeword that starts soon
after a cut therefore never lands on a codeword still being corrected.

Resets
------

Each domain has a ``reset_sync`` that asserts its reset at once and releases it
after two clock edges. All other registers take a synchronous reset from it.

The minimum low time of ``core_rst_n`` is 8 core cycles (5.42 ns). The core logic
is then held in reset for at least 10 core edges, and one edge is enough to clear
every control register. The flush request of every elastic buffer is high through
the reset and until the core has counted six lane edges after it, so a lane always
samples the request and stops forwarding before the flush ends. A lane whose clock
is stopped completes the flush when its clock returns, and its link stays empty
until then.

After a core reset the settings sender waits 15 core cycles before it sends, so
that a late acknowledge of a request cut short by the reset shows before the held
value changes. It then sends every link's settings again.

The minimum low time of ``lane_rst_n{n}`` is 4 lane cycles (16 ns). With the lane
clock running the lane logic is then held in reset for at least 6 lane edges, and
with the clock stopped for the first 2 edges after it returns. One edge clears
every lane control register, and the lane writes nothing into the elastic buffer
from the reset until the flush that the reset starts has ended, so the words in
its 3 stages from the capture edge to the buffer write are never written. The
core's synchronizer needs the low level for one core cycle to see it, and 16 ns is
23 core cycles.

The settings handshake needs no edge count. The sender raises a request only
after it has seen the acknowledge low, the lane raises the acknowledge only for a
request that it sees, and a lane reset clears the acknowledge and returns the
lane's settings to their reset values, after which the sender sends them again.

After ``core_rst_n`` rises, the core logic leaves reset within 3 core edges (two
for the release and one if the synchronizer's first stage goes metastable), and a
credit pulse after that is counted. The output receiver is required to wait 16
core cycles, which leaves a wide margin over the release.

Port budgets
------------

The lane inputs are valid from 1,400 ps after the lane clock edge at the pin and
are held 100 ps after the next edge. With 120 ps of setup uncertainty, the input
path from the pin to the capturing flop, plus that flop's setup, has 3998.8 − 1400
− 120 = 2,478.8 ps plus the flop's clock insertion. The hold side is tight. The
data changes 100 ps after the edge, less 8 ps of hold uncertainty, while the flop
sees the edge only after the lane tree's insertion *I*. The input path must
therefore be slower than *I* − 92 ps plus the flop's hold time at the fast corner.
The clock report holds the lane trees to 150 ps of insertion, so that this needs
only a few delay cells.

East-edge ports are timed from the mean arrival of the core clock. Their registers
are placed together along the east edge, and the clock report holds each of them
within 25 ps of the mean.

.. list-table::
   :header-rows: 1

   * - ports
     - outside delay
     - left inside the block, ps
   * - ``cfg_data``, ``cfg_valid``, ``cfg_last``
     - 305 ps in
     - 677.9 − 305 − 20 = 352.9, or 327.9 with the register 25 ps early
   * - ``time_base``, ``out_credit``
     - 373 ps in
     - 284.9, or 259.9 with the register early
   * - ``out_data``, ``out_valid``, ``out_sop``, ``out_eop``, ``cfg_ready``
     - 340 ps out
     - 317.9 for clock to output, or 292.9 with the register late
   * - ``core_rst_n``, ``lane_rst_n{n}``
     - none
     - 678 to the reset synchronizers

Gray buses
----------

The count to the lanes is one Gray bus (12 bits to each of four lanes, counted as
one bus of 48 first-stage pins), and each link has two more, its elastic buffer
pointers. Each must reach its first synchronizer stage within 678
ps of its launch, and the bits of one bus must arrive within 340 ps of each other,
at the slow and the fast corner.

A Gray code changes one bit a step, so a sample is right as long as no two steps
are in flight at once. The count and the read pointer step at most once every 677.9
ps, so a spread of 340 ps keeps one step at a time with half a cycle to spare. The write pointer steps once a lane period and has far more room.
The launch bound of one core cycle keeps the crossing's latency to the
synchronizer's two edges plus one. For the count bus the spread is also a term of
the deskew budget.

The floorplan holds the count launch register in a region of 14 × 8 um at
mid-height, centred 12.5 um from the west edge of the core, between the pins of
links 1 and 2, so that the four branches are short and alike. The project's
Gray-bus report gives each bus from the routed layout. The figures below are those
of flow run r9, the worst over the four links for the pointers.

.. list-table::
   :header-rows: 1

   * - bus
     - launch to first stage, ps, slow / fast
     - spread, ps, slow / fast
   * - count to the lanes
     - 399.6 / 229.6
     - 128.1 / 67.3
   * - write pointers
     - 441.0 / 235.4
     - 81.6 / 42.0
   * - read pointers
     - 356.5 / 205.6
     - 71.0 / 38.8

Floorplan
---------

The sixteen macros take 7,999 um² by their LEF sizes.

.. list-table::
   :header-rows: 1

   * - macro
     - role
     - size (um)
     - count
     - area (um²)
   * - ``fakeregfile_64x64``
     - codeword buffer
     - 8.36 × 28.0
     - 4
     - 936.3
   * - ``fakeram_256x64``
     - video banks
     - 16.72 × 42.0
     - 8
     - 5,617.9
   * - ``fakeram7_128x64``
     - control and uplink queue
     - 16.72 × 21.6
     - 4
     - 1,444.6

The standard cells with scan were estimated at 10,000 um² before synthesis, which
gave a core of 193 × 148.5 um at 1.3:1 (62.8%). The first synthesis at 4 symbols a
cycle replaced the estimate. Its cells take about 21,200 um² with every flop
counted at the size of its scan flop, and at 63% starting utilization the core
became 246.24 × 189.00 um at 1.30:1 (62.8%). Up to release 1.1 the floorplan
stage derived the outline in the same way from every netlist, so the delivered
layout was slightly larger.

.. list-table::
   :header-rows: 1

   * - outline
     - cell area (um²)
     - core (um)
     - starting utilization
   * - estimate
     - 10,000
     - 193 × 148.5
     - 62.8%
   * - first synthesis
     - about 21,200
     - 246.24 × 189.00
     - 62.8%
   * - delivered, flow runs r9 and r10
     - 21,711
     - 247.32 × 190.35
     - 63.1%
   * - gated, release 1.1 (flow runs r16 and r17)
     - 20,958
     - 244.08 × 187.92
     - 63.1%

The die of release 1.0 was 249.48 × 192.51 um. Clock gating took the enable
multiplexers out of the gated banks, and the die of release 1.1 is 246.24 × 190.08
um (46,806 um², aspect 1.295).

From release 1.2 the abstract is fixed, because a chip that places two taps
routes to it. ``scripts/write_abstract.py`` wrote the die, the core, the rows and
every pin's layer and shape once from release 1.1's floorplan (flow run r18) into
``flow/abstract/woldgate_tap_abstract.tcl``, and the floorplan stage reads that
file, derives nothing from the netlist and calls no pin placer. The stage stops
if a port has no pin there or a pin names no port. The east-edge register
region and the count launch region are still derived, from the fixed core and
pins. A netlist that does not fit the fixed core must be reported with its
figures rather than grow the die.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - place held by the floorplan stage
   * - lane ports
     - west edge, link 0's quarter at the north, each ``lane_clk{n}`` in the
       middle of its link's quarter
   * - core-side ports
     - east edge, ``core_clk`` at its middle
   * - macros of links 0 and 1
     - row along the north edge, link 0 outermost
   * - macros of links 2 and 3
     - the same row mirrored along the south edge, link 3 outermost
   * - count launch register
     - region of 14 × 8 um at mid-height, 12.5 um from the west edge of the core
   * - east-edge port registers
     - region 12 um deep beside the east pins, which release 1.1 spread evenly
       over 90 um around ``core_clk``; 93.7 um tall (1,124 um²), from the span of
       the pins and 2 um beyond

Every other cell is placed by the timing-driven placer without a region. The
floorplan stage tells the placer each link's quarter of the west edge for its
pins, as the pin placer was told up to release 1.1, although the pins are fixed.
Without these constraints the scan stage's rough placement drew lane 1's and lane
3's registers about 140 um east of their pins (flow runs r19 and r20), and the
lane trees grew to 176 ps. A region cannot hold them instead, because the router
closes a region's rows to every other cell, and a region of the lane registers
within 45 or 60 um of the west edge crowded global routing at its edge (6 to 7% of
the die over capacity). In flow run r10 the placer kept 95% of the cells of each
lane front end and elastic buffer within 75 um of the west edge, in link order from north to south but drawn towards
mid-height (link 0 between y = 108 and 148 um, link 3 between 45 and 89 um). The
decoders fill the west part north and south of them, as far east as x = 173 um.
The followers and the queues' logic lie among their macros between x = 143 and
235 um, and the merge, the configuration unit and the time records lie along the
middle of the east half.

Each macro row holds two codeword buffers, two ``fakeram7_128x64`` stacked, and
four ``fakeram_256x64`` as back-to-back pairs. Its macros are 2 × 8.36 + 5 × 16.72
= 100.3 um wide, and with three pin channels of 10 um and three halos of 2 um the
row spans 136.3 um. It is 45.2 um deep at the stacked pair with its halo. The row
ends 16 um short of the east edge of the core, clear of the port registers'
region, and the floorplan stage widens the core if the row would then start west
of x = 70 um. In the outline of flow run r10 both rows start at x = 96.07 um. The
two rows take 90.4 um of the height and leave a band of about 100 um between
them, and west of the rows the whole height is free of macros.

The macros' signal pins are all on one side, on M4, the west side in R0. Macros
are mirrored so that facing pins share one 10 um channel. The two codeword
buffers face each other, the stacked control banks face the outer link's first
video bank, and the outer link's second video bank faces the inner link's first.
The inner link's second video bank faces the east margin. The scripts find the
macros by master and link.

The project's floorplan check reads the placed layout and confirms the outline's
aspect and starting utilization, the die, core, rows and pins against the fixed
abstract, the macro rows and their orientation, the pins in their quarters, the
two register regions and the scan chains.

Clock plan
----------

``core_clk`` enters at the middle of the east edge, and each lane clock in the
middle of its link's quarter of the west edge. The tree builder makes all five
trees in one pass after placement, against the functional mode alone. With the
shift mode loaded as well it delayed a lane tree by 16 ps towards the core tree
(flow runs r6 and r7), so hold repair after the tree covers shift mode instead.

The builder chooses each tree's topology itself from the placed sinks. It is given
a ``BUFx24`` root buffer, ``BUFx4`` to ``BUFx16f`` buffers (all LVT), a skew target
of 60 ps, and leaf clusters of at most 24 sinks within 40 um. In flow run r10 the
core tree has five levels and 769 buffers with 22,090 um of wire, and each lane
tree has three levels, 58 to 69 buffers and 1,396 to 1,536 um of wire (the tree
stage's placement estimates). Clock wires are estimated on M5 while the trees are
built. The router takes the clock nets on M4 to M7, and in flow run r10 the upper
levels lie there, while the leaf nets from the last buffers to the flops run
mostly on M2 and M3 (16,900 of their 21,400 um).

Release 1.1 gates the core clock. Synthesis infers 251 clock gates from the
registers' own enables, each an LVT ``ICGx2`` that drives 16 to 64 flops, and
puts 10,806 of the 21,973 flops behind them. The enable of each gate is the whole
load condition of its registers, reset and clear terms included, so a gate opens
whenever its registers would load. The decode-path stage registers that loaded on
every edge now load only with valid data, so they are gated too. The lane front
ends and the elastic buffers load on every lane edge by function and stay on the
free lane trees. The groups below are summed over the four links.

.. list-table::
   :header-rows: 1
   :widths: 22 42 10 10 16

   * - unit
     - enable of its gates
     - gates
     - flops
     - edges passed
   * - follower
     - step decode of the header fields, valid of each delay stage
     - 56
     - 2,052
     - 6.8%
   * - Chien-Forney
     - start or scanning, then the valid of each product stage
     - 36
     - 1,780
     - 31.1%
   * - key-equation solver
     - load or running
     - 32
     - 1,660
     - 4.7%
   * - gearbox
     - accept, emit and beat valid
     - 28
     - 1,168
     - 16.9%
   * - corrector
     - load, produce and beat valid
     - 24
     - 1,124
     - 13.9%
   * - syndromes
     - beat valid, last beat
     - 16
     - 1,024
     - 15.8%
   * - control queues
     - store, fetch and pointer updates
     - 24
     - 792
     - 4.8%
   * - video queues
     - store, fetch and pointer updates
     - 24
     - 792
     - 7.5%
   * - configuration
     - request parse and reply entry write
     - 6
     - 262
     - 0.0%
   * - settings senders
     - start of a settings transfer
     - 4
     - 88
     - 0.0%
   * - merge
     - send of an output word
     - 1
     - 64
     - 43.8%
   * - codeword buffer clocks
     - write enable, read enable
     - 8
     - 4 macros
     - 15.6%
   * - video bank clocks
     - bank access
     - 8
     - 8 macros
     - 4.0%
   * - control bank clocks
     - bank access
     - 4
     - 4 macros
     - 5.8%

The last column is the share of core edges that the gates pass on the workload,
weighted by their flops, from the activity of sign-off's power check on flow run
r18 (``scripts/gate_activity.py``; r15 and r17 gave the same figures). A gate that serves two units is counted where
most of its flops are. The other 11,167 flops stay on free clocks: the lane
domains (4,860), banks of fewer than 16 flops that share an enable (3,356, such
as the queues' one-bit end-of-packet flags), and registers that load every cycle
by function, such as the Gray count, the time record and the synchronizers.

In release 1.1 the tree builder built a subtree under each inferred gate and hung
the gate 128 ps ahead of its registers at SS (79 ps at FF). A path between a gated
and a free register, or between registers of two gates, then shared the tree only
down to the branch above the gate, and the 5% early and late derates on the rest
cost about 8 ps of hold at FF. Its hold buffers doubled (10,956 against 5,173).

From release 1.2 the tree stage splits each inferred gate by placement before the
tree is built. The gate's registers are cut by recursive bisection along the
wider side into clusters of at most 24 registers within 45 um (half perimeter),
and every cluster but the first gets a copy of the gate with the gate's own enable
and test enable, placed at the cluster's centre and driving its registers
directly. The tree builder then balances each copy as a sink, so the copy stands
where a leaf buffer would, and a gated register parts from its free neighbours in
the last one or two stages. The builder sizes the copies from ``ICGx1`` to
``ICGx4``. Left the larger gates, it took ``ICGx8DC`` for 799 of 846 copies in flow
run r19, which raised the gates' power from 0.66 to 2.58 mW, so the tree stage
bars them. The 251 gates become 688 copies (flow run r21), and the tree stage
writes ``reports/clock_gate_clones.tsv`` with each copy's gate and register count.
The copies of one gate share its enable, which timing repair buffers, and the
gates' own setup and hold checks cover every enable. The clock report compares
the mean arrival of each gate's registers with that of the free registers under
the gate's own input net, or the next net up where that has none, at both
corners and in both modes, within 10 ps.

The flow balances the copies against those same free registers twice: after the
tree, and again in the routed repair on the extracted wires of the first
routing. Each copy more than 4 ps from its free siblings at SS or FF takes the
size and threshold (LVT or RVT) of the copy, and of its buffers below at one
size, that bring its registers closest. The routed repair's own timing repair
and routing then move some wires again, so as its last step, on the extracted
wires of its own routing, a copy still more than 9 ps away tries the other
thresholds of the copy, SLVT among them, and then of its buffers below. A cell
of another threshold has the same footprint and pins, so the swap moves no cell
and no wire. In flow run r38 the step moved two copies to an SLVT ``ICGx4``:
``clockgate$_37`` from +10.0 to +1.4 ps and ``clockgate$_83`` from +9.2 to
-1.4 ps. They are the block's only SLVT clock cells: the other gates and the tree's
buffers are LVT, or RVT where the balancing chose it, and every flop is LVT.

The 20 SRAM clock pins (the clock of each of the 12 banks, and the write and read
clocks of the four codeword buffers) are each driven by a gate of their own in
the SRAM wrapper, an LVT ``ICGx4`` enabled by that port's access, so a macro sees
an edge only in a cycle in which it is read or written. The gates are taken off
the clock net before the trees are built, because the builder would put the
macros on a tree of their own, clocked far from the flops that talk to them.
Afterwards each gate is placed beside its pin and driven from the net one level
above the leaf buffer of the nearest ungated register. On the leaf's own input
net (flow run r15) the gate's delay put the macros 50 to 65 ps after the
registers at SS, and the core tree's skew rose to 83.2 ps. The clock report
counts the SRAM clock pins with the registers.

The east-edge port registers (227, the first flop behind every east-edge input and
the last one ahead of every output) get no tree of their own. The floorplan holds
them in their region beside the east pins, and the builder clusters them onto
leaves of the core tree. The clock report checks each of them against the
domain's mean arrival at both corners, with a limit of 25 ps, because sign-off
holds port registers within 5% of the period (33.9 ps) of the mean. The count
launch register takes its clock from whichever core leaf serves its region, and
the Gray-bus report bounds its launch and spread (see Gray buses).

The clock report allows 380 ps of insertion for the core tree, 150 ps for each
lane tree and 60 ps of skew in every tree. The 380 ps is the requirement's limit
for every clock, and 150 ps is this plan's own bound for the lane trees. The
builder has no insertion target of its own. The lane trees came back under 150 ps
once synthesis priced SLVT at 0.25 again and the trees were built against the
functional mode alone (flow runs r6 to r8).

.. list-table::
   :header-rows: 1

   * - domain
     - insertion, ps, slow / fast
     - skew, ps, slow / fast
   * - ``core_clk``
     - 300.4 / 192.8
     - 30.9 / 28.2
   * - ``lane_clk0`` to ``lane_clk3``
     - 121.3 to 167.1 / 74.8 to 102.3
     - 2.7 to 4.8 / 3.4 to 4.8
   * - east-edge port registers (227)
     - −5.6 to +3.9 / −2.0 to +4.0 of the mean (259.9 / 160.5)
     -

The figures are those of the project's clock report on flow run r23 (release 1.2,
sign-off run s9), the same in both modes. The core tree keeps 79.6 ps of its
insertion limit and 29.1 ps of its skew limit, and no port register is more than
5.6 ps from the mean. Lane 3's tree misses the plan's 150 ps by 17.1 ps at SS,
because the core logic that reads link 3's elastic buffer draws its entries east;
the other lanes keep at least 4.0 ps. In release 1.1 (flow run r18) the core tree
had 294.7 ps of insertion and 39.2 ps of skew at SS and the lane trees 121.3 to
144.3 ps, and in release 1.0 (flow run r14) 279.1 ps, 37.0 ps and 119.7 to
134.2 ps. Flow run r23 meets setup by 30.2 ps at the slow corner on extracted
wires, and hold by 28.7 ps at the slow corner and 11.9 ps at the fast corner in
both modes.

In shift mode one 100 MHz clock drives all five clock pins. The five trees are not
balanced against each other, and their mean arrivals differ by 149.1 ps at the
slow corner and 92.9 ps at the fast corner (flow run r23). Each chain stays within
one domain, so the flow inserts no lockup latch. The paths between the trees are
crossings into D pins, which no scan flop captures while shifting, and the shift
constraints drop their hold checks. Every clock gate is open while shifting (see
Scan).

Scan
----

Every flop of the design but the synchronizers' is swapped for the kit's scan flop
after the floorplan and stitched by location after a first placement, into 12
chains: one for each lane domain and eight in the core. The SRAM wrappers force
the SRAM enables off while ``scan_en`` is high, so the macros keep their contents
and drive nothing new.

Every clock gate takes ``scan_en`` on its test enable (SE). The SRAM wrappers
connect it in the RTL. Synthesis leaves the inferred gates with SE tied low, and
the scan stage of the layout joins their SE pins to the ``scan_en`` buffer tree
together with the scan flops'. While shifting, every gate is open and every flop
of a chain takes an edge at each shift clock. In capture, ``scan_en`` is low and
each gate follows its functional enable, as in function. The scan shift
simulation flushes all 12 chains of the routed netlist, the gated flops among
them.

OpenSTA passes no edge through a clock gate whose test enable is held at 1, so in
shift mode it would leave every gated flop without a clock (10,822 core sinks in
flow run r15). The shift constraints therefore hold the scan flops' own enables at
1 instead of the port when the project's OpenSTA reports set
``shift_enable_at_flops``, and the clock report fails if any functional sink gets
no shift clock. Sign-off's own shift sessions clock every register clock pin that
they clock in function: all 21,843 scan flops, the 130 synchronizer flops off the
chains and the 16 SRAM clock pins that the timer counts as register clock pins,
at SS and FF (``scripts/shift_clock_count.py`` on sign-off run s8 of release 1.1
and on the release build of 1.2). The four write clocks of the codeword buffers
are not register clock pins in either mode. The constraints therefore keep
``scan_en`` held on the port for sign-off.

The chains are stitched by location after a first placement, before the tree
exists. From release 1.2 the tree stage stitches each chain again once the tree
is built, with the registers of each leaf net next to each other and the leaves
in the chain's old order, so that a shift hop rarely joins two leaves. Each chain
keeps its registers, its ends and its length. In flow run r19 the hops between
leaves fell from about 15,000 to 2,300, and the hold buffers on scan inputs from
7,140 (release 1.1) to 659.

Spare cells
-----------

From release 1.4 the base layers hold spare cell groups, so that a later fix can
be made in metal alone: every cell, its place and orientation, the front-end
layers and the fill stay, and only wires and vias change.

Each group holds the cells below, one flop and its own tie cells. Each function
takes the drive that the synthesized netlist uses most, summed over the
thresholds, and the buffer the most used drive of x4 and up, for a long wire.
The floorplan stage counts them on every build and prints its choice.

.. list-table::
   :header-rows: 1

   * - cells
     - count in a group
     - uses in the netlist (r25)
   * - ``NAND2x1``, ``NOR2x1``, ``INVx1``
     - 2 each
     - 650, 4,440 and 20,373
   * - ``AOI22x1`` and ``OAI22x1``
     - 1 each
     - 2,928 together, against 1,807 for ``AO22`` and ``OA22``
   * - ``XOR2x2``, ``AND2x2``, ``OR2x2``
     - 1 each
     - 15,313, 5,938 and 12,868
   * - ``BUFx8``
     - 1
     - 68
   * - ``SDFHx1`` (always LVT)
     - 1
     - 21,575 of ``DFFHQNx1``
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     -

A group takes 6.26 um of row (1.69 um²) in three rows: the flop and the buffer,
the two complex gates, XOR2 and the ties, and the eight small gates. The NAND2,
INV, AOI22, XOR2, AND2 and BUF inputs and the flop's D are tied low, the NOR2, OR2
and OAI22 inputs high. Groups take LVT and RVT in turn, in the order of their
places, so half of them are fast enough for a fix on a tight path.

Places
~~~~~~

The groups are placed by reach, so that every cell has one near it. The floorplan
stage writes the free sites, macros and placement regions for
``scripts/spare_plan.py``, which places the groups in this order:

#. A column down each of the six SRAM pin channels, an anchor about every 13 um of
   the channel's depth, and a row along each macro column's open edge, 1.5 um
   beyond the halo.
#. A staggered grid at twice the density, pitch 9.2 um, where the merge, the
   configuration unit and the time records lie (x 150 to 232 um, y 62 to 128 um).
#. A staggered grid of pitch 13 um over the rest of the core. Its lines lie 13 um
   apart, its points 26 um apart along a line, and every other line is shifted
   by 13 um, so that no point of the core lies more than 13 um (Manhattan) from
   an anchor. On a square grid of the same density the figure would be 18.4 um.

An anchor closer than 6 um to an earlier one is dropped. Each group goes on free
sites within 4 um of its anchor, never over an SRAM or its 2 um halo, in the Gray
launch region or within 8 um of the west edge, where the lane input registers
stand. The east port region may hold groups, because its registers need one
within reach.

The reach is then checked over every free site of the rows: the Manhattan
distance from the site's centre to the nearest group's centre must be at most 14
um, which leaves 1 um of the 15 um limit for half a cell's width. Where a site is
farther, a group is added at the spot near it that brings the most sites within
14 um, and the floorplan stage stops if none fits.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - groups (channel, edge, dense grid, grid, added for reach)
     - 214 (16, 14, 32, 82, 70), 107 LVT and 107 RVT
   * - spare cells
     - 3,210, about 3.4% of the placed cells
   * - area
     - 362 um², 0.79% of the core
   * - free sites checked, farthest from a group
     - 2,425,674, 13.99 um
   * - starting utilization
     - 64.1% (63.3% in release 1.3, at most 64.5%)

The groups are made at the floorplan stage, before any placement, and fixed, so
that every placement works around them and every rebuild puts each spare in the
same place. The tie cells, the logic cells and the two tie nets of each group are
dont_touch, because the placement stage's tie repair would otherwise give every
tied pin a tie cell of its own. The flop is not dont_touch, because the tree
builder can't connect a dont_touch flop's clock, but it is fixed like the rest.

Spare flops
~~~~~~~~~~~

A spare flop's clock pin is joined at the floorplan stage to the clock port of its
area, so that the tree builder makes it a leaf of the free part of that tree and
never puts it under a clock gate. Groups in the west column take the lane clock
of their quarter and ``core_clk`` in turn, because the lane front ends meet the
core side of the elastic buffers and the Gray launch there. Every other group
takes ``core_clk``. Only D is tied. The scan stage adds the spare flops to its
list of scan flops, so each is chained by location with the flops of its domain,
takes SI from the chain and SE from the scan enable's tree, and drives the next
SI from QN.

Checks of the spares
~~~~~~~~~~~~~~~~~~~~

``scripts/spare_reach.py`` reads the final DEF and reports, for every placed logic
cell, the distance to the nearest complete group, for each threshold and for
either. A group is complete when all 15 cells are present and every logic input
and the flop's D are still on its own tie nets. The limits are 15 um to a complete
group of either threshold, and at least two complete groups in the area of each of
the 19 units (the four units of each link, the merge, the configuration unit and
the time records). A unit's area is the box of its named cells' centres, trimmed
to the 2nd and 98th percentile. The figures for one threshold are given for
information, because half the groups can't keep every cell within 15 um. The
script also checks that every spare stands where the floorplan fixed it, and
that every spare flop reaches a clock port through buffers alone.

``scripts/base_digest.py`` writes a digest of the base layers: every instance's
master, place, orientation and status from the final DEF, the fill cells, and a
hash of each GDS layer below M1 (well, fin, gate, active, select, LIG, LISD, V0
and the threshold layers). A metal-only change must start from a base whose
digest equals the released one, rebuilt from the same commit at the same thread
count (``FLOW_THREADS``, 8).

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change on the base is a patch in ``eco/``, applied to a copy of the sources,
and a change file that connects spare cells. ``flow/metal_eco.tcl`` starts from
the base's final database, starts incremental global routing, makes the
connections, destroys the wires of every touched net, ends the incremental
global routing, routes in detail and writes the database, DEF, netlist, SPEF and
the GDS into ``build/eco/flow``. It fails if any cell was added, moved or
resized. The change's sign-off configuration, ``signoff/woldgate_tap_eco.toml``,
includes the locked limits and the shared settings, points its design at the
patched copy, and holds a frozen table that starts from a copy of the base's
final DEF and keeps the ports, the placement, the base layers, the pins, their
order, the outline and the clock tree.

The equivalence check of that configuration compares the changed layout with
the base's synthesized netlist in which the input cones of the changed module's
registers come from the copy's synthesis (``scripts/merge_cones.py``). The
copy's own synthesis maps the decoder's XOR logic into other gates than the
base's, and against it the check leaves 73 decoder registers undecided
(trials e1, e3 and e4). The merged netlist and the changed layout are each
proved equal to the patched RTL by the project's own equivalence run.

Power plan
----------

Signals route on M1 to M7. M8 and M9 carry only power and form the supply pins.
The grid has M1 and M2 rails along the rows, M5 and M6 straps every 5.4 um, M7
straps every 5.4 um, and the M8 and M9 mesh every 10.8 um. Over each macro, extra
M5 straps every 1.08 um join its M4 supply pins. The M9 straps are the supply pins
along their whole length, so the chip's grid must tie into each of them at least
every 10.8 um, as a bump array at that pitch would.

Static drop is held within 3% per rail, judged at sign-off's typical corner, 0.7 V,
which is 21 mV. The macros draw 42 mW (8 × 3.0 + 4 × 2.0 + 4 × 2.5 mW), 60.0 mA at
0.7 V, and they sit in the two macro rows. A back-to-back pair of video banks draws
8.6 mA from the straps above it. The standard cells' power comes from the workload
run's activity after placement. The drop is divided along the supply path as
below. The strap widths are those of the first grid, and the pitches were chosen
by drop trials on the routed layout of flow run r9 (see flow run r10).

.. list-table::
   :header-rows: 1

   * - part of the path
     - share of the drop
     - mV
   * - M9 and M8 mesh from the pins
     - 25%
     - 5.25
   * - M7, M6 and M5 straps
     - 35%
     - 7.35
   * - vias and M1 and M2 rails to the cells and macro pins
     - 40%
     - 8.40

Sign-off counts power on the workload run of the top-level testbench, at its
typical corner, from the activity of every net in a run of the routed netlist
without delays. Its figure has three parts: the standard cells, the SRAMs as their
Liberty views charge them, and the macro power that the limits add for the drop
analysis, 3.0, 2.0 and 2.5 mW a macro, 42 mW in all. The SRAM views charge their
clock pins on every edge whatever the enables hold, so in release 1.0 the 16
macros took 81.5 mW of the 181.8 mW. Release 1.1 gates every SRAM clock pin by
its access and 10,806 flops by their enables (see Clock plan). The requirement
allows 140 mW in all and 50 mW for the standard cells. Release 1.2 bounds them at
92 mW and 40 mW, since the gate copies are clocked on every edge, and
``signoff/woldgate_tap.toml`` holds these bounds as goals. Release 1.2 (flow run
r23, sign-off run s9) takes 90.00 mW, 38.67 mW of it in the standard cells: the
688 copies take 0.91 mW and the tree 11.41 mW. With 799 of 826 copies sized as
``ICGx8DC`` (flow run r19) the same parts took 2.58 and 13.28 mW, and the total was
94.01 mW.

.. list-table::
   :header-rows: 1

   * - part, mW
     - release 1.0 (r14)
     - release 1.1 (r18)
   * - flops
     - 34.53
     - 18.28
   * - clock gates
     - 0
     - 0.66
   * - clock tree buffers
     - 15.08
     - 10.98
   * - other standard cells
     - 8.61
     - 7.79
   * - standard cells
     - 58.22
     - 37.71
   * - SRAM views
     - 81.54
     - 9.33
   * - macro power added by the limits
     - 42.00
     - 42.00
   * - total as sign-off counts it
     - 181.76
     - 89.04

By unit, summed over the four links, the flops, gates and macros that keep a
unit's name in the netlist draw as below. The logic, the clock tree and the
repair buffers carry no unit name after flat synthesis.

.. list-table::
   :header-rows: 1

   * - unit, mW
     - release 1.0 (r14)
     - release 1.1 (r18)
   * - video queues, with the 8 video banks
     - 38.38
     - 6.71
   * - codeword buffers (4 macros)
     - 32.33
     - 5.56
   * - control queues, with the 4 control banks
     - 19.04
     - 2.86
   * - follower
     - 6.01
     - 2.60
   * - gearbox
     - 4.16
     - 2.56
   * - Chien-Forney
     - 3.85
     - 1.70
   * - key-equation solver
     - 3.15
     - 0.26
   * - corrector
     - 2.38
     - 0.74
   * - syndromes
     - 2.05
     - 0.70
   * - configuration
     - 1.24
     - 0.76
   * - elastic buffers (lane clocks, ungated)
     - 1.13
     - 1.14
   * - lane front ends (lane clocks, ungated)
     - 0.93
     - 0.89
   * - merge, settings, time record, count and synchronizers
     - 1.38
     - 1.17
   * - no unit: logic, clock tree, repair buffers
     - 23.69
     - 19.37

The tables are made by ``scripts/power_parts.py`` from ``power/instances.tsv`` of
sign-off's release run of release 1.0 (r14) and of sign-off run s8 (r18). The SRAM
figures rest on typical-only views and are estimates. Glitch power is left out,
because the activity comes from a run without delays.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst static drop, VDD, release 1.6
     - 1.50%, 10.5 mV (estimate)
   * - worst static drop, VSS, release 1.6
     - 0.70%, 4.9 mV (estimate)

The drop figures come from sign-off's drop check in sign-off run s19; releases 1.4
and 1.5 read 2.87% and 1.75% (runs s14 and s16). Release 1.1
read 1.00% and 1.02% (run s8 on flow run r18, whose grid is that of flow run r10),
and release 1.0 read 1.35% and 1.26% (run s4), so the gating took the drop down
with the power. The macro power rests on the SRAMs' typical-only views, and in
release 1.0 it was about three times the 42 mW assumed above. On the earlier grid,
with M7 straps every 21.6 um that missed the codeword buffers, the drop was 5.7%.

Woldgate-TAP interface
======================

Woldgate-TAP takes four ASA Motion Link lanes, each on its own lane clock, and
gives one stream of 64-bit records on the core clock. A record carries the payload
of one packet from one codeword, with a header word before it and a trailer word
after it. Configuration packets come in on a 32-bit stream, and their replies
leave as records on the output. This document gives everything that you can see at
the ports, so that you can check the block from it. The structure and the derived
budgets are in the Woldgate-TAP plan.

Ports
-----

Input budgets on the east edge count from the mean arrival of ``core_clk`` in the
block. Lane budgets count from the lane clock edge at the pin, because the PHY
forwards its clock with the data.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 13 52

   * - port
     - dir
     - width
     - clock
     - budget and meaning
   * - ``lane_clk0`` to ``lane_clk3``
     - in
     - 1
     - clock
     - PHY word clock, 250 MHz within 300 ppm, constrained at 3998.8 ps
   * - ``lane_rst_n0`` to ``lane_rst_n3``
     - in
     - 1
     - async
     - lane reset, active low, at most 678 ps to the block's synchronizers
   * - ``lane0_data`` to ``lane3_data``
     - in
     - 64
     - ``lane_clk{n}``
     - line bits, valid 1,400 ps after the rising edge and held 100 ps after the
       next rising edge
   * - ``lane0_valid`` to ``lane3_valid``
     - in
     - 1
     - ``lane_clk{n}``
     - the word on ``lane{n}_data`` carries line bits, timed as data
   * - ``lane0_status`` to ``lane3_status``
     - in
     - 4
     - ``lane_clk{n}``
     - PHY status, bit 0 is lock, timed as data
   * - ``core_clk``
     - in
     - 1
     - clock
     - 677.9 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, at most 678 ps to the block's synchronizers
   * - ``out_data``
     - out
     - 64
     - ``core_clk``
     - record word, output delay 340 ps
   * - ``out_valid``, ``out_sop``, ``out_eop``
     - out
     - 1
     - ``core_clk``
     - word valid, header word, trailer word, output delay 340 ps
   * - ``out_credit``
     - in
     - 1
     - ``core_clk``
     - one credit for each cycle in which it is high, input delay 373 ps
   * - ``cfg_data``
     - in
     - 32
     - ``core_clk``
     - configuration beat, input delay 305 ps
   * - ``cfg_valid``, ``cfg_last``
     - in
     - 1
     - ``core_clk``
     - beat valid, last beat of a packet, input delay 305 ps
   * - ``cfg_ready``
     - out
     - 1
     - ``core_clk``
     - a beat is taken in a cycle with ``cfg_valid`` and ``cfg_ready`` high,
       output delay 340 ps
   * - ``time_base``
     - in
     - 64
     - ``core_clk``
     - chip time, sampled into time records, input delay 373 ps
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in functional mode, 1 in shift
   * - ``scan_in``
     - in
     - 12
     - scan
     - chain inputs, chains 0 to 3 in the lane domains of links 0 to 3, chains 4
       to 11 in the core domain
   * - ``scan_out``
     - out
     - 12
     - scan
     - chain outputs, tied to 0 in the RTL and stitched by the flow

Minimum input delays are 0 on the east edge. Every input is sampled on the rising
edge of its clock. Every output changes only after a rising edge of ``core_clk``,
except ``scan_out[0]`` to ``scan_out[3]``, which follow the lane clocks of their
chains.

Lane input
----------

Line words
~~~~~~~~~~

At each rising edge of ``lane_clk{n}`` with ``lane{n}_valid`` high, the block takes
64 line bits from ``lane{n}_data``. Bit 63 is the earliest bit on the wire. Edges
with ``lane{n}_valid`` low carry no line bits and are skipped, so a gap of any
length leaves the bit sequence unbroken.

``lane{n}_status`` is sampled at every edge. Bit 0 is the PHY's lock. Bits 3 to 1
are quality flags that the block only logs. All four bits of the status sampled
with the PHY word that holds a codeword's first bit appear in that codeword's
record header.

Frames and codewords
~~~~~~~~~~~~~~~~~~~~

A frame is 16,384 line bits, 256 aligned words of 64 bits. Aligned word 0 is the
sync word ``64'h5F3A_C916_E4B2_0D87`` (bit 63 sent first). Words 1 to 255 are the
body and hold 8 RS(255,239) codewords of 255 bytes (2040 bits) back to back.
Frames follow each other without a gap in the line bits. A frame may start at any
bit offset *p* (0 to 63) within a PHY word, and after a break in the frames it may
start at any other offset.

Bits are counted from the first bit of the sync word. Aligned word *j* is bits
64\ *j* to 64\ *j* + 63, and byte *m* of an aligned word is its bits
[63 − 8\ *m* −: 8]. Codeword *k* (0 to 7) starts at bit 64 + 2040\ *k*, and
codeword 7 ends with word 255. Byte 0 of a codeword is sent first. Bytes 0 to 238
are data and bytes 239 to 254 are parity.

The code is RS(255,239) over GF(2^8) with the primitive polynomial
x^8 + x^4 + x^3 + x^2 + 1, α = 2, and the generator's roots α^0 to α^15. Byte 0 is
the coefficient of x^254. The block corrects up to 8 symbols a codeword.

Slots
~~~~~

Each frame has a downlink slot and an uplink slot. With ``uplink_slots`` set to U
(0 to 3) for the link, codewords 0 to 7 − U are downlink and codewords 8 − U to 7
are uplink. With U = 0 the whole frame is downlink. A slot start is codeword 0 or
codeword 8 − U.

Sync search
~~~~~~~~~~~

The lane compares the sync word with every 64-bit position that ends in the newest
valid word, so it looks at the last two valid words together. A sync word is found
when the valid word that holds its last bit arrives. The search has three states.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - state
     - behaviour
   * - HUNT
     - Every offset is compared with the sync word at every valid word. On a match
       the lowest matching offset is taken and the lane moves to CHECK, or to LOCK
       when the lock threshold is 1. The match counts as the first good sync word.
   * - CHECK
     - The lane counts aligned words and compares word 0 of each frame with the
       sync word. A miss returns the lane to HUNT. When the good sync words in a
       row reach the lock threshold L, the lane moves to LOCK.
   * - LOCK
     - A missed sync word is counted. The frame is still forwarded as long as
       fewer than M misses have come in a row (M is the loss threshold), and the
       lane returns to HUNT at the M-th miss in a row. A good sync word clears the
       count.

After a miss in CHECK or the M-th miss in LOCK, HUNT searches the sync words that
start in the valid word that holds the missed sync word's last bit, and later ones.
A sync word that ends in that word but starts before it is not found.

Thresholds run from 1 to 7, and 0 acts as 1. When ``lane{n}_status`` bit 0 is low
at an edge, the lane goes to HUNT at once, whatever its state, and takes no sync
word at that edge, so a sync word that ends in that edge's valid word is not found.
The valid word still carries line bits, and a sync word that starts in it is found
when the next valid word completes it. If a frame was being forwarded, it is cut,
and the decoder drops its partial codeword. A frame counts as cut only when some of
its body words were forwarded and word 255 was not.

A frame is forwarded when it starts while the lane is in LOCK, and the frame whose
sync word brings the lane to LOCK is forwarded too. After a flush of the elastic
buffer the lane forwards nothing until the first frame that starts after the flush
has ended.

Stamps
~~~~~~

Every codeword gets a stamp, the core-cycle time at which its first bit arrived.
``count`` is the block's 32-bit core-cycle counter, zero while the core is in reset
and one higher at each core edge after that. The lane receives the count's 12 low
bits through a two-stage synchronizer as a Gray code. ``count_lane(e)`` is the
value that the lane holds for the PHY word captured at lane edge *e*. In RTL
simulation it equals the value of ``count`` just before lane edge *e* − 2, less 1.

Codeword *k* of a frame with sync offset *p* starts in PHY word R, which holds line
bit *p* + 64 + 2040\ *k* counted from the start of the PHY word that holds the sync
word's first bit, at offset *o* = (*p* + 56\ *k*) mod 64 within R. The lane forms a
16-bit stamp with 4 fraction bits::

   stamp16 = {count_lane(R), 4'b0000} - (((64 - o) * bit_time) >> 12)     (mod 2^16)

``bit_time`` is the link's line bit time in units of 2^-16 core cycles. When the
word holding the codeword start leaves the elastic buffer, with ``count`` equal to
C at that edge, the core extends the stamp and corrects it::

   diff      = (C[11:0] - stamp16[15:4]) mod 4096
   extended  = {C - diff, stamp16[3:0]}                 (36 bits, 32.4)
   corrected = extended - cable_delay                   (cable_delay zero-extended)
   stamp32   = (corrected + 8) >> 4                     (low 32 bits)

``stamp32`` is the stamp in the record header. A testbench that computes the
expected stamp from its own clock timing should allow one core cycle either way,
because of the phase at which the lane samples the count. The stamps of one event
seen on all four links agree within 2 core cycles when the cable delays are set to
the cables.

Link layer
----------

Packets
~~~~~~~

A codeword opens when no packet is in progress on the link, or when it is the first
codeword of a slot. An opening codeword whose byte 0 is ``8'hA5`` starts a packet
with 24 header bytes. An opening codeword with any other byte 0 is idle and makes
no record.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - bytes
     - header
     - fields
   * - 0 to 7
     - frame header
     - byte 0 mark ``8'hA5``, byte 1 frame flags (logged), bytes 2 and 3 payload
       length in bytes (big-endian), bytes 4 to 7 reserved
   * - 8 to 15
     - security header
     - byte 8 key index, bytes 9 to 12 packet number (big-endian, 32 bits),
       bytes 13 to 15 reserved
   * - 16 to 23
     - encapsulation header
     - byte 16 payload type (``8'h01`` video, ``8'h02`` control, any other value
       counts as control), byte 17 stream id, bytes 18 to 23 reserved

The payload starts at byte 24. The opening codeword holds the first
min(length, 215) bytes. The rest continues from byte 0 of the following codewords,
239 bytes in each, which carry no headers. Bytes after the packet's end in a
codeword are fill and are ignored, and the next packet starts at the next
codeword. A codeword therefore never holds bytes of two packets, and every record
ends together with its codeword, after its decode status is known.

A packet never continues into the next slot or the next frame. At a slot start the
packet in progress is abandoned, its records already written stay as they are,
and the codeword opens. The block does not decrypt the payload.

Records from a link
~~~~~~~~~~~~~~~~~~~

Each codeword that holds a packet's headers, or payload of a packet in progress,
makes one record. Downlink records of payload type video go to the link's video
queue with kind 1. Other downlink records go to the control queue with kind 2.
Uplink records go to the control queue with kind 3, whatever the payload type. A
record that continues a packet keeps the packet's kind and queue, also when a write
to ``uplink_slots`` has put its codeword in the uplink slot. A packet of length 0
makes a record of a header word and a trailer word only.

The link's ``filter`` register enables each kind (bit 0 video, bit 1 control, bit 2
uplink). A record of a disabled kind is not written, is not counted and sets no
loss bit, because the filter acts before the queue's admission.

The video queue of a link holds 512 words, and its control and uplink queue 128
words. A record is admitted only when its queue has room for the longest record, 32
free words, at the record's start. Otherwise the record is dropped, and every later
record of the same packet is dropped too. Each dropped record adds one to the
link's dropped-records counter, and the next record of the link that is written, in
either queue, has its loss bit set. Short of a core reset, a record that has
started is always completed.

The trailer's packet-end bit is set when the packet's length is used up in this
record. A packet abandoned at a slot start or by a break never has a record with
this bit.

Decode errors and breaks
~~~~~~~~~~~~~~~~~~~~~~~~

The decoder finds the roots of the codeword's error locator among the 255
positions and corrects the bytes there. A codeword is uncorrectable when the number
of roots found differs from the locator's degree, and an all-zero locator counts
as uncorrectable too. A codeword with more than 8 symbol errors may pass this test
and be miscorrected. The trailer's symbol count is the number of roots found,
capped at 8.

The record of an uncorrectable codeword is still completed, with the
uncorrectable bit set in the trailer. Its bytes carry whatever corrections were
found, so its payload is not what was sent. Every uncorrectable codeword, also one
that makes no record, makes the link discard its packet in progress and write no
records until the next slot start, because the packet's headers and length can no
longer be trusted.

When a frame is cut, when the lane enters reset, or when its elastic buffer is
flushed, the decoder drops any partial codeword. Codewords that had fully left the
elastic buffer are still decoded and their records are completed. The link then
discards its packet in progress, and the next codeword that arrives opens, also
when the link was discarding its data after an uncorrectable codeword.

Output stream
-------------

Words and credits
~~~~~~~~~~~~~~~~~

The block sends one word in each cycle in which ``out_valid`` is high. ``out_sop``
marks a header word and ``out_eop`` a trailer word. There is no ready signal. The
block sends a word only when it holds a credit.

The credit counter is 10 bits wide and zero after reset. It rises by one for each
cycle in which ``out_credit`` is high and falls by one for each word sent. A credit
and a word in the same cycle both count. You must never grant more than 1,023
credits beyond the words received. While the core is in reset ``out_credit`` is
ignored. After ``core_rst_n`` rises you must wait at least 16 core cycles before
the first ``out_credit`` pulse, because pulses before then may be lost. From then
on every pulse counts.

Order
~~~~~

The block has ten sources, numbered as below. Each record leaves whole, and the
block stays on one record from its header word to its trailer word. A record can
have gaps (cycles with ``out_valid`` low) while its words are still being made or
while no credit is left.

.. list-table::
   :header-rows: 1

   * - source
     - records
   * - 0
     - time records
   * - 1
     - configuration replies
   * - 2 + 2\ *n*
     - video queue of link *n*
   * - 3 + 2\ *n*
     - control and uplink queue of link *n*

Between records, the block takes the source whose waiting header word has the
oldest stamp, comparing stamps by the sign of their 32-bit difference. On equal
stamps the lower source number goes first. While any waiting record is complete
(its trailer word made), records still being made are passed over. Time records
and replies are always complete. Records of one source leave in the order in
which they were made.

The choice takes two cycles. The header word sent in cycle *t* is the oldest among
the header words that were at the head of their sources in cycle *t* − 2, whose
records were complete then if any waiting record was, and that have not left
since. After every trailer the block waits two cycles, with ``out_valid``
low, before it chooses again. The finished source shows its next header one cycle
after its trailer has left, so the wait lets that header take part in the choice.
A record of *n* words therefore takes *n* + 2 cycles of the output.

This order is right while the waiting stamps are less than 2^31 cycles (1.46 s)
apart. Stamps 2^31 or more apart can compare in a circle with no oldest, and then
the lowest source number among them is taken, one cycle later.

.. list-table::
   :header-rows: 1

   * - word (credits available)
     - on ``out_data`` from
   * - header word of a record, reaching the head of its source after edge *H*
       while the block is between records
     - edge *H* + 3
   * - any later word of the record being sent, reaching its head after edge *H*
     - edge *H* + 1

Latency
~~~~~~~

Latency is the number of core cycles from edge R to the edge at which
``out_data`` starts holding the first payload word of a codeword's record, with no
other traffic and credits available. It is 38 cycles for every codeword, whatever
its error count and whether its record opens or continues a packet. The
Woldgate-TAP plan, section Latency, derives it.

You find R from the lane timing. Let *e* be the lane edge that captures the line
with which the aligned word holding the codeword's last symbol (byte 254)
completes. An aligned word completes with the line that holds its last bit, so at
sync offset 0 with the line that holds its first bit. The lane
pipeline is 3 lane edges deep, so that aligned word is written into the elastic
buffer at lane edge *e* + 3. It is visible to the core after the second core edge strictly after
*e* + 3, and R is the third core edge strictly after *e* + 3.

Record formats
~~~~~~~~~~~~~~

Header word (``out_sop`` high):

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - bits
     - field
   * - 63:60
     - kind: 1 video, 2 control, 3 uplink, 4 configuration reply, 5 time
   * - 59:58
     - link (0 for replies and time records)
   * - 57
     - the packet's headers are in this codeword
   * - 56
     - loss, a record of this link was dropped since its last written record
   * - 55:52
     - lane status of the codeword
   * - 51
     - zero
   * - 50:48
     - codeword index in its frame
   * - 47:40
     - stream id of the packet
   * - 39:32
     - frame flags of the packet
   * - 31:0
     - stamp (``stamp32``, or ``count`` when the record was made for replies and
       time records)

Payload words carry the record's payload bytes in order, the first byte in bits
63:56. The last payload word is padded with zeros.

Trailer word (``out_eop`` high):

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - bits
     - field
   * - 63:56
     - payload bytes in this record (0 to 239)
   * - 55
     - the codeword was uncorrectable
   * - 54
     - the packet ends in this record
   * - 53:52
     - zero
   * - 51:48
     - symbols that the decoder changed in this codeword (0 to 8)
   * - 47:40
     - key index of the packet
   * - 39:8
     - packet number of the packet
   * - 7:0
     - zero

Records that continue a packet repeat the packet's stream id, frame flags, key
index and packet number. Their stamp, status and codeword index are their own.

A time record is a header of kind 5, one payload word holding ``time_base`` as
driven in the cycle whose ``count`` is the stamp, sampled at the edge that ends that
cycle, and a trailer with a byte count of 8. All other fields are zero. The stamp is
``count`` in the cycle in which the record is made.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - time record
   * - core reset
     - the first record is made in the first cycle after the reset, with stamp 0
   * - running
     - one record falls due every ``time_period`` cycles, counted from the last
       that fell due
   * - a record falls due while the last one has not left
     - it is made as soon as the last one has left, and at most one is held back
       in this way
   * - ``time_period`` written
     - the register changes at the edge that ends the cycle of the reply's stamp
       *s*, and the new value is used from cycle *s* + 2. If the cycles counted
       since the last record already reach it, a record falls due at once, with
       stamp *s* + 3.
   * - ``time_period`` of 0
     - no records fall due, and the count of cycles is held at zero. After a write
       of *P* of 2 or more, the first record has the reply's stamp plus 1 plus *P*
       (reply stamp 422 and *P* = 32 give 455). After a write of 1 it has the
       reply's stamp plus 3.
   * - ``time_period`` of 1
     - a record every 6 cycles while no other record is sent and credits are
       available, because a record is made only when the last one has left

A configuration reply is a header of kind 4, one payload word and a trailer with a
byte count of 8. All other fields are zero. The stamp is ``count`` in the cycle
after the packet's last beat, in which the reply enters the block's reply buffer
of 2 entries.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - reply bits
     - field
   * - 63:48
     - tag of the packet
   * - 47:40
     - register address
   * - 39:32
     - status: 0 ok, 1 refused, 2 malformed
   * - 31:0
     - value read, the data beat of a write as received (all 32 bits), or 0 when
       the status is not 0

Configuration
-------------

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

Configuration packets arrive as 32-bit beats on ``cfg_data``. A beat is taken in
each cycle with ``cfg_valid`` and ``cfg_ready`` both high, and ``cfg_last`` marks a
packet's last beat. Beat 0 holds the opcode in bits 31:28 (1 write, 2 read), bits
27:24, which you should send as zero and the block ignores, the register address
in bits 23:16 and a tag in bits 15:0. A write has 2 beats, the second holding the
data. A read has 1 beat.

Every packet gets exactly one reply. Status 1 (refused) answers an unknown address
or a write to a read-only register. Status 2 (malformed) answers an unknown opcode,
a write whose beat 0 has ``cfg_last``, or a packet longer than its opcode allows. A
packet that is both malformed and refused, such as a one-beat write to a read-only
address, is answered with status 2. A malformed packet is answered at its
``cfg_last`` beat with the tag and address of its beat 0, and the beats in between
are ignored. A refused or malformed packet
changes no register, and its reply carries data 0. The reply of a successful write
gives the data beat as received.

``cfg_ready`` is a registered output. It is low during core reset and in the first
cycle after it, and while the reply buffer cannot take another reply. If no reply
leaves, the block takes exactly two packets and then holds ``cfg_ready`` low. It
never waits on a lane.

Registers
~~~~~~~~~

Link *n* has its registers at 16\ *n* + offset. Bits not listed read as 0. The
three counters saturate at ``16'hFFFF`` and are cleared only by a core reset.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 10 12 34

   * - address
     - name
     - access
     - bits
     - reset
     - meaning
   * - 16\ *n* + 0
     - ``cable_delay``
     - RW
     - 15:0
     - 0
     - cable delay subtracted from stamps, in 1/16 core cycle
   * - 16\ *n* + 1
     - ``bit_time``
     - RW
     - 15:0
     - 6042
     - line bit time in 2^-16 core cycles (6042 is 62.5 ps), a lane setting
   * - 16\ *n* + 2
     - sync thresholds
     - RW
     - 5:0
     - lock 2, loss 3
     - bits 2:0 lock threshold, bits 5:3 loss threshold, a lane setting
   * - 16\ *n* + 3
     - ``uplink_slots``
     - RW
     - 1:0
     - 0
     - uplink codewords at the end of each frame
   * - 16\ *n* + 4
     - ``filter``
     - RW
     - 2:0
     - ``3'b111``
     - bit 0 video, bit 1 control, bit 2 uplink records enabled
   * - 16\ *n* + 8
     - dropped records
     - RO
     - 15:0
     - 0
     - records refused for lack of queue room
   * - 16\ *n* + 9
     - corrected codewords
     - RO
     - 15:0
     - 0
     - codewords in which the decoder changed at least one symbol and which were
       not uncorrectable
   * - 16\ *n* + 10
     - uncorrectable codewords
     - RO
     - 15:0
     - 0
     - codewords found uncorrectable
   * - ``8'h40``
     - ``time_period``
     - RW
     - 31:0
     - 16384
     - core cycles between time records, 0 for none
   * - ``8'h41``
     - identification
     - RO
     - 31:0
     - ``32'h5754_4150``
     -

Every other address is unknown. A read of it is refused with data 0. The decoder
counts every codeword that it decodes, including idle codewords and those that the
link skips after an uncorrectable one.

Lane settings
~~~~~~~~~~~~~

``bit_time`` and the sync thresholds are used in the lane domain. The register in
the core is the master copy and reads back at once. The core sends the link's
settings to the lane by a request and acknowledge handshake, and the lane uses a
new value from the moment it takes it. A write changes the register and hands the
value to the sender at the same edge. A write made while a transfer is in flight
waits, and the newest value is sent when the transfer ends, so a value that was
overwritten meanwhile may never reach the lane. A value never reaches the lane
torn.

The register changes at the edge that ends the cycle of the reply's stamp. With no
transfer in flight, the lane takes the value at most 2 core cycles and 4 lane edges
after that edge, 17.4 ns at the lowest lane rate (a lane period of 4001.2 ps). When
a transfer is in flight, the lane takes it at most 9 core cycles and 12 lane edges
after that edge, 54.1 ns. A PHY word captured at lane edge *e* is handled with the
value that the lane holds after edge *e* + 1. The bounds let each synchronizer take
three edges of its clock, because the first edge after a change can miss it. In RTL
simulation, where two edges suffice, they are 2 core cycles and 3 lane edges, and 7
core cycles and 9 lane edges. They hold while the lane clock runs and neither
domain is in reset, from 15 core cycles after a core reset.

Resets
------

``core_rst_n`` resets the core domain, and ``lane_rst_n{n}`` resets the lane domain
of link *n*. Each asserts at once and is released in its own domain after two
clock edges. No port takes a transfer while the logic behind it is in reset. You
must reset the output receiver and the configuration source together with
``core_rst_n``.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
   * - ``core_rst_n``
     - 8 core cycles
   * - ``lane_rst_n{n}``
     - 4 lane cycles (16 ns), also when the lane clock is stopped

A core reset alone has these effects:

* ``out_valid`` falls at the next core edge, and a record in progress is cut.
  ``out_credit`` is ignored and the credit counter is zero.
* ``cfg_ready`` is low, and a configuration packet in progress is lost. Every
  register returns to its reset value and the counters clear.
* ``count`` restarts from zero, and every queue, decoder and follower is emptied.
* Every link flushes its elastic buffer. A lane keeps its sync state, but after the
  flush it forwards nothing until its next frame, so the first stamps after the
  reset are taken from the new count. The flush needs six lane edges out of
  reset after the core reset, and with the lane clock running it ends at most 9
  lane edges and 12 core cycles after ``core_rst_n`` rises (44.1 ns at the
  lowest lane rate).
* Every link's lane settings are sent again, starting 15 core cycles after the
  reset, so the lanes return to the reset values. A transfer in flight at the
  reset finishes or is dropped whole.
* The first record after the reset is a time record.

A lane reset alone has these effects:

* Words on that lane's ports are dropped, the lane returns to HUNT, and its lane
  settings return to their reset values.
* The core flushes the link's elastic buffer, and the decoder drops its partial
  codeword. Codewords that had fully left the elastic buffer still make their
  records. With the lane clock running the flush ends at most 12 lane edges and
  9 core cycles after ``lane_rst_n{n}`` rises (54.1 ns at the lowest lane rate).
* When the lane leaves reset, the core sends the link's lane settings again from
  the registers, so the configured values return.
* The core, the other links and the output go on. The link's queues keep their
  records.

If the lane clock is stopped, the core still sees the lane reset, and the link
stays empty until the clock returns and the flush completes. The lane logic resets
on the first two edges after the clock returns, and the flush then ends as after a
lane reset with the clock running. The same holds for a lane clock that has not
yet run since power-up, provided ``lane_rst_n{n}`` was asserted.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two waiting header words with equal stamps
     - the lower source number goes first, so a time record, then a reply, then
       the links in order
   * - a header word that reaches its head less than two cycles before the block
       chooses
     - it is not compared in that choice, so a newer header that waited longer
       can go first
   * - a credit pulse in the cycle of a send
     - both count, and the counter is unchanged
   * - credit pulses within 16 core cycles after ``core_rst_n`` rises
     - not allowed, they may be lost
   * - a time record or reply due while another record is leaving
     - it waits, and its stamp (the count when it was made) then orders it
   * - a configuration write followed by a read of the same register
     - the read returns the written value, even in the next packet
   * - a configuration write while the reply buffer is full
     - ``cfg_ready`` stays low until a reply has left
   * - a counter read in the cycle of an increment
     - the reply gives the value before the increment, and the increment is kept
   * - a write to ``cable_delay`` or ``filter`` while records of the link are being
       made
     - the new value applies to records that start after the write, and a record
       in progress keeps the old one
   * - a write to ``uplink_slots``
     - applies to every codeword whose first beat leaves the decoder after the
       edge that ends the cycle of the reply's stamp. The first beat comes after
       the codeword's edge R + 25 (R + 26 at 2 symbols a cycle, R as in Latency).
   * - a lane-setting write while a transfer is in flight
     - the value waits, and the newest one is sent after the transfer
   * - a core reset during a lane-settings transfer
     - the value in transfer is never torn, and the reset values are sent after
       the reset
   * - a lane reset during a lane-settings transfer
     - the lane returns to the reset values, and the registers' values are sent
       when it leaves reset
   * - a queue write and a merge read in one queue bank in one cycle
     - the write is done and the read waits a cycle, so only the head is delayed
   * - a record that finds its queue with fewer than 32 free words
     - the record and the rest of its packet are dropped and counted, and the
       link's next written record has the loss bit
   * - a packet dropped while one of its records is being written
     - the drop takes effect at the packet's next record, because a record is
       only ever refused at its start, and the record being written is completed
   * - a packet cut after some of its records have been written
     - its written records stand, and the last one does not have the packet-end
       bit
   * - a packet that ends inside a codeword
     - the rest of the codeword is fill, and the record ends with the codeword
   * - a packet reaching a slot start
     - the packet is abandoned and the codeword opens, nothing is counted
   * - an uncorrectable codeword
     - its record is completed with the uncorrectable bit, then the link writes
       no records until the next slot start or a break, also when the codeword
       itself made no record
   * - a cut, a lane reset or a flush during a codeword
     - the partial codeword is dropped, earlier codewords complete their records,
       and the next codeword opens
   * - a PHY lock drop in a frame of which no body word was forwarded, or after
       word 255
     - no cut, and no codeword is dropped
   * - a full elastic buffer, possible only with the core clock stopped
     - the lane drops the word
   * - two codewords completing less than 93 core cycles apart (at 4 symbols a
       cycle), which the line rate never allows
     - the decoder holds back the later one's last word
   * - a core reset while a record leaves or a packet arrives
     - both are cut at both ends, and the receiver and source are reset with the
       block

Register values by release
--------------------------

The register table above gives the values of releases 1.0 to 1.4 and of release
1.6. Release 1.5 changes two registers in metal only, on the base layers of
release 1.4, as below; every other register is the same in every release. Release
1.6 is a new layout from the RTL, whose register values are release 1.4's, and
does not carry release 1.5's change.

.. list-table::
   :header-rows: 1

   * - register
     - releases 1.0 to 1.4, and 1.6
     - release 1.5
   * - ``filter`` reset value, every link
     - ``3'b111``, every kind of record enabled
     - ``3'b011``, uplink records off until you set bit 2
   * - ``8'h42``, ``revision``
     - unknown: a read is refused with data 0, and so is a write
     - read-only, reads ``32'h0000_0001``; a write is refused

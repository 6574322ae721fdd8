Woldgate-TAP design review
==========================

The plan was reviewed against the requirements before the design work, and again
for the cases in which requests meet at a reset, a full queue or a decode error.
Every finding is listed below with its failing case, its severity, the fix that the
design now carries and the test or run that covers it. Tests and runs marked
"planned" do not exist yet. A unit test named here lives under ``tests/unit/``, and
a run belongs to the top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-01
     - Stamps taken at whole lane words. Two links see one event with their lane
       clocks 2 ns apart and the sync word at bit 1 of one word and bit 33 of the
       other. Their stamps differ by 2.95 core cycles, and by up to 5.9 at other
       phases, against a bound of 2.
     - high
     - The stamp subtracts the time from the codeword's first bit to the capture
       edge, using the link's bit time. It keeps four fraction bits through the
       cable-delay subtraction and is rounded once. The four lanes' count buses are
       one bus for the 340 ps spread. The error budget is in the Woldgate-TAP plan,
       section Stamps and deskew.
     - planned: deskew, and the Gray-bus spread report
   * - DR-02
     - Latency was 39 cycles rather than 38, and it varied. The first payload word
       waits for its eighth byte because the output has no byte enables. A
       continuing codeword left at cycle 33 and an opening one at 39, and the last
       symbol's byte position moved the gearbox delay by a cycle.
     - medium
     - The gearbox is padded to the worst byte position, every record's first
       payload word is written at one fixed cycle, and the latency table is given
       for 2, 3 and 4 symbols a cycle.
     - unit test follower_queues (header and first payload offsets of opening and
       continuing records), planned: latency
   * - DR-03
     - The low 12 bits of a wider Gray count are not a Gray count. Counts 4094 to
       4098 give 0x801, 0x800, 0x800, 0x801, 0x803, which decode as 4094, 4095,
       4095, 4094, 4093, so stamps run backwards in every second block of 4,096
       cycles.
     - medium
     - The counter stays binary and the launch register holds the Gray code of its
       12 low bits.
     - unit test lane_link (stamps against a model of the count), planned:
       deskew and errors (stamp wrap-around)
   * - DR-04
     - The header word could not hold its fields. A 32-bit stamp, the link and the
       kind leave 27 bits, too few for a key index and a 32-bit packet number, and
       a second header word would cost a cycle of latency.
     - medium
     - The key index and packet number go in the trailer, where they are known.
     - planned: workload, which checks every record field by field
   * - DR-05
     - The core period was rounded the wrong way. A 678 ps constraint is 1.47493
       GHz, below the required 1.475 GHz.
     - low
     - The period is 677.9 ps.
     - planned: sign-off constraint check
   * - DR-06
     - Stamp order failed at the wrap of the count. A head stamped
       ``32'hFFFF_FF80`` lost to one stamped ``32'h0000_0010``, 144 cycles newer.
       After a core reset the count restarts at 0, and a cable delay of 100 cycles
       gives stamps near ``32'hFFFF_FF9C``.
     - low
     - Stamps are compared by the sign of their 32-bit difference. Replies and time
       records take the count as their stamp, and a time record is sent right
       after reset.
     - unit test merge_config (stamps across the 2^32 wrap), planned: errors
       (cable delays across a core reset)
   * - DR-07
     - A core reset alone broke the credits and the configuration framing. With
       the output stalled and no credit left, a reset loses the credits returned
       during it. A counter reset to the receiver's depth overruns a full
       receiver, and one reset to 0 deadlocks an empty one. A three-beat packet
       cut after beat 1 has its beat 2 parsed as a new packet.
     - high
     - The output receiver and the configuration source are reset with
       ``core_rst_n``. The counter restarts at 0 and the receiver grants its depth
       again. A record or packet cut by the reset is abandoned at both ends.
     - unit test merge_config (reset in mid-record with credits outstanding, and
       reset in mid-packet), planned: resets
   * - DR-08
     - The elastic buffer flush needed lane clock edges. With ``lane_clk2``
       stopped and both pointers at 13, a core reset zeroes the read pointer while
       the lane never sees the flush, so the core reads 13 stale entries of an
       8-entry buffer. Resetting a live Gray pointer is also a multi-bit step that
       can be sampled torn.
     - high
     - The flush is a request and acknowledge for each link. The core side stays
       empty until the lane acknowledges, both pointers return to zero only while
       both sides hold off, and each reset is also synchronized into the other
       domain. The minimum length of ``core_rst_n`` counts core cycles only.
     - unit test lane_link (resets with the lane clock stopped), planned: resets
       (a lane clock stopped across a core reset, and the lowest line rate)
   * - DR-09
     - Lane settings were lost on a lane reset and could tear. A sync threshold
       written as 6 went back to 3 after the PHY pulsed ``lane_rst_n1`` while
       readback still gave 6. Two writes 18 core cycles apart changed the value
       under an open request (011 to 100), and the lane could take 111.
     - medium
     - The master copy is in the core and is sent again when the lane leaves
       reset. A later write waits in a shadow register, so the value under a
       request never changes and the configuration parser never waits.
     - unit test lane_link (two quick settings writes, and a lane reset right
       after a write), planned: config
   * - DR-10
     - Latency at 2 and 3 symbols a cycle. Only the header stage scales with the
       parameter, and the totals come to 42 and 48 cycles.
     - medium
     - As DR-11.
     - As DR-11.
   * - DR-11
     - The sizing rule could choose a size that misses the latency bound. With
       100,000 instances at 4 symbols a cycle, about 83,000 at 3 would be nearest
       80,000 and miss the bound by 2 cycles (by 8 at 2).
     - high
     - Instances are counted at 2, 3 and 4, and the choice is made only among
       values that meet every target. With the planned pipeline that is 4, and a
       count far from 80,000 corrects the planned size.
     - planned: first synthesis at all three values, and latency
   * - DR-12
     - Port registers fell outside sign-off's window. Sign-off holds registers on
       port paths within 5% of the period (33.9 ps) of the mean arrival. East-edge
       port registers beside the clock root arrived at 300 to 310 ps against a
       mean of about 345 ps, 35 to 45 ps off, while the 60 ps skew was met.
     - medium
     - The east-edge port registers are built as one balanced group within 25 ps
       of the mean at the slow and fast corners.
     - planned: sign-off clock check, and the project's clock report
   * - DR-13
     - The outline used too small a macro area. The LEF sizes give 7,999 um², not
       7,800, and 191 × 147 um starts at 64.1%.
     - low
     - The outline is about 193 × 148.5 um and is derived again from the first
       synthesis.
     - planned: floorplan check (utilization), and the outline target at RTL
       freeze

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - SR-1
     - Credits granted just after a core reset are ignored and lost. The receiver
       grants its depth at once, the block is still in reset for a few cycles, and
       the output stalls for good with room at the receiver.
     - high
     - The receiver waits at least 16 core cycles after ``core_rst_n`` rises
       before its first ``out_credit`` pulse. The rule is in the Woldgate-TAP
       interface and the integration notes.
     - planned: review, with the first pulse at exactly 16 cycles
   * - SR-2
     - A packet that ends inside a codeword would need its trailer before the
       codeword's decode status exists.
     - low
     - The case cannot arise. A packet always starts at a codeword start and the
       bytes after its end are fill, so each codeword carries one packet at most
       and every record ends with its codeword, after the decode status is known.
       The rule is in the Woldgate-TAP interface.
     - unit test follower_queues (random packet lengths), planned: workload
   * - SR-3
     - A queue that fills in the middle of a record leaves a record without a
       trailer, and the merge waits on it for good.
     - high
     - A record is admitted only when its queue has room for the longest record
       (32 words). Otherwise the record and the rest of its packet are dropped and
       counted, and the link's next written record has the loss bit.
     - unit test follower_queues (video full, control full), planned: errors
   * - SR-4
     - An uncorrectable codeword corrupts the parsing of later codewords. A
       corrupted length or mark byte makes the follower read payload as headers
       or headers as payload until the packet would have ended.
     - medium
     - After an uncorrectable codeword the follower discards its packet state and
       drops the link's data until the next slot start (codeword 0 of a frame or
       the first uplink codeword).
     - unit test follower_queues (uncorrectable), planned: review, with errors in
       packet headers
   * - SR-5
     - A core reset alone leaves the lane settings wrong. The registers return to
       their reset values while each lane keeps the last value it was sent.
     - medium
     - After a core reset the settings sender sends every lane setting again, once
       the lane's acknowledge has fallen. The shadow and held registers are not
       reset, so a value under transfer never tears.
     - unit test lane_link (core reset, resend of the reset values), planned:
       resets
   * - SR-6
     - After a core reset the rest of the current frame leaves with a wrong stamp,
       because its stamps were taken from the count before the reset.
     - medium
     - After every flush the lane forwards nothing until the first body word of
       the next frame, which is stamped with a count sampled after the core left
       reset.
     - unit test lane_link (core reset in mid-traffic), planned: resets

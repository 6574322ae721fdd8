Woldgate-TAP design review
==========================

The plan was reviewed against the requirements before the design work, and again
for the cases in which requests meet at a reset, a full queue or a decode error.
Two more findings were made during the design work. Every finding is listed below
with its failing case, its severity, the fix that the design carries and the tests
that cover it now.

A unit test named here lives under ``tests/unit/``, and a run belongs to the
top-level testbench (see Top-level testbench, section Runs). Every run also
applies the checks that all runs share, among them the stamp check and the order
check. Model tests are those of the reference model under ``tests/model``. The
flow checks are the project's Gray-bus report, clock report and floorplan check,
and the checks of sign-off named after them.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 28 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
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
     - deskew run (spread 1.439 cycles), the stamp check of every run, unit test
       lane_link (stamps against a model of the count), model test of the stamp
       arithmetic, Gray-bus report (count bus spread 128.1 ps)
   * - DR-02
     - Latency was 39 cycles rather than 38, and it varied. The first payload word
       waits for its eighth byte because the output has no byte enables. A
       continuing codeword left at cycle 33 and an opening one at 39, and the last
       symbol's byte position moved the gearbox delay by a cycle.
     - medium
     - The decoder loads its solver a fixed time after the last word, every
       record's header and first payload word are written at fixed cycles, and the
       latency table is given for 2, 3 and 4 symbols a cycle. The latency is 38
       cycles.
     - latency run (largest and smallest both 38), sign-off's goals check, unit
       test rs_decoder (fixed latency at every error count and byte position), unit
       test follower_queues (header and first payload offsets of opening and
       continuing records)
   * - DR-03
     - The low 12 bits of a wider Gray count are not a Gray count. Counts 4094 to
       4098 give 0x801, 0x800, 0x800, 0x801, 0x803, which decode as 4094, 4095,
       4095, 4094, 4093, so stamps run backwards in every second block of 4,096
       cycles.
     - medium
     - The counter stays binary and the launch register holds the Gray code of its
       12 low bits.
     - unit test lane_link (stamps against a model of the count), model test of
       the Gray low bits, the stamp check of every run (each run spans more than
       six blocks of 4,096 cycles), errors run (stamps that wrap below zero)
   * - DR-04
     - The header word could not hold its fields. A 32-bit stamp, the link and the
       kind leave 27 bits, too few for a key index and a 32-bit packet number, and
       a second header word would cost a cycle of latency.
     - medium
     - The key index and packet number go in the trailer, where they are known.
     - every run (each record compared word by word with the model's), model
       tests of the field tables and of record building
   * - DR-05
     - The core period was rounded the wrong way. A 678 ps constraint is 1.47493
       GHz, below the required 1.475 GHz.
     - low
     - The period is 677.9 ps.
     - sign-off's sdc check (core_clk at 0.6779 ns) and bench check (the period
       that the runs applied)
   * - DR-06
     - Stamp order failed at the wrap of the count. A head stamped
       ``32'hFFFF_FF80`` lost to one stamped ``32'h0000_0010``, 144 cycles newer.
       After a core reset the count restarts at 0, and a cable delay of 100 cycles
       gives stamps near ``32'hFFFF_FF9C``.
     - low
     - Stamps are compared by the sign of their 32-bit difference. Replies and time
       records take the count as their stamp, and a time record is sent right
       after reset.
     - unit test merge_config (stamps across the 2^32 wrap, and stamps 2^31
       apart), errors run (a cable delay of 4,000 cycles after a core reset, with
       credits withheld), model test of the merge order at the wrap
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
       reset in mid-packet), resets run (a core reset with a packet cut and
       credits pulsed in it), review run
   * - DR-08
     - The elastic buffer flush needed lane clock edges. With ``lane_clk2``
       stopped and both pointers at 13, a core reset zeroes the read pointer while
       the lane never sees the flush, so the core reads 13 stale entries of an
       8-entry buffer. Resetting a live Gray pointer is also a multi-bit step that
       can be sampled torn.
     - high
     - The flush is a request and acknowledge for each link. The core side stays
       empty until the lane acknowledges, and both pointers return to zero only
       while both sides hold off. A lane reset also reaches the core through a
       synchronizer, and a core reset reaches the lane as the synchronized flush
       request. The minimum length of ``core_rst_n`` counts core cycles only.
     - unit test lane_link (resets with the lane clock stopped, at the fastest
       and the lowest line rate), resets run (a lane clock stopped across a core
       reset and its own lane reset)
   * - DR-09
     - Lane settings were lost on a lane reset and could tear. A sync threshold
       written as 6 went back to 3 after the PHY pulsed ``lane_rst_n1`` while
       readback still gave 6. Two writes 18 core cycles apart changed the value
       under an open request (011 to 100), and the lane could take 111.
     - medium
     - The master copy is in the core and is sent again when the lane leaves
       reset. A later write waits in a shadow register, so the value under a
       request never changes and the configuration parser never waits.
     - unit test lane_link (two quick settings writes, a lane reset right after a
       write, and a check that no value reaches the lane torn), config run, review
       run (a bit time kept across a lane reset)
   * - DR-10
     - Latency at 2 and 3 symbols a cycle. Only the header stage scales with the
       parameter, and the totals come to 42 and 48 cycles.
     - medium
     - As DR-11.
     - latency run at 3 and 2 symbols a cycle (41 and 47 cycles)
   * - DR-11
     - The sizing rule could choose a size that misses the latency bound. With
       100,000 instances at 4 symbols a cycle, about 83,000 at 3 would be nearest
       80,000 and miss the bound by 2 cycles (by 8 at 2).
     - high
     - Cells are counted at 2, 3 and 4, and the choice is made only among values
       that meet every target. That is 4, and its count of 141,984 cells in the
       first synthesis corrects the planned size.
     - first synthesis at all three values, latency run at all three values,
       sign-off's size check
   * - DR-12
     - Port registers fell outside sign-off's window. Sign-off holds registers on
       port paths within 5% of the period (33.9 ps) of the mean arrival. East-edge
       port registers beside the clock root arrived at 300 to 310 ps against a
       mean of about 345 ps, 35 to 45 ps off, while the 60 ps skew was met.
     - medium
     - The east-edge port registers are placed together in a region 12 um deep
       along the east edge, where they take their clock from neighbouring leaves
       of the core tree, and the clock report holds each of them within 25 ps of
       the mean at the slow and fast corners.
     - clock report (228 registers within −4.0 to +0.2 ps of the mean at the
       slow corner, flow run r9), sign-off's clocks check
   * - DR-13
     - The outline used too small a macro area. The LEF sizes give 7,999 um², not
       7,800, and 191 × 147 um starts at 64.1%.
     - low
     - The outline is derived from the netlist's own cell area at 63% and 1.3:1,
       first from the first synthesis (246.24 × 189.00 um) and then by the
       floorplan stage from every netlist.
     - floorplan check (starting utilization and aspect), sign-off's placement
       and macros checks

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 28 26

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - SR-1
     - Credits granted just after a core reset are ignored and lost. The receiver
       grants its depth at once, the block is still in reset for a few cycles, and
       the output stalls for good with room at the receiver.
     - high
     - The receiver waits at least 16 core cycles after ``core_rst_n`` rises
       before its first ``out_credit`` pulse. The rule is in the Woldgate-TAP
       interface and the integration notes.
     - every run (the receiver's first pulse comes exactly 16 cycles after each
       core reset), resets and review runs (credits pulsed during the reset and in
       the cycle after it)
   * - SR-2
     - A packet that ends inside a codeword would need its trailer before the
       codeword's decode status exists.
     - low
     - The case cannot arise. A packet always starts at a codeword start and the
       bytes after its end are fill, so each codeword carries one packet at most
       and every record ends with its codeword, after the decode status is known.
       The rule is in the Woldgate-TAP interface.
     - unit test follower_queues (random packet lengths), workload run, model test
       of record building
   * - SR-3
     - A queue that fills in the middle of a record leaves a record without a
       trailer, and the merge waits on it for good.
     - high
     - A record is admitted only when its queue has room for the longest record
       (32 words). Otherwise the record and the rest of its packet are dropped and
       counted, and the link's next written record has the loss bit.
     - unit test follower_queues (video full, control full), errors run and review
       run (queues filled with credits withheld, dropped-record counters and loss
       bits), model test of admission
   * - SR-4
     - An uncorrectable codeword corrupts the parsing of later codewords. A
       corrupted length or mark byte makes the follower read payload as headers
       or headers as payload until the packet would have ended.
     - medium
     - After an uncorrectable codeword the follower discards its packet state and
       drops the link's data until the next slot start (codeword 0 of a frame or
       the first uplink codeword).
     - unit test follower_queues (uncorrectable), review run (uncorrectable
       codewords with damaged headers), model test of slot truncation and
       uncorrectable codewords
   * - SR-5
     - A core reset alone leaves the lane settings wrong. The registers return to
       their reset values while each lane keeps the last value it was sent.
     - medium
     - After a core reset the settings sender waits 15 core cycles and sends every
       lane setting again. The held register is not reset, so a value under
       transfer never tears.
     - unit test lane_link (core reset, resend of the reset values), config run
       (a core reset that returns every setting to its default), review run
   * - SR-6
     - After a core reset the rest of the current frame leaves with a wrong stamp,
       because its stamps were taken from the count before the reset.
     - medium
     - After every flush the lane forwards nothing until the first body word of
       the next frame, which is stamped with a count sampled after the core left
       reset.
     - unit test lane_link (core reset in mid-traffic), resets run (no record from
       a frame that began before a core reset), review run (a core reset in the
       middle of a frame)

Found during the design work
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 28 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DW-1
     - A short core reset between the drop of the flush request and the fall of
       its acknowledge. The core raises the request again and takes the old
       acknowledge, still high at its synchronizer, as the answer. It clears its
       read pointer while the lane's write pointer counts words written after the
       last flush. Found by reasoning about the handshake.
     - high
     - The core holds the flush request until it has seen six lane edges after
       either reset before it takes the acknowledge (see DR-63). The derivation is
       in the Woldgate-TAP plan, section Elastic buffer flush.
     - unit test lane_link (a stand-in writer that writes at every lane edge, with
       the lane clock paused in the flush window, fails without the hold), and its
       sweep of the shortest core reset across the end of a flush
   * - DW-2
     - Merge order after a trailer. The finished queue's next record was older
       than a record waiting in another queue, but its header reached the head one
       cycle after the trailer left, too late for the choice, and the newer record
       left first. Found by the errors and review runs.
     - medium
     - The merge waits two cycles after every trailer before it chooses, so the
       finished queue's next header is compared.
     - errors and review runs at 4, 3 and 2 symbols a cycle (stamp order after
       credits return), unit test
       merge_config (no header chosen within two cycles of a trailer, and the
       oldest compared header always chosen)

Clock gating review
-------------------

Release 1.1 adds clock gates for power (see the Woldgate-TAP plan, sections Clock
plan, Scan and Power plan). Before the RTL changed, the plan of the gating was
reviewed against the requirements by a reviewer who had no part in it. DR-14 and
DR-15 were found first, and DR-16 to DR-21 are that review's findings.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 28 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-14
     - A gate enabled by a write strobe alone loses the synchronous reset. The
       configuration registers load under a reset term and a write term. Gated by
       the write alone they see no edge during ``core_rst_n``, so link 0's cable
       delay written as 37 stays 37 after the reset, and at power-up the time
       record's period register stays X, so ``due`` and ``out_valid`` go X.
     - high
     - Register gates are inferred by synthesis, which takes every load term,
       reset and clear included, into the enable. The only gates instantiated by
       hand are the SRAM gates, whose enable is the whole access of their port.
     - four-state reset simulation and bench resets run on the RTL and on the
       gated synthesized and routed netlists, configuration run, equivalence of
       the gated netlists against the RTL
   * - DR-15
     - The mutant bar of release 1.0 stood at 26 of 30 with no margin, and the
       bench is frozen. A new enable that no port shows, such as a stage register
       loading every cycle again, can survive and fail the check.
     - medium
     - Sign-off's mutant check runs on the gated RTL before any layout work, and a
       survivor gets a unit test. The design is not changed to remove a mutant.
     - mutant run m2 on the gated RTL: 27 of 30 and 16 of 20 in control logic,
       against bars of 26 and 14. Its seven survivors are release 1.0's, and the
       unit tests in ``tests/mutants`` still kill each of them.
   * - DR-16
     - Inferred gates leave synthesis with their test enable SE tied low. Until
       the layout joins SE to ``scan_en``, a gated flop would not shift, and a
       check of the synthesized netlist with ``scan_en`` high would fail.
     - medium
     - The scan stage of the layout joins the SE pin of every clock gate, inferred
       or instantiated, to the ``scan_en`` buffer tree. Every check of the
       synthesized netlist holds ``scan_en`` at 0.
     - scan shift simulation of the routed netlist through all 12 chains,
       equivalence of the synthesized and routed netlists with ``scan_en`` at 0
   * - DR-17
     - The SRAM gates are hung on the tree after it is built, so nothing balances
       the macro clock pins. In flow run r15 they came 50 to 65 ps after the
       registers at SS, and the core tree's skew rose to 83.2 ps.
     - medium
     - Each SRAM gate takes the net one level above the nearest ungated leaf
       buffer, so that the gate's own delay stands in for that level.
     - clock report, which counts the SRAM clock pins with the registers, at both
       corners and in both modes
   * - DR-18
     - A valid enable that is tied to 1 by a mutant gives release 1.0's behavior,
       which no port shows.
     - low
     - None is needed in the design. Such a mutant is judged by sign-off's mutant
       check like any other, and a survivor would get a unit test.
     - mutant run m2, which drew none of these
   * - DR-19
     - The first and last flags of the gated stages have no reset and stay X after
       reset until the first valid beat.
     - low
     - Every reader qualifies them with the stage's valid, which is reset.
     - four-state reset simulation of the gated netlists
   * - DR-20
     - The plan's rule of 16 bits a gate would also gate the elastic buffer
       entries on the lane clocks.
     - low
     - Synthesis excepts the lane front ends and the elastic buffers by name.
     - register record of synthesis (no gated flop on a lane clock)
   * - DR-21
     - A read and a write of one address of the codeword buffer in the same cycle
       would depend on the skew between its two gates.
     - low
     - The case cannot occur. The buffer holds two codewords, and the corrector
       reads the half that the gearbox finished while the gearbox writes the other
       (see Codeword buffer reuse in the plan).
     - RS decoder unit test and every bench run (corrected data checked against
       the model)

Release 1.2 review
------------------

Release 1.1 met every target, but its hold buffers doubled (10,956 against 5,173
in release 1.0). A reading of its run records gave the cause: the tree builder
hung each of the 251 inferred gates about 128 ps above its registers, so a path
between registers under different gates, or between a gated and a free register,
shared the clock tree only down to the branch above the gate, and the 5% early and
late derates on the rest came on top of the 8 ps hold uncertainty. This report is
the reason for every change of release 1.2 to the clock tree, the scan chains and
the constraints. DR-22 to DR-27 are findings of a hand-off review of release 1.1
and of its records. The plan of the new clock-tree structure was then reviewed
against the requirements by a reviewer who had no part in it, and DR-28 to DR-34
are that review's findings. DR-35 and DR-36 were found by the trials and flow runs of the new tree stage.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 28 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-22
     - A gate copy hung a stage too low repeats flow run r15. With one buffer below
       it on the leaf buffers' input net, a gated register would arrive about 30 ps
       (SS) after a free register on the same net, core skew would reach about
       70 ps, and the east group's free port registers would fall about 31 ps from
       the mean.
     - high
     - The copies are made before the tree is built, and the tree builder balances
       each as a sink that drives its registers directly, so a copy stands in
       place of a leaf buffer. The clock report checks each gate's registers
       against the free registers on its own input net.
     - clock report of flow run r19 and of the release build, both corners and
       modes
   * - DR-23
     - The abstract change from release 1.0 to 1.1 is more than the outline and the
       east pins. The core height fell from 190.35 to 187.92 um, the lane clocks
       moved by 0.3 to 2.2 um, and the pin placer re-placed every west pin.
     - medium
     - The integration notes give the change pin by pin from r14's and r18's LEFs,
       and from release 1.2 the outline and pins are fixed inputs of the floorplan
       stage.
     - ``scripts/compare_abstract.py`` on the release LEF against release 1.1's
   * - DR-24
     - The equivalence hints name 251 gates, not their copies.
     - low
     - A cloned trial netlist was proved before the flow changed. The checker takes
       every library clock gate for its flops' enable, so the copies need no map;
       the tree stage still writes ``reports/clock_gate_clones.tsv`` (copy, gate,
       registers). The activity report groups flops by synthesis's register record,
       which the copies do not change.
     - equivalence of the trial netlist (tree stage of a trial from r18's
       placement) and of r19's routed netlist
   * - DR-25
     - The hold gain was sized at SS. Hold binds at FF, where the gates sat about
       79 ps up, so the derate cost was about 8 ps, not 13, and copies leave about
       3 ps.
     - low
     - The target was estimated from trials of the tree stage on r18's placement
       before the flow changed (hold buffers by path class, see the run record r19).
     - hold buffers by path class of each trial and of r19
   * - DR-26
     - Shift-mode timing of the gated flops was not shown at sign-off. The project's
       OpenSTA reports pass no edge through a gate whose test enable is held at 1,
       and the plan stated without a figure that sign-off times the gated flops.
     - medium
     - The register clock pins that sign-off's own shift sessions clock are counted
       against function (``scripts/shift_clock_count.py``). Sign-off clocks all
       21,843 scan flops, the 130 other flops and the 16 SRAM clock pins that it
       counts as register clock pins in shift mode, as in function, so the shift
       constraints keep ``scan_en`` on the port. The plan's sentence now gives these
       figures.
     - count on release 1.1's sign-off run s8 and on the release build of 1.2
   * - DR-27
     - The flow was optimistic on setup: +32.2 ps at SS where sign-off read +29.1,
       and +137.0 against +130.8 at FF.
     - medium
     - The port budgets count from the register nearest the mean clock arrival,
       which the constraints measure when they are read. The extracted stages read
       the constraints again after the SPEF, and the stages read SRAM views marked
       as macros, so that the measurement leaves their clock pins out, as sign-off
       does.
     - run record t1 (re-timing r18), flow and sign-off reports of the release
   * - DR-28
     - Copies hung on the built tree are balanced by nothing. Spread over the last
       level nets they can add tens of fF to a net, and with them 15 to 30 ps of
       delay on one branch of a tree built to the 60 ps limit.
     - high
     - As DR-22: the copies join the tree before it is built. A first trial that
       hung 826 copies on the built tree put up to 86 on one net and was dropped.
     - clock report of r19 (skew, gate check), trial record in r19's run record
   * - DR-29
     - A 10 ps window for a gate's registers against the free siblings is larger
       than the derate saved on each path, so a late copy could cost more hold than
       it saves.
     - high
     - The clock report prints the signed offset range at both corners, and the
       hold-buffer count by class, not the window, judges the gain. The window stays
       at 10 ps as the release's plan asks.
     - clock report and ``scripts/hold_buffers.py`` of r19 and the release build
   * - DR-30
     - Splitting by position turns paths within one gate into paths between copies,
       which meet higher in the tree, and may cost setup on the key-equation
       solver's loop.
     - medium
     - The builder balances the copies with the free registers, so a path between
       two copies shares as much of the tree as one between two free registers,
       as in release 1.0. Setup is judged at sign-off.
     - hold buffers on D pins (r18 3,699, r19 2,946), setup at sign-off
   * - DR-31
     - Power is committed without an estimate, and 655 more gates clocked on every
       edge may use up the 3 mW of headroom.
     - medium
     - Sign-off's power check was run on r19 before the change landed, and the
       release's two power bounds are goals in the sign-off configuration.
     - power check of r19 and of the release run
   * - DR-32
     - Shift-mode timing of the gated registers is left to be counted.
     - medium
     - As DR-26.
     - as DR-26
   * - DR-33
     - The limits line of the reviewed plan swapped the Gray-bus figures (spread
       678 ps, launch 340 ps).
     - medium
     - The error was in the review copy of the plan only. The Gray-bus report and
       the plan hold a spread of at most 340 ps and a launch to the first
       synchronizer of at most 678 ps, as the requirements.
     - Gray-bus report of each run
   * - DR-34
     - A fixed abstract is layout output committed as input, which a port change
       leaves stale.
     - low
     - The abstract is written by a committed script from release 1.1's layout,
       whose pins were placed by query, and the floorplan stage stops when a port
       has no abstract pin or a pin no port. A chip that places two taps needs the
       fixed abstract, so it stays.
     - floorplan stage and ``scripts/check_floorplan.py`` on every run
   * - DR-35
     - In the first trial of the copies the hold buffers fell only from 6,193 to
       5,766 at the tree stage: 7,140 of release 1.1's hold buffers served scan
       inputs. The chains were stitched by location alone before the tree existed,
       and a hop joined registers on different leaves 15,000 times in 21,843.
     - high
     - After the tree is built, each chain is stitched again with the registers of
       each leaf net next to each other, in the old order of the leaves. The chains
       keep their registers and ends, and the leaf changes fall to about 2,300.
     - scan shift simulation of the routed netlist, hold buffers by class of r19
   * - DR-36
     - With the fixed abstract the pin placer no longer ran, and with it went the
       quarter of the west edge that each link's pins had been given. The scan
       stage's rough placement then drew lane 1's and lane 3's registers about
       140 um east of their pins, the later placement kept them there, and the
       lane trees grew to 176 ps (flow run r19) against the plan's 150 ps.
     - medium
     - The floorplan stage gives the placer the same quarter constraints on the
       fixed pins. A region for the lane registers was tried and dropped, because
       the router closes a region's rows to every other cell and global routing
       then overflowed at the region's edge.
     - clock report of each flow run (lane trees), global routing overflow

Release 1.3 review
------------------

Release 1.2 was signed off, but its own clock report failed on lane 3's tree
(167.1 ps at SS against the plan's 150 ps) and on 81 of the 708 clock gates, and
with it ``make signoff`` and ``make datasheet``. A reviewer given the requirements,
the plan with its release 1.3 section and release 1.2's records reported DR-37 to
DR-41. The plan of the change that followed was reviewed against the requirements
by a reviewer who had no part in it, and DR-42 to DR-48 are that review's findings.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 28 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-37
     - Moving the elastic buffer's storage and read select west to shorten lane
       3's tree needs a register that the RTL does not have. The read word is
       ``storage[read_pointer]``, combinational into the gearbox's ``word_bytes``,
       ``remaining`` and ``pending`` registers in one core cycle. A wire from west
       to east would land on the read pointer to gearbox path, the worst at SS in
       flow runs r2, r4 and r8 (+3.6, +19.3 and +18.0 ps), and a registered read
       stage changes the latency from 38 to 40 cycles against the frozen
       testbench.
     - high
     - The read select stays where it is, and the move is dropped from the plan.
     - the comparison of lane 3's sinks in r18 and r23 (DR-38)
   * - DR-38
     - The records contradict the stated cause. The same reader serves all four
       links and predates release 1.0, lane 3 met the bound in release 1.0 (at most
       134.2 ps) and 1.1 (at most 144.3 ps), and a release 1.2 trial with release
       1.1's placement reached 175 ps at the tree stage against 155 ps. The cause
       lies in release 1.2's flow.
     - high
     - The two runs part at the tree stage. Lane 3's registers lie in the same
       place in both (x 1.2 to 125 um, y 42 to 97 um), but the builder put a
       level of two fanout-two buffers under the root in release 1.2 (four
       levels, 166.2 ps at the tree stage against 147.7 ps), on either release's
       placement. The tree stage now lets the root drive the branch buffers
       itself where the builder made that level, then moves and sizes the root
       and branch buffers of each lane tree, keeping a change only where the
       lane's latest register comes no later.
     - run record t2 (lane trees in r18, r23 and the trial), clock report at
       sign-off
   * - DR-39
     - ``scripts/lane_datasheet.py`` fails whenever the clock report fails a lane,
       so its 616 cross-checks of the views and the hand-off view itself depend on
       lane 3's tree, and a listed miss of a plan limit stops ``make datasheet``.
     - medium
     - The data sheet states each lane's insertion and the clock report's verdict,
       and its exit status comes from its own cross-checks. ``make checks`` and
       ``make signoff`` run every check to the end and fail if any failed. A list
       that excuses an own check was rejected, since a failing check stays failing
       and listed.
     - ``make datasheet`` on the release build, each changed check seen failing on
       a bad input (check failure record c1)
   * - DR-40
     - DRC draws run beside the flow runs judge a GDS that the release replaces.
       The window count merged folders without checking that they cut the same
       GDS, a seed repeats its windows (the default draw picked 98 of the same 100
       windows on r9 and r10), so seeds 1 to 10 add nothing new on the next build,
       and release 1.2's draws filled the disk.
     - medium
     - Draws run only on the release build, with seeds from 11 upward, each in a
       folder of its own that is deleted once its windows and markers are recorded.
       ``scripts/drc_windows.py`` refuses folders of different GDS files and
       locates every unchecked window.
     - DRC table of the release 1.3 record
   * - DR-41
     - All 81 gate misses are early (down to -15.4 ps at SS, the latest +10.0 ps).
       A builder that ignored the delay below a copy would make its registers late,
       so the tree stage over-allows that delay. The SRAM gates, taken off before
       the tree, give no precedent for the copies.
     - medium
     - The copies beyond the limit hang 5 to 7 ps early in the tree with a large
       buffer below a small copy, and the cell sizes step by about 6 ps, which
       the builder does not trim. After the tree and again on the routed repair's
       extracted wires, each copy more than 4 ps from its free siblings at SS or
       FF takes the size and threshold of the copy and of the buffer below it
       that bring it closest, and a copy still early a small buffer ahead of its
       clock pin. The clock report's check is unchanged.
     - run record t3 (gate copies), the clock report's gate check at SS and FF
   * - DR-42
     - With the added level removed, lane 3 reached 150.4 ps at the tree stage,
       over the bound before routing (release 1.2 added 0.9 ps in routing).
     - high
     - The tree stage also moves the root of each lane tree halfway toward its
       branch buffers and each branch buffer toward the root, and tries the two
       largest clock buffers for both, keeping a change only where the lane's
       latest register comes no later: 137.0 ps at the tree stage on release
       1.2's placement. A region for the far elastic buffer entries was not
       tried again (see DR-36).
     - clock report of the release's sign-off run
   * - DR-43
     - The rule that removes a level matches one shape of tree, so another shape
       after a placement change would pass it by, and the lane and gate steps
       were measured apart.
     - medium
     - Release 1.1's tree stage on its own placement was rerun and gave its three
       levels again (run record t2), so the level comes from the builder's
       response to small changes of its input. The top-of-tree step acts on the
       measured latest register of every lane whatever the shape, and the clock
       report judges each lane at sign-off. The lane steps run before the gate
       copies are balanced, and the release's sign-off run gives the combined
       figures. The removal rule itself stays narrow, which is a known weakness.
     - clock report of the release's sign-off run
   * - DR-44
     - The balancing ran once, on estimated wires, before repair and routing. Two
       copies stayed beyond 10 ps there, and routing moved copies early.
     - high
     - The routed repair balances the copies again on the extracted wires, where
       the router's timer agrees with sign-off's, and each cell is also tried at
       regular threshold for steps finer than the sizes give. On release 1.2's
       routed trial the router's timer counted 11 copies beyond 10 ps before it
       and none after (-7.1 to +7.5 ps). No loop runs on the clock report itself.
     - the clock report's gate check at SS and FF on the release's sign-off run
   * - DR-45
     - The balancing judges 688 copies where the clock report judges 708 gates,
       and a buffer ahead of a copy moves the report's reference up a level.
     - medium
     - The 20 other gates drive the SRAM clock pins. The flow's timing marks the
       SRAMs as macros and leaves them out, and the clock report, which reads the
       kit's views, times their clock pins as registers. They are hung after the
       tree by their own rule and judged by the report. A buffer ahead of a copy
       is kept only where the copy's registers come closer to the siblings that
       the step found, and the report then judges the new arrangement. The size
       kept is the one with the smaller worse error of SS and FF, and the report
       gives each corner's range.
     - the clock report's gate check at SS and FF on the release's sign-off run
   * - DR-46
     - The DRC coverage can't be shown to pass release 1.2's count on a new
       layout, and a loop over the sign-off DRC with a count of its windows is a
       wrapper of a sign-off check.
     - medium
     - Rejected in part. The draws are the sign-off command run as it stands with
       a seed, and the count reads only which windows each draw cut, never its
       verdict. The draws run on the release build only, with seeds from 11, and
       each draw's windows and markers go into the release record before its
       folder is deleted. The count is stated against release 1.2's 395 whether
       or not it passes it.
     - DRC table of the release 1.3 record
   * - DR-47
     - The data sheet's fix holds only if 20 ps lies inside the table's clock
       transition axis.
     - low
     - The fast view's axis for that arc runs from 0 to 291.3 ps, so 20 ps is
       interpolated, never extrapolated. A point outside a table's range still
       fails the check.
     - ``make datasheet`` on the release build (check failure record c1)
   * - DR-48
     - The 40 mW bound on the standard cells has no baseline, since the SRAMs may
       draw 42 mW on the workload by the requirements' figures.
     - low
     - Rejected. Sign-off's power check splits the total, and release 1.2 drew
       38.7 mW in the standard cells of 90.0 mW (sign-off run s9). The bound is a
       goal of the sign-off configuration.
     - power check of the release's sign-off run

Releases 1.4 and 1.5 review
---------------------------

Release 1.4 puts spare cell groups into the base layers, and release 1.5 makes
the first functional change on them in metal only (see the Woldgate-TAP plan,
section Spare cells and metal-only changes). A review of the first plan found
DR-49 to DR-54. The plan that followed was reviewed against the requirements by
a reviewer who had no part in it, and DR-55 to DR-61 are that review's findings.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 28 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-49
     - A spare flop with D, SI and SE tied low and put on a chain breaks every
       chain. The scan stage stitches only the flops that it swapped, so a spare
       placed at the floorplan is never stitched and the chain counts fail.
       Stitched with SE held low, it loads 0 on every shift edge, and every flop
       after it shifts a constant.
     - high
     - Only D is tied. The scan stage adds the spare flops to its list, so SI
       comes from the chain and SE from the scan enable's tree.
     - the scan shift simulation through every chain and the floorplan check's
       chain count on the release build
   * - DR-50
     - A 15 um grid can't keep every cell within 15 um of a group. The centre of a
       grid square lies one pitch away (Manhattan), and no phase of a grid
       between 14.31 and 15.60 um puts a column in all three north pin channels,
       where the SRAM hold buffers stand. A cell at (109.1, 188.6) um lies 39 um
       from the nearest group.
     - high
     - Groups are placed by reach: a staggered grid at 13 um, a column down each
       pin channel and a row along each macro row's open edge, with the reach
       checked over every free site before the groups are fixed.
     - the reach report on the release build
   * - DR-51
     - A trial that leaves the function as it is (an inverter pair) exercises
       none of the steps of a real fix: the patch, the copy's synthesis, the RTL
       check and the bench on the copy, a spare taken off its tie.
     - high
     - The first real fix (release 1.5) is tried on the base before release 1.4
       is cut, through the patch, the copy's synthesis and the sign-off
       configuration of the change.
     - the change's sign-off run and the release 1.5 record
   * - DR-52
     - The trial's checks left out routing, electrical and clocks, and DRC draws
       judge 100 of 500 windows, so a touched window had about one chance in five
       of being drawn. Incremental routing can move neighbouring wires and clock
       trunks, while the gate-copy check has 2.5 ps of margin at SS.
     - medium
     - The change runs every check of the base's configuration, the clock report
       and the Gray-bus report, and DRC draws go on until every window that a
       touched net crosses is checked.
     - the change's sign-off run and DRC table
   * - DR-53
     - The placement stage's tie repair gives every tied pin its own tie cell
       unless the cell is dont_touch, so 214 groups of 26 tied inputs would gain
       about 5,500 tie cells.
     - low
     - Each group's tie cells, logic cells and tie nets are dont_touch from the
       floorplan on. The flop is not, because the tree builder can't connect a
       dont_touch flop's clock.
     - the spare count in the release record
   * - DR-54
     - The frozen check can't start from the flow's own database, which the
       timer that sign-off uses can't read.
     - low
     - The frozen check starts from a copy of the base's final DEF, kept where
       the change writes nothing.
     - the frozen check of the change's sign-off run
   * - DR-55
     - The plan connected the spares and destroyed the wires before starting
       incremental global routing, which notes only the nets changed after it
       starts, so the touched nets would get no guides.
     - medium
     - The change's stage starts incremental global routing first, then
       connects, destroys the touched nets' wires, and ends it before detailed
       routing.
     - the change's stage log (23 nets routed again, no router violation) and
       the routing check of its sign-off run
   * - DR-56
     - The reach report fails on the changed layout by its own rule: a used group
       is no longer complete, and the cells around it lie 14 to 22 um from the
       next one.
     - medium
     - The 15 um and two-group limits are the base's. On a changed layout the
       report is printed with the used groups listed as incomplete, and is not
       judged.
     - the base's reach report in the release 1.4 record
   * - DR-57
     - Every group in the west column took a lane clock, so the core_clk
       registers there (the Gray launch, the core side of the elastic buffers)
       had no core_clk spare flop within 18 um.
     - medium
     - Groups in the west column take the lane clock of their quarter and
       core_clk in turn (26 on lane clocks, 188 on core_clk).
     - the reach report's count of spare flops by clock
   * - DR-58
     - Half the groups at each threshold can't keep every cell within 15 um of a
       group of one threshold: on the 13 um grid such groups are one per 676 um²,
       18.4 um apart.
     - low
     - The 15 um limit applies to a group of either threshold, and the figures
       for one threshold are printed for information.
     - the reach report
   * - DR-59
     - The rebuilt base can differ from the released one by the thread count
       alone, and then the change can't start.
     - low
     - The flow's thread count is pinned at 8 in the Makefile, and the digest
       is compared between two builds of one commit at that count. The release
       record states it.
     - the digests of the release build and a second build of its commit
   * - DR-60
     - A comparison of the two syntheses' cones by structure lists registers
       that did not change, because the new synthesis maps much of the design
       anew.
     - low
     - The comparison proves equal cones with ABC on both netlists and lists
       only those left open (179, of which the 8 configuration registers carry
       the change and 171 are decoder registers whose RTL is unchanged). The
       change file follows from the 8, and equivalence against the patched RTL
       proves the result.
     - ``scripts/cone_diff.py`` output in the release 1.5 record
   * - DR-61
     - DRC draws until the touched windows are checked would be a check of the
       project's own around sign-off's DRC.
     - low
     - Rejected. As in DR-46, each draw is the sign-off command's own DRC check
       with a seed, and the project lists only which windows it cut.
     - DRC table of the release 1.5 record

Faults found on release 1.5
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 28 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-62
     - Four links at the top rate with cable delays that differ by thousands of
       cycles. The oldest stamp belongs to a record that has only just started,
       the merge sends it while the decoder makes it (up to 66 cycles at 4
       symbols a cycle, 130 at 2), and complete records of the other links wait
       until the queues of the youngest links refuse records.
     - high
     - The merge passes over records still being made while any waiting record
       is complete (Woldgate-TAP plan, section Output capacity).
     - run cable_skew at 2, 3 and 4 symbols a cycle (fails without the fix);
       unit test merge_config, cases of complete records ahead of an older
       record still being made
   * - DR-63
     - A lane reset while the lane clock is stopped in the middle of a flush, or
       lane clocks that start after power-up. The core takes the acknowledge left
       at its synchronizer as the answer, and the lane, reset when its clock
       returns, waits for a request that never comes: the link stays empty.
     - high
     - The lane toggles a heartbeat at every edge out of reset, and the core
       takes the acknowledge only after six changes of it (Woldgate-TAP plan,
       section Elastic buffer flush).
     - run lane_stop at 2 and 4 symbols a cycle (fails without the fix)

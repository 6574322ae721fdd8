m1: mutants
===========

The first run of sign-off's mutant check (mut, on commit ae102c1) caught 24 of 30 mutants over all modules
(bar 26) and 12 of 20 in control logic (bar 14). The bench was made stronger, the design and the draw were
left as they were, and run mut2 caught 26 of 30 and 16 of 20.

Caught by the stronger bench: a settings sender that never becomes ready (the config run sets lock
threshold 1 on link 0, so its first frame must be forwarded); a bit of the Chien search's evaluator (every
fourth workload frame puts three correctable errors among the first and last eight data bytes of each
codeword); a sender that reloads its held value during a transfer (the config run's bit-time probe); a
lane that writes on every edge (valid gaps inside codewords); a sync word that fills a whole line right
after a miss (link 3's second workload frame); and a mute cleared at a slot start (the review run opens
every link with an uncorrectable codeword 0).

The eight survivors of mut2 change nothing at the ports in a run of this length:

===== ==========================================================================================
no.   why no port shows it
===== ==========================================================================================
10    status bit 0 is PHY lock, which is 1 for every codeword that is forwarded at all
18    a video bank clocked on the other edge reads correctly, since reads alternate between banks
23    bit 24 of the count is reached after 2^24 cycles, about 11 ms
29    a delay-line flag that keeps its value through a core reset feeds no record
93    the record status is reloaded every cycle, but the decoder changes it only at a first beat
105   the codeword stamp differs only after the next codeword's load, 93 or more cycles later
107   the one extra entry at the start of a flush is refused by the elastic buffer
109   a break is held back until every earlier codeword has finished
===== ==========================================================================================

Tests for the survivors
-----------------------

Sign-off's mutant check runs only the top-level bench, on a flattened netlist, and judges it at the ports. None of
the eight survivors changes the ports in any run of that bench, so each was given a unit test that reaches the
state instead. The new tests are ``tests/unit/stamp_counter``, ``tests/unit/front_end_flush`` and
``tests/unit/link_follower``, which run in the simulator through ``tools/sim_run.sh``, and the RS decoder test now
also requires the codeword fields to change only with a first beat. ``make ci`` runs them with the other unit
tests. The design was not changed.

``tests/mutants/run.py`` makes each survivor as a text change in a copy of ``rtl/`` under
``build/h1/mutants/<no>/rtl`` and runs the unit test meant to catch it, after running every test on an unchanged
copy. Sign-off changed one instance of a module, and the script changes the module, which each unit test holds
once.

.. code-block:: sh

   python3 tests/mutants/run.py           # all eight, three minutes from clean builds
   python3 tests/mutants/run.py 23 107    # some of them

===== ================= ========= ==============================================================================
no.   unit test         result    first failing line
===== ================= ========= ==============================================================================
10    rs_decoder        caught    ``MISMATCH: codeword 1 (frame index 1, 24 errors): fields 1/b/fffff5351,
                                  expected 1/a/fffff5351``
18    follower_queues   missed    none
23    stamp_counter     caught    ``FAIL cycle 16777219: count 0, expected 16777216``
29    link_follower     caught    ``FAIL S=4 cycle 4976: delay line stage 3 still valid in reset``
93    link_follower     caught    ``FAIL S=4 cycle 19: header 1600de4e4db34c27, expected 16f0de4e4db34c27``
105   rs_decoder        caught    ``MISMATCH: codeword fields changed without a first beat at 80 edges, first
                                  at edge 220``
107   front_end_flush   caught    ``FAIL cycle 90: word offered after a whole cycle of flushing (frame_first 0,
                                  cw_start 0)``
109   link_follower     caught    ``FAIL S=4 cycle 2022: unexpected record, header 14132e918c780dc0``
===== ================= ========= ==============================================================================

Every test passed on the unchanged RTL. The tests work as follows:

* 10: the RS decoder test already plays random status bits, so bit 0 is low in about half the codewords, and it
  compares the status of every first beat.
* 23: the stamp counter runs alone on a clock for 33,562,624 cycles from reset, past 2^24 and 2^25, and its count
  and Gray code are compared at every edge (3 s).
* 29: a core reset cuts a continuing codeword while its beats fill the follower's delay line, and every stage of
  the line must be empty in reset. This check reads the follower's own flags, because no output changes.
* 93: the bench changes the codeword fields at the decide beat, right after the follower has read them, so a
  header must carry the fields of the first beat.
* 105: the follower reads the stamp a few beats after the first one, so the decoder's fields may change only with
  a first beat. The mutant changes the stamp at the next codeword's load.
* 107: the front end forwards a frame while the bench raises its flush input, and no word other than a cut may be
  offered once the flush has lasted a whole lane cycle. Forwarding must resume with the first word of a frame.
* 109: a break comes at a beat before the follower's decide step, and the next codeword, which carries no packet
  mark, must then make no record.

93 and 109 give the follower inputs that the decoder never makes, a field changed during a codeword and a break
during a codeword's first beats. They hold the follower to its own stated rule that a break overrides the update
for the record in flight.

In the bench's runs all eight still change nothing at the ports, so sign-off's figure is unchanged. Run h1
(``signoff run signoff/woldgate_tap.toml --only lock,design,bench,coverage,mutants --out build/signoff/h1 -j 3``,
with the new tests and checks in the working tree) passed lock, design, bench, coverage and mutants, and caught 26
of 30 mutants (86.7%) and 16 of 20 in control logic (80%), with the same eight survivors as mut2.

18 stays a survivor. A video bank clocked on the falling edge reads and writes the same words in zero-delay
simulation, because the two banks are read in turn, and the follower and queue test passes on it. Only a timing
simulation with the macro's delays, or a check of the macro's clock pin, would find it.

Elastic buffer checks
---------------------

``tb/elastic_buffer_check.sv`` binds a check into each link's elastic buffer. A word offered while the buffer is
full, a read at a fill of 0, or a fill over 8 entries fails the run, and the least and greatest fill of each link
are printed before the verdict. Sign-off's design check failed the first version, which had the ``bind`` in
``tb/woldgate_tap_tb.sv`` (``fail bench/inside: 1 places where the bench reaches inside the design``), so the checks
are now in a file that ``design.json`` does not list. ``run_bench.sh`` takes it with ``-m``, and the testbench only
raises an event before its verdict.

.. code-block:: sh

   bash tests/bench/run_bench.sh -s 4 -m tb/elastic_buffer_check.sv
   bash tests/bench/run_bench.sh -s 2 -m tb/elastic_buffer_check.sv deskew resets

Every run passed at 4 symbols a cycle, and deskew and resets at 2. Every buffer held 0 or 1 entries at each core
edge, because the core reads a word a few core cycles after it is written and the lane writes one about every six:

========== ============ ============ ============ ============ ==============================
run        link 0       link 1       link 2       link 3       core cycles sampled on link 0
========== ============ ============ ============ ============ ==============================
workload   0 to 1       0 to 1       0 to 1       0 to 1       30,731
latency    0 to 1       0 to 0       0 to 0       0 to 0       28,312
deskew     0 to 1       0 to 1       0 to 1       0 to 1       40,553
resets     0 to 1       0 to 1       0 to 1       0 to 1       28,817
config     0 to 1       0 to 1       0 to 1       0 to 1       28,234
errors     0 to 1       0 to 1       0 to 1       0 to 1       29,396
review     0 to 1       0 to 1       0 to 1       0 to 1       27,482
========== ============ ============ ============ ============ ==============================

The checks were seen to fail in two throw-away deskew runs, each with a file that forced a signal of link 0's
buffer from 5 us on. With ``read_ready`` held low for 2 us the buffer filled to 8 and the run failed with 1,071
errors, the first being::

   ERROR [50310080 ps, core edge 7421] elastic buffer of link 0: word written while full (write pointer 12)

With ``read_valid`` held high for 20 ns the run failed with 29 errors, the first two being::

   ERROR [50018850 ps, core edge 7379] elastic buffer of link 0: word read while empty
   ERROR [50025630 ps, core edge 7380] elastic buffer of link 0: fill 15, the pointers have crossed

The testbench prints these times in units of its 100 fs precision, so 50310080 is 5,031 ns.

m2: the gated RTL
-----------------

Run m2 is sign-off's function checks (lock, design, bench, coverage, mutants) on the RTL of release 1.1
before any layout work, with the default draw, as design review finding DR-15 asks. The SRAM wrappers'
gate was still the ``ICGx2`` cell then; the ``ICGx4`` that replaced it has the same function. The bench
passed 14 of 14 items and coverage 3 of 3. The check caught 27 of 30 mutants over all modules (bar 26)
and 16 of 20 in control logic (bar 14), with 2 proved equivalent and 1 set aside and drawn again.

Three drawn mutants touch the gating. A video bank whose gated clock is inverted at the macro pin (18) was
caught, a stage valid held at 1 as its registers' load enable (91, ``group_valid`` in the Chien-Forney
unit) was proved equivalent, as the plan expects of such an enable, and an inverted test enable at an SRAM
gate (19) was set aside as scan mode only. The seven survivors are the seven of mut2 that unit tests
already kill, numbered up to two higher in the new draw:

===== ===== =====================================================================================
m2    mut2  mutant
===== ===== =====================================================================================
10    10    codeword status bit 0 held at 1 at the first beat
24    23    bit 24 of the stamp count held at 0
30    29    a delay line valid written at the wrong stage in reset
94    93    record status loaded every cycle, not at the prepare step
107   105   codeword fields taken at every beat but the first
109   107   body words not stopped while the buffer flushes
111   109   a break before the decide step no longer ends the packet
===== ===== =====================================================================================

``tests/mutants/run.py`` applied the eight mut2 survivors to the gated RTL and its unit tests caught the
seven that they caught before. The video bank clocked on the other edge stays missed by the unit tests;
sign-off's mutant at that place (18) was caught in m2.

Release 1.2
-----------

The follower-queue unit test now checks each queue bank's read timing against the queue clock: a bank's
read data may change only at the rising edge that ends a read of that bank, to the word last written to
that address, and must hold until the next rising edge. With video bank 0 clocked on the falling edge
(survivor 18), its read data change half a cycle early, and the test fails on every read of the bank:

.. code-block:: text

   FAIL cycle 6926: video bank 0 read data changed to 889f47fee1873f2e 1.0 ns after the rising edge, with the clock at 0

It ended with 437, 477 and 312 errors at 4, 3 and 2 symbols a cycle, and the unchanged RTL passes at all
three. ``tests/mutants/run.py`` now expects every one of the nine survivors caught, and all nine were. A
write clocked on the wrong edge is still not seen, since the write data are steady for the whole cycle in
zero-delay simulation. The RTL did not change in release 1.2, so the mutant check of sign-off was not run
again before the layout work.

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

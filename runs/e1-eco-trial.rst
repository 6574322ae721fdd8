The first metal-only change, tried on the base (trials e1 to e5)
================================================================

Release 1.5's two changes (the ``filter`` reset value ``3'b011`` and the read-only
``revision`` register at ``8'h42``) were made in metal only on the spare groups of
the first base build, r26, before release 1.4 was cut.

The change
----------

``scripts/cone_diff.py`` compared the base's and the patched copy's synthesized
netlists. By structure alone 16,360 of 21,973 registers differ, because the copy's
synthesis maps much of the design anew. With the cell libraries, ABC proves the
equal cones and leaves 179 registers open: the four ``filter_register[n][2]``, with
a counterexample, ``entry_status[0..1][0]`` and ``entry_data[0..1][0]``, which
change only on a read of ``8'h42``, and 171 decoder registers whose RTL is
unchanged (mostly ``evaluator_sum``). The change file follows from the eight
configuration registers:

- In the base, bit 2 of each filter register loads the inverse of the net on its
  OAI22's B2, ``~request_data[2] & ~rst``, so a reset loaded 1. One spare OR2
  drives ``~request_data[2] | rst`` onto the four B2 pins, so a reset loads 0 and
  a write still loads ``request_data[2]``.
- A read of ``8'h42`` is decoded from the existing address terms by two NAND2, a
  NOR2 and an AND2 of one LVT group near the request registers. An inverter and
  an AND2 clear reply status bit 0 (refused) and an OR2 sets reply data bit 0, at
  the D pins of both reply entries.

Nine spare cells of four groups (099, 101, 117, 120) and eight pins of the base
(four OAI22 inputs, four flop D pins) move; 23 nets are routed again. The stage
adds, moves and resizes no cell::

    metal eco: 31 connections from eco/release-1.5.change
    metal eco: 23 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    metal eco: 306247 cells, none added, moved or resized
    stage 10_metal_eco: slow setup 32.0 hold 23.6, fast setup 139.0 hold 10.6, ...

Checks on the changed layout of r26
-----------------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - check
     - result
   * - e1
     - sign-off structure, frozen (7 items), RTL (7 items)
     - pass
   * - e1
     - sign-off bench
     - failed: the testbench read the base's cases, because it takes them from
       ``tests/cases`` unless ``+cases`` names another folder
   * - e1
     - sign-off equivalence against the copy's synthesis
     - 73 of 22,148 registers undecided (decoder ``evaluator_sum`` bits)
   * - e2
     - sign-off bench, with ``+cases`` pointing into the copy
     - pass, 16 of 16 items, all nine runs
   * - e3
     - equivalence, patience 10 in place of 3
     - the same 73 undecided
   * - e4
     - equivalence against a copy synthesized with the base's operator choices
     - the same 73 undecided
   * - e5
     - equivalence against the base's netlist with the configuration unit's
       register cones taken from the copy's synthesis
     - pass, 6 of 6 items, 77 s
   * - own
     - equivalence run of the changed netlist against the patched RTL, and of
       the merged netlist against the patched RTL
     - both EQUIVALENT

Trials e3 and e4 show that the undecided registers do not come from a time-out
or from the copy's word-level choices: the copy's synthesis maps the decoder's
XOR logic into other gates, and the check can't match them to the base's layout.
From e5 on, the change's configuration compares the layout with the merged
netlist (``make eco-merged``), and the project's own equivalence run proves the
layout against the patched RTL in full.

Not checked in these trials
---------------------------

The trials ran parts of sign-off on r26, whose lane 3 tree missed the plan's 150
ps. The whole sign-off of the change, with routing, electrical, clocks and DRC,
runs on the release 1.4 build (see the release 1.4 record).

Release 1.5 change
==================

Release 1.5 is the first functional change made in metal only, on the spare cells of release 1.4. The RTL,
models, testbench and bench cases of the tree stay as signed off for release 1.3, and the change is kept as
one patch, ``release-1.5.patch``, that make applies to a copy of the sources.

The files here, ``flow/metal_eco.tcl``, ``signoff/woldgate_tap_eco.toml`` and the scripts they call are kept
for the record of release 1.5 and are no longer part of the build or of CI: the later layout is built from
the tree's RTL and has no metal-only change on it. The make targets below run at commit e7d340a, in a clean
checkout of that commit.

The change
----------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4
     - release 1.5
   * - ``filter`` reset value, every link
     - ``3'b111``
     - ``3'b011``, so uplink records stay off the output until you enable them
   * - register ``8'h42``, ``revision``
     - unknown, a read is refused with data 0
     - read-only, reads ``32'h0000_0001``, and a write is refused

The patch changes ``rtl/config_unit.sv``, the reference model and its tests, the case generator, the
testbench and its README, the unit test of the configuration unit, the default run list of
``tests/bench/run_bench.sh``, the bench plusargs in ``design.json`` and the register table of the interface
specification. It adds two bench runs. ``filter_reset`` gives every link one uplink slot and enables uplink
records on link 3 only, so links 0 to 2 must send none. ``revision`` reads the revision register, writes it
and reads it again after a core reset.

The bench cases under ``tests/cases`` are not in the patch. They are generated again in the copy by the
patched ``model/make_cases.py``. Because uplink records are now off by default, the expected records of
``workload``, ``resets``, ``errors`` and ``review`` lose their uplink records (583 to 547, 391 to 380, 368 to
350 and 372 to 323 records).

Applying the patch by hand
--------------------------

From the repository root, in a copy of the sources::

    patch -p1 --fuzz=0 < eco/release-1.5.patch
    python3 model/make_cases.py

Make targets
------------

The targets write only under ``ECO_BUILD`` (``build/eco`` by default) and use ``ECO_THREADS`` threads (4).

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``eco-source``
     - copies ``rtl``, ``models``, ``model``, ``tb``, ``tests``, the interface specification, the plan, the
       functional constraints, ``flow/settings.tcl`` and ``design.json`` to ``$(ECO_BUILD)/src``, applies the
       patch (it fails on a reject or an offset hunk), generates the bench cases and rewrites every path of the
       copy's ``design.json`` to point into the copy
   * - ``eco-synth``
     - synthesizes the copy's RTL with the base's script and constraints into
       ``$(ECO_BUILD)/synth/woldgate_tap.v``, and fails unless the log is free of errors and the netlist ends
   * - ``eco-bench``
     - runs every bench run that the copy's ``design.json`` lists, the unit test of the merge and
       configuration unit, and the model tests, all on the copy
   * - ``eco-cases-check``
     - checks that the copy's cases match its model

Each target runs again only when the content of its inputs changes. To try the flow without touching
``build/eco``, give another folder::

    make eco-source eco-synth eco-bench ECO_BUILD=/tmp/eco

Cones that the change touches
-----------------------------

``scripts/cone_diff.py BASE.v COPY.v`` compares the input cones of every register of two gate netlists by
structure, with gates named by their function and inputs in pin order, and lists the registers whose cones
differ and those found in one netlist only. A new synthesis restructures far more logic than the RTL change
touches, so give it the cell libraries with ``--liberty`` as well. It then merges the equal cones of both
netlists in a miter with ABC, and lists only the registers that are not proven equal. ``--cones FILE``
writes their gates to a depth of four in both netlists, with a hash of each gate's cone, so that you can see
where the two cones part.

Layout and sign-off of the change
---------------------------------

``eco/release-1.5.change`` lists the connections of the change, one ``connect INSTANCE PIN NET`` a line, and
``flow/metal_eco.tcl`` makes them on the base's final database (``make metal-eco``). Sign-off of the change
runs on ``signoff/woldgate_tap_eco.toml``. Its equivalence check compares the changed layout with
``woldgate_tap_merged.v``: the base's synthesized netlist with the input cones of every register of the
configuration unit taken from the copy's synthesis (``scripts/merge_cones.py``, ``make eco-merged``). Against
the copy's own synthesis the check left 73 decoder registers undecided, because that synthesis maps the
decoder's XOR logic anew. ``make eco-equiv`` proves the changed layout's netlist equal to the patched RTL,
and ``make eco-checks`` runs the project's checks on the changed layout. ``make signoff-eco`` rebuilds the
base, stops unless its digest equals the released one, makes the change and signs it off. ``make
views-eco`` and ``make datasheet-eco RUN=NAME`` write the hand-off views and the lane-port data sheet of
the changed layout into ``$(ECO_BUILD)/flow/views``, with the base's SRAM views.

DRC over the change
-------------------

Sign-off's DRC deck runs on 100 of the die's 500 windows a run, and ``--seed`` draws others. The change's
wires must be checked wherever they run, so draws are made on the changed GDS until each window that
differs from the base is checked::

    signoff run signoff/woldgate_tap_eco.toml --only drc --seed N --out ../drc-eN -j 2
    python3 scripts/drc_windows.py build/signoff/woldgate_tap-eco ../drc-e1 ../drc-e2 \
        --gds build/eco/flow/final/woldgate_tap.gds --def build/eco/flow/final/woldgate_tap.def \
        --changed-from build/flow/final/woldgate_tap.gds

The last command compares the top cells of the two GDS files (instances, vias among them, and the drawn
shapes of every layer), lists the windows that differ, and fails while any of them is unchecked.

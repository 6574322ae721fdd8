Release views, text files
=========================

These files are generated, not written by hand. ``make datasheet RUN=r23 FLOW_THREADS=4``, which runs
``make views`` first, wrote them from flow run r23 in the clean checkout of commit 56f544c in which
``make signoff`` built release 1.2 (sign-off run s9), beside the GDS, LEF, netlist, SPEF, SDCs and Liberty
views that are too large to keep here. No layout stage ran again: every stage input that the build folder
records matched the checkout. The manifest says that the tree was not clean, because s9's ``--record``
had written ``runs/signoff.csv``, which is no input of the build.

- ``MANIFEST.rst``: commit, build folder and checksum of every view (``scripts/views_manifest.py``).
- ``woldgate_tap_gray.rst``: the Gray-bus spread at both corners (``scripts/gray_report.py --out``).
- ``woldgate_tap_scan_chains.rst``: chain, clock domain, length and ports (``scripts/scan_chains.py``).

``make views`` in a clean checkout of the commit writes them again.

``lane_datasheet.rst`` is the lane-port data sheet of the same build (``scripts/lane_datasheet.py``),
after timing the routed block at the lane pins at both corners. ``make datasheet`` stopped before it,
because the clock report that it runs first failed on lane 3's tree (167.1 ps against the plan's 150 ps)
and on the gate check, so the data sheet step was run by hand with the same arguments. It wrote the
tables and then failed on two counts: the clock report's lane 3, and 4 of its 616 cross-checks, the
clock-to-output of ``scan_out[0]`` at the fast corner with a 20 ps clock transition, for which the fast
view gave no value; the other 612 agreed within 3 ps. The integration notes carry it in their section
Lane-port timing.

The files of releases 1.0 (flow run r14, commit be47532) and 1.1 (flow run r18, commit 4977b36) are in
the history of this folder.

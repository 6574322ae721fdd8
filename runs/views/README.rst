Release views, text files
=========================

These files are generated, not written by hand. ``make datasheet RUN=r30 FLOW_THREADS=4``, which runs
``make views`` first, wrote them from flow run r30 in the clean checkout of commit 71f51be in which
``make signoff`` built release 1.4 (sign-off run s15), beside the GDS, LEF, netlist, SPEF, SDCs and Liberty
views that are too large to keep here. No layout stage ran again: every stage input that the build folder
records matched the checkout. The manifest says that the tree was not clean, because s15's ``--record``
had written ``runs/signoff.csv``, which is not an input of the build.

- ``MANIFEST.rst``: commit, build folder and checksum of every view (``scripts/views_manifest.py``).
- ``woldgate_tap_gray.rst``: the Gray-bus spread at both corners (``scripts/gray_report.py --out``).
- ``woldgate_tap_scan_chains.rst``: chain, clock domain, length and ports (``scripts/scan_chains.py``).

``make views`` in a clean checkout of the commit writes them again.

``lane_datasheet.rst`` is the lane-port data sheet of the same build (``scripts/lane_datasheet.py``),
after timing the routed block at the lane pins at both corners. ``make datasheet`` ran the clock report
first and kept its output and exit status (it passed, every lane within 150 ps), and the data sheet
states each lane's insertion and verdict. All 616 cross-checks of the views against the routed block
agreed within 3 ps, and ``make datasheet`` exited 0 in 24 minutes. The integration notes carry the data
sheet of release 1.3 in their section Lane-port timing; this file is release 1.4's.

The files of releases 1.0 (flow run r14, commit be47532), 1.1 (flow run r18, commit 4977b36), 1.2 (flow
run r23, commit 56f544c) and 1.3 (flow run r25, commit 856954b) are in
the history of this folder.

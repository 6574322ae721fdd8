Release views, text files
=========================

These files are generated, not written by hand. ``make datasheet-eco RUN=e7 FLOW_THREADS=4``, which runs
``make views-eco`` first, wrote them from change build e7 (``build/eco/flow``, which the manifest names by
its last part, ``flow``), the layout of release 1.5, in the checkout of sign-off run s16 at commit ff11f43,
beside the GDS, LEF, netlist, SPEF, SDCs and Liberty views that are too large to keep here. The change was
made at commit 760b99d by ``make signoff-eco``; commit ff11f43 adds the targets and changes no input of the
flow or the change, and no stage ran again: all 147 stage inputs recorded by the base's and the copy's
build folders matched the checkout, and the tree was clean.

- ``MANIFEST.rst``: commit, build folder and checksum of every view (``scripts/views_manifest.py``).
- ``woldgate_tap_gray.rst``: the Gray-bus spread at both corners (``scripts/gray_report.py --out``).
- ``woldgate_tap_scan_chains.rst``: chain, clock domain, length and ports (``scripts/scan_chains.py``).

``make metal-eco views-eco`` in a clean checkout of the commit writes them again.

``lane_datasheet.rst`` is the lane-port data sheet of the same build (``scripts/lane_datasheet.py``),
after timing the routed block at the lane pins at both corners. ``make datasheet-eco`` ran the clock report
first and kept its output and exit status (it passed, every lane within 150 ps), and the data sheet
states each lane's insertion and verdict. All 616 cross-checks of the views against the routed block
agreed within 3 ps, and ``make datasheet-eco`` exited 0 in 26 minutes. The data sheet, the Gray-bus report
and the scan chain list equal release 1.4's but for the run's name. The integration notes carry the data
sheet of release 1.3 in their section Lane-port timing; this file is release 1.5's.

The files of releases 1.0 (flow run r14, commit be47532), 1.1 (flow run r18, commit 4977b36), 1.2 (flow
run r23, commit 56f544c), 1.3 (flow run r25, commit 856954b) and 1.4 (flow run r30, commit 71f51be) are in
the history of this folder.

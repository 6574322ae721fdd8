Release views, text files
=========================

These files are generated, not written by hand. ``make datasheet RUN=r37 FLOW_THREADS=4``, which runs
``make views`` first, wrote them from flow run r37 (``build/flow``, which the manifest names by its last
part, ``flow``), the layout of release 1.6, in the checkout of sign-off run s18 at commit 4a8dba1, beside
the GDS, LEF, netlist, SPEF, SDCs and Liberty views that are too large to keep here. No stage ran again:
the 46 stage inputs recorded by the build folder matched the checkout. The manifest lists four paths that
differ from the commit: the pictures and ``runs/signoff.csv``, which sign-off run s18 rewrote in that
checkout and which no stage or view reads.

- ``MANIFEST.rst``: commit, build folder and checksum of every view (``scripts/views_manifest.py``).
- ``woldgate_tap_gray.rst``: the Gray-bus spread at both corners (``scripts/gray_report.py --out``).
- ``woldgate_tap_scan_chains.rst``: chain, clock domain, length and ports (``scripts/scan_chains.py``).

``make datasheet RUN=r37`` in a clean checkout of commit 4a8dba1 builds the layout at the flow's default 8
threads and writes them; that was not repeated here, where the layout came from s18's ``make signoff``.

``lane_datasheet.rst`` is the lane-port data sheet of the same build (``scripts/lane_datasheet.py``),
after timing the routed block at the lane pins at both corners. ``make datasheet`` ran the clock report
first and kept its output and exit status, and the data sheet states each lane's insertion and verdict:
every lane tree passed within 150 ps, and the report as a whole failed, exit status 1, on its gate check at
the slow corner (one gate copy 10.0 ps late, limit 10). All 616 cross-checks of the views against the
routed block agreed within 3 ps, and ``make datasheet`` exited 0 in 20 minutes. The integration notes
carry this data sheet in their section Lane-port timing.

The files of releases 1.0 (flow run r14, commit be47532), 1.1 (flow run r18, commit 4977b36), 1.2 (flow
run r23, commit 56f544c), 1.3 (flow run r25, commit 856954b), 1.4 (flow run r30, commit 71f51be) and 1.5
(change build e7, commit ff11f43) are in the history of this folder.

Release views, text files
=========================

These files are generated, not written by hand. ``make datasheet RUN=r38 FLOW_THREADS=4``, which runs
``make views`` first, wrote them from flow run r38 (``build/flow``, which the manifest names by its last
part, ``flow``), the layout of release 1.6, in the working tree at commit 568894a with nothing changed,
beside the GDS, LEF, netlist, SPEF, SDCs and Liberty views that are too large to keep here. The build
folder held the stages up to detailed routing from sign-off run s18's build, whose inputs are unchanged
at 568894a; the routed repair and the final stage ran again there for the changed routed repair. All 46
stage inputs recorded by the build folder matched the checkout. ``make signoff`` in a clean checkout of
568894a (sign-off run s19) built the same final DEF, netlist and abstract byte for byte, the same SPEF
but for its date line, and the same GDS but for the date fields of its library and structure records.

- ``MANIFEST.rst``: commit, build folder and checksum of every view (``scripts/views_manifest.py``).
- ``woldgate_tap_gray.rst``: the Gray-bus spread at both corners (``scripts/gray_report.py --out``).
- ``woldgate_tap_scan_chains.rst``: chain, clock domain, length and ports (``scripts/scan_chains.py``).

``lane_datasheet.rst`` is the lane-port data sheet of the same build (``scripts/lane_datasheet.py``),
after timing the routed block at the lane pins at both corners. ``make datasheet`` ran the clock report
first and kept its output and exit status, and the data sheet states each lane's insertion and verdict:
every lane tree passed within 150 ps, and the report as a whole passed, exit status 0. All 616
cross-checks of the views against the routed block agreed within 3 ps, and ``make datasheet`` exited 0
in 21 minutes. The integration notes carry this data sheet in their section Lane-port timing.

The files of releases 1.0 (flow run r14, commit be47532), 1.1 (flow run r18, commit 4977b36), 1.2 (flow
run r23, commit 56f544c), 1.3 (flow run r25, commit 856954b), 1.4 (flow run r30, commit 71f51be) and 1.5
(change build e7, commit ff11f43), and those of flow run r37 (commit 4a8dba1), release 1.6's layout before
its routed repair gave two gate copies another threshold, are in the history of this folder.

Release views, text files
=========================

These files are generated, not written by hand. ``make datasheet RUN=r18 FLOW_THREADS=4``, which runs
``make views`` first, wrote them from flow run r18 in the clean checkout of commit 4977b36 in which
``make signoff`` built release 1.1 (sign-off run s8), beside the GDS, LEF, netlist, SPEF, SDCs and Liberty
views that are too large to keep here. No layout stage ran again: every stage input that the build folder
records matched the checkout. The manifest says that four paths of the working tree differed from the
commit: ``runs/signoff.csv``, which s8's ``--record`` wrote, and the three pictures, which ``make
picture`` wrote from r18. None of them is an input of the build.

- ``MANIFEST.rst``: commit, build folder and checksum of every view (``scripts/views_manifest.py``).
- ``woldgate_tap_gray.rst``: the Gray-bus spread at both corners (``scripts/gray_report.py --out``).
- ``woldgate_tap_scan_chains.rst``: chain, clock domain, length and ports (``scripts/scan_chains.py``).

``make views`` in a clean checkout of the commit writes them again.

``lane_datasheet.rst`` is the lane-port data sheet that ``make datasheet RUN=r18`` wrote from the Liberty
views and the clock report of the same build (``scripts/lane_datasheet.py``), after timing the routed block
at the lane pins at both corners: all 640 checks agreed with the views within 0.9 ps (tolerance 3 ps). The integration notes carry
it in their section Lane-port timing.

The files of release 1.0 (flow run r14, commit be47532) are in the history of this folder.

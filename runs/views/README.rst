Release views, text files
=========================

These files are generated, not written by hand. ``make views`` wrote them from flow run r14 in the
clean checkout of commit e5caed4 in which ``make signoff`` ran sign-off run s4, beside the GDS, LEF, netlist,
SPEF, SDCs and Liberty views that are too large to keep here:

- ``MANIFEST.rst``: commit, build folder and checksum of every view (``scripts/views_manifest.py``). The one
  path it lists as differing from the commit is ``runs/signoff.csv``, which sign-off run s4 had just written
  and which is committed as written.
- ``woldgate_tap_gray.rst``: the Gray-bus spread at both corners (``scripts/gray_report.py --out``).
- ``woldgate_tap_scan_chains.rst``: chain, clock domain, length and ports (``scripts/scan_chains.py``).

``make views`` in a clean checkout of that commit writes them again.

``lane_datasheet.rst`` is the lane-port data sheet that ``make datasheet RUN=r14`` wrote from the Liberty
views and the clock report of the same build (``scripts/lane_datasheet.py``), after timing the routed block
at 23 lane pins at both corners: all 592 checks agreed with the views within 3 ps. The integration notes
carry it in their section Lane-port timing.

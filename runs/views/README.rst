Release views, text files
=========================

These files are generated, not written by hand. ``make views`` and ``make datasheet RUN=r14`` first wrote
them from flow run r14 in the clean checkout of commit e5caed4 in which ``make signoff`` ran sign-off run s4.
They were written again in the clean checkout of commit be47532 in which ``make signoff`` rebuilt r14 for
release 1.0 (sign-off run s5), beside the GDS, LEF, netlist, SPEF, SDCs and Liberty views that are too large
to keep here. The Gray-bus report, the scan chain list and the data sheet came out byte for byte as in the
checkout of s4, and so did the netlist, LEF, Liberty views and SDCs (same checksums). The GDS and SPEF have
the same sizes but other checksums, since each carries the date on which it was written.

- ``MANIFEST.rst``: commit, build folder and checksum of every view (``scripts/views_manifest.py``), from
  the checkout of s5, whose working tree was clean.
- ``woldgate_tap_gray.rst``: the Gray-bus spread at both corners (``scripts/gray_report.py --out``).
- ``woldgate_tap_scan_chains.rst``: chain, clock domain, length and ports (``scripts/scan_chains.py``).

``make views`` in a clean checkout of either commit writes them again.

``lane_datasheet.rst`` is the lane-port data sheet that ``make datasheet RUN=r14`` wrote from the Liberty
views and the clock report of the same build (``scripts/lane_datasheet.py``), after timing the routed block
at 23 lane pins at both corners: all 592 checks agreed with the views within 3 ps. The integration notes
carry it in their section Lane-port timing.

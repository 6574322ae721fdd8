t1: setup agreement between the flow and sign-off
=================================================

Woldgate-TAP is timed twice at the end of layout: by the flow's last report
(``reports/9_final.rpt``, written by the router on the open extractor's SPEF)
and by sign-off (OpenSTA, one session per mode and corner). On release 1.1
(flow run r18) the flow read functional setup 3.1 ps better than sign-off at
SS and 6.2 ps better at FF. Hold agreed within 0.1 ps.

What both sides read
--------------------

The inputs were compared before the paths. The SPEF that the flow extracts
from ``9_final.def`` is the same file as sign-off's ``SS.spef`` and
``FF.spef`` (byte for byte below the date line), so wire capacitance and wire
delay cannot differ. Both read the same Vt sets (L, R and SL), the same cell
libraries and the same three SRAM views. The one library difference is that
sign-off reads a copy of each SEQ library with the ``when`` condition taken
off the ICG clock-to-GCLK arcs. The effective constraints hold the same
commands in the same numbers: 20 ps setup uncertainty on ``core_clk``, 120 ps
on the lane and scan clocks, 0.95/1.05 on every arc and 0.90/1.10 on the 16
SRAM instances. In the worst paths, clock latency on both edges, CRPR, setup
time and the data arcs agree within 0.5 ps, with the exceptions below.

Cause
-----

The core-side and tester port budgets count from the register whose clock
arrival is nearest the mean (``at_mean_arrival`` in the constraints). The
helper measures that mean at the moment the SDC is read. The flow read its
constraints before the SPEF, so the mean was taken on the clock tree without
extracted wires. The register it picked,
``link[0].u_queues.u_video.entry_valid[0]$_DFF_P_/CLK``, lies 4.6 ps before
the extracted mean at SS and 5.8 ps before it at FF. Every core-side input
path therefore launched that much earlier than at sign-off, which picks
``eop_flags[394]`` at SS and ``entry_data[1][22]`` at FF on the extracted
tree::

   flow     271.15 ^ link[0].u_queues.u_video.entry_valid[0]$_DFF_P_/CLK
   sign-off 0.2748 ^ link[3].u_queues.u_video.eop_flags[394]$_DFFE_PP_/CLK

A second, smaller cause showed once the mean was measured on extracted wires.
Under the router the helper tells a macro by the Liberty flag
``is_macro_cell``, which the kit's SRAM views do not carry. The SRAM clock
pins were then counted as tree sinks, and in shift mode an SRAM clock pin
(``link[2].u_queues.u_control.g_control.u_bank.u_macro/clk``) was picked as
the reference. That read shift setup at FF 4.3 ps better than sign-off.
Sign-off tells macros by their LEF class and never counts them.

Fix
---

The fix changes ``flow/common.tcl`` only:

* ``time_extracted`` reads the constraints again after the SPEF, then reads
  the SPEF once more, as sign-off does. Every stage that times on extracted
  wires (``route``, ``eco``, ``final``) then measures the mean on them.
* The stages read copies of the SRAM Liberty files that carry
  ``is_macro_cell : true``, written to ``$FLOW_BUILD/liberty``. The timing
  data are unchanged. The copy step fails if it finds no cell group.

Result
------

The fixed helpers were run on release 1.1's ``9_final.odb`` in the same order
as ``flow/final.tcl`` (extraction included, 3 min 52 s, 4.5 GB). The extracted
SPEF matched the release's again. Worst setup, in ps:

============  ==========  ==========  ==========  ==========
Scene         Before      After       Sign-off    After minus
                                                  sign-off
============  ==========  ==========  ==========  ==========
func SS       32.2        27.0        29.1        -2.1
func FF       137.0       130.6       130.8       -0.2
shift SS      6959.2      6959.2      6984.1      -24.9
shift FF      7696.3      7701.8      7707.9      -6.1
============  ==========  ==========  ==========  ==========

Hold is unchanged (29.9 ps at SS and 10.9 ps at FF, as at sign-off).

The worst paths, split into reference pin arrival (the launch of an input
path), data path after the launch or external delay, capture clock, setup
time and slack, all in ps:

========  ========  ======  =======  ========  =====  =======
Path      Run       Launch  Data     Capture   Setup  Slack
========  ========  ======  =======  ========  =====  =======
func SS   before    271.15  202.30   915.46    16.81  32.21
func SS   after     276.38  202.29   915.46    16.81  26.97
func SS   sign-off  274.80  201.90   915.50    16.80  29.10
func FF   before    162.28  119.23   820.61    9.05   137.04
func FF   after     168.73  119.23   820.61    9.05   130.59
func FF   sign-off  168.50  119.20   820.60    9.10   130.80
shift SS  before    142.21  2882.94  10121.70  24.72  6959.16
shift SS  after     142.21  2882.94  10121.70  24.72  6959.16
shift SS  sign-off  142.30  2858.00  10121.70  24.70  6984.10
shift FF  before    167.08  67.50    10063.11  12.20  7696.32
shift FF  after     161.61  67.50    10063.11  12.20  7701.80
shift FF  sign-off  155.60  67.40    10063.10  12.20  7707.90
========  ========  ======  =======  ========  =====  =======

The func SS path is ``time_base[28]`` to
``u_time_record.time_sample[28]$_DFFE_PP_``, the func FF path ``out_credit``
to ``u_merge.credit_count[8]$_DFFE_PP_``, the shift SS path
``link[3].u_lane_link.u_front_end.shift[0]`` to ``entry_correction[9]`` and
the shift FF path ``lane2_valid`` to
``link[2].u_lane_link.u_front_end.raw_valid$_DFF_P_``. Uncertainty (20 ps and
120 ps) and CRPR (0, and 7.3 ps against 7.4 ps on the shift SS path) agree.

Remaining differences
---------------------

The flow times both corners of a mode with one SDC, so one reference register
serves both, chosen nearest the mean at both. Sign-off picks one per corner.
The chosen register's midpoint between early and late arrival lies within
about 0.05 ps of the mean at each corner, but its late arrival can sit a little off the other register's: here that
left input paths 1.6 ps later at func SS and 6.0 ps later at shift FF than at
sign-off, which is pessimistic. Only a mode per corner would remove it.

The shift SS worst path is a lane register path with no port on it. The flow
reads it 24.9 ps slower than sign-off in the state-dependent arcs of
``OA332x1_ASAP7_75t_R`` (``_242267_`` +6.0 ps, ``_242427_`` +11.3 ps) and
``AO32x1_ASAP7_75t_R`` (``_242275_`` +5.4 ps). Sign-off reads the same
delays for these cells in functional mode too, so the gap lies in how the two
timers choose among ``when`` arcs, not in the mode. It is pessimistic and
was left alone.

Not checked, and what followed
------------------------------

* The comparison re-timed r18's layout; the fix's effect on a whole flow is in
  flow run r19 and the release record of release 1.2, whose sign-off figures
  are set beside the flow's there.
* ``flow/views.tcl`` read the functional SDC before its SPEF and the kit's SRAM
  views too, so the timing views' port budgets had the same cause. It now reads
  the SPEF first and again after the constraints, with the stages' marked SRAM
  views.
* The reason for the ``OA332x1`` and ``AO32x1`` arc differences was not
  traced further, and neither was the SEQ library copy's effect on the ICG
  arcs, which showed no difference in the worst paths.

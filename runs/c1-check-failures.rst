c1: the project's checks on bad inputs
======================================

Each check that the project writes was run once on a copy of flow run r10's results with one fault put
in, and once on the unchanged input, to see that it fails where it should. The copies lie in
``build/h2``. ``build/flow`` was only read. The scripts are those of the working tree on top of commit
6c0d8e3, where ``gray_report.py`` has its ``--out`` option but the limits and verdicts of that commit.
A script called straight from Python ran with ``PLATFORM_DIR=/opt/orfs/flow/platforms/asap7``, which
make otherwise exports.

Four faults went through at first: a mirrored macro, a missing report of the routed repair, an SLVT
share diluted by tap cells and an open Gray bit. The four scripts were then fixed as described under
"Fixed checks", and each of their rows below was run again with the fixed script, so the outputs shown
under each heading are those of the fixed scripts. Every check now fails on its bad input and passes on
the good one.

================== ======================================== =============== ============
check              fault put in                             bad input       good input
================== ======================================== =============== ============
check_floorplan.py video bank macro rotated by 90 degrees    exit 1, 6 FAIL  exit 0, PASS
check_floorplan.py video bank macro mirrored, FN to N       exit 1, 2 FAIL  exit 0, PASS
check_floorplan.py lane pin moved to the east edge          exit 1, 1 FAIL  exit 0, PASS
check_floorplan.py scan input of one flop taken off its net exit 1, 2 FAIL  exit 0, PASS
check_route.py     router violations 0 changed to 7         exit 1          exit 0
check_route.py     setup slack at SS changed to -6.4 ps     exit 1          exit 0
check_route.py     ``8_eco.rpt`` deleted                    exit 1          exit 0
slvt_share.py      52,000 RVT cells changed to SLVT         exit 1          exit 0
slvt_share.py      SLVT at 32.5% of the logic cells         exit 1          exit 0
gray_report.py     12 buffers ahead of one Gray bit         exit 1          exit 0
gray_report.py     D pin of one Gray bit left open          exit 1          exit 0
clock_report.py    3 buffers ahead of one port register     exit 1          exit 0
scan_sim.py        scan input of one flop tied low          exit 1 (make 2) exit 0
scan_sim.py        scan enable of one flop tied low         exit 1 (make 2) exit 0
xprop_sim.py       out_eop forced to X in the RTL           exit 1 (make 2) exit 0
xprop_sim.py       reset of the reply count removed         exit 1 (make 2) exit 0
xprop_sim.py       X on the D pin of the cfg_ready register exit 1 (make 2) exit 0
================== ======================================== =============== ============

Floorplan and scan
------------------

Each bad DEF is a copy of ``build/flow/4_place.def`` with one line changed by sed:

.. code-block:: text

   rotated.def    134813: ...g_video.g_bank\[0\].u_bank.u_macro fakeram_256x64 + FIXED ( 151506 149328 ) N ;  -> E ;
   mirrored.def   140095: ...g_video.g_bank\[1\].u_bank.u_macro fakeram_256x64 + FIXED ( 215666 149328 ) FN ; -> N ;
   pin_edge.def   160407: lane1_data[5]      + PLACED ( 42 103980 ) N ;  -> + PLACED ( 249438 103980 ) N ;
   chain_cut.def  304566: ( link\[1\].u_follower.packet_remaining\[6\]$_DFFE_PP_ SI ) removed from net _005087_

The command gives the placed DEF as the second argument, so the start DEF and the routed DEF are still
read from ``build/flow``:

.. code-block:: text

   $ python3 scripts/check_floorplan.py build/flow build/h2/floorplan/rotated.def
     FAIL  link[0].u_queues.u_video.g_video.g_bank[0].u_bank.u_macro (fakeram_256x64) in the north row, E, planned N
     FAIL  link[0].u_queues.u_control.g_control.u_bank.u_macro (FN) faces link[0].u_queues.u_video.g_video.g_bank[1].u_bank.u_macro (FN) across a 28.72 um channel
     FAIL  link[1].u_queues.u_control.g_control.u_bank.u_macro (FN) faces link[0].u_queues.u_video.g_video.g_bank[0].u_bank.u_macro (E) across a 10.00 um channel
     FAIL  link[1].u_queues.u_video.g_video.g_bank[0].u_bank.u_macro (N) faces link[0].u_queues.u_video.g_video.g_bank[0].u_bank.u_macro (E) across a 3.44 um channel
           link[0].u_queues.u_video.g_video.g_bank[0].u_bank.u_macro and link[0].u_queues.u_video.g_video.g_bank[1].u_bank.u_macro overlap by 16.72 um
     FAIL  1 macro pairs closer than 2.0 um
     FAIL  664 cells within 2.0 um of a macro
   FAIL: 6 floorplan or scan checks failed                                   (exit 1)

   $ python3 scripts/check_floorplan.py build/flow build/h2/floorplan/mirrored.def
     FAIL  link[1].u_queues.u_video.g_video.g_bank[1].u_bank.u_macro (fakeram_256x64) in the north row, N, planned FN
     FAIL  link[1].u_queues.u_video.g_video.g_bank[1].u_bank.u_macro (N) faces link[1].u_queues.u_video.g_video.g_bank[0].u_bank.u_macro (N) across a 2.00 um channel
   FAIL: 2 floorplan or scan checks failed                                   (exit 1)

   $ python3 scripts/check_floorplan.py build/flow build/h2/floorplan/pin_edge.def
     FAIL  lane1_data[5] on the west edge in link 1's quarter (249.44, 103.98)
   FAIL: 1 floorplan or scan checks failed                                   (exit 1)

   $ python3 scripts/check_floorplan.py build/flow build/h2/floorplan/chain_cut.def
     FAIL  chain 9: 569 flops from scan_in[9] to scan_out[9], 0 synchronizer flops
     FAIL  20278 of 21843 scan flops on a chain
   FAIL: 2 floorplan or scan checks failed                                   (exit 1)

   $ python3 scripts/check_floorplan.py build/flow build/h2/floorplan/4_place.def
   PASS: floorplan and scan                                                  (exit 0)

The unchanged copy also passes as ``check_floorplan.py build/flow``, the Makefile's own call, in 14 s.

Router violations and slack
---------------------------

``build/h2/route/*/reports`` hold copies of ``7_route.rpt`` and ``8_eco.rpt``, and ``no_eco/reports``
holds ``7_route.rpt`` alone. The router's count is only in ``7_route.rpt``, because the routed repair
found nothing to mend and routed nothing again.

.. code-block:: text

   violations/reports/7_route.rpt   router violations 0          -> router violations 7
   slack/reports/8_eco.rpt          slow setup 11.8 hold 22.4    -> slow setup -6.4 hold 22.4

   $ python3 scripts/check_route.py build/h2/route/violations
     FAIL     router violations 7
   FAIL: router violations                                                   (exit 1)

   $ python3 scripts/check_route.py build/h2/route/slack
     FAIL     setup/func/slow         -6.4 ps
   FAIL: setup/func/slow                                                     (exit 1)

   $ python3 scripts/check_route.py build/h2/route/no_eco
   reading build/h2/route/no_eco/reports/7_route.rpt
   FAIL: missing build/h2/route/no_eco/reports/8_eco.rpt                     (exit 1)

   $ python3 scripts/check_route.py build/h2/route/good
   PASS: routed layout                                                       (exit 0)

SLVT share
----------

The share is taken over the logic cells, without the 6,119 ``TAPCELL_ASAP7_75t_L`` cells (fill and
decap cells are left out as well, though ``8_eco.v`` has none). The first bad netlist is ``8_eco.v`` with
the first 52,000 RVT logic cells made SLVT. ``taps_dilute.v`` was made with the same awk line and a count
of 45,807, which puts 52,000 SLVT cells among the 159,948 logic cells:

.. code-block:: text

   $ awk '!/TAPCELL/ && n < 52000 && sub(/_ASAP7_75t_R /, "_ASAP7_75t_SL ") {n++} {print}' \
       build/h2/slvt/8_eco.v > build/h2/slvt/rvt_to_slvt.v
   $ python3 scripts/slvt_share.py build/h2/slvt/rvt_to_slvt.v
   build/h2/slvt/rvt_to_slvt.v: 166067 cells, 6119 tap, fill and decap cells left out
   159948 logic cells, LVT 41232, RVT 60523, SLVT 58193
   SLVT share of the logic cells 36.4% (limit 32%)
   FAIL: SLVT share over its limit                                           (exit 1)

   $ python3 scripts/slvt_share.py build/h2/slvt/taps_dilute.v
   build/h2/slvt/taps_dilute.v: 166067 cells, 6119 tap, fill and decap cells left out
   159948 logic cells, LVT 41232, RVT 66716, SLVT 52000
   SLVT share of the logic cells 32.5% (limit 32%)
   FAIL: SLVT share over its limit                                           (exit 1)

   $ python3 scripts/slvt_share.py build/h2/slvt/8_eco.v
   build/h2/slvt/8_eco.v: 166067 cells, 6119 tap, fill and decap cells left out
   159948 logic cells, LVT 41232, RVT 112523, SLVT 6193
   SLVT share of the logic cells 3.9% (limit 32%)
   PASS: SLVT share                                                          (exit 0)

Gray buses and clock trees
--------------------------

The bad layouts were made in OpenROAD from ``build/flow/final/woldgate_tap.def``. The session read the
kit's LEF and the DEF, took one pin off its net, chained buffers from that net to the pin with
``odb::dbInst_create`` and ``odb::dbNet_create``, placed every buffer at the flop's origin, and wrote the
DEF into ``build/h2/gray/bad/final`` or ``build/h2/clock/bad/final``. For ``build/h2/gray/open`` the pin
was moved onto a new net with no driver instead. The SPEF was copied unchanged, so the new nets have no
parasitics and the delay is that of the cells alone.

============== ========================================================================= =====================
layout         pin                                                                       buffers
============== ========================================================================= =====================
gray/bad       ``link[1].u_lane_link.u_elastic_buffer.u_write_gray_sync.first_stage[0]``  12 ``BUFx2_ASAP7_75t_R``
               D
gray/open      the same D pin                                                             none, left open
clock/bad      ``u_merge.out_valid`` CLK, an east-edge port register of core_clk          3 ``BUFx2_ASAP7_75t_R``
============== ========================================================================= =====================

.. code-block:: text

   $ python3 scripts/gray_report.py build/h2/gray/bad
   100 first stages at slow: 9 Gray buses, 20 single-bit synchronizers left out
   FAIL slow link[1].u_lane_link.u_elastic_buffer.u_write_gray_sync       bits   4 launch   815.4 ps spread   374.4 ps
   ok   fast link[1].u_lane_link.u_elastic_buffer.u_write_gray_sync       bits   4 launch   418.6 ps spread   185.8 ps
   FAIL: slow link[1].u_lane_link.u_elastic_buffer.u_write_gray_sync           (exit 1)

   $ python3 scripts/gray_report.py build/h2/gray/open
   100 first stages at slow: 9 Gray buses, 20 single-bit synchronizers left out
   FAIL slow link[1].u_lane_link.u_elastic_buffer.u_write_gray_sync.first_stage[0]$_DFF_P_: no launch register
   FAIL slow link[1].u_lane_link.u_elastic_buffer.u_write_gray_sync       bits   3 launch   516.3 ps spread    75.2 ps, 4 expected
   FAIL fast link[1].u_lane_link.u_elastic_buffer.u_write_gray_sync.first_stage[0]$_DFF_P_: no launch register
   FAIL fast link[1].u_lane_link.u_elastic_buffer.u_write_gray_sync       bits   3 launch   269.7 ps spread    36.9 ps, 4 expected
   FAIL: slow link[1].u_lane_link.u_elastic_buffer.u_write_gray_sync.first_stage[0]$_DFF_P_, slow link[1].u_lane_link.u_elastic_buffer.u_write_gray_sync, fast link[1].u_lane_link.u_elastic_buffer.u_write_gray_sync.first_stage[0]$_DFF_P_, fast link[1].u_lane_link.u_elastic_buffer.u_write_gray_sync
                                                                             (exit 1)

   $ python3 scripts/gray_report.py build/flow
   100 first stages at slow: 9 Gray buses, 20 single-bit synchronizers left out
   ok   slow count (48 bits)                                              bits  48 launch   391.1 ps spread   116.6 ps
   ok   slow link[1].u_lane_link.u_elastic_buffer.u_write_gray_sync       bits   4 launch   523.7 ps spread    82.7 ps
   PASS: Gray buses                                                          (exit 0)

   $ python3 scripts/clock_report.py build/h2/clock/bad
   FAIL func  slow core_clk  sinks  17129 insertion   316.1 ps (limit 380) skew   76.0 ps (limit 60)
   FAIL func  slow east-edge port registers 228, from -4.4 to +70.0 ps of the mean 223.9 ps (limit 25); farthest u_merge.out_valid$_DFF_P_
   FAIL func  fast east-edge port registers 228, from -3.6 to +33.2 ps of the mean 135.7 ps (limit 25); farthest u_merge.out_valid$_DFF_P_
   FAIL shift slow core_clk  sinks  17129 insertion   316.1 ps (limit 380) skew   76.0 ps (limit 60)
   FAIL: func slow core_clk, func slow port registers, func fast port registers, shift slow core_clk   (exit 1)

   $ python3 scripts/clock_report.py build/flow
   ok   func  slow core_clk  sinks  17129 insertion   271.7 ps (limit 380) skew   36.1 ps (limit 60)
   ok   func  slow east-edge port registers 228, from -4.3 to +0.6 ps of the mean 223.9 ps (limit 25); farthest u_config.request_tag[10]$_DFFE_PP_
   PASS: clock trees                                                         (exit 0)

Every other bus and tree gave the same figures as on ``build/flow``. The Gray report took 7 to 9 minutes on
each layout, and the clock report 10 minutes. The timing session asks OpenROAD for 4 threads, so the fixed
Gray report was run under ``taskset`` on 2 cores, one layout at a time.

Scan shift
----------

The bad netlists are copies of ``build/flow/final/woldgate_tap.v`` with one pin of the same flop changed,
on chain 9. The first cuts the chain, and the second leaves it whole for the tracer but makes the flop
capture its D input while the chain shifts.

.. code-block:: text

   si_cut.v   889599:     .SI(_005087_));  ->  .SI(1'b0));
   se_cut.v   889598:     .SE(net3856),    ->  .SE(1'b0),

   $ make scan-sim SCAN_NETLIST=build/h2/scan/si_cut.v DFT_BUILD=build/h2/scan/si_cut
   chain 9: BROKEN, net 1'b0 has no driver; 569 flops from scan_in (last \link[1].u_follower.delay_data[4][17]$_DFF_P_), 1565 flops back from scan_out
   chain 9: length 2134, 28 of 64 bits wrong
   FAIL: shift simulation failed (11 of 12 chains ok, exit 1), see build/h2/scan/si_cut/scan/sim.log
   make: *** [Makefile:164: scan-sim] Error 1                                (script exit 1, make exit 2)

   $ make scan-sim SCAN_NETLIST=build/h2/scan/se_cut.v DFT_BUILD=build/h2/scan/se_cut
   chain 9: 2134 flops, non-inverting
   chain 9: cycle 2133 scan_out x, expected 0
   chain 9: length 2134, 64 of 64 bits wrong
   FAIL: shift simulation failed (11 of 12 chains ok, exit 1), see build/h2/scan/se_cut/scan/sim.log
   make: *** [Makefile:164: scan-sim] Error 1                                (script exit 1, make exit 2)

   $ make scan-sim SCAN_NETLIST=build/h2/scan/woldgate_tap.v DFT_BUILD=build/h2/scan/good
   SCAN SHIFT PASS
   PASS: 12 chains shift, 21843 flops, 6 s                                   (exit 0)

Reset X check
-------------

The RTL faults are copies of one RTL file each, given through ``XPROP_REPLACE``. The netlist fault is a
copy of ``build/flow/synth/woldgate_tap.v``.

.. code-block:: text

   x_eop/merge.sv          197:  out_eop <= send & send_eop;  ->  out_eop <= 1'bx;
   no_reset/config_unit.sv 355:  reply_count <= '0;           ->  (removed)
   x_cfg_ready.v        244031:  .D(_129932_)                 ->  .D(1'bx)    (u_config.cfg_ready$_DFF_P_)

   $ make xprop DFT_BUILD=build/h2/xprop/x_eop XPROP_REPLACE=build/h2/xprop/x_eop/merge.sv
   19.662 ns: out_eop is x
   checked 3000 core cycles, 3 words out, 3000 faults
   FAIL: control outputs unknown after reset, see build/h2/xprop/x_eop/xprop/rtl/sim.log
   make: *** [Makefile:173: xprop] Error 1                                   (script exit 1, make exit 2)

   $ make xprop DFT_BUILD=build/h2/xprop/no_reset XPROP_REPLACE=build/h2/xprop/no_reset/config_unit.sv
   19.662 ns: cfg_ready is x
   checked 3000 core cycles, 0 words out, 8964 faults
   FAIL: control outputs unknown after reset, see build/h2/xprop/no_reset/xprop/rtl/sim.log
   make: *** [Makefile:173: xprop] Error 1                                   (script exit 1, make exit 2)

   $ make xprop-netlist DFT_BUILD=build/h2/xprop/x_cfg_ready XPROP_NETLIST=build/h2/xprop/x_cfg_ready.v
   19.662 ns: cfg_ready is x
   checked 3000 core cycles, 3 words out, 3000 faults
   FAIL: control outputs unknown after reset, see build/h2/xprop/x_cfg_ready/xprop/netlist/sim.log
   make: *** [Makefile:176: xprop-netlist] Error 1                           (script exit 1, make exit 2)

   $ make xprop DFT_BUILD=build/h2/xprop/good
   PASS: checked 3000 core cycles, 3 words out, 0 faults, 0 s                (exit 0)
   $ make xprop-netlist DFT_BUILD=build/h2/xprop/netlist_good XPROP_NETLIST=build/h2/xprop/woldgate_tap.v
   PASS: checked 3000 core cycles, 3 words out, 0 faults, 2 s                (exit 0)

Fixed checks
------------

These four faults are ones that the check's own purpose covers, and each went through the script as it
was first run. The scripts were then fixed, and the table gives the result before and after the fix.

=================== ========================================== ===================================== ======================
check               fault                                      before the fix                        after the fix
=================== ========================================== ===================================== ======================
check_floorplan.py  video bank macro mirrored, FN to N         exit 0, PASS                          exit 1, 2 FAIL
check_route.py      ``8_eco.rpt`` missing                      exit 0, PASS on ``7_route.rpt`` alone exit 1
slvt_share.py       SLVT at 32.5% of the cells other than taps exit 0, 31.3% reported                exit 1, 32.5% reported
gray_report.py      D pin of one Gray bit left open            exit 0, PASS, the bus with 3 bits     exit 1, 3 of 4 bits
=================== ========================================== ===================================== ======================

Mirrored macro. ``mirrored.def`` turns ``link[1]...g_bank[1]``, the inner link's second video bank, from
FN to N. Its pins lie on the west edge of the LEF view (x = 0), so they then face the pinless east side of
``g_bank[0]`` across a 2.0 um gap, not the east margin. The row check accepted N and FN alike, and the
channel check started only from a macro that faces east and looked east, so a macro facing west was
never checked against what lies to its west. The row check now demands the orientation that the
floorplan stage gives each macro, which it finds as that stage does, by master, link and the order of the
names (pins east are FN in the north row and S in the south, pins west N and FS). The channel check starts
from every macro whose pins face east or west and looks that way. It wants either a macro whose pins face
back across at least the channel less 0.5 um, or the edge of the core at that distance. Every macro's box
is now taken at its rotated size, and a new check keeps the macros a halo apart. With the rotated bank
overlapping its neighbour and 664 cells inside its halo, the rotated case now fails six checks instead of
three.

Missing routed repair report. With ``8_eco.rpt`` deleted, the check read ``7_route.rpt`` alone and passed,
so the slack of the routed repair's layout, which is the one handed on, was not judged. Each of the two
reports must now be present and give the slack of all four scenes, or the check fails before it judges
anything. A copy in ``build/h10/route/no_route`` that holds ``8_eco.rpt`` alone fails the same way
(``FAIL: missing build/h10/route/no_route/reports/7_route.rpt``).

Tap cells in the SLVT share. The share was taken over every instance, including the 6,119 tap cells, all
LVT, so the limit allowed 1.2 points more than among the logic cells. The script now leaves tap, fill and
decap cells (``TAPCELL*``, ``FILLER*``, ``DECAP*``) out of both counts and prints how many it left out.
Flow run r10's share is 3.9% of its logic cells, where it was 3.7% of all cells.

Open Gray bit. The bit with the open D pin had neither an arrival nor a path, so the script dropped it and
judged the bus on the other three. It also skipped any first stage whose launch register had no ``gray``,
``ptr`` or ``pointer`` in its name, so a bus whose launch registers were renamed would have vanished from
the report. The timing session now lists every first stage with its launch, whether it has an arrival or
not. Each synchronizer's width is taken from its first stages in the netlist, as their count or the
highest bit index plus one, whichever is more. A bus is expected to have as many timed bits as its
synchronizers have first stages, which gives 4 for each pointer and 48 for the count (four 12-bit
synchronizers, all launched from ``u_stamp_counter.count_gray``), and a bus with fewer timed bits fails. A first stage also fails when it has
no launch, when its synchronizer carries a Gray bus but its own launch is not a Gray register, or when its
synchronizer has more than one bit and no Gray launch at all. The 20 single-bit synchronizers (flush
request and acknowledge, settings request and acknowledge, and the lane reset, launched by the
``lane_rst_n`` port) are counted and left out of the buses. The renamed case was tried only by calling the
script's classifier on a made-up list of first stages, where every bit of the renamed bus failed, and not
on a layout.

Not checked
-----------

Each fault was put in by hand at one place, so this shows that each check can fail, not how much of
its scope it covers. The router's count in ``8_eco.rpt`` was not tried, because r10's routed repair
routed nothing. No fault was put into the start DEF (``3_scan.def``), the routed DEF or the placement
regions. The lane trees, and the split of the shift clock into the functional trees, were not given a
fault of their own.

Release 1.1
-----------

Two checks were added with the clock gates, and each was seen to fail on a bad input.

====================== ============================================== =============== ============
check                  bad input                                      bad input       good input
====================== ============================================== =============== ============
clock_report.py        flow run r15 timed with the shift constraints  exit 1          exit 0, PASS
                       holding the port, as before the fix            (r16)
gate_activity.py       register record cut to its first line          exit 1          exit 0
gate_activity.py       one gate's GCLK taken out of the activity      exit 1          exit 0
====================== ============================================== =============== ============

The clock report was run on ``build/r15`` from a copy of the scripts whose timing session does not set
``shift_enable_at_flops``. Its shift rows then counted 6,307 core sinks against 17,129 in function, and it
failed with ``10822 functional sinks get no shift clock`` at both corners. With the variable set, the same
layout counted 17,129 sinks in both modes and that line was gone, while r15's own skew and lane-tree
failures stayed. r16 passed with 17,129 sinks in both modes. ``gate_activity.py`` failed on the cut record with a gate that drives no register of
the record, and on the cut activity with a gate of the record that has no activity.

Release 1.2
-----------

The checks and reports added in release 1.2, each seen to fail on a bad input:

========================== ============================================== ======================= =================
check                      bad input                                      bad input               good input
========================== ============================================== ======================= =================
hold_buffers.py ``--max``  r19's final netlist against a bound of 3,000   exit 1, 3,350 buffers   exit 0 (6,000)
clock_report.py, gates     r19 at FF (copies sized ``ICGx8DC``)           FAIL, −14.2 ps          none passed yet
restitch in the tree stage r22's placement, old cell list (BUF, INV)      error, chain 10 short   r23, 12 chains
check_floorplan.py, chains r22 (restitch ended chain 10 after 882 flops)  FAIL, 20,591 of 21,843  r23, 21,843
shift_clock_count.py       s8's facts with 300 clock pins marked          exit 1                  exit 0 (s8, s9)
                           unclocked in shift at FF
compare_abstract.py        release 1.0's DEF and LEF against 1.1's, and   exit 1                  exit 0 (s9)
                           copies with a pin moved
drc_windows.py             a folder without window GDS                    exit 1                  exit 0
========================== ============================================== ======================= =================

The gate check of the clock report passed over gates whose copies had been buffered by repair: on r23 it
judged 95 of 708 gates and said nothing of the rest. It now counts a gate's registers through the buffers
below it (commit bf16001) and judges all 708. No layout has passed it yet (see ``release-1.2.rst``).

Checks that run to the end
--------------------------

In release 1.2, ``make checks`` ran its six scripts as plain recipe lines, so the failing clock report
stopped it before the hold-buffer bound. ``make signoff`` called ``make checks`` and so inherited the
stop, and ``make datasheet`` stopped at the same report before the data sheet was written. The data
sheet step, run by hand on r23, then failed on the clock report's lane 3 and on 4 of its 616
cross-checks.

Each check of ``make checks`` now runs whatever the earlier ones gave. It prints a line
``check NAME: pass`` or ``check NAME: FAIL`` after each, a summary at the end, and exits non-zero if any
check failed. ``make signoff`` runs the sign-off command first, then the six checks, the scan shift
simulation and the reset X simulation of the final netlist in the same way, and prints every verdict,
the sign-off command's included, in its summary. ``make datasheet`` keeps the clock report's whole
output and its exit status in ``views/clock_report.txt`` and goes on to the data sheet whatever the
report gave. The data sheet gives each lane's insertion delay at both corners with the clock report's
verdict, and the report's overall verdict, but its exit status comes only from its own cross-checks and
from its inputs. A clock report without a line for every lane tree, without an overall verdict or
without its exit status fails the data sheet, and so does an overall verdict that disagrees with the
exit status. The failing clock report still fails ``make checks`` and ``make signoff``.

The four failing cross-checks were those of ``scan_out[0]`` at the fast corner with a 20 ps clock
transition (rise and fall, earliest and latest). The arc is in the fast view, with no ``when``
condition, as two ``rising_edge`` groups (the early one marked with an ``sdf_cond``). The router's
timing-model writer chooses the transition axis of each arc on its own, and for this arc it left out
20 ps. The data sheet script looked values up on the grid alone and gave none off it, because it
assumed that every point lay on every table's axis.

.. code-block:: text

   woldgate_tap_fast.lib  scan_out[0] (template_609)  index_1("0,10,40,80,160,291.296")
   woldgate_tap_fast.lib  scan_out[1] (template_605)  index_1("0,10,20,40,80,160,305.426")
   woldgate_tap_slow.lib  scan_out[0] (template_527)  index_1("0,20,40,80,160,292.67")

The view is correct as written, since a timer reading it interpolates between 10 and 40 ps. The script
now interpolates between the two entries around a point on each axis, in the same way, and a point
outside a table's range still gives no value and fails. Every point is still checked, and a value on
the grid is read as before. ``make datasheet`` wrote both views again, and they are identical to
release 1.2's, byte for byte.

========================================== ================================ ================================
run on r23                                 before the fix                   after the fix
========================================== ================================ ================================
``make checks``                            stopped at the clock report,     every check ran, clock report
                                           hold-buffer bound not run        FAIL, hold buffers pass (4,190
                                                                            of 6,000), exit 2
``make datasheet RUN=r23 FLOW_THREADS=4``  stopped at the clock report      data sheet written, exit 0
data sheet cross-checks                    612 of 616 within 3 ps, 4 with   616 of 616 within 3 ps
                                           no view value
fast ``scan_out[0]``, 20 ps, max rise      none                             view 158.74 ps, block 158.91 ps
========================================== ================================ ================================

.. code-block:: text

   $ make checks
   ...
   checks summary:
     check floorplan: pass
     check route: pass
     check slvt_share: pass
     check gray_report: pass
     check clock_report: FAIL
     check hold_buffers: pass
   checks: FAIL: clock_report                                                (make exit 2, 924 s)

   $ make datasheet RUN=r23 FLOW_THREADS=4
   ...
   FAIL: func slow lane_clk3, func slow register clock gates, func fast register clock gates, ...
   clock_report.py exit status 1
   clock report FAIL (exit status 1), lanes 0 ok, 1 ok, 2 ok, 3 FAIL at slow
   ok   fast   max clock to output    scan_out[0]        rise 20 ps/2.88 fF      158.74   158.91       0.16
   ...
   PASS: lane data sheet and 616 cross-checks of block against views        (make exit 0, 1,311 s)

The largest differences between block and views were 0.10 ps for setup and hold and 1.07 ps for clock
to output (slow, ``scan_out[2]``, earliest arrival).

Each changed check was also run once on a bad input. The bad clock reports are copies of the clock
report that release 1.2 kept for r23, with an exit status line added to the good copy, and the doctored view is a copy of r23's fast view with one entry raised by
10 ps: the setup ``rise_constraint`` of ``lane0_data[0]`` at 20 ps on both axes, from 16.91 to 26.91 ps.
For the ``make`` targets, the checks were replaced on the command line by stand-ins, and for
``make signoff`` the sign-off command by ``false`` (``SIGNOFF_RUN=false``) and make's ``clean`` and
``final`` calls by a script that skips them, so that r23 was neither removed nor rebuilt. The scan shift
and reset X simulations ran for real on r23's final netlist.

=========================== =============================================== ===================== ===============
check                       bad input                                       bad input             good input
=========================== =============================================== ===================== ===============
``make checks``             clock report stand-in that prints FAIL, exit 1  FAIL, hold buffers    exit 0, six
                                                                            still run, exit 2     stand-ins pass
``make signoff``            sign-off command ``false``, clock report        2 FAIL, the other 7   not run
                            stand-in that fails                             run, exit 2
``lane_datasheet.py``       fast view with one setup entry 10 ps higher     exit 1, 1 of 616      exit 0, 616
                                                                            FAIL, −10.00 ps       within 3 ps
``lane_datasheet.py``       clock report without ``fast lane_clk2``         exit 1                exit 0
``lane_datasheet.py``       clock report without its exit status line       exit 1                exit 0
``lane_datasheet.py``       clock report with exit status 0 and a FAIL line exit 1                exit 0
``lane_datasheet.py``       no clock report                                 exit 1                exit 0
=========================== =============================================== ===================== ===============

.. code-block:: text

   $ make checks check.floorplan=true check.route=true check.slvt_share=true check.gray_report=true \
       check.clock_report=clock_fail.sh 'check.hold_buffers=echo hold_buffers.py ran'
   ...
   run clock_report: clock_fail.sh
   FAIL func  slow lane_clk3 sinks   1215 insertion   167.1 ps (limit 150)
   FAIL: func slow lane_clk3
   check clock_report: FAIL
   run hold_buffers: echo hold_buffers.py ran
   hold_buffers.py ran
   check hold_buffers: pass
   ...
   checks: FAIL: clock_report                                                (make exit 2)

   $ make signoff MAKE=make_no_rebuild.sh SIGNOFF_RUN=false check.floorplan=true ... \
       check.clock_report=clock_fail.sh check.hold_buffers=true
   test: make clean skipped
   test: make final skipped
   run signoff: false
   check signoff: FAIL
   ...
   PASS: 12 chains shift, 21843 flops, 4 s
   check scan_sim: pass
   ...
   PASS: checked 3000 core cycles, 3 words out, 0 faults, 1 s
   check xprop_netlist: pass

   signoff summary:
     check signoff: FAIL
     check floorplan: pass
     ...
     check clock_report: FAIL
     check hold_buffers: pass
     check scan_sim: pass
     check xprop_netlist: pass
   signoff: FAIL: signoff clock_report                                       (make exit 2)

   $ python3 scripts/lane_datasheet.py build/flow --views views_doctored --clock-report build/flow/views/clock_report.txt \
       --run r23 --out ds_doctored.rst
   FAIL fast   setup                  lane0_data[0]      rise 20/20 ps            26.91    16.91     -10.00
   fast   setup                  0        36              10.00 ps      1
   FAIL: fast setup lane0_data[0] rise 20/20 ps                              (exit 1, 361 s)

   $ python3 scripts/lane_datasheet.py build/flow --clock-report clock_report_no_lane2.txt --run r23 --out ds.rst
   FAIL: clock report clock_report_no_lane2.txt has no line for fast lane_clk2            (exit 1)
   $ python3 scripts/lane_datasheet.py build/flow --clock-report clock_report_nostatus.txt --run r23 --out ds.rst
   FAIL: clock report clock_report_nostatus.txt has no overall verdict or no exit status (exit 1)
   $ python3 scripts/lane_datasheet.py build/flow --clock-report clock_report_status0.txt --run r23 --out ds.rst
   FAIL: clock report clock_report_status0.txt ends with 'FAIL: func slow lane_clk3, ...' but exit status 0   (exit 1)
   $ python3 scripts/lane_datasheet.py build/flow --clock-report missing.txt --run r23 --out ds.rst
   FAIL: missing clock report missing.txt                                    (exit 1)

The good inputs are r23's own views and clock report, as ``make datasheet`` wrote them. The doctored
view and the missing line fail where they should, and the data sheet passes on r23 although its clock
report fails.

No layout has passed every check yet, so ``make checks`` has been seen to exit 0 only with six passing
stand-ins. A whole ``make signoff`` was not run, and the sign-off command's verdict was seen only for a
stand-in. No point outside a table's range was put to the data sheet on a run. Such a point gives no
view value and fails, as the four points of release 1.2 did.

# Woldgate-TAP synthesis for gatesyn
#   gatesyn tools/synth.tcl OUT_DIR SYMBOLS_PER_CYCLE RTL_FILES..

lassign $argv out_dir symbols
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# Read slow-corner cells, every threshold, macros last
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_128x64.lib $lib_dir/fakeregfile_64x64.lib

# Keep flops and clock cells on LVT
# DFFHQx4 has no scan twin. The kit's fractional and tiny sizes are barred
# as in its stock flow.
set_dont_use {*DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL}
set_dont_use {ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL DHL* DLL* SDF*}
set_dont_use {ICGx1_* ICGx2p67DC_* ICGx3_* ICGx4* ICGx5* ICGx6* ICGx8*}

# Price SLVT above its speed, to keep its share well under a third
set_layout_estimate -figures {leak_price 0.25}

# Registers stay as written, each with its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top woldgate_tap -parameter SYMBOLS_PER_CYCLE=$symbols {*}$rtl_files

# Time against the functional constraints with scan_en free
set flow_scan_en_free 1
read_sdc -read_dir /opt/signoff constraints/woldgate_tap_func.sdc

# Gate the clocks of register banks from their own enables
# Every load term, resets and clears included, goes into a gate's enable.
# The lane front ends load on every lane edge by function, and the elastic
# buffer entries load one at a time, so both stay ungated.
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 16 -max_bits 64 \
  -except {link*.u_lane_link.u_front_end.* link*.u_lane_link.u_elastic_buffer.*}

synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist -flat $out_dir/woldgate_tap.v

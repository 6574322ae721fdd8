Release 1.5: filter reset value 3'b011 on every link, and register 8'h42 (revision) reading 32'h0000_0001.
Apply with patch -p1 from the repository root. The bench cases under tests/cases are not part of it:
run model/make_cases.py after applying, as make eco-source does.

--- a/design.json
+++ b/design.json
@@ -103,7 +103,9 @@
    "+test=resets",
    "+test=config",
    "+test=errors",
-   "+test=review"
+   "+test=review",
+   "+test=filter_reset",
+   "+test=revision"
   ]
  },
  "spec": "doc/plan.rst",
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -285,7 +285,8 @@
 
 The link's ``filter`` register enables each kind (bit 0 video, bit 1 control, bit 2
 uplink). A record of a disabled kind is not written, is not counted and sets no
-loss bit, because the filter acts before the queue's admission.
+loss bit, because the filter acts before the queue's admission. Uplink records are
+disabled after a core reset, and you enable them by writing bit 2.
 
 A record is admitted only when its queue has room for the longest record, 32 free
 words, at the record's start. Otherwise the record is dropped, and every later
@@ -587,7 +588,7 @@
      - ``filter``
      - RW
      - 2:0
-     - ``3'b111``
+     - ``3'b011``
      - bit 0 video, bit 1 control, bit 2 uplink records enabled
    * - 16\ *n* + 8
      - dropped records
@@ -620,6 +621,12 @@
      - 31:0
      - ``32'h5754_4150``
      -
+   * - ``8'h42``
+     - revision
+     - RO
+     - 31:0
+     - ``32'h0000_0001``
+     - design revision
 
 Every other address is unknown. A read of it is refused with data 0. The decoder
 counts every codeword that it decodes, including idle codewords and those that the
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -15,7 +15,7 @@
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES = os.path.join(ROOT, "tests", "cases")
-RUNS = ["workload", "latency", "deskew", "resets", "config", "errors", "review"]
+RUNS = ["workload", "latency", "deskew", "resets", "config", "errors", "review", "filter_reset", "revision"]
 LINKS = 4
 
 PROFILES = {
@@ -507,6 +507,16 @@
     return traffic_run(707, ["long", "moderate", "long", "moderate"], 18, writes, special)
 
 
+def run_filter_reset():
+    writes = [(16 * link + 3, 1) for link in range(LINKS)] + [(16 * 3 + 4, 0b111)]
+    return traffic_run(808, ["moderate"] * 4, 10, writes)
+
+
+def run_revision():
+    writes = [(0x42, 0x0000_0002)]
+    return traffic_run(909, ["light"] * 4, 6, writes)
+
+
 BUILDERS = {
     "workload": run_workload,
     "latency": run_latency,
@@ -515,6 +525,8 @@
     "config": run_config,
     "errors": run_errors,
     "review": run_review,
+    "filter_reset": run_filter_reset,
+    "revision": run_revision,
 }
 
 
--- a/model/woldgate_model.py
+++ b/model/woldgate_model.py
@@ -21,7 +21,7 @@
 BIT_TIME_DEFAULT = 6042
 LOCK_THRESHOLD_DEFAULT = 2
 LOSS_THRESHOLD_DEFAULT = 3
-FILTER_DEFAULT = 0b111
+FILTER_DEFAULT = 0b011
 
 # record kinds
 KIND_VIDEO = 1
--- a/rtl/config_unit.sv
+++ b/rtl/config_unit.sv
@@ -52,6 +52,7 @@
   localparam logic [3:0] OFFSET_UNCORRECTABLE = 4'd10;
   localparam logic [7:0] ADDRESS_TIME_PERIOD = 8'h40;
   localparam logic [7:0] ADDRESS_IDENTIFICATION = 8'h41;
+  localparam logic [7:0] ADDRESS_REVISION = 8'h42;
 
   localparam logic [1:0] WORD_HEADER = 2'd0;
   localparam logic [1:0] WORD_PAYLOAD = 2'd1;
@@ -230,6 +231,9 @@
     end else if (request_address == ADDRESS_IDENTIFICATION) begin
       readable = 1'b1;
       read_value = woldgate_pkg::IDENTIFICATION;
+    end else if (request_address == ADDRESS_REVISION) begin
+      readable = 1'b1;
+      read_value = 32'h0000_0001;
     end
   end
 
@@ -263,7 +267,7 @@
         lock_register[n] <= woldgate_pkg::LOCK_THRESHOLD_DEFAULT;
         loss_register[n] <= woldgate_pkg::LOSS_THRESHOLD_DEFAULT;
         uplink_register[n] <= '0;
-        filter_register[n] <= 3'b111;
+        filter_register[n] <= 3'b011;
       end
       time_period_register <= woldgate_pkg::TIME_PERIOD_DEFAULT;
     end else if (write_enable) begin
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -152,6 +152,12 @@
      - credits ignored during and right after a core reset and the receiver never overrun; queue admission drops
        and the loss flag; a lane setting written right after a core reset; the bit time kept across a lane reset
        and back to its default after a core reset in the middle of a frame
+   * - ``filter_reset``
+     - one uplink slot on every link and uplink records enabled on link 3 alone, so links 0 to 2 must send
+       none; the filters read after reset
+   * - ``revision``
+     - the revision register read beside its neighbours, refused when written (also by ``config.hex``), and
+       read again after a core reset
 
 Figures
 -------
--- a/tb/woldgate_tap_tb.sv
+++ b/tb/woldgate_tap_tb.sv
@@ -30,11 +30,13 @@
   // register map
   localparam logic [15:0] BIT_TIME_DEFAULT = 16'd6042;
   localparam logic [5:0] THRESHOLDS_DEFAULT = 6'o32;
-  localparam logic [2:0] FILTER_DEFAULT = 3'b111;
+  localparam logic [2:0] FILTER_DEFAULT = 3'b011;
   localparam logic [31:0] TIME_PERIOD_DEFAULT = 32'd16384;
   localparam logic [31:0] IDENTIFICATION = 32'h5754_4150;
+  localparam logic [31:0] REVISION = 32'h0000_0001;
   localparam logic [7:0] ADDRESS_TIME_PERIOD = 8'h40;
   localparam logic [7:0] ADDRESS_IDENTIFICATION = 8'h41;
+  localparam logic [7:0] ADDRESS_REVISION = 8'h42;
 
   // record kinds
   localparam logic [3:0] KIND_VIDEO = 4'd1;
@@ -587,7 +589,7 @@
     if (address == ADDRESS_TIME_PERIOD) begin
       return 1;
     end
-    if (address == ADDRESS_IDENTIFICATION) begin
+    if (address == ADDRESS_IDENTIFICATION || address == ADDRESS_REVISION) begin
       return 2;
     end
     if (address < 8'h40) begin
@@ -609,6 +611,9 @@
     if (address == ADDRESS_IDENTIFICATION) begin
       return IDENTIFICATION;
     end
+    if (address == ADDRESS_REVISION) begin
+      return REVISION;
+    end
     case (address[3:0])
       4'd0: return {16'd0, reg_cable[n]};
       4'd1: return {16'd0, reg_bit_time[n]};
@@ -2057,6 +2062,44 @@
     final_checks();
   endtask
 
+  task automatic run_filter_reset();
+    nominal_clocks();
+    bring_up(periods, phases);
+
+    // read the filters, uplink enabled on link 3 alone
+    for (int n = 0; n < 4; n++) begin
+      send_read(8'(16 * n + 4), 16'(16'h0C00 + n));
+    end
+    wait_config_idle();
+    start_edge = core_edge;
+    start_stimulus(delays);
+    finish_stimulus(0, start_edge);
+    final_checks();
+  endtask
+
+  task automatic run_revision();
+    nominal_clocks();
+    bring_up(periods, phases);
+
+    // read the revision beside its neighbours, then write it
+    send_read(8'h41, 16'h0D00);
+    send_read(8'h42, 16'h0D01);
+    send_read(8'h43, 16'h0D02);
+    send_write(8'h42, 32'h0000_0003, 16'h0D03);
+    send_read(8'h42, 16'h0D04);
+    wait_config_idle();
+    start_edge = core_edge;
+    start_stimulus(delays);
+
+    // read it again after a core reset
+    wait_line(800);
+    core_reset(8, 1'b0);
+    wait_config_idle();
+    send_read(8'h42, 16'h0D05);
+    finish_stimulus(0, start_edge);
+    final_checks();
+  endtask
+
   //--------------------------------------------------------------------------
   // main
 
@@ -2106,6 +2149,8 @@
       "config": run_config();
       "errors": run_errors();
       "review": run_review();
+      "filter_reset": run_filter_reset();
+      "revision": run_revision();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
 
--- a/tests/bench/run_bench.sh
+++ b/tests/bench/run_bench.sh
@@ -6,7 +6,7 @@
 #   -t FILE    use FILE in place of rtl/woldgate_tap.sv (for example a stand-in top)
 #   -m FILE    add a model file to the build (repeatable)
 #   -j JOBS    runs at a time (default 4)
-#   RUN        workload latency deskew resets config errors review (default: all)
+#   RUN        workload latency deskew resets config errors review filter_reset revision (default: all)
 
 set -euo pipefail
 
@@ -29,7 +29,7 @@
 shift $((OPTIND - 1))
 runs=("$@")
 if [ ${#runs[@]} -eq 0 ]; then
-  runs=(workload latency deskew resets config errors review)
+  runs=(workload latency deskew resets config errors review filter_reset revision)
 fi
 
 case $symbols in
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -166,14 +166,14 @@
     opening, _ = packet_codewords(20, payload_type=0x01, spans=1)
 
     # packet cut at the uplink slot start
-    follower = model.Follower(link=1, uplink_slots=2)
+    follower = model.Follower(link=1, uplink_slots=2, filter_bits=0b111)
     for k, codeword in zip((4, 5, 6), data[:2] + opening):
         follower.codeword(k, codeword, False, 0, 1, k)
     kinds = [(record.kind, record.k, record.header >> 57 & 1) for record in follower.records]
     assert kinds == [(model.KIND_CONTROL, 4, 1), (model.KIND_CONTROL, 5, 0), (model.KIND_UPLINK, 6, 1)]
 
     # uncorrectable codeword drops the link until the next slot start
-    follower = model.Follower(link=0, uplink_slots=1)
+    follower = model.Follower(link=0, uplink_slots=1, filter_bits=0b111)
     follower.codeword(1, data[0], True, 0, 1, 0)
     follower.codeword(2, opening[0], False, 0, 1, 0)
     follower.codeword(7, opening[0], False, 0, 1, 0)
@@ -186,6 +186,13 @@
     follower.codeword(1, data[0], False, 0, 1, 0)
     assert [record.kind for record in follower.records] == [model.KIND_CONTROL]
 
+    # uplink records stay off until the filter enables them
+    follower = model.Follower(link=2, uplink_slots=1)
+    follower.codeword(6, opening[0], False, 0, 1, 0)
+    follower.codeword(7, opening[0], False, 0, 1, 0)
+    assert model.FILTER_DEFAULT == 0b011
+    assert [(record.kind, record.k) for record in follower.records] == [(model.KIND_VIDEO, 6)]
+
 
 def test_admission_and_loss_flag():
     data, _ = packet_codewords(600, spans=3)
--- a/tests/unit/merge_config/config_unit_test.sv
+++ b/tests/unit/merge_config/config_unit_test.sv
@@ -184,7 +184,7 @@
       model_lock[n] = 3'd2;
       model_loss[n] = 3'd3;
       model_uplink[n] = '0;
-      model_filter[n] = 3'b111;
+      model_filter[n] = 3'b011;
       model_dropped[n] = 0;
       model_corrected[n] = 0;
       model_uncorrectable[n] = 0;
@@ -220,6 +220,8 @@
       reply.data = model_period;
     end else if (address == 8'h41) begin
       reply.data = 32'h5754_4150;
+    end else if (address == 8'h42) begin
+      reply.data = 32'h0000_0001;
     end else begin
       reply.status = 8'd1;
     end

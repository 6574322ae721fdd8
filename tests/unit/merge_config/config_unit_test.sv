// Configuration unit test

module config_unit_test (
  input  logic clk,
  output logic done,
  output int   errors
);

  localparam int LINKS = 4;
  localparam logic [3:0] WRITE = 4'd1;
  localparam logic [3:0] READ = 4'd2;

  typedef struct packed {
    logic [15:0] tag;
    logic [7:0]  address;
    logic [7:0]  status;
    logic [31:0] data;
  } reply_t;

  logic        rst;
  logic [31:0] cfg_data;
  logic        cfg_valid;
  logic        cfg_last;
  logic        cfg_ready;
  logic [31:0] count;
  logic [63:0] cable_delay;
  logic [87:0] lane_settings;
  logic [3:0]  lane_settings_update;
  logic [7:0]  uplink_slots;
  logic [11:0] filter;
  logic [31:0] time_period;
  logic [3:0]  record_dropped;
  logic [3:0]  cw_corrected;
  logic [3:0]  cw_uncorrectable;
  logic        reply_valid;
  logic [63:0] reply_data;
  logic        reply_sop;
  logic        reply_eop;
  logic        reply_pop;
  logic        pop_enable;

  config_unit dut (
    .clk(clk),
    .rst(rst),
    .cfg_data(cfg_data),
    .cfg_valid(cfg_valid),
    .cfg_last(cfg_last),
    .cfg_ready(cfg_ready),
    .count(count),
    .cable_delay(cable_delay),
    .lane_settings(lane_settings),
    .lane_settings_update(lane_settings_update),
    .uplink_slots(uplink_slots),
    .filter(filter),
    .time_period(time_period),
    .record_dropped(record_dropped),
    .cw_corrected(cw_corrected),
    .cw_uncorrectable(cw_uncorrectable),
    .reply_valid(reply_valid),
    .reply_data(reply_data),
    .reply_sop(reply_sop),
    .reply_eop(reply_eop),
    .reply_pop(reply_pop)
  );

  assign reply_pop = reply_valid & pop_enable;

  // register model
  logic [15:0] model_cable_delay [LINKS];
  logic [15:0] model_bit_time [LINKS];
  logic [2:0]  model_lock [LINKS];
  logic [2:0]  model_loss [LINKS];
  logic [1:0]  model_uplink [LINKS];
  logic [2:0]  model_filter [LINKS];
  logic [31:0] model_period;
  int          model_dropped [LINKS];
  int          model_corrected [LINKS];
  int          model_uncorrectable [LINKS];

  longint      cycle;
  int          pop_percent;
  longint      accepted_beats;
  longint      replies_checked;
  reply_t      expected [$];
  logic [31:0] last_beat_count [$];
  logic [21:0] expected_update [$];
  int          expected_update_link [$];
  int          updates_seen [LINKS];
  int          word_index;
  logic [63:0] reply_words [3];
  logic [31:0] header_count;
  bit          reset_seen;
  bit          burst_done;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("config_unit: FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  // monitor beats, replies and update pulses
  always @(posedge clk) begin
    reply_t got;
    reply_t want;

    if (rst) begin
      if (reset_seen && cfg_ready) begin
        fail("cfg_ready high in reset");
      end
      reset_seen = 1;
      word_index = 0;
    end else begin
      reset_seen = 0;
      if (cfg_valid && cfg_ready) begin
        accepted_beats++;
        if (cfg_last) begin
          last_beat_count.push_back(count);
        end
      end

      if (reply_valid && reply_pop) begin
        if (reply_sop != (word_index == 0) || reply_eop != (word_index == 2)) begin
          fail($sformatf("reply word %0d has sop %0d eop %0d", word_index, reply_sop, reply_eop));
        end
        reply_words[word_index] = reply_data;
        if (word_index == 0) begin
          header_count = count;
        end
        if (word_index == 2) begin
          got = reply_words[1];
          if (reply_words[0][63:32] != {4'd4, 28'd0}) begin
            fail($sformatf("reply header %h", reply_words[0]));
          end
          if (reply_words[2] != {8'd8, 56'd0}) begin
            fail($sformatf("reply trailer %h", reply_words[2]));
          end
          if (expected.size() == 0 || last_beat_count.size() == 0) begin
            fail($sformatf("unexpected reply %h", reply_words[1]));
          end else begin
            want = expected.pop_front();
            if (got != want) begin
              fail($sformatf("reply tag %h address %h status %0d data %h, expected tag %h address %h status %0d data %h", got.tag, got.address, got.status, got.data, want.tag, want.address, want.status, want.data));
            end
            if (reply_words[0][31:0] - last_beat_count[0] > header_count - last_beat_count[0]) begin
              fail($sformatf("reply stamp %h outside %h..%h", reply_words[0][31:0], last_beat_count[0], header_count));
            end
            void'(last_beat_count.pop_front());
            replies_checked++;
          end
          word_index = 0;
        end else begin
          word_index++;
        end
      end

      // updates are checked in write order, at most one link at a time
      for (int n = 0; n < LINKS; n++) begin
        if (lane_settings_update[n]) begin
          updates_seen[n]++;
          if (expected_update.size() == 0 || expected_update_link[0] != n) begin
            fail($sformatf("update pulse on link %0d without a write", n));
          end else if (lane_settings[22*n +: 22] != expected_update[0]) begin
            fail($sformatf("link %0d settings %h at the pulse, expected %h", n, lane_settings[22*n +: 22], expected_update[0]));
          end
          if (expected_update.size() != 0 && expected_update_link[0] == n) begin
            void'(expected_update.pop_front());
            void'(expected_update_link.pop_front());
          end
        end
      end
    end

    count <= 32'hFFFF_F800 + 32'(cycle * 3);
    pop_enable <= $urandom_range(99, 0) < pop_percent;
    cycle++;
  end

  // model the register map
  task automatic model_reset();
    for (int n = 0; n < LINKS; n++) begin
      model_cable_delay[n] = '0;
      model_bit_time[n] = 16'd6042;
      model_lock[n] = 3'd2;
      model_loss[n] = 3'd3;
      model_uplink[n] = '0;
      model_filter[n] = 3'b111;
      model_dropped[n] = 0;
      model_corrected[n] = 0;
      model_uncorrectable[n] = 0;
    end
    expected_update.delete();
    expected_update_link.delete();
    model_period = 32'd16384;
    expected.delete();
    last_beat_count.delete();
  endtask

  function automatic reply_t model_read(input logic [7:0] address, input logic [15:0] tag);
    reply_t reply;
    int n;
    reply.tag = tag;
    reply.address = address;
    reply.status = 8'd0;
    reply.data = '0;
    n = address[5:4];
    if (address < 8'h40) begin
      case (address[3:0])
        4'd0: reply.data = {16'd0, model_cable_delay[n]};
        4'd1: reply.data = {16'd0, model_bit_time[n]};
        4'd2: reply.data = {26'd0, model_loss[n], model_lock[n]};
        4'd3: reply.data = {30'd0, model_uplink[n]};
        4'd4: reply.data = {29'd0, model_filter[n]};
        4'd8: reply.data = 32'(model_dropped[n]);
        4'd9: reply.data = 32'(model_corrected[n]);
        4'd10: reply.data = 32'(model_uncorrectable[n]);
        default: reply.status = 8'd1;
      endcase
    end else if (address == 8'h40) begin
      reply.data = model_period;
    end else if (address == 8'h41) begin
      reply.data = 32'h5754_4150;
    end else begin
      reply.status = 8'd1;
    end
    return reply;
  endfunction

  function automatic reply_t model_write(input logic [7:0] address, input logic [15:0] tag, input logic [31:0] data);
    reply_t reply;
    int n;
    bit lane_setting;
    reply.tag = tag;
    reply.address = address;
    reply.status = 8'd0;
    reply.data = data;
    lane_setting = 0;
    n = address[5:4];
    if (address < 8'h40) begin
      case (address[3:0])
        4'd0: model_cable_delay[n] = data[15:0];
        4'd1: begin
          model_bit_time[n] = data[15:0];
          lane_setting = 1;
        end
        4'd2: begin
          model_lock[n] = data[2:0];
          model_loss[n] = data[5:3];
          lane_setting = 1;
        end
        4'd3: model_uplink[n] = data[1:0];
        4'd4: model_filter[n] = data[2:0];
        default: reply.status = 8'd1;
      endcase
    end else if (address == 8'h40) begin
      model_period = data;
    end else begin
      reply.status = 8'd1;
    end
    if (reply.status != 0) begin
      reply.data = '0;
    end
    if (lane_setting) begin
      expected_update.push_back({model_bit_time[n], model_loss[n], model_lock[n]});
      expected_update_link.push_back(n);
    end
    return reply;
  endfunction

  // send one packet, one beat a cycle unless gaps are asked for
  task automatic send_beats(input logic [31:0] beats [$], input bit gaps);
    longint target;
    for (int k = 0; k < beats.size(); k++) begin
      if (gaps && $urandom_range(1, 0) == 1) begin
        cfg_valid = 1'b0;
        repeat ($urandom_range(3, 1)) @(negedge clk);
      end
      cfg_valid = 1'b1;
      cfg_data = beats[k];
      cfg_last = k == beats.size() - 1;
      target = accepted_beats + 1;
      do begin
        @(negedge clk);
      end while (accepted_beats < target);
    end
    cfg_valid = 1'b0;
    cfg_last = 1'b0;
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data, input bit gaps);
    logic [31:0] beats [$];
    logic [15:0] tag;
    tag = 16'($urandom);
    expected.push_back(model_write(address, tag, data));
    beats = '{{WRITE, 4'd0, address, tag}, data};
    send_beats(beats, gaps);
  endtask

  task automatic read(input logic [7:0] address, input bit gaps);
    logic [31:0] beats [$];
    logic [15:0] tag;
    tag = 16'($urandom);
    expected.push_back(model_read(address, tag));
    beats = '{{READ, 4'd0, address, tag}};
    send_beats(beats, gaps);
  endtask

  task automatic malformed(input logic [3:0] opcode, input logic [7:0] address, input int length);
    logic [31:0] beats [$];
    logic [15:0] tag;
    reply_t reply;
    tag = 16'($urandom);
    reply.tag = tag;
    reply.address = address;
    reply.status = 8'd2;
    reply.data = '0;
    expected.push_back(reply);
    beats.push_back({opcode, 4'd0, address, tag});
    for (int k = 1; k < length; k++) begin
      beats.push_back($urandom);
    end
    send_beats(beats, 0);
  endtask

  task automatic wait_replies(input string phase);
    int waited;
    waited = 0;
    while (expected.size() != 0 && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%s: %0d replies missing", phase, expected.size()));
      expected.delete();
      last_beat_count.delete();
    end
  endtask

  task automatic check_outputs(input string phase);
    for (int n = 0; n < LINKS; n++) begin
      if (cable_delay[16*n +: 16] != model_cable_delay[n]) begin
        fail($sformatf("%s: cable_delay %0d is %h", phase, n, cable_delay[16*n +: 16]));
      end
      if (lane_settings[22*n +: 22] != {model_bit_time[n], model_loss[n], model_lock[n]}) begin
        fail($sformatf("%s: lane_settings %0d is %h", phase, n, lane_settings[22*n +: 22]));
      end
      if (uplink_slots[2*n +: 2] != model_uplink[n]) begin
        fail($sformatf("%s: uplink_slots %0d is %h", phase, n, uplink_slots[2*n +: 2]));
      end
      if (filter[3*n +: 3] != model_filter[n]) begin
        fail($sformatf("%s: filter %0d is %h", phase, n, filter[3*n +: 3]));
      end
    end
    if (time_period != model_period) begin
      fail($sformatf("%s: time_period is %h", phase, time_period));
    end
    if (expected_update.size() != 0) begin
      fail($sformatf("%s: %0d update pulses missing", phase, expected_update.size()));
      expected_update.delete();
      expected_update_link.delete();
    end
  endtask

  task automatic read_all(input bit gaps);
    for (int address = 0; address < 8'h48; address++) begin
      read(8'(address), gaps);
    end
    read(8'h80, gaps);
    read(8'hC1, gaps);
    read(8'hFF, gaps);
  endtask

  task automatic apply_reset(input int cycles);
    @(negedge clk);
    rst = 1'b1;
    cfg_valid = 1'b0;
    repeat (cycles) @(negedge clk);
    model_reset();
    word_index = 0;
    rst = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  initial begin
    logic [31:0] beats [$];
    longint beats_before;

    done = 1'b0;
    errors = 0;
    cycle = 0;
    accepted_beats = 0;
    replies_checked = 0;
    pop_percent = 100;
    cfg_valid = 1'b0;
    cfg_last = 1'b0;
    cfg_data = '0;
    record_dropped = '0;
    cw_corrected = '0;
    cw_uncorrectable = '0;
    reset_seen = 0;
    for (int n = 0; n < LINKS; n++) begin
      updates_seen[n] = 0;
    end
    model_reset();
    rst = 1'b1;
    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // defaults after reset
    $display("config_unit: defaults and reads of every address");
    check_outputs("defaults");
    read_all(0);
    wait_replies("defaults");

    // write every writable register and read it back
    $display("config_unit: writes of every register");
    for (int n = 0; n < LINKS; n++) begin
      for (int offset = 0; offset < 5; offset++) begin
        write(8'(16 * n + offset), $urandom, 0);
      end
    end
    write(8'h40, $urandom, 1);
    wait_replies("writes");
    check_outputs("writes");
    read_all(1);
    wait_replies("read back");

    // refuse writes to read-only and unused addresses
    $display("config_unit: writes to read-only and unused addresses");
    for (int n = 0; n < LINKS; n++) begin
      write(8'(16 * n + 8), $urandom, 0);
      write(8'(16 * n + 9), $urandom, 0);
      write(8'(16 * n + 10), $urandom, 0);
      write(8'(16 * n + 5), $urandom, 0);
      write(8'(16 * n + 15), $urandom, 0);
    end
    write(8'h41, $urandom, 0);
    write(8'h42, $urandom, 0);
    write(8'hF0, $urandom, 0);
    wait_replies("refused writes");
    check_outputs("refused writes");
    read_all(0);
    wait_replies("read after refused writes");

    // a read right behind a write of the same register
    $display("config_unit: write then read of one register in consecutive packets");
    for (int k = 0; k < 12; k++) begin
      logic [7:0] address;
      address = (k == 11) ? 8'h40 : 8'(16 * (k % 4) + (k % 5));
      write(address, $urandom, 0);
      read(address, 0);
    end
    wait_replies("write then read");
    check_outputs("write then read");

    // two quick writes of one lane setting
    $display("config_unit: quick writes of lane settings");
    write(8'h11, 32'h0000_1111, 0);
    write(8'h11, 32'h0000_2222, 0);
    write(8'h12, 32'h0000_0014, 0);
    write(8'h12, 32'h0000_0023, 0);
    read(8'h11, 0);
    read(8'h12, 0);
    wait_replies("quick writes");
    check_outputs("quick writes");

    // malformed packets
    $display("config_unit: malformed packets");
    malformed(WRITE, 8'h01, 1);
    malformed(WRITE, 8'h02, 3);
    malformed(READ, 8'h41, 2);
    malformed(READ, 8'h00, 5);
    malformed(4'd0, 8'h00, 1);
    malformed(4'd3, 8'h40, 2);
    malformed(4'd15, 8'h10, 4);
    read(8'h41, 0);
    read(8'h01, 0);
    read(8'h02, 0);
    wait_replies("malformed");
    check_outputs("malformed");

    // event counters
    $display("config_unit: event counters");
    for (int step = 0; step < 300; step++) begin
      @(negedge clk);
      record_dropped = 4'($urandom);
      cw_corrected = 4'($urandom);
      cw_uncorrectable = 4'($urandom);
      for (int n = 0; n < LINKS; n++) begin
        model_dropped[n] += record_dropped[n];
        model_corrected[n] += cw_corrected[n];
        model_uncorrectable[n] += cw_uncorrectable[n];
      end
    end
    @(negedge clk);
    record_dropped = '0;
    cw_corrected = '0;
    cw_uncorrectable = '0;
    @(negedge clk);
    read_all(0);
    wait_replies("counters");

    // saturate one counter
    $display("config_unit: counter saturation");
    cw_corrected[2] = 1'b1;
    repeat (65540) @(negedge clk);
    cw_corrected[2] = 1'b0;
    model_corrected[2] = 16'hFFFF;
    @(negedge clk);
    read_all(0);
    wait_replies("saturation");

    // back-pressure from a full reply buffer
    $display("config_unit: reply buffer back-pressure");
    pop_percent = 0;
    beats_before = accepted_beats;
    burst_done = 0;
    fork
      begin
        for (int k = 0; k < 6; k++) begin
          read(8'h41, 0);
        end
        burst_done = 1;
      end
    join_none
    repeat (60) @(negedge clk);
    if (accepted_beats - beats_before > 3 || cfg_ready) begin
      fail($sformatf("%0d beats taken with replies stuck, cfg_ready %0d", accepted_beats - beats_before, cfg_ready));
    end
    $display("config_unit: %0d packets taken before cfg_ready fell", accepted_beats - beats_before);
    pop_percent = 40;
    while (!burst_done) begin
      @(negedge clk);
    end
    wait_replies("back-pressure");
    pop_percent = 100;

    // random traffic with gaps and slow pops
    $display("config_unit: random packets with slow reply pops");
    pop_percent = 30;
    for (int k = 0; k < 200; k++) begin
      int choice;
      logic [7:0] address;
      choice = $urandom_range(9, 0);
      address = (choice < 2) ? 8'($urandom) : 8'($urandom_range(8'h41, 0));
      if (choice < 5) begin
        read(address, 1);
      end else if (choice < 9) begin
        write(address, $urandom, 1);
      end else begin
        malformed(4'($urandom_range(15, 3)), address, $urandom_range(4, 1));
      end
    end
    pop_percent = 100;
    wait_replies("random");
    check_outputs("random");

    // reset in mid-packet
    $display("config_unit: reset in mid-packet");
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_last = 1'b0;
    cfg_data = {WRITE, 4'd0, 8'h00, 16'h1234};
    @(negedge clk);
    cfg_valid = 1'b0;
    apply_reset(8);
    check_outputs("after reset");
    read(8'h00, 0);
    read(8'h41, 0);
    wait_replies("after reset");

    if (expected_update.size() != 0) begin
      fail("update pulses missing at the end");
    end
    $display("config_unit: %0d replies checked, update pulses %0d %0d %0d %0d, %0d errors", replies_checked, updates_seen[0], updates_seen[1], updates_seen[2], updates_seen[3], errors);
    done = 1'b1;
  end

endmodule

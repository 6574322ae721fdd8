// Merge with time and reply sources

module sources_test (
  input  logic clk,
  output logic done,
  output int   errors
);

  localparam logic [63:0] TIME_BASE = 64'hFEDC_BA98_7654_3210;

  logic         rst;
  logic [31:0]  count;
  logic         count_running;
  logic [31:0]  cfg_data;
  logic         cfg_valid;
  logic         cfg_last;
  logic         cfg_ready;
  logic [31:0]  time_period;
  logic [9:0]   head_valid;
  logic [639:0] head_data;
  logic [9:0]   head_sop;
  logic [9:0]   head_eop;
  logic [9:0]   head_pop;
  logic         out_credit;
  logic [63:0]  out_data;
  logic         out_valid;
  logic         out_sop;
  logic         out_eop;
  logic [63:0]  link_words [2][3];
  int           link_index [2];
  bit           link_loaded;

  time_record time_source (
    .clk(clk),
    .rst(rst),
    .count(count),
    .time_base(TIME_BASE ^ 64'(count)),
    .period(time_period),
    .head_valid(head_valid[0]),
    .head_data(head_data[0 +: 64]),
    .head_sop(head_sop[0]),
    .head_eop(head_eop[0]),
    .head_pop(head_pop[0])
  );

  config_unit configuration (
    .clk(clk),
    .rst(rst),
    .cfg_data(cfg_data),
    .cfg_valid(cfg_valid),
    .cfg_last(cfg_last),
    .cfg_ready(cfg_ready),
    .count(count),
    .cable_delay(),
    .lane_settings(),
    .lane_settings_update(),
    .uplink_slots(),
    .filter(),
    .time_period(time_period),
    .record_dropped(4'd0),
    .cw_corrected(4'd0),
    .cw_uncorrectable(4'd0),
    .reply_valid(head_valid[1]),
    .reply_data(head_data[64 +: 64]),
    .reply_sop(head_sop[1]),
    .reply_eop(head_eop[1]),
    .reply_pop(head_pop[1])
  );

  merge output_merge (
    .clk(clk),
    .rst(rst),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_sop(head_sop),
    .head_eop(head_eop),
    .head_pop(head_pop),
    .out_credit(out_credit),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_sop(out_sop),
    .out_eop(out_eop)
  );

  // two link sources with one record each
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      head_valid[2 + k] = link_loaded && link_index[k] < 3;
      head_data[64 * (2 + k) +: 64] = link_words[k][link_index[k] < 3 ? link_index[k] : 0];
      head_sop[2 + k] = link_index[k] == 0;
      head_eop[2 + k] = link_index[k] == 2;
    end
    head_valid[9:4] = '0;
    head_data[639:256] = '0;
    head_sop[9:4] = '0;
    head_eop[9:4] = '0;
  end

  longint      cycle;
  logic [63:0] out_log [$];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("sources: FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    if (!rst && out_valid) begin
      out_log.push_back(out_data);
    end
    for (int k = 0; k < 2; k++) begin
      if (head_pop[2 + k]) begin
        link_index[k] <= link_index[k] + 1;
      end
    end
    if (count_running) begin
      count <= count + 32'd1;
    end
    cycle++;
  end

  task automatic send_read(input logic [7:0] address, input logic [15:0] tag);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_last = 1'b1;
    cfg_data = {4'd2, 4'd0, address, tag};
    while (!cfg_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  initial begin
    logic [63:0] reply_payload;
    logic [31:0] stamp;
    logic [31:0] previous;

    done = 1'b0;
    errors = 0;
    cycle = 0;
    count = 32'h0000_0100;
    count_running = 0;
    cfg_valid = 1'b0;
    cfg_last = 1'b0;
    cfg_data = '0;
    out_credit = 1'b0;
    link_loaded = 0;
    link_index[0] = 0;
    link_index[1] = 0;
    link_words[0][0] = {4'd1, 28'd0, 32'h0000_0100};
    link_words[0][1] = 64'h1111_2222_3333_4444;
    link_words[0][2] = {8'd8, 56'd0};
    link_words[1][0] = {4'd2, 28'd0, 32'h0000_00FF};
    link_words[1][1] = 64'h5555_6666_7777_8888;
    link_words[1][2] = {8'd8, 56'd0};

    // equal stamps on time record, reply and link video
    $display("sources: time record, reply and link record with equal stamps");
    rst = 1'b1;
    repeat (16) @(negedge clk);
    rst = 1'b0;
    link_loaded = 1;
    send_read(8'h41, 16'hBEEF);
    repeat (10) @(negedge clk);
    if (!head_valid[0] || !head_valid[1]) begin
      fail("time record or reply not waiting");
    end
    repeat (12) begin
      @(negedge clk);
      out_credit = 1'b1;
    end
    @(negedge clk);
    out_credit = 1'b0;
    repeat (10) @(negedge clk);
    if (out_log.size() != 12) begin
      fail($sformatf("%0d words out, expected 12", out_log.size()));
    end else begin
      reply_payload = {16'hBEEF, 8'h41, 8'd0, 32'h5754_4150};
      if (out_log[0] != link_words[1][0] || out_log[3][63:60] != 4'd5 || out_log[6][63:60] != 4'd4 || out_log[9] != link_words[0][0]) begin
        fail($sformatf("order of headers %h %h %h %h", out_log[0], out_log[3], out_log[6], out_log[9]));
      end
      if (out_log[3] != {4'd5, 28'd0, 32'h0000_0100} || out_log[4] != (TIME_BASE ^ 64'h100) || out_log[5] != {8'd8, 56'd0}) begin
        fail($sformatf("time record %h %h %h", out_log[3], out_log[4], out_log[5]));
      end
      if (out_log[6] != {4'd4, 28'd0, 32'h0000_0100} || out_log[7] != reply_payload || out_log[8] != {8'd8, 56'd0}) begin
        fail($sformatf("reply record %h %h %h", out_log[6], out_log[7], out_log[8]));
      end
    end
    $display("sources: order older link, time, reply, link at equal stamp checked");

    // running count with periodic time records and replies
    $display("sources: running count, period 40, replies in between");
    out_log.delete();
    count_running = 1;
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_last = 1'b0;
    cfg_data = {4'd1, 4'd0, 8'h40, 16'h0001};
    @(negedge clk);
    cfg_last = 1'b1;
    cfg_data = 32'd40;
    @(negedge clk);
    cfg_valid = 1'b0;
    out_credit = 1'b1;
    for (int k = 0; k < 10; k++) begin
      repeat ($urandom_range(30, 5)) @(negedge clk);
      send_read(8'(k), 16'(k));
    end
    repeat (200) @(negedge clk);
    out_credit = 1'b0;
    previous = 32'h0;
    for (int k = 0; k < out_log.size(); k += 3) begin
      stamp = out_log[k][31:0];
      if (k != 0 && stamp - previous > 32'h7FFF_FFFF) begin
        fail($sformatf("stamp %h after %h", stamp, previous));
      end
      previous = stamp;
    end
    if (out_log.size() < 3 * 16) begin
      fail($sformatf("only %0d words with periodic time records and replies", out_log.size()));
    end
    $display("sources: %0d records in stamp order", out_log.size() / 3);
    done = 1'b1;
  end

endmodule

// RS decoder unit testbench

module rs_decoder_tb;

  parameter int SYMBOLS_PER_CYCLE = 4;

  localparam int S = SYMBOLS_PER_CYCLE;
  localparam int MAX_ENTRIES = 8192;

  // entry kinds
  localparam logic [3:0] KIND_WORD = 4'd0;
  localparam logic [3:0] KIND_LINK_DOWN = 4'd1;
  localparam logic [3:0] KIND_END = 4'd15;

  logic                 clk;
  logic                 rst;
  logic [31:0]          count;
  logic                 in_valid;
  woldgate_pkg::lane_word_t in_word;
  logic                 in_ready;
  logic                 link_down;
  logic                 out_valid;
  logic [8*S-1:0]       out_data;
  logic [2:0]           out_count;
  logic                 out_first;
  logic                 out_last;
  logic [2:0]           out_cw_index;
  logic [35:0]          out_cw_stamp;
  logic [3:0]           out_status;
  logic                 out_done;
  logic                 out_uncorrectable;
  logic [3:0]           out_error_count;
  logic                 out_break;

  logic [127:0]         entries [MAX_ENTRIES];
  int                   log_file;
  string                stimulus_name;
  string                log_name;
  int unsigned          cycle;
  logic                 took;

  rs_decoder #(
    .SYMBOLS_PER_CYCLE (S)
  ) dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .count             (count),
    .in_valid          (in_valid),
    .in_word           (in_word),
    .in_ready          (in_ready),
    .link_down         (link_down),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_count         (out_count),
    .out_first         (out_first),
    .out_last          (out_last),
    .out_cw_index      (out_cw_index),
    .out_cw_stamp      (out_cw_stamp),
    .out_status        (out_status),
    .out_done          (out_done),
    .out_uncorrectable (out_uncorrectable),
    .out_error_count   (out_error_count),
    .out_break         (out_break)
  );

  // run the core clock
  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = !clk;
    end
  end

  // count edges and keep the core count
  always @(posedge clk) begin
    cycle <= cycle + 1;
    count <= rst ? 32'd0 : count + 32'd1;
  end

  // log what crosses the edge, outputs having changed at the previous edge
  logic [42:0] fields_before = '0;

  always @(posedge clk) begin
    took <= in_valid && in_ready;
    if (!rst) begin
      if (in_valid && in_ready) begin
        $fwrite(log_file, "A %0d %0d\n", cycle, count);
      end
      if (in_valid && !in_ready) begin
        $fwrite(log_file, "S %0d\n", cycle);
      end
      if (out_valid) begin
        $fwrite(log_file, "O %0d %0d %0d %0d %h %0d %h %h\n", cycle - 1, out_first, out_last, out_count, out_data, out_cw_index, out_cw_stamp, out_status);
      end
      if (out_done) begin
        $fwrite(log_file, "D %0d %0d %0d\n", cycle - 1, out_uncorrectable, out_error_count);
      end
      if (out_break) begin
        $fwrite(log_file, "B %0d\n", cycle - 1);
      end
      if ({out_cw_index, out_cw_stamp, out_status} != fields_before) begin
        $fwrite(log_file, "F %0d %0d\n", cycle - 1, out_valid && out_first);
      end
    end
    fields_before <= {out_cw_index, out_cw_stamp, out_status};
  end

  // play the entries
  // count the codeword buffer's clock edges against its accesses
  int write_edges;
  int write_cycles;
  int read_edges;
  int read_cycles;

  always @(posedge dut.u_buffer.write_clk) write_edges++;
  always @(posedge dut.u_buffer.read_clk) read_edges++;

  always @(posedge clk) begin
    if (dut.u_buffer.write_enable) write_cycles++;
    if (dut.u_buffer.read_enable) read_cycles++;
  end

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name)) begin
      $fatal(1, "no +stimulus file");
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      $fatal(1, "no +log file");
    end
    $readmemh(stimulus_name, entries);
    log_file = $fopen(log_name, "w");
    cycle = 0;
    count = 0;
    rst = 1'b1;
    in_valid = 1'b0;
    in_word = '0;
    link_down = 1'b0;
    repeat (10) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);

    for (int index = 0; index < MAX_ENTRIES; index++) begin
      if (entries[index][111:108] == KIND_END) begin
        break;
      end
      repeat (int'(entries[index][127:112])) @(negedge clk);
      if (entries[index][111:108] == KIND_LINK_DOWN) begin
        link_down = 1'b1;
        repeat (20) @(negedge clk);
        link_down = 1'b0;
      end else begin
        in_valid = 1'b1;
        in_word = entries[index][89:0];
        @(negedge clk);
        while (!took) begin
          @(negedge clk);
        end
        in_valid = 1'b0;
        in_word = 'x;
      end
    end

    repeat (600) @(negedge clk);
    $fwrite(log_file, "G %0d %0d %0d %0d\n", write_edges, write_cycles, read_edges, read_cycles);
    $fwrite(log_file, "E %0d\n", cycle);
    $fclose(log_file);
    $finish;
  end

endmodule

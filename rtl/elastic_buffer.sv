// Lane to core elastic buffer

module elastic_buffer
  import woldgate_pkg::*;
(
  input  logic       lane_clk,
  input  logic       lane_rst,
  input  logic       write_enable,
  input  lane_word_t write_word,
  output logic       lane_flushing,
  input  logic       core_clk,
  input  logic       core_rst,
  input  logic       lane_reset_core,
  input  logic       read_ready,
  output logic       read_valid,
  output lane_word_t read_word,
  output logic       link_down
);

  // An acknowledge left over from an earlier request, from before a lane reset, or from a lane
  // clock that has stopped or never run can still be at the core. It is trusted only after the
  // core has seen enough lane edges to be sure that the lane has answered the new request.
  localparam int FLUSH_HOLD_EDGES = 6;

  lane_word_t storage [8];

  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_lane;
  logic [3:0] read_pointer_lane;
  logic       flush_request_lane;
  logic       flush_acknowledge;
  logic       lane_reset_held;
  logic       lane_heartbeat;
  logic       full;
  logic       write_accept;

  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_core;
  logic       flush_acknowledge_core;
  logic       heartbeat_core;
  logic       heartbeat_seen;
  logic       lane_edge;
  logic       flush_request;
  logic       running;
  logic [2:0] flush_hold;
  logic       flush_settled;
  logic       flush_done;

  // bring the core side over
  synchronizer #(.WIDTH(4)) u_read_gray_sync (
    .clk (lane_clk),
    .d   (read_gray),
    .q   (read_gray_lane)
  );

  synchronizer u_flush_request_sync (
    .clk (lane_clk),
    .d   (flush_request),
    .q   (flush_request_lane)
  );

  // decode the read pointer
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_pointer_lane[i] = ^(read_gray_lane >> i);
    end
  end

  assign full = (write_pointer ^ read_pointer_lane) == 4'b1000;
  assign write_accept = write_enable && !lane_flushing && !full && !lane_rst;
  assign write_pointer_next = write_pointer + 4'd1;

  // store the entry
  always_ff @(posedge lane_clk) begin
    if (write_accept) begin
      storage[write_pointer[2:0]] <= write_word;
    end
  end

  // answer flush requests
  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      flush_acknowledge <= 1'b0;
      lane_flushing <= 1'b1;
    end else if (flush_request_lane) begin
      flush_acknowledge <= 1'b1;
      lane_flushing <= 1'b1;
    end else if (flush_acknowledge) begin
      flush_acknowledge <= 1'b0;
      lane_flushing <= 1'b0;
    end
  end

  always_ff @(posedge lane_clk) begin
    lane_reset_held <= lane_rst;
  end

  // show the core that the lane logic runs
  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      lane_heartbeat <= 1'b0;
    end else begin
      lane_heartbeat <= !lane_heartbeat;
    end
  end

  // The write pointer clears only at the second lane edge of a reset. By then the core
  // has seen the lane reset and ignores the pointer, so a torn Gray value is never used.
  always_ff @(posedge lane_clk) begin
    if ((lane_rst && lane_reset_held) || (!lane_rst && flush_request_lane)) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // bring the lane side over
  synchronizer #(.WIDTH(4)) u_write_gray_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  synchronizer u_flush_acknowledge_sync (
    .clk (core_clk),
    .d   (flush_acknowledge),
    .q   (flush_acknowledge_core)
  );

  synchronizer u_heartbeat_sync (
    .clk (core_clk),
    .d   (lane_heartbeat),
    .q   (heartbeat_core)
  );

  always_ff @(posedge core_clk) begin
    heartbeat_seen <= heartbeat_core;
  end

  assign lane_edge = heartbeat_core != heartbeat_seen;

  // hold the request for six lane edges before trusting the acknowledge
  // A lane answers within four edges out of reset, one change can already be in the
  // synchronizer when the count starts, and the sixth covers the two synchronizers resolving
  // a cycle apart.
  always_ff @(posedge core_clk) begin
    if (core_rst || lane_reset_core) begin
      flush_hold <= '0;
    end else if (!flush_settled && lane_edge) begin
      flush_hold <= flush_hold + 3'd1;
    end
  end

  assign flush_settled = flush_hold == 3'(FLUSH_HOLD_EDGES);
  assign flush_done = flush_request && flush_settled && flush_acknowledge_core;

  // flush after either reset
  always_ff @(posedge core_clk) begin
    if (core_rst || lane_reset_core) begin
      flush_request <= 1'b1;
      running <= 1'b0;
    end else if (flush_request) begin
      if (flush_done) begin
        flush_request <= 1'b0;
      end
    end else if (!running) begin
      if (!flush_acknowledge_core) begin
        running <= 1'b1;
      end
    end
  end

  // read in order
  assign read_valid = running && (write_gray_core != read_gray);
  assign read_word = storage[read_pointer[2:0]];
  assign read_pointer_next = read_pointer + 4'd1;

  // A core reset clears the read pointer at once. The lane uses it only for the full flag,
  // and whatever the lane writes before it sees the flush request is discarded.
  always_ff @(posedge core_clk) begin
    if (core_rst || (flush_done && !lane_reset_core)) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_valid && read_ready) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  assign link_down = !running;

endmodule

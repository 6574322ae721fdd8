// Lane settings sender

module settings_sender (
  input  logic        clk,
  input  logic        rst,
  input  logic        lane_reset,
  input  logic [21:0] settings,
  input  logic        settings_update,
  output logic        request,
  output logic [21:0] held,
  input  logic        acknowledge
);

  logic        acknowledge_core;
  logic [21:0] shadow;
  logic        pending;
  logic [3:0]  settle_count;
  logic        settled;
  logic        start;

  synchronizer u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_core)
  );

  // After a core reset the request may have been dropped before the lane saw it.
  // Wait 15 cycles so that any late acknowledge of it shows before the held value changes.
  assign settled = settle_count == 4'd15;
  assign start = pending && settled && !request && !acknowledge_core && !lane_reset;

  // follow the master copy
  always_ff @(posedge clk) begin
    if (rst || settings_update) begin
      shadow <= settings;
    end
  end

  // load the value to send
  always_ff @(posedge clk) begin
    if (start) begin
      held <= shadow;
    end
  end

  // run the handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      pending <= 1'b1;
      settle_count <= '0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 4'd1;
      end
      if (settings_update || lane_reset) begin
        pending <= 1'b1;
      end else if (start) begin
        pending <= 1'b0;
      end
      if (start) begin
        request <= 1'b1;
      end else if (acknowledge_core) begin
        request <= 1'b0;
      end
    end
  end

endmodule

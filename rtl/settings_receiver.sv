// Lane settings receiver

module settings_receiver
  import woldgate_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        request,
  input  logic [21:0] held,
  output logic        acknowledge,
  output logic [21:0] settings
);

  logic request_lane;

  synchronizer u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_lane)
  );

  // take the held value once per request
  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
      settings <= {BIT_TIME_DEFAULT, LOSS_THRESHOLD_DEFAULT, LOCK_THRESHOLD_DEFAULT};
    end else if (request_lane && !acknowledge) begin
      acknowledge <= 1'b1;
      settings <= held;
    end else if (!request_lane) begin
      acknowledge <= 1'b0;
    end
  end

endmodule

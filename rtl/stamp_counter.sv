// Core-cycle stamp counter

module stamp_counter (
  input  logic        clk,
  input  logic        rst,
  output logic [31:0] count,
  output logic [11:0] count_gray
);

  // count core cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count + 32'd1;
    end
  end

  // launch the Gray code of the low bits
  always_ff @(posedge clk) begin
    if (rst) begin
      count_gray <= '0;
    end else begin
      count_gray <= count[11:0] ^ (count[11:0] >> 1);
    end
  end

endmodule

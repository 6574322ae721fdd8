// Codeword buffer, two port

module regfile_64x64 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        scan_en
);

  // keep the macro idle during shift
  logic macro_write;
  logic macro_read;
  assign macro_write = write_enable && !scan_en;
  assign macro_read = read_enable && !scan_en;

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (macro_write),
    .ren_in    (macro_read),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule

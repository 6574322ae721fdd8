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

  // clock each port only in a cycle that uses it
  logic write_clk;
  logic read_clk;

  clock_gate u_write_clock_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  clock_gate u_read_clock_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (macro_write),
    .ren_in    (macro_read),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule

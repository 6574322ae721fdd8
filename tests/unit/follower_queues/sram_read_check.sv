// SRAM read timing check

module sram_read_check #(
  parameter string NAME = "bank",
  parameter int    ADDRESS_BITS = 8
) (
  input logic                    clk,
  input int                      cycle,
  input logic                    enable,
  input logic                    write,
  input logic [ADDRESS_BITS-1:0] address,
  input logic [63:0]             write_data,
  input logic [63:0]             read_data
);

  logic [63:0] words [1 << ADDRESS_BITS];
  logic [63:0] expected;
  logic        read_ended;
  logic        started;
  realtime     rise_time;
  int          held_checks;
  int          changes;
  int          errors;

  initial begin
    read_ended = 1'b0;
    started = 1'b0;
    held_checks = 0;
    changes = 0;
    errors = 0;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("FAIL cycle %0d: %s %s", cycle, NAME, message);
    end
  endtask

  // check the word held through the cycle after a read, then take this edge's access
  // This block sees the read data of the cycle that ends here, because the macro
  // updates its output only after the edge.
  always @(posedge clk) begin
    if (read_ended) begin
      held_checks++;
      if (read_data !== expected) begin
        fail($sformatf("read data %h at the end of the cycle after a read, expected %h", read_data, expected));
      end
    end
    started = 1'b1;
    rise_time = $realtime;
    read_ended = enable && !write;
    if (enable && write) begin
      words[address] = write_data;
    end
    if (enable && !write) begin
      expected = words[address];
    end
  end

  // allow a new word only in the time step of a rising edge that ends a read
  always @(read_data) begin
    if (started) begin
      changes++;
      if (clk !== 1'b1 || $realtime != rise_time) begin
        fail($sformatf("read data changed to %h %0.1f ns after the rising edge, with the clock at %b",
                       read_data, $realtime - rise_time, clk));
      end else if (!read_ended) begin
        fail($sformatf("read data changed to %h at a rising edge that ends no read", read_data));
      end else if (read_data !== expected) begin
        fail($sformatf("read data %h at the rising edge after a read, expected %h", read_data, expected));
      end
    end
  end

endmodule

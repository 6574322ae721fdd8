// RS syndrome calculator

module rs_syndromes #(
  parameter int SYMBOLS_PER_CYCLE = 4
) (
  input  logic                               clk,
  input  logic                               beat_valid,
  input  logic [SYMBOLS_PER_CYCLE-1:0][7:0]  beat_data,
  input  logic                               beat_first,
  input  logic                               beat_last,
  output logic [15:0][7:0]                   syndromes
);

  import gf256_pkg::*;

  localparam int S = SYMBOLS_PER_CYCLE;

  logic [15:0][7:0] accumulator;
  logic [15:0][7:0] next_value;

  // apply Horner's rule to a beat, first symbol highest
  for (genvar i = 0; i < 16; i++) begin : g_syndrome
    always_comb begin
      next_value[i] = beat_first ? 8'd0 : gf_mul_power(accumulator[i], i * S);
      for (int j = 0; j < S; j++) begin
        next_value[i] = next_value[i] ^ gf_mul_power(beat_data[j], i * (S - 1 - j));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      accumulator <= next_value;
    end
  end

  // keep the finished syndromes for the solver
  always_ff @(posedge clk) begin
    if (beat_valid && beat_last) begin
      syndromes <= next_value;
    end
  end

endmodule

// Key-equation solver, reformulated inversionless Berlekamp-Massey

module key_equation_solver (
  input  logic             clk,
  input  logic             rst,
  input  logic             load,
  input  logic [15:0][7:0] syndromes,
  output logic [8:0][7:0]  lambda,
  output logic [7:0][7:0]  omega,
  output logic             done
);

  import gf256_pkg::*;

  localparam int T = 8;
  localparam int ELEMENTS = 3 * T + 1;

  logic [ELEMENTS-1:0][7:0] delta;
  logic [ELEMENTS-1:0][7:0] theta;
  logic [7:0]               gamma;
  logic signed [5:0]        order;
  logic [4:0]               iteration;
  logic                     running;
  logic                     swap;
  logic                     leading_nonzero;
  logic [ELEMENTS-1:0][7:0] next_delta;
  logic [ELEMENTS-1:0][7:0] initial_delta;

  // load the syndromes and the unit term
  always_comb begin
    initial_delta = '0;
    for (int i = 0; i < 2 * T; i++) begin
      initial_delta[i] = syndromes[i];
    end
    initial_delta[3 * T] = 8'd1;
  end

  // Keep the test of delta 0 in a flop so that the swap select does not wait for it.
  assign swap = leading_nonzero && !order[5];

  // update every processing element
  for (genvar i = 0; i < ELEMENTS; i++) begin : g_element
    if (i < ELEMENTS - 1) begin : g_inner
      assign next_delta[i] = gf_mul(delta[0], theta[i]) ^ gf_mul(gamma, delta[i + 1]);
    end else begin : g_last
      assign next_delta[i] = gf_mul(delta[0], theta[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      delta <= initial_delta;
      leading_nonzero <= initial_delta[0] != 8'd0;
      theta <= initial_delta;
      gamma <= 8'd1;
      order <= '0;
    end else if (running) begin
      delta <= next_delta;
      leading_nonzero <= next_delta[0] != 8'd0;
      if (swap) begin
        for (int i = 0; i < ELEMENTS - 1; i++) begin
          theta[i] <= delta[i + 1];
        end
        theta[ELEMENTS - 1] <= 8'd0;
        gamma <= delta[0];
        order <= -order - 6'sd1;
      end else begin
        order <= order + 6'sd1;
      end
    end
  end

  // count 2t iterations
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      iteration <= '0;
      done <= 1'b0;
    end else begin
      done <= running && iteration == 5'(2 * T - 1);
      if (load) begin
        running <= 1'b1;
        iteration <= '0;
      end else if (running) begin
        iteration <= iteration + 5'd1;
        running <= iteration != 5'(2 * T - 1);
      end
    end
  end

  // read the locator and evaluator
  always_comb begin
    for (int j = 0; j <= T; j++) begin
      lambda[j] = delta[T + j];
    end
    for (int j = 0; j < T; j++) begin
      omega[j] = delta[j];
    end
  end

endmodule

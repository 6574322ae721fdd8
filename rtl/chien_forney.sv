// Chien search and Forney error values

module chien_forney #(
  parameter int SYMBOLS_PER_CYCLE = 4
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              start,
  input  logic [8:0][7:0]                   lambda,
  input  logic [7:0][7:0]                   omega,
  output logic                              group_valid,
  output logic [7:0]                        group_index,
  output logic [SYMBOLS_PER_CYCLE-1:0][7:0] error_value,
  output logic                              done,
  output logic                              uncorrectable,
  output logic [3:0]                        error_count
);

  import gf256_pkg::*;

  localparam int S = SYMBOLS_PER_CYCLE;
  localparam int GROUPS = (255 + S - 1) / S;

  // The evaluator carries x^16 because the solver's evaluator is scaled by that power.
  localparam int SHIFT = 16;

  // search state
  logic [8:0][7:0]  locator_base;
  logic [7:0][7:0]  evaluator_base;
  logic [7:0]       next_group;
  logic             scanning;
  logic [3:0]       degree;

  // evaluation stage
  logic             evaluate_valid;
  logic [7:0]       evaluate_group;
  logic [S-1:0]     evaluate_in_range;
  logic [S-1:0][7:0] even_sum;
  logic [S-1:0][7:0] odd_sum;
  logic [S-1:0][7:0] evaluator_sum;
  logic [S-1:0][7:0] next_even;
  logic [S-1:0][7:0] next_odd;
  logic [S-1:0][7:0] next_evaluator;

  // first product stage
  logic [S-1:0]      root_first;
  logic [S-1:0][7:0] product_0;
  logic [S-1:0][7:0] product_1;
  logic [S-1:0][7:0] product_2;
  logic [S-1:0][7:0] product_3;

  // second product stage
  logic              final_valid;
  logic              final_first;
  logic              final_last;
  logic [S-1:0]      root;
  logic [S-1:0][7:0] numerator_part;
  logic [S-1:0][7:0] inverse_part;
  logic [7:0]        root_total;
  logic [7:0]        next_total;

  // Evaluate S positions from the solver's result and from the running bases separately,
  // and select at the end so that the start select stays off the XOR trees.
  for (genvar m = 0; m < S; m++) begin : g_evaluate
    logic [7:0] load_even;
    logic [7:0] load_odd;
    logic [7:0] load_evaluator;
    logic [7:0] scan_even;
    logic [7:0] scan_odd;
    logic [7:0] scan_evaluator;

    always_comb begin
      load_even = '0;
      load_odd = '0;
      scan_even = '0;
      scan_odd = '0;
      for (int j = 0; j <= 8; j++) begin
        if (j % 2 == 0) begin
          load_even = load_even ^ gf_mul_power(lambda[j], j * (m + 1));
          scan_even = scan_even ^ gf_mul_power(locator_base[j], j * m);
        end else begin
          load_odd = load_odd ^ gf_mul_power(lambda[j], j * (m + 1));
          scan_odd = scan_odd ^ gf_mul_power(locator_base[j], j * m);
        end
      end
    end

    always_comb begin
      load_evaluator = '0;
      scan_evaluator = '0;
      for (int k = 0; k < 8; k++) begin
        load_evaluator = load_evaluator ^ gf_mul_power(omega[k], (k + SHIFT) * (m + 1));
        scan_evaluator = scan_evaluator ^ gf_mul_power(evaluator_base[k], (k + SHIFT) * m);
      end
    end

    assign next_even[m] = start ? load_even : scan_even;
    assign next_odd[m] = start ? load_odd : scan_odd;
    assign next_evaluator[m] = start ? load_evaluator : scan_evaluator;
  end

  // advance the bases by S positions
  for (genvar j = 0; j <= 8; j++) begin : g_locator_base
    always_ff @(posedge clk) begin
      if (start) begin
        locator_base[j] <= gf_mul_power(lambda[j], j * (S + 1));
      end else if (scanning) begin
        locator_base[j] <= gf_mul_power(locator_base[j], j * S);
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_evaluator_base
    always_ff @(posedge clk) begin
      if (start) begin
        evaluator_base[k] <= gf_mul_power(omega[k], (k + SHIFT) * (S + 1));
      end else if (scanning) begin
        evaluator_base[k] <= gf_mul_power(evaluator_base[k], (k + SHIFT) * S);
      end
    end
  end

  // find the locator degree
  always_ff @(posedge clk) begin
    if (start) begin
      degree <= '0;
      for (int j = 1; j <= 8; j++) begin
        if (lambda[j] != 8'd0) begin
          degree <= 4'(j);
        end
      end
    end
  end

  // count groups
  always_ff @(posedge clk) begin
    if (rst) begin
      scanning <= 1'b0;
      next_group <= '0;
      evaluate_valid <= 1'b0;
    end else begin
      evaluate_valid <= start || scanning;
      if (start) begin
        scanning <= GROUPS > 1;
        next_group <= 8'd1;
      end else if (scanning) begin
        scanning <= next_group != 8'(GROUPS - 1);
        next_group <= next_group + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start || scanning) begin
      evaluate_group <= start ? 8'd0 : next_group;
      for (int m = 0; m < S; m++) begin
        evaluate_in_range[m] <= (start ? m : S * int'(next_group) + m) < 255;
      end
      even_sum <= next_even;
      odd_sum <= next_odd;
      evaluator_sum <= next_evaluator;
    end
  end

  // start the inversion as a product of Frobenius powers
  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= evaluate_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (evaluate_valid) begin
      group_index <= evaluate_group;
    end
  end

  for (genvar m = 0; m < S; m++) begin : g_first_products
    always_ff @(posedge clk) begin
      if (evaluate_valid) begin
        root_first[m] <= evaluate_in_range[m] && even_sum[m] == odd_sum[m];
        product_0[m] <= gf_mul(evaluator_sum[m], gf_frobenius(odd_sum[m], 1));
        product_1[m] <= gf_mul(gf_frobenius(odd_sum[m], 2), gf_frobenius(odd_sum[m], 3));
        product_2[m] <= gf_mul(gf_frobenius(odd_sum[m], 4), gf_frobenius(odd_sum[m], 5));
        product_3[m] <= gf_mul(gf_frobenius(odd_sum[m], 6), gf_frobenius(odd_sum[m], 7));
      end
    end
  end

  // form the numerator times odd part to the 14th, and odd part to the 240th
  always_ff @(posedge clk) begin
    if (rst) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      final_first <= group_index == 8'd0;
      final_last <= group_index == 8'(GROUPS - 1);
    end
  end

  for (genvar m = 0; m < S; m++) begin : g_second_products
    always_ff @(posedge clk) begin
      if (group_valid) begin
        root[m] <= root_first[m];
        numerator_part[m] <= gf_mul(product_0[m], product_1[m]);
        inverse_part[m] <= gf_mul(product_2[m], product_3[m]);
      end
    end

    // finish the error values
    assign error_value[m] = root[m] ? gf_mul(numerator_part[m], inverse_part[m]) : 8'd0;
  end

  // count roots and compare with the degree
  always_comb begin
    next_total = final_first ? 8'd0 : root_total;
    for (int m = 0; m < S; m++) begin
      next_total = next_total + {7'd0, root[m]};
    end
  end

  always_ff @(posedge clk) begin
    if (final_valid) begin
      root_total <= next_total;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      uncorrectable <= 1'b0;
      error_count <= '0;
    end else begin
      done <= final_valid && final_last;
      if (final_valid && final_last) begin
        uncorrectable <= next_total != {4'd0, degree};
        error_count <= next_total > 8'd8 ? 4'd8 : next_total[3:0];
      end
    end
  end

endmodule

// Time record source

module time_record (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] count,
  input  logic [63:0] time_base,
  input  logic [31:0] period,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_sop,
  output logic        head_eop,
  input  logic        head_pop
);

  localparam logic [1:0] WORD_HEADER = 2'd0;
  localparam logic [1:0] WORD_PAYLOAD = 2'd1;
  localparam logic [1:0] WORD_TRAILER = 2'd2;

  logic [31:0] period_minus_two;
  logic        period_zero;
  logic        period_one;
  logic [31:0] elapsed;
  logic        due;
  logic        due_next;
  logic        pending;
  logic        wanted;
  logic        make;
  logic        busy;
  logic [1:0]  word;
  logic [31:0] stamp;
  logic [63:0] time_sample;

  // prepare the period a cycle ahead
  always_ff @(posedge clk) begin
    period_minus_two <= period - 32'd2;
    period_zero <= period == 32'd0;
    period_one <= period == 32'd1;
  end

  // schedule records
  // Due is set in reset, so the first record is made in the first cycle after reset.
  always_comb begin
    if (period_zero) begin
      due_next = 1'b0;
    end else if (period_one) begin
      due_next = 1'b1;
    end else if (due) begin
      due_next = 1'b0;
    end else begin
      due_next = elapsed >= period_minus_two;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      due <= 1'b1;
      elapsed <= '0;
    end else begin
      due <= due_next;
      if (due || period_zero) begin
        elapsed <= '0;
      end else begin
        elapsed <= elapsed + 32'd1;
      end
    end
  end

  // hold one record that falls due while the last one is still leaving
  assign wanted = due | pending;
  assign make = wanted & !busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else begin
      pending <= wanted & busy;
    end
  end

  // sample count and time base together
  always_ff @(posedge clk) begin
    if (!rst && make) begin
      stamp <= count;
      time_sample <= time_base;
    end
  end

  // step through the three words
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      word <= WORD_HEADER;
    end else if (make) begin
      busy <= 1'b1;
      word <= WORD_HEADER;
    end else if (busy && head_pop) begin
      if (word == WORD_TRAILER) begin
        busy <= 1'b0;
        word <= WORD_HEADER;
      end else begin
        word <= word + 2'd1;
      end
    end
  end

  // drive the head word
  always_comb begin
    case (word)
      WORD_HEADER: head_data = {woldgate_pkg::KIND_TIME, 28'd0, stamp};
      WORD_PAYLOAD: head_data = time_sample;
      default: head_data = {8'd8, 56'd0};
    endcase
  end

  assign head_valid = busy;
  assign head_sop = word == WORD_HEADER;
  assign head_eop = word == WORD_TRAILER;

endmodule

// RS(255,239) decoder

module rs_decoder #(
  parameter int SYMBOLS_PER_CYCLE = 4
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic [31:0]                    count,
  input  logic                           in_valid,
  input  woldgate_pkg::lane_word_t       in_word,
  output logic                           in_ready,
  input  logic                           link_down,
  output logic                           out_valid,
  output logic [8*SYMBOLS_PER_CYCLE-1:0] out_data,
  output logic [2:0]                     out_count,
  output logic                           out_first,
  output logic                           out_last,
  output logic [2:0]                     out_cw_index,
  output logic [35:0]                    out_cw_stamp,
  output logic [3:0]                     out_status,
  output logic                           out_done,
  output logic                           out_uncorrectable,
  output logic [3:0]                     out_error_count,
  output logic                           out_break
);

  localparam int S = SYMBOLS_PER_CYCLE;
  localparam int PAD = (S - (255 % S)) % S;
  localparam int BEATS = (255 + PAD) / S;
  localparam int LATENCY = S == 2 ? 26 : 25;

  // Solver load to first output beat: 16 iterations, then evaluation, two product stages
  // and the corrected output register.
  localparam int LOAD_TO_OUTPUT = 20;

  // The solver load waits a fixed time after the last word, which pads out the gearbox
  // variation and whatever margin the stages leave.
  localparam int LOAD_DELAY = LATENCY - LOAD_TO_OUTPUT;

  // Completions closer than this would overlap the search or the buffer slot still being read.
  localparam int MIN_SPACING = LATENCY + BEATS + 4;

  // gearbox outputs
  logic                           complete;
  logic                           break_event;
  logic                           beat_valid;
  logic [S-1:0][7:0]              beat_data;
  logic                           beat_first;
  logic                           beat_last;
  logic                           write_enable;
  logic [5:0]                     write_address;
  logic [63:0]                    write_data;
  logic                           done_slot;
  logic [2:0]                     done_index;
  logic [3:0]                     done_status;
  logic [35:0]                    done_stamp;

  // decoding
  logic [15:0][7:0]               syndromes;
  logic [LOAD_DELAY-1:1]          load_delay;
  logic                           load;
  logic [8:0][7:0]                lambda;
  logic [7:0][7:0]                omega;
  logic                           solver_done;
  logic                           group_valid;
  logic [7:0]                     group_index;
  logic [S-1:0][7:0]              error_value;

  // buffer read port
  logic                           read_enable;
  logic [5:0]                     read_address;
  logic [63:0]                    read_data;

  rs_gearbox #(
    .SYMBOLS_PER_CYCLE (S),
    .MIN_SPACING       (MIN_SPACING)
  ) u_gearbox (
    .clk           (clk),
    .rst           (rst),
    .count         (count),
    .in_valid      (in_valid),
    .in_word       (in_word),
    .in_ready      (in_ready),
    .link_down     (link_down),
    .complete      (complete),
    .break_event   (break_event),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .done_slot     (done_slot),
    .done_index    (done_index),
    .done_status   (done_status),
    .done_stamp    (done_stamp)
  );

  regfile_64x64 u_buffer (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .scan_en       (scan_en)
  );

  rs_syndromes #(
    .SYMBOLS_PER_CYCLE (S)
  ) u_syndromes (
    .clk        (clk),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_first (beat_first),
    .beat_last  (beat_last),
    .syndromes  (syndromes)
  );

  // delay the solver load to the fixed point
  always_ff @(posedge clk) begin
    if (rst) begin
      load_delay <= '0;
    end else begin
      load_delay <= {load_delay[LOAD_DELAY-2:1], complete};
    end
  end

  assign load = load_delay[LOAD_DELAY-1];

  key_equation_solver u_solver (
    .clk       (clk),
    .rst       (rst),
    .load      (load),
    .syndromes (syndromes),
    .lambda    (lambda),
    .omega     (omega),
    .done      (solver_done)
  );

  chien_forney #(
    .SYMBOLS_PER_CYCLE (S)
  ) u_chien_forney (
    .clk           (clk),
    .rst           (rst),
    .start         (solver_done),
    .lambda        (lambda),
    .omega         (omega),
    .group_valid   (group_valid),
    .group_index   (group_index),
    .error_value   (error_value),
    .done          (out_done),
    .uncorrectable (out_uncorrectable),
    .error_count   (out_error_count)
  );

  rs_corrector #(
    .SYMBOLS_PER_CYCLE (S)
  ) u_corrector (
    .clk           (clk),
    .rst           (rst),
    .load          (load),
    .load_slot     (done_slot),
    .load_index    (done_index),
    .load_status   (done_status),
    .load_stamp    (done_stamp),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .group_valid   (group_valid),
    .group_index   (group_index),
    .error_value   (error_value),
    .complete      (complete),
    .break_event   (break_event),
    .codeword_done (out_done),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_count     (out_count),
    .out_first     (out_first),
    .out_last      (out_last),
    .out_cw_index  (out_cw_index),
    .out_cw_stamp  (out_cw_stamp),
    .out_status    (out_status),
    .out_break     (out_break)
  );

endmodule

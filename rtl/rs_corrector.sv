// RS decoder output stage

module rs_corrector #(
  parameter int SYMBOLS_PER_CYCLE = 4
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              load,
  input  logic                              load_slot,
  input  logic [2:0]                        load_index,
  input  logic [3:0]                        load_status,
  input  logic [35:0]                       load_stamp,
  output logic                              read_enable,
  output logic [5:0]                        read_address,
  input  logic [63:0]                       read_data,
  input  logic                              group_valid,
  input  logic [7:0]                        group_index,
  input  logic [SYMBOLS_PER_CYCLE-1:0][7:0] error_value,
  input  logic                              complete,
  input  logic                              break_event,
  input  logic                              codeword_done,
  output logic                              out_valid,
  output logic [8*SYMBOLS_PER_CYCLE-1:0]    out_data,
  output logic [2:0]                        out_count,
  output logic                              out_first,
  output logic                              out_last,
  output logic [2:0]                        out_cw_index,
  output logic [35:0]                       out_cw_stamp,
  output logic [3:0]                        out_status,
  output logic                              out_break
);

  localparam int S = SYMBOLS_PER_CYCLE;
  localparam int PAD = (S - (255 % S)) % S;
  localparam int DATA_BEATS = 238 / S + 1;
  localparam int LAST_COUNT = 239 - S * (DATA_BEATS - 1);

  // codeword in flight
  logic              run_slot;
  logic [2:0]        run_index;
  logic [3:0]        run_status;
  logic [35:0]       run_stamp;

  // buffer reader
  logic [7:0]        window [16];
  logic [1:0]        fill;
  logic              read_pending;
  logic [5:0]        read_next;
  logic [2:0]        offset;
  logic              produce;
  logic              shift;
  logic [1:0]        kept;

  // data beat
  logic              beat_valid;
  logic              beat_first;
  logic              beat_last;
  logic [7:0]        beat_data [S];

  // break ordering
  logic [1:0]        in_flight;
  logic              break_pending;
  logic [1:0]        break_wait;

  always_ff @(posedge clk) begin
    if (load) begin
      run_slot <= load_slot;
      run_index <= load_index;
      run_status <= load_status;
      run_stamp <= load_stamp;
    end
  end

  // keep two buffer words ahead of the beats
  always_comb begin
    produce = group_valid && group_index < 8'(DATA_BEATS);
    shift = produce && int'(offset) + S >= 8;
    kept = fill - {1'b0, shift};
    read_enable = !load && read_next != 6'd32 && kept + {1'b0, read_pending} < 2'd2;
    read_address = {run_slot, read_next[4:0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      read_pending <= 1'b0;
      read_next <= 6'd32;
      offset <= '0;
    end else if (load) begin
      fill <= '0;
      read_pending <= 1'b0;
      read_next <= '0;
      offset <= 3'(PAD);
    end else begin
      fill <= kept + {1'b0, read_pending};
      read_pending <= read_enable;
      if (read_enable) begin
        read_next <= read_next + 6'd1;
      end
      if (produce) begin
        offset <= offset + 3'(S);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      for (int i = 0; i < 8; i++) begin
        window[i] <= window[i + 8];
      end
    end
    if (read_pending) begin
      for (int i = 0; i < 8; i++) begin
        window[8 * int'(kept[0]) + i] <= read_data[63 - 8 * i -: 8];
      end
    end
  end

  // cut the beat out of the window
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= produce;
    end
  end

  always_ff @(posedge clk) begin
    if (produce) begin
      beat_first <= group_index == 8'd0;
      beat_last <= group_index == 8'(DATA_BEATS - 1);
      for (int j = 0; j < S; j++) begin
        beat_data[j] <= window[int'(offset) + j];
      end
    end
  end

  // correct and present the beat
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= beat_valid;
      out_first <= beat_valid && beat_first;
      out_last <= beat_valid && beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      out_count <= beat_last ? 3'(LAST_COUNT) : 3'(S);
      for (int j = 0; j < S; j++) begin
        if (beat_last && j >= LAST_COUNT) begin
          out_data[8 * S - 1 - 8 * j -: 8] <= 8'd0;
        end else begin
          out_data[8 * S - 1 - 8 * j -: 8] <= beat_data[j] ^ error_value[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_first) begin
      out_cw_index <= run_index;
      out_cw_stamp <= run_stamp;
      out_status <= run_status;
    end
  end

  // Hold a break back until every codeword finished before it has signalled done,
  // so that the follower drops its packet state after that codeword and not before.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
      break_pending <= 1'b0;
      break_wait <= '0;
      out_break <= 1'b0;
    end else begin
      in_flight <= in_flight + {1'b0, complete} - {1'b0, codeword_done};
      out_break <= 1'b0;
      if (break_event) begin
        break_pending <= 1'b1;
        break_wait <= in_flight - {1'b0, codeword_done};
      end else if (break_pending) begin
        if (break_wait == 2'd0) begin
          out_break <= 1'b1;
          break_pending <= 1'b0;
        end else if (codeword_done) begin
          break_wait <= break_wait - 2'd1;
        end
      end
    end
  end

endmodule

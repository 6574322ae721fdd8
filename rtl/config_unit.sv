// Configuration unit

module config_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] cfg_data,
  input  logic        cfg_valid,
  input  logic        cfg_last,
  output logic        cfg_ready,
  input  logic [31:0] count,
  output logic [63:0] cable_delay,
  output logic [87:0] lane_settings,
  output logic [3:0]  lane_settings_update,
  output logic [7:0]  uplink_slots,
  output logic [11:0] filter,
  output logic [31:0] time_period,
  input  logic [3:0]  record_dropped,
  input  logic [3:0]  cw_corrected,
  input  logic [3:0]  cw_uncorrectable,
  output logic        reply_valid,
  output logic [63:0] reply_data,
  output logic        reply_sop,
  output logic        reply_eop,
  input  logic        reply_pop
);

  localparam int LINKS = 4;
  localparam int REPLY_DEPTH = 2;

  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ = 4'd2;

  localparam logic [1:0] EXPECT_HEADER = 2'd0;
  localparam logic [1:0] EXPECT_DATA = 2'd1;
  localparam logic [1:0] EXPECT_LAST = 2'd2;

  localparam logic [1:0] REQUEST_READ = 2'd0;
  localparam logic [1:0] REQUEST_WRITE = 2'd1;
  localparam logic [1:0] REQUEST_MALFORMED = 2'd2;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd1;
  localparam logic [1:0] STATUS_MALFORMED = 2'd2;

  localparam logic [3:0] OFFSET_CABLE_DELAY = 4'd0;
  localparam logic [3:0] OFFSET_BIT_TIME = 4'd1;
  localparam logic [3:0] OFFSET_THRESHOLDS = 4'd2;
  localparam logic [3:0] OFFSET_UPLINK_SLOTS = 4'd3;
  localparam logic [3:0] OFFSET_FILTER = 4'd4;
  localparam logic [3:0] OFFSET_DROPPED = 4'd8;
  localparam logic [3:0] OFFSET_CORRECTED = 4'd9;
  localparam logic [3:0] OFFSET_UNCORRECTABLE = 4'd10;
  localparam logic [7:0] ADDRESS_TIME_PERIOD = 8'h40;
  localparam logic [7:0] ADDRESS_IDENTIFICATION = 8'h41;

  localparam logic [1:0] WORD_HEADER = 2'd0;
  localparam logic [1:0] WORD_PAYLOAD = 2'd1;
  localparam logic [1:0] WORD_TRAILER = 2'd2;

  // registers
  logic [15:0] cable_delay_register [LINKS];
  logic [15:0] bit_time_register [LINKS];
  logic [2:0]  lock_register [LINKS];
  logic [2:0]  loss_register [LINKS];
  logic [1:0]  uplink_register [LINKS];
  logic [2:0]  filter_register [LINKS];
  logic [31:0] time_period_register;
  logic [15:0] dropped_counter [LINKS];
  logic [15:0] corrected_counter [LINKS];
  logic [15:0] uncorrectable_counter [LINKS];

  // parser
  logic        accept;
  logic [1:0]  parse_state;
  logic [15:0] packet_tag;
  logic [7:0]  packet_address;
  logic [3:0]  beat_opcode;
  logic        complete;
  logic [1:0]  complete_kind;

  // request stage
  logic        request_valid;
  logic [1:0]  request_kind;
  logic [15:0] request_tag;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic [1:0]  request_link;
  logic [3:0]  request_offset;
  logic        request_in_links;
  logic        writable;
  logic        readable;
  logic [31:0] read_value;
  logic        write_enable;
  logic [1:0]  reply_status;
  logic [31:0] reply_value;

  // reply buffer
  logic [31:0] entry_stamp [REPLY_DEPTH];
  logic [15:0] entry_tag [REPLY_DEPTH];
  logic [7:0]  entry_address [REPLY_DEPTH];
  logic [1:0]  entry_status [REPLY_DEPTH];
  logic [31:0] entry_data [REPLY_DEPTH];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  reply_count;
  logic [1:0]  reply_count_next;
  logic        reply_done;
  logic [1:0]  reply_claimed;
  logic [1:0]  word;

  // accept beats
  assign accept = cfg_valid & cfg_ready;
  assign beat_opcode = cfg_data[31:28];

  // classify the beat that ends a packet
  always_comb begin
    complete = 1'b0;
    complete_kind = REQUEST_MALFORMED;
    if (accept && cfg_last) begin
      complete = 1'b1;
      if (parse_state == EXPECT_HEADER && beat_opcode == OPCODE_READ) begin
        complete_kind = REQUEST_READ;
      end else if (parse_state == EXPECT_DATA) begin
        complete_kind = REQUEST_WRITE;
      end
    end
  end

  // follow the packet
  always_ff @(posedge clk) begin
    if (rst) begin
      parse_state <= EXPECT_HEADER;
    end else if (accept) begin
      if (cfg_last) begin
        parse_state <= EXPECT_HEADER;
      end else if (parse_state == EXPECT_HEADER && beat_opcode == OPCODE_WRITE) begin
        parse_state <= EXPECT_DATA;
      end else begin
        parse_state <= EXPECT_LAST;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && parse_state == EXPECT_HEADER) begin
      packet_tag <= cfg_data[15:0];
      packet_address <= cfg_data[23:16];
    end
  end

  // hand the finished packet to the request stage
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= complete;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      request_kind <= complete_kind;
      request_data <= cfg_data;
      if (parse_state == EXPECT_HEADER) begin
        request_tag <= cfg_data[15:0];
        request_address <= cfg_data[23:16];
      end else begin
        request_tag <= packet_tag;
        request_address <= packet_address;
      end
    end
  end

  // decode the address
  assign request_link = request_address[5:4];
  assign request_offset = request_address[3:0];
  assign request_in_links = request_address[7:6] == 2'b00;

  always_comb begin
    writable = 1'b0;
    readable = 1'b0;
    read_value = '0;
    if (request_in_links) begin
      case (request_offset)
        OFFSET_CABLE_DELAY: begin
          writable = 1'b1;
          readable = 1'b1;
          read_value = {16'd0, cable_delay_register[request_link]};
        end
        OFFSET_BIT_TIME: begin
          writable = 1'b1;
          readable = 1'b1;
          read_value = {16'd0, bit_time_register[request_link]};
        end
        OFFSET_THRESHOLDS: begin
          writable = 1'b1;
          readable = 1'b1;
          read_value = {26'd0, loss_register[request_link], lock_register[request_link]};
        end
        OFFSET_UPLINK_SLOTS: begin
          writable = 1'b1;
          readable = 1'b1;
          read_value = {30'd0, uplink_register[request_link]};
        end
        OFFSET_FILTER: begin
          writable = 1'b1;
          readable = 1'b1;
          read_value = {29'd0, filter_register[request_link]};
        end
        OFFSET_DROPPED: begin
          readable = 1'b1;
          read_value = {16'd0, dropped_counter[request_link]};
        end
        OFFSET_CORRECTED: begin
          readable = 1'b1;
          read_value = {16'd0, corrected_counter[request_link]};
        end
        OFFSET_UNCORRECTABLE: begin
          readable = 1'b1;
          read_value = {16'd0, uncorrectable_counter[request_link]};
        end
        default: begin
          readable = 1'b0;
        end
      endcase
    end else if (request_address == ADDRESS_TIME_PERIOD) begin
      writable = 1'b1;
      readable = 1'b1;
      read_value = time_period_register;
    end else if (request_address == ADDRESS_IDENTIFICATION) begin
      readable = 1'b1;
      read_value = woldgate_pkg::IDENTIFICATION;
    end
  end

  // decide status and reply data
  always_comb begin
    write_enable = 1'b0;
    reply_status = STATUS_MALFORMED;
    reply_value = '0;
    case (request_kind)
      REQUEST_WRITE: begin
        write_enable = request_valid & writable;
        reply_status = writable ? STATUS_OK : STATUS_REFUSED;
        reply_value = writable ? request_data : 32'd0;
      end
      REQUEST_READ: begin
        reply_status = readable ? STATUS_OK : STATUS_REFUSED;
        reply_value = readable ? read_value : 32'd0;
      end
      default: begin
        reply_status = STATUS_MALFORMED;
      end
    endcase
  end

  // write the registers
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int n = 0; n < LINKS; n++) begin
        cable_delay_register[n] <= '0;
        bit_time_register[n] <= woldgate_pkg::BIT_TIME_DEFAULT;
        lock_register[n] <= woldgate_pkg::LOCK_THRESHOLD_DEFAULT;
        loss_register[n] <= woldgate_pkg::LOSS_THRESHOLD_DEFAULT;
        uplink_register[n] <= '0;
        filter_register[n] <= 3'b111;
      end
      time_period_register <= woldgate_pkg::TIME_PERIOD_DEFAULT;
    end else if (write_enable) begin
      if (request_address == ADDRESS_TIME_PERIOD) begin
        time_period_register <= request_data;
      end
      for (int n = 0; n < LINKS; n++) begin
        if (request_in_links && request_link == 2'(n)) begin
          case (request_offset)
            OFFSET_CABLE_DELAY: cable_delay_register[n] <= request_data[15:0];
            OFFSET_BIT_TIME: bit_time_register[n] <= request_data[15:0];
            OFFSET_THRESHOLDS: begin
              lock_register[n] <= request_data[2:0];
              loss_register[n] <= request_data[5:3];
            end
            OFFSET_UPLINK_SLOTS: uplink_register[n] <= request_data[1:0];
            OFFSET_FILTER: filter_register[n] <= request_data[2:0];
            default: begin
            end
          endcase
        end
      end
    end
  end

  // pulse the lane setting update with the new value
  always_ff @(posedge clk) begin
    for (int n = 0; n < LINKS; n++) begin
      if (rst) begin
        lane_settings_update[n] <= 1'b0;
      end else begin
        lane_settings_update[n] <= write_enable && request_in_links && request_link == 2'(n) && (request_offset == OFFSET_BIT_TIME || request_offset == OFFSET_THRESHOLDS);
      end
    end
  end

  // count link events
  always_ff @(posedge clk) begin
    for (int n = 0; n < LINKS; n++) begin
      if (rst) begin
        dropped_counter[n] <= '0;
        corrected_counter[n] <= '0;
        uncorrectable_counter[n] <= '0;
      end else begin
        if (record_dropped[n] && dropped_counter[n] != 16'hFFFF) begin
          dropped_counter[n] <= dropped_counter[n] + 16'd1;
        end
        if (cw_corrected[n] && corrected_counter[n] != 16'hFFFF) begin
          corrected_counter[n] <= corrected_counter[n] + 16'd1;
        end
        if (cw_uncorrectable[n] && uncorrectable_counter[n] != 16'hFFFF) begin
          uncorrectable_counter[n] <= uncorrectable_counter[n] + 16'd1;
        end
      end
    end
  end

  // drive the settings
  always_comb begin
    for (int n = 0; n < LINKS; n++) begin
      cable_delay[16*n +: 16] = cable_delay_register[n];
      lane_settings[22*n +: 22] = {bit_time_register[n], loss_register[n], lock_register[n]};
      uplink_slots[2*n +: 2] = uplink_register[n];
      filter[3*n +: 3] = filter_register[n];
    end
  end

  assign time_period = time_period_register;

  // store the reply with the count as its stamp
  always_ff @(posedge clk) begin
    if (request_valid) begin
      entry_stamp[write_pointer] <= count;
      entry_tag[write_pointer] <= request_tag;
      entry_address[write_pointer] <= request_address;
      entry_status[write_pointer] <= reply_status;
      entry_data[write_pointer] <= reply_value;
    end
  end

  // track the reply buffer
  assign reply_done = reply_valid & reply_pop & (word == WORD_TRAILER);
  assign reply_count_next = reply_count + {1'b0, request_valid} - {1'b0, reply_done};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      reply_count <= '0;
      word <= WORD_HEADER;
    end else begin
      reply_count <= reply_count_next;
      if (request_valid) begin
        write_pointer <= !write_pointer;
      end
      if (reply_done) begin
        read_pointer <= !read_pointer;
        word <= WORD_HEADER;
      end else if (reply_valid && reply_pop) begin
        word <= word + 2'd1;
      end
    end
  end

  // hold off the source while a finished packet could find no room
  // A pop in this cycle is not counted, which keeps the merge's late pop off this path.
  assign reply_claimed = reply_count + {1'b0, request_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ready <= 1'b0;
    end else begin
      cfg_ready <= (reply_claimed == 2'd0) || (reply_claimed == 2'd1 && !complete);
    end
  end

  // drive the reply head
  assign reply_valid = reply_count != 2'd0;
  assign reply_sop = word == WORD_HEADER;
  assign reply_eop = word == WORD_TRAILER;

  always_comb begin
    case (word)
      WORD_HEADER: reply_data = {woldgate_pkg::KIND_REPLY, 28'd0, entry_stamp[read_pointer]};
      WORD_PAYLOAD: reply_data = {entry_tag[read_pointer], entry_address[read_pointer], 6'd0, entry_status[read_pointer], entry_data[read_pointer]};
      default: reply_data = {8'd8, 56'd0};
    endcase
  end

endmodule

// Woldgate-TAP top level

module woldgate_tap #(
  parameter int SYMBOLS_PER_CYCLE = 4
) (
  input  logic        lane_clk0,
  input  logic        lane_clk1,
  input  logic        lane_clk2,
  input  logic        lane_clk3,
  input  logic        lane_rst_n0,
  input  logic        lane_rst_n1,
  input  logic        lane_rst_n2,
  input  logic        lane_rst_n3,
  input  logic [63:0] lane0_data,
  input  logic        lane0_valid,
  input  logic [3:0]  lane0_status,
  input  logic [63:0] lane1_data,
  input  logic        lane1_valid,
  input  logic [3:0]  lane1_status,
  input  logic [63:0] lane2_data,
  input  logic        lane2_valid,
  input  logic [3:0]  lane2_status,
  input  logic [63:0] lane3_data,
  input  logic        lane3_valid,
  input  logic [3:0]  lane3_status,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        out_sop,
  output logic        out_eop,
  input  logic        out_credit,
  input  logic [31:0] cfg_data,
  input  logic        cfg_valid,
  input  logic        cfg_last,
  output logic        cfg_ready,
  input  logic [63:0] time_base,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  localparam int LINKS = 4;
  localparam int SOURCES = 2 + 2 * LINKS;
  localparam int BEAT_BITS = 8 * SYMBOLS_PER_CYCLE;

  // lane ports by link
  logic [LINKS-1:0]       lane_clk;
  logic [LINKS-1:0]       lane_rst_n;
  logic [LINKS-1:0][63:0] lane_data;
  logic [LINKS-1:0]       lane_valid;
  logic [LINKS-1:0][3:0]  lane_status;

  assign lane_clk = {lane_clk3, lane_clk2, lane_clk1, lane_clk0};
  assign lane_rst_n = {lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0};
  assign lane_data = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane_valid = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};
  assign lane_status = {lane3_status, lane2_status, lane1_status, lane0_status};

  // chains are stitched after placement
  assign scan_out = '0;

  // core reset and count
  logic        core_rst;
  logic [31:0] count;
  logic [11:0] count_gray;

  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst      (core_rst)
  );

  stamp_counter u_stamp_counter (
    .clk        (core_clk),
    .rst        (core_rst),
    .count      (count),
    .count_gray (count_gray)
  );

  // configuration
  logic [LINKS-1:0][15:0] cable_delay;
  logic [LINKS-1:0][21:0] lane_settings;
  logic [LINKS-1:0]       lane_settings_update;
  logic [LINKS-1:0][1:0]  uplink_slots;
  logic [LINKS-1:0][2:0]  filter;
  logic [31:0]            time_period;
  logic [LINKS-1:0]       record_dropped;
  logic [LINKS-1:0]       cw_corrected;
  logic [LINKS-1:0]       cw_uncorrectable;

  // merge sources
  logic [SOURCES-1:0]       head_valid;
  logic [SOURCES-1:0][63:0] head_data;
  logic [SOURCES-1:0]       head_sop;
  logic [SOURCES-1:0]       head_eop;
  logic [SOURCES-1:0]       head_complete;
  logic [SOURCES-1:0]       head_pop;

  config_unit u_config (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .cfg_data             (cfg_data),
    .cfg_valid            (cfg_valid),
    .cfg_last             (cfg_last),
    .cfg_ready            (cfg_ready),
    .count                (count),
    .cable_delay          (cable_delay),
    .lane_settings        (lane_settings),
    .lane_settings_update (lane_settings_update),
    .uplink_slots         (uplink_slots),
    .filter               (filter),
    .time_period          (time_period),
    .record_dropped       (record_dropped),
    .cw_corrected         (cw_corrected),
    .cw_uncorrectable     (cw_uncorrectable),
    .reply_valid          (head_valid[1]),
    .reply_data           (head_data[1]),
    .reply_sop            (head_sop[1]),
    .reply_eop            (head_eop[1]),
    .reply_pop            (head_pop[1])
  );

  // time records and replies are whole while they wait
  assign head_complete[1:0] = 2'b11;

  time_record u_time_record (
    .clk        (core_clk),
    .rst        (core_rst),
    .count      (count),
    .time_base  (time_base),
    .period     (time_period),
    .head_valid (head_valid[0]),
    .head_data  (head_data[0]),
    .head_sop   (head_sop[0]),
    .head_eop   (head_eop[0]),
    .head_pop   (head_pop[0])
  );

  // one slice per link
  for (genvar n = 0; n < LINKS; n++) begin : link

    logic                        read_ready;
    logic                        read_valid;
    woldgate_pkg::lane_word_t    read_word;
    logic                        link_down;
    logic                        dec_valid;
    logic [BEAT_BITS-1:0]        dec_data;
    logic [2:0]                  dec_count;
    logic                        dec_first;
    logic                        dec_last;
    logic [2:0]                  dec_cw_index;
    logic [35:0]                 dec_cw_stamp;
    logic [3:0]                  dec_status;
    logic                        dec_done;
    logic                        dec_uncorrectable;
    logic [3:0]                  dec_error_count;
    logic                        dec_break;
    logic                        video_write;
    logic                        control_write;
    logic [63:0]                 write_data;
    logic                        write_sop;
    logic                        write_eop;
    logic [9:0]                  video_free;
    logic [7:0]                  control_free;

    lane_link u_lane_link (
      .lane_clk        (lane_clk[n]),
      .lane_rst_n      (lane_rst_n[n]),
      .lane_data       (lane_data[n]),
      .lane_valid      (lane_valid[n]),
      .lane_status     (lane_status[n]),
      .core_clk        (core_clk),
      .core_rst        (core_rst),
      .scan_en         (scan_en),
      .count_gray      (count_gray),
      .settings        (lane_settings[n]),
      .settings_update (lane_settings_update[n]),
      .read_ready      (read_ready),
      .read_valid      (read_valid),
      .read_word       (read_word),
      .link_down       (link_down)
    );

    rs_decoder #(
      .SYMBOLS_PER_CYCLE (SYMBOLS_PER_CYCLE)
    ) u_decoder (
      .clk               (core_clk),
      .rst               (core_rst),
      .scan_en           (scan_en),
      .count             (count),
      .in_valid          (read_valid),
      .in_word           (read_word),
      .in_ready          (read_ready),
      .link_down         (link_down),
      .out_valid         (dec_valid),
      .out_data          (dec_data),
      .out_count         (dec_count),
      .out_first         (dec_first),
      .out_last          (dec_last),
      .out_cw_index      (dec_cw_index),
      .out_cw_stamp      (dec_cw_stamp),
      .out_status        (dec_status),
      .out_done          (dec_done),
      .out_uncorrectable (dec_uncorrectable),
      .out_error_count   (dec_error_count),
      .out_break         (dec_break)
    );

    // decode counters
    assign cw_corrected[n] = dec_done && !dec_uncorrectable && (dec_error_count != 4'd0);
    assign cw_uncorrectable[n] = dec_done && dec_uncorrectable;

    link_follower #(
      .SYMBOLS_PER_CYCLE (SYMBOLS_PER_CYCLE),
      .LINK              (2'(n))
    ) u_follower (
      .clk               (core_clk),
      .rst               (core_rst),
      .dec_valid         (dec_valid),
      .dec_data          (dec_data),
      .dec_count         (dec_count),
      .dec_first         (dec_first),
      .dec_last          (dec_last),
      .dec_cw_index      (dec_cw_index),
      .dec_cw_stamp      (dec_cw_stamp),
      .dec_status        (dec_status),
      .dec_done          (dec_done),
      .dec_uncorrectable (dec_uncorrectable),
      .dec_error_count   (dec_error_count),
      .dec_break         (dec_break),
      .cable_delay       (cable_delay[n]),
      .uplink_slots      (uplink_slots[n]),
      .filter            (filter[n]),
      .video_write       (video_write),
      .control_write     (control_write),
      .write_data        (write_data),
      .write_sop         (write_sop),
      .write_eop         (write_eop),
      .video_free        (video_free),
      .control_free      (control_free),
      .record_dropped    (record_dropped[n])
    );

    link_queues u_queues (
      .clk                   (core_clk),
      .rst                   (core_rst),
      .scan_en               (scan_en),
      .video_write           (video_write),
      .control_write         (control_write),
      .write_data            (write_data),
      .write_sop             (write_sop),
      .write_eop             (write_eop),
      .video_free            (video_free),
      .control_free          (control_free),
      .video_head_valid      (head_valid[2 + 2 * n]),
      .video_head_data       (head_data[2 + 2 * n]),
      .video_head_sop        (head_sop[2 + 2 * n]),
      .video_head_eop        (head_eop[2 + 2 * n]),
      .video_head_complete   (head_complete[2 + 2 * n]),
      .video_pop             (head_pop[2 + 2 * n]),
      .control_head_valid    (head_valid[3 + 2 * n]),
      .control_head_data     (head_data[3 + 2 * n]),
      .control_head_sop      (head_sop[3 + 2 * n]),
      .control_head_eop      (head_eop[3 + 2 * n]),
      .control_head_complete (head_complete[3 + 2 * n]),
      .control_pop           (head_pop[3 + 2 * n])
    );

  end

  // output stream
  merge u_merge (
    .clk           (core_clk),
    .rst           (core_rst),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_sop      (head_sop),
    .head_eop      (head_eop),
    .head_complete (head_complete),
    .head_pop      (head_pop),
    .out_credit    (out_credit),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_sop       (out_sop),
    .out_eop       (out_eop)
  );

endmodule

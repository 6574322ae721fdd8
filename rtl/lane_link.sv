// Lane link

module lane_link
  import woldgate_pkg::*;
(
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [63:0] lane_data,
  input  logic        lane_valid,
  input  logic [3:0]  lane_status,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic [11:0] count_gray,
  input  logic [21:0] settings,
  input  logic        settings_update,
  input  logic        read_ready,
  output logic        read_valid,
  output lane_word_t  read_word,
  output logic        link_down
);

  logic        lane_rst;
  logic        lane_rst_n_core;
  logic        lane_reset_core;
  logic [11:0] count_gray_lane;
  logic [11:0] count_lane;
  logic        settings_request;
  logic        settings_acknowledge;
  logic [21:0] settings_held;
  logic [21:0] lane_settings;
  logic        lane_flushing;
  logic        write_enable;
  lane_word_t  write_word;

  // reset the lane domain
  reset_sync u_lane_reset_sync (
    .clk      (lane_clk),
    .rst_n_in (lane_rst_n),
    .rst      (lane_rst)
  );

  // tell the core about a lane reset even without a lane clock
  synchronizer u_lane_reset_core_sync (
    .clk (core_clk),
    .d   (lane_rst_n),
    .q   (lane_rst_n_core)
  );

  assign lane_reset_core = !lane_rst_n_core;

  // bring the core count over
  synchronizer #(.WIDTH(12)) u_count_sync (
    .clk (lane_clk),
    .d   (count_gray),
    .q   (count_gray_lane)
  );

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      count_lane[i] = ^(count_gray_lane >> i);
    end
  end

  // send the lane settings
  settings_sender u_settings_sender (
    .clk             (core_clk),
    .rst             (core_rst),
    .lane_reset      (lane_reset_core),
    .settings        (settings),
    .settings_update (settings_update),
    .request         (settings_request),
    .held            (settings_held),
    .acknowledge     (settings_acknowledge)
  );

  settings_receiver u_settings_receiver (
    .clk         (lane_clk),
    .rst         (lane_rst),
    .request     (settings_request),
    .held        (settings_held),
    .acknowledge (settings_acknowledge),
    .settings    (lane_settings)
  );

  // align and stamp
  lane_front_end u_front_end (
    .clk            (lane_clk),
    .rst            (lane_rst),
    .lane_data      (lane_data),
    .lane_valid     (lane_valid),
    .lane_status    (lane_status),
    .count_lane     (count_lane),
    .lock_threshold (lane_settings[2:0]),
    .loss_threshold (lane_settings[5:3]),
    .bit_time       (lane_settings[21:6]),
    .flushing       (lane_flushing),
    .write_enable   (write_enable),
    .write_word     (write_word)
  );

  // cross into the core
  elastic_buffer u_elastic_buffer (
    .lane_clk        (lane_clk),
    .lane_rst        (lane_rst),
    .write_enable    (write_enable),
    .write_word      (write_word),
    .lane_flushing   (lane_flushing),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .lane_reset_core (lane_reset_core),
    .read_ready      (read_ready),
    .read_valid      (read_valid),
    .read_word       (read_word),
    .link_down       (link_down)
  );

endmodule

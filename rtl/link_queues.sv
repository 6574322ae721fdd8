// Video and control queues of one link

module link_queues (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        video_write,
  input  logic        control_write,
  input  logic [63:0] write_data,
  input  logic        write_sop,
  input  logic        write_eop,
  output logic [9:0]  video_free,
  output logic [7:0]  control_free,
  output logic        video_head_valid,
  output logic [63:0] video_head_data,
  output logic        video_head_sop,
  output logic        video_head_eop,
  output logic        video_head_complete,
  input  logic        video_pop,
  output logic        control_head_valid,
  output logic [63:0] control_head_data,
  output logic        control_head_sop,
  output logic        control_head_eop,
  output logic        control_head_complete,
  input  logic        control_pop
);

  // video in two interleaved banks
  record_queue #(
    .BANKS (2)
  ) u_video (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .write         (video_write),
    .write_data    (write_data),
    .write_eop     (write_eop),
    .free          (video_free),
    .head_valid    (video_head_valid),
    .head_data     (video_head_data),
    .head_sop      (video_head_sop),
    .head_eop      (video_head_eop),
    .head_complete (video_head_complete),
    .pop           (video_pop)
  );

  // control and uplink in one bank
  record_queue #(
    .BANKS (1)
  ) u_control (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .write         (control_write),
    .write_data    (write_data),
    .write_eop     (write_eop),
    .free          (control_free),
    .head_valid    (control_head_valid),
    .head_data     (control_head_data),
    .head_sop      (control_head_sop),
    .head_eop      (control_head_eop),
    .head_complete (control_head_complete),
    .pop           (control_pop)
  );

endmodule

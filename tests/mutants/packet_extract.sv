// The packet receiver and the defect extractor, connected as in the top level.
module packet_extract (
  input          core_clk,
  input          core_rst,
  input          scan_en,
  input          link_stop,
  input          beat_valid,
  input  [127:0] beat_data,
  output         beat_ready,
  output [4:0]   cfg_distance,
  output [5:0]   cfg_depth,
  output [7:0]   cfg_boundary,
  output         tok_valid,
  input          tok_ready,
  output [2:0]   tok_kind,
  output [15:0]  tok_round,
  output [4:0]   tok_row,
  output [31:0]  tok_mask
);

  wire        rx_valid;
  wire        rx_ready;
  wire        rx_payload;
  wire [2:0]  rx_beat;
  wire        rx_reload;
  wire        rx_fresh;
  wire [15:0] rx_round;
  wire        rx_abort;
  wire        rx_restart;
  wire        rx_flush;
  wire        rx_config;
  wire        rx_error;
  wire        rx_start;
  wire        rx_past;

  packet_rx u_packet_rx (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .link_stop    (link_stop),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_ready   (beat_ready),
    .rx_valid     (rx_valid),
    .rx_ready     (rx_ready),
    .rx_payload   (rx_payload),
    .rx_beat      (rx_beat),
    .rx_reload    (rx_reload),
    .rx_fresh     (rx_fresh),
    .rx_round     (rx_round),
    .rx_abort     (rx_abort),
    .rx_restart   (rx_restart),
    .rx_flush     (rx_flush),
    .rx_config    (rx_config),
    .rx_error     (rx_error),
    .rx_start     (rx_start),
    .rx_past      (rx_past),
    .cfg_distance (cfg_distance),
    .cfg_depth    (cfg_depth),
    .cfg_boundary (cfg_boundary)
  );

  defect_extract u_defect_extract (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .rx_valid     (rx_valid),
    .rx_ready     (rx_ready),
    .rx_payload   (rx_payload),
    .rx_beat      (rx_beat),
    .rx_reload    (rx_reload),
    .rx_fresh     (rx_fresh),
    .rx_round     (rx_round),
    .rx_abort     (rx_abort),
    .rx_restart   (rx_restart),
    .rx_flush     (rx_flush),
    .rx_config    (rx_config),
    .rx_error     (rx_error),
    .rx_start     (rx_start),
    .rx_past      (rx_past),
    .beat_data    (beat_data),
    .cfg_distance (cfg_distance),
    .cfg_depth    (cfg_depth),
    .cfg_boundary (cfg_boundary),
    .tok_valid    (tok_valid),
    .tok_ready    (tok_ready),
    .tok_kind     (tok_kind),
    .tok_round    (tok_round),
    .tok_row      (tok_row),
    .tok_mask     (tok_mask)
  );

endmodule

// Edge monitors bound to every gated memory macro.

// SRAM BANKS
bind sram_256x32 gating_monitor u_gating_monitor (
  .clk       (clk),
  .gated_clk (gclk),
  .enable    (clk_enable),
  .access    (ce),
  .required  (ce),
  .write_clk (1'b0)
);

bind sram_256x34 gating_monitor u_gating_monitor (
  .clk       (clk),
  .gated_clk (gclk),
  .enable    (clk_enable),
  .access    (ce),
  .required  (ce),
  .write_clk (1'b0)
);

// FIFO REGISTER FILES
// The read clock must run while a beat waits at the head or one was read in the cycle before.
bind link_fifo gating_monitor #(
  .MACRO ("g_half[0].u_regfile.u_macro")
) u_gating_monitor_0 (
  .clk       (core_clk),
  .gated_clk (g_half[0].u_regfile.rgclk),
  .enable    (g_half[0].u_regfile.rclk_enable),
  .access    (g_half[0].u_regfile.ren),
  .required  (beat_valid | more_at_head),
  .write_clk (g_half[0].u_regfile.wclk)
);

bind link_fifo gating_monitor #(
  .MACRO ("g_half[1].u_regfile.u_macro")
) u_gating_monitor_1 (
  .clk       (core_clk),
  .gated_clk (g_half[1].u_regfile.rgclk),
  .enable    (g_half[1].u_regfile.rclk_enable),
  .access    (g_half[1].u_regfile.ren),
  .required  (beat_valid | more_at_head),
  .write_clk (g_half[1].u_regfile.wclk)
);

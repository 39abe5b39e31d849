// Clock gating properties of one bank group, checked at every rising edge of the core clock.
module gating_formal (
  input core_clk,
  input core_rst,
  input link_clk,
  input link_rst
);

  wire [`BANKS-1:0] gate_clk;
  wire [`BANKS-1:0] gate_enable;
  wire [`BANKS-1:0] macro_clk;
  wire [`BANKS-1:0] macro_access;

  gating_probe u_probe (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .link_clk     (link_clk),
    .link_rst     (link_rst),
    .gate_clk     (gate_clk),
    .gate_enable  (gate_enable),
    .macro_clk    (macro_clk),
    .macro_access (macro_access)
  );

  // HISTORY
  // The values one step of the global clock back are those that a rising edge samples.
  reg               started = 1'b0;
  reg               core_seen = 1'b0;  // a core edge has sampled the reset
  reg               link_seen = 1'b0;
  reg               core_clk_past;
  reg               link_clk_past;
  reg [`BANKS-1:0]  gate_clk_past;
  reg [`BANKS-1:0]  gate_enable_past;
  reg [`BANKS-1:0]  macro_clk_past;
  reg [`BANKS-1:0]  macro_access_past;

  wire core_edge = started && !core_clk_past && core_clk;
  wire link_edge = started && !link_clk_past && link_clk;

  always @($global_clock) begin
    started <= 1'b1;
    core_clk_past <= core_clk;
    link_clk_past <= link_clk;
    gate_clk_past <= gate_clk;
    gate_enable_past <= gate_enable;
    macro_clk_past <= macro_clk;
    macro_access_past <= macro_access;
    if (core_edge) core_seen <= 1'b1;
    if (link_edge) link_seen <= 1'b1;
  end

  // RESET
  // Each reset is held up to and through the first rising edge of its clock.
  always @* begin
    if (!core_seen) assume (core_rst);
    if (!link_seen) assume (link_rst);
  end

  // PROPERTIES
  // The checks start at the edge after the one that first sampled the reset: up to that edge the
  // registers hold their power-up state.
  wire [`BANKS-1:0] gate_rise = ~gate_clk_past & gate_clk;
  wire [`BANKS-1:0] macro_rise = ~macro_clk_past & macro_clk;

  always @* begin
    if (core_edge && core_seen) begin
      a_gate_on_core_clock: assert (&gate_rise);
      a_enable_at_access: assert ((macro_access_past & ~gate_enable_past) == 0);
      a_clock_at_access: assert ((macro_access_past & ~macro_rise) == 0);
    end
  end

  // REACH
  always @* begin
    if (core_edge && core_seen) c_access: cover (|macro_access_past);
  end

endmodule

// The spatial index with every input free, for the placement checks bound into it.
module spatial_index_wait_formal (
  input clk
);

  spatial_index u_index (
    .clk (clk)
  );

  // CLOCK
  // The clock toggles at every step of the global clock, so a rising edge comes every second step.
  reg started = 1'b0;
  reg clk_past;

  always @($global_clock) begin
    started <= 1'b1;
    clk_past <= clk;
  end

  always @* begin
    if (started) assume (clk != clk_past);
  end

endmodule

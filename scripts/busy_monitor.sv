// Reports the time of every WINDOW_END record taken at the engine's output.
module busy_monitor (
  input logic        core_clk,
  input logic        clu_valid,
  input logic        clu_ready,
  input logic [63:0] clu_data
);

  always @(posedge core_clk) begin
    if (clu_valid === 1'b1 && clu_ready === 1'b1 && clu_data[63:62] === 2'd2) begin
      $display("busy: WINDOW_END taken at %0.3f ns", $realtime);
    end
  end

endmodule

bind ufd_engine busy_monitor u_busy_monitor (
  .core_clk  (core_clk),
  .clu_valid (clu_valid),
  .clu_ready (clu_ready),
  .clu_data  (clu_data)
);

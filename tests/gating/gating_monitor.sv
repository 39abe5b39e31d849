// Edge counts of one gated macro clock against the accesses at the macro's pins.
module gating_monitor #(
  parameter string MACRO = "u_macro"  // macro instance below the bound scope
) (
  input logic clk,        // clock ahead of the gate
  input logic gated_clk,  // clock at the macro pin
  input logic enable,     // enable at the clock gate
  input logic access,     // ce or ren at the macro pin
  input logic required,   // enable that the specification requires
  input logic write_clk   // ungated write clock, 0 for a single-port macro
);

  longint cycles = 0;
  longint accesses = 0;
  longint required_edges = 0;
  longint clocked = 0;
  longint write_edges = 0;
  longint unknown = 0;
  logic   started = 1'b0;

  // COUNTS
  // Counting starts after the first edge at which the enable and the pins are known, which in four
  // states comes with the first reset. The start is written nonblocking, so the gated edge of that
  // same time step is left out together with its clk edge.
  always @(posedge clk) begin
    if (started) begin
      cycles++;
      if (access === 1'b1) accesses++;
      if (required === 1'b1) required_edges++;
      if ($isunknown({enable, access, required})) unknown++;
    end else if (!$isunknown({enable, access, required})) begin
      started <= 1'b1;
    end
  end

  always @(posedge gated_clk) begin
    if (started) clocked++;
  end

  always @(posedge write_clk) begin
    if (started) write_edges++;
  end

  final begin
    $display("GATING %m macro %s cycles %0d accesses %0d required %0d clocked %0d write_edges %0d unknown %0d",
             MACRO, cycles, accesses, required_edges, clocked, write_edges, unknown);
  end

endmodule

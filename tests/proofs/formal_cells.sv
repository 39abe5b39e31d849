// Formal models of the integrated clock gate and the index macro of the kit.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_latch;

  always_latch begin
    if (!CLK) open_latch = ENA | SE;
  end

  assign GCLK = CLK & open_latch;

endmodule

// The macro keeps its pins only. Its read data is left undriven, so the proof takes it as a free
// input in every step.
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);
endmodule

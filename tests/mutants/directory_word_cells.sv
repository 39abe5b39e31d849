// Formal models of the integrated clock gate and of a directory bank macro that follows one word.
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

// The macro keeps the one word at a free address that is fixed from power-up, and the read data
// is exact only after a read of that word. The proof takes every address as that word in turn,
// so it covers every read.
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [7:0]  probe;        // address of the followed word
  logic [31:0] probe_word;
  logic        probe_read;   // the last access read the followed word

  always_ff @(posedge clk) begin
    probe <= probe;
    if (ce_in && we_in && addr_in == probe) probe_word <= wd_in;
    if (ce_in && !we_in && addr_in == probe) rd_out <= probe_word;
    probe_read <= ce_in && !we_in && addr_in == probe;
  end

endmodule

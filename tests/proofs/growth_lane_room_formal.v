// One growth lane with every input free, from a reset, for the checks bound into it.
module growth_lane_room_formal (
  input          clk,
  input          rst,
  input          scan_en,
  input  [5:0]   round_g,
  input  [5:0]   rounds,
  input  [4:0]   distance,
  input  [4:0]   first_round,
  input  [2:0]   slot,
  input          disp_valid,
  input  [10:0]  disp_id,
  input  [10:0]  disp_root,
  input  [4:0]   disp_column,
  input  [4:0]   disp_row,
  input  [4:0]   disp_time,
  input  [127:0] dir_rdata,
  input  [255:0] idx_rdata,
  input          cand_ready
);

  wire          disp_ready;
  wire          dir_req;
  wire [1:0]    dir_class;
  wire [7:0]    dir_addr;
  wire [1:0]    idx_req;
  wire [1:0]    idx_class;
  wire [15:0]   idx_addr;
  wire          cand_valid;
  wire [10:0]   cand_a;
  wire [10:0]   cand_b;
  wire          idle;

  growth_lane u_lane (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .round_g     (round_g),
    .rounds      (rounds),
    .distance    (distance),
    .first_round (first_round),
    .slot        (slot),
    .disp_valid  (disp_valid),
    .disp_ready  (disp_ready),
    .disp_id     (disp_id),
    .disp_root   (disp_root),
    .disp_column (disp_column),
    .disp_row    (disp_row),
    .disp_time   (disp_time),
    .dir_req     (dir_req),
    .dir_class   (dir_class),
    .dir_addr    (dir_addr),
    .dir_rdata   (dir_rdata),
    .idx_req     (idx_req),
    .idx_class   (idx_class),
    .idx_addr    (idx_addr),
    .idx_rdata   (idx_rdata),
    .cand_valid  (cand_valid),
    .cand_ready  (cand_ready),
    .cand_a      (cand_a),
    .cand_b      (cand_b),
    .idle        (idle)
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

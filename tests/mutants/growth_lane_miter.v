// Reference and mutated growth lane 3 on the same inputs, with every output compared.
module growth_lane_miter (
  input           clk,
  input           rst,
  input           scan_en,
  input  [5:0]    round_g,
  input  [5:0]    rounds,
  input  [4:0]    distance,
  input  [4:0]    first_round,
  input  [2:0]    slot,
  input           disp_valid,
  input  [10:0]   disp_id,
  input  [10:0]   disp_root,
  input  [4:0]    disp_column,
  input  [4:0]    disp_row,
  input  [4:0]    disp_time,
  input  [127:0]  dir_rdata,
  input  [255:0]  idx_rdata,
  input           cand_ready
);

  // COPIES
  wire          reference_disp_ready, mutant_disp_ready;
  wire          reference_dir_req, mutant_dir_req;
  wire [1:0]    reference_dir_class, mutant_dir_class;
  wire [7:0]    reference_dir_addr, mutant_dir_addr;
  wire [1:0]    reference_idx_req, mutant_idx_req;
  wire [1:0]    reference_idx_class, mutant_idx_class;
  wire [15:0]   reference_idx_addr, mutant_idx_addr;
  wire          reference_cand_valid, mutant_cand_valid;
  wire [10:0]   reference_cand_a, mutant_cand_a;
  wire [10:0]   reference_cand_b, mutant_cand_b;
  wire          reference_idle, mutant_idle;

  growth_lane u_reference (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .round_g     (round_g),
    .rounds      (rounds),
    .distance    (distance),
    .first_round (first_round),
    .slot        (slot),
    .disp_valid  (disp_valid),
    .disp_ready  (reference_disp_ready),
    .disp_id     (disp_id),
    .disp_root   (disp_root),
    .disp_column (disp_column),
    .disp_row    (disp_row),
    .disp_time   (disp_time),
    .dir_req     (reference_dir_req),
    .dir_class   (reference_dir_class),
    .dir_addr    (reference_dir_addr),
    .dir_rdata   (dir_rdata),
    .idx_req     (reference_idx_req),
    .idx_class   (reference_idx_class),
    .idx_addr    (reference_idx_addr),
    .idx_rdata   (idx_rdata),
    .cand_valid  (reference_cand_valid),
    .cand_ready  (cand_ready),
    .cand_a      (reference_cand_a),
    .cand_b      (reference_cand_b),
    .idle        (reference_idle)
  );

  mutant_growth_lane u_mutant (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .round_g     (round_g),
    .rounds      (rounds),
    .distance    (distance),
    .first_round (first_round),
    .slot        (slot),
    .disp_valid  (disp_valid),
    .disp_ready  (mutant_disp_ready),
    .disp_id     (disp_id),
    .disp_root   (disp_root),
    .disp_column (disp_column),
    .disp_row    (disp_row),
    .disp_time   (disp_time),
    .dir_req     (mutant_dir_req),
    .dir_class   (mutant_dir_class),
    .dir_addr    (mutant_dir_addr),
    .dir_rdata   (dir_rdata),
    .idx_req     (mutant_idx_req),
    .idx_class   (mutant_idx_class),
    .idx_addr    (mutant_idx_addr),
    .idx_rdata   (idx_rdata),
    .cand_valid  (mutant_cand_valid),
    .cand_ready  (cand_ready),
    .cand_a      (mutant_cand_a),
    .cand_b      (mutant_cand_b),
    .idle        (mutant_idle)
  );
  // TAPS
  // Driven from inside the copies after the flatten, see the tap options of the proof.
  wire [2:0] walk_state;          // the reference lane's walk
  wire       walk_ctx;
  wire [1:0] ctx_busy;
  wire       next_valid;
  wire [4:0] step_y_top;
  wire [1:0] step_class;
  wire [4:0] reference_next_top, mutant_next_top;
  wire [1:0] reference_next_class, mutant_next_class;

  // RESET
  // The copies leave power-up through a reset of at least one edge. Later resets are free.
  reg       loaded = 1'b0;
  reg       started = 1'b0;
  reg       clk_past;
  reg       rst_past;
  reg       first_reset = 1'b1;
  reg [4:0] distance_past;
  reg       idle_past;

  wire edge_now = started && !clk_past && clk;

  always @($global_clock) begin
    loaded <= 1'b1;
    started <= loaded;
    clk_past <= clk;
    rst_past <= rst;
    distance_past <= distance;
    idle_past <= reference_idle;
    if (edge_now && rst_past) first_reset <= 1'b0;
  end

  // CALLER RULES
  // The window controller takes a new distance only with no window queued or searched, so the
  // lanes are idle then.
  always @* begin
    if (first_reset) assume (rst);
    if (started && !idle_past) assume (distance == distance_past);
  end

  // PROPERTIES
  always @* begin
    a_disp_ready: assert (reference_disp_ready == mutant_disp_ready);
    a_dir_req: assert (reference_dir_req == mutant_dir_req);
    a_dir_class: assert (reference_dir_class == mutant_dir_class);
    a_dir_addr: assert (reference_dir_addr == mutant_dir_addr);
    a_idx_req: assert (reference_idx_req == mutant_idx_req);
    a_idx_class: assert (reference_idx_class == mutant_idx_class);
    a_idx_addr: assert (reference_idx_addr == mutant_idx_addr);
    a_cand_valid: assert (reference_cand_valid == mutant_cand_valid);
    a_cand_a: assert (reference_cand_a == mutant_cand_a);
    a_cand_b: assert (reference_cand_b == mutant_cand_b);
    a_idle: assert (reference_idle == mutant_idle);
  end

  // LEMMAS
  // A walk keeps its context busy, so the distance holds while a line is prepared and walked. A
  // line is prepared only in the rows state, and the prepared line's registers then reload the
  // value they hold.
  localparam WALK_IDLE = 3'd0;
  localparam WALK_CLASS = 3'd3;
  localparam WALK_ROWS = 3'd4;

  wire reset_done = !first_reset || (edge_now && rst_past);
  wire prepared = walk_state == WALK_ROWS && next_valid;

  always @* begin
    l_started: assert (!started || loaded);
    if (!$initstate) l_loaded: assert (loaded);
    if (started && reset_done) begin
      if (walk_state != WALK_IDLE) l_busy: assert (ctx_busy[walk_ctx]);
      if (walk_state == WALK_CLASS) l_class_start: assert (!next_valid);
`ifdef NEXT_TOP
      if (prepared) l_top_held: assert (reference_next_top == step_y_top);
      if (prepared) l_top: assert (reference_next_top == mutant_next_top);
`endif
`ifdef NEXT_CLASS
      if (prepared) l_class_held: assert (reference_next_class == step_class);
      if (prepared) l_class: assert (reference_next_class == mutant_next_class);
`endif
    end
  end

endmodule

// Reference and mutated packet receiver and defect extractor on the same FIFO head, with every output compared.
module packet_extract_miter (
  input          core_clk,
  input          core_rst,
  input          scan_en,
  input          link_stop,
  input          beat_valid,
  input  [127:0] beat_data,
  input          tok_ready
);

  // COPIES
  wire        reference_beat_ready, mutant_beat_ready;
  wire [4:0]  reference_cfg_distance, mutant_cfg_distance;
  wire [5:0]  reference_cfg_depth, mutant_cfg_depth;
  wire [7:0]  reference_cfg_boundary, mutant_cfg_boundary;
  wire        reference_tok_valid, mutant_tok_valid;
  wire [2:0]  reference_tok_kind, mutant_tok_kind;
  wire [15:0] reference_tok_round, mutant_tok_round;
  wire [4:0]  reference_tok_row, mutant_tok_row;
  wire [31:0] reference_tok_mask, mutant_tok_mask;

  packet_extract u_reference (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .link_stop    (link_stop),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_ready   (reference_beat_ready),
    .cfg_distance (reference_cfg_distance),
    .cfg_depth    (reference_cfg_depth),
    .cfg_boundary (reference_cfg_boundary),
    .tok_valid    (reference_tok_valid),
    .tok_ready    (tok_ready),
    .tok_kind     (reference_tok_kind),
    .tok_round    (reference_tok_round),
    .tok_row      (reference_tok_row),
    .tok_mask     (reference_tok_mask)
  );

  mutant_packet_extract u_mutant (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .link_stop    (link_stop),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_ready   (mutant_beat_ready),
    .cfg_distance (mutant_cfg_distance),
    .cfg_depth    (mutant_cfg_depth),
    .cfg_boundary (mutant_cfg_boundary),
    .tok_valid    (mutant_tok_valid),
    .tok_ready    (tok_ready),
    .tok_kind     (mutant_tok_kind),
    .tok_round    (mutant_tok_round),
    .tok_row      (mutant_tok_row),
    .tok_mask     (mutant_tok_mask)
  );

  // TAPS INTO THE EXTRACTORS
  // Driven from inside the copies after the flatten, see the tap options of the proof.
  wire        reference_ready;
  wire [10:0] reference_pending;
  wire [15:0] reference_round, mutant_round;
  wire        reference_past, mutant_past;

  // RESET
  // The copies leave power-up through a core reset of at least one edge. Later resets are free.
  reg loaded = 1'b0;
  reg started = 1'b0;
  reg core_clk_past;
  reg core_rst_past;
  reg first_reset = 1'b1;

  wire core_edge = started && !core_clk_past && core_clk;

  always @($global_clock) begin
    loaded <= 1'b1;
    started <= loaded;
    core_clk_past <= core_clk;
    core_rst_past <= core_rst;
    if (core_edge && core_rst_past) first_reset <= 1'b0;
  end

  always @* begin
    if (first_reset) assume (core_rst);
  end

  // PROPERTIES
  always @* begin
    a_beat_ready: assert (reference_beat_ready == mutant_beat_ready);
    a_cfg_distance: assert (reference_cfg_distance == mutant_cfg_distance);
    a_cfg_depth: assert (reference_cfg_depth == mutant_cfg_depth);
    a_cfg_boundary: assert (reference_cfg_boundary == mutant_cfg_boundary);
    a_tok_valid: assert (reference_tok_valid == mutant_tok_valid);
    a_tok_kind: assert (reference_tok_kind == mutant_tok_kind);
    a_tok_round: assert (reference_tok_round == mutant_tok_round);
    a_tok_row: assert (reference_tok_row == mutant_tok_row);
    a_tok_mask: assert (reference_tok_mask == mutant_tok_mask);
  end

  // LEMMAS
  // Every event of the receiver comes with its valid, so an accept without a valid loads nothing
  // pending. The extractor is ready only with nothing pending, and its round and past registers
  // are read only after an accepted event has loaded them.
  wire reset_done = !first_reset || (core_edge && core_rst_past);

  always @* begin
    l_started: assert (!started || loaded);
    if (started && reset_done) l_ready: assert (reference_ready == (reference_pending == 11'd0));
    if (!reference_ready) l_round: assert (reference_round == mutant_round);
    if (!reference_ready) l_past: assert (reference_past == mutant_past);
  end

endmodule

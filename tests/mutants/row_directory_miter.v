// Reference and mutated row directory on the same inputs, with every output compared.
module row_directory_miter #(
  parameter RESET_CYCLES = 4    // core edges that every reset is held for, of 51 in the minimum reset
) (
  input          core_clk,
  input          core_rst,
  input          scan_en,
  input  [3:0]   dir_ce,
  input  [3:0]   dir_we,
  input  [31:0]  dir_addr,
  input  [127:0] dir_wdata,
  input          build_start,
  input  [39:0]  range_start,
  input  [39:0]  range_end,
  input  [4:0]   first_round,
  input  [5:0]   half_depth,
  input          all_commit,
  input  [7:0]   idx_avail,
  input  [255:0] idx_rdata,
  input  [3:0]   wr_avail
);

  // COPIES
  wire [127:0] reference_dir_rdata, mutant_dir_rdata;
  wire         reference_build_busy, mutant_build_busy;
  wire [7:0]   reference_idx_req, mutant_idx_req;
  wire [63:0]  reference_idx_addr, mutant_idx_addr;
  wire [3:0]   reference_wr_req, mutant_wr_req;
  wire [31:0]  reference_wr_addr, mutant_wr_addr;
  wire [127:0] reference_wr_data, mutant_wr_data;
  wire [7:0]   reference_init_valid, mutant_init_valid;
  wire [63:0]  reference_init_addr, mutant_init_addr;
  wire [7:0]   reference_init_commit, mutant_init_commit;
`ifdef FLIGHT_VALID_RESET
  wire [11:0]  reference_flight_valid, mutant_flight_valid;
  wire [99:0]  reference_run, mutant_run;
  wire [3:0]   reference_run_valid, mutant_run_valid;
  wire [3:0]   reference_scan_active, mutant_scan_active;
`endif

  row_directory u_reference (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .dir_ce      (dir_ce),
    .dir_we      (dir_we),
    .dir_addr    (dir_addr),
    .dir_wdata   (dir_wdata),
    .dir_rdata   (reference_dir_rdata),
    .build_start (build_start),
    .range_start (range_start),
    .range_end   (range_end),
    .first_round (first_round),
    .half_depth  (half_depth),
    .all_commit  (all_commit),
    .build_busy  (reference_build_busy),
    .idx_avail   (idx_avail),
    .idx_req     (reference_idx_req),
    .idx_addr    (reference_idx_addr),
    .idx_rdata   (idx_rdata),
    .wr_avail    (wr_avail),
    .wr_req      (reference_wr_req),
    .wr_addr     (reference_wr_addr),
    .wr_data     (reference_wr_data),
    .init_valid  (reference_init_valid),
    .init_addr   (reference_init_addr),
    .init_commit (reference_init_commit)
`ifdef FLIGHT_VALID_RESET
    ,
    .flight_valid (reference_flight_valid),
    .run          (reference_run),
    .run_valid    (reference_run_valid),
    .scan_active  (reference_scan_active)
`endif
  );

  mutant_row_directory u_mutant (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .dir_ce      (dir_ce),
    .dir_we      (dir_we),
    .dir_addr    (dir_addr),
    .dir_wdata   (dir_wdata),
    .dir_rdata   (mutant_dir_rdata),
    .build_start (build_start),
    .range_start (range_start),
    .range_end   (range_end),
    .first_round (first_round),
    .half_depth  (half_depth),
    .all_commit  (all_commit),
    .build_busy  (mutant_build_busy),
    .idx_avail   (idx_avail),
    .idx_req     (mutant_idx_req),
    .idx_addr    (mutant_idx_addr),
    .idx_rdata   (idx_rdata),
    .wr_avail    (wr_avail),
    .wr_req      (mutant_wr_req),
    .wr_addr     (mutant_wr_addr),
    .wr_data     (mutant_wr_data),
    .init_valid  (mutant_init_valid),
    .init_addr   (mutant_init_addr),
    .init_commit (mutant_init_commit)
`ifdef FLIGHT_VALID_RESET
    ,
    .flight_valid (mutant_flight_valid),
    .run          (mutant_run),
    .run_valid    (mutant_run_valid),
    .scan_active  (mutant_scan_active)
`endif
  );

  // RESET
  // A core edge samples the reset of the step before it, so the reset is held at every step while
  // fewer than RESET_CYCLES edges of the present reset have passed.
  reg       loaded = 1'b0;
  reg       started = 1'b0;
  reg       core_clk_past;
  reg       core_rst_past;
  reg       first_reset = 1'b1;
  reg [5:0] reset_edges = 6'd0;   // consecutive core edges that sampled the reset

  wire core_edge = started && !core_clk_past && core_clk;

  // The power-up load of the flip-flops also covers the step after the initial one, so the first
  // core edge that the copies take is at step 2 at the earliest.
  always @($global_clock) begin
    loaded <= 1'b1;
    started <= loaded;
    core_clk_past <= core_clk;
    core_rst_past <= core_rst;
    if (core_edge) begin
      if (!core_rst_past) reset_edges <= 6'd0;
      else if (reset_edges < RESET_CYCLES) reset_edges <= reset_edges + 6'd1;
      if (core_rst_past && reset_edges + 6'd1 >= RESET_CYCLES) first_reset <= 1'b0;
    end
  end

  wire hold_reset = first_reset || (reset_edges != 6'd0 && reset_edges < RESET_CYCLES);

  always @* begin
    if (hold_reset) assume (core_rst);
  end

  // PROPERTIES
  // The copies start from one power-up state, so the outputs are compared in every step, also in reset.
  always @* begin
    a_dir_rdata: assert (reference_dir_rdata == mutant_dir_rdata);
    a_build_busy: assert (reference_build_busy == mutant_build_busy);
    a_idx_req: assert (reference_idx_req == mutant_idx_req);
    a_idx_addr: assert (reference_idx_addr == mutant_idx_addr);
    a_wr_req: assert (reference_wr_req == mutant_wr_req);
    a_wr_addr: assert (reference_wr_addr == mutant_wr_addr);
    a_wr_data: assert (reference_wr_data == mutant_wr_data);
    a_init_valid: assert (reference_init_valid == mutant_init_valid);
    a_init_addr: assert (reference_init_addr == mutant_init_addr);
    a_init_commit: assert (reference_init_commit == mutant_init_commit);
  end

`ifdef FLIGHT_VALID_RESET
  // LEMMAS
  // The state lemma leaves out the two registers that the mutation lets differ. The in-flight bits of
  // the mutant shift out a zero at every edge from the second edge of a reset on, and a run is used
  // only while its run_valid is set, which the reset clears.
  wire [5:0] edges_now = !core_edge ? reset_edges :
                         !core_rst_past ? 6'd0 :
                         reset_edges < RESET_CYCLES ? reset_edges + 6'd1 : reset_edges;

  always @* begin
    l_started: assert (!started || loaded);
    if (started) begin
      if (edges_now == 6'd0) l_flight_equal: assert (reference_flight_valid == mutant_flight_valid);
      if (edges_now >= 6'd1) l_reset_clear: assert (reference_flight_valid == 12'd0 && reference_scan_active == 4'd0 && reference_run_valid == 4'd0);
      if (edges_now >= 6'd2) l_flight_one: assert ((mutant_flight_valid & 12'o1111) == 12'd0);
      if (edges_now >= 6'd3) l_flight_two: assert ((mutant_flight_valid & 12'o3333) == 12'd0);
      if (edges_now >= 6'd4) l_flight_three: assert (mutant_flight_valid == 12'd0);
    end
    if (reference_run_valid[0]) l_run_0: assert (reference_run[24:0] == mutant_run[24:0]);
    if (reference_run_valid[1]) l_run_1: assert (reference_run[49:25] == mutant_run[49:25]);
    if (reference_run_valid[2]) l_run_2: assert (reference_run[74:50] == mutant_run[74:50]);
    if (reference_run_valid[3]) l_run_3: assert (reference_run[99:75] == mutant_run[99:75]);
  end
`endif

endmodule

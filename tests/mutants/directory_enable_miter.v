// Reference and mutated row directory on the same inputs, with directory bank 3 followed at one word.
module directory_enable_miter (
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
  );

  // TAPS INTO BANK 3
  // Driven from inside the copies after the flatten, see the tap options of the proof.
  wire        bank_ce;          // the reference macro's pins
  wire        bank_we;
  wire [7:0]  bank_addr;
  wire [31:0] bank_wdata;
  wire [7:0]  probe;
  wire        reference_probe_read;
  wire [31:0] reference_word;
  wire [31:0] mutant_word;

  // CORE EDGES
  reg loaded = 1'b0;
  reg started = 1'b0;
  reg core_clk_past;
  reg core_rst_past;
  reg write_past;

  wire core_edge = started && !core_clk_past && core_clk;
  wire write_pending = bank_ce && bank_we && bank_addr == probe;
  wire read_pending = bank_ce && !bank_we && bank_addr == probe;

  // A core edge samples the step before it. The followed word counts as written once the reference
  // macro has written it at an edge outside reset, and a core reset forgets it.
  reg  written = 1'b0;
  wire written_now = !core_edge ? written : core_rst_past ? 1'b0 : write_past ? 1'b1 : written;

  always @($global_clock) begin
    loaded <= 1'b1;
    started <= loaded;
    core_clk_past <= core_clk;
    core_rst_past <= core_rst;
    write_past <= write_pending;
    written <= written_now;
  end

  // INTERFACE AND CALLER RULES
  // Scan shift is not functional operation. The lanes read a directory word only in the search of
  // a window, after the build has cleared the bank and filled it, so every read after a core reset
  // follows a write of the same word after that reset.
  always @* begin
    assume (!scan_en);
    if (started && read_pending) assume (written_now);
  end

  // PROPERTIES
  // The reference macro's read data is defined only after a read, so bank 3 is compared then.
  always @* begin
    a_dir_rdata_low: assert (reference_dir_rdata[95:0] == mutant_dir_rdata[95:0]);
    if (reference_probe_read) a_dir_rdata_3: assert (reference_dir_rdata[127:96] == mutant_dir_rdata[127:96]);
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

  // LEMMAS
  // The mutant's macro repeats the held request at every edge. After the word is written, a held
  // write of that word that the reference has taken holds the word's own value, so the repeats
  // leave it unchanged.
  always @* begin
    l_started: assert (!started || loaded);
    if (!$initstate) l_loaded: assert (loaded);
    if (written_now) l_word: assert (reference_word == mutant_word);
    if (written_now && !bank_ce && bank_we && bank_addr == probe) l_held: assert (bank_wdata == reference_word);
  end

endmodule

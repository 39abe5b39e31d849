// Growth lane: walks the ball of one active defect through the directory and the index and queues merge candidates.
module growth_lane
  import ufd_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // ROUND AND WINDOW
  input  logic [5:0]            round_g,
  input  logic [5:0]            rounds,          // R
  input  logic [4:0]            distance,        // d
  input  logic [4:0]            first_round,     // window round 0, mod 32

  // SLOT TABLE
  input  logic [2:0]            slot,

  // DISPATCH
  input  logic                  disp_valid,
  output logic                  disp_ready,
  input  logic [10:0]           disp_id,
  input  logic [10:0]           disp_root,
  input  logic [4:0]            disp_column,
  input  logic [4:0]            disp_row,
  input  logic [4:0]            disp_time,

  // DIRECTORY READ
  output logic                  dir_req,
  output logic [1:0]            dir_class,
  output logic [7:0]            dir_addr,
  input  logic [3:0][31:0]      dir_rdata,       // raw bank data, two cycles after the request

  // INDEX READ, EVEN AND ODD BANK OF ONE CLASS
  output logic [1:0]            idx_req,
  output logic [1:0]            idx_class,
  output logic [1:0][7:0]       idx_addr,
  input  logic [7:0][31:0]      idx_rdata,

  // CANDIDATES
  output logic                  cand_valid,
  input  logic                  cand_ready,
  output logic [10:0]           cand_a,
  output logic [10:0]           cand_b,

  output logic                  idle
);

  localparam int PERIOD = 5;
  localparam int JOB_DEPTH = 5;     // four queued and one being served
  localparam int CAND_DEPTH = 8;
  localparam logic [10:0] CONSUMED = 11'h7FF;

  // slot of the same class, a few places further round the circular buffer
  function automatic logic [8:0] slot_step(input logic [8:0] slot_id, input logic [8:0] amount);
    slot_step = (slot_id >= 9'(SLOTS_PER_CLASS) - amount) ? slot_id + amount - 9'(SLOTS_PER_CLASS)
                                                          : slot_id + amount;
  endfunction

  // SLOT OWNERSHIP
  // Directory bank k belongs to slot (k + c) mod 5 and index class k to slot (k + c + 1) mod 5.
  logic [2:0] own_dir;
  logic [2:0] own_idx_next;
  logic       own_dir_valid;
  logic       own_idx_next_valid;

  // both step down by one each cycle, in step with the slot counter
  always_ff @(posedge clk) begin
    if (rst) begin
      own_dir <= 3'(LANE % PERIOD);
      own_idx_next <= 3'((LANE + PERIOD - 2) % PERIOD);
    end else begin
      own_dir <= (own_dir == 3'd0) ? 3'(PERIOD - 1) : own_dir - 3'd1;
      own_idx_next <= (own_idx_next == 3'd0) ? 3'(PERIOD - 1) : own_idx_next - 3'd1;
    end
  end

  assign own_dir_valid = own_dir != 3'd4;
  assign own_idx_next_valid = own_idx_next != 3'd4;

  // CONTEXTS
  // Two dispatched defects can be in the lane at once: one is walked while the rows of the other drain.
  logic [1:0]             ctx_busy;
  logic [1:0][10:0]       ctx_id;
  logic [1:0][10:0]       ctx_root;
  logic [1:0][4:0]        ctx_column;
  logic [1:0][4:0]        ctx_row;
  logic [1:0][4:0]        ctx_time;
  logic [1:0][5:0]        ctx_rows;        // rows issued and not finished
  logic [1:0]             ctx_walking;

  // ENUMERATOR
  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_BOUNDS,
    WALK_LINE,
    WALK_CLASS,
    WALK_ROWS
  } walk_state_t;

  walk_state_t walk_state;
  logic        walk_ctx;
  logic [4:0]  walk_time;       // t' of the current line
  logic [4:0]  walk_round;      // (first_round + t') mod 32
  logic [4:0]  walk_last_time;  // last line
  logic [4:0]  walk_dt;         // |t' - t|
  logic [7:0]  walk_upper;      // y + g - |dt|
  logic signed [7:0] walk_lower; // y - g + |dt|
  logic [4:0]  walk_y;
  logic [4:0]  walk_y_low;      // max(0, walk_lower)
  logic [1:0]  walk_class;      // (walk_round + walk_y) mod 4
  logic        walk_emit;
  logic        walk_line_end;
  logic        walk_done;

  // ROW QUEUES, ONE PER CLASS
  typedef struct packed {
    logic       ctx;
    logic [4:0] round;
    logic [4:0] row;
    logic [4:0] dt;
  } row_t;

  row_t [3:0][1:0] rowq_data;
  logic [3:0][1:0] rowq_valid;
  logic [3:0]      rowq_push;
  logic [3:0]      rowq_pop;
  logic [3:0]      rowq_full;

  // DIRECTORY PIPE
  typedef struct packed {
    logic       ctx;
    logic [1:0] class_id;
    logic [4:0] row;
    logic [4:0] dt;
  } dir_stage_t;

  logic       pipe1_valid;
  logic       pipe2_valid;
  logic       pipe3_valid;
  dir_stage_t pipe1;
  dir_stage_t pipe2;
  dir_stage_t pipe3;

  // INDEX PIPE
  typedef struct packed {
    logic              ctx;
    logic [1:0]        class_id;
    logic [8:0]        slot_id;
    logic              two;
    logic              last;
    logic signed [6:0] bias_x;    // 2|dt| - g
    logic signed [6:0] bias_y;    // 2(|dt| + |dy|) - g
  } query_t;

  // from stage 5 on, the query carries the column bounds of the test instead of its bias
  typedef struct packed {
    logic              ctx;
    logic [1:0]        class_id;
    logic [8:0]        slot_id;
    logic              two;
    logic              last;
    logic signed [7:0] x_high;    // 2x(a) - bias_x: bound on 2x(b) - r(b)
    logic signed [7:0] x_low;     // 2x(a) + bias_x: bound on 2x(b) + r(b)
    logic signed [6:0] bias_y;
    logic [1:0]        below;     // id(b) < id(a), for each entry
  } test_t;

  logic       query4_valid;
  logic       query5_valid;
  logic       query6_valid;
  logic       query7_valid;
  query_t     query4;
  logic [1:0][7:0] query4_addr;
  logic [1:0] query4_req;
  test_t      query5;
  test_t      query6;
  test_t      query7;

  // JOBS: CONTINUATIONS AND ROWS STORED AWAY FROM HOME
  typedef struct packed {
    logic              ctx;
    logic [1:0]        class_id;
    logic [8:0]        slot_id;
    logic [8:0]        slot_next;
    logic [5:0]        count;
    logic              two;       // count > 1
    logic              last;      // count <= 2
    logic signed [6:0] bias_x;
    logic signed [6:0] bias_y;
  } job_t;

  job_t [3:0]           job_data;
  logic [2:0]           job_count;
  logic                 job_push;
  job_t                 job_new;
  logic                 job_serve;
  logic [3:0]           job_has_class;

  // CANDIDATE QUEUE
  logic [CAND_DEPTH-1:0][21:0] cand_data;
  logic [2:0]                  cand_head;
  logic [2:0]                  cand_tail;
  logic [3:0]                  cand_count;
  logic [1:0]                  cand_hit;
  logic [1:0][21:0]            cand_entry;
  logic                        cand_pop;
  logic                        tested_valid;
  logic [1:0]                  tested_hit;
  logic [1:0]                  tested_present;
  logic [1:0][21:0]            tested_entry;

  // DISPATCH ACCEPT
  logic disp_take;
  logic disp_slot;

  assign disp_slot = ctx_busy[0];
  assign disp_ready = (walk_state == WALK_IDLE) && !(ctx_busy[0] && ctx_busy[1]);
  assign disp_take = disp_valid && disp_ready;

  // WALK BOUNDS
  // The ball |dt| + |dy| <= g is walked line by line (one line per window round), rows top down.
  logic signed [7:0] bound_low_time;
  logic [6:0]        bound_high_time;
  logic [4:0]        bound_first;
  logic [4:0]        bound_dt;
  logic [5:0]        line_height;
  logic [4:0]        line_top;
  logic [4:0]        step_y_top;
  logic [7:0]        step_upper;
  logic signed [7:0] step_lower;
  logic [1:0]        step_class;
  logic              toward;          // line before the defect's round: |dt| falls at the next line
  logic signed [7:0] line_lower;
  logic              next_valid;      // the next line is prepared
  logic [7:0]        next_upper;
  logic signed [7:0] next_lower;
  logic [4:0]        next_top;
  logic [4:0]        next_low;
  logic [1:0]        next_class;

  always_comb begin
    bound_low_time = $signed({3'b000, ctx_time[walk_ctx]}) - $signed({2'b00, round_g});
    bound_high_time = 7'(ctx_time[walk_ctx]) + 7'(round_g);
    bound_first = bound_low_time < 0 ? 5'd0 : bound_low_time[4:0];
    bound_dt = ctx_time[walk_ctx] - bound_first;
  end

  always_comb begin
    line_height = round_g - 6'(walk_dt);
    line_top = (8'(ctx_row[walk_ctx]) + 8'(line_height) > 8'(distance))
               ? distance : 5'(ctx_row[walk_ctx] + 5'(line_height));
    line_lower = $signed({3'b000, ctx_row[walk_ctx]}) - $signed({2'b00, line_height});
  end

  // The next line is prepared while the current one is walked, so a line change costs
  // no cycle unless the line has a single row.
  assign walk_line_end = walk_y == walk_y_low;
  assign walk_done = walk_line_end && (walk_time == walk_last_time);
  assign walk_emit = (walk_state == WALK_ROWS) && !rowq_full[walk_class]
                  && (!walk_line_end || walk_done || next_valid);

  assign step_upper = toward ? walk_upper + 8'd1 : walk_upper - 8'd1;
  assign step_lower = toward ? walk_lower - 8'sd1 : walk_lower + 8'sd1;
  assign step_y_top = (step_upper > 8'(distance)) ? distance : step_upper[4:0];
  assign step_class = (step_upper > 8'(distance)) ? 2'(walk_round + 5'd1 + distance)
                                                  : 2'(walk_round + 5'd1 + step_upper[4:0]);

  always_ff @(posedge clk) begin
    if ((walk_state == WALK_ROWS) && !next_valid) begin
      next_upper <= step_upper;
      next_lower <= step_lower;
      next_top <= step_y_top;
      next_low <= (step_lower < 0) ? 5'd0 : step_lower[4:0];
      next_class <= step_class;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_state <= WALK_IDLE;
      walk_ctx <= 1'b0;
      walk_time <= '0;
      walk_round <= '0;
      walk_last_time <= '0;
      walk_dt <= '0;
      walk_upper <= '0;
      walk_lower <= '0;
      walk_y <= '0;
      walk_y_low <= '0;
      walk_class <= '0;
      toward <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      case (walk_state)
        WALK_IDLE: begin
          if (disp_take) begin
            walk_state <= WALK_BOUNDS;
            walk_ctx <= disp_slot;
          end
        end
        WALK_BOUNDS: begin
          walk_time <= bound_first;
          walk_round <= first_round + bound_first;
          walk_dt <= bound_dt;
          toward <= bound_dt != 5'd0;
          walk_last_time <= (bound_high_time > 7'(rounds - 6'd1)) ? 5'(rounds - 6'd1) : bound_high_time[4:0];
          walk_state <= WALK_LINE;
        end
        WALK_LINE: begin
          walk_upper <= 8'(ctx_row[walk_ctx]) + 8'(line_height);
          walk_lower <= line_lower;
          walk_y_low <= (line_lower < 0) ? 5'd0 : line_lower[4:0];
          walk_y <= line_top;
          next_valid <= 1'b0;
          walk_state <= WALK_CLASS;
        end
        WALK_CLASS: begin
          walk_class <= 2'(walk_round + walk_y);
          walk_state <= WALK_ROWS;
        end
        WALK_ROWS: begin
          if (!next_valid) begin
            next_valid <= 1'b1;
          end
          if (walk_emit) begin
            if (walk_done) begin
              walk_state <= WALK_IDLE;
            end else if (walk_line_end) begin
              walk_time <= walk_time + 5'd1;
              walk_round <= walk_round + 5'd1;
              walk_dt <= toward ? walk_dt - 5'd1 : walk_dt + 5'd1;
              toward <= toward && (walk_dt != 5'd1);
              walk_upper <= next_upper;
              walk_lower <= next_lower;
              walk_y_low <= next_low;
              walk_y <= next_top;
              walk_class <= next_class;
              next_valid <= 1'b0;
            end else begin
              walk_y <= walk_y - 5'd1;
              walk_class <= walk_class - 2'd1;
            end
          end
        end
        default: walk_state <= WALK_IDLE;
      endcase
    end
  end

  // ROW QUEUES
  logic [3:0] rowq_write;
  logic [3:0] rowq_read;
  logic [3:0] rowq_head_valid;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rowq_full[k] = rowq_valid[k] == 2'b11;
      rowq_push[k] = walk_emit && (walk_class == 2'(k));
      rowq_head_valid[k] = rowq_valid[k][rowq_read[k]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rowq_valid <= '0;
      rowq_write <= '0;
      rowq_read <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (rowq_push[k]) begin
          rowq_valid[k][rowq_write[k]] <= 1'b1;
          rowq_write[k] <= !rowq_write[k];
        end
        if (rowq_pop[k]) begin
          rowq_valid[k][rowq_read[k]] <= 1'b0;
          rowq_read[k] <= !rowq_read[k];
        end
      end
    end
  end

  logic rowq_clk;

  clock_gate u_rowq_gate (
    .clk         (clk),
    .enable      (walk_emit),
    .test_enable (scan_en),
    .gclk        (rowq_clk)
  );

  always_ff @(posedge rowq_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rowq_push[k]) begin
        rowq_data[k][rowq_write[k]] <= {walk_ctx, walk_round, walk_y, walk_dt};
      end
    end
  end

  // ISSUE
  // A row is issued only when every row in the directory pipe and this one can still
  // place two candidates, so a home row's first query is never held back.
  logic [1:0]  own_class;
  logic [2:0]  pipe_rows;
  logic        query_take;
  logic        stage_valid;
  logic signed [5:0] room;
  logic        issue;
  row_t        issue_row;

  assign own_class = own_dir[1:0];

  // rows in the directory pipe, kept as a counter
  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_rows <= '0;
    end else begin
      pipe_rows <= pipe_rows + 3'(issue) - 3'(pipe3_valid);
    end
  end

  assign issue_row = rowq_data[own_class][rowq_read[own_class]];

  assign issue = own_dir_valid
              && rowq_head_valid[own_class]
              && !job_has_class[own_class]
              && (4'(job_count) + 4'(stage_valid) + 4'(pipe_rows) < 4'(JOB_DEPTH))
              && (room >= 6'sd2);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rowq_pop[k] = issue && (own_class == 2'(k));
    end
  end

  assign dir_req = issue;
  assign dir_class = own_class;
  assign dir_addr = {issue_row.round, issue_row.row[4:2]};

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe1_valid <= 1'b0;
      pipe2_valid <= 1'b0;
      pipe3_valid <= 1'b0;
    end else begin
      pipe1_valid <= issue;
      pipe2_valid <= pipe1_valid;
      pipe3_valid <= pipe2_valid;
    end
  end

  always_ff @(posedge clk) begin
    pipe1.ctx <= issue_row.ctx;
    pipe1.class_id <= own_class;
    pipe1.row <= issue_row.row;
    pipe1.dt <= issue_row.dt;
    pipe2 <= pipe1;
    pipe3 <= pipe2;
  end

  // DIRECTORY RETURN REGISTER
  // The decisions of the next stage are taken from flags worked out as the entry is captured.
  logic [16:0] dir_entry;
  logic [31:0] dir_word;
  logic        dir_two;        // count > 1
  logic        dir_last;       // count <= 2
  logic        home_query;     // the row's first two entries take the index slot of stage 5
  logic        row_empty;      // the row has no entry
  logic        row_staged;     // the row, or its rest, becomes a job
  logic        word_home;
  logic        word_filled;

  assign dir_word = dir_rdata[pipe2.class_id];
  assign word_home = dir_word[16:15] == pipe2.class_id;
  assign word_filled = dir_word[14:9] != 6'd0;

  always_ff @(posedge clk) begin
    if (pipe2_valid) begin
      dir_entry <= dir_word[16:0];
      dir_two <= dir_word[14:9] > 6'd1;
      dir_last <= dir_word[14:9] <= 6'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      home_query <= 1'b0;
      row_empty <= 1'b0;
      row_staged <= 1'b0;
    end else begin
      home_query <= pipe2_valid && word_filled && word_home;
      row_empty <= pipe2_valid && !word_filled;
      row_staged <= pipe2_valid && word_filled && (!word_home || (dir_word[14:9] > 6'd2));
    end
  end

  // INDEX ADDRESS
  logic [8:0]        entry_start;
  logic [5:0]        entry_count;
  logic [1:0]        entry_class;
  logic [4:0]        entry_dy;
  logic signed [6:0] entry_bias_x;
  logic signed [6:0] entry_bias_y;

  assign entry_start = dir_entry[8:0];
  assign entry_count = dir_entry[14:9];
  assign entry_class = dir_entry[16:15];
  assign entry_dy = (pipe3.row > ctx_row[pipe3.ctx]) ? pipe3.row - ctx_row[pipe3.ctx]
                                                     : ctx_row[pipe3.ctx] - pipe3.row;
  assign entry_bias_x = $signed(7'({pipe3.dt, 1'b0})) - $signed({1'b0, round_g});
  assign entry_bias_y = $signed(7'({6'(pipe3.dt) + 6'(entry_dy), 1'b0})) - $signed({1'b0, round_g});

  // JOB STAGING
  // The rest of a long home row, or a whole row stored away from home, waits one cycle here
  // before it joins the job queue; its first index slot is at least five cycles away.
  logic              stage_ctx;
  logic [1:0]        stage_class;
  logic [8:0]        stage_start;
  logic [5:0]        stage_count;
  logic              stage_home;
  logic signed [6:0] stage_bias_x;
  logic signed [6:0] stage_bias_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= row_staged;
    end
  end

  always_ff @(posedge clk) begin
    if (pipe3_valid) begin
      stage_ctx <= pipe3.ctx;
      stage_class <= entry_class;
      stage_start <= entry_start;
      stage_count <= entry_count;
      stage_home <= home_query;
      stage_bias_x <= entry_bias_x;
      stage_bias_y <= entry_bias_y;
    end
  end

  always_comb begin
    job_push = stage_valid;
    job_new.ctx = stage_ctx;
    job_new.class_id = stage_class;
    job_new.bias_x = stage_bias_x;
    job_new.bias_y = stage_bias_y;
    if (stage_home) begin
      job_new.slot_id = slot_step(stage_start, 9'd2);
      job_new.slot_next = slot_step(stage_start, 9'd3);
      job_new.count = stage_count - 6'd2;
    end else begin
      job_new.slot_id = stage_start;
      job_new.slot_next = slot_step(stage_start, 9'd1);
      job_new.count = stage_count;
    end
    job_new.two = job_new.count > 6'd1;
    job_new.last = job_new.count <= 6'd2;
  end

  // JOB SERVICE
  // The job at the head is held in its own register, which steps on by two slots as it is served.
  // The room register counts the candidate places left after every entry in the index pipe and
  // two for every row in the directory pipe; the home rows in that pipe therefore never wait.
  job_t        serve;
  logic        serve_valid;
  logic        serve_pop;
  logic        serve_take;
  logic        serve_bypass;
  logic [5:0]  serve_count_next;
  logic [2:0]  queue_count;
  logic [1:0]  job_read;
  logic [1:0]  job_write;
  logic        queue_push;
  logic        queue_pop;
  logic [3:0]  queue_valid;
  logic [8:0]  home_slot_next;
  logic [8:0]  query_slot;
  logic [8:0]  query_slot_next;
  logic        query_two;
  logic        query_last;
  logic [2:0]  room_back;
  logic [2:0]  room_taken;

  assign home_slot_next = slot_step(entry_start, 9'd1);
  assign job_serve = !home_query
                  && serve_valid
                  && own_idx_next_valid
                  && (serve.class_id == own_idx_next[1:0])
                  && (pipe3_valid || (room >= (serve.two ? 6'sd2 : 6'sd1) + (issue ? 6'sd2 : 6'sd0)));

  assign query_take = home_query || job_serve;
  assign query_slot = home_query ? entry_start : serve.slot_id;
  assign query_slot_next = home_query ? home_slot_next : serve.slot_next;
  assign query_two = home_query ? dir_two : serve.two;
  assign query_last = home_query ? dir_last : serve.last;

  always_comb begin
    room_back = 3'(cand_pop) + (tested_valid ? (3'(tested_present[0] && !tested_hit[0]) + 3'(tested_present[1] && !tested_hit[1])) : 3'd0)
              + (pipe3_valid ? 3'd2 : 3'd0);
    room_taken = (query_take ? (query_two ? 3'd2 : 3'd1) : 3'd0) + (issue ? 3'd2 : 3'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      room <= 6'(CAND_DEPTH);
    end else begin
      room <= room + $signed({3'b000, room_back}) - $signed({3'b000, room_taken});
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      job_has_class[k] = (stage_valid && (stage_class == 2'(k))) || (serve_valid && (serve.class_id == 2'(k)));
      for (int j = 0; j < 4; j++) begin
        if (queue_valid[j] && (job_data[j].class_id == 2'(k))) begin
          job_has_class[k] = 1'b1;
        end
      end
    end
  end

  assign serve_pop = job_serve && serve.last;
  assign serve_take = !serve_valid || serve_pop;
  assign serve_bypass = serve_take && (queue_count == 3'd0) && job_push;
  assign queue_pop = serve_take && (queue_count != 3'd0);
  assign queue_push = job_push && !serve_bypass;
  assign job_count = queue_count + 3'(serve_valid);
  assign serve_count_next = serve.count - 6'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_valid <= '0;
      job_read <= '0;
      job_write <= '0;
      serve_valid <= 1'b0;
    end else begin
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      if (queue_push) begin
        queue_valid[job_write] <= 1'b1;
        job_write <= job_write + 2'd1;
      end
      if (queue_pop) begin
        queue_valid[job_read] <= 1'b0;
        job_read <= job_read + 2'd1;
      end
      if (queue_pop || serve_bypass) begin
        serve_valid <= 1'b1;
      end else if (serve_pop) begin
        serve_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      serve <= job_data[job_read];
    end else if (serve_bypass) begin
      serve <= job_new;
    end else if (job_serve) begin
      serve.slot_id <= slot_step(serve.slot_id, 9'd2);
      serve.slot_next <= slot_step(serve.slot_next, 9'd2);
      serve.count <= serve_count_next;
      serve.two <= serve_count_next > 6'd1;
      serve.last <= serve_count_next <= 6'd2;
    end
  end

  logic queue_clk;

  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (queue_push),
    .test_enable (scan_en),
    .gclk        (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    job_data[job_write] <= job_new;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      query4_valid <= 1'b0;
      query4_req <= '0;
    end else begin
      query4_valid <= query_take;
      query4_req <= '0;
      if (query_take) begin
        query4_req[query_slot[0]] <= 1'b1;
        query4_req[!query_slot[0]] <= query_two;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (query_take) begin
      query4.ctx <= home_query ? pipe3.ctx : serve.ctx;
      query4.class_id <= home_query ? pipe3.class_id : serve.class_id;
      query4.slot_id <= query_slot;
      query4.two <= query_two;
      query4.last <= query_last;
      query4.bias_x <= home_query ? entry_bias_x : serve.bias_x;
      query4.bias_y <= home_query ? entry_bias_y : serve.bias_y;
      query4_addr[query_slot[0]] <= query_slot[8:1];
      query4_addr[!query_slot[0]] <= query_slot_next[8:1];
    end
  end

  assign idx_req = query4_req;
  assign idx_class = query4.class_id;
  assign idx_addr = query4_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      query5_valid <= 1'b0;
      query6_valid <= 1'b0;
      query7_valid <= 1'b0;
    end else begin
      query5_valid <= query4_valid;
      query6_valid <= query5_valid;
      query7_valid <= query6_valid;
    end
  end

  logic signed [7:0] column_twice;
  logic [10:0]       query4_id;
  logic [10:0]       query4_id_next;

  assign column_twice = $signed({2'b00, ctx_column[query4.ctx], 1'b0});
  assign query4_id = {query4.class_id, query4.slot_id};
  assign query4_id_next = {query4.class_id, slot_step(query4.slot_id, 9'd1)};

  always_ff @(posedge clk) begin
    query5.ctx <= query4.ctx;
    query5.class_id <= query4.class_id;
    query5.slot_id <= query4.slot_id;
    query5.two <= query4.two;
    query5.last <= query4.last;
    query5.x_high <= column_twice - 8'(query4.bias_x);
    query5.x_low <= column_twice + 8'(query4.bias_x);
    query5.bias_y <= query4.bias_y;
    query5.below[0] <= query4_id < ctx_id[query4.ctx];
    query5.below[1] <= query4_id_next < ctx_id[query4.ctx];
    query6 <= query5;
    query7 <= query6;
  end

  // DISTANCE TEST
  // 2D <= g + r(b) is tested as two bounds, one for |dy| and one for |dx|, since D uses their maximum.
  // A pair of two active defects is sent by the lane of the lower id only.
  logic [1:0][31:0] test_entry;
  logic [1:0][8:0]  test_slot;
  logic [8:0]       test_slot_next;

  assign test_slot_next = (query7.slot_id == 9'(SLOTS_PER_CLASS - 1)) ? 9'd0 : query7.slot_id + 9'd1;
  assign test_slot[0] = query7.slot_id;
  assign test_slot[1] = test_slot_next;
  assign test_entry[0] = idx_rdata[{query7.class_id, query7.slot_id[0]}];
  assign test_entry[1] = idx_rdata[{query7.class_id, !query7.slot_id[0]}];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      logic [4:0]        column_b;
      logic [4:0]        row_b;
      logic [10:0]       root_b;
      logic [5:0]        radius_b;
      logic [10:0]       id_b;
      logic signed [7:0] right_x;
      logic signed [7:0] left_x;
      logic              present;
      column_b = test_entry[e][31:27];
      row_b = test_entry[e][26:22];
      root_b = test_entry[e][16:6];
      radius_b = test_entry[e][5:0];
      id_b = {query7.class_id, test_slot[e]};
      right_x = $signed({2'b00, column_b, 1'b0}) - $signed({2'b00, radius_b});
      left_x = $signed({2'b00, column_b, 1'b0}) + $signed({2'b00, radius_b});
      present = query7_valid && ((e == 0) || query7.two);
      cand_hit[e] = present
                 && (root_b != CONSUMED)
                 && ((column_b[0] ^ row_b[0]) == (ctx_column[query7.ctx][0] ^ ctx_row[query7.ctx][0]))
                 && (root_b != ctx_root[query7.ctx])
                 && ($signed({2'b00, radius_b}) >= 8'(query7.bias_y))
                 && (right_x <= query7.x_high)
                 && (left_x >= query7.x_low)
                 && !((radius_b == round_g) && query7.below[e]);
      cand_entry[e] = {ctx_id[query7.ctx], id_b};
    end
  end

  // TEST REGISTER
  // The outcome of the test is registered before the queue takes it: a candidate reaches the
  // queue nine cycles after its query was issued.
  always_ff @(posedge clk) begin
    if (rst) begin
      tested_valid <= 1'b0;
    end else begin
      tested_valid <= query7_valid;
    end
  end

  always_ff @(posedge clk) begin
    tested_hit <= cand_hit;
    tested_present <= {query7_valid && query7.two, query7_valid};
    tested_entry <= cand_entry;
  end

  // CANDIDATE QUEUE
  assign cand_pop = cand_valid && cand_ready;
  assign cand_valid = cand_count != 4'd0;
  assign cand_a = cand_data[cand_head][21:11];
  assign cand_b = cand_data[cand_head][10:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_head <= '0;
      cand_tail <= '0;
      cand_count <= '0;
    end else begin
      cand_head <= cand_head + 3'(cand_pop);
      cand_tail <= cand_tail + 3'(tested_hit[0]) + 3'(tested_hit[1]);
      cand_count <= cand_count + 4'(tested_hit[0]) + 4'(tested_hit[1]) - 4'(cand_pop);
    end
  end

  logic cand_clk;

  clock_gate u_cand_gate (
    .clk         (clk),
    .enable      (|tested_hit),
    .test_enable (scan_en),
    .gclk        (cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    if (tested_hit[0]) begin
      cand_data[cand_tail] <= tested_entry[0];
    end
    if (tested_hit[1]) begin
      cand_data[tested_hit[0] ? cand_tail + 3'd1 : cand_tail] <= tested_entry[1];
    end
  end

  // CONTEXT BOOKKEEPING
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      ctx_walking[c] = (walk_state != WALK_IDLE) && (walk_ctx == 1'(c));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_busy <= '0;
      ctx_rows <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        ctx_rows[c] <= ctx_rows[c]
                     + 6'(walk_emit && (walk_ctx == 1'(c)))
                     - 6'(row_empty && (pipe3.ctx == 1'(c)))
                     - 6'(query7_valid && query7.last && (query7.ctx == 1'(c)));
        if (disp_take && (disp_slot == 1'(c))) begin
          ctx_busy[c] <= 1'b1;
        end else if (!ctx_walking[c] && (ctx_rows[c] == 6'd0)) begin
          ctx_busy[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (disp_take && (disp_slot == 1'(c))) begin
        ctx_id[c] <= disp_id;
        ctx_root[c] <= disp_root;
        ctx_column[c] <= disp_column;
        ctx_row[c] <= disp_row;
        ctx_time[c] <= disp_time;
      end
    end
  end

  assign idle = (ctx_busy == 2'b00) && !tested_valid && (cand_count == 4'd0);

  // ASSERTIONS
  // The checks start with the first reset: before it, at power-up, the state is arbitrary. The
  // flag drives nothing but the checks, so synthesis removes it together with its start value.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // A row issued at cycle c is back from the directory at c + 3, and a row stored at home
  // has its first two entries at the distance test at c + 7: eight stages from issue to candidate.
  logic home_first;
  assign home_first = pipe3_valid && (entry_class == pipe3.class_id) && (entry_count != 6'd0);

  property dir_return_p;
    @(posedge clk) disable iff (rst || !reset_seen) $past(dir_req, 3) |-> pipe3_valid;
  endproperty

  property home_query_p;
    @(posedge clk) disable iff (rst || !reset_seen) $past(home_first, 4) |-> (query7_valid && (query7.slot_id == $past(entry_start, 4)));
  endproperty

  property pipe_count_p;
    @(posedge clk) disable iff (rst || !reset_seen) (pipe_rows == 3'(pipe1_valid) + 3'(pipe2_valid) + 3'(pipe3_valid))
      && (32'(room) == CAND_DEPTH - 32'(cand_count) - 2 * 32'(pipe_rows)
                       - 32'(query4_valid) - 32'(query4_valid && query4.two) - 32'(query5_valid) - 32'(query5_valid && query5.two)
                       - 32'(query6_valid) - 32'(query6_valid && query6.two) - 32'(query7_valid) - 32'(query7_valid && query7.two)
                       - (tested_valid ? 32'(tested_present[0]) + 32'(tested_present[1]) : 0));
  endproperty

  property candidate_room_p;
    @(posedge clk) disable iff (rst || !reset_seen) (cand_count + 4'(tested_hit[0]) + 4'(tested_hit[1])) <= 4'(CAND_DEPTH) + 4'(cand_pop);
  endproperty

  property job_room_p;
    @(posedge clk) disable iff (rst || !reset_seen) queue_push |-> !queue_valid[job_write];
  endproperty

  property slot_owner_p;
    @(posedge clk) disable iff (rst || !reset_seen) (32'(own_dir) == (LANE + PERIOD - 32'(slot)) % PERIOD)
                                  && (32'(own_idx_next) == (LANE + 2 * PERIOD - 2 - 32'(slot)) % PERIOD);
  endproperty

  slot_owner_a: assert property (slot_owner_p);
  dir_return_a: assert property (dir_return_p);
  home_query_a: assert property (home_query_p);
  pipe_count_a: assert property (pipe_count_p);
  candidate_room_a: assert property (candidate_room_p);
  job_room_a: assert property (job_room_p);

endmodule

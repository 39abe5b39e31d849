// Room checks of one growth lane, bound into every lane.
`ifndef RESET_CYCLES
`define RESET_CYCLES 2
`endif

module growth_lane_room_check #(
  parameter int CAND_DEPTH = 8,
  parameter int RESET_CYCLES = `RESET_CYCLES  // core edges that every reset is held for
) (
  input logic              clk,
  input logic              rst,
  input logic              reset_seen,
  input logic [2:0]        pipe_rows,
  input logic              pipe1_valid,
  input logic              pipe2_valid,
  input logic              pipe3_valid,
  input logic signed [5:0] room,
  input logic [3:0]        cand_count,
  input logic              query4_valid,
  input logic              query4_two,
  input logic              query5_valid,
  input logic              query5_two,
  input logic              query6_valid,
  input logic              query6_two,
  input logic              query7_valid,
  input logic              query7_two,
  input logic              tested_valid,
  input logic [1:0]        tested_present,
  input logic [1:0]        tested_hit,
  input logic              cand_pop,
  input logic              queue_push,
  input logic [3:0]        queue_valid,
  input logic [1:0]        job_write,
  input logic [1:0]        job_read,
  input logic [2:0]        queue_count,
  input logic              serve_valid,
  input logic [2:0]        job_count,
  input logic              stage_valid,
  input logic              home_query,
  input logic              row_empty,
  input logic              row_staged
);

  // RESET LENGTH
  // Every reset is held for RESET_CYCLES edges or more. The count is kept on the lane's own clock,
  // so it agrees with the lane's registers in every state that the induction starts from.
  logic [1:0] reset_run = 2'd0;  // edges of the present reset, saturating at 2

  always_ff @(posedge clk) begin
    if (!rst) reset_run <= 2'd0;
    else if (reset_run != 2'd2) reset_run <= reset_run + 2'd1;
  end

  always @* begin
    if ((reset_run != 2'd0) && (32'(reset_run) < RESET_CYCLES)) reset_hold_m: assume (rst);
  end

  logic active;
  assign active = reset_seen && !rst;

  // ASSERTIONS OF THE LANE, RESTATED
  always @* begin
    if (active) begin
      pipe_count_a: assert ((pipe_rows == 3'(pipe1_valid) + 3'(pipe2_valid) + 3'(pipe3_valid))
        && (32'(room) == CAND_DEPTH - 32'(cand_count) - 2 * 32'(pipe_rows)
                         - 32'(query4_valid) - 32'(query4_valid && query4_two) - 32'(query5_valid) - 32'(query5_valid && query5_two)
                         - 32'(query6_valid) - 32'(query6_valid && query6_two) - 32'(query7_valid) - 32'(query7_valid && query7_two)
                         - (tested_valid ? 32'(tested_present[0]) + 32'(tested_present[1]) : 0)));
      candidate_room_a: assert ((cand_count + 4'(tested_hit[0]) + 4'(tested_hit[1])) <= 4'(CAND_DEPTH) + 4'(cand_pop));
      job_room_a: assert (!queue_push || !queue_valid[job_write]);
    end
  end

  // LEMMAS
  // Proved with the assertions above, so that the three are inductive. A run that looks for a
  // trace of the lane's own assertions leaves them out.
`ifndef ASSERTIONS_ONLY
  logic [3:0] queue_mask;
  logic [3:0] queue_expect;

  always @* begin
    queue_mask = (queue_count >= 3'd4) ? 4'b1111 : ((4'b0001 << queue_count) - 4'b0001);
    queue_expect = 4'((8'(queue_mask) << job_read) | (8'(queue_mask) << job_read) >> 4);
  end

  always @* begin
    if (reset_run != 2'd0) reset_first_l: assert (!query7_valid && !tested_valid);
    if (reset_run == 2'd2) reset_second_l: assert (tested_hit == 2'b00);
  end

  always @* begin
    if (active) begin
      room_sign_l: assert (room >= 6'sd0);
      room_top_l: assert (room <= 6'sd8);
      return_pipe_l: assert (!(home_query || row_empty || row_staged) || pipe3_valid);
      tested_l: assert (!tested_valid || tested_present[0]);
      tested_hit_l: assert ((tested_hit & ~(tested_present & {2{tested_valid}})) == 2'b00);
      queue_size_l: assert (queue_count <= 3'd4);
      queue_pointer_l: assert (job_write == job_read + 2'(queue_count));
      queue_valid_l: assert (queue_valid == queue_expect);
      serve_l: assert (serve_valid || (queue_count == 3'd0));
      job_sum_l: assert (32'(job_count) + 32'(stage_valid) + 32'(pipe_rows) <= 5);
    end
  end

`endif

  // REACH
  // The queues fill, so the checks are not vacuous.
  always @* begin
    if (active) begin
      candidates_full_c: cover (cand_count == 4'(CAND_DEPTH));
      room_empty_c: cover (room == 6'sd0);
      jobs_full_c: cover (job_count == 3'd5);
    end
  end

endmodule

bind growth_lane growth_lane_room_check u_room_check (
  .clk            (clk),
  .rst            (rst),
  .reset_seen     (reset_seen),
  .pipe_rows      (pipe_rows),
  .pipe1_valid    (pipe1_valid),
  .pipe2_valid    (pipe2_valid),
  .pipe3_valid    (pipe3_valid),
  .room           (room),
  .cand_count     (cand_count),
  .query4_valid   (query4_valid),
  .query4_two     (query4.two),
  .query5_valid   (query5_valid),
  .query5_two     (query5.two),
  .query6_valid   (query6_valid),
  .query6_two     (query6.two),
  .query7_valid   (query7_valid),
  .query7_two     (query7.two),
  .tested_valid   (tested_valid),
  .tested_present (tested_present),
  .tested_hit     (tested_hit),
  .cand_pop       (cand_pop),
  .queue_push     (queue_push),
  .queue_valid    (queue_valid),
  .job_write      (job_write),
  .job_read       (job_read),
  .queue_count    (queue_count),
  .serve_valid    (serve_valid),
  .job_count      (job_count),
  .stage_valid    (stage_valid),
  .home_query     (home_query),
  .row_empty      (row_empty),
  .row_staged     (row_staged)
);

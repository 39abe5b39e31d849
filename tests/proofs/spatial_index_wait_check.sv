// Placement checks of the index appender, bound into the unit.
module spatial_index_wait_check (
  input logic       clk,
  input logic       rst,
  input logic       reset_seen,
  input logic       room_coming,
  input logic       placed,
  input logic [1:0] placed_class,
  input logic [1:0] home_class,
  input logic       overflow,
  input logic       tail_save,
  input logic       tail_restore,
  input logic       append_idle,
  input logic       head_load,
  input logic [3:0][9:0] head_value,
  input logic [3:0][9:0] tail
);

  // a head at or behind the tail of its class, at most one lap
  function automatic logic head_legal(input logic [9:0] head, input logic [9:0] tail);
    head_legal = (head[8:0] < 9'd510) && ((head[9] == tail[9]) ? (head[8:0] <= tail[8:0]) : (head[8:0] >= tail[8:0]));
  endfunction

  // CALLER RULES
  // The window controller moves the tails only with the appender idle, and a loaded head is
  // at or behind its tail.
  always @* begin
    if (reset_seen && !rst) begin
      pointer_control_m: assume (!(tail_save || tail_restore) || append_idle);
      if (head_load) head_slot_m: assume (head_legal(head_value[0], tail[0]) && head_legal(head_value[1], tail[1])
                                          && head_legal(head_value[2], tail[2]) && head_legal(head_value[3], tail[3]));
    end
  end

  // DECISION OF THE LAST CYCLE
  logic placed_past = 1'b0;
  logic room_coming_past = 1'b0;
  logic checked = 1'b0;            // the last edge came after the first reset, outside a reset

  always_ff @(posedge clk) begin
    placed_past <= placed;
    room_coming_past <= room_coming;
    checked <= reset_seen && !rst;
  end

  // A row is placed away from its home class, or dropped, only in a cycle with no room coming.
  always @* begin
    if (checked && !rst) begin
      away_after_wait_a: assert (!(placed && !placed_past && (placed_class != home_class)) || !room_coming_past);
      drop_after_wait_a: assert (!overflow || !room_coming_past);
    end
  end

  // REACH
  always @* begin
    if (checked && !rst) begin
      away_c: cover (placed && !placed_past && (placed_class != home_class));
      drop_c: cover (overflow);
      home_waited_c: cover (placed && !placed_past && (placed_class == home_class) && room_coming_past);
    end
  end

endmodule

bind spatial_index spatial_index_wait_check u_wait_check (
  .clk          (clk),
  .rst          (rst),
  .reset_seen   (reset_seen),
  .room_coming  (room_coming),
  .placed       (placed),
  .placed_class (placed_class),
  .home_class   (home_class),
  .overflow     (overflow),
  .tail_save    (tail_save),
  .tail_restore (tail_restore),
  .append_idle  (append_idle),
  .head_load    (head_load),
  .head_value   (head_value),
  .tail         (tail)
);

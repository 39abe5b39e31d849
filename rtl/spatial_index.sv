// Eight index banks with their request and return registers, the class pointers and the row appender.
module spatial_index
  import ufd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // BANK BUSES
  input  logic [7:0]            idx_ce,
  input  logic [7:0]            idx_we,
  input  logic [7:0][7:0]       idx_addr,
  input  logic [7:0][31:0]      idx_wdata,
  output logic [7:0][31:0]      idx_rdata,

  // ROWS
  input  logic                  row_valid,
  output logic                  row_ready,
  input  logic [4:0]            row_round,     // round mod 32
  input  logic [4:0]            row_index,
  input  logic [31:0]           row_mask,
  output logic                  append_idle,
  output logic                  overflow,      // a row was dropped
  input  logic                  window_pending, // a sealed window still holds slots: wait for room

  // POINTERS
  input  logic                  tail_save,
  input  logic                  tail_restore,
  input  logic                  head_load,
  input  logic [3:0][9:0]       head_value,
  output logic [3:0][9:0]       tails,
  output logic [3:0][9:0]       heads,

  // APPEND WRITES
  output logic [7:0]            app_req,
  output logic [7:0][7:0]       app_addr,
  output logic [7:0][31:0]      app_wdata,
  input  logic [7:0]            app_gnt
);

  localparam int SLOTS = SLOTS_PER_CLASS;

  // BANKS
  logic [7:0]       bank_ce;
  logic [7:0]       bank_we;
  logic [7:0][7:0]  bank_addr;
  logic [7:0][31:0] bank_wdata;
  logic [7:0]       bank_read;
  logic [7:0][31:0] bank_rdata;
  logic [7:0]       return_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_read <= '0;
    end else begin
      bank_ce <= idx_ce;
      bank_read <= bank_ce & ~bank_we;
    end
  end

  // the request registers of a bank only take a new value with a request
  generate
    for (genvar b = 0; b < 8; b++) begin : g_request
      logic request_clk;

      clock_gate u_request_gate (
        .clk         (clk),
        .enable      (idx_ce[b]),
        .test_enable (scan_en),
        .gclk        (request_clk)
      );

      logic        held_we;
      logic [7:0]  held_addr;
      logic [31:0] held_wdata;

      always_ff @(posedge request_clk) begin
        held_we <= idx_we[b];
        held_addr <= idx_addr[b];
        held_wdata <= idx_wdata[b];
      end

      assign bank_we[b] = held_we;
      assign bank_addr[b] = held_addr;
      assign bank_wdata[b] = held_wdata;
    end
  endgenerate

  generate
    for (genvar b = 0; b < 8; b++) begin : g_bank
      sram_256x32 u_ram (
        .clk   (clk),
        .ce    (bank_ce[b]),
        .we    (bank_we[b]),
        .addr  (bank_addr[b]),
        .wdata (bank_wdata[b]),
        .rdata (bank_rdata[b])
      );

      clock_gate u_return_gate (
        .clk         (clk),
        .enable      (bank_read[b]),
        .test_enable (scan_en),
        .gclk        (return_clk[b])
      );

      logic [31:0] held;

      always_ff @(posedge return_clk[b]) begin
        held <= bank_rdata[b];
      end

      assign idx_rdata[b] = held;
    end
  endgenerate

  // POINTERS
  // A pointer is {lap, slot}: the lap bit tells a full class from an empty one.
  logic [3:0][9:0] tail;
  logic [3:0][9:0] head;
  logic [3:0][9:0] saved_tail;
  logic [3:0][9:0] free_slots;

  function automatic logic [9:0] pointer_add(input logic [9:0] pointer, input logic [5:0] amount);
    logic [9:0] sum;
    sum = {1'b0, pointer[8:0]} + 10'(amount);
    if (sum >= 10'(SLOTS)) begin
      pointer_add = {!pointer[9], 9'(sum - 10'(SLOTS))};
    end else begin
      pointer_add = {pointer[9], sum[8:0]};
    end
  endfunction

  // An allocation takes its slots off the count at once; otherwise the count follows the pointers
  // one cycle late, which only understates the room after a head load.
  logic       alloc;
  logic [1:0] alloc_class;
  logic [5:0] alloc_count;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst) begin
        free_slots[k] <= 10'(SLOTS);
      end else if (alloc && (alloc_class == 2'(k))) begin
        free_slots[k] <= free_slots[k] - 10'(alloc_count);
      end else if (tail[k][9] == head[k][9]) begin
        free_slots[k] <= 10'(SLOTS) - 10'(tail[k][8:0] - head[k][8:0]);
      end else begin
        free_slots[k] <= 10'(head[k][8:0] - tail[k][8:0]);
      end
    end
  end

  assign tails = tail;
  assign heads = head;

  // The free counts lag the heads by one cycle and the roomiest class lags the counts by one more,
  // so a head load counts as a pending window for three cycles and no row is dropped on stale counts.
  logic [2:0] head_loaded;
  logic       room_coming;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_loaded <= '0;
    end else begin
      head_loaded <= {head_loaded[1:0], head_load};
    end
  end

  assign room_coming = window_pending || (head_loaded != 3'b000);

  // APPENDER
  // A row is counted as it is taken, placed in a class the next cycle and allocated the cycle
  // after; its columns then go one a cycle into a small queue of entries waiting for their bank.
  logic        row_held;
  logic [4:0]  held_round;
  logic [4:0]  held_row;
  logic [31:0] held_mask;
  logic [5:0]  held_count;
  logic        placed;
  logic [1:0]  placed_class;
  logic [1:0]  home_class;
  logic [1:0]  roomy_class;       // class with the most free slots, one cycle late
  logic        roomy_fresh;       // no allocation in the last cycle, so roomy_class is current
  logic [5:0]  mask_count;
  logic        fits_home;
  logic        fits_roomy;
  logic        extract_free;

  assign row_ready = !row_held || alloc;
  assign home_class = 2'(held_round + held_row);

  always_comb begin
    mask_count = '0;
    for (int i = 0; i < 32; i++) begin
      mask_count = mask_count + 6'(row_mask[i]);
    end
  end

  // lowest class on a tie
  logic [1:0] roomy_low;
  logic [1:0] roomy_high;
  logic [1:0] roomy_now;

  always_comb begin
    roomy_low = (free_slots[1] > free_slots[0]) ? 2'd1 : 2'd0;
    roomy_high = (free_slots[3] > free_slots[2]) ? 2'd3 : 2'd2;
    roomy_now = (free_slots[roomy_high] > free_slots[roomy_low]) ? roomy_high : roomy_low;
  end

  assign fits_home = free_slots[home_class] >= 10'(held_count);
  assign fits_roomy = free_slots[roomy_class] >= 10'(held_count);
  assign alloc = row_held && placed && extract_free;

  assign alloc_class = placed_class;
  assign alloc_count = held_count;

  always_ff @(posedge clk) begin
    overflow <= 1'b0;
    if (rst) begin
      row_held <= 1'b0;
      placed <= 1'b0;
      roomy_class <= '0;
      roomy_fresh <= 1'b0;
      tail <= '0;
      head <= '0;
      saved_tail <= '0;
    end else begin
      roomy_class <= roomy_now;
      roomy_fresh <= !alloc;
      if (alloc) begin
        placed <= 1'b0;
      end
      if (row_valid && row_ready) begin
        row_held <= 1'b1;
      end else if (alloc) begin
        row_held <= 1'b0;
      end else if (row_held && !placed) begin
        if (held_count == 6'd0) begin
          row_held <= 1'b0;
        end else if (fits_home) begin
          placed <= 1'b1;
          placed_class <= home_class;
        end else if (roomy_fresh && !room_coming && fits_roomy) begin
          placed <= 1'b1;
          placed_class <= roomy_class;
        end else if (roomy_fresh && !room_coming) begin
          overflow <= 1'b1;
          row_held <= 1'b0;
        end
      end
      if (alloc) begin
        tail[alloc_class] <= pointer_add(tail[alloc_class], alloc_count);
      end
      if (tail_save) begin
        saved_tail <= tail;
      end
      if (tail_restore) begin
        tail <= saved_tail;
      end
      if (head_load) begin
        head <= head_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid && row_ready) begin
      held_round <= row_round;
      held_row <= row_index;
      held_mask <= row_mask;
      held_count <= mask_count;
    end
  end

  // COLUMN EXTRACTION
  logic        extract_valid;
  logic [1:0]  extract_class;
  logic [9:0]  extract_pointer;
  logic [31:0] extract_mask;
  logic [5:0]  extract_left;
  logic [4:0]  extract_round;
  logic [4:0]  extract_row;
  logic [4:0]  extract_column;
  logic        extract_step;

  typedef struct packed {
    logic [1:0] class_id;
    logic [8:0] slot_id;
    logic [4:0] column;
    logic [4:0] row;
    logic [4:0] round;
  } entry_t;

  localparam int QUEUE_DEPTH = 4;

  entry_t [QUEUE_DEPTH-1:0] queue_data;
  logic [2:0]               queue_count;
  logic [1:0]               queue_read;
  logic [1:0]               queue_write;
  logic                     queue_pop;
  entry_t                   queue_head;

  always_comb begin
    extract_column = '0;
    for (int i = 31; i >= 0; i--) begin
      if (extract_mask[i]) begin
        extract_column = 5'(i);
      end
    end
  end

  logic extract_last;

  assign extract_last = extract_left == 6'd1;
  assign extract_free = !extract_valid || (extract_step && extract_last);
  assign extract_step = extract_valid && (queue_count != 3'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      extract_valid <= 1'b0;
    end else if (alloc) begin
      extract_valid <= 1'b1;
    end else if (extract_step && extract_last) begin
      extract_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      extract_class <= alloc_class;
      extract_pointer <= tail[alloc_class];
      extract_mask <= held_mask;
      extract_left <= held_count;
      extract_round <= held_round;
      extract_row <= held_row;
    end else if (extract_step) begin
      extract_pointer <= pointer_add(extract_pointer, 6'd1);
      extract_mask[extract_column] <= 1'b0;
      extract_left <= extract_left - 6'd1;
    end
  end

  // ENTRY QUEUE
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_read <= '0;
      queue_write <= '0;
    end else begin
      queue_count <= queue_count + 3'(extract_step) - 3'(queue_pop);
      queue_read <= queue_read + 2'(queue_pop);
      queue_write <= queue_write + 2'(extract_step);
    end
  end

  always_ff @(posedge clk) begin
    if (extract_step) begin
      queue_data[queue_write] <= {extract_class, extract_pointer[8:0], extract_column, extract_row, extract_round};
    end
  end

  assign queue_head = queue_data[queue_read];

  always_comb begin
    app_req = '0;
    app_addr = '0;
    app_wdata = '0;
    if (queue_count != 3'd0) begin
      app_req[{queue_head.class_id, queue_head.slot_id[0]}] = 1'b1;
      app_addr[{queue_head.class_id, queue_head.slot_id[0]}] = queue_head.slot_id[8:1];
      app_wdata[{queue_head.class_id, queue_head.slot_id[0]}] = {queue_head.column, queue_head.row, queue_head.round,
                                                                queue_head.class_id, queue_head.slot_id, 6'd0};
    end
  end

  assign queue_pop = |(app_req & app_gnt);
  assign append_idle = !row_held && !extract_valid && (queue_count == 3'd0);

  // ASSERTIONS
  // The checks start with the first reset: before it, at power-up, the state is arbitrary. The
  // flag drives nothing but the checks, so synthesis removes it together with its start value.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  property pointer_control_p;
    @(posedge clk) disable iff (rst || !reset_seen) (tail_save || tail_restore) |-> append_idle;
  endproperty

  pointer_control_a: assert property (pointer_control_p);

endmodule

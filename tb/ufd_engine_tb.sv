`timescale 1ns/1ps

module ufd_engine_tb;

  // RUN LIMITS
  localparam int STIM_DEPTH = 65536;
  localparam int EXPECT_DEPTH = 262144;
  localparam real LINK_HALF_NS = 1.6;
  localparam real RESET_NS = 64.0;                // minimum reset length
  localparam real FIRST_RESET_NS = 100.0;
  localparam real EDGE_GAP_NS = 0.03;             // keeps bench events off every clock edge
  localparam real LINK_DRIVE_NS = 0.4;
  localparam real CORE_DRIVE_NS = 0.1;
  localparam longint WATCHDOG_CYCLES = 300000;    // core cycles with no transfer in a wait
  localparam longint WINDOW_BUDGET = 12800;       // core cycles from seal to WINDOW_END at one round a microsecond
  localparam int TAIL_CYCLES = 4000;
  localparam int REPORT_LIMIT = 12;
  localparam int FAIL_STOP = 40;
  localparam logic [63:0] EXPECT_STOP = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [63:0] EXPECT_RESET = 64'hC000_0000_0000_0000;

  // STEP CODES
  localparam logic [3:0] OP_BEAT = 4'd0;
  localparam logic [3:0] OP_IDLE = 4'd1;
  localparam logic [3:0] OP_LINK_RESET = 4'd2;
  localparam logic [3:0] OP_CORE_RESET = 4'd3;
  localparam logic [3:0] OP_BOTH_RESET = 4'd4;
  localparam logic [3:0] OP_DRAIN = 4'd5;
  localparam logic [3:0] OP_READY = 4'd6;
  localparam logic [3:0] OP_BOUND = 4'd7;
  localparam logic [3:0] OP_SCAN_MODE = 4'd9;
  localparam logic [3:0] OP_END = 4'd15;

  // RECORD KINDS
  localparam logic [1:0] KIND_DEFECT = 2'd0;
  localparam logic [1:0] KIND_CLUSTER = 2'd1;
  localparam logic [1:0] KIND_WINDOW_END = 2'd2;

  // PORTS
  logic link_clk;
  logic link_rst_n;
  logic syn_valid;
  logic [127:0] syn_data;
  logic syn_ready;
  logic core_clk;
  logic core_rst_n;
  logic clu_valid;
  logic [63:0] clu_data;
  logic clu_ready;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  ufd_engine dut (
    .link_clk   (link_clk),
    .link_rst_n (link_rst_n),
    .syn_valid  (syn_valid),
    .syn_data   (syn_data),
    .syn_ready  (syn_ready),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .clu_valid  (clu_valid),
    .clu_data   (clu_data),
    .clu_ready  (clu_ready),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN SETTINGS
  string case_name;
  int seed;
  real core_period;
  real link_phase;
  real link_edge_time;
  bit workload;

  // CASE DATA
  logic [143:0] stim [STIM_DEPTH];
  logic [63:0] expect_mem [EXPECT_DEPTH];
  int stim_count;
  logic [63:0] expect_q [$];
  int expect_segment_windows [$];                 // complete windows in each segment

  // RECEIVED DATA
  logic [63:0] receive_q [$];                     // records, with EXPECT_RESET at each core reset
  int receive_segment;
  int receive_window_ends;                        // WINDOW_END records in the current segment
  bit segment_drained [$];                        // every expected window of the segment came before its reset

  // RUN STATE
  longint core_cycle;
  longint release_cycle;
  longint last_record_cycle;
  longint progress_cycle;
  bit timed_wait;
  int step;
  int fail_count;
  bit run_done;
  bit extra_reported;

  // CLU_READY CONTROL
  int ready_mode;                                 // pattern of the READY step
  longint ready_hold_until;
  int ready_force;                                // 1 holds clu_ready low, 2 holds it high
  bit ready_plan;
  logic [31:0] core_random;
  logic [31:0] link_random;

  // HANDSHAKE HISTORY
  bit clu_stalled;
  logic [63:0] clu_held;
  int core_reset_age;                             // core edges since core_rst_n was last seen low

  // STREAM TRACKER
  // Follows packets, rounds and streams at the link port to know which windows are sealed and when.
  int track_depth;
  bit track_started;
  bit track_reload;
  int track_rounds;
  int track_stream_windows;
  logic [15:0] track_last;
  logic [15:0] track_round;
  int track_payload_left;
  int track_sealed;
  longint seal_cycle [int];

  // WINDOW CYCLES
  longint worst_window_cycles;
  int measured_windows;
  bit seal_missed;
  longint window_cycles [int];                    // seal to WINDOW_END, by window of the segment

  // CYCLE BOUNDS
  longint bound_limit [int];                      // by window of the segment, as the BOUND step gave it
  bit bound_relative [int];                       // added to the cycles of the window before
  int bounds_set;
  int bounds_checked;

  // COMPARISON
  int window_first [2][$];
  int window_end [2][$];
  int window_segment [2][$];
  logic [63:0] canon_defect [2][$];
  logic [63:0] canon_cluster [2][$];
  logic [31:0] cluster_name [int unsigned];

  // FAILURES
  function automatic void fail(input string message);
    fail_count++;
    if (fail_count <= REPORT_LIMIT) $display("MISMATCH %s", message);
  endfunction

  function automatic string describe(input logic [63:0] record);
    case (record[63:62])
      KIND_DEFECT:
        return $sformatf("DEFECT round %0d row %0d column %0d cluster %0d (%h)", record[61:46], record[45:41],
                         record[40:36], record[10:0], record);
      KIND_CLUSTER:
        return $sformatf("CLUSTER window %0d size %0d parity %0d code %0d unfinished %0d cluster %0d (%h)",
                         record[61:46], record[45:35], record[34], record[33:30], record[29], record[10:0], record);
      KIND_WINDOW_END:
        return $sformatf("WINDOW_END window %0d defects %0d clusters %0d side %0d rounds %0d past %0d overflow %0d error %0d (%h)",
                         record[61:46], record[45:35], record[34:24], record[23:13], record[12:7], record[6],
                         record[1], record[0], record);
      default:
        return $sformatf("kind 3 (%h)", record);
    endcase
  endfunction

  function automatic string place(input logic [31:0] key);
    if (key == 32'hFFFF_FFFF) return "(no defect)";
    return $sformatf("(round %0d row %0d column %0d)", key[25:10], key[9:5], key[4:0]);
  endfunction

  // RANDOM NUMBERS
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // EDGE PLACEMENT
  function automatic real edge_gap(input real moment);
    real half;
    real offset;
    real gap;
    half = core_period / 2.0;
    offset = moment - $floor(moment / half) * half;
    gap = (offset < half - offset) ? offset : half - offset;
    offset = moment - link_phase;
    offset = offset - $floor(offset / LINK_HALF_NS) * LINK_HALF_NS;
    if (offset < gap) gap = offset;
    if (LINK_HALF_NS - offset < gap) gap = LINK_HALF_NS - offset;
    return gap;
  endfunction

  function automatic real clear_of_edges(input real moment);
    real shifted;
    shifted = moment;
    while (edge_gap(shifted) < EDGE_GAP_NS) shifted = shifted + 0.011;
    return shifted;
  endfunction

  // CLOCKS
  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  task automatic run_link_clock();
    #(link_phase);
    forever begin
      link_clk = 1'b1;
      link_edge_time = $realtime;
      #(LINK_HALF_NS);
      link_clk = 1'b0;
      #(LINK_HALF_NS);
    end
  endtask

  task automatic run_ready();
    forever begin
      @(posedge core_clk);
      #(CORE_DRIVE_NS);
      if (ready_force == 1) clu_ready = 1'b0;
      else if (ready_force == 2) clu_ready = 1'b1;
      else clu_ready = ready_plan;
    end
  endtask

  // STREAM TRACKER STEPS
  function automatic void seal_window();
    seal_cycle[track_sealed] = core_cycle + 1;
    track_sealed++;
    track_stream_windows++;
  endfunction

  // At the end of a stream one last window takes every round after the last sealed window.
  function automatic void end_stream();
    if (track_rounds > track_stream_windows * (track_depth / 2)) seal_window();
    track_rounds = 0;
    track_stream_windows = 0;
    track_started = 1'b0;
  endfunction

  function automatic void restart_stream();
    end_stream();
    track_reload = 1'b1;
  endfunction

  function automatic void track_core_reset();
    track_depth = 32;
    track_started = 1'b0;
    track_reload = 1'b0;
    track_rounds = 0;
    track_stream_windows = 0;
    track_last = '0;
    track_round = '0;
    track_payload_left = 0;
    track_sealed = 0;
    seal_cycle.delete();
    window_cycles.delete();
    bound_limit.delete();
    bound_relative.delete();
  endfunction

  function automatic void track_link_reset();
    if (track_payload_left > 0) restart_stream();
    track_payload_left = 0;
  endfunction

  function automatic void track_round_done();
    if (track_reload) begin
      track_reload = 1'b0;
      track_started = 1'b1;
      track_rounds = 0;
      track_stream_windows = 0;
      track_last = track_round;
    end else begin
      track_started = 1'b1;
      track_last = track_round;
      track_rounds++;
      if (track_rounds == track_stream_windows * (track_depth / 2) + track_depth) seal_window();
    end
  endfunction

  function automatic void track_beat(input logic [127:0] beat);
    logic [15:0] expected;
    int distance;
    int depth;
    if (beat[127]) begin
      if (track_payload_left > 0) restart_stream();
      track_payload_left = 0;
      case (beat[127:124])
        4'h8: begin
          if (!track_reload) begin
            expected = track_started ? track_last + 16'd1 : 16'd0;
            if (beat[15:0] != expected) restart_stream();
          end
          track_round = beat[15:0];
          track_payload_left = 8;
        end
        4'h9: begin
          distance = int'(beat[4:0]);
          depth = int'(beat[13:8]);
          if (distance % 2 == 1 && distance >= 3 && depth % 2 == 0 && depth >= 4 && depth <= 32) begin
            end_stream();
            track_reload = 1'b0;
            track_depth = depth;
          end
        end
        4'hA: begin
          end_stream();
          track_reload = 1'b0;
        end
        default: ;
      endcase
    end else if (track_payload_left > 0) begin
      track_payload_left--;
      if (track_payload_left == 0) track_round_done();
    end
  endfunction

  // CASE LOADING
  task automatic load_case();
    string stim_path;
    string expect_path;
    int handle;
    int markers;
    int core_resets;
    int windows;
    logic [3:0] op;

    stim_path = {"tests/cases/", case_name, ".stim"};
    expect_path = {"tests/cases/", case_name, ".exp"};
    handle = $fopen(stim_path, "r");
    if (handle == 0) begin
      fail({"no stimulus file ", stim_path});
      return;
    end
    $fclose(handle);
    handle = $fopen(expect_path, "r");
    if (handle == 0) begin
      fail({"no expectation file ", expect_path});
      return;
    end
    $fclose(handle);

    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = '0;
    for (int i = 0; i < EXPECT_DEPTH; i++) expect_mem[i] = '0;
    $readmemh(stim_path, stim);
    $readmemh(expect_path, expect_mem);

    stim_count = 0;
    core_resets = 0;
    while (stim_count < STIM_DEPTH && stim[stim_count][143:140] != OP_END) begin
      op = stim[stim_count][143:140];
      if (op == OP_CORE_RESET || op == OP_BOTH_RESET) core_resets++;
      if (op > OP_BOUND && op != OP_SCAN_MODE) fail($sformatf("stimulus step %0d has unknown op %0d", stim_count, op));
      if (op == OP_READY && stim[stim_count][139:128] > 12'd3)
        fail($sformatf("stimulus step %0d has unknown READY pattern %0d", stim_count, stim[stim_count][139:128]));
      stim_count++;
    end
    if (stim_count == STIM_DEPTH) fail({stim_path, " has no END step"});

    expect_q.delete();
    expect_segment_windows.delete();
    markers = 0;
    windows = 0;
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      if (expect_mem[i] == EXPECT_STOP) break;
      if (i == EXPECT_DEPTH - 1) fail({expect_path, " has no end line"});
      expect_q.push_back(expect_mem[i]);
      if (expect_mem[i] == EXPECT_RESET) begin
        expect_segment_windows.push_back(windows);
        windows = 0;
        markers++;
      end else if (expect_mem[i][63:62] == KIND_WINDOW_END) begin
        windows++;
      end else if (expect_mem[i][63:62] == 2'd3) begin
        fail($sformatf("%s line %0d holds a record of kind 3", expect_path, i + 1));
      end
    end
    expect_segment_windows.push_back(windows);
    if (markers != core_resets)
      fail($sformatf("%s has %0d core resets but %s has %0d reset marks", stim_path, core_resets, expect_path, markers));
    $display("case %s: %0d steps, %0d expected records, %0d core resets", case_name, stim_count,
             expect_q.size() - markers, markers);
  endtask

  // RESET PULSE
  // Both ports are probed in the second half of the pulse: syn_valid offers the next beat and clu_ready is high,
  // so a port that is still open while its logic is in reset shows as a transfer there.
  task automatic reset_pulse(input bit link_side, input bit core_side, input real length, input int next,
                             input bit mark);
    real start;
    real probe_time;
    real release_time;
    logic [127:0] probe_beat;
    bit keep;

    probe_beat = {4'hA, 124'd0};
    keep = 1'b0;
    if (next < stim_count && stim[next][143:140] == OP_BEAT) begin
      probe_beat = stim[next][127:0];
      keep = (stim[next][139:128] == 12'd0);
    end

    timed_wait = 1'b1;
    start = $realtime;
    probe_time = clear_of_edges(start + length / 2.0);
    release_time = clear_of_edges(start + length);

    if (link_side) link_rst_n = 1'b0;
    if (core_side) begin
      core_rst_n = 1'b0;
      ready_force = 1;
      clu_ready = 1'b0;
      if (mark) begin
        segment_drained.push_back(receive_window_ends >= expect_segment_windows[receive_segment]);
        receive_q.push_back(EXPECT_RESET);
        receive_segment++;
        receive_window_ends = 0;
      end
      track_core_reset();
    end else begin
      track_link_reset();
    end
    syn_valid = 1'b0;

    #(probe_time - $realtime);
    syn_data = probe_beat;
    syn_valid = 1'b1;
    if (core_side) begin
      ready_force = 2;
      clu_ready = 1'b1;
    end

    #(release_time - $realtime);
    link_rst_n = 1'b1;
    core_rst_n = 1'b1;
    if (core_side) begin
      ready_force = 0;
      clu_ready = 1'b0;
    end
    if (!keep) syn_valid = 1'b0;
    timed_wait = 1'b0;
  endtask

  // STEPS
  // Inputs change a little after the edge that sampled them. A nonblocking write from a process that waits on
  // the clock can land before the design's flops sample in Verilator, so the bench never writes at an edge.
  task automatic send_beat(input logic [127:0] beat, input int gap, input bit offered);
    if (!offered) begin
      if (gap > 0) begin
        repeat (gap) @(posedge link_clk);
        #(LINK_DRIVE_NS);
      end
      syn_data = beat;
      syn_valid = 1'b1;
    end
    do @(posedge link_clk); while (!syn_ready);
    progress_cycle = core_cycle;
    track_beat(beat);
    #(LINK_DRIVE_NS);
    syn_valid = 1'b0;
  endtask

  // The assertion falls at a random point of the chosen link cycle, after the bench's own input changes.
  task automatic pulse_step(input bit link_side, input bit core_side, input int gap);
    real moment;
    repeat (gap) @(posedge link_clk);
    link_random = next_random(link_random);
    moment = link_edge_time + LINK_DRIVE_NS + 0.05 + real'(link_random % 2650) / 1000.0;
    if (moment <= $realtime) moment = moment + 2.0 * LINK_HALF_NS;
    moment = clear_of_edges(moment);
    #(moment - $realtime);
    reset_pulse(link_side, core_side, RESET_NS, step + 1, 1'b1);
  endtask

  task automatic drain_step();
    int target;
    target = track_sealed;
    if (target > expect_segment_windows[receive_segment]) target = expect_segment_windows[receive_segment];
    while (receive_window_ends < target) @(posedge core_clk);
  endtask

  task automatic end_step();
    int last;
    last = expect_segment_windows.size() - 1;
    while (receive_window_ends < expect_segment_windows[last]) @(posedge core_clk);
    repeat (TAIL_CYCLES) @(posedge core_clk);
  endtask

  // WINDOW LISTS
  function automatic logic [63:0] record_at(input int side, input int index);
    return (side == 0) ? expect_q[index] : receive_q[index];
  endfunction

  function automatic void split_windows(input int side);
    int count;
    int first;
    int segment;
    logic [63:0] record;
    count = (side == 0) ? expect_q.size() : receive_q.size();
    window_first[side].delete();
    window_end[side].delete();
    window_segment[side].delete();
    first = 0;
    segment = 0;
    for (int i = 0; i < count; i++) begin
      record = record_at(side, i);
      if (record == EXPECT_RESET) begin
        if (i > first) begin
          window_first[side].push_back(first);
          window_end[side].push_back(-i);
          window_segment[side].push_back(segment);
        end
        segment++;
        first = i + 1;
      end else if (record[63:62] == KIND_WINDOW_END) begin
        window_first[side].push_back(first);
        window_end[side].push_back(i);
        window_segment[side].push_back(segment);
        first = i + 1;
      end
    end
    if (count > first) begin
      window_first[side].push_back(first);
      window_end[side].push_back(-count);
      window_segment[side].push_back(segment);
    end
  endfunction

  // CANONICAL FORM
  // A cluster is named by its earliest member, so ids and record order drop out of the comparison.
  function automatic void canonical(input int side, input int first, input int stop);
    logic [63:0] record;
    logic [31:0] key;
    logic [31:0] name;
    canon_defect[side].delete();
    canon_cluster[side].delete();
    cluster_name.delete();
    for (int i = first; i < stop; i++) begin
      record = record_at(side, i);
      if (record[63:62] == KIND_DEFECT) begin
        key = {6'd0, record[61:36]};
        if (!cluster_name.exists(32'(record[10:0])) || key < cluster_name[32'(record[10:0])])
          cluster_name[32'(record[10:0])] = key;
      end
    end
    for (int i = first; i < stop; i++) begin
      record = record_at(side, i);
      if (record[63:62] == KIND_DEFECT) begin
        key = {6'd0, record[61:36]};
        canon_defect[side].push_back({key, cluster_name[32'(record[10:0])]});
      end else if (record[63:62] == KIND_CLUSTER) begin
        name = cluster_name.exists(32'(record[10:0])) ? cluster_name[32'(record[10:0])] : 32'hFFFF_FFFF;
        canon_cluster[side].push_back({name, 15'd0, record[45:29]});
      end
    end
    canon_defect[side].sort();
    canon_cluster[side].sort();
  endfunction

  function automatic string cluster_text(input logic [16:0] fields);
    return $sformatf("size %0d parity %0d code %0d unfinished %0d", fields[16:6], fields[5], fields[4:1], fields[0]);
  endfunction

  function automatic void compare_window(input int expect_index, input int receive_index, input string label);
    int expect_first;
    int expect_stop;
    int receive_first;
    int receive_stop;
    int i;
    int j;
    logic [63:0] left;
    logic [63:0] right;
    logic [63:0] record;

    expect_first = window_first[0][expect_index];
    receive_first = window_first[1][receive_index];
    expect_stop = (window_end[0][expect_index] >= 0) ? window_end[0][expect_index] : -window_end[0][expect_index];
    receive_stop = (window_end[1][receive_index] >= 0) ? window_end[1][receive_index] : -window_end[1][receive_index];

    if (window_end[0][expect_index] >= 0 && window_end[1][receive_index] >= 0) begin
      if (expect_q[expect_stop] != receive_q[receive_stop])
        fail($sformatf("%s: received %s, expected %s", label, describe(receive_q[receive_stop]),
                       describe(expect_q[expect_stop])));
      for (int k = receive_first; k < receive_stop; k++) begin
        record = receive_q[k];
        if (record[63:62] == KIND_CLUSTER && record[61:46] != receive_q[receive_stop][61:46])
          fail($sformatf("%s: %s inside window %0d", label, describe(record), receive_q[receive_stop][61:46]));
      end
    end

    canonical(0, expect_first, expect_stop);
    canonical(1, receive_first, receive_stop);

    i = 0;
    j = 0;
    while (i < canon_defect[0].size() || j < canon_defect[1].size()) begin
      left = (i < canon_defect[0].size()) ? canon_defect[0][i] : '1;
      right = (j < canon_defect[1].size()) ? canon_defect[1][j] : '1;
      if (j >= canon_defect[1].size() || (i < canon_defect[0].size() && left[63:32] < right[63:32])) begin
        fail($sformatf("%s: missing defect %s", label, place(left[63:32])));
        i++;
      end else if (i >= canon_defect[0].size() || right[63:32] < left[63:32]) begin
        fail($sformatf("%s: unexpected defect %s", label, place(right[63:32])));
        j++;
      end else begin
        if (left[31:0] != right[31:0])
          fail($sformatf("%s: defect %s is in the cluster of %s, expected the cluster of %s", label,
                         place(right[63:32]), place(right[31:0]), place(left[31:0])));
        i++;
        j++;
      end
    end

    i = 0;
    j = 0;
    while (i < canon_cluster[0].size() || j < canon_cluster[1].size()) begin
      left = (i < canon_cluster[0].size()) ? canon_cluster[0][i] : '1;
      right = (j < canon_cluster[1].size()) ? canon_cluster[1][j] : '1;
      if (j >= canon_cluster[1].size() || (i < canon_cluster[0].size() && left[63:32] < right[63:32])) begin
        fail($sformatf("%s: missing cluster of %s, %s", label, place(left[63:32]), cluster_text(left[16:0])));
        i++;
      end else if (i >= canon_cluster[0].size() || right[63:32] < left[63:32]) begin
        fail($sformatf("%s: unexpected cluster of %s, %s", label, place(right[63:32]), cluster_text(right[16:0])));
        j++;
      end else begin
        if (left[16:0] != right[16:0])
          fail($sformatf("%s: cluster of %s has %s, expected %s", label, place(right[63:32]),
                         cluster_text(right[16:0]), cluster_text(left[16:0])));
        i++;
        j++;
      end
    end
  endfunction

  // WHOLE RUN COMPARISON
  // Windows of a segment that ends in a core reset may be lost by the reset, so only the received ones are compared.
  // A segment whose expected windows had all come before its reset is held to the last segment's rules, since any
  // record after its last WINDOW_END is then one too many.
  function automatic void compare_run(input bit complete);
    int expect_index;
    int receive_index;
    int segments;
    int expect_done;
    int receive_done;
    int expect_open;
    int receive_open;
    int pairs;
    int expect_list [$];
    int receive_list [$];
    string label;

    split_windows(0);
    split_windows(1);
    segments = expect_segment_windows.size();
    expect_index = 0;
    receive_index = 0;
    for (int segment = 0; segment < segments; segment++) begin
      expect_list.delete();
      receive_list.delete();
      while (expect_index < window_segment[0].size() && window_segment[0][expect_index] == segment) begin
        expect_list.push_back(expect_index);
        expect_index++;
      end
      while (receive_index < window_segment[1].size() && window_segment[1][receive_index] == segment) begin
        receive_list.push_back(receive_index);
        receive_index++;
      end
      expect_done = 0;
      expect_open = -1;
      foreach (expect_list[k]) begin
        if (window_end[0][expect_list[k]] >= 0) expect_done++;
        else expect_open = expect_list[k];
      end
      receive_done = 0;
      receive_open = -1;
      foreach (receive_list[k]) begin
        if (window_end[1][receive_list[k]] >= 0) receive_done++;
        else receive_open = receive_list[k];
      end

      pairs = (expect_done < receive_done) ? expect_done : receive_done;
      for (int k = 0; k < pairs; k++) begin
        label = $sformatf("segment %0d window %0d", segment, expect_q[window_end[0][expect_list[k]]][61:46]);
        compare_window(expect_list[k], receive_list[k], label);
      end
      if (receive_done > expect_done)
        fail($sformatf("segment %0d: %0d windows received, %0d expected", segment, receive_done, expect_done));
      if ((segment == segments - 1 && complete) || (segment < segments - 1 && segment_drained[segment])) begin
        if (receive_done < expect_done)
          fail($sformatf("segment %0d: %0d windows received, %0d expected", segment, receive_done, expect_done));
        if (expect_open >= 0 || receive_open >= 0) begin
          if (expect_open < 0)
            fail($sformatf("segment %0d: %0d records after the last WINDOW_END, first %s", segment,
                           -window_end[1][receive_open] - window_first[1][receive_open],
                           describe(receive_q[window_first[1][receive_open]])));
          else if (receive_open < 0)
            fail($sformatf("segment %0d: %0d expected records after the last WINDOW_END never came", segment,
                           -window_end[0][expect_open] - window_first[0][expect_open]));
          else
            compare_window(expect_open, receive_open, $sformatf("segment %0d records after the last WINDOW_END", segment));
        end
      end
    end
  endfunction

  // CYCLE BOUND CHECK
  function automatic void check_bound(input int index, input logic [15:0] number);
    longint limit;
    string base;
    bounds_checked++;
    limit = bound_limit[index];
    base = "";
    if (!window_cycles.exists(index)) begin
      fail($sformatf("window %0d has a cycle bound, but its seal was not seen", number));
      return;
    end
    if (bound_relative[index]) begin
      if (!window_cycles.exists(index - 1)) begin
        fail($sformatf("window %0d has a bound on the window before it, which was not measured", number));
        return;
      end
      limit = limit + window_cycles[index - 1];
      base = $sformatf(" (window before %0d + %0d)", window_cycles[index - 1], bound_limit[index]);
    end
    $display("window %0d: %0d cycles from seal to WINDOW_END, bound %0d%s", number, window_cycles[index], limit, base);
    if (window_cycles[index] > limit)
      fail($sformatf("window %0d took %0d cycles from seal to WINDOW_END, over its bound of %0d", number,
                     window_cycles[index], limit));
  endfunction

  // VERDICT
  task automatic finish_run(input string reason);
    if (run_done) return;
    run_done = 1'b1;
    if (reason != "") begin
      fail(reason);
      compare_run(1'b0);
    end
    $display("received %0d records in %0d segments, the last %0d core cycles after the first reset",
             receive_q.size() - receive_segment, receive_segment + 1,
             (last_record_cycle > release_cycle) ? last_record_cycle - release_cycle : 0);
    if (reason == "" && bounds_checked != bounds_set)
      fail($sformatf("%0d cycle bounds were set but %0d were checked", bounds_set, bounds_checked));
    if (workload && reason == "") begin
      $display("measured %0d windows", measured_windows);
      if (measured_windows < 8 || seal_missed) fail("window cycles were not measured for every window of at least eight");
    end
    if (fail_count == 0) begin
      $display("FIGURE cycles %0d", last_record_cycle - release_cycle);
      if (workload) $display("FIGURE window_cycles %0d", worst_window_cycles);
    end
    if (!workload && measured_windows > 0 && !seal_missed) begin
      $display("worst window %0d cycles over %0d windows", worst_window_cycles, measured_windows);
    end
    if (fail_count > REPORT_LIMIT) $display("%0d further mismatches not shown", fail_count - REPORT_LIMIT);
    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // PORT CHECKS
  a_syn_closed_in_reset: assert property (@(posedge link_clk) !(syn_valid && syn_ready && !(link_rst_n && core_rst_n)))
    else fail($sformatf("beat taken at %0.3f ns while a reset is asserted", $realtime));

  a_clu_closed_in_reset: assert property (@(posedge core_clk) !(clu_valid && clu_ready && !core_rst_n))
    else fail($sformatf("record taken at %0.3f ns while core_rst_n is asserted", $realtime));

  // CORE SIDE: handshake history, records, clu_ready
  always @(posedge core_clk) begin
    logic [63:0] record;
    bit ready_next;

    core_cycle++;
    if (!core_rst_n) core_reset_age = 0;
    else if (core_reset_age < 1000) core_reset_age++;

    if (clu_stalled && core_reset_age > 4) begin
      a_clu_valid_held: assert (clu_valid)
        else fail($sformatf("clu_valid fell at %0.3f ns before %s was taken", $realtime, describe(clu_held)));
      a_clu_data_held: assert (!clu_valid || clu_data == clu_held)
        else fail($sformatf("clu_data changed at %0.3f ns from %h to %h while not taken", $realtime, clu_held, clu_data));
    end
    clu_stalled = clu_valid && !clu_ready;
    clu_held = clu_data;

    if (clu_valid && clu_ready && core_rst_n) begin
      record = clu_data;
      last_record_cycle = core_cycle;
      progress_cycle = core_cycle;
      if (record[63:62] == 2'd3) fail($sformatf("record of kind 3 at %0.3f ns: %h", $realtime, record));
      else begin
        if (record[63:62] == KIND_DEFECT && record[35:11] != '0)
          fail($sformatf("unused bits set in %s", describe(record)));
        if (record[63:62] == KIND_CLUSTER && record[28:11] != '0)
          fail($sformatf("unused bits set in %s", describe(record)));
        receive_q.push_back(record);
      end
      if (record[63:62] == KIND_WINDOW_END) begin
        if (workload && seal_cycle.exists(receive_window_ends)) begin
          $display("window %0d: %0d cycles from seal to WINDOW_END", record[61:46],
                   core_cycle - seal_cycle[receive_window_ends]);
          if (core_cycle - seal_cycle[receive_window_ends] > WINDOW_BUDGET)
            fail($sformatf("window %0d took %0d cycles from seal to WINDOW_END, over the budget of %0d", record[61:46],
                           core_cycle - seal_cycle[receive_window_ends], WINDOW_BUDGET));
        end
        if (seal_cycle.exists(receive_window_ends)) begin
          window_cycles[receive_window_ends] = core_cycle - seal_cycle[receive_window_ends];
          if (core_cycle - seal_cycle[receive_window_ends] > worst_window_cycles)
            worst_window_cycles = core_cycle - seal_cycle[receive_window_ends];
          measured_windows++;
        end else begin
          seal_missed = 1'b1;
        end
        if (bound_limit.exists(receive_window_ends)) check_bound(receive_window_ends, record[61:46]);
        receive_window_ends++;
        if (receive_window_ends > expect_segment_windows[receive_segment] && !extra_reported) begin
          extra_reported = 1'b1;
          fail($sformatf("more windows than expected in segment %0d: %s", receive_segment, describe(record)));
        end
      end
      if (receive_q.size() > expect_q.size() + 20000) finish_run("far more records than expected");
    end

    core_random = next_random(core_random);
    case (ready_mode)
      1: ready_next = core_random[7:0] < 8'd128;
      2: ready_next = core_cycle >= ready_hold_until;
      3: ready_next = (core_random % 10) == 0;
      default: ready_next = 1'b1;
    endcase
    ready_plan = ready_next;

    if (timed_wait) progress_cycle = core_cycle;
    if (core_cycle - progress_cycle > WATCHDOG_CYCLES)
      finish_run($sformatf("watchdog: no transfer for %0d core cycles in step %0d (op %0d)", WATCHDOG_CYCLES, step,
                           stim[step][143:140]));
    if (fail_count >= FAIL_STOP) finish_run("");
  end

  // STIMULUS
  initial begin : stimulus
    logic [3:0] op;
    int arg;
    bit offered;
    int phase_ps;

    link_clk = 1'b0;
    core_clk = 1'b0;
    link_rst_n = 1'b0;
    core_rst_n = 1'b0;
    syn_valid = 1'b0;
    syn_data = '0;
    clu_ready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    core_cycle = 0;
    release_cycle = 0;
    last_record_cycle = 0;
    progress_cycle = 0;
    timed_wait = 1'b1;
    step = 0;
    fail_count = 0;
    run_done = 1'b0;
    extra_reported = 1'b0;
    ready_mode = 0;
    ready_hold_until = 0;
    ready_force = 1;
    ready_plan = 1'b0;
    clu_stalled = 1'b0;
    clu_held = '0;
    core_reset_age = 0;
    receive_q.delete();
    segment_drained.delete();
    receive_segment = 0;
    receive_window_ends = 0;
    worst_window_cycles = 0;
    measured_windows = 0;
    seal_missed = 1'b0;
    bounds_set = 0;
    bounds_checked = 0;
    track_core_reset();

    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.25;
    workload = (case_name == "workload");
    phase_ps = 137 + (seed * 7919) % 1400;
    if (phase_ps % 25 == 0) phase_ps = phase_ps + 7;
    link_phase = real'(phase_ps) / 1000.0;
    link_edge_time = 0.0;
    core_random = 32'h2545_F491 ^ 32'(seed);
    link_random = 32'h9E37_79B9 ^ (32'(seed) << 7);
    if (core_random == 0) core_random = 1;
    if (link_random == 0) link_random = 1;
    $display("run case=%s seed=%0d core period %0.3f ns, link clock starts at %0.3f ns", case_name, seed, core_period,
             link_phase);

    if (case_name == "") fail("no +case given");
    else load_case();
    if (fail_count > 0) finish_run("");

    fork
      run_core_clock();
      run_link_clock();
      run_ready();
    join_none

    reset_pulse(1'b1, 1'b1, FIRST_RESET_NS, 0, 1'b0);
    release_cycle = core_cycle;
    progress_cycle = core_cycle;

    offered = (stim_count > 0 && stim[0][143:140] == OP_BEAT && stim[0][139:128] == 12'd0);
    for (step = 0; step < stim_count; step++) begin
      op = stim[step][143:140];
      arg = int'(stim[step][139:128]);
      progress_cycle = core_cycle;
      case (op)
        OP_BEAT: begin
          send_beat(stim[step][127:0], arg, offered);
          offered = 1'b0;
        end
        OP_IDLE: begin
          timed_wait = 1'b1;
          repeat (arg * 64) @(posedge link_clk);
          #(LINK_DRIVE_NS);
          timed_wait = 1'b0;
        end
        OP_LINK_RESET, OP_CORE_RESET, OP_BOTH_RESET: begin
          pulse_step(op != OP_CORE_RESET, op != OP_LINK_RESET, arg);
          offered = (step + 1 < stim_count && stim[step + 1][143:140] == OP_BEAT && stim[step + 1][139:128] == 12'd0);
        end
        OP_DRAIN: drain_step();
        OP_READY: begin
          if (workload) begin
            if (arg != 0) $display("workload keeps clu_ready at 1, READY step %0d ignored", step);
          end else begin
            ready_mode = arg;
            ready_hold_until = core_cycle + 2000;
          end
        end
        OP_SCAN_MODE: begin
          @(posedge link_clk);
          #(LINK_DRIVE_NS);
          scan_mode = arg[0];
        end
        OP_BOUND: begin
          bound_limit[track_sealed] = longint'(stim[step][31:0]);
          bound_relative[track_sealed] = (arg != 0);
          bounds_set++;
        end
        default: ;
      endcase
    end

    end_step();
    compare_run(1'b1);
    finish_run("");
  end

endmodule

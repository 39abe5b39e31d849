diff --git a/design.json b/design.json
index 8f4b5e1..cb1a7f5 100644
--- a/design.json
+++ b/design.json
@@ -1,32 +1,32 @@
 {
   "top": "ufd_engine",
   "files": [
-    "build/eco2/src/rtl/ufd_pkg.sv",
-    "build/eco2/src/rtl/candidate_arbiter.sv",
-    "build/eco2/src/rtl/clock_gate.sv",
-    "build/eco2/src/rtl/cluster_out.sv",
-    "build/eco2/src/rtl/defect_extract.sv",
-    "build/eco2/src/rtl/dispatcher.sv",
-    "build/eco2/src/rtl/find_pass.sv",
-    "build/eco2/src/rtl/growth_lane.sv",
-    "build/eco2/src/rtl/lane_xbar.sv",
-    "build/eco2/src/rtl/link_fifo.sv",
-    "build/eco2/src/rtl/packet_rx.sv",
-    "build/eco2/src/rtl/regfile_64x64.sv",
-    "build/eco2/src/rtl/reset_ctrl.sv",
-    "build/eco2/src/rtl/reset_sync.sv",
-    "build/eco2/src/rtl/row_directory.sv",
-    "build/eco2/src/rtl/spatial_index.sv",
-    "build/eco2/src/rtl/sram_256x32.sv",
-    "build/eco2/src/rtl/sram_256x34.sv",
-    "build/eco2/src/rtl/sync_cell.sv",
-    "build/eco2/src/rtl/uf_bank.sv",
-    "build/eco2/src/rtl/uf_find_engine.sv",
-    "build/eco2/src/rtl/uf_union_writer.sv",
-    "build/eco2/src/rtl/ufd_core.sv",
-    "build/eco2/src/rtl/ufd_engine.sv",
-    "build/eco2/src/rtl/union_find.sv",
-    "build/eco2/src/rtl/window_ctrl.sv"
+    "build/lp/src/rtl/ufd_pkg.sv",
+    "build/lp/src/rtl/candidate_arbiter.sv",
+    "build/lp/src/rtl/clock_gate.sv",
+    "build/lp/src/rtl/cluster_out.sv",
+    "build/lp/src/rtl/defect_extract.sv",
+    "build/lp/src/rtl/dispatcher.sv",
+    "build/lp/src/rtl/find_pass.sv",
+    "build/lp/src/rtl/growth_lane.sv",
+    "build/lp/src/rtl/lane_xbar.sv",
+    "build/lp/src/rtl/link_fifo.sv",
+    "build/lp/src/rtl/packet_rx.sv",
+    "build/lp/src/rtl/regfile_64x64.sv",
+    "build/lp/src/rtl/reset_ctrl.sv",
+    "build/lp/src/rtl/reset_sync.sv",
+    "build/lp/src/rtl/row_directory.sv",
+    "build/lp/src/rtl/spatial_index.sv",
+    "build/lp/src/rtl/sram_256x32.sv",
+    "build/lp/src/rtl/sram_256x34.sv",
+    "build/lp/src/rtl/sync_cell.sv",
+    "build/lp/src/rtl/uf_bank.sv",
+    "build/lp/src/rtl/uf_find_engine.sv",
+    "build/lp/src/rtl/uf_union_writer.sv",
+    "build/lp/src/rtl/ufd_core.sv",
+    "build/lp/src/rtl/ufd_engine.sv",
+    "build/lp/src/rtl/union_find.sv",
+    "build/lp/src/rtl/window_ctrl.sv"
   ],
   "inc": [],
   "clocks": [
diff --git a/rtl/link_fifo.sv b/rtl/link_fifo.sv
--- a/rtl/link_fifo.sv
+++ b/rtl/link_fifo.sv
@@ -8,6 +8,7 @@
   output logic         syn_ready,
   input  logic         core_clk,
   input  logic         core_rst,
+  input  logic         scan_en,
   input  logic         link_stop,
   output logic         beat_valid,
   output logic [127:0] beat_data,
@@ -19,6 +20,7 @@
   logic [6:0] write_ptr;
   logic       read_enable;
   logic [5:0] read_next;
+  logic       read_clk_enable;
 
   for (genvar half = 0; half < 2; half++) begin : g_half
     regfile_64x64 u_regfile (
@@ -27,6 +29,8 @@
       .waddr(write_ptr[5:0]),
       .wdata(syn_data[64*half +: 64]),
       .rclk(core_clk),
+      .rclk_enable(read_clk_enable),
+      .test_enable(scan_en),
       .ren(read_enable),
       .raddr(read_next),
       .rdata(beat_data[64*half +: 64])
@@ -105,6 +109,11 @@
   assign more_after = (read_gray_after != write_gray_seen);
   assign read_enable = ~read_stop & (take ? more_after : more_at_head);
 
+  // The read clock runs while a beat waits at the head or one was read in the cycle before (only
+  // then can a take move the read to the beat after it). Both terms are registers or compares of
+  // registers, so the enable leaves the late take signal out.
+  assign read_clk_enable = beat_valid | more_at_head;
+
   always_ff @(posedge core_clk) begin
     if (read_stop) begin
       read_ptr <= 6'd0;
@@ -123,4 +132,16 @@
     end
   end
 
+  // CHECKS
+  // The checks start with the first reset: before it, at power-up, the state is arbitrary.
+  logic reset_seen = 1'b0;
+
+  always_ff @(posedge core_clk) begin
+    if (core_rst) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  a_clocked_read: assert property (@(posedge core_clk) disable iff (core_rst || !reset_seen) read_enable |-> read_clk_enable);
+
 endmodule
diff --git a/rtl/regfile_64x64.sv b/rtl/regfile_64x64.sv
--- a/rtl/regfile_64x64.sv
+++ b/rtl/regfile_64x64.sv
@@ -5,18 +5,31 @@
   input  logic [5:0]  waddr,
   input  logic [63:0] wdata,
   input  logic        rclk,
+  input  logic        rclk_enable,  // high in every cycle whose closing edge samples ren high
+  input  logic        test_enable,  // opens the read clock gate while the scan chains shift
   input  logic        ren,
   input  logic [5:0]  raddr,
   output logic [63:0] rdata
 );
 
+  // The read clock is gated; the write clock runs (the link side has no register that predicts a
+  // write). The reader samples rdata in the cycle after its own read.
+  logic rgclk;
+
+  clock_gate u_read_gate (
+    .clk         (rclk),
+    .enable      (rclk_enable),
+    .test_enable (test_enable),
+    .gclk        (rgclk)
+  );
+
   fakeregfile_64x64 u_macro (
     .wclk(wclk),
     .wen_in(wen),
     .waddr_in(waddr),
     .wdata_in(wdata),
     .wmask_in({64{1'b1}}),
-    .rclk(rclk),
+    .rclk(rgclk),
     .ren_in(ren),
     .raddr_in(raddr),
     .rdata_out(rdata)
diff --git a/rtl/row_directory.sv b/rtl/row_directory.sv
--- a/rtl/row_directory.sv
+++ b/rtl/row_directory.sv
@@ -44,6 +44,7 @@
 
   // BANKS
   logic [3:0]       bank_ce;
+  logic [3:0]       bank_clk_enable;
   logic [3:0]       bank_we;
   logic [3:0][7:0]  bank_addr;
   logic [3:0][31:0] bank_wdata;
@@ -56,6 +57,9 @@
     end
   end
 
+  // A bank is clocked in the cycles in which its registered request is at the pin.
+  assign bank_clk_enable = bank_ce;
+
   // the request registers of a bank only take a new value with a request
   generate
     for (genvar k = 0; k < 4; k++) begin : g_request
@@ -89,6 +93,8 @@
     for (genvar k = 0; k < 4; k++) begin : g_bank
       sram_256x32 u_ram (
         .clk   (clk),
+        .clk_enable  (bank_clk_enable[k]),
+        .test_enable (scan_en),
         .ce    (bank_ce[k]),
         .we    (bank_we[k]),
         .addr  (bank_addr[k]),
@@ -345,4 +351,16 @@
     end
   end
 
+  // CHECKS
+  // The checks start with the first reset: before it, at power-up, the state is arbitrary.
+  logic reset_seen = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  a_clocked_access: assert property (@(posedge clk) disable iff (rst || !reset_seen) (bank_ce & ~bank_clk_enable) == '0);
+
 endmodule
diff --git a/rtl/spatial_index.sv b/rtl/spatial_index.sv
--- a/rtl/spatial_index.sv
+++ b/rtl/spatial_index.sv
@@ -42,6 +42,7 @@
 
   // BANKS
   logic [7:0]       bank_ce;
+  logic [7:0]       bank_clk_enable;
   logic [7:0]       bank_we;
   logic [7:0][7:0]  bank_addr;
   logic [7:0][31:0] bank_wdata;
@@ -59,6 +60,9 @@
     end
   end
 
+  // A bank is clocked in the cycles in which its registered request is at the pin.
+  assign bank_clk_enable = bank_ce;
+
   // the request registers of a bank only take a new value with a request
   generate
     for (genvar b = 0; b < 8; b++) begin : g_request
@@ -91,6 +95,8 @@
     for (genvar b = 0; b < 8; b++) begin : g_bank
       sram_256x32 u_ram (
         .clk   (clk),
+        .clk_enable  (bank_clk_enable[b]),
+        .test_enable (scan_en),
         .ce    (bank_ce[b]),
         .we    (bank_we[b]),
         .addr  (bank_addr[b]),
@@ -394,5 +400,6 @@
   endproperty
 
   pointer_control_a: assert property (pointer_control_p);
+  a_clocked_access: assert property (@(posedge clk) disable iff (rst || !reset_seen) (bank_ce & ~bank_clk_enable) == '0);
 
 endmodule
diff --git a/rtl/sram_256x32.sv b/rtl/sram_256x32.sv
--- a/rtl/sram_256x32.sv
+++ b/rtl/sram_256x32.sv
@@ -1,6 +1,8 @@
 // Single-port 256 x 32 SRAM.
 module sram_256x32 (
   input  logic        clk,
+  input  logic        clk_enable,   // high in every cycle whose closing edge samples ce high
+  input  logic        test_enable,  // opens the gate while the scan chains shift
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -8,8 +10,19 @@
   output logic [31:0] rdata
 );
 
+  // The macro is clocked only in the cycles that its enable names. Every reader samples rdata
+  // in the cycle after its own access, so data held under a stopped clock changes nothing.
+  logic gclk;
+
+  clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (clk_enable),
+    .test_enable (test_enable),
+    .gclk        (gclk)
+  );
+
   fakeram7_256x32 u_macro (
-    .clk(clk),
+    .clk(gclk),
     .ce_in(ce),
     .we_in(we),
     .addr_in(addr),
diff --git a/rtl/sram_256x34.sv b/rtl/sram_256x34.sv
--- a/rtl/sram_256x34.sv
+++ b/rtl/sram_256x34.sv
@@ -1,6 +1,8 @@
 // Single-port 256 x 34 SRAM.
 module sram_256x34 (
   input  logic        clk,
+  input  logic        clk_enable,   // high in every cycle whose closing edge samples ce high
+  input  logic        test_enable,  // opens the gate while the scan chains shift
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -8,8 +10,19 @@
   output logic [33:0] rdata
 );
 
+  // The macro is clocked only in the cycles that its enable names. Every reader samples rdata
+  // in the cycle after its own access, so data held under a stopped clock changes nothing.
+  logic gclk;
+
+  clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (clk_enable),
+    .test_enable (test_enable),
+    .gclk        (gclk)
+  );
+
   fakeram7_256x34 u_macro (
-    .clk(clk),
+    .clk(gclk),
     .ce_in(ce),
     .we_in(we),
     .addr_in(addr),
diff --git a/rtl/uf_bank.sv b/rtl/uf_bank.sv
--- a/rtl/uf_bank.sv
+++ b/rtl/uf_bank.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic                     clk,
   input  logic                     rst,
+  input  logic                     scan_en,
 
   input  logic                     init_valid,
   input  logic [7:0]               init_addr,
@@ -35,6 +36,7 @@
   logic               ram_we;
   logic [7:0]         ram_addr;
   logic [33:0]        ram_wdata;
+  logic               ram_clk_enable;
 
   // WRITER SLOTS FOR THIS BANK
   always_comb begin
@@ -91,8 +93,16 @@
     end
   end
 
+  // CLOCK ENABLE
+  // The bank is clocked when the held INIT, a writer slot or an engine requests it: the requests
+  // come from registers (init_held, the writer's slots, the engines' targets and the write token),
+  // not from the grants, so the enable leaves the arbitration and the address steering alone.
+  assign ram_clk_enable = init_valid | slot_any | (|eng_request);
+
   sram_256x34 u_ram (
     .clk   (clk),
+    .clk_enable  (ram_clk_enable),
+    .test_enable (scan_en),
     .ce    (ram_ce),
     .we    (ram_we),
     .addr  (ram_addr),
@@ -111,6 +121,7 @@
     end
   end
 
+  a_clocked_access: assert property (@(posedge clk) disable iff (rst || !reset_seen) ram_ce |-> ram_clk_enable);
   a_one_grant: assert property (@(posedge clk) disable iff (rst || !reset_seen) $onehot0({slot_grant, eng_grant}));
 
 endmodule
diff --git a/rtl/ufd_engine.sv b/rtl/ufd_engine.sv
--- a/rtl/ufd_engine.sv
+++ b/rtl/ufd_engine.sv
@@ -57,6 +57,7 @@
     .syn_ready  (syn_ready),
     .core_clk   (core_clk),
     .core_rst   (core_rst),
+    .scan_en    (scan_en),
     .link_stop  (link_stop),
     .beat_valid (beat_valid),
     .beat_data  (beat_data),
diff --git a/rtl/union_find.sv b/rtl/union_find.sv
--- a/rtl/union_find.sv
+++ b/rtl/union_find.sv
@@ -402,6 +402,7 @@
     ) u_bank (
       .clk         (clk),
       .rst         (rst),
+      .scan_en     (scan_en),
       .init_valid  (init_held[b]),
       .init_addr   (init_held_addr[b]),
       .init_wdata  (init_wdata[b]),

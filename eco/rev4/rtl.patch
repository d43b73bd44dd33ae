Metal revision 4: no reject at the first offer after a table load, the busy bits of STATUS held through their done pulses, and at NUM_MULT = 8 the slot strobe withheld where two records would share one result bus load

diff -ruN a/rtl/multiplier_array.sv b/rtl/multiplier_array.sv
--- a/rtl/multiplier_array.sv
+++ b/rtl/multiplier_array.sv
@@ -19,6 +19,7 @@
   output logic                        reject_pulse,
   input  logic [63:0]                 channel_enable,
   input  logic                        table_valid,
+  input  logic                        offers_held,
   output logic                        engine_busy,
   output logic [4:0]                  grid_phase,
   output logic [3:0]                  slot_phase,
@@ -114,6 +115,7 @@
     .offer_channel    (offer_channel),
     .channel_enable   (channel_enable),
     .table_valid      (table_valid),
+    .offers_held      (offers_held),
     .slot_strobe      (slot_strobe),
     .grid_phase       (grid_phase),
     .slot_phase       (slot_phase),
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -49,7 +49,7 @@
 
   // ID: product code 0x5F3 in bits 15:4 and the metal revision in bits 3:0
   localparam logic [11:0] ID_PRODUCT  = 12'h5F3;
-  localparam logic [3:0]  ID_REVISION = 4'd3;
+  localparam logic [3:0]  ID_REVISION = 4'd4;
 
   localparam logic [6:0] ADDR_ID                 = 7'h00;
   localparam logic [6:0] ADDR_COMMAND            = 7'h01;
@@ -281,7 +281,11 @@
   end
 
   assign sticky = {drop_flag, bist_fail_flag, bist_done_flag, table_done_flag};
-  assign status = {3'd0, enable_ignored_flag, sticky, 4'd0, engine_busy, bist_busy, table_busy, table_valid};
+  // The sample port and the BIST controller drop their busy bit in the edge that raises their
+  // done pulse, and the flags take the pulse one edge later. A busy bit therefore also reads 1
+  // while its done pulse is high, so that a read never sees neither state.
+  assign status = {3'd0, enable_ignored_flag, sticky, 4'd0, engine_busy, bist_busy | bist_done,
+                   table_busy | table_done, table_valid};
 
   // The interrupt keeps a spare OR input for a metal-only change
   spare_or_input u_irq_spare (
diff -ruN a/rtl/sfm_core.sv b/rtl/sfm_core.sv
--- a/rtl/sfm_core.sv
+++ b/rtl/sfm_core.sv
@@ -229,6 +229,7 @@
     .reject_pulse     (reject_pulse),
     .channel_enable   (channel_enable),
     .table_valid      (table_valid),
+    .offers_held      (table_busy),
     .engine_busy      (engine_busy),
     .grid_phase       (grid_phase),
     .slot_phase       (slot_phase),
diff -ruN a/rtl/update_sequencer.sv b/rtl/update_sequencer.sv
--- a/rtl/update_sequencer.sv
+++ b/rtl/update_sequencer.sv
@@ -15,6 +15,7 @@
   input  logic [5:0]                 offer_channel,
   input  logic [63:0]                channel_enable,
   input  logic                       table_valid,
+  input  logic                       offers_held,
   output logic                       slot_strobe,
   output logic [4:0]                 grid_phase,
   output logic [3:0]                 slot_phase,
@@ -44,6 +45,7 @@
   logic [5:0]  next_channel;
   logic [63:0] fresh;
   logic        fresh_clk;
+  logic        prefetch_in_step;
 
   // grid and slot counters
   always_ff @(posedge clk or negedge rst_n) begin
@@ -56,10 +58,39 @@
     end
   end
 
-  assign slot_strobe = slot_phase == 4'd0;
   assign offer_cycle = slot_phase == 4'd1;
   assign slot_end    = slot_phase == SLOT_LAST;
 
+  // record pacing
+  function automatic int record_load(int slot);
+    int ready;
+    ready = slot + record_ready(C) + 1;
+    return ready + phase_of(RECORD_LOAD_PHASE - ready, 8);
+  endfunction
+
+  function automatic int shared_slot();
+    for (int slot = slot_offset(C); slot < GRID_PERIOD; slot += II) begin
+      if (record_load(slot) == record_load(slot - II)) return slot;
+    end
+    return -1;
+  endfunction
+
+  if (II < 8) begin : g_record_pace
+    localparam int SHARED = shared_slot();
+    localparam logic [4:0] HELD_PHASE = 5'((SHARED + II) % GRID_PERIOD);
+
+    // Two slots of every grid period share one record load, and the second one's record waits for
+    // the next load, which belongs to the slot after it. We withhold that slot's strobe after
+    // updates in both slots before it, so no record waits twice and the sample port drops the surplus.
+    assign slot_strobe = slot_phase == 4'd0 && !(grid_phase == HELD_PHASE && stage_valid[1] && stage_valid[2]);
+
+    if (SHARED < 0 || GRID_PERIOD / II != GRID_PERIOD / 8 + 1) begin : g_pace_check
+      $fatal(1, "record pacing needs exactly one shared record load per grid period");
+    end
+  end else begin : g_every_slot
+    assign slot_strobe = slot_phase == 4'd0;
+  end
+
   // offer checks
   assign mismatch = offer_channel != prefetch_channel;
   assign enabled  = channel_enable[offer_channel] & table_valid;
@@ -78,6 +109,18 @@
   assign offer_accept = offer_valid & ~mismatch & ~collision & enabled & prefetch_valid;
   assign next_channel = offer_valid ? offer_channel + 6'd1 : prefetch_channel;
 
+  // A table load holds the offers while the converter's channel count runs on, so the first
+  // offer after it is compared with a stale prefetch channel. That offer counts no reject, and
+  // it brings the prefetch back in step. A collision cannot hide behind it, because a load
+  // outlasts every update in flight.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      prefetch_in_step <= 1'b0;
+    end else begin
+      prefetch_in_step <= ~offers_held & (prefetch_in_step | offer_valid);
+    end
+  end
+
   // prefetch target and fresh flags, on the free clock so that enables are followed while idle
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -86,7 +129,7 @@
       prefetch_fresh   <= 1'b1;
       reject_pulse     <= 1'b0;
     end else begin
-      reject_pulse <= offer_cycle & reject;
+      reject_pulse <= offer_cycle & reject & prefetch_in_step;
       if (offer_cycle) begin
         prefetch_channel <= next_channel;
         prefetch_valid   <= channel_enable[next_channel] & table_valid;
@@ -172,6 +215,7 @@
   always @(posedge clk) begin
     if (rst_n && offer_valid) begin
       assert (offer_cycle) else $error("offer outside the offer cycle");
+      assert (prefetch_in_step || !collision) else $error("collision at the first offer after a table load");
     end
   end
 

Metal revision 3: a table load's completion counts only when the load was not restarted

diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -49,7 +49,7 @@
 
   // ID: product code 0x5F3 in bits 15:4 and the metal revision in bits 3:0
   localparam logic [11:0] ID_PRODUCT  = 12'h5F3;
-  localparam logic [3:0]  ID_REVISION = 4'd2;
+  localparam logic [3:0]  ID_REVISION = 4'd3;
 
   localparam logic [6:0] ADDR_ID                 = 7'h00;
   localparam logic [6:0] ADDR_COMMAND            = 7'h01;
@@ -84,6 +84,7 @@
   logic        write_channel_enable;
   logic        bist_request;
   logic        table_request;
+  logic        table_completed;
   logic        drop_event;
   logic [1:0]  drop_increment;
   logic [16:0] drop_sum;
@@ -112,6 +113,11 @@
   assign write_irq_enable     = write_strobe & (write_addr == ADDR_IRQ_ENABLE);
   assign write_channel_enable = write_strobe & (write_addr[6:2] == ADDR_CHANNEL_ENABLE0[6:2]);
 
+  // A load restarted in the cycle of its last word's acknowledge, or the cycle before, ends with
+  // table_done while table_busy or table_start is already high again. That completion belongs
+  // to the cancelled load, so it sets neither TABLE_VALID nor TABLE_DONE.
+  assign table_completed = table_done & ~table_busy & ~table_start;
+
   // BIST wins over a table load asked for in the same write
   assign bist_request  = write_command & write_data[1] & ~bist_busy & ~table_busy & ~noise_busy;
   assign table_request = write_command & write_data[0] & ~write_data[1] & ~bist_busy;
@@ -148,7 +154,7 @@
       table_valid    <= 1'b0;
       channel_enable <= '0;
     end else begin
-      if (table_done) begin
+      if (table_completed) begin
         table_valid <= 1'b1;
       end
       if (write_strobe & table_valid) begin
@@ -243,7 +249,7 @@
       bist_fail_flag  <= 1'b0;
       drop_flag       <= 1'b0;
     end else begin
-      table_done_flag <= table_done | (table_done_flag & ~(write_status & write_data[8]));
+      table_done_flag <= table_completed | (table_done_flag & ~(write_status & write_data[8]));
       bist_done_flag  <= bist_done | (bist_done_flag & ~(write_status & write_data[9]));
       bist_fail_flag  <= (bist_done & (bist_result != 9'd0)) | (bist_fail_flag & ~(write_status & write_data[10]));
       drop_flag       <= drop_event | (drop_flag & ~(write_status & write_data[11]));
@@ -255,8 +261,6 @@
   //
   // The enables take a write only with table_valid high, and either start clears table_valid a
   // cycle before TABLE_BUSY or BIST_BUSY rises, so ~table_valid alone marks the dropped writes.
-  // A load restarted as its last word is written has table_valid high under TABLE_BUSY, and
-  // enable writes are then taken and not flagged.
   assign enable_ignored_set   = write_channel_enable & ~table_valid;
   assign enable_ignored_clear = write_status & write_data[12];
 

STATUS bit 12 ENABLE_IGNORED with its interrupt enable in IRQ_ENABLE bit 12, and metal revision 2

--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -2,8 +2,8 @@
 //
 // Writes come one at a time from the SPI request logic, reads are a plain
 // address mux that the caller registers. Commands leave as one-cycle pulses,
-// sticky status bits set from unit events and clear when written with one,
-// and irq is registered from the enabled sticky bits.
+// sticky status bits set from unit events or ignored enable writes and clear
+// when written with one, and irq is registered from the enabled sticky bits.
 module register_file (
   input  logic        clk,
   input  logic        rst_n,
@@ -49,7 +49,7 @@
 
   // ID: product code 0x5F3 in bits 15:4 and the metal revision in bits 3:0
   localparam logic [11:0] ID_PRODUCT  = 12'h5F3;
-  localparam logic [3:0]  ID_REVISION = 4'd1;
+  localparam logic [3:0]  ID_REVISION = 4'd2;
 
   localparam logic [6:0] ADDR_ID                 = 7'h00;
   localparam logic [6:0] ADDR_COMMAND            = 7'h01;
@@ -80,6 +80,8 @@
   logic        write_command;
   logic        write_status;
   logic        write_noise_command;
+  logic        write_irq_enable;
+  logic        write_channel_enable;
   logic        bist_request;
   logic        table_request;
   logic        drop_event;
@@ -93,6 +95,10 @@
   logic        drop_flag;
   logic [3:0]  sticky;
   logic [3:0]  irq_enable;
+  logic        enable_ignored_set;
+  logic        enable_ignored_clear;
+  logic        enable_ignored_flag;
+  logic        irq_enable_ignored;
   logic [15:0] status;
   logic        irq_next;
 
@@ -100,9 +106,11 @@
   logic [3:0]  revision;
   logic [15:0] read_mux;
 
-  assign write_command       = write_strobe & (write_addr == ADDR_COMMAND);
-  assign write_status        = write_strobe & (write_addr == ADDR_STATUS);
-  assign write_noise_command = write_strobe & (write_addr == ADDR_NOISE_COMMAND);
+  assign write_command        = write_strobe & (write_addr == ADDR_COMMAND);
+  assign write_status         = write_strobe & (write_addr == ADDR_STATUS);
+  assign write_noise_command  = write_strobe & (write_addr == ADDR_NOISE_COMMAND);
+  assign write_irq_enable     = write_strobe & (write_addr == ADDR_IRQ_ENABLE);
+  assign write_channel_enable = write_strobe & (write_addr[6:2] == ADDR_CHANNEL_ENABLE0[6:2]);
 
   // BIST wins over a table load asked for in the same write
   assign bist_request  = write_command & write_data[1] & ~bist_busy & ~table_busy & ~noise_busy;
@@ -242,12 +250,38 @@
     end
   end
 
+  // Ignored enable writes. These two are plain flops on the free-running clock because the
+  // metal-only change builds them from spare flops. Set and clear are separate host writes.
+  //
+  // The enables take a write only with table_valid high, and either start clears table_valid a
+  // cycle before TABLE_BUSY or BIST_BUSY rises, so ~table_valid alone marks the dropped writes.
+  // A load restarted as its last word is written has table_valid high under TABLE_BUSY, and
+  // enable writes are then taken and not flagged.
+  assign enable_ignored_set   = write_channel_enable & ~table_valid;
+  assign enable_ignored_clear = write_status & write_data[12];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      enable_ignored_flag <= 1'b0;
+    end else if (enable_ignored_set | enable_ignored_clear) begin
+      enable_ignored_flag <= enable_ignored_set;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      irq_enable_ignored <= 1'b0;
+    end else if (write_irq_enable) begin
+      irq_enable_ignored <= write_data[12];
+    end
+  end
+
   assign sticky = {drop_flag, bist_fail_flag, bist_done_flag, table_done_flag};
-  assign status = {4'd0, sticky, 4'd0, engine_busy, bist_busy, table_busy, table_valid};
+  assign status = {3'd0, enable_ignored_flag, sticky, 4'd0, engine_busy, bist_busy, table_busy, table_valid};
 
   // The interrupt keeps a spare OR input for a metal-only change
   spare_or_input u_irq_spare (
-    .data_in  (|(sticky & irq_enable)),
+    .data_in  (|(sticky & irq_enable) | (enable_ignored_flag & irq_enable_ignored)),
     .data_out (irq_next)
   );
 
@@ -273,7 +307,7 @@
     case (read_addr)
       ADDR_ID:                 read_mux = {ID_PRODUCT, revision};
       ADDR_STATUS:             read_mux = status;
-      ADDR_IRQ_ENABLE:         read_mux = {4'd0, irq_enable, 8'd0};
+      ADDR_IRQ_ENABLE:         read_mux = {3'd0, irq_enable_ignored, irq_enable, 8'd0};
       ADDR_DROP_COUNT:         read_mux = drop_count;
       ADDR_BIST_RESULT:        read_mux = {7'd0, bist_result};
       ADDR_CHANNEL_ENABLE0:    read_mux = channel_enable[15:0];

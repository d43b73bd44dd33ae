Testbench copies for metal revision 4: ID 0x5F34.

diff -ruN a/tb/bist_fault_tb.sv b/tb/bist_fault_tb.sv
--- a/tb/bist_fault_tb.sv
+++ b/tb/bist_fault_tb.sv
@@ -35,7 +35,7 @@
   localparam logic [6:0] REG_NOISE_Q_AMPLITUDE = 7'h25;
   localparam logic [6:0] REG_NOISE_COMMAND = 7'h26;
 
-  localparam logic [15:0] CHIP_ID = 16'h5F33;
+  localparam logic [15:0] CHIP_ID = 16'h5F34;
   localparam logic [15:0] COMMAND_TABLE_LOAD = 16'h0001;
   localparam logic [15:0] COMMAND_BIST = 16'h0002;
   localparam logic [15:0] STATUS_TABLE_VALID = 16'h0001;
diff -ruN a/tb/edge_tb.sv b/tb/edge_tb.sv
--- a/tb/edge_tb.sv
+++ b/tb/edge_tb.sv
@@ -39,7 +39,7 @@
   localparam logic [6:0] REG_THETA_STEP_HIGH = 7'h10;
   localparam logic [6:0] REG_THETA_STEP_LOW = 7'h11;
   localparam logic [6:0] REG_THETA_OFFSET = 7'h12;
-  localparam logic [15:0] CHIP_ID = 16'h5F33;
+  localparam logic [15:0] CHIP_ID = 16'h5F34;
   localparam logic [15:0] COMMAND_TABLE_LOAD = 16'h0001;
   localparam logic [15:0] COMMAND_BIST = 16'h0002;
   localparam logic [15:0] IRQ_ALL = 16'h0F00;
diff -ruN a/tb/reset_x_tb.sv b/tb/reset_x_tb.sv
--- a/tb/reset_x_tb.sv
+++ b/tb/reset_x_tb.sv
@@ -10,7 +10,7 @@
   localparam real RESET_AT = 20.0;
   localparam real SETTLE = 1.0;
   localparam real RUN_AFTER = 3000.0;
-  localparam logic [15:0] CHIP_ID = 16'h5F33;
+  localparam logic [15:0] CHIP_ID = 16'h5F34;
   localparam int OUTPUTS = 20;
 
   logic core_clk = 1'b0;
diff -ruN a/tb/sfm_chip_tb.sv b/tb/sfm_chip_tb.sv
--- a/tb/sfm_chip_tb.sv
+++ b/tb/sfm_chip_tb.sv
@@ -38,7 +38,7 @@
   localparam logic [6:0] REG_NOISE_COMMAND = 7'h26;
   localparam logic [6:0] REG_LAST = 7'h7F;
 
-  localparam logic [15:0] CHIP_ID = 16'h5F33;
+  localparam logic [15:0] CHIP_ID = 16'h5F34;
   localparam logic [15:0] COMMAND_TABLE_LOAD = 16'h0001;
   localparam logic [15:0] COMMAND_BIST = 16'h0002;
   localparam logic [15:0] COMMAND_CLEAR_DROPS = 16'h0004;
diff -ruN a/tb/unit/tb_control.sv b/tb/unit/tb_control.sv
--- a/tb/unit/tb_control.sv
+++ b/tb/unit/tb_control.sv
@@ -201,7 +201,7 @@
     // first access right after reset: spi_cs_n has been high, so it is accepted
     spi_write(7'h10, 16'hA5C3);
     expect_read(7'h10, 16'hA5C3, "first write after reset");
-    expect_read(7'h00, 16'h5F33, "ID");
+    expect_read(7'h00, 16'h5F34, "ID");
     expect_read(7'h40, 16'h0000, "unlisted address");
 
     // read/write registers and their widths, each write followed at once by its read

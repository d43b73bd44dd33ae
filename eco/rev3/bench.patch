Testbench copies for metal revision 3: ID 0x5F33, TABLE_VALID apart from the busy bits on every STATUS read, and the bringup run's load restarted in A-2, A-1, A and A+1.

diff -ruN a/tb/bist_fault_tb.sv b/tb/bist_fault_tb.sv
--- a/tb/bist_fault_tb.sv
+++ b/tb/bist_fault_tb.sv
@@ -35,7 +35,7 @@
   localparam logic [6:0] REG_NOISE_Q_AMPLITUDE = 7'h25;
   localparam logic [6:0] REG_NOISE_COMMAND = 7'h26;
 
-  localparam logic [15:0] CHIP_ID = 16'h5F32;
+  localparam logic [15:0] CHIP_ID = 16'h5F33;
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
-  localparam logic [15:0] CHIP_ID = 16'h5F32;
+  localparam logic [15:0] CHIP_ID = 16'h5F33;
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
-  localparam logic [15:0] CHIP_ID = 16'h5F32;
+  localparam logic [15:0] CHIP_ID = 16'h5F33;
   localparam int OUTPUTS = 20;
 
   logic core_clk = 1'b0;
diff -ruN a/tb/sfm_chip_tb.sv b/tb/sfm_chip_tb.sv
--- a/tb/sfm_chip_tb.sv
+++ b/tb/sfm_chip_tb.sv
@@ -38,7 +38,7 @@
   localparam logic [6:0] REG_NOISE_COMMAND = 7'h26;
   localparam logic [6:0] REG_LAST = 7'h7F;
 
-  localparam logic [15:0] CHIP_ID = 16'h5F32;
+  localparam logic [15:0] CHIP_ID = 16'h5F33;
   localparam logic [15:0] COMMAND_TABLE_LOAD = 16'h0001;
   localparam logic [15:0] COMMAND_BIST = 16'h0002;
   localparam logic [15:0] COMMAND_CLEAR_DROPS = 16'h0004;
@@ -277,6 +277,7 @@
   real table_earliest;
   int table_index;
   int table_restart_at = NONE;
+  real table_end_time = -1.0;
   int converter_channel = 0;
   bit frame_skip = 1'b0;
   bit frames_held = 1'b0;
@@ -392,6 +393,7 @@
       table_index++;
       if (table_index == TABLE_WORDS) begin
         table_state = TABLE_IDLE;
+        table_end_time = $realtime;
         converter_channel = CHANNELS - 6;
         stream_armed = stream_after_table;
         stream_after_table = 1'b0;
@@ -719,7 +721,11 @@
 
   task automatic spi_read(logic [6:0] address, output logic [15:0] value);
     spi_transfer({1'b1, address, 24'(next_random()), 32'(next_random())}, 27, value);
-    if (address == REG_STATUS) check_irq_against(value);
+    if (address == REG_STATUS) begin
+      check_irq_against(value);
+      if (value[0] && value[2:1] != 2'b00)
+        fail($sformatf("STATUS %h has TABLE_VALID with a load or BIST running", value));
+    end
   endtask
 
   task automatic spi_expect(logic [6:0] address, logic [15:0] expected, logic [15:0] mask = 16'hFFFF);
@@ -896,7 +902,7 @@
   endtask
 
   // Table load with the case's settings written while the words stream in.
-  task automatic table_load_with_setup(bit check_enable_ignored = 1'b1, int restart_after = NONE);
+  task automatic table_load_with_setup(bit check_enable_ignored = 1'b1, int restart_after = NONE, bit finish = 1'b1);
     spi_write(REG_COMMAND, COMMAND_TABLE_LOAD);
     stream_after_table = 1'b1;
     spi_expect(REG_STATUS, 16'h0002, 16'h0007);
@@ -912,7 +918,7 @@
       end
       spi_write(plan[7 + i][22:16], plan[7 + i][15:0]);
     end
-    finish_table_load();
+    if (finish) finish_table_load();
   endtask
 
   task automatic finish_table_load();
@@ -1027,7 +1033,100 @@
     spi_expect(REG_CHANNEL_ENABLE0, 16'h0000);
   endtask
 
-  // Table load, noise writes and enables from reset, with R = 0, a restart and a noise change.
+  // ------------------------------------------------------------ restarts at the last table word
+
+  // A is the core cycle in which the memory takes word 4095 of a load. Let P be the last rising
+  // core_clk edge before the smp_clk edge that captures the word. A starts five cycles after P:
+  // the write pointer's two synchronizer flops, the FIFO read, the holding register, and the word
+  // assembly that raises the u_harm request, which is acknowledged in the cycle it is raised. A
+  // write takes effect in the cycle that starts two cycles after the first rising edge that
+  // follows edge 24 of its frame. Edge 24 in the middle of the cycle that starts 2 + offset
+  // cycles after P therefore puts the write in A + offset.
+  int restart_offsets [4] = '{-2, -1, 0, 1};
+
+  function automatic string cycle_name(int offset);
+    if (offset < 0) return $sformatf("A-%0d", -offset);
+    if (offset > 0) return $sformatf("A+%0d", offset);
+    return "A";
+  endfunction
+
+  // Which side of the acknowledge the restart fell on, as STATUS shows it
+  function automatic string restart_outcome(logic [15:0] status);
+    case ({status[8], status[1:0]})
+      3'b010: return "load cancelled (write in A or before)";
+      3'b110: return "load finished (write in A+1 or later)";
+      3'b111: return "TABLE_VALID kept under TABLE_BUSY (erratum, write in A-1 or A)";
+      default: return "no outcome of a restart";
+    endcase
+  endfunction
+
+  // Each new load is the victim of the next restart, and the last one runs to its end. An enable
+  // write in every window must be ignored, and irq (only TABLE_DONE is enabled) may rise only for
+  // a load that finished. On revisions 1 and 2 a write in A-1 or A keeps TABLE_VALID, so the four
+  // outcomes there pin both ends of the window. On revision 3 only the step from A to A+1 shows,
+  // and a frame that slips by one cycle fails at one of the two.
+  task automatic restart_at_last_word();
+    logic [15:0] unused;
+    logic [15:0] value;
+    logic [15:0] expected;
+    real last_word;
+    real edge24;
+    real quiet_since;
+    int offset;
+    if (smp_period != 8.0 * core_period || smp_step != 0.0 || wander)
+      fail("bench: restarts need smp_clk at exactly an eighth of core_clk");
+    spi_write(REG_STATUS, 16'h1000);
+    quiet_since = $realtime;
+    for (int i = 0; i <= $size(restart_offsets); i++) begin
+      // late in the load
+      while (table_state != TABLE_LOADING || table_index < TABLE_WORDS - 64) @(sample_captured);
+      spi_read(REG_STATUS, value);
+      if ((value & 16'h1F07) !== 16'h0002)
+        fail($sformatf("STATUS %h near the end of load %0d, expected 0002 (mask 1F07)", value, i));
+      if (irq !== 1'b0 || irq_rise_time > quiet_since) fail($sformatf("irq rose during load %0d", i));
+      if (i == $size(restart_offsets)) break;
+
+      // restart frame
+      offset = restart_offsets[i];
+      while (table_index < TABLE_WORDS - 24) @(sample_captured);
+      last_word = $realtime + (TABLE_WORDS - table_index) * smp_period;
+      edge24 = core_last_rise + $floor((last_word - core_last_rise) / core_period) * core_period
+               + (2.5 + offset) * core_period;
+      #(edge24 - SPI_LEAD - 23.0 * SPI_PERIOD - $realtime);
+      spi_transfer({1'b0, REG_COMMAND, COMMAND_TABLE_LOAD, 40'h0}, 24, unused);
+      if (table_end_time < last_word - 1.0 || table_end_time > last_word + 1.0)
+        fail($sformatf("word 4095 of load %0d was captured at %0.3f ns, planned for %0.3f ns", i,
+                       table_end_time, last_word));
+
+      // The bench notes the command only now, because an armed table stream would replace the
+      // last words of the running load. The converter stream waits for the last load.
+      note_write(REG_COMMAND, COMMAND_TABLE_LOAD, edge24);
+      stream_armed = 1'b0;
+      stream_after_table = 1'b1;
+
+      // window
+      expected = (offset > 0) ? 16'h0102 : 16'h0002;
+      spi_read(REG_STATUS, value);
+      $display("restart in %s, edge 24 %0.1f ns after word 4095: STATUS %h, %s", cycle_name(offset),
+               edge24 - last_word, value, restart_outcome(value));
+      if ((value & 16'h1F07) !== expected)
+        fail($sformatf("restart in %s: STATUS %h, expected %h (mask 1F07), %s", cycle_name(offset), value,
+                       expected, restart_outcome(value)));
+      if (irq !== expected[8]) fail($sformatf("restart in %s: irq is %b", cycle_name(offset), irq));
+      spi_write(REG_CHANNEL_ENABLE0 + i, 16'hFFFF);
+      spi_expect(REG_CHANNEL_ENABLE0 + i, 16'h0000);
+      spi_expect(REG_STATUS, expected | 16'h1000, 16'h1F07);
+      spi_write(REG_STATUS, 16'h1100);
+      spi_expect(REG_STATUS, 16'h0002, 16'h1F07);
+      if (irq !== 1'b0) fail($sformatf("restart in %s: irq high after the clear", cycle_name(offset)));
+      quiet_since = $realtime;
+    end
+
+    finish_table_load();
+    if (irq_rise_time < table_end_time) fail("irq did not rise at the end of the last load");
+  endtask
+
+  // Table load, noise writes and enables from reset, with R = 0, restarts and a noise change.
   task automatic test_bringup();
     load_case("bringup");
     power_up(2, 0.52);
@@ -1037,7 +1136,8 @@
     spi_write(REG_IRQ_ENABLE, 16'h0100);
     spi_write(REG_CHANNEL_ENABLE0, 16'hFFFF);
     spi_expect(REG_CHANNEL_ENABLE0, 16'h0000);
-    table_load_with_setup(1'b1, 40);
+    table_load_with_setup(1'b1, 40, 1'b0);
+    restart_at_last_word();
     if (irq !== 1'b1) fail("irq low after TABLE_DONE with its enable set");
     spi_write(REG_STATUS, 16'h0100);
     #(WRITE_SETTLE);
diff -ruN a/tb/unit/tb_control.sv b/tb/unit/tb_control.sv
--- a/tb/unit/tb_control.sv
+++ b/tb/unit/tb_control.sv
@@ -201,7 +201,7 @@
     // first access right after reset: spi_cs_n has been high, so it is accepted
     spi_write(7'h10, 16'hA5C3);
     expect_read(7'h10, 16'hA5C3, "first write after reset");
-    expect_read(7'h00, 16'h5F32, "ID");
+    expect_read(7'h00, 16'h5F33, "ID");
     expect_read(7'h40, 16'h0000, "unlisted address");
 
     // read/write registers and their widths, each write followed at once by its read

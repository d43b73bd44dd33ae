Testbench copies for metal revision 2: ID 0x5F32, STATUS bit 12 ENABLE_IGNORED and IRQ_ENABLE bit 12.
The chip bench's testmode run goes on with the enable_ignored test, since the run list is full at twelve.

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -82,7 +82,7 @@
       "+test=phase",
       "+test=ppm",
       "+test=clocks",
-      "+test=testmode",
+      "+test=testmode,enable_ignored",
       "+test=races"
     ]
   },
diff -ruN a/tb/bist_fault_tb.sv b/tb/bist_fault_tb.sv
--- a/tb/bist_fault_tb.sv
+++ b/tb/bist_fault_tb.sv
@@ -35,7 +35,7 @@
   localparam logic [6:0] REG_NOISE_Q_AMPLITUDE = 7'h25;
   localparam logic [6:0] REG_NOISE_COMMAND = 7'h26;
 
-  localparam logic [15:0] CHIP_ID = 16'h5F31;
+  localparam logic [15:0] CHIP_ID = 16'h5F32;
   localparam logic [15:0] COMMAND_TABLE_LOAD = 16'h0001;
   localparam logic [15:0] COMMAND_BIST = 16'h0002;
   localparam logic [15:0] STATUS_TABLE_VALID = 16'h0001;
@@ -44,6 +44,7 @@
   localparam logic [15:0] STATUS_TABLE_DONE = 16'h0100;
   localparam logic [15:0] STATUS_BIST_DONE = 16'h0200;
   localparam logic [15:0] STATUS_BIST_FAIL = 16'h0400;
+  localparam logic [15:0] STATUS_ENABLE_IGNORED = 16'h1000;
 
   // BIST_RESULT bit order
   localparam string MEMORY_NAMES [MEMORIES] =
@@ -285,11 +286,12 @@
     int records_at_start;
     what = $sformatf("BIST %0d", round);
     spi_write(REG_COMMAND, COMMAND_BIST);
-    spi_expect(REG_STATUS, STATUS_BIST_BUSY, 16'h0007, {what, " started"});
+    spi_expect(REG_STATUS, STATUS_BIST_BUSY, 16'h1007, {what, " started"});
     spi_expect(REG_BIST_RESULT, 16'h0000, 16'hFFFF, {what, " result cleared"});
     check_enables_clear({what, " running"});
     spi_write(REG_CHANNEL_ENABLE0, 16'hFFFF);
     spi_expect(REG_CHANNEL_ENABLE0, 16'h0000, 16'hFFFF, {what, " enable write ignored"});
+    spi_expect(REG_STATUS, STATUS_BIST_BUSY | STATUS_ENABLE_IGNORED, 16'h1007, {what, " ignored enable write flagged"});
 
     // Updates in flight at the command may still send records within the latency bound.
     repeat (LATENCY_CYCLES + 8) @(posedge core_clk);
@@ -304,9 +306,10 @@
     check_enables_clear({what, " done"});
     spi_write(REG_CHANNEL_ENABLE0, 16'hFFFF);
     spi_expect(REG_CHANNEL_ENABLE0, 16'h0000, 16'hFFFF, {what, " enable write without tables"});
+    spi_expect(REG_STATUS, STATUS_ENABLE_IGNORED, STATUS_ENABLE_IGNORED, {what, " enable write without tables flagged"});
 
-    spi_write(REG_STATUS, STATUS_BIST_DONE | STATUS_BIST_FAIL);
-    spi_expect(REG_STATUS, 16'h0000, 16'h0F0F, {what, " sticky bits cleared"});
+    spi_write(REG_STATUS, STATUS_BIST_DONE | STATUS_BIST_FAIL | STATUS_ENABLE_IGNORED);
+    spi_expect(REG_STATUS, 16'h0000, 16'h1F0F, {what, " sticky bits cleared"});
     if (irq !== 1'b0) fail($sformatf("%s: irq high after BIST_FAIL was cleared", what));
   endtask
 
diff -ruN a/tb/edge_tb.sv b/tb/edge_tb.sv
--- a/tb/edge_tb.sv
+++ b/tb/edge_tb.sv
@@ -39,16 +39,17 @@
   localparam logic [6:0] REG_THETA_STEP_HIGH = 7'h10;
   localparam logic [6:0] REG_THETA_STEP_LOW = 7'h11;
   localparam logic [6:0] REG_THETA_OFFSET = 7'h12;
-  localparam logic [15:0] CHIP_ID = 16'h5F31;
+  localparam logic [15:0] CHIP_ID = 16'h5F32;
   localparam logic [15:0] COMMAND_TABLE_LOAD = 16'h0001;
   localparam logic [15:0] COMMAND_BIST = 16'h0002;
   localparam logic [15:0] IRQ_ALL = 16'h0F00;
-  localparam logic [15:0] STATUS_MASK = 16'h0F0F;
+  localparam logic [15:0] STATUS_MASK = 16'h1F0F;
   localparam logic [15:0] STATUS_TABLE_VALID = 16'h0001;
   localparam logic [15:0] STATUS_TABLE_BUSY = 16'h0002;
   localparam logic [15:0] STATUS_BIST_BUSY = 16'h0004;
   localparam logic [15:0] STATUS_TABLE_DONE = 16'h0100;
   localparam logic [15:0] STATUS_BIST_DONE = 16'h0200;
+  localparam logic [15:0] STATUS_ENABLE_IGNORED = 16'h1000;
 
   // pins
   logic core_clk = 1'b0;
@@ -608,6 +609,8 @@
     // a CHANNEL_ENABLE write is ignored while TABLE_BUSY is set
     spi_write(REG_CHANNEL_ENABLE0 + 2, 16'hFFFF);
     expect_register(REG_CHANNEL_ENABLE0 + 2, 16'h0000);
+    expect_register(REG_STATUS, STATUS_TABLE_BUSY | STATUS_ENABLE_IGNORED, STATUS_MASK);
+    spi_write(REG_STATUS, STATUS_ENABLE_IGNORED);
     setup_writes(with_theta);
     expect_register(REG_STATUS, STATUS_TABLE_BUSY, STATUS_MASK);
     deadline = $realtime + real'(TABLE_WORDS + 64) * smp_period;
@@ -899,6 +902,8 @@
     // ignored while BIST_BUSY is set
     spi_write(REG_CHANNEL_ENABLE0, 16'h1000);
     expect_register(REG_CHANNEL_ENABLE0, 16'h0000);
+    expect_register(REG_STATUS, STATUS_BIST_BUSY | STATUS_ENABLE_IGNORED, 16'h1007);
+    spi_write(REG_STATUS, STATUS_ENABLE_IGNORED);
     spi_write(REG_COMMAND, COMMAND_TABLE_LOAD);
     done_time = -1.0;
     status_reported = 1'b0;
@@ -939,7 +944,7 @@
     spi_write_irq(REG_STATUS, STATUS_BIST_DONE, 0);
     // the tables are gone: enables are ignored, samples get no record
     spi_write(REG_CHANNEL_ENABLE0, 16'hFFFF);
-    check_end_state(16'h0000);
+    check_end_state(STATUS_ENABLE_IGNORED);
   endtask
 
   // ------------------------------------------------------------ table_idle
@@ -955,6 +960,8 @@
     spi_write_irq(REG_IRQ_ENABLE, IRQ_ALL, 0);
     spi_write(REG_CHANNEL_ENABLE0, 16'hFFFF);
     expect_register(REG_CHANNEL_ENABLE0, 16'h0000);
+    expect_register(REG_STATUS, STATUS_ENABLE_IGNORED);
+    spi_write(REG_STATUS, STATUS_ENABLE_IGNORED);
     sync_after_table = 1'b1;
     table_load(1'b1);
 
diff -ruN a/tb/reset_x_tb.sv b/tb/reset_x_tb.sv
--- a/tb/reset_x_tb.sv
+++ b/tb/reset_x_tb.sv
@@ -10,7 +10,7 @@
   localparam real RESET_AT = 20.0;
   localparam real SETTLE = 1.0;
   localparam real RUN_AFTER = 3000.0;
-  localparam logic [15:0] CHIP_ID = 16'h5F31;
+  localparam logic [15:0] CHIP_ID = 16'h5F32;
   localparam int OUTPUTS = 20;
 
   logic core_clk = 1'b0;
@@ -181,6 +181,11 @@
       errors++;
       $display("RESET STATUS reads %h after reset, expected 0000", value);
     end
+    spi_read(7'h03, value);
+    if (value !== 16'h0000) begin
+      errors++;
+      $display("RESET IRQ_ENABLE reads %h after reset, expected 0000", value);
+    end
     report();
     $finish;
   end
diff -ruN a/tb/sfm_chip_tb.sv b/tb/sfm_chip_tb.sv
--- a/tb/sfm_chip_tb.sv
+++ b/tb/sfm_chip_tb.sv
@@ -38,7 +38,7 @@
   localparam logic [6:0] REG_NOISE_COMMAND = 7'h26;
   localparam logic [6:0] REG_LAST = 7'h7F;
 
-  localparam logic [15:0] CHIP_ID = 16'h5F31;
+  localparam logic [15:0] CHIP_ID = 16'h5F32;
   localparam logic [15:0] COMMAND_TABLE_LOAD = 16'h0001;
   localparam logic [15:0] COMMAND_BIST = 16'h0002;
   localparam logic [15:0] COMMAND_CLEAR_DROPS = 16'h0004;
@@ -214,7 +214,7 @@
   bit table_valid_shadow;
   bit table_busy_shadow;
   bit bist_busy_shadow;
-  logic [3:0] irq_enable_shadow;
+  logic [4:0] irq_enable_shadow;
   real irq_change_time = -1.0e9;
   logic [5:0] noise_channel_shadow;
 
@@ -687,12 +687,12 @@
           for (int c = 0; c < CHANNELS; c++) change_enable(c, 1'b0, at);
         end
       end
-      REG_STATUS: if (value[11:8] != 0) begin
+      REG_STATUS: if (value[12:8] != 0) begin
         irq_change_time = at;
-        sticky_known &= ~value[11:8];
+        sticky_known &= ~value[12:8];
       end
       REG_IRQ_ENABLE: begin
-        irq_enable_shadow = value[11:8];
+        irq_enable_shadow = value[12:8];
         irq_change_time = at;
       end
       REG_NOISE_CHANNEL: noise_channel_shadow = value[5:0];
@@ -705,6 +705,10 @@
       for (int j = 0; j < 16; j++)
         if (value[j] != enable_new[first + j]) change_enable(first + j, value[j], at);
     end
+    // an ignored enable write sets ENABLE_IGNORED
+    if (address >= REG_CHANNEL_ENABLE0 && address <= REG_CHANNEL_ENABLE0 + 3
+        && !(table_valid_shadow && !table_busy_shadow && !bist_busy_shadow))
+      irq_change_time = at;
   endfunction
 
   task automatic spi_write(logic [6:0] address, logic [15:0] value);
@@ -744,15 +748,16 @@
 
   // Sticky bits as last read, and the events that may still set one: a table load or BIST
   // from its command until STATUS shows it finished, drops only in runs that allow losses.
-  bit [3:0] sticky_known = 4'b0000;
-  bit [3:0] event_possible = 4'b0000;
+  // ENABLE_IGNORED (bit 4 here) is set by a host write alone, so it is never merely possible.
+  bit [4:0] sticky_known = 5'b00000;
+  bit [4:0] event_possible = 5'b00000;
 
   function automatic void check_irq_against(logic [15:0] status);
     bit lowest;
     bit highest;
     if (!status[STATUS_TABLE_BUSY]) event_possible[0] = 1'b0;
     if (!status[STATUS_BIST_BUSY]) event_possible[2:1] = 2'b00;
-    sticky_known = status[11:8];
+    sticky_known = status[12:8];
     lowest = |(sticky_known & irq_enable_shadow);
     highest = |((sticky_known | event_possible) & irq_enable_shadow);
     if (irq === lowest || irq === highest) return;
@@ -794,10 +799,10 @@
     table_valid_shadow = 1'b0;
     table_busy_shadow = 1'b0;
     bist_busy_shadow = 1'b0;
-    irq_enable_shadow = 4'b0000;
+    irq_enable_shadow = 5'b00000;
     noise_channel_shadow = 6'd0;
-    event_possible = 4'b0000;
-    sticky_known = 4'b0000;
+    event_possible = 5'b00000;
+    sticky_known = 5'b00000;
     clear_enables_now();
     for (int i = 0; i < waiting.size(); i++) pending[waiting[i].channel]--;
     waiting.delete();
@@ -1190,7 +1195,7 @@
 
   function automatic logic [15:0] rw_mask(logic [6:0] address);
     case (address)
-      REG_IRQ_ENABLE: return 16'h0F00;
+      REG_IRQ_ENABLE: return 16'h1F00;
       REG_NOISE_CHANNEL: return 16'h003F;
       7'h1A, 7'h1B, 7'h1C, 7'h22, 7'h23, 7'h24, 7'h25: return 16'h0FFF;
       default: return 16'hFFFF;
@@ -1566,20 +1571,165 @@
     spi_expect(REG_STATUS, 16'h0002, 16'h0107);
   endtask
 
+  // ENABLE_IGNORED from each condition that makes a CHANNEL_ENABLE write ignored: no tables
+  // after reset, TABLE_BUSY and BIST_BUSY. The channels then run the workload vectors, so the
+  // accepted enable writes of its plan are checked as well. The test is a list of steps run by
+  // one loop, because Verilator copies a task's body into every place that calls it.
+  localparam logic [15:0] ENABLE_IGNORED = 16'h1000;
+
+  typedef enum {STEP_WRITE, STEP_READ, STEP_IRQ, STEP_LOADING, STEP_SETUP, STEP_FINISH_TABLE, STEP_EVENTS,
+                STEP_RESET} step_kind_t;
+
+  typedef struct {
+    step_kind_t kind;
+    logic [6:0] address;
+    logic [15:0] value;
+    logic [15:0] mask;
+    string what;
+  } step_t;
+
+  step_t steps [$];
+
+  function automatic void add_write(logic [6:0] address, logic [15:0] value);
+    steps.push_back('{kind: STEP_WRITE, address: address, value: value, mask: 16'hFFFF, what: ""});
+  endfunction
+
+  function automatic void add_read(logic [6:0] address, logic [15:0] value, logic [15:0] mask, string what);
+    steps.push_back('{kind: STEP_READ, address: address, value: value, mask: mask, what: what});
+  endfunction
+
+  function automatic void add_irq(bit level, string what);
+    steps.push_back('{kind: STEP_IRQ, address: 7'h00, value: 16'(level), mask: 16'h0001, what: what});
+  endfunction
+
+  function automatic void add_action(step_kind_t kind);
+    steps.push_back('{kind: kind, address: 7'h00, value: 16'h0000, mask: 16'h0000, what: ""});
+  endfunction
+
+  // A clear in the frame right after an ignored write, then an ignored write right after a clear
+  function automatic void add_clear_against_write(logic [6:0] address, logic [15:0] state, string what);
+    add_write(address, 16'hFFFF);
+    add_write(REG_STATUS, ENABLE_IGNORED);
+    add_read(REG_STATUS, state, 16'h1F07, {what, ", clear right after an ignored write"});
+    add_irq(1'b0, {what, ", clear right after an ignored write"});
+    add_write(REG_STATUS, ENABLE_IGNORED);
+    add_write(address, 16'hFFFF);
+    add_read(REG_STATUS, state | ENABLE_IGNORED, 16'h1F07, {what, ", ignored write right after a clear"});
+    add_irq(1'b1, {what, ", ignored write right after a clear"});
+  endfunction
+
+  task automatic run_steps();
+    logic [15:0] value;
+    foreach (steps[i]) begin
+      case (steps[i].kind)
+        STEP_WRITE: spi_write(steps[i].address, steps[i].value);
+        STEP_READ: begin
+          spi_read(steps[i].address, value);
+          if ((value & steps[i].mask) !== (steps[i].value & steps[i].mask))
+            fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", steps[i].what, steps[i].address,
+                           value, steps[i].value, steps[i].mask));
+        end
+        STEP_IRQ: begin
+          #(WRITE_SETTLE);
+          if (irq !== steps[i].value[0]) fail($sformatf("%s: irq is %b, expected %b", steps[i].what, irq, steps[i].value[0]));
+        end
+        STEP_LOADING: while (table_state != TABLE_LOADING) @(posedge smp_clk);
+        STEP_SETUP: run_setup_writes();
+        STEP_FINISH_TABLE: finish_table_load();
+        STEP_EVENTS: run_events();
+        STEP_RESET: begin
+          pulse_reset();
+          wait_after_reset();
+        end
+        default: fail("bench: unknown step");
+      endcase
+    end
+    steps.delete();
+  endtask
+
+  task automatic test_enable_ignored();
+    logic [6:0] other [6] = '{7'h00, 7'h07, 7'h0C, 7'h18, 7'h28, 7'h48};
+    load_case("workload");
+    stream_after_table = 1'b1;
+    power_up(3, 0.47);
+    wait_after_reset();
+
+    // reset values
+    add_read(REG_ID, CHIP_ID, 16'hFFFF, "ID");
+    add_read(REG_STATUS, 16'h0000, 16'hFFFF, "STATUS after reset");
+    add_read(REG_IRQ_ENABLE, 16'h0000, 16'hFFFF, "IRQ_ENABLE after reset");
+
+    // no tables: every enable register sets the bit, and only bit 12 of IRQ_ENABLE passes it
+    add_write(REG_IRQ_ENABLE, 16'h0F00);
+    for (int k = 0; k < 4; k++) begin
+      add_write(REG_CHANNEL_ENABLE0 + k, 16'hFFFF);
+      add_read(REG_CHANNEL_ENABLE0 + k, 16'h0000, 16'hFFFF, "enable write without tables");
+      add_read(REG_STATUS, ENABLE_IGNORED, 16'hFFFF, "enable write without tables");
+      add_irq(1'b0, "ENABLE_IGNORED with IRQ_ENABLE 0F00");
+      add_write(REG_STATUS, 16'h0F00);
+      add_read(REG_STATUS, ENABLE_IGNORED, 16'hFFFF, "clear of bits 11:8 alone");
+      add_write(REG_STATUS, ENABLE_IGNORED);
+      add_read(REG_STATUS, 16'h0000, 16'hFFFF, "clear of ENABLE_IGNORED");
+    end
+    foreach (other[i]) add_write(other[i], 16'hFFFF);
+    add_read(REG_STATUS, 16'h0000, 16'hFFFF, "writes to other addresses");
+
+    // irq with and without its enable
+    add_write(REG_CHANNEL_ENABLE0, 16'h0001);
+    add_irq(1'b0, "ENABLE_IGNORED with IRQ_ENABLE 0F00");
+    add_write(REG_IRQ_ENABLE, 16'h1000);
+    add_read(REG_IRQ_ENABLE, 16'h1000, 16'hFFFF, "IRQ_ENABLE bit 12");
+    add_irq(1'b1, "ENABLE_IGNORED with IRQ_ENABLE 1000");
+    add_write(REG_IRQ_ENABLE, 16'h0000);
+    add_irq(1'b0, "ENABLE_IGNORED with IRQ_ENABLE 0000");
+    add_write(REG_IRQ_ENABLE, 16'h1000);
+    add_irq(1'b1, "ENABLE_IGNORED enabled again");
+    add_clear_against_write(REG_CHANNEL_ENABLE0 + 1, 16'h0000, "no tables");
+    add_write(REG_STATUS, ENABLE_IGNORED);
+    add_irq(1'b0, "ENABLE_IGNORED cleared");
+
+    // TABLE_BUSY, with the load running
+    add_write(REG_COMMAND, COMMAND_TABLE_LOAD);
+    add_read(REG_STATUS, 16'h0002, 16'h1F07, "table load started");
+    add_action(STEP_LOADING);
+    add_write(REG_CHANNEL_ENABLE0 + 2, 16'hFFFF);
+    add_read(REG_STATUS, 16'h1002, 16'h1F07, "enable write during the table load");
+    add_irq(1'b1, "enable write during the table load");
+    add_clear_against_write(REG_CHANNEL_ENABLE0 + 3, 16'h0002, "table load");
+    add_write(REG_STATUS, ENABLE_IGNORED);
+    add_read(REG_STATUS, 16'h0002, 16'h1F07, "clear during the table load");
+    add_action(STEP_SETUP);
+    add_action(STEP_FINISH_TABLE);
+    add_write(REG_STATUS, 16'h0100);
+
+    // accepted writes of all four registers
+    add_action(STEP_EVENTS);
+    for (int k = 0; k < 4; k++) add_read(REG_CHANNEL_ENABLE0 + k, 16'hFFFF, 16'hFFFF, "accepted enable write");
+    add_read(REG_STATUS, 16'h0001, 16'h1F07, "accepted enable writes");
+    add_irq(1'b0, "accepted enable writes");
+
+    // BIST_BUSY, started while the channels run
+    add_write(REG_COMMAND, COMMAND_BIST);
+    add_read(REG_STATUS, 16'h0004, 16'h1F07, "BIST started");
+    add_write(REG_CHANNEL_ENABLE0 + 1, 16'h00FF);
+    add_read(REG_STATUS, 16'h1004, 16'h1F07, "enable write during BIST");
+    add_irq(1'b1, "enable write during BIST");
+    add_clear_against_write(REG_CHANNEL_ENABLE0, 16'h0004, "BIST");
+
+    // reset with the bit set
+    add_read(REG_STATUS, 16'h1004, 16'h1F07, "before the reset");
+    add_action(STEP_RESET);
+    add_read(REG_STATUS, 16'h0000, 16'hFFFF, "STATUS after a reset with ENABLE_IGNORED set");
+    add_read(REG_IRQ_ENABLE, 16'h0000, 16'hFFFF, "IRQ_ENABLE after a reset with bit 12 set");
+    add_irq(1'b0, "after the reset");
+    run_steps();
+  endtask
+
   // ------------------------------------------------------------ main
 
-  initial begin : main
-    real period;
-    int unsigned seed;
-    if ($value$plusargs("test=%s", test_name)) ;
-    if ($value$plusargs("period_ns=%f", period)) core_period = period;
-    if ($value$plusargs("seed=%d", seed)) random_state = 32'h9E37_79B9 ^ seed;
-    reset_scoreboard();
-    reset_bench_state();
-    on_bus = '{frame: 1'b0, data: 16'h8000, tag: NONE, g: NONE, episode: NONE, update: NONE,
-               required: 1'b0, optional: 1'b0, first: 1'b0, table_word: 1'b0};
-    $display("test %s, core_clk %0.3f ns", test_name, core_period);
-    case (test_name)
+  // A run may chain tests, as in +test=testmode,enable_ignored, since the bench's run list is full.
+  task automatic run_test(string name);
+    case (name)
       "workload": test_workload();
       "quarter": test_quarter();
       "idle": test_idle();
@@ -1592,8 +1742,32 @@
       "clocks": test_clocks();
       "testmode": test_testmode();
       "races": test_races();
-      default: fail({"unknown test ", test_name});
+      "enable_ignored": test_enable_ignored();
+      default: fail({"unknown test ", name});
     endcase
+  endtask
+
+  initial begin : main
+    real period;
+    int unsigned seed;
+    if ($value$plusargs("test=%s", test_name)) ;
+    if ($value$plusargs("period_ns=%f", period)) core_period = period;
+    if ($value$plusargs("seed=%d", seed)) random_state = 32'h9E37_79B9 ^ seed;
+    reset_scoreboard();
+    reset_bench_state();
+    on_bus = '{frame: 1'b0, data: 16'h8000, tag: NONE, g: NONE, episode: NONE, update: NONE,
+               required: 1'b0, optional: 1'b0, first: 1'b0, table_word: 1'b0};
+    $display("test %s, core_clk %0.3f ns", test_name, core_period);
+    begin
+      int start;
+      start = 0;
+      for (int i = 0; i <= test_name.len(); i++) begin
+        if (i == test_name.len() || test_name[i] == ",") begin
+          run_test(test_name.substr(start, i - 1));
+          start = i + 1;
+        end
+      end
+    end
     drain();
     finish();
   end
diff -ruN a/tb/unit/tb_control.sv b/tb/unit/tb_control.sv
--- a/tb/unit/tb_control.sv
+++ b/tb/unit/tb_control.sv
@@ -178,7 +178,7 @@
   endtask
 
   int rw_addr [11] = '{7'h03, 7'h10, 7'h11, 7'h12, 7'h18, 7'h19, 7'h1A, 7'h1B, 7'h1C, 7'h20, 7'h21};
-  logic [15:0] rw_mask [11] = '{16'h0F00, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF,
+  logic [15:0] rw_mask [11] = '{16'h1F00, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF,
                                 16'h0FFF, 16'h0FFF, 16'h0FFF, 16'h003F, 16'hFFFF};
 
   initial begin
@@ -197,7 +197,7 @@
     // first access right after reset: spi_cs_n has been high, so it is accepted
     spi_write(7'h10, 16'hA5C3);
     expect_read(7'h10, 16'hA5C3, "first write after reset");
-    expect_read(7'h00, 16'h5F31, "ID");
+    expect_read(7'h00, 16'h5F32, "ID");
     expect_read(7'h40, 16'h0000, "unlisted address");
 
     // read/write registers and their widths, each write followed at once by its read
@@ -226,7 +226,9 @@
     expect_read(7'h08, 16'h0000, "enable without tables");
     @(posedge clk) #1 table_done = 1;
     @(posedge clk) #1 table_done = 0;
-    expect_read(7'h02, 16'h0101, "status after table done");
+    expect_read(7'h02, 16'h1101, "status after table done");
+    spi_write(7'h02, 16'h1000);
+    expect_read(7'h02, 16'h0101, "ENABLE_IGNORED cleared alone");
     spi_write(7'h08, 16'h00F0);
     spi_write(7'h0B, 16'h8001);
     expect_read(7'h0B, 16'h8001, "enable with tables");
@@ -251,6 +253,39 @@
     spi_write(7'h01, 16'h0004);
     expect_read(7'h04, 16'd0, "DROP_COUNT cleared");
 
+    // ENABLE_IGNORED without tables, its irq enable and its clear
+    spi_write(7'h03, 16'h0F00);
+    spi_write(7'h0A, 16'hFFFF);
+    wait_core(2);
+    check(irq == 0, "irq on ENABLE_IGNORED with IRQ_ENABLE 0F00");
+    expect_read(7'h02, 16'h1000, "ENABLE_IGNORED without tables");
+    spi_write(7'h03, 16'h1000);
+    wait_core(2);
+    check(irq == 1, "irq on ENABLE_IGNORED");
+    expect_read(7'h03, 16'h1000, "IRQ_ENABLE bit 12");
+    spi_write(7'h02, 16'h0F00);
+    expect_read(7'h02, 16'h1000, "ENABLE_IGNORED after a clear of the other bits");
+    spi_write(7'h02, 16'h1000);
+    wait_core(2);
+    check(irq == 0, "irq after clearing ENABLE_IGNORED");
+    expect_read(7'h02, 16'h0000, "ENABLE_IGNORED cleared");
+
+    // during a table load, then an accepted write
+    table_busy = 1;
+    spi_write(7'h09, 16'h0001);
+    wait_core(2);
+    check(irq == 1, "irq on ENABLE_IGNORED during a table load");
+    expect_read(7'h02, 16'h1002, "ENABLE_IGNORED during a table load");
+    spi_write(7'h02, 16'h1000);
+    @(posedge clk) #1 {table_busy, table_done} = 2'b01;
+    @(posedge clk) #1 table_done = 0;
+    spi_write(7'h0B, 16'h0001);
+    expect_read(7'h02, 16'h0101, "accepted enable write");
+    check(irq == 0, "irq after an accepted enable write");
+    spi_write(7'h0B, 16'h0000);
+    spi_write(7'h02, 16'h0100);
+    spi_write(7'h03, 16'h0000);
+
     // noise word through the staging registers, with engine traffic on u_noise
     engine_traffic = 1;
     spi_write(7'h20, 16'd37);
@@ -279,6 +314,9 @@
     spi_write(7'h01, 16'h0002);
     check(channel_enable == 0 && !table_valid, "BIST start clears enables and TABLE_VALID");
     expect_read(7'h02, 16'h000C, "BIST waits for the engine");
+    spi_write(7'h08, 16'h0001);
+    expect_read(7'h02, 16'h100C, "ENABLE_IGNORED while BIST waits");
+    spi_write(7'h02, 16'h1000);
     engine_busy = 0;
     wait_irq("passing BIST");
     expect_read(7'h02, 16'h0200, "status after a passing BIST");
@@ -301,6 +339,17 @@
     spi_write(7'h02, 16'h0600);
     spi_write(7'h03, 16'h0000);
 
+    // reset clears ENABLE_IGNORED and its enable
+    spi_write(7'h03, 16'h1000);
+    spi_write(7'h08, 16'hFFFF);
+    wait_core(2);
+    check(irq == 1, "irq on ENABLE_IGNORED after BIST");
+    reset_chip(200.0);
+    wait_core(5);
+    check(irq == 0, "irq after reset");
+    expect_read(7'h02, 16'h0000, "STATUS after reset");
+    expect_read(7'h03, 16'h0000, "IRQ_ENABLE after reset");
+
     // mod_sync rising edge gives one pulse
     mod_pulses = 0;
     #(13.3) mod_sync = 1;

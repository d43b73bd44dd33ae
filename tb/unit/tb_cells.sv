// Unit testbench for the clock gate, reset synchronizer and two-flop synchronizer
`timescale 1ns/1ps
module tb_cells;
  logic clk = 0;
  logic enable = 0;
  logic scan_en = 0;
  logic gated_clk;
  logic rst_n = 1;
  logic test_mode = 0;
  logic rst_sync_n;
  logic d = 0;
  logic q_low;
  logic q_high;
  int count = 0;
  int errors = 0;

  clock_gate u_gate (.clk(clk), .enable(enable), .scan_en(scan_en), .gated_clk(gated_clk));
  reset_sync u_reset (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .rst_sync_n(rst_sync_n));
  sync_2ff u_sync_low (.clk(clk), .rst_n(rst_sync_n), .d(d), .q(q_low));
  sync_2ff #(.RESET_VALUE(1'b1)) u_sync_high (.clk(clk), .rst_n(rst_sync_n), .d(d), .q(q_high));

  always #5 clk = ~clk;
  always @(posedge gated_clk) count++;

  task automatic check(input bit cond, input string what);
    if (!cond) begin
      errors++;
      $display("ERROR %0t: %s", $realtime, what);
    end
  endtask

  task automatic edges(input int n);
    repeat (n) @(posedge clk);
    #1;
  endtask

  initial begin
    // clock gate: enable is taken while the clock is low
    edges(3);
    check(count == 0, "gate open while disabled");
    enable = 1;
    edges(4);
    check(count == 4, $sformatf("%0d gated edges, expected 4", count));
    enable = 0;
    count = 0;
    edges(4);
    check(count == 0, "gate open after disable");
    scan_en = 1;
    edges(4);
    check(count == 4, "scan_en does not open the gate");
    scan_en = 0;

    // enable rising while the clock is high passes no partial pulse
    @(posedge clk);
    #2 enable = 1;
    #2 check(gated_clk == 0, "glitch on gated_clk");
    enable = 0;

    // reset: asynchronous assert, release at the second edge
    #3 rst_n = 0;
    #1 check(rst_sync_n == 0, "reset not asserted at once");
    check(q_low == 0 && q_high == 1, "synchronizer reset values");
    #3 rst_n = 1;
    d = 1;
    edges(1);
    check(rst_sync_n == 0, "reset released after one edge");
    edges(1);
    check(rst_sync_n == 1, "reset not released after two edges");
    edges(1);
    check(q_low == 0, "synchronizer passed d after one edge");
    edges(1);
    check(q_low == 1 && q_high == 1, "synchronizer did not pass d after two edges");

    // test mode takes rst_n straight through
    test_mode = 1;
    rst_n = 0;
    #1 check(rst_sync_n == 0, "test mode reset");
    rst_n = 1;
    #1 check(rst_sync_n == 1, "test mode release not immediate");

    if (errors == 0) $display("PASS tb_cells");
    else $fatal(1, "FAIL tb_cells: %0d errors", errors);
    $finish;
  end
endmodule

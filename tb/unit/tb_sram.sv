// Unit testbench for an SRAM wrapper with the kit's SRAM model
`timescale 1ns/1ps
module tb_sram;
  localparam int AW = 9;
  localparam int DW = 64;
  localparam int WORDS = 512;

  logic clk = 0;
  logic rst_n = 1;
  logic eng_req = 0, eng_we = 0, host_req = 0, host_we = 0, host_ack;
  logic [AW-1:0] eng_addr = 0, host_addr = 0, bist_addr = 0;
  logic [DW-1:0] eng_wdata = 0, host_wdata = 0, rdata;
  logic bist_run = 0, bist_fail;
  logic [2:0] bist_op = 0;
  int errors = 0;
  int cycle = 0;

  sram_512x64 dut (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0),
    .eng_req(eng_req), .eng_we(eng_we), .eng_addr(eng_addr), .eng_wdata(eng_wdata),
    .host_req(host_req), .host_we(host_we), .host_addr(host_addr), .host_wdata(host_wdata),
    .host_ack(host_ack), .rdata(rdata),
    .bist_run(bist_run), .bist_addr(bist_addr), .bist_op(bist_op), .bist_fail(bist_fail));

  always #4.3475 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic check(input bit cond, input string what);
    if (!cond) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic eng_access(input bit we, input [AW-1:0] a, input [DW-1:0] d);
    eng_req = 1;
    eng_we = we;
    eng_addr = a;
    eng_wdata = d;
    step();
    eng_req = 0;
    eng_we = 0;
  endtask

  // read with exact latency: request in cycle t, data valid in t+3 and not earlier
  task automatic eng_read_check(input [AW-1:0] a, input [DW-1:0] expect_data);
    logic [DW-1:0] previous;
    previous = rdata;
    eng_access(0, a, 0);
    check(rdata === previous, "rdata changed at t+1");
    step();
    check(rdata === previous, "rdata changed at t+2");
    step();
    check(rdata == expect_data, $sformatf("read %0d: got %h expected %h", a, rdata, expect_data));
  endtask

  task automatic bist_step(input [2:0] op);
    bist_op = op;
    step();
  endtask

  task automatic host_request(input bit we, input [AW-1:0] a, input [DW-1:0] d);
    host_req = 1;
    host_we = we;
    host_addr = a;
    host_wdata = d;
  endtask

  // one March C- run driven the way the controller does it
  task automatic march();
    for (int e = 0; e < 6; e++) begin
      for (int i = 0; i < WORDS; i++) begin
        int a;
        a = (e == 3 || e == 4) ? WORDS - 1 - i : i;
        bist_addr = a[AW-1:0];
        case (e)
          0: bist_step(3'b100);
          1: begin
            bist_step(3'b110);
            bist_step(3'b101);
          end
          2: begin
            bist_step(3'b111);
            bist_step(3'b100);
          end
          3: begin
            bist_step(3'b110);
            bist_step(3'b101);
          end
          4: begin
            bist_step(3'b111);
            bist_step(3'b100);
          end
          default: bist_step(3'b110);
        endcase
      end
    end
    bist_op = 0;
    repeat (5) step();
  endtask

  initial begin
    #1 rst_n = 0;
    repeat (3) step();
    rst_n = 1;
    // a request in the first cycle after reset is not taken
    host_request(1, 7, 64'hdead);
    #0 check(host_ack == 0, "host_ack while wrapper leaves reset");
    step();
    check(host_ack == 1, "host write not taken in second cycle");
    step();
    host_req = 0;

    // engine write and read, latency 3
    eng_access(1, 5, 64'h0123_4567_89ab_cdef);
    eng_access(1, 6, 64'hfedc_ba98_7654_3210);
    eng_read_check(5, 64'h0123_4567_89ab_cdef);
    eng_read_check(6, 64'hfedc_ba98_7654_3210);
    eng_read_check(7, 64'hdead);

    // back-to-back reads, one per cycle
    eng_access(0, 5, 0);
    eng_access(0, 6, 0);
    step();
    check(rdata == 64'h0123_4567_89ab_cdef, "pipelined read 1");
    step();
    check(rdata == 64'hfedc_ba98_7654_3210, "pipelined read 2");

    // rdata holds over a write
    eng_access(1, 9, 64'h1111);
    repeat (3) step();
    check(rdata == 64'hfedc_ba98_7654_3210, "rdata changed after a write");

    // host waits while the engine asks, engine write wins in the same cycle
    host_request(1, 9, 64'h2222);
    eng_req = 1;
    eng_we = 1;
    eng_addr = 10;
    eng_wdata = 64'h3333;
    #0 check(host_ack == 0, "host_ack during engine request");
    step();
    eng_req = 0;
    #0 check(host_ack == 1, "host_ack in the free cycle");
    step();
    host_req = 0;
    eng_read_check(9, 64'h2222);
    eng_read_check(10, 64'h3333);

    // host read returns three cycles after the cycle it is taken
    host_request(0, 10, 0);
    step();
    host_req = 0;
    step();
    step();
    check(rdata == 64'h3333, "host read data");

    // BIST pass
    bist_run = 1;
    march();
    check(bist_fail == 0, "BIST failed on a good memory");
    bist_run = 0;
    step();

    // BIST with one data output bit stuck at 0
    bist_run = 1;
    force dut.u_sram.A_DOUT[37] = 1'b0;
    march();
    check(bist_fail == 1, "BIST missed a stuck-at-0 output bit");
    release dut.u_sram.A_DOUT[37];
    bist_run = 0;
    step();
    check(bist_fail == 0, "bist_fail did not clear after bist_run fell");

    // requests while BIST runs are not taken
    bist_run = 1;
    host_request(1, 11, 0);
    #0 check(host_ack == 0, "host_ack during BIST");
    step();
    host_req = 0;
    bist_run = 0;
    step();

    if (errors == 0) $display("PASS tb_sram");
    else $fatal(1, "FAIL tb_sram: %0d errors", errors);
    $finish;
  end
endmodule

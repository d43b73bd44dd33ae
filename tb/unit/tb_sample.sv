// Unit testbench for the sample port: FIFO crossing, drop rule, overflow and table load
`timescale 1ns/1ps
module tb_sample;
  localparam real CORE_HALF = 4.3475;

  logic clk = 0;
  logic rst_n = 1;
  logic chip_rst_n = 1;
  logic smp_clk = 0;
  logic smp_frame = 0;
  logic [15:0] smp_data = 0;
  logic slot_strobe = 0;
  logic [7:0] theta_now = 0;
  logic offer_valid, drop_pulse, overflow_pulse;
  logic [5:0] offer_channel;
  logic [15:0] offer_sample;
  logic [7:0] offer_theta;
  logic table_start = 0, table_busy, table_done;
  logic [8:0] table_addr;
  logic [63:0] table_wdata;
  logic bes64_req, bes32_req, harm_req;
  logic bes64_ack, bes32_ack, harm_ack;

  sample_port dut (
    .clk(clk), .rst_n(rst_n), .chip_rst_n(chip_rst_n), .test_mode(1'b0), .scan_en(1'b0),
    .smp_clk(smp_clk), .smp_frame(smp_frame), .smp_data(smp_data),
    .slot_strobe(slot_strobe), .prefetch_valid(1'b1), .theta_now(theta_now),
    .offer_valid(offer_valid), .offer_channel(offer_channel), .offer_sample(offer_sample),
    .offer_theta(offer_theta), .drop_pulse(drop_pulse), .overflow_pulse(overflow_pulse),
    .table_start(table_start), .table_busy(table_busy), .table_done(table_done),
    .table_addr(table_addr), .table_wdata(table_wdata),
    .bes64_req(bes64_req), .bes64_ack(bes64_ack), .bes32_req(bes32_req), .bes32_ack(bes32_ack),
    .harm_req(harm_req), .harm_ack(harm_ack));

  int errors = 0;
  int cycle = 0;
  real smp_half = 8 * CORE_HALF;
  real smp_phase = 0.0;
  bit smp_running = 0;
  bit slots_on = 1;
  int slot_count = 0;
  bit engine_busy_rand = 0;

  // sample source state
  int next_seq = 0;
  bit table_mode = 0;
  real capture_time [int];
  int drops = 0, overflows = 0, offers = 0;
  int last_seq = -1;
  int first_seq = -1;
  real max_latency = 0;
  int max_waiting = 0;

  always #(CORE_HALF) clk = ~clk;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    theta_now <= theta_now + 8'd3;
  end

  // slot grid every 8 core cycles
  always @(posedge clk) begin
    slot_count <= (slot_count == 7) ? 0 : slot_count + 1;
    slot_strobe <= slots_on && slot_count == 7;
  end

  // sample clock with a chosen phase and period
  initial begin
    forever begin
      wait (smp_running);
      #(smp_phase);
      while (smp_running) begin
        #(smp_half) smp_clk = 1;
        #(smp_half) smp_clk = 0;
      end
    end
  end

  // the converter launches on the falling edge; frame with sequence numbers divisible by 64
  always @(negedge smp_clk) begin
    if (!table_mode) begin
      smp_frame <= (next_seq % 64) == 0;
      smp_data <= 16'(next_seq) ^ 16'h8000;
    end
  end
  always @(posedge smp_clk) begin
    if (!table_mode) begin
      capture_time[next_seq] = $realtime;
      next_seq++;
    end
  end

  // table memories answer like a wrapper whose engine port is sometimes busy
  logic [63:0] bes64_mem [512];
  logic [31:0] bes32_mem [512];
  logic [63:0] harm_mem [256];
  assign bes64_ack = bes64_req && !engine_busy_rand;
  assign bes32_ack = bes32_req && !engine_busy_rand;
  assign harm_ack = harm_req && !engine_busy_rand;
  always @(posedge clk) begin
    engine_busy_rand <= ($urandom % 4) == 0;
    if (bes64_ack) bes64_mem[table_addr] <= table_wdata;
    if (bes32_ack) bes32_mem[table_addr] <= table_wdata[31:0];
    if (harm_ack) harm_mem[table_addr[7:0]] <= table_wdata;
  end

  // offer checker
  always @(posedge clk) begin
    if (rst_n) begin
      if (drop_pulse) drops++;
      if (overflow_pulse) overflows++;
      if (offer_valid) begin
        int seq;
        real latency;
        seq = int'(offer_sample);
        if (seq < 0) seq += 65536;
        offers++;
        if (seq <= last_seq) begin
          errors++;
          $display("ERROR cycle %0d: offered %0d after %0d", cycle, seq, last_seq);
        end
        if (offer_channel != 6'(seq % 64)) begin
          errors++;
          $display("ERROR cycle %0d: sample %0d tagged %0d", cycle, seq, offer_channel);
        end
        // the offer is seen at the edge that ends its cycle
        latency = ($realtime - capture_time[seq]) / (2 * CORE_HALF);
        if (latency > max_latency) max_latency = latency;
        if (first_seq < 0) first_seq = seq;
        last_seq = seq;
      end
      if (slot_strobe && int'(dut.waiting) > max_waiting) max_waiting = int'(dut.waiting);
    end
  end

  // after every slot no more than three entries remain, one of them offered
  always @(posedge clk) begin
    if (rst_n && !table_busy && offer_valid && int'(dut.waiting) > 2) begin
      errors++;
      $display("ERROR cycle %0d: %0d entries wait after a slot", cycle, dut.waiting);
    end
  end

  task automatic wait_core(input int n);
    repeat (n) @(posedge clk);
    #1;
  endtask

  task automatic start(input real phase, input real ppm);
    #1;
    smp_running = 0;
    chip_rst_n = 0;
    rst_n = 0;
    wait_core(30);
    smp_phase = phase;
    smp_half = 8 * CORE_HALF * (1.0 - ppm * 1e-6);
    smp_running = 1;
    next_seq = 0;
    last_seq = -1;
    first_seq = -1;
    drops = 0;
    overflows = 0;
    offers = 0;
    max_latency = 0;
    max_waiting = 0;
    capture_time.delete();
    wait_core(3);
    chip_rst_n = 1;
    wait_core(2);
    rst_n = 1;
  endtask

  // every accepted sample is offered, dropped or lost to overflow, once
  // counting starts at the first frame that the open write side took
  task automatic settle_and_account(input string name);
    int total;
    smp_running = 0;
    wait_core(200);
    total = next_seq - (first_seq / 64) * 64;
    $display("%s: sent %0d offered %0d dropped %0d overflow %0d, max latency %0.1f cycles, max waiting %0d",
             name, total, offers, drops, overflows, max_latency, max_waiting);
    if (offers + drops + overflows != total) begin
      errors++;
      $display("ERROR %s: accounting %0d + %0d + %0d != %0d", name, offers, drops, overflows, total);
    end
  endtask

  initial begin
    // nominal rate over the eight phases and random ones in between
    for (int p = 0; p < 12; p++) begin
      real phase;
      phase = (p < 8) ? p * 2 * CORE_HALF + 0.3 : ($urandom % 69560) / 1000.0;
      start(phase, 0);
      wait_core(64 * 8 * 5);
      settle_and_account($sformatf("nominal phase %0.2f ns", phase));
      if (drops != 0 || overflows != 0) begin
        errors++;
        $display("ERROR: drop at nominal rate");
      end
      if (max_latency > 20.0) begin
        errors++;
        $display("ERROR: latency %0.1f at nominal rate", max_latency);
      end
    end

    // two percent fast, the drop rule bounds the backlog
    start(1.7, 20000);
    wait_core(64 * 8 * 4);
    settle_and_account("fast clock");
    if (drops == 0) begin
      errors++;
      $display("ERROR: no drop with a fast sample clock");
    end
    if (max_latency > 36.0) begin
      errors++;
      $display("ERROR: latency %0.1f with drops", max_latency);
    end

    // slow clock leaves bubbles and drops nothing
    start(5.0, -20000);
    wait_core(64 * 8 * 4);
    settle_and_account("slow clock");
    if (drops != 0) begin
      errors++;
      $display("ERROR: drop with a slow sample clock");
    end

    // slots stop long enough to fill the FIFO, then resume
    start(11.0, 0);
    wait_core(64 * 8);
    slots_on = 0;
    wait_core(8 * 14);
    slots_on = 1;
    wait_core(64 * 8);
    settle_and_account("stalled slots");
    if (overflows == 0 || drops == 0) begin
      errors++;
      $display("ERROR: stall gave overflow %0d, drops %0d", overflows, drops);
    end

    // the write side stays closed until the core has left reset
    smp_running = 0;
    chip_rst_n = 0;
    rst_n = 0;
    wait_core(10);
    next_seq = 0;
    last_seq = -1;
    first_seq = -1;
    max_latency = 0;
    offers = 0;
    drops = 0;
    overflows = 0;
    smp_phase = 3.3;
    smp_running = 1;
    wait_core(3);
    chip_rst_n = 1;
    wait_core(64 * 8 + 40);
    if (dut.write_bin != 0) begin
      errors++;
      $display("ERROR: FIFO written while the core side is in reset");
    end
    rst_n = 1;
    wait_core(64 * 8 * 2);
    if (offers == 0 || last_seq < 64) begin
      errors++;
      $display("ERROR: no samples after the core left reset");
    end
    settle_and_account("core reset held");

    // reset for 200 ns in mid-traffic, asserted in each core cycle of a sample period
    start(23.1, 0);
    wait_core(64 * 8);
    for (int k = 0; k < 8; k++) begin
      @(posedge smp_clk);
      #(k * 2 * CORE_HALF + 1.0);
      chip_rst_n = 0;
      rst_n = 0;
      last_seq = -1;
      first_seq = -1;
      offers = 0;
      drops = 0;
      overflows = 0;
      max_latency = 0;
      #(200.0);
      chip_rst_n = 1;
      wait_core(2);
      rst_n = 1;
      wait_core(64 * 8 * 2);
      if (first_seq % 64 != 0 || offers < 64 || drops != 0 || overflows != 0 || max_latency > 20.0) begin
        errors++;
        $display("ERROR: after a reset at cycle %0d of a sample: first %0d, %0d offers, %0d drops, latency %0.1f",
                 k, first_seq, offers, drops, max_latency);
      end
    end
    settle_and_account("reset in mid-traffic");

    // table load with junk ahead of the frame and a restart part way
    begin
      logic [15:0] words [4096];
      int mismatches = 0;
      for (int i = 0; i < 4096; i++) words[i] = 16'($urandom);
      start(7.7, 0);
      wait_core(64 * 8);
      @(posedge clk) #1 table_start = 1;
      @(posedge clk) #1 table_start = 0;
      table_mode = 1;
      for (int pass = 0; pass < 2; pass++) begin
        int count;
        count = (pass == 0) ? 1000 : 4096;
        // a few words without a frame first
        repeat (5) begin
          @(negedge smp_clk);
          smp_frame <= 0;
          smp_data <= 16'hbeef;
        end
        for (int i = 0; i < count; i++) begin
          @(negedge smp_clk);
          smp_frame <= (i == 0);
          smp_data <= (pass == 0) ? 16'h5555 : words[i];
        end
      end
      @(negedge smp_clk);
      smp_frame <= 0;
      smp_data <= 16'h1234;
      fork
        begin
          @(posedge table_done);
        end
        begin
          wait_core(2000);
          errors++;
          $display("ERROR: table load did not finish");
        end
      join_any
      disable fork;
      wait_core(2);
      if (table_busy) begin
        errors++;
        $display("ERROR: table_busy after table_done");
      end
      for (int d = 0; d < 512; d++) begin
        if (bes64_mem[d] != {words[4*d+3], words[4*d+2], words[4*d+1], words[4*d]}) mismatches++;
        if (bes32_mem[d] != {words[2048+2*d+1], words[2048+2*d]}) mismatches++;
      end
      for (int d = 0; d < 256; d++) begin
        if (harm_mem[d] != {words[3072+4*d+3], words[3072+4*d+2], words[3072+4*d+1], words[3072+4*d]}) mismatches++;
      end
      $display("table load: %0d memory words wrong, %0d offers during the load", mismatches, offers);
      if (mismatches != 0) errors++;
      table_mode = 0;
    end

    if (errors == 0) $display("PASS tb_sample");
    else $fatal(1, "FAIL tb_sample: %0d errors", errors);
    $finish;
  end

  // nothing is offered while a table load runs
  always @(posedge clk) begin
    if (table_busy && offer_valid) begin
      errors++;
      $display("ERROR cycle %0d: offer during table load", cycle);
    end
  end
endmodule

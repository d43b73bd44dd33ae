// Unit testbench for a table load restarted around the acknowledge of its last word
`timescale 1ns/1ps
module tb_restart;
  localparam real CORE_HALF = 4.348;
  localparam real CORE_PERIOD = 2.0 * CORE_HALF;
  localparam real SCLK_HALF = 25.0;
  localparam real SMP_SHIFT = 30.0;
  localparam real SELECT_LEAD = 30.0;
  localparam real EDGE_DELAY = 2.0;

  localparam logic [6:0] ADDR_COMMAND = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_CHANNEL_ENABLE0 = 7'h08;

  logic clk = 0;
  logic smp_clk = 0;
  logic chip_rst_n = 1;
  logic reset_bypass = 1;
  logic rst_n;
  logic spi_sclk = 0, spi_cs_n = 1, spi_mosi = 0, spi_miso, irq;
  logic mod_sync_pulse;
  logic [63:0] channel_enable;
  logic table_valid;
  logic [31:0] theta_step;
  logic [15:0] theta_offset, init_depth, init_amplitude;
  logic [11:0] init_var_phase, init_var_depth, init_var_amplitude;
  logic table_start, table_busy, table_done;
  logic noise_host_req, noise_host_we;
  logic [5:0] noise_host_addr;
  logic [63:0] noise_host_wdata;
  logic [8:0] bist_run, bist_addr, bist_fail;
  logic [2:0] bist_op;

  logic smp_frame = 0;
  logic [15:0] smp_data = 0;
  logic offer_valid, drop_pulse, overflow_pulse;
  logic [5:0] offer_channel;
  logic [15:0] offer_sample;
  logic [7:0] offer_theta;
  logic [8:0] table_addr;
  logic [63:0] table_wdata;
  logic bes64_req, bes64_ack, bes32_req, bes32_ack, harm_req, harm_ack;
  logic [63:0] bes64_rdata, harm_rdata;
  logic [31:0] bes32_rdata;

  int errors = 0;
  int cycle = 0;

  // smp_clk at exactly an eighth of the core clock, so every load ends in the same phase
  always #(CORE_HALF) clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    #(CORE_HALF + SMP_SHIFT);
    forever begin
      smp_clk = 1;
      #(4.0 * CORE_PERIOD);
      smp_clk = 0;
      #(4.0 * CORE_PERIOD);
    end
  end

  reset_sync u_core_reset (.clk(clk), .rst_n(chip_rst_n), .test_mode(reset_bypass), .rst_sync_n(rst_n));

  control_unit dut (
    .clk(clk), .rst_n(rst_n), .chip_rst_n(chip_rst_n), .test_mode(1'b0), .scan_en(1'b0),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso), .irq(irq),
    .mod_sync(1'b0), .mod_sync_pulse(mod_sync_pulse),
    .channel_enable(channel_enable), .table_valid(table_valid), .theta_step(theta_step),
    .theta_offset(theta_offset), .init_depth(init_depth), .init_amplitude(init_amplitude),
    .init_var_phase(init_var_phase), .init_var_depth(init_var_depth), .init_var_amplitude(init_var_amplitude),
    .engine_busy(1'b0), .reject_pulse(1'b0),
    .table_start(table_start), .table_busy(table_busy), .table_done(table_done),
    .drop_pulse(drop_pulse), .overflow_pulse(overflow_pulse),
    .noise_host_req(noise_host_req), .noise_host_we(noise_host_we), .noise_host_addr(noise_host_addr),
    .noise_host_wdata(noise_host_wdata), .noise_host_ack(1'b0), .noise_rdata(64'd0),
    .bist_run(bist_run), .bist_addr(bist_addr), .bist_op(bist_op), .bist_fail(bist_fail));

  // engine idle, no slot strobes
  sample_port u_port (
    .clk(clk), .rst_n(rst_n), .chip_rst_n(chip_rst_n), .test_mode(1'b0), .scan_en(1'b0),
    .smp_clk(smp_clk), .smp_frame(smp_frame), .smp_data(smp_data),
    .slot_strobe(1'b0), .prefetch_valid(1'b0), .theta_now(8'd0),
    .offer_valid(offer_valid), .offer_channel(offer_channel), .offer_sample(offer_sample),
    .offer_theta(offer_theta), .drop_pulse(drop_pulse), .overflow_pulse(overflow_pulse),
    .table_start(table_start), .table_busy(table_busy), .table_done(table_done),
    .table_addr(table_addr), .table_wdata(table_wdata),
    .bes64_req(bes64_req), .bes64_ack(bes64_ack), .bes32_req(bes32_req), .bes32_ack(bes32_ack),
    .harm_req(harm_req), .harm_ack(harm_ack));

  // table memories
  sram_512x64 u_bes64 (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0),
    .eng_req(1'b0), .eng_we(1'b0), .eng_addr(9'd0), .eng_wdata(64'd0),
    .host_req(bes64_req), .host_we(1'b1), .host_addr(table_addr), .host_wdata(table_wdata),
    .host_ack(bes64_ack), .rdata(bes64_rdata),
    .bist_run(bist_run[6]), .bist_addr(bist_addr), .bist_op(bist_op), .bist_fail(bist_fail[6]));

  sram_512x32 u_bes32 (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0),
    .eng_req(1'b0), .eng_we(1'b0), .eng_addr(9'd0), .eng_wdata(32'd0),
    .host_req(bes32_req), .host_we(1'b1), .host_addr(table_addr), .host_wdata(table_wdata[31:0]),
    .host_ack(bes32_ack), .rdata(bes32_rdata),
    .bist_run(bist_run[7]), .bist_addr(bist_addr), .bist_op(bist_op), .bist_fail(bist_fail[7]));

  sram_256x64 u_harm (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0),
    .eng_req(1'b0), .eng_we(1'b0), .eng_addr(8'd0), .eng_wdata(64'd0),
    .host_req(harm_req), .host_we(1'b1), .host_addr(table_addr[7:0]), .host_wdata(table_wdata),
    .host_ack(harm_ack), .rdata(harm_rdata),
    .bist_run(bist_run[8]), .bist_addr(bist_addr[7:0]), .bist_op(bist_op), .bist_fail(bist_fail[8]));

  assign bist_fail[5:0] = '0;

  task automatic check(input bit cond, input string what);
    if (!cond) begin
      errors++;
      $display("ERROR %0t: %s", $realtime, what);
    end
  endtask

  // event cycles
  int driven_word = -1;
  int last_word_cycle = 0;
  int final_ack_cycle = -1;
  int restart_cycle = -1;
  int start_cycle = -1;
  bit enable_write_busy;
  bit enable_write_valid;

  always @(posedge smp_clk) begin
    if (driven_word == 4095) last_word_cycle <= cycle;
  end

  always @(negedge clk) begin
    if (u_port.acknowledged && u_port.table_final) final_ack_cycle = cycle;
    if (table_start) start_cycle = cycle;
    if (dut.write_strobe && dut.write_addr == ADDR_COMMAND && dut.write_data[0]) restart_cycle = cycle;
    if (dut.write_strobe && dut.write_addr == ADDR_CHANNEL_ENABLE0) begin
      enable_write_busy = table_busy;
      enable_write_valid = table_valid;
    end
  end

  function automatic string signed_text(input int value);
    return value > 0 ? $sformatf("+%0d", value) : $sformatf("%0d", value);
  endfunction

  // cycle names relative to the final acknowledge, A
  function automatic string ack_label(input int offset);
    return {"A", signed_text(offset)};
  endfunction

  // trace around the final acknowledge
  bit trace_on = 0;
  bit quiet = 0;
  int ack_cycle = 0;

  always @(negedge clk) begin
    if (trace_on && !quiet && cycle >= ack_cycle - 3 && cycle <= ack_cycle + 4) begin
      $display("    %s  command_write=%0d table_start=%0d final_ack=%0d | busy=%0d done=%0d valid=%0d STATUS=%04h enable0=%04h",
               ack_label(cycle - ack_cycle),
               dut.write_strobe && dut.write_addr == ADDR_COMMAND,
               table_start, u_port.acknowledged && u_port.table_final,
               table_busy, table_done, table_valid, dut.u_regs.status, channel_enable[15:0]);
    end
  end

  // SPI frames placed so that their request edge (24 of a write, 8 of a read)
  // falls EDGE_DELAY after a rising core_clk edge
  int write_latency = -1;

  function automatic real edge_time(input int n);
    return (2 * n - 1) * CORE_HALF;
  endfunction

  task automatic spi_frame_at_time(input real request_time, input bit read, input [6:0] addr,
                                   input [15:0] data, output [15:0] rdata);
    logic [26:0] bits;
    int edges;
    int request_edge;
    real start;
    edges = read ? 27 : 24;
    request_edge = read ? 8 : 24;
    bits = read ? {1'b1, addr, 19'd0} : {1'b0, addr, data, 3'd0};
    rdata = 0;
    start = request_time - SELECT_LEAD - (2 * request_edge - 1) * SCLK_HALF;
    if (start < $realtime) $fatal(1, "frame for %0.3f ns placed in the past", request_time);
    #(start - $realtime);
    spi_cs_n = 0;
    #(SELECT_LEAD);
    for (int k = 1; k <= edges; k++) begin
      spi_mosi = bits[27 - k];
      #(SCLK_HALF);
      if (k >= 12) rdata[27 - k] = spi_miso;
      spi_sclk = 1;
      #(SCLK_HALF);
      spi_sclk = 0;
    end
    #(SCLK_HALF);
    spi_cs_n = 1;
    #(40.0);
  endtask

  task automatic spi_frame_at(input int request_cycle, input bit read, input [6:0] addr,
                              input [15:0] data, output [15:0] rdata);
    spi_frame_at_time(edge_time(request_cycle) + EDGE_DELAY, read, addr, data, rdata);
  endtask

  task automatic spi_write(input [6:0] addr, input [15:0] data);
    logic [15:0] unused;
    spi_frame_at(cycle + 170, 0, addr, data, unused);
  endtask

  task automatic spi_read(input [6:0] addr, output [15:0] data);
    spi_frame_at(cycle + 170, 1, addr, 16'd0, data);
  endtask

  // table stream, word 0 with smp_frame, driven on the falling smp_clk edge
  event stream_started;
  int first_word_cycle;
  real first_word_time;

  task automatic stream_table();
    @(negedge smp_clk);
    for (int word = 0; word < 4096; word++) begin
      smp_frame = word == 0;
      smp_data = 16'(word * 7 + 3);
      driven_word = word;
      @(posedge smp_clk);
      if (word == 0) begin
        first_word_cycle = cycle;
        first_word_time = $realtime;
        -> stream_started;
      end
      @(negedge smp_clk);
    end
    smp_frame = 0;
    smp_data = 0;
    driven_word = -1;
  endtask

  // One load, optionally restarted by a COMMAND write that reaches the register
  // file at A + offset, or with +sweep at request_delay after word 4095 is captured.
  // Then the host reads STATUS and writes CHANNEL_ENABLE0.
  int ack_delay = -1;
  bit by_time = 0;
  real request_delay = 0.0;

  task automatic run_load(input bit restart, input int offset, output logic [15:0] results [4]);
    logic [15:0] data;

    spi_write(ADDR_STATUS, 16'h1900);
    spi_write(ADDR_COMMAND, 16'h0001);
    spi_read(ADDR_STATUS, data);
    if (!quiet) $display("  after the load command: STATUS=%04h", data);
    #(1us);

    final_ack_cycle = -1;
    restart_cycle = -1;
    fork
      stream_table();
      begin
        @(stream_started);
        if (ack_delay >= 0) begin
          ack_cycle = first_word_cycle + 4095 * 8 + ack_delay;
          trace_on = 1;
          if (restart && by_time) begin
            spi_frame_at_time(first_word_time + 4095 * 8 * CORE_PERIOD + request_delay,
                              0, ADDR_COMMAND, 16'h0001, data);
          end else if (restart) begin
            spi_frame_at(ack_cycle + offset - write_latency, 0, ADDR_COMMAND, 16'h0001, data);
          end
        end
      end
    join
    #(200.0);
    trace_on = 0;

    if (ack_delay < 0) begin
      ack_delay = final_ack_cycle - last_word_cycle;
      $display("  word 4095 captured in cycle %0d, acknowledged in cycle %0d (%0d cycles later)",
               last_word_cycle, final_ack_cycle, ack_delay);
    end
    if (restart && !quiet) begin
      $display("  restart write in %s, table_start in %s, final acknowledge %s",
               ack_label(restart_cycle - ack_cycle), ack_label(start_cycle - ack_cycle),
               final_ack_cycle < 0 ? "suppressed" : {"in ", ack_label(final_ack_cycle - ack_cycle)});
    end

    // host view of the new load
    spi_read(ADDR_STATUS, results[0]);
    spi_write(ADDR_CHANNEL_ENABLE0, 16'hBEEF);
    spi_read(ADDR_CHANNEL_ENABLE0, results[1]);
    spi_read(ADDR_STATUS, results[2]);
    #(20us);
    spi_read(ADDR_STATUS, results[3]);
    if (!quiet) begin
      $display("  host: STATUS=%04h, CHANNEL_ENABLE0 <= BEEF with busy=%0d valid=%0d reads %04h, STATUS=%04h, 20 us later STATUS=%04h",
               results[0], enable_write_busy, enable_write_valid, results[1], results[2], results[3]);
    end
  endtask

  function automatic bit taken_under_busy(input logic [15:0] results [4]);
    return results[1] == 16'hBEEF && enable_write_busy;
  endfunction

  int offsets [7] = '{-3, -2, -1, 0, 1, 2, 3};
  int taken_count = 0;
  int restart_count = 0;

  initial begin
    logic [15:0] results [4];
    logic [15:0] data;
    string verdict;

    // The synchronizer is bypassed until chip_rst_n falls because its flops can
    // start low, and flops on a gated clock would then never see the reset.
    #1;
    chip_rst_n = 0;
    reset_bypass = 0;
    #(200.0);
    chip_rst_n = 1;
    #(500.0);

    spi_read(7'h00, data);
    $display("ID=%04h", data);

    // cycles from the request edge to the register write
    begin
      int request_cycle;
      request_cycle = cycle + 170;
      fork
        spi_frame_at(request_cycle, 0, 7'h10, 16'h5678, data);
        begin
          wait (dut.write_strobe && dut.write_addr == 7'h10 && dut.write_data == 16'h5678);
          write_latency = cycle - request_cycle;
        end
      join
    end
    $display("request edge to write strobe: %0d cycles", write_latency);

    // a load left to finish takes the enable write
    $display("load without restart");
    run_load(0, 0, results);
    check(results[0][1:0] == 2'b01 && results[0][8], $sformatf("STATUS after a full load reads %04h", results[0]));
    check(results[1] == 16'hBEEF && !enable_write_busy, "enable write after a full load");

    if ($test$plusargs("sweep")) begin
      by_time = 1;
      quiet = 1;
      $display("restart frame's edge 24 in ns after the smp_clk edge that captures word 4095");
      for (int step = -10; step <= 40; step++) begin
        request_delay = step;
        run_load(1, 0, results);
        restart_count++;
        if (taken_under_busy(results)) begin
          taken_count++;
          verdict = "TAKEN under TABLE_BUSY";
        end else begin
          verdict = "ignored";
        end
        $display("  edge 24 at %s ns: command write in %s, STATUS %04h, CHANNEL_ENABLE0 reads %04h, %s",
                 signed_text(step), ack_label(restart_cycle - ack_cycle), results[0], results[1], verdict);
      end
    end else begin
      foreach (offsets[i]) begin
        $display("restart with the command write in %s", ack_label(offsets[i]));
        run_load(1, offsets[i], results);
        restart_count++;
        check(restart_cycle - ack_cycle == offsets[i],
              $sformatf("restart write landed in %s", ack_label(restart_cycle - ack_cycle)));
        check(results[0][1], $sformatf("no load running after the restart, STATUS %04h", results[0]));
        if (taken_under_busy(results)) begin
          taken_count++;
          verdict = "enable write TAKEN under TABLE_BUSY";
        end else begin
          verdict = "enable write ignored";
        end
        $display("  RESULT %s: %s, STATUS shows VALID=%0d BUSY=%0d DONE=%0d, then IGNORED=%0d",
                 ack_label(offsets[i]), verdict, results[0][0], results[0][1], results[0][8], results[2][12]);
      end
    end

    // An enable write taken under TABLE_BUSY is the erratum itself, so it fails the bench.
    if (errors > 0 || taken_count > 0) begin
      $error("FAIL tb_restart: %0d of %0d restarts took a CHANNEL_ENABLE0 write under TABLE_BUSY, %0d other errors",
             taken_count, restart_count, errors);
    end else begin
      $display("PASS tb_restart: %0d restarts, every enable write under TABLE_BUSY ignored", restart_count);
    end
    $finish;
  end
endmodule

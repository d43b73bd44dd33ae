// Chip testbench for BIST against a memory with a stuck cell (+fault=INSTANCE, or none)
`timescale 1ns/1ps

module bist_fault_tb;

  localparam int MEMORIES = 9;
  localparam int TABLE_WORDS = 4096;
  localparam int LATENCY_CYCLES = 96;

  localparam real SPI_PERIOD = 50.0;
  localparam real SPI_LEAD = 25.0;
  localparam real SPI_TAIL = 30.0;
  localparam real SPI_GAP = 35.0;
  localparam real MOSI_DELAY = 20.0;
  localparam real SMP_LAUNCH = 5.0;
  localparam real POLL_NS = 5000.0;
  localparam real BIST_LIMIT_NS = 400.0e3;

  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_COMMAND = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_IRQ_ENABLE = 7'h03;
  localparam logic [6:0] REG_BIST_RESULT = 7'h05;
  localparam logic [6:0] REG_CHANNEL_ENABLE0 = 7'h08;
  localparam logic [6:0] REG_INIT_DEPTH = 7'h18;
  localparam logic [6:0] REG_INIT_AMPLITUDE = 7'h19;
  localparam logic [6:0] REG_INIT_VAR_PHASE = 7'h1A;
  localparam logic [6:0] REG_INIT_VAR_DEPTH = 7'h1B;
  localparam logic [6:0] REG_INIT_VAR_AMPLITUDE = 7'h1C;
  localparam logic [6:0] REG_NOISE_CHANNEL = 7'h20;
  localparam logic [6:0] REG_NOISE_OFFSET = 7'h21;
  localparam logic [6:0] REG_NOISE_R = 7'h22;
  localparam logic [6:0] REG_NOISE_Q_PHASE = 7'h23;
  localparam logic [6:0] REG_NOISE_Q_DEPTH = 7'h24;
  localparam logic [6:0] REG_NOISE_Q_AMPLITUDE = 7'h25;
  localparam logic [6:0] REG_NOISE_COMMAND = 7'h26;

  localparam logic [15:0] CHIP_ID = 16'h5F31;
  localparam logic [15:0] COMMAND_TABLE_LOAD = 16'h0001;
  localparam logic [15:0] COMMAND_BIST = 16'h0002;
  localparam logic [15:0] STATUS_TABLE_VALID = 16'h0001;
  localparam logic [15:0] STATUS_TABLE_BUSY = 16'h0002;
  localparam logic [15:0] STATUS_BIST_BUSY = 16'h0004;
  localparam logic [15:0] STATUS_TABLE_DONE = 16'h0100;
  localparam logic [15:0] STATUS_BIST_DONE = 16'h0200;
  localparam logic [15:0] STATUS_BIST_FAIL = 16'h0400;

  // BIST_RESULT bit order
  localparam string MEMORY_NAMES [MEMORIES] =
    '{"u_cov0", "u_cov1", "u_cov2", "u_st0", "u_st1", "u_noise", "u_bes64", "u_bes32", "u_harm"};

  // one channel in each enable register
  localparam int TRACKED [4] = '{0, 17, 34, 63};

  // pins
  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic smp_clk = 1'b0;
  logic smp_frame = 1'b0;
  logic [15:0] smp_data = 16'h8000;
  wire res_clk;
  wire res_frame;
  wire [15:0] res_data;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  logic mod_sync = 1'b0;
  wire irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  sfm_chip dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .smp_clk(smp_clk),
    .smp_frame(smp_frame),
    .smp_data(smp_data),
    .res_clk(res_clk),
    .res_frame(res_frame),
    .res_data(res_data),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .mod_sync(mod_sync),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en)
  );

  real core_period = 8.695;
  int errors = 0;
  string fault = "none";
  logic [15:0] expected_result = 16'h0000;

  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  // clocks
  // Both run from absolute times, so smp_clk stays exactly eight core cycles with a fixed phase.
  localparam real CLOCK_START = 10.0;
  localparam real SMP_PHASE = 3.3;

  initial begin : core_clock
    real next;
    next = CLOCK_START;
    forever begin
      #(next - $realtime);
      core_clk = 1'b1;
      #(next + core_period / 2.0 - $realtime);
      core_clk = 1'b0;
      next += core_period;
    end
  end

  initial begin : sample_clock
    real next;
    next = CLOCK_START + SMP_PHASE * core_period;
    forever begin
      #(next - $realtime);
      smp_clk = 1'b1;
      #(next + 4.0 * core_period - $realtime);
      smp_clk = 1'b0;
      next += 8.0 * core_period;
    end
  end

  // sample bus
  // A table stream starts with word 0 and smp_frame at the launch after table_start is set.
  // Channel samples follow it, with smp_frame on channel 0.
  bit table_start = 1'b0;
  bit table_sent = 1'b0;
  bit sweeping = 1'b0;
  int table_word = 0;
  int channel = 0;

  initial begin : sample_driver
    forever begin
      @(posedge smp_clk);
      #(SMP_LAUNCH);
      if (table_start && !table_sent) begin
        smp_frame = (table_word == 0);
        smp_data = 16'(table_word);
        table_word++;
        if (table_word == TABLE_WORDS) begin
          table_sent = 1'b1;
          sweeping = 1'b1;
        end
      end else if (sweeping) begin
        smp_frame = (channel == 0);
        smp_data = 16'h8000 + 16'(channel * 37);
        channel = (channel + 1) % 64;
      end else begin
        smp_frame = 1'b0;
        smp_data = 16'h8000;
      end
    end
  end

  // result bus
  int records = 0;

  initial begin : record_counter
    forever begin
      @(posedge res_clk);
      if (rst_n && res_frame === 1'b1) records++;
    end
  end

  // SPI host
  task automatic spi_transfer(input logic [31:0] bits, input int edges, output logic [15:0] read_data);
    bit reading;
    reading = bits[31];
    read_data = 16'h0000;
    spi_cs_n = 1'b0;
    spi_mosi = bits[31];
    #(SPI_LEAD);
    for (int k = 1; k <= edges; k++) begin
      if (reading && k >= 12 && k <= 27) read_data = {read_data[14:0], spi_miso};
      spi_sclk = 1'b1;
      #(MOSI_DELAY);
      spi_mosi = (k < 32) ? bits[31 - k] : 1'b0;
      #(SPI_PERIOD / 2.0 - MOSI_DELAY);
      spi_sclk = 1'b0;
      if (k < edges) #(SPI_PERIOD / 2.0);
    end
    #(SPI_TAIL - SPI_PERIOD / 2.0);
    spi_cs_n = 1'b1;
    #(SPI_GAP);
  endtask

  task automatic spi_write(logic [6:0] address, logic [15:0] value);
    logic [15:0] unused;
    spi_transfer({1'b0, address, value, 8'h00}, 24, unused);
  endtask

  task automatic spi_read(logic [6:0] address, output logic [15:0] value);
    spi_transfer({1'b1, address, 24'h000000}, 27, value);
  endtask

  task automatic spi_expect(logic [6:0] address, logic [15:0] expected, logic [15:0] mask, string what);
    logic [15:0] value;
    spi_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
  endtask

  task automatic wait_status(logic [15:0] bits, logic [15:0] value, real limit_ns, string what);
    logic [15:0] status;
    real deadline;
    deadline = $realtime + limit_ns;
    forever begin
      spi_read(REG_STATUS, status);
      if ((status & bits) === value) break;
      if ($realtime > deadline) begin
        fail($sformatf("%s: STATUS still %h after %0.0f ns", what, status, limit_ns));
        break;
      end
      #(POLL_NS);
    end
  endtask

  task automatic check_enables_clear(string what);
    for (int k = 0; k < 4; k++) spi_expect(REG_CHANNEL_ENABLE0 + 7'(k), 16'h0000, 16'hFFFF, what);
  endtask

  // steps
  task automatic release_reset();
    #(300.0);
    @(posedge core_clk);
    #(core_period / 2.0);
    rst_n = 1'b1;
  endtask

  // From a random start the synchronized core reset may already be low, so its first fall never
  // reaches registers behind a closed clock gate (the BIST sequencer). A second pulse does.
  task automatic power_up();
    #1.0;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    release_reset();
    #(100.0);
    rst_n = 1'b0;
    release_reset();
    #(200.0);
  endtask

  task automatic load_tables();
    spi_write(REG_COMMAND, COMMAND_TABLE_LOAD);
    spi_expect(REG_STATUS, STATUS_TABLE_BUSY, 16'h0007, "table load started");
    table_start = 1'b1;
    wait (table_sent);
    repeat (24) @(posedge core_clk);
    spi_expect(REG_STATUS, STATUS_TABLE_VALID | STATUS_TABLE_DONE, 16'h0107, "table load finished");
    spi_write(REG_STATUS, STATUS_TABLE_DONE);
  endtask

  task automatic enable_channels();
    spi_write(REG_INIT_DEPTH, 16'h5000);
    spi_write(REG_INIT_AMPLITUDE, 16'h1CCD);
    spi_write(REG_INIT_VAR_PHASE, 16'h0C7F);
    spi_write(REG_INIT_VAR_DEPTH, 16'h0C42);
    spi_write(REG_INIT_VAR_AMPLITUDE, 16'h0C42);
    spi_write(REG_NOISE_OFFSET, 16'h0000);
    spi_write(REG_NOISE_R, 16'h0561);
    spi_write(REG_NOISE_Q_PHASE, 16'h0B44);
    spi_write(REG_NOISE_Q_DEPTH, 16'h006E);
    spi_write(REG_NOISE_Q_AMPLITUDE, 16'h006E);
    foreach (TRACKED[k]) begin
      spi_write(REG_NOISE_CHANNEL, 16'(TRACKED[k]));
      spi_write(REG_NOISE_COMMAND, 16'h0001);
    end
    foreach (TRACKED[k]) spi_write(REG_CHANNEL_ENABLE0 + 7'(TRACKED[k] / 16), 16'h0001 << (TRACKED[k] % 16));
    foreach (TRACKED[k])
      spi_expect(REG_CHANNEL_ENABLE0 + 7'(TRACKED[k] / 16), 16'h0001 << (TRACKED[k] % 16), 16'hFFFF, "channel enabled");
  endtask

  // BIST from its command to the result; the first run starts while the tracked channels run
  task automatic run_bist(int round);
    string what;
    logic [15:0] status_expected;
    int records_at_start;
    what = $sformatf("BIST %0d", round);
    spi_write(REG_COMMAND, COMMAND_BIST);
    spi_expect(REG_STATUS, STATUS_BIST_BUSY, 16'h0007, {what, " started"});
    spi_expect(REG_BIST_RESULT, 16'h0000, 16'hFFFF, {what, " result cleared"});
    check_enables_clear({what, " running"});
    spi_write(REG_CHANNEL_ENABLE0, 16'hFFFF);
    spi_expect(REG_CHANNEL_ENABLE0, 16'h0000, 16'hFFFF, {what, " enable write ignored"});

    // Updates in flight at the command may still send records within the latency bound.
    repeat (LATENCY_CYCLES + 8) @(posedge core_clk);
    records_at_start = records;
    wait_status(STATUS_BIST_BUSY, 16'h0000, BIST_LIMIT_NS, {what, " finished"});
    if (records != records_at_start) fail($sformatf("%s: %0d records during BIST", what, records - records_at_start));

    status_expected = STATUS_BIST_DONE | (expected_result != 0 ? STATUS_BIST_FAIL : 16'h0000);
    spi_expect(REG_STATUS, status_expected, 16'h070F, {what, " status"});
    spi_expect(REG_BIST_RESULT, expected_result, 16'hFFFF, {what, " result"});
    if (irq !== (expected_result != 0)) fail($sformatf("%s: irq is %b with only BIST_FAIL enabled", what, irq));
    check_enables_clear({what, " done"});
    spi_write(REG_CHANNEL_ENABLE0, 16'hFFFF);
    spi_expect(REG_CHANNEL_ENABLE0, 16'h0000, 16'hFFFF, {what, " enable write without tables"});

    spi_write(REG_STATUS, STATUS_BIST_DONE | STATUS_BIST_FAIL);
    spi_expect(REG_STATUS, 16'h0000, 16'h0F0F, {what, " sticky bits cleared"});
    if (irq !== 1'b0) fail($sformatf("%s: irq high after BIST_FAIL was cleared", what));
  endtask

  // main
  initial begin : main
    real period;
    int bit_index;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    if ($value$plusargs("fault=%s", fault)) ;
    bit_index = -1;
    foreach (MEMORY_NAMES[i]) if (MEMORY_NAMES[i] == fault) bit_index = i;
    if (bit_index >= 0) expected_result = 16'h0001 << bit_index;
    else if (fault != "none") fail({"no memory named ", fault});
    $display("fault %s, BIST_RESULT expected %h, core_clk %0.3f ns", fault, expected_result, core_period);

    power_up();

    // The model counts its instances, which tells whether the kit's own model was taken instead.
    if (faulty_sram_pkg::models != MEMORIES)
      fail($sformatf("%0d memories use the fault model, expected %0d", faulty_sram_pkg::models, MEMORIES));
    if (faulty_sram_pkg::stuck_cells != (bit_index >= 0 ? 1 : 0))
      fail($sformatf("%0d memories hold a stuck cell", faulty_sram_pkg::stuck_cells));

    spi_expect(REG_ID, CHIP_ID, 16'hFFFF, "identifier");
    spi_write(REG_IRQ_ENABLE, STATUS_BIST_FAIL);
    load_tables();
    enable_channels();
    wait (records >= 8);
    run_bist(1);
    spi_expect(REG_STATUS, 16'h0000, 16'h0001, "tables after BIST");
    run_bist(2);
    finish();
  end

  initial begin : watchdog
    #(2.0e6);
    fail("watchdog: the run did not finish in 2 ms of simulated time");
    finish();
  end

  task automatic finish();
    $display("%0d records, %0d errors", records, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endtask

endmodule

// Chip testbench at the edges of the clock enables (+case=enable_edge, disable_bist, table_idle, load_enable or fast_clock)
`timescale 1ns/1ps

module edge_tb #(
  parameter int NUM_MULT = 6
);

  localparam int CHANNELS = 64;
  localparam int TABLE_WORDS = 4096;
  localparam int LATENCY_LIMIT = 96;
  // word 1 of a record whose word 0 leaves at the limit is taken 6 core cycles later
  localparam int RECORD_DEADLINE = LATENCY_LIMIT + 8;
  localparam int MAX_ERRORS = 50;

  localparam real SPI_PERIOD = 50.0;
  localparam real SPI_LEAD = 25.0;
  localparam real SPI_TAIL = 30.0;
  localparam real SPI_GAP = 35.0;
  localparam real MOSI_DELAY = 20.0;
  localparam real EDGE24 = SPI_LEAD + 23.0 * SPI_PERIOD;          // frame start to edge 24
  localparam real WRITE_LENGTH = EDGE24 + SPI_TAIL + SPI_GAP;     // a write frame with its gap
  localparam real SMP_VALID = 30.0;
  localparam real RESET_LOW = 200.0;
  localparam real RESET_TO_FRAME = 100.0;
  localparam real WINDOW = 300.0;          // interface, Requests that meet
  localparam real WRITE_LANDS = 100.0;     // a write takes effect within 100 ns after edge 24
  localparam real BIST_LIMIT = 250.0e3;    // BIST takes about 146 us after the engine is idle
  localparam int BIST_MIN_CYCLES = 8000;
  localparam int BIST_MAX_CYCLES = 25000;
  localparam int TABLE_DONE_CYCLES = 64;   // last table word captured to irq
  localparam real WATCHDOG = 1.5e6;

  // register map
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_COMMAND = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_IRQ_ENABLE = 7'h03;
  localparam logic [6:0] REG_DROP_COUNT = 7'h04;
  localparam logic [6:0] REG_BIST_RESULT = 7'h05;
  localparam logic [6:0] REG_CHANNEL_ENABLE0 = 7'h08;
  localparam logic [6:0] REG_THETA_STEP_HIGH = 7'h10;
  localparam logic [6:0] REG_THETA_STEP_LOW = 7'h11;
  localparam logic [6:0] REG_THETA_OFFSET = 7'h12;
  localparam logic [15:0] CHIP_ID = 16'h5F31;
  localparam logic [15:0] COMMAND_TABLE_LOAD = 16'h0001;
  localparam logic [15:0] COMMAND_BIST = 16'h0002;
  localparam logic [15:0] IRQ_ALL = 16'h0F00;
  localparam logic [15:0] STATUS_MASK = 16'h0F0F;
  localparam logic [15:0] STATUS_TABLE_VALID = 16'h0001;
  localparam logic [15:0] STATUS_TABLE_BUSY = 16'h0002;
  localparam logic [15:0] STATUS_BIST_BUSY = 16'h0004;
  localparam logic [15:0] STATUS_TABLE_DONE = 16'h0100;
  localparam logic [15:0] STATUS_BIST_DONE = 16'h0200;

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
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  logic mod_sync = 1'b0;
  wire irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  // The chip is instantiated without a parameter, because sign-off's mutant and gate models of
  // sfm_chip have none. tb/edge_tb_mult8.sv sets NUM_MULT on it by defparam.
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

  string case_name = "enable_edge";
  bit armed = 1'b0;              // pins checked from shortly after reset
  real core_period = 8.695;
  int errors = 0;
  int unsigned random_state = 32'h2545_F491;
  real watchdog_limit = WATCHDOG;

  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // ------------------------------------------------------------ clocks

  bit core_run = 1'b0;
  real core_first = 10.0;
  longint core_edges = 0;

  initial begin : core_clock
    real next;
    wait (core_run);
    next = core_first;
    forever begin
      #(next - $realtime);
      core_edges++;
      core_clk = 1'b1;
      #(next + core_period / 2.0 - $realtime);
      core_clk = 1'b0;
      next += core_period;
    end
  end

  // smp_clk is core_clk / 8. A wander step lengthens the period after the next rising edge.
  bit smp_run = 1'b0;
  real smp_period = 8.0 * 8.695;
  real smp_next_rise = 0.0;
  real smp_step = 0.0;
  real smp_wander = 0.0;
  longint smp_rises = 0;         // rising edges so far, so the next one is capture smp_rises

  initial begin : sample_clock
    real rise;
    wait (smp_run);
    forever begin
      #(smp_next_rise - $realtime);
      rise = smp_next_rise;
      smp_next_rise = rise + smp_period + smp_step;
      smp_step = 0.0;
      smp_rises++;
      smp_clk = 1'b1;
      #(rise + smp_period / 2.0 - $realtime);
      smp_clk = 1'b0;
    end
  end

  // ------------------------------------------------------------ vectors of tests/cases

  int case_updates;
  int sync_period;
  int setup_count;
  logic [31:0] plan [0:1023];
  logic [15:0] table_words [0:TABLE_WORDS - 1];
  logic [15:0] stream_words [0:2 * CHANNELS * 64 - 1];
  logic [25:0] expect_words [0:2 * CHANNELS * 64 - 1];
  logic [31:0] first_sample [0:2 * CHANNELS - 1];

  task automatic load_case(string name);
    string base;
    base = {"tests/cases/", name};
    $readmemh("tests/cases/tables.hex", table_words);
    $readmemh({base, "_plan.hex"}, plan);
    $readmemh({base, "_stream.hex"}, stream_words);
    $readmemh({base, "_expect.hex"}, expect_words);
    $readmemh({base, "_first.hex"}, first_sample);
    if (plan[0] !== 32'd1) fail({"vector files of case ", name, " are missing or stale"});
    case_updates = plan[2];
    sync_period = plan[3];
    setup_count = plan[5];
    $display("vectors %s: %0d updates per channel, %0d setup writes", name, case_updates, setup_count);
  endtask

  // episode 0 of each channel
  function automatic logic [15:0] vector_sample(int channel, int update);
    return stream_words[channel * case_updates + update];
  endfunction

  function automatic logic [25:0] vector_record(int channel, int update);
    return expect_words[channel * case_updates + update];
  endfunction

  // harmonic address of a channel's update in a case with a mod_sync every sync_period samples
  function automatic int vector_theta(int channel, int update);
    int g;
    g = first_sample[channel] + 64 * update;
    return ((g - 1) % sync_period) + 1;
  endfunction

  // ------------------------------------------------------------ irq

  // 0 or 1 while irq must hold that level, 2 while an event or a write may move it
  int irq_expect = 0;
  bit irq_reported = 1'b0;
  int irq_rises = 0;
  real irq_rise_time = -1.0;
  real irq_fall_time = -1.0;

  function automatic void expect_irq(int level);
    irq_expect = level;
    irq_reported = 1'b0;
  endfunction

  initial begin : irq_monitor
    forever begin
      @(negedge core_clk);
      if (armed && irq_expect != 2 && !irq_reported && irq !== 1'(irq_expect)) begin
        fail($sformatf("irq is %b, expected %0d", irq, irq_expect));
        irq_reported = 1'b1;
      end
    end
  end

  initial begin : irq_edges
    forever begin
      @(irq);
      if (irq === 1'b1) begin
        irq_rises++;
        irq_rise_time = $realtime;
      end else if (irq === 1'b0) begin
        irq_fall_time = $realtime;
      end
    end
  end

  // ------------------------------------------------------------ sample bus

  typedef enum {TABLE_IDLE, TABLE_ARMED, TABLE_LOADING} table_state_t;

  table_state_t table_state = TABLE_IDLE;
  int table_word = 0;
  longint table_end_m = -1;
  real table_end_time = -1.0;
  longint cap_n = -1;            // index of the last capture
  int conv_channel = 0;          // channel of the next capture, by position after smp_frame
  bit bus_table = 1'b0;
  bit bus_frame = 1'b0;
  bit sync_on = 1'b0;            // mod_sync every sync_period samples from sync_base_m
  bit sync_after_table = 1'b0;   // from the sample after the next table load
  bit sync_due = 1'b0;
  longint sync_base_m = 0;
  int records = 0;
  int mod_sync_pulses = 0;
  longint table_first_m = -1;
  longint sweep_restart_m = -1;  // the converter starts a new sweep at this capture

  // samples placed by the runs: data, and what the port must do with them
  typedef enum int {KIND_NONE = 0, KIND_REQUIRED = 1, KIND_OPTIONAL = 2} kind_t;
  logic [15:0] sched_word [longint];
  int sched_channel [longint];
  int sched_kind [longint];
  logic [25:0] sched_value [longint];
  int sched_id [longint];
  real sched_time [longint];

  typedef struct {
    longint m;
    int channel;
    logic [25:0] value;
    longint edges;
    real time_ns;
    int kind;
    int id;
  } expect_t;

  expect_t pending [$];
  int outcome [int];             // id: 1 for a record, 0 for none
  real record_time [int];        // id: when word 1 of its record was taken

  // Rising edge of capture m. The clock process may already have made an edge whose capture has
  // not run yet, so this counts from the clock's edges.
  function automatic real predict_rise(longint m);
    return smp_next_rise + real'(m - smp_rises) * smp_period + ((m > smp_rises) ? smp_step : 0.0);
  endfunction

  function automatic int channel_of(longint m);
    if (table_state != TABLE_IDLE) fail("bench: channel asked for during a table load");
    if (sweep_restart_m > cap_n && m >= sweep_restart_m) return int'((m - sweep_restart_m) % CHANNELS);
    return int'((longint'(conv_channel) + m - cap_n - 1) % CHANNELS);
  endfunction

  function automatic longint capture_after(real at);
    longint m;
    m = smp_rises + 1;
    while (predict_rise(m) < at) m++;
    return m;
  endfunction

  function automatic void schedule(longint m, int channel, logic [15:0] word, int kind, logic [25:0] value, int id);
    if (m <= smp_rises) fail($sformatf("bench: sample %0d scheduled too late", m));
    if (channel_of(m) != channel) fail($sformatf("bench: sample %0d is channel %0d, not %0d", m, channel_of(m), channel));
    place(m, channel, word, kind, value, id);
  endfunction

  function automatic void place(longint m, int channel, logic [15:0] word, int kind, logic [25:0] value, int id);
    sched_word[m] = word;
    sched_channel[m] = channel;
    sched_kind[m] = kind;
    sched_value[m] = value;
    sched_id[m] = id;
    sched_time[m] = predict_rise(m);
  endfunction

  function automatic void launch(longint m);
    if (table_state == TABLE_ARMED) begin
      table_state = TABLE_LOADING;
      table_word = 0;
      table_first_m = m;
    end
    if (m == sweep_restart_m && table_state == TABLE_IDLE) conv_channel = 0;
    bus_table = (table_state == TABLE_LOADING);
    if (bus_table) begin
      bus_frame = (table_word == 0);
      smp_data = table_words[table_word];
    end else begin
      bus_frame = (conv_channel == 0);
      smp_data = sched_word.exists(m) ? sched_word[m] : 16'(next_random());
    end
    smp_frame = bus_frame;
  endfunction

  event captured;
  real cap_time;
  longint cap_edges;

  function automatic void capture();
    expect_t e;
    sync_due = 1'b0;
    cap_n++;
    cap_time = $realtime;
    cap_edges = core_edges;
    if (bus_table) begin
      table_word++;
      if (table_word == TABLE_WORDS) begin
        // the sample after word 4095 counts as channel 0
        table_state = TABLE_IDLE;
        table_end_m = cap_n;
        table_end_time = $realtime;
        conv_channel = 0;
        irq_expect = 2;
        if (sync_after_table) begin
          sync_base_m = cap_n + 1;
          sync_on = 1'b1;
        end
      end
      return;
    end
    if (sched_kind.exists(cap_n)) begin
      if (sched_channel[cap_n] != conv_channel)
        fail($sformatf("bench: sample %0d went out as channel %0d", cap_n, conv_channel));
      if (sched_kind[cap_n] != KIND_NONE && ($realtime > sched_time[cap_n] + 0.01 || $realtime < sched_time[cap_n] - 0.01))
        fail($sformatf("bench: sample %0d captured at %0.3f ns, planned for %0.3f ns", cap_n, $realtime, sched_time[cap_n]));
      if (sched_kind[cap_n] != KIND_NONE) begin
        e = '{m: cap_n, channel: sched_channel[cap_n], value: sched_value[cap_n], edges: core_edges,
              time_ns: $realtime, kind: sched_kind[cap_n], id: sched_id[cap_n]};
        pending.push_back(e);
      end
      sched_word.delete(cap_n);
      sched_channel.delete(cap_n);
      sched_kind.delete(cap_n);
      sched_value.delete(cap_n);
      sched_id.delete(cap_n);
      sched_time.delete(cap_n);
    end
    conv_channel = (conv_channel + 1) % CHANNELS;
    // mod_sync four core cycles before the capture that follows a sync sample (as sfm_chip_tb)
    sync_due = sync_on && cap_n >= sync_base_m && (cap_n - sync_base_m) % sync_period == 0;
  endfunction

  task automatic pulse_mod_sync(real at);
    fork
      begin
        #(at - $realtime);
        mod_sync = 1'b1;
        mod_sync_pulses++;
        #(3.0 * core_period);
        mod_sync = 1'b0;
      end
    join_none
  endtask

  initial begin : sample_driver
    wait (smp_run);
    launch(0);
    forever begin
      @(posedge smp_clk);
      capture();
      if (sync_due) pulse_mod_sync(smp_next_rise - 4.0 * core_period);
      ->captured;
      #1.0;
      smp_frame = next_random() % 2;
      smp_data = 16'(next_random());
      #(SMP_VALID - 1.0);
      launch(cap_n + 1);
    end
  end

  // ------------------------------------------------------------ result port

  bit in_record = 1'b0;
  logic [15:0] first_word;
  longint first_word_edges;
  logic [15:0] last_word = 16'h0000;
  longint res_fall_edges = 0;
  int worst_latency = 0;

  initial begin : result_fall
    forever begin
      @(negedge res_clk);
      res_fall_edges = core_edges;
    end
  end

  initial begin : result_receiver
    forever begin
      @(posedge res_clk);
      if (armed && rst_n) begin
        if ($isunknown({res_frame, res_data})) begin
          fail("result port unknown at a rising res_clk edge");
        end else if (in_record) begin
          if (res_frame) fail("res_frame high with word 1");
          take_record(int'(first_word[15:10]), {first_word[9:0], res_data}, first_word_edges);
          in_record = 1'b0;
        end else if (res_frame) begin
          first_word = res_data;
          first_word_edges = res_fall_edges;
          in_record = 1'b1;
        end else if (res_data !== last_word) begin
          fail($sformatf("res_data changed from %h to %h without a record", last_word, res_data));
        end
        last_word = res_data;
      end
    end
  end

  function automatic void no_record(expect_t e);
    outcome[e.id] = 0;
    if (e.kind == KIND_REQUIRED)
      fail($sformatf("no record for channel %0d, sample %0d captured at %0.1f ns", e.channel, e.m, e.time_ns));
  endfunction

  function automatic void take_record(int channel, logic [25:0] displacement, longint fall_edges);
    int found;
    int latency;
    expect_t e;
    found = -1;
    foreach (pending[i]) begin
      if (pending[i].channel == channel) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("record of channel %0d (%h) matches no sample that may have one", channel, displacement));
      return;
    end
    for (int i = 0; i < found; i++) no_record(pending[i]);
    e = pending[found];
    for (int i = 0; i <= found; i++) void'(pending.pop_front());
    records++;
    outcome[e.id] = 1;
    record_time[e.id] = $realtime;
    latency = int'(fall_edges - e.edges);
    if (latency > worst_latency) worst_latency = latency;
    if (latency > LATENCY_LIMIT)
      fail($sformatf("record of channel %0d, sample %0d, after %0d core cycles", channel, e.m, latency));
    if (displacement !== e.value)
      fail($sformatf("record of channel %0d, sample %0d: displacement %h, expected %h", channel, e.m,
                     displacement, e.value));
  endfunction

  initial begin : record_deadline
    forever begin
      @(posedge core_clk);
      while (pending.size() > 0 && core_edges - pending[0].edges > RECORD_DEADLINE) no_record(pending.pop_front());
    end
  end

  // ------------------------------------------------------------ SPI host

  bit miso_allowed = 1'b0;
  int spi_frames = 0;
  bit spi_active = 1'b0;

  initial begin : miso_monitor
    forever begin
      @(spi_miso);
      if (!armed) continue;
      if ($isunknown(spi_miso)) fail("spi_miso unknown");
      else if (spi_miso && !miso_allowed) fail("spi_miso high outside read data");
    end
  end

  task automatic spi_frame(input logic [63:0] bits, input int edges, output logic [15:0] read_data);
    bit reading;
    if (spi_active) fail("bench: SPI frames overlap");
    spi_active = 1'b1;
    reading = bits[63];
    read_data = 16'h0000;
    spi_frames++;
    spi_cs_n = 1'b0;
    spi_mosi = bits[63];
    #(SPI_LEAD);
    for (int k = 1; k <= edges; k++) begin
      if (reading && k >= 12 && k <= 27) read_data = {read_data[14:0], spi_miso};
      if (reading && k == 11) miso_allowed = 1'b1;
      spi_sclk = 1'b1;
      #(MOSI_DELAY);
      spi_mosi = (k < 64) ? bits[63 - k] : 1'b0;
      #(SPI_PERIOD / 2.0 - MOSI_DELAY);
      spi_sclk = 1'b0;
      if (k < edges) #(SPI_PERIOD / 2.0);
    end
    #(SPI_TAIL - SPI_PERIOD / 2.0);
    spi_cs_n = 1'b1;
    #1.0;
    miso_allowed = 1'b0;
    if (armed && spi_miso !== 1'b0) fail("spi_miso not 0 after spi_cs_n rose");
    #(SPI_GAP - 1.0);
    spi_active = 1'b0;
  endtask

  task automatic spi_write(logic [6:0] address, logic [15:0] value);
    logic [15:0] unused;
    spi_frame({1'b0, address, value, 40'h0}, 24, unused);
  endtask

  // A write whose edge 24 comes at the given time
  task automatic spi_write_at(real edge24, logic [6:0] address, logic [15:0] value);
    if (edge24 - EDGE24 < $realtime - 0.001) begin
      fail($sformatf("bench: write of %h for edge 24 at %0.3f ns started late", address, edge24));
    end else begin
      #(edge24 - EDGE24 - $realtime);
    end
    spi_write(address, value);
  endtask

  task automatic spi_read(logic [6:0] address, output logic [15:0] value);
    spi_frame({1'b1, address, 56'h0}, 27, value);
  endtask

  task automatic expect_register(logic [6:0] address, logic [15:0] expected, logic [15:0] mask = 16'hFFFF);
    logic [15:0] value;
    spi_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
  endtask

  // A write that moves irq: irq is free from the frame's start until 2 core cycles after the
  // latest moment the write takes effect, and must then hold the given level.
  task automatic spi_write_irq(logic [6:0] address, logic [15:0] value, int level);
    real start;
    start = $realtime;
    expect_irq(2);
    spi_write(address, value);
    #(start + EDGE24 + WRITE_LANDS + 2.0 * core_period - $realtime);
    expect_irq(level);
  endtask

  // ------------------------------------------------------------ reset and bring-up

  real rst_rise_time;

  // rst_n and spi_cs_n get an edge at power-up, so that the asynchronous resets act
  task automatic power_up(real smp_phase, int slot_offset);
    rst_n = 1'b1;
    spi_cs_n = 1'b0;
    #1.0;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    smp_period = 8.0 * core_period;
    core_first = 10.0;
    core_run = 1'b1;
    smp_next_rise = 10.0 + smp_phase * core_period;
    smp_run = 1'b1;
    #(RESET_LOW + 100.0);
    @(posedge smp_clk);
    repeat (slot_offset + 1) @(posedge core_clk);
    #(core_period / 2.0);
    rst_n = 1'b1;
    rst_rise_time = $realtime;
    repeat (12) @(posedge core_clk);
    armed = 1'b1;
    expect_irq(0);
    #(rst_rise_time + RESET_TO_FRAME + 1.0 - $realtime);
  endtask

  // Setup writes of the case: INIT registers and the noise words; theta registers only if asked
  task automatic setup_writes(bit with_theta);
    logic [6:0] address;
    for (int i = 0; i < setup_count; i++) begin
      address = plan[7 + i][22:16];
      if (!with_theta && (address == REG_THETA_STEP_HIGH || address == REG_THETA_STEP_LOW || address == REG_THETA_OFFSET))
        continue;
      spi_write(address, plan[7 + i][15:0]);
    end
  endtask

  // Table load as the interface gives it: COMMAND bit 0, STATUS read until TABLE_BUSY, then the
  // 4096 words from the next sample with smp_frame on word 0. The case's setup writes go in while
  // the words stream (NOISE_COMMAND during a table load is served normally). Afterwards TABLE_DONE
  // must raise irq, STATUS must read TABLE_VALID and TABLE_DONE, and the W1C must lower irq.
  task automatic table_load(bit with_theta);
    logic [15:0] status;
    real deadline;
    longint start_edges;
    int rises_before;
    rises_before = irq_rises;
    spi_write(REG_COMMAND, COMMAND_TABLE_LOAD);
    spi_read(REG_STATUS, status);
    if ((status & STATUS_MASK) !== STATUS_TABLE_BUSY)
      fail($sformatf("STATUS %h after COMMAND TABLE_LOAD, expected TABLE_BUSY alone", status));
    table_state = TABLE_ARMED;
    // a CHANNEL_ENABLE write is ignored while TABLE_BUSY is set
    spi_write(REG_CHANNEL_ENABLE0 + 2, 16'hFFFF);
    expect_register(REG_CHANNEL_ENABLE0 + 2, 16'h0000);
    setup_writes(with_theta);
    expect_register(REG_STATUS, STATUS_TABLE_BUSY, STATUS_MASK);
    deadline = $realtime + real'(TABLE_WORDS + 64) * smp_period;
    while (table_state != TABLE_IDLE && $realtime < deadline) @(posedge smp_clk);
    if (table_state != TABLE_IDLE) begin
      fail("the table stream did not end");
      return;
    end
    start_edges = core_edges;
    while (irq !== 1'b1 && core_edges - start_edges < TABLE_DONE_CYCLES) @(posedge core_clk);
    if (irq !== 1'b1) fail($sformatf("irq not raised within %0d core cycles of the last table word", TABLE_DONE_CYCLES));
    else if (irq_rises != rises_before + 1 || irq_rise_time < table_end_time)
      fail($sformatf("irq rose %0d times, last at %0.1f ns, before the last table word at %0.1f ns",
                     irq_rises, irq_rise_time, table_end_time));
    expect_irq(1);
    spi_read(REG_STATUS, status);
    if ((status & STATUS_MASK) !== (STATUS_TABLE_VALID | STATUS_TABLE_DONE))
      fail($sformatf("STATUS %h after the table load, expected TABLE_VALID and TABLE_DONE", status));
    spi_write_irq(REG_STATUS, STATUS_TABLE_DONE, 0);
    $display("table load: last word at %0.0f ns, irq %0.1f ns later", table_end_time, irq_rise_time - table_end_time);
  endtask

  task automatic wait_until(real at);
    if (at > $realtime) #(at - $realtime);
  endtask

  task automatic drain();
    repeat (RECORD_DEADLINE + 8) @(posedge core_clk);
    if (pending.size() != 0) fail("bench: samples still wait for records after the drain");
  endtask

  task automatic check_end_state(logic [15:0] status_expected);
    drain();
    expect_register(REG_DROP_COUNT, 16'h0000);
    expect_register(REG_STATUS, status_expected, STATUS_MASK);
    for (int k = 0; k < 4; k++) expect_register(REG_CHANNEL_ENABLE0 + k, 16'h0000);
  endtask

  // ------------------------------------------------------------ enable_edge

  typedef struct {
    int phase;
    real offset;
    int channel;
    int processed;
  } trial_t;

  trial_t trials [$];
  int trial_count = 0;
  int last_trial_channel = -1;

  // One trial: all channels disabled and the engine idle. THETA_OFFSET is set to the harmonic
  // address of the channel's first update in the workload vectors (THETA_STEP is 0 since reset, so
  // theta_acc stays 0), then CHANNEL_ENABLE gets the channel's bit with edge 24 at offset ns before
  // the capture of its sample (offset > 0: the sample comes after edge 24). The sample gets a
  // record computed from the INIT registers or none, as the interface gives for its offset; the
  // channel's next sample must then be its first or second update. The channel is disabled again
  // 400 ns after that sample, and its third sample must get no record.
  task automatic enable_trial(int phase, real offset, output int processed);
    longint m;
    longint m2;
    real t_first;
    real t_second;
    int channel;
    int kind;
    int id;
    int update;
    trial_t t;
    m = capture_after($realtime + WRITE_LENGTH + EDGE24 + offset);
    channel = channel_of(m);
    while (channel == last_trial_channel) begin
      m++;
      channel = channel_of(m);
    end
    t_first = predict_rise(m);
    id = 2 * trial_count;
    kind = (offset > WINDOW) ? KIND_REQUIRED : (offset < -WINDOW) ? KIND_NONE : KIND_OPTIONAL;
    spi_write(REG_THETA_OFFSET, 16'(vector_theta(channel, 0) << 8));
    schedule(m, channel, vector_sample(channel, 0), kind, vector_record(channel, 0), id);
    spi_write_at(t_first - offset, REG_CHANNEL_ENABLE0 + 7'(channel / 16), 16'(1) << (channel % 16));
    wait_until(t_first + real'(RECORD_DEADLINE + 4) * core_period);
    if (kind == KIND_NONE) processed = 0;
    else if (!outcome.exists(id)) begin
      fail($sformatf("bench: no outcome for trial %0d", trial_count));
      processed = 0;
    end else processed = outcome[id];
    // the next sample of the channel is its second update, or its first if this one had no record
    update = processed;
    if (processed) spi_write(REG_THETA_OFFSET, 16'(vector_theta(channel, 1) << 8));
    m2 = m + CHANNELS;
    t_second = predict_rise(m2);
    if (t_second - WINDOW - WRITE_LANDS < $realtime) fail("bench: THETA_OFFSET write too close to the second sample");
    schedule(m2, channel, vector_sample(channel, update), KIND_REQUIRED, vector_record(channel, update), id + 1);
    schedule(m2 + CHANNELS, channel, vector_sample(channel, update + 1), KIND_NONE, 26'h0, id + 1);
    spi_write_at(t_second + WINDOW + WRITE_LANDS, REG_CHANNEL_ENABLE0 + 7'(channel / 16), 16'h0000);
    t = '{phase: phase, offset: offset, channel: channel, processed: processed};
    trials.push_back(t);
    $display("trial %0d: phase %0d, channel %0d captured %0.1f ns after edge 24 (%0.1f core cycles): %s",
             trial_count, phase, channel, offset, offset / core_period, processed ? "record" : "no record");
    trial_count++;
    last_trial_channel = channel;
  endtask

  // Outcome at an offset in core cycles from base; each point is run once per phase
  int tested [int];

  task automatic probe(int phase, real base, int step, output int processed);
    if (tested.exists(step)) begin
      processed = tested[step];
      return;
    end
    enable_trial(phase, base + real'(step) * core_period, processed);
    tested[step] = processed;
  endtask

  // First step with a record whose step below has none, by bisection in [low, high]. The search
  // takes low as without and high as with a record; if the pair it ends on says otherwise, it
  // moves on in that direction, within the steps of 39 cycles (339 ns) on either side.
  task automatic find_edge(int phase, real base, int low, int high, output int edge_step);
    int result;
    int low_result;
    int high_result;
    edge_step = high;
    forever begin
      while (high - low > 1) begin
        int middle;
        middle = low + (high - low) / 2;
        probe(phase, base, middle, result);
        if (result) high = middle;
        else low = middle;
      end
      probe(phase, base, low, low_result);
      probe(phase, base, high, high_result);
      if (!low_result && high_result) begin
        edge_step = high;
        return;
      end
      if (low_result && low > -39) begin
        high = low;
        low = (low - 8 < -39) ? -39 : low - 8;
      end else if (!high_result && high < 39) begin
        low = high;
        high = (high + 8 > 39) ? 39 : high + 8;
      end else begin
        $display("phase %0d: no step without a record below one with a record", phase);
        return;
      end
    end
  endtask

  // smp_clk later against core_clk by one step of phase wander
  task automatic wander_step(real step);
    smp_step = step;
    smp_wander += step;
    @(captured);
    @(captured);
  endtask

  task automatic run_enable_edge();
    int coarse [9] = '{-39, -25, -15, -7, 0, 7, 15, 25, 39};
    int result;
    int low;
    int high;
    int edge0;
    int edge_p;
    real base;
    load_case("workload");
    power_up(0.43, 2);
    expect_register(REG_ID, CHIP_ID);
    spi_write_irq(REG_IRQ_ENABLE, IRQ_ALL, 0);
    table_load(1'b0);
    expect_register(REG_THETA_STEP_HIGH, 16'h0000);
    expect_register(REG_THETA_STEP_LOW, 16'h0000);

    // phase 0: coarse steps over the window and past it, then the edge, then a cycle-by-cycle sweep
    base = 0.0;
    tested.delete();
    high = 40;
    foreach (coarse[i]) begin
      probe(0, base, coarse[i], result);
      if (result && coarse[i] < high) high = coarse[i];
    end
    low = -39;
    foreach (coarse[i]) if (!tested[coarse[i]] && coarse[i] < high) low = coarse[i];
    if (high > 39) begin
      fail("no record at any offset of the coarse pass");
      return;
    end
    find_edge(0, base, low, high, edge0);
    for (int s = edge0 - 4; s <= edge0 + 4; s++) probe(0, base, s, result);
    for (int s = edge0 - 4; s < edge0 + 4; s++)
      if (tested[s] && !tested[s + 1]) $display("note: phase 0 has a record at %0d cycles and none at %0d", s, s + 1);
    $display("phase 0: first record at %0.1f ns (%0d core cycles) after edge 24", real'(edge0) * core_period, edge0);

    // phases 1 to 7: smp_clk moves 0.7 core cycles later, then one more for each, so that its
    // rising edge, 0.43 cycles after a core_clk edge at phase 0, passes 7 more core_clk edges and
    // the samples reach the core at each of the 8 cycles of a slot. The wander stays at 6.7 core
    // cycles (58.3 ns), within the 60 ns peak to peak that the interface allows. The edge moves by
    // p cycles, or by p - 8 where the sample falls into the next slot.
    for (int p = 1; p <= 7; p++) begin
      wander_step((p == 1) ? 0.7 * core_period : core_period);
      base = smp_wander;
      tested.delete();
      find_edge(p, base, edge0 - 10, edge0 + 2, edge_p);
      $display("phase %0d: first record at %0.1f ns (%0.1f core cycles) after edge 24", p,
               base + real'(edge_p) * core_period, base / core_period + real'(edge_p));
      if (smp_wander >= 60.0) fail("bench: smp_clk wander past 60 ns");
    end

    check_end_state(STATUS_TABLE_VALID);
    begin
      int with_record;
      with_record = 0;
      foreach (trials[i]) with_record += trials[i].processed;
      $display("enable_edge: %0d trials, %0d first samples with a record, %0d records, smp_clk wander %0.2f ns",
               trials.size(), with_record, records, smp_wander);
    end
  endtask

  // ------------------------------------------------------------ disable_bist

  // Channels of the mask get updates first..first+count-1 from the ppm vectors (fixed theta, so
  // the records do not depend on the sample's time), starting at the first sample after
  // capture m0; the sample after those must get no record. Returns the capture of the last
  // channel's last update.
  task automatic stream_channels(longint m0, int low, int high, int count, int id_base, output longint last_m);
    longint m;
    m = m0;
    while (channel_of(m) != low) m++;
    for (int k = 0; k <= count; k++) begin
      for (int c = low; c <= high; c++) begin
        schedule(m + 64 * k + (c - low), c, vector_sample(c, k), (k < count) ? KIND_REQUIRED : KIND_NONE,
                 vector_record(c, k), id_base + 100 * k + c);
      end
    end
    last_m = m + 64 * (count - 1) + (high - low);
  endtask

  // CHANNEL_ENABLE0 written with edge 24 on the capture of channel 44, half a sweep away from
  // channels 0 to 20, so no sample of theirs falls in the window
  task automatic enable_mid_sweep(logic [15:0] mask, output longint m_write);
    m_write = capture_after($realtime + EDGE24 + 10.0);
    while (channel_of(m_write) != 44) m_write++;
    spi_write_at(predict_rise(m_write), REG_CHANNEL_ENABLE0, mask);
  endtask

  task automatic run_disable_bist();
    longint m_write;
    longint last_m;
    real edge24;
    real done_time;
    logic [15:0] status;
    int cycles;
    int rises_before;
    bit status_reported;
    load_case("ppm");
    power_up(0.61, 5);
    expect_register(REG_ID, CHIP_ID);
    spi_write_irq(REG_IRQ_ENABLE, IRQ_ALL, 0);
    table_load(1'b1);

    // channels 9 to 15 run three updates each; the last enabled channels are then disabled with
    // edge 24 at 320 ns after channel 15's third sample, so that all seven third samples come
    // before the window and get records while the last of them are still in flight
    enable_mid_sweep(16'hFE00, m_write);
    stream_channels(m_write, 9, 15, 3, 1000, last_m);
    edge24 = predict_rise(last_m) + WINDOW + 20.0;
    spi_write_at(edge24, REG_CHANNEL_ENABLE0, 16'h0000);
    wait_until(predict_rise(last_m + 64) + real'(RECORD_DEADLINE + 4) * core_period);
    if (outcome.exists(1000 + 200 + 15) && outcome[1000 + 200 + 15] == 1) begin
      $display("disable: edge 24 %0.1f ns after channel 15's sample, its record taken %0.1f ns after edge 24",
               edge24 - predict_rise(last_m), record_time[1000 + 200 + 15] - edge24);
      if (record_time[1000 + 200 + 15] < edge24 + WRITE_LANDS) fail("bench: channel 15's update was not in flight at the disable");
    end
    expect_register(REG_STATUS, STATUS_TABLE_VALID, STATUS_MASK);
    expect_register(REG_CHANNEL_ENABLE0, 16'h0000);

    // channel 12 alone, restarted from the INIT registers, then BIST started with edge 24 at
    // 320 ns after its third sample, whose update is in flight when the command takes effect
    enable_mid_sweep(16'h1000, m_write);
    stream_channels(m_write, 12, 12, 3, 2000, last_m);
    edge24 = predict_rise(last_m) + WINDOW + 20.0;
    expect_irq(2);
    rises_before = irq_rises;
    spi_write_at(edge24, REG_COMMAND, COMMAND_BIST);
    spi_read(REG_STATUS, status);
    if ((status & STATUS_MASK & ~16'h0008) !== STATUS_BIST_BUSY)
      fail($sformatf("STATUS %h after COMMAND BIST, expected BIST_BUSY", status));
    // ignored while BIST_BUSY is set
    spi_write(REG_CHANNEL_ENABLE0, 16'h1000);
    expect_register(REG_CHANNEL_ENABLE0, 16'h0000);
    spi_write(REG_COMMAND, COMMAND_TABLE_LOAD);
    done_time = -1.0;
    status_reported = 1'b0;
    while ($realtime < edge24 + BIST_LIMIT) begin
      real frame_start;
      frame_start = $realtime;
      spi_read(REG_STATUS, status);
      if (!status[2]) begin
        done_time = $realtime;
        break;
      end
      if ((status & 16'h0F03) != 0 && !status_reported) begin
        fail($sformatf("STATUS %h while BIST runs", status));
        status_reported = 1'b1;
      end
      // the read returns STATUS at a core cycle between edges 8 and 9, and irq follows it
      if (irq_rises != rises_before && irq_rise_time < frame_start + SPI_LEAD + 7.0 * SPI_PERIOD)
        fail("irq rose before a STATUS read that shows BIST_BUSY");
      #(10.0e3);
    end
    if (done_time < 0.0) begin
      fail($sformatf("BIST not done within %0.0f us of its command", BIST_LIMIT / 1000.0));
      return;
    end
    if (outcome.exists(2000 + 200 + 12) && outcome[2000 + 200 + 12] == 1)
      $display("BIST: edge 24 %0.1f ns after channel 12's sample, its record taken %0.1f ns after edge 24",
               edge24 - predict_rise(last_m), record_time[2000 + 200 + 12] - edge24);
    if ((status & STATUS_MASK) !== STATUS_BIST_DONE)
      fail($sformatf("STATUS %h after BIST, expected BIST_DONE alone", status));
    if (irq !== 1'b1) fail("irq low after BIST_DONE with its enable set");
    if (irq_rises != rises_before + 1 || irq_rise_time < edge24) fail("irq did not rise once at the end of BIST");
    cycles = int'((irq_rise_time - edge24) / core_period);
    $display("BIST: irq rose %0.1f us (%0d core cycles) after edge 24 of the command", (irq_rise_time - edge24) / 1000.0, cycles);
    if (cycles < BIST_MIN_CYCLES || cycles > BIST_MAX_CYCLES)
      fail($sformatf("BIST took %0d core cycles, expected about 16,700", cycles));
    expect_irq(1);
    expect_register(REG_BIST_RESULT, 16'h0000);
    spi_write_irq(REG_STATUS, STATUS_BIST_DONE, 0);
    // the tables are gone: enables are ignored, samples get no record
    spi_write(REG_CHANNEL_ENABLE0, 16'hFFFF);
    check_end_state(16'h0000);
  endtask

  // ------------------------------------------------------------ table_idle

  task automatic run_table_idle();
    longint g0;
    longint m_disable;
    int updates;
    load_case("quarter");
    power_up(0.29, 3);
    expect_register(REG_ID, CHIP_ID);
    expect_register(REG_STATUS, 16'h0000);
    spi_write_irq(REG_IRQ_ENABLE, IRQ_ALL, 0);
    spi_write(REG_CHANNEL_ENABLE0, 16'hFFFF);
    expect_register(REG_CHANNEL_ENABLE0, 16'h0000);
    sync_after_table = 1'b1;
    table_load(1'b1);

    // the sample after word 4095 is channel 0 and sample 0 of the quarter vectors, with the
    // mod_sync schedule of sfm_chip_tb; channels 0 to 15 are enabled as there, by a write that
    // starts at the capture of sample 68, and get four updates each
    g0 = table_end_m + 1;
    if (!sync_on || sync_base_m != g0) fail("bench: mod_sync schedule not started at the vectors' sample 0");
    updates = 4;
    for (int c = 0; c < 16; c++) begin
      for (int k = 0; k < updates; k++) begin
        schedule(g0 + first_sample[c] + 64 * k, c, vector_sample(c, k), KIND_REQUIRED, vector_record(c, k), 3000 + 100 * k + c);
      end
    end
    spi_write_at(predict_rise(g0 + 68) + EDGE24, REG_CHANNEL_ENABLE0, 16'hFFFF);
    expect_register(REG_CHANNEL_ENABLE0, 16'hFFFF);
    m_disable = g0 + 64 * 5 + 44;
    spi_write_at(predict_rise(m_disable), REG_CHANNEL_ENABLE0, 16'h0000);
    wait_until(predict_rise(m_disable + 64) + 1000.0);
    $display("table_idle: %0d records, %0d mod_sync pulses", records, mod_sync_pulses);
    if (records != 16 * updates) fail($sformatf("%0d records, expected %0d", records, 16 * updates));
    check_end_state(STATUS_TABLE_VALID);
  endtask

  // streams with adaptive updates

  localparam logic [15:0] COMMAND_CLEAR_DROPS = 16'h0004;
  localparam logic [15:0] STATUS_ENGINE_BUSY = 16'h0008;
  localparam logic [15:0] STATUS_DROP = 16'h0800;

  // Samples from the fixed-theta vectors, whose records depend only on the update count. Each
  // channel's next sample carries its next vector update, so a sample without a record is
  // followed by the same update again.
  int next_update [CHANNELS];
  int last_id [CHANNELS];

  task automatic clear_updates();
    foreach (next_update[c]) begin
      next_update[c] = 0;
      last_id[c] = -1;
    end
  endtask

  function automatic int window_kind(real at, real edge24, int kind_before, int kind_after);
    if (at < edge24 - WINDOW) return kind_before;
    if (at > edge24 + WINDOW) return kind_after;
    return KIND_OPTIONAL;
  endfunction

  // Before the load has ended the sample is placed without the channel check.
  function automatic void stream_sample(longint m, int channel, int kind, bit during_load);
    int update;
    if (last_id[channel] >= 0) begin
      if (!outcome.exists(last_id[channel])) fail($sformatf("bench: outcome of channel %0d's last sample not known in time", channel));
      else next_update[channel] += outcome[last_id[channel]];
      last_id[channel] = -1;
    end
    update = next_update[channel];
    if (update >= case_updates) begin
      fail($sformatf("bench: channel %0d is past the %0d updates of the vectors", channel, case_updates));
      update = case_updates - 1;
    end
    if (during_load) place(m, channel, vector_sample(channel, update), kind, vector_record(channel, update), int'(m));
    else schedule(m, channel, vector_sample(channel, update), kind, vector_record(channel, update), int'(m));
    if (kind != KIND_NONE) last_id[channel] = int'(m);
  endfunction

  // load_enable

  // One load, with CHANNEL_ENABLE0 written as it ends: edge 24 comes offset ns after the capture
  // of word 4095, so channel 0's sample after the load lies in the write's window. The channels
  // of the mask then run three sweeps and are disabled, and no sample may be counted. With
  // extra_frame the converter starts a new sweep at channel 40 of the third sweep, which must
  // cost exactly one rejected sample.
  task automatic load_enable_trial(int trial, real offset, logic [15:0] mask, bit extra_frame);
    longint m_end;
    longint m_base;
    longint m_restart;
    longint m_disable;
    real enable_edge24;
    int records_before;
    logic [15:0] value;
    logic [15:0] status;

    clear_updates();
    records_before = records;
    // a trial starts clean, so that each one is judged alone
    spi_write_irq(REG_STATUS, 16'h1F00, 0);
    spi_write(REG_COMMAND, COMMAND_CLEAR_DROPS);
    spi_write(REG_COMMAND, COMMAND_TABLE_LOAD);
    expect_register(REG_STATUS, STATUS_TABLE_BUSY, STATUS_MASK);
    table_state = TABLE_ARMED;
    if (trial == 0) setup_writes(1'b1);
    wait (table_state == TABLE_LOADING);
    m_end = table_first_m + TABLE_WORDS - 1;
    enable_edge24 = predict_rise(m_end) + offset;
    m_restart = extra_frame ? m_end + 1 + 2 * CHANNELS + 40 : -1;
    m_base = extra_frame ? m_restart : m_end + 1;
    m_disable = m_base + 2 * CHANNELS + 44;
    sweep_restart_m = m_restart;
    for (int c = 0; c < 16; c++)
      if (mask[c]) stream_sample(m_end + 1 + c, c, window_kind(predict_rise(m_end + 1 + c), enable_edge24, KIND_NONE, KIND_REQUIRED), 1'b1);

    fork
      begin
        spi_write_at(enable_edge24, REG_CHANNEL_ENABLE0, mask);
        spi_read(REG_CHANNEL_ENABLE0, value);
        if (value !== mask)
          fail($sformatf("bench: CHANNEL_ENABLE0 reads %h after a write of %h %0.1f ns after word 4095, so the trial tests nothing",
                         value, mask, offset));
        if (irq !== 1'b1) fail("irq not raised by TABLE_DONE");
        spi_read(REG_STATUS, status);
        if ((status & STATUS_MASK & ~STATUS_ENGINE_BUSY) !== (STATUS_TABLE_VALID | STATUS_TABLE_DONE))
          fail($sformatf("STATUS %h after the load and the enable write, expected TABLE_VALID and TABLE_DONE", status));
        expect_register(REG_DROP_COUNT, 16'h0000);
        spi_write_irq(REG_STATUS, STATUS_TABLE_DONE, 0);
        if (extra_frame) begin
          expect_irq(2);
          wait_until(predict_rise(m_restart + 20));
          if (irq !== 1'b1) fail("irq not raised by the reject after the extra smp_frame");
          expect_irq(1);
          expect_register(REG_DROP_COUNT, 16'h0001);
          expect_register(REG_STATUS, STATUS_TABLE_VALID | STATUS_DROP, STATUS_MASK & ~STATUS_ENGINE_BUSY);
          spi_write_irq(REG_STATUS, STATUS_DROP, 0);
          spi_write(REG_COMMAND, COMMAND_CLEAR_DROPS);
          expect_register(REG_DROP_COUNT, 16'h0000);
        end
        spi_write_at(predict_rise(m_disable), REG_CHANNEL_ENABLE0, 16'h0000);
      end
      begin
        // each sweep is placed once the last one's records are in
        if (extra_frame) begin
          for (int sweep = 1; sweep <= 2; sweep++) begin
            wait_until(predict_rise(m_end + 1 + (sweep - 1) * CHANNELS + 40));
            for (int c = 0; c < 16; c++)
              if (mask[c]) stream_sample(m_end + 1 + sweep * CHANNELS + c, c, KIND_REQUIRED, 1'b0);
          end
          // the converter's new sweep: its channel 0 is rejected, the others follow as usual
          wait_until(predict_rise(m_end + 1 + 2 * CHANNELS + 30));
          for (int c = 0; c < 16; c++)
            if (mask[c]) stream_sample(m_restart + c, c, (c == 0) ? KIND_NONE : KIND_REQUIRED, 1'b0);
        end
        for (int sweep = 1; sweep <= 3; sweep++) begin
          wait_until(predict_rise(m_base + (sweep - 1) * CHANNELS + 40));
          for (int c = 0; c < 16; c++)
            if (mask[c]) stream_sample(m_base + sweep * CHANNELS + c, c, (sweep < 3) ? KIND_REQUIRED : KIND_NONE, 1'b0);
        end
      end
    join
    wait_until(predict_rise(m_base + 3 * CHANNELS + 16) + real'(RECORD_DEADLINE + 4) * core_period);
    $display("load_enable trial %0d: enable mask %h with edge 24 %0.1f ns after word 4095%s, channel 0's first sample %s, %0d records",
             trial, mask, offset, extra_frame ? string'(", extra smp_frame") : string'(""),
             (outcome.exists(int'(m_end + 1)) && outcome[int'(m_end + 1)]) ? string'("with a record") : string'("without a record"),
             records - records_before);
    check_end_state(STATUS_TABLE_VALID);
    sweep_restart_m = -1;
  endtask


  task automatic run_load_enable();
    real offsets [9] = '{60.0, 62.7, 64.1, 91.0, 150.0, 230.0, 300.0, 370.0, 600.0};
    logic [15:0] mask = 16'h0001;
    if ($value$plusargs("enable_mask=%h", mask)) ;
    if (mask == 16'h0000) fail("bench: +enable_mask is 0");
    watchdog_limit = 4.0e6;
    load_case("ppm");
    power_up(0.43, 2);
    expect_register(REG_ID, CHIP_ID);
    spi_write_irq(REG_IRQ_ENABLE, IRQ_ALL, 0);
    foreach (offsets[i]) load_enable_trial(i, offsets[i], mask, i == 8);
  endtask

  // fast_clock

  // All 64 channels run, then smp_clk runs fast_percent fast for fast_sweeps sweeps and returns
  // to core_clk / 8. Samples from the change until two sweeps after the return may go without a
  // record, and each one that does must be counted in DROP_COUNT. The usual checks hold for the
  // rest: every record within 96 core cycles, with the right channel and value.
  localparam int LOOKAHEAD = 32;

  bit streaming = 1'b0;
  real enable_at [4] = '{1.0e18, 1.0e18, 1.0e18, 1.0e18};
  real disable_at [4] = '{1.0e18, 1.0e18, 1.0e18, 1.0e18};
  longint tolerant_from = 64'h7FFF_FFFF_FFFF_FFFF;
  longint tolerant_to = 64'h7FFF_FFFF_FFFF_FFFF;
  int tolerant_ids [$];

  // Each sample is placed LOOKAHEAD captures ahead, by which time the outcome of the channel's
  // last sample is known.
  task automatic stream_all();
    longint m;
    int channel;
    int kind;
    real at;
    while (streaming) begin
      @(captured);
      m = cap_n + LOOKAHEAD;
      channel = channel_of(m);
      at = predict_rise(m);
      kind = window_kind(at, enable_at[channel / 16], KIND_NONE, KIND_REQUIRED);
      if (kind == KIND_REQUIRED) kind = window_kind(at, disable_at[channel / 16], KIND_REQUIRED, KIND_NONE);
      if (kind == KIND_REQUIRED && m >= tolerant_from && m < tolerant_to) begin
        kind = KIND_OPTIONAL;
        tolerant_ids.push_back(int'(m));
      end
      stream_sample(m, channel, kind, 1'b0);
    end
  endtask

  // A new smp_clk period from the edge after next, with the placed samples retimed
  task automatic set_sample_period(real period);
    smp_period = period;
    foreach (sched_time[m]) sched_time[m] = predict_rise(m);
  endtask

  task automatic run_fast_clock();
    real percent = 0.5;
    int fast_sweeps = 20;
    real start;
    real first_time;
    real last_time;
    int missing;
    int capacity;
    int surplus;
    int records_before;
    logic [15:0] drops;
    if ($value$plusargs("fast_percent=%f", percent)) ;
    if ($value$plusargs("fast_sweeps=%d", fast_sweeps)) ;
    load_case("ppm");
    power_up(0.43, 2);
    expect_register(REG_ID, CHIP_ID);
    spi_write_irq(REG_IRQ_ENABLE, IRQ_ALL, 0);
    table_load(1'b1);

    // all channels on, the first write's edge 24 beyond the samples already placed
    clear_updates();
    streaming = 1'b1;
    fork
      stream_all();
    join_none
    start = $realtime + real'(LOOKAHEAD + 8) * smp_period;
    for (int k = 0; k < 4; k++) enable_at[k] = start + real'(k) * WRITE_LENGTH;
    for (int k = 0; k < 4; k++) spi_write_at(enable_at[k], REG_CHANNEL_ENABLE0 + 7'(k), 16'hFFFF);
    wait_until(enable_at[3] + WINDOW + 2.0 * CHANNELS * smp_period);

    // fast: the first sample that may be lost comes after the samples placed so far
    records_before = records;
    expect_irq(2);
    tolerant_from = cap_n + LOOKAHEAD + 1;
    while (cap_n < tolerant_from - 2) @(captured);
    set_sample_period(8.0 * core_period / (1.0 + percent / 100.0));
    first_time = predict_rise(tolerant_from);
    $display("fast_clock: smp_clk %0.3f ns (%0.2f%% fast) from capture %0d", smp_period, percent, tolerant_from);
    repeat (fast_sweeps * CHANNELS) @(captured);
    set_sample_period(8.0 * core_period);
    tolerant_to = cap_n + LOOKAHEAD + 1 + 2 * CHANNELS;
    last_time = predict_rise(tolerant_to - 1);
    $display("fast_clock: smp_clk back to %0.3f ns after capture %0d", smp_period, cap_n);
    wait_until(last_time + 2.0 * CHANNELS * smp_period);

    // all channels off, then the count of lost samples
    start = $realtime + real'(LOOKAHEAD + 8) * smp_period;
    for (int k = 0; k < 4; k++) disable_at[k] = start + real'(k) * WRITE_LENGTH;
    for (int k = 0; k < 4; k++) spi_write_at(disable_at[k], REG_CHANNEL_ENABLE0 + 7'(k), 16'h0000);
    wait_until(disable_at[3] + WINDOW + CHANNELS * smp_period);
    streaming = 1'b0;
    drain();
    missing = 0;
    foreach (tolerant_ids[i]) begin
      if (!outcome.exists(tolerant_ids[i])) fail($sformatf("bench: no outcome for sample %0d", tolerant_ids[i]));
      else if (outcome[tolerant_ids[i]] == 0) missing++;
    end
    // the result bus carries one record per 8 core cycles, and 96 cycles of latency hold 12 more
    capacity = int'((last_time - first_time) / (8.0 * core_period)) + 1;
    surplus = tolerant_ids.size() - capacity;
    spi_read(REG_DROP_COUNT, drops);
    $display("fast_clock: %0d samples from capture %0d to %0d, %0d slots of the result bus, %0d without a record, DROP_COUNT %0d",
             tolerant_ids.size(), tolerant_from, tolerant_to - 1, capacity, missing, drops);
    if (int'(drops) != missing) fail($sformatf("DROP_COUNT %0d, but %0d samples went without a record", drops, missing));
    if (missing < surplus - 12)
      fail($sformatf("%0d samples without a record, the result bus had room for all but %0d", missing, surplus));
    expect_register(REG_STATUS, STATUS_TABLE_VALID | ((missing > 0) ? STATUS_DROP : 16'h0000), STATUS_MASK);
    spi_write_irq(REG_STATUS, STATUS_DROP, 0);
    spi_write(REG_COMMAND, COMMAND_CLEAR_DROPS);
    check_end_state(STATUS_TABLE_VALID);
    $display("fast_clock: %0d records from the change of smp_clk on", records - records_before);
  endtask

  // ------------------------------------------------------------ main

  initial begin : main
    real period;
    if ($value$plusargs("case=%s", case_name)) ;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    $display("edge_tb: case %s, core_clk %0.3f ns, NUM_MULT %0d", case_name, core_period, NUM_MULT);
    case (case_name)
      "enable_edge": run_enable_edge();
      "disable_bist": run_disable_bist();
      "table_idle": run_table_idle();
      "load_enable": run_load_enable();
      "fast_clock": run_fast_clock();
      default: fail({"unknown case ", case_name});
    endcase
    finish();
  end

  initial begin : watchdog
    #(WATCHDOG);
    while ($realtime < watchdog_limit) #(watchdog_limit - $realtime);
    fail($sformatf("watchdog: the run did not end within %0.1f ms", watchdog_limit / 1.0e6));
    finish();
  end

  initial begin : error_limit
    wait (errors >= MAX_ERRORS);
    finish();
  end

  task automatic finish();
    $display("%0d records, worst latency %0d core cycles, %0d SPI frames, %0d errors, %0.1f us", records,
             worst_latency, spi_frames, errors, $realtime / 1000.0);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "edge_tb: %0d errors", errors);
    end
  endtask

endmodule

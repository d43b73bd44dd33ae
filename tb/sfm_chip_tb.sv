// Self-checking top-level testbench of sfm_chip
`timescale 1ns/1ps

module sfm_chip_tb;

  localparam int CHANNELS = 64;
  localparam int EPISODES = 2;
  localparam int TABLE_WORDS = 4096;
  localparam int LATENCY_LIMIT = 96;
  localparam int MAX_ERRORS = 12;
  localparam int NONE = -1;

  localparam real SPI_PERIOD = 50.0;
  localparam real SPI_LEAD = 25.0;
  localparam real SPI_TAIL = 30.0;
  localparam real SPI_GAP = 35.0;
  localparam real MOSI_DELAY = 20.0;
  localparam real SMP_VALID = 30.0;
  localparam real REQUEST_WINDOW = 300.0;
  localparam real WRITE_SETTLE = 100.0;
  localparam real RESET_LOW = 200.0;
  localparam real RESET_TO_FRAME = 100.0;
  localparam real TABLE_AFTER_COMMAND = 300.0;

  // register map
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_COMMAND = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_IRQ_ENABLE = 7'h03;
  localparam logic [6:0] REG_DROP_COUNT = 7'h04;
  localparam logic [6:0] REG_BIST_RESULT = 7'h05;
  localparam logic [6:0] REG_CHANNEL_ENABLE0 = 7'h08;
  localparam logic [6:0] REG_THETA_OFFSET = 7'h12;
  localparam logic [6:0] REG_INIT_DEPTH = 7'h18;
  localparam logic [6:0] REG_INIT_AMPLITUDE = 7'h19;
  localparam logic [6:0] REG_NOISE_CHANNEL = 7'h20;
  localparam logic [6:0] REG_NOISE_OFFSET = 7'h21;
  localparam logic [6:0] REG_NOISE_COMMAND = 7'h26;
  localparam logic [6:0] REG_LAST = 7'h7F;

  localparam logic [15:0] CHIP_ID = 16'h5F31;
  localparam logic [15:0] COMMAND_TABLE_LOAD = 16'h0001;
  localparam logic [15:0] COMMAND_BIST = 16'h0002;
  localparam logic [15:0] COMMAND_CLEAR_DROPS = 16'h0004;
  localparam int STATUS_TABLE_BUSY = 1;
  localparam int STATUS_BIST_BUSY = 2;
  localparam int STATUS_BIST_DONE = 9;

  // pins
  logic core_clk = 1'b0;
  logic rst_n = 1'bx;
  logic smp_clk = 1'b0;
  logic smp_frame = 1'b0;
  logic [15:0] smp_data = 16'h8000;
  wire res_clk;
  wire res_frame;
  wire [15:0] res_data;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'bx;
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

  // run settings
  string test_name = "workload";
  real core_period = 8.695;
  int unsigned random_state = 32'h1234_5678;
  int errors = 0;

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

  function automatic real random_fraction();
    return real'(next_random() % 1000) / 1000.0;
  endfunction

  // ------------------------------------------------------------ clocks

  bit core_enable = 1'b0;
  real core_start = 0.0;
  longint core_edges = 0;
  real core_last_rise = -1.0;

  initial begin : core_clock_generator
    real next;
    forever begin
      wait (core_enable);
      next = core_start;
      while (core_enable) begin
        #(next - $realtime);
        core_edges++;
        core_last_rise = $realtime;
        core_clk = 1'b1;
        #(next + core_period / 2.0 - $realtime);
        core_clk = 1'b0;
        next += core_period;
      end
    end
  end

  bit smp_enable = 1'b0;
  real smp_start = 0.0;
  real smp_period = 69.56;
  real smp_step = 0.0;
  real smp_next_rise = 0.0;
  longint smp_edges = 0;

  initial begin : sample_clock_generator
    real rise;
    forever begin
      wait (smp_enable);
      smp_next_rise = smp_start;
      while (smp_enable) begin
        #(smp_next_rise - $realtime);
        rise = smp_next_rise;
        smp_next_rise = rise + smp_period + smp_step;
        smp_step = 0.0;
        smp_edges++;
        smp_clk = 1'b1;
        #(rise + smp_period / 2.0 - $realtime);
        smp_clk = 1'b0;
      end
    end
  end

  function automatic void set_sample_rate(real ppm);
    smp_period = 8.0 * core_period * (1.0 + ppm * 1.0e-6);
  endfunction

  // Starts core_clk at a rising edge and smp_clk phase core cycles later.
  task automatic start_clocks(real core_at, real smp_phase);
    set_sample_rate(0.0);
    core_start = core_at;
    core_enable = 1'b1;
    smp_start = core_at + smp_phase * core_period;
    smp_enable = 1'b1;
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // ------------------------------------------------------------ vectors

  int case_sweeps;
  int case_updates;
  int case_sync_period;
  int case_theta_mode;
  int setup_count;
  int event_count;
  logic [31:0] plan [0:2047];
  logic [15:0] table_words [0:TABLE_WORDS - 1];
  logic [15:0] stream_words [0:EPISODES * CHANNELS * 64 - 1];
  logic [25:0] expect_words [0:EPISODES * CHANNELS * 64 - 1];
  logic [31:0] first_sample [0:EPISODES * CHANNELS - 1];
  string case_loaded = "";

  task automatic load_case(string name);
    string base;
    base = {"tests/cases/", name};
    $readmemh("tests/cases/tables.hex", table_words);
    $readmemh({base, "_plan.hex"}, plan);
    $readmemh({base, "_stream.hex"}, stream_words);
    $readmemh({base, "_expect.hex"}, expect_words);
    $readmemh({base, "_first.hex"}, first_sample);
    if (plan[0] !== 32'd1) fail({"vector files of case ", name, " are missing or stale"});
    case_sweeps = plan[1];
    case_updates = plan[2];
    case_sync_period = plan[3];
    case_theta_mode = plan[4];
    setup_count = plan[5];
    event_count = plan[6];
    if (case_updates * CHANNELS * EPISODES > $size(stream_words)) fail("vector files too long for the bench arrays");
    case_loaded = name;
  endtask

  function automatic int vector_index(int episode, int channel, int update);
    return (episode * CHANNELS + channel) * case_updates + update;
  endfunction

  // ------------------------------------------------------------ register shadow

  bit table_valid_shadow;
  bit table_busy_shadow;
  bit bist_busy_shadow;
  logic [3:0] irq_enable_shadow;
  real irq_change_time = -1.0e9;
  logic [5:0] noise_channel_shadow;

  // Effective enable per channel: the old value before and the new value after the write's window.
  bit enable_old [CHANNELS];
  bit enable_new [CHANNELS];
  real enable_time [CHANNELS];
  real noise_time [CHANNELS];

  function automatic void clear_enables_now();
    for (int c = 0; c < CHANNELS; c++) begin
      enable_old[c] = 1'b0;
      enable_new[c] = 1'b0;
      enable_time[c] = -1.0e9;
    end
  endfunction

  function automatic void change_enable(int channel, bit value, real at);
    enable_old[channel] = enable_new[channel];
    enable_new[channel] = value;
    enable_time[channel] = at;
  endfunction

  // 0 or 1, or 2 while the sample may see either value
  function automatic int enable_state(int channel, real at);
    if (at > enable_time[channel] + REQUEST_WINDOW) return enable_new[channel];
    if (at < enable_time[channel] - REQUEST_WINDOW) return enable_old[channel];
    if (enable_old[channel] == enable_new[channel]) return enable_new[channel];
    return 2;
  endfunction

  // ------------------------------------------------------------ sample bus

  typedef enum {SOURCE_CONVERTER, SOURCE_TABLE} source_t;
  typedef enum {TABLE_IDLE, TABLE_ARMED, TABLE_LOADING} table_state_t;

  typedef struct {
    bit frame;
    logic [15:0] data;
    int tag;
    int g;
    int episode;
    int update;
    bit required;
    bit optional;
    bit first;
    bit table_word;
  } launch_t;

  typedef struct {
    int g;
    int channel;
    int episode;
    int update;
    longint edges;
    bit required;
  } waiting_t;

  table_state_t table_state = TABLE_IDLE;
  real table_earliest;
  int table_index;
  int table_restart_at = NONE;
  int converter_channel = 0;
  bit frame_skip = 1'b0;
  bit frames_held = 1'b0;
  int frame_extra_at = NONE;
  int tag = 0;
  bit tag_valid = 1'b0;
  bit stream_armed = 1'b0;
  bit stream_after_table = 1'b0;
  bit stream_active = 1'b0;
  int stream_next = 0;
  int stream_captured = NONE;
  real stream_capture_time [int];
  launch_t on_bus;
  bit wander = 1'b0;
  int wander_position = 0;
  int wander_direction = 1;
  real wander_step_ns = 8.0;

  // scoreboard state
  waiting_t waiting [$];
  int episode [CHANNELS];
  int received [CHANNELS];
  int pending [CHANNELS];
  bit last_enabled [CHANNELS];
  bit unverifiable [CHANNELS];
  bit losses_allowed = 1'b0;
  int lost_samples = 0;
  int records = 0;
  int worst_latency = 0;
  int window_first_g = NONE;
  int window_records = 0;
  longint window_first_edges;
  longint window_last_edges;
  real window_first_time;
  real window_last_time;

  function automatic void reset_scoreboard();
    waiting.delete();
    for (int c = 0; c < CHANNELS; c++) begin
      episode[c] = NONE;
      received[c] = 0;
      pending[c] = 0;
      last_enabled[c] = 1'b0;
      noise_time[c] = -1.0e9;
    end
    stream_armed = 1'b0;
    stream_active = 1'b0;
    stream_next = 0;
    stream_captured = NONE;
    stream_capture_time.delete();
  endfunction

  function automatic logic [15:0] junk_word();
    return next_random();
  endfunction

  function automatic launch_t next_launch(real capture_time);
    launch_t s;
    int state;
    s = '{frame: 1'b0, data: junk_word(), tag: NONE, g: NONE, episode: NONE, update: NONE,
          required: 1'b0, optional: 1'b0, first: 1'b0, table_word: 1'b0};
    if (table_state == TABLE_ARMED && capture_time >= table_earliest) begin
      table_state = TABLE_LOADING;
      table_index = 0;
    end
    if (table_state == TABLE_LOADING) begin
      if (table_index == table_restart_at) begin
        table_index = 0;
        table_restart_at = NONE;
      end
      s.frame = (table_index == 0);
      s.data = table_words[table_index];
      s.table_word = 1'b1;
      return s;
    end

    s.frame = (converter_channel == 0 && !frame_skip && !frames_held) || (stream_active && stream_next == frame_extra_at);
    if (s.frame) s.tag = 0;
    else if (tag_valid) s.tag = (tag + 1) % CHANNELS;
    if (stream_active || (stream_armed && s.frame)) s.g = stream_active ? stream_next : 0;
    if (s.tag == NONE || s.g == NONE) return s;

    state = enable_state(s.tag, capture_time);
    if (state == 2 && !enable_old[s.tag]) begin
      fail($sformatf("sample %0d of channel %0d falls inside its enable window", s.g, s.tag));
      return s;
    end
    if (state == 0) return s;
    if (!last_enabled[s.tag] && state == 1) begin
      s.first = 1'b1;
      s.episode = episode[s.tag] + 1;
      s.update = 0;
    end else begin
      s.episode = episode[s.tag];
      s.update = received[s.tag] + pending[s.tag];
    end
    if (s.episode >= EPISODES || s.episode < 0 || s.update >= case_updates) begin
      fail($sformatf("channel %0d ran past its vectors (episode %0d, update %0d)", s.tag, s.episode, s.update));
      return s;
    end
    if (capture_time > noise_time[s.tag] - REQUEST_WINDOW && capture_time < noise_time[s.tag] + REQUEST_WINDOW)
      fail($sformatf("sample %0d of channel %0d falls inside its noise write window", s.g, s.tag));
    s.data = stream_words[vector_index(s.episode, s.tag, s.update)];
    s.required = (state == 1);
    s.optional = (state == 2);
    return s;
  endfunction

  function automatic void capture(launch_t s);
    waiting_t w;
    if (s.table_word) begin
      tag_valid = 1'b0;
      table_index++;
      if (table_index == TABLE_WORDS) begin
        table_state = TABLE_IDLE;
        converter_channel = CHANNELS - 6;
        stream_armed = stream_after_table;
        stream_after_table = 1'b0;
      end
      return;
    end
    if (converter_channel == 0) frame_skip = 1'b0;
    converter_channel = (converter_channel + 1) % CHANNELS;
    if (s.tag != NONE) begin
      tag = s.tag;
      tag_valid = 1'b1;
    end
    if (s.g == NONE) return;
    stream_active = 1'b1;
    stream_armed = 1'b0;
    stream_next = s.g + 1;
    stream_captured = s.g;
    stream_capture_time[s.g] = $realtime;
    if (s.tag == NONE) return;
    if (s.first) begin
      episode[s.tag] = s.episode;
      received[s.tag] = 0;
      pending[s.tag] = 0;
      unverifiable[s.tag] = 1'b0;
      if (first_sample[s.episode * CHANNELS + s.tag] !== s.g)
        fail($sformatf("channel %0d episode %0d starts at sample %0d, the vectors expect %0d",
                       s.tag, s.episode, s.g, $signed(first_sample[s.episode * CHANNELS + s.tag])));
    end
    last_enabled[s.tag] = s.required || s.optional;
    if (!(s.required || s.optional)) return;
    w = '{g: s.g, channel: s.tag, episode: s.episode, update: s.update, edges: core_edges,
          required: s.required};
    waiting.push_back(w);
    pending[s.tag]++;
  endfunction

  event sample_captured;

  initial begin : sample_driver
    launch_t s;
    forever begin
      @(posedge smp_clk);
      capture(on_bus);
      mod_sync_and_wander(on_bus);
      -> sample_captured;
      #1.0;
      smp_frame = next_random() % 2;
      smp_data = junk_word();
      #(SMP_VALID - 1.0);
      s = next_launch(smp_next_rise);
      smp_frame = s.frame;
      smp_data = s.data;
      on_bus = s;
    end
  end

  // mod_sync rises four core cycles before the capture that follows a sync sample, so every
  // later sample of the period keeps a fixed distance to it. A wander step of 8 ns (under one
  // core cycle, the margin of the theta rule) shortens or stretches the period that ends at a
  // sync sample, so only that one sample sees it.
  task automatic mod_sync_and_wander(launch_t s);
    if (s.g == NONE || case_sync_period == 0) return;
    if (s.g % case_sync_period == 0) fork_mod_sync(smp_next_rise - 4.0 * core_period);
    if (wander && (s.g + 2) % case_sync_period == 0 && s.g > 0) begin
      if (wander_position + wander_direction > 3 || wander_position + wander_direction < -3)
        wander_direction = -wander_direction;
      wander_position += wander_direction;
      smp_step = wander_direction * wander_step_ns;
    end
  endtask

  task automatic fork_mod_sync(real at);
    fork
      begin
        #(at - $realtime);
        mod_sync = 1'b1;
        #(3.0 * core_period);
        mod_sync = 1'b0;
      end
    join_none
  endtask

  task automatic wait_for_sample(int g);
    if (stream_captured >= g) fail($sformatf("bench step for sample %0d started late", g));
    while (stream_captured < g) @(sample_captured);
  endtask

  // ------------------------------------------------------------ result port

  bit receiver_armed = 1'b0;
  bit in_record = 1'b0;
  logic [15:0] first_word;
  longint first_word_edges;
  logic [15:0] last_word = 16'h0000;
  longint res_fall_edges = 0;
  real res_fall_time = -1.0;
  longint res_rise_edges = -1;
  real res_rise_time = -1.0;
  real rst_fall_time = -1.0;
  real rst_rise_time = -1.0;
  longint rst_rise_edges = 0;

  initial begin : result_fall
    forever begin
      @(negedge res_clk);
      res_fall_edges = core_edges;
      res_fall_time = $realtime;
      if (receiver_armed && rst_n && $realtime != rst_fall_time && (core_clk !== 1'b1 || $realtime != core_last_rise))
        fail("res_clk fell away from a rising core_clk edge");
      if (receiver_armed && res_rise_edges >= 0 && core_edges - res_rise_edges != 2)
        fail("res_clk high phase is not two core cycles");
    end
  end

  initial begin : result_receiver
    forever begin
      @(posedge res_clk);
      if (receiver_armed && rst_n) begin
        if (core_clk !== 1'b1 || $realtime != core_last_rise) fail("res_clk rose away from a rising core_clk edge");
        if (res_rise_edges >= 0 && core_edges - res_rise_edges != 4)
          fail($sformatf("res_clk period of %0d core cycles", core_edges - res_rise_edges));
        if ($isunknown({res_frame, res_data})) fail("result port unknown at a rising res_clk edge");
        else if (in_record) begin
          if (res_frame) fail("res_frame high with word 1");
          take_record(first_word[15:10], {first_word[9:0], res_data}, first_word_edges);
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
      res_rise_edges = core_edges;
      res_rise_time = $realtime;
    end
  end

  // Words are launched on falling res_clk, so any other change of the port breaks the 14 ns setup.
  initial begin : result_change_monitor
    forever begin
      @(res_frame or res_data);
      if (!receiver_armed) continue;
      if (!rst_n || $realtime == rst_fall_time) begin
        if (res_frame !== 1'b0 || res_data !== 16'h0000) fail("result port not 0 in reset");
      end else if ($realtime != res_fall_time) begin
        fail("result port changed away from a falling res_clk edge");
      end
    end
  end

  function automatic void sample_lost(waiting_t w);
    pending[w.channel]--;
    lost_samples++;
    if (w.required && !losses_allowed)
      fail($sformatf("no record for sample %0d of channel %0d", w.g, w.channel));
  endfunction

  function automatic void take_record(int channel, logic [25:0] displacement, longint fall_edges);
    int found;
    int latency;
    int update;
    waiting_t w;
    logic [25:0] expected;
    found = NONE;
    foreach (waiting[i]) begin
      if (waiting[i].channel == channel) begin
        found = i;
        break;
      end
    end
    if (found == NONE) begin
      fail($sformatf("record of channel %0d (%h) matches no waiting sample", channel, displacement));
      return;
    end
    for (int i = 0; i < found; i++) sample_lost(waiting[i]);
    w = waiting[found];
    for (int i = 0; i <= found; i++) void'(waiting.pop_front());
    pending[channel]--;

    latency = fall_edges - w.edges;
    if (latency > LATENCY_LIMIT) fail($sformatf("sample %0d of channel %0d took %0d core cycles", w.g, channel, latency));
    if (latency > worst_latency) worst_latency = latency;
    records++;

    update = received[channel];
    received[channel]++;
    if (w.update != update) begin
      if (!losses_allowed)
        fail($sformatf("channel %0d used vector %0d for update %0d", channel, w.update, update));
      unverifiable[channel] = 1'b1;
    end
    if (!unverifiable[channel]) begin
      expected = expect_words[vector_index(w.episode, channel, update)];
      if (displacement !== expected)
        fail($sformatf("sample %0d channel %0d update %0d: displacement %h, expected %h",
                       w.g, channel, update, displacement, expected));
    end

    if (window_first_g != NONE && w.g >= window_first_g) begin
      if (window_records == 0) begin
        window_first_edges = fall_edges;
        window_first_time = $realtime;
      end
      window_records++;
      window_last_edges = fall_edges;
      window_last_time = $realtime;
    end
  endfunction

  initial begin : record_deadline
    forever begin
      @(posedge core_clk);
      while (waiting.size() > 0 && core_edges - waiting[0].edges > LATENCY_LIMIT + 3) sample_lost(waiting.pop_front());
    end
  end

  // ------------------------------------------------------------ SPI host

  bit spi_armed = 1'b0;
  bit miso_window = 1'b0;
  real spi_rise_time = -1.0;
  real cs_rise_time = -1.0;
  int spi_edge = 0;
  longint spi_frames = 0;

  initial begin : miso_monitor
    forever begin
      @(spi_miso);
      if (!spi_armed) continue;
      if ($isunknown(spi_miso)) fail("spi_miso unknown");
      else if (spi_miso && !miso_window) fail("spi_miso high outside read data");
      else if (spi_miso && $realtime != spi_rise_time) fail("spi_miso rose away from a rising spi_sclk edge");
      else if (!spi_miso && $realtime != spi_rise_time && $realtime != cs_rise_time && $realtime != rst_fall_time)
        fail("spi_miso fell away from a spi_sclk, spi_cs_n or rst_n edge");
    end
  end

  task automatic spi_transfer(input logic [63:0] bits, input int edges, output logic [15:0] read_data);
    bit reading;
    reading = bits[63];
    read_data = 16'h0000;
    spi_frames++;
    spi_cs_n = 1'b0;
    spi_mosi = bits[63];
    #(SPI_LEAD);
    for (int k = 1; k <= edges; k++) begin
      if (reading && k >= 12 && k <= 27) read_data = {read_data[14:0], spi_miso};
      if (reading && k == 11) miso_window = 1'b1;
      if (k == 28) miso_window = 1'b0;
      spi_rise_time = $realtime;
      spi_edge = k;
      spi_sclk = 1'b1;
      #(MOSI_DELAY);
      spi_mosi = (k < 64) ? bits[63 - k] : next_random() % 2;
      #(SPI_PERIOD / 2.0 - MOSI_DELAY);
      spi_sclk = 1'b0;
      if (k < edges) #(SPI_PERIOD / 2.0);
    end
    #(SPI_TAIL - SPI_PERIOD / 2.0);
    cs_rise_time = $realtime;
    spi_cs_n = 1'b1;
    spi_edge = 0;
    #1.0;
    miso_window = 1'b0;
    if (spi_armed && spi_miso !== 1'b0) fail("spi_miso not 0 after spi_cs_n rose");
    #(SPI_GAP - 1.0);
  endtask

  function automatic real edge24_time();
    return $realtime + SPI_LEAD + 23.0 * SPI_PERIOD;
  endfunction

  // What a complete write does, as far as the bench follows it
  function automatic void note_write(logic [6:0] address, logic [15:0] value, real at);
    int first;
    case (address)
      REG_COMMAND: begin
        if (value[0] && !bist_busy_shadow) begin
          table_valid_shadow = 1'b0;
          table_busy_shadow = 1'b1;
          for (int c = 0; c < CHANNELS; c++) change_enable(c, 1'b0, at);
          table_state = TABLE_ARMED;
          table_earliest = at + TABLE_AFTER_COMMAND + 5.0;
          event_possible[0] = 1'b1;
        end
        if (value[1] && !bist_busy_shadow && !table_busy_shadow) begin
          table_valid_shadow = 1'b0;
          bist_busy_shadow = 1'b1;
          event_possible[2:1] = 2'b11;
          for (int c = 0; c < CHANNELS; c++) change_enable(c, 1'b0, at);
        end
      end
      REG_STATUS: if (value[11:8] != 0) begin
        irq_change_time = at;
        sticky_known &= ~value[11:8];
      end
      REG_IRQ_ENABLE: begin
        irq_enable_shadow = value[11:8];
        irq_change_time = at;
      end
      REG_NOISE_CHANNEL: noise_channel_shadow = value[5:0];
      REG_NOISE_COMMAND: if (value[0] && !bist_busy_shadow) noise_time[noise_channel_shadow] = at;
      default: ;
    endcase
    if (address >= REG_CHANNEL_ENABLE0 && address <= REG_CHANNEL_ENABLE0 + 3
        && table_valid_shadow && !table_busy_shadow && !bist_busy_shadow) begin
      first = 16 * (address - REG_CHANNEL_ENABLE0);
      for (int j = 0; j < 16; j++)
        if (value[j] != enable_new[first + j]) change_enable(first + j, value[j], at);
    end
  endfunction

  task automatic spi_write(logic [6:0] address, logic [15:0] value);
    logic [15:0] unused;
    note_write(address, value, edge24_time());
    spi_transfer({1'b0, address, value, 40'h0}, 24, unused);
  endtask

  task automatic spi_read(logic [6:0] address, output logic [15:0] value);
    spi_transfer({1'b1, address, 24'(next_random()), 32'(next_random())}, 27, value);
    if (address == REG_STATUS) check_irq_against(value);
  endtask

  task automatic spi_expect(logic [6:0] address, logic [15:0] expected, logic [15:0] mask = 16'hFFFF);
    logic [15:0] value;
    spi_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
  endtask

  task automatic wait_status(int bit_index, bit value, real limit_ns);
    logic [15:0] status;
    real deadline;
    deadline = $realtime + limit_ns;
    forever begin
      spi_read(REG_STATUS, status);
      if (status[bit_index] == value) break;
      if ($realtime > deadline) begin
        fail($sformatf("STATUS bit %0d did not reach %0d within %0.0f ns", bit_index, value, limit_ns));
        break;
      end
      #(1000.0);
    end
  endtask

  // ------------------------------------------------------------ irq

  // Sticky bits as last read, and the events that may still set one: a table load or BIST
  // from its command until STATUS shows it finished, drops only in runs that allow losses.
  bit [3:0] sticky_known = 4'b0000;
  bit [3:0] event_possible = 4'b0000;

  function automatic void check_irq_against(logic [15:0] status);
    bit lowest;
    bit highest;
    if (!status[STATUS_TABLE_BUSY]) event_possible[0] = 1'b0;
    if (!status[STATUS_BIST_BUSY]) event_possible[2:1] = 2'b00;
    sticky_known = status[11:8];
    lowest = |(sticky_known & irq_enable_shadow);
    highest = |((sticky_known | event_possible) & irq_enable_shadow);
    if (irq === lowest || irq === highest) return;
    fail($sformatf("irq is %b with STATUS %h and IRQ_ENABLE bits %b", irq, status, irq_enable_shadow));
  endfunction

  initial begin : irq_monitor
    forever begin
      @(irq);
      if (!spi_armed) continue;
      if ($isunknown(irq)) fail("irq unknown");
      else if (!rst_n || $realtime == rst_fall_time) begin
        if (irq !== 1'b0) fail("irq high in reset");
      end else if ($realtime != core_last_rise) begin
        fail("irq changed away from a rising core_clk edge");
      end else if (irq) begin
        if ((irq_enable_shadow & event_possible) == 0 && $realtime - irq_change_time > WRITE_SETTLE)
          fail("irq rose with no enabled event possible");
      end else if ($realtime - irq_change_time > WRITE_SETTLE + 20.0) begin
        fail("irq fell with no clear");
      end
    end
  end

  real irq_rise_time = -1.0;
  real irq_fall_time = -1.0;

  initial begin : irq_edge_times
    forever begin
      @(irq);
      if (irq === 1'b1) irq_rise_time = $realtime;
      else if (irq === 1'b0) irq_fall_time = $realtime;
    end
  end

  // ------------------------------------------------------------ reset

  function automatic void reset_bench_state();
    table_valid_shadow = 1'b0;
    table_busy_shadow = 1'b0;
    bist_busy_shadow = 1'b0;
    irq_enable_shadow = 4'b0000;
    noise_channel_shadow = 6'd0;
    event_possible = 4'b0000;
    sticky_known = 4'b0000;
    clear_enables_now();
    for (int i = 0; i < waiting.size(); i++) pending[waiting[i].channel]--;
    waiting.delete();
    table_state = TABLE_IDLE;
    tag_valid = 1'b0;
    in_record = 1'b0;
    last_word = 16'h0000;
    res_rise_edges = -1;
  endfunction

  function automatic void drive_reset(bit value);
    if (value) begin
      rst_rise_time = $realtime;
      rst_rise_edges = core_edges;
      irq_change_time = $realtime;
    end else begin
      rst_fall_time = $realtime;
      reset_bench_state();
    end
    rst_n = value;
  endfunction

  initial begin : reset_monitor
    forever begin
      @(negedge rst_n);
      #1.0;
      if (receiver_armed && (res_clk !== 1'b0 || res_frame !== 1'b0 || res_data !== 16'h0000))
        fail("result port not 0 after rst_n fell");
      if (spi_armed && (spi_miso !== 1'b0 || irq !== 1'b0)) fail("spi_miso or irq not 0 after rst_n fell");
    end
  end

  // res_clk is held low in reset and starts within four cycles after the core leaves it.
  initial begin : res_clk_start_monitor
    forever begin
      @(posedge rst_n);
      repeat (3 + 4 + 2) @(posedge core_clk);
      if (rst_n && res_rise_time < rst_rise_time) fail("res_clk did not start after reset");
    end
  end

  // Asserts rst_n for length ns while the clocks run, releasing it half a core cycle after an edge.
  task automatic pulse_reset(real length = RESET_LOW);
    drive_reset(1'b0);
    #(length);
    @(posedge core_clk);
    #(core_period / 2.0);
    drive_reset(1'b1);
  endtask

  // First reset: clocks start, rst_n is released slot_offset core cycles after an smp_clk edge.
  // Asynchronous resets act on an edge in simulation, and a random start may already hold rst_n
  // low and spi_cs_n high, so both pins get an edge at power-up.
  task automatic power_on_edges();
    rst_n = 1'b1;
    spi_cs_n = 1'b0;
    #1.0;
    drive_reset(1'b0);
    spi_cs_n = 1'b1;
  endtask

  task automatic power_up(int slot_offset, real smp_phase);
    power_on_edges();
    start_clocks(10.0, smp_phase);
    #(RESET_LOW + 100.0);
    release_reset_at_slot(slot_offset);
  endtask

  task automatic release_reset_at_slot(int slot_offset);
    @(posedge smp_clk);
    repeat (slot_offset + 1) @(posedge core_clk);
    #(core_period / 2.0);
    drive_reset(1'b1);
    arm_monitors();
  endtask

  task automatic arm_monitors();
    repeat (12) @(posedge core_clk);
    receiver_armed = 1'b1;
    spi_armed = 1'b1;
  endtask

  task automatic wait_after_reset();
    while ($realtime < rst_rise_time + RESET_TO_FRAME) #1.0;
  endtask

  // ------------------------------------------------------------ bring-up steps

  task automatic run_setup_writes();
    for (int i = 0; i < setup_count; i++) spi_write(plan[7 + i][22:16], plan[7 + i][15:0]);
  endtask

  // Table load with the case's settings written while the words stream in.
  task automatic table_load_with_setup(bit check_enable_ignored = 1'b1, int restart_after = NONE);
    spi_write(REG_COMMAND, COMMAND_TABLE_LOAD);
    stream_after_table = 1'b1;
    spi_expect(REG_STATUS, 16'h0002, 16'h0007);
    if (check_enable_ignored) begin
      spi_write(REG_CHANNEL_ENABLE0 + 1, 16'hFFFF);
      spi_expect(REG_CHANNEL_ENABLE0 + 1, 16'h0000);
    end
    for (int i = 0; i < setup_count; i++) begin
      if (i == restart_after) begin
        if (table_state != TABLE_LOADING) fail("table load restart came too late");
        spi_write(REG_COMMAND, COMMAND_TABLE_LOAD);
        spi_expect(REG_STATUS, 16'h0002, 16'h0007);
      end
      spi_write(plan[7 + i][22:16], plan[7 + i][15:0]);
    end
    finish_table_load();
  endtask

  task automatic finish_table_load();
    while (table_state != TABLE_IDLE) @(posedge smp_clk);
    repeat (24) @(posedge core_clk);
    table_busy_shadow = 1'b0;
    table_valid_shadow = 1'b1;
    spi_expect(REG_STATUS, 16'h0101, 16'h0107);
  endtask

  task automatic run_events(int first_event = 0, int last_event = -1);
    int g;
    logic [31:0] action;
    if (last_event < 0) last_event = event_count - 1;
    for (int i = first_event; i <= last_event; i++) begin
      g = plan[7 + setup_count + 2 * i];
      action = plan[8 + setup_count + 2 * i];
      if (g != -1) wait_for_sample(g);
      else #1.0;
      spi_write(action[22:16], action[15:0]);
    end
  endtask

  task automatic open_window(int g);
    window_first_g = g;
    window_records = 0;
  endtask

  task automatic check_no_drops();
    spi_expect(REG_DROP_COUNT, 16'h0000);
    spi_expect(REG_STATUS, 16'h0000, 16'h0800);
  endtask

  // Waits until every sample so far has had its chance of a record.
  task automatic drain();
    repeat (LATENCY_LIMIT + 8) @(posedge core_clk);
  endtask

  // ------------------------------------------------------------ runs

  task automatic run_standard(string name, int slot_offset, real smp_phase, bit with_window);
    load_case(name);
    power_up(slot_offset, smp_phase);
    wait_after_reset();
    spi_expect(REG_ID, CHIP_ID);
    table_load_with_setup();
    spi_write(REG_STATUS, 16'h0100);
    if (with_window) open_window(64 * 4);
    run_events();
  endtask

  task automatic end_standard();
    wait_for_sample(64 * case_sweeps);
    check_no_drops();
    spi_expect(REG_STATUS, 16'h0001, 16'h0F07);
  endtask

  task automatic test_workload();
    run_standard("workload", 0, 0.37, 1'b1);
    end_standard();
    $display("FIGURE sustained_start_ns %0.0f", window_first_time);
    $display("FIGURE sustained_end_ns %0.0f", window_last_time);
    if (window_records < 2) fail("no sustained window");
    else $display("FIGURE cycles_per_update %0.2f",
                  real'(window_last_edges - window_first_edges) / real'(window_records - 1));
  endtask

  // The last event starts a table load while the channels run, which disables them all.
  task automatic test_quarter();
    run_standard("quarter", 1, 0.61, 1'b1);
    $display("FIGURE sustained_start_ns %0.0f", window_first_time);
    $display("FIGURE sustained_end_ns %0.0f", window_last_time);
    while (table_state != TABLE_LOADING) @(sample_captured);
    drain();
    check_no_drops();
    spi_expect(REG_STATUS, 16'h0002, 16'h0F07);
    spi_expect(REG_CHANNEL_ENABLE0, 16'h0000);
  endtask

  // Same vectors as the workload with another slot phase and smp_clk phase, and with wander.
  task automatic test_phase();
    int slot_offset;
    real phase;
    slot_offset = 5;
    phase = 0.1 + 0.8 * random_fraction();
    $display("phase run: rst_n %0d core cycles after smp_clk, smp_clk %0.3f cycles after core_clk", slot_offset, phase);
    wander = 1'b1;
    run_standard("workload", slot_offset, phase, 1'b0);
    end_standard();
  endtask

  task automatic test_idle();
    logic [15:0] value;
    real start;
    load_case("idle");
    power_up(2, 0.45);
    wait_after_reset();
    spi_write(REG_IRQ_ENABLE, 16'h0F00);
    run_setup_writes();
    start = $realtime;
    $display("FIGURE sustained_start_ns %0.0f", start);
    for (int i = 0; i < 24; i++) begin
      if (i % 8 == 0) fork_mod_sync($realtime + 10.0);
      spi_read(REG_STATUS, value);
      if (value !== 16'h0000) fail($sformatf("STATUS %h while idle", value));
      spi_write(REG_NOISE_CHANNEL, i);
      spi_write(REG_NOISE_COMMAND, 16'h0002);
      spi_expect(REG_DROP_COUNT, 16'h0000);
    end
    $display("FIGURE sustained_end_ns %0.0f", $realtime);
    if (records != 0) fail("records while every channel is off");
    spi_expect(REG_CHANNEL_ENABLE0, 16'h0000);
  endtask

  // Table load, noise writes and enables from reset, with R = 0, a restart and a noise change.
  task automatic test_bringup();
    load_case("bringup");
    power_up(2, 0.52);
    wait_after_reset();
    spi_expect(REG_ID, CHIP_ID);
    spi_expect(REG_STATUS, 16'h0000);
    spi_write(REG_IRQ_ENABLE, 16'h0100);
    spi_write(REG_CHANNEL_ENABLE0, 16'hFFFF);
    spi_expect(REG_CHANNEL_ENABLE0, 16'h0000);
    table_load_with_setup(1'b1, 40);
    if (irq !== 1'b1) fail("irq low after TABLE_DONE with its enable set");
    spi_write(REG_STATUS, 16'h0100);
    #(WRITE_SETTLE);
    if (irq !== 1'b0) fail("irq high after TABLE_DONE was cleared");
    spi_write(REG_IRQ_ENABLE, 16'h0800);
    run_events();
    wait_for_sample(64 * case_sweeps);
    check_no_drops();
  endtask

  task automatic test_bist();
    int count;
    load_case("bist");
    power_up(4, 0.28);
    wait_after_reset();
    spi_write(REG_IRQ_ENABLE, 16'h0200);
    spi_write(REG_NOISE_OFFSET, 16'h1234);
    spi_write(REG_COMMAND, COMMAND_BIST);
    spi_expect(REG_STATUS, 16'h0004, 16'h0007);
    spi_write(REG_COMMAND, COMMAND_TABLE_LOAD);
    spi_write(REG_CHANNEL_ENABLE0, 16'h00FF);
    spi_write(REG_NOISE_COMMAND, 16'h0002);
    spi_expect(REG_STATUS, 16'h0004, 16'h0007);
    spi_expect(REG_CHANNEL_ENABLE0, 16'h0000);
    spi_expect(REG_NOISE_OFFSET, 16'h1234);
    wait_status(STATUS_BIST_BUSY, 1'b0, 2.0e6);
    bist_busy_shadow = 1'b0;
    spi_expect(REG_STATUS, 16'h0200, 16'h0707);
    spi_expect(REG_BIST_RESULT, 16'h0000);
    if (irq !== 1'b1) fail("irq low after BIST_DONE with its enable set");
    spi_write(REG_STATUS, 16'h0200);
    spi_expect(REG_STATUS, 16'h0000, 16'h0F0F);

    // BIST is ignored while the tables load
    spi_write(REG_COMMAND, COMMAND_TABLE_LOAD);
    stream_after_table = 1'b1;
    table_restart_at = 1000;
    spi_write(REG_COMMAND, COMMAND_BIST);
    spi_expect(REG_STATUS, 16'h0002, 16'h0007);
    run_setup_writes();
    finish_table_load();
    spi_write(REG_STATUS, 16'h0100);

    // the last event starts BIST while channels run
    run_events();
    wait_status(STATUS_BIST_DONE, 1'b1, 2.0e6);
    bist_busy_shadow = 1'b0;
    spi_expect(REG_STATUS, 16'h0200, 16'h0707);
    spi_expect(REG_BIST_RESULT, 16'h0000);
    for (int k = 0; k < 4; k++) spi_expect(REG_CHANNEL_ENABLE0 + k, 16'h0000);
    spi_write(REG_CHANNEL_ENABLE0, 16'hFFFF);
    spi_expect(REG_CHANNEL_ENABLE0, 16'h0000);
    count = records;
    drain();
    if (records != count) fail("records after BIST");
  endtask

  // Register reset values, access types, and writes and reads at 20 MHz over core phases.
  task automatic test_spi();
    logic [15:0] value;
    logic [15:0] pattern;
    logic [6:0] address;
    load_case("idle");
    power_up(5, 0.74);
    wait_after_reset();

    // reset value of every address
    for (int a = 0; a <= REG_LAST; a++) begin
      #(core_period * (a % 8) / 8.0);
      spi_read(a[6:0], value);
      if (value !== reset_value(a[6:0]))
        fail($sformatf("register %h resets to %h, expected %h", a, value, reset_value(a[6:0])));
    end

    // write then read at once, swept over core_clk phases
    for (int i = 0; i < 40; i++) begin
      address = rw_address(i % 15);
      pattern = next_random();
      #(core_period * (i % 13) / 13.0);
      spi_write(address, pattern);
      spi_expect(address, pattern & rw_mask(address));
    end

    // read-only registers keep their value, COMMAND reads 0
    spi_write(REG_ID, 16'hFFFF);
    spi_expect(REG_ID, CHIP_ID);
    spi_write(REG_STATUS, 16'hFFFF);
    spi_expect(REG_STATUS, 16'h0000);
    spi_write(REG_DROP_COUNT, 16'hFFFF);
    spi_expect(REG_DROP_COUNT, 16'h0000);
    spi_write(REG_BIST_RESULT, 16'hFFFF);
    spi_expect(REG_BIST_RESULT, 16'h0000);
    spi_write(REG_COMMAND, COMMAND_CLEAR_DROPS);
    spi_expect(REG_COMMAND, 16'h0000);
    for (int k = 0; k < 4; k++) begin
      spi_write(REG_CHANNEL_ENABLE0 + k, 16'hFFFF);
      spi_expect(REG_CHANNEL_ENABLE0 + k, 16'h0000);
    end

    // unlisted addresses ignore writes and read 0
    for (int i = 0; i < 8; i++) begin
      address = unlisted_address(i);
      spi_write(address, 16'hFFFF);
      spi_expect(address, 16'h0000);
    end
    // every register written before any is read back, so a write that disturbs another
    // register or a bit that only holds between its own writes shows up
    foreach (readback_patterns[p]) begin
      for (int i = 0; i < 15; i++) spi_write(rw_address(i), readback_value(p, rw_address(i)));
      for (int i = 14; i >= 0; i--)
        spi_expect(rw_address(i), readback_value(p, rw_address(i)) & rw_mask(rw_address(i)));
    end
    for (int i = 0; i < 15; i++) spi_write(rw_address(i), 16'h0000);
    for (int i = 0; i < 15; i++) spi_expect(rw_address(i), 16'h0000);

    // noise words through the staging registers
    for (int c = 0; c < 6; c++) begin
      spi_write(REG_NOISE_CHANNEL, 6'(c * 11));
      for (int f = 0; f < 5; f++) spi_write(REG_NOISE_OFFSET + f, 16'(c * 16'h1111 + f * 16'h0321));
      spi_write(REG_NOISE_COMMAND, (c == 3) ? 16'h0003 : 16'h0001);
      spi_expect(REG_NOISE_COMMAND, 16'h0000, 16'hFFFD);
    end
    for (int f = 0; f < 5; f++) spi_write(REG_NOISE_OFFSET + f, 16'h0000);
    for (int c = 5; c >= 0; c--) begin
      spi_write(REG_NOISE_CHANNEL, 6'(c * 11));
      spi_write(REG_NOISE_COMMAND, 16'h0002);
      for (int f = 0; f < 5; f++)
        spi_expect(REG_NOISE_OFFSET + f, 16'(c * 16'h1111 + f * 16'h0321) & (f == 0 ? 16'hFFFF : 16'h0FFF));
    end

    // longer and shorter frames
    spi_write(REG_THETA_OFFSET, 16'h0F0F);
    begin
      logic [15:0] unused;
      spi_transfer({1'b0, REG_THETA_OFFSET, 16'h7777, 40'hFF_FFFF_FFFF}, 32, unused);
      spi_expect(REG_THETA_OFFSET, 16'h7777);
      spi_transfer({1'b0, REG_THETA_OFFSET, 16'h1111, 40'h0}, 23, unused);
      spi_expect(REG_THETA_OFFSET, 16'h7777);
      spi_transfer({1'b1, REG_ID, 56'h0}, 34, value);
      if (value !== CHIP_ID) fail("ID read with extra edges");
      spi_transfer({1'b1, REG_ID, 56'h0}, 15, value);
      spi_expect(REG_THETA_OFFSET, 16'h7777);
    end
  endtask

  function automatic logic [15:0] reset_value(logic [6:0] address);
    return (address == REG_ID) ? CHIP_ID : 16'h0000;
  endfunction

  function automatic logic [6:0] rw_address(int index);
    logic [6:0] list [15] = '{7'h03, 7'h10, 7'h11, 7'h12, 7'h18, 7'h19, 7'h1A, 7'h1B, 7'h1C,
                               7'h20, 7'h21, 7'h22, 7'h23, 7'h24, 7'h25};
    return list[index];
  endfunction

  function automatic logic [15:0] rw_mask(logic [6:0] address);
    case (address)
      REG_IRQ_ENABLE: return 16'h0F00;
      REG_NOISE_CHANNEL: return 16'h003F;
      7'h1A, 7'h1B, 7'h1C, 7'h22, 7'h23, 7'h24, 7'h25: return 16'h0FFF;
      default: return 16'hFFFF;
    endcase
  endfunction

  // The last pattern differs per register and catches a write landing at the wrong address.
  logic [15:0] readback_patterns [5] = '{16'h0000, 16'hFFFF, 16'h5555, 16'hAAAA, 16'hC6A5};

  function automatic logic [15:0] readback_value(int index, logic [6:0] address);
    if (index < 4) return readback_patterns[index];
    return readback_patterns[index] ^ (16'(address) * 16'h0203);
  endfunction

  function automatic logic [6:0] unlisted_address(int index);
    logic [6:0] list [8] = '{7'h06, 7'h07, 7'h0C, 7'h13, 7'h1D, 7'h27, 7'h40, 7'h7F};
    return list[index];
  endfunction

  // Each reset alone, at its minimum length, at every bit of a frame and every cycle of a
  // sample crossing, together, and in mid-traffic, with an access right after each.
  int abort_edges [5] = '{1, 8, 9, 16, 23};

  task automatic test_resets();
    logic [15:0] value;
    logic [15:0] unused;
    logic [63:0] bits;
    load_case("resets");
    power_up(3, 0.19);

    // first frame at the earliest allowed time
    wait_after_reset();
    spi_write(REG_THETA_OFFSET, 16'h1357);
    spi_expect(REG_THETA_OFFSET, 16'h1357);

    // a frame that starts before the core has left reset has no effect
    pulse_reset();
    #(10.0);
    spi_write(REG_INIT_DEPTH, 16'h2468);
    spi_expect(REG_INIT_DEPTH, 16'h0000);
    spi_expect(REG_THETA_OFFSET, 16'h0000);

    // rst_n released during a frame whose tail looks like a write
    for (int k = 1; k <= 8; k++) begin
      bits = {1'b0, REG_THETA_OFFSET, 16'hA5C3, 40'h0} >> k;
      bits[63] = 1'b1;
      drive_reset(1'b0);
      #(RESET_LOW);
      fork
        begin
          while (spi_edge != k) #1.0;
          #(SPI_PERIOD / 2.0);
          drive_reset(1'b1);
        end
      join_none
      spi_transfer(bits, 27, value);
      if (value !== 16'h0000) fail($sformatf("read in a frame across the reset release returned %h", value));
      wait_after_reset();
      spi_expect(REG_THETA_OFFSET, 16'h0000);
      spi_expect(REG_ID, CHIP_ID);
    end

    // rst_n asserted after each edge of a write frame and of a read frame
    for (int k = 1; k <= 27; k++) begin
      spi_write(REG_THETA_OFFSET, 16'h3C3C);
      fork
        begin
          while (spi_edge != k) #1.0;
          #(5.0);
          pulse_reset();
        end
      join_none
      if (k <= 24) spi_transfer({1'b0, REG_THETA_OFFSET, 16'h5A5A, 40'h0}, 24, unused);
      else spi_transfer({1'b1, REG_ID, 56'h0}, 27, unused);
      while (!rst_n) #1.0;
      wait_after_reset();
      spi_expect(REG_THETA_OFFSET, 16'h0000);
    end

    // spi_cs_n alone ends a write before edge 24, and the next frame follows at once
    spi_write(REG_THETA_OFFSET, 16'h0FF0);
    foreach (abort_edges[i]) begin
      spi_transfer({1'b0, REG_THETA_OFFSET, 16'hF00F, 40'h0}, abort_edges[i], unused);
      spi_expect(REG_THETA_OFFSET, 16'h0FF0);
    end
    spi_transfer({1'b1, REG_ID, 56'h0}, 14, unused);
    spi_write(REG_INIT_AMPLITUDE, 16'h4321);
    spi_expect(REG_INIT_AMPLITUDE, 16'h4321);

    // both resets together at their minimum length
    fork
      begin
        while (spi_edge != 12) #1.0;
        #(SPI_PERIOD / 2.0 + 1.0);
        spi_cs_n = 1'b1;
        cs_rise_time = $realtime;
        pulse_reset();
      end
    join_none
    spi_transfer({1'b0, REG_THETA_OFFSET, 16'h6666, 40'h0}, 12, unused);
    while (!rst_n) #1.0;
    wait_after_reset();
    spi_expect(REG_INIT_AMPLITUDE, 16'h0000);
    spi_expect(REG_THETA_OFFSET, 16'h0000);

    // rst_n in each core cycle after a sample capture
    for (int j = 0; j < 8; j++) begin
      @(posedge smp_clk);
      repeat (j) @(posedge core_clk);
      #(core_period * 0.5);
      pulse_reset();
      wait_after_reset();
      spi_expect(REG_STATUS, 16'h0000);
      spi_expect(REG_DROP_COUNT, 16'h0000);
    end

    // traffic, spi_cs_n alone during it, then rst_n in mid-traffic
    table_load_with_setup(1'b0);
    spi_write(REG_STATUS, 16'h0100);
    run_events();
    wait_for_sample(64 * 2 + 40);
    spi_transfer({1'b0, REG_CHANNEL_ENABLE0, 16'h0000, 40'h0}, 20, unused);
    spi_write(REG_IRQ_ENABLE, 16'h0800);
    spi_expect(REG_IRQ_ENABLE, 16'h0800);
    spi_expect(REG_CHANNEL_ENABLE0, 16'hFFFF);
    wait_for_sample(64 * 4 + 17);
    repeat (3) @(posedge core_clk);
    #(core_period * 0.5);
    losses_allowed = 1'b1;
    pulse_reset();
    reset_scoreboard();
    losses_allowed = 1'b0;
    if (records == 0) fail("no records before the reset");

    // table load started in the first allowed frame after reset, same traffic again
    wait_after_reset();
    table_load_with_setup(1'b0);
    spi_write(REG_STATUS, 16'h0100);
    run_events();
    wait_for_sample(64 * case_sweeps);
    check_no_drops();
  endtask

  // smp_clk off the stated rate, and missing and extra frames: every record keeps the bound,
  // the channel order and its value, and every lost sample is counted.
  task automatic test_ppm();
    logic [15:0] value;
    load_case("ppm");
    losses_allowed = 1'b1;
    power_up(6, 0.83);
    wait_after_reset();
    table_load_with_setup(1'b0);
    spi_write(REG_STATUS, 16'h0100);
    spi_write(REG_IRQ_ENABLE, 16'h0800);
    event_possible[3] = 1'b1;
    run_events();
    wait_for_sample(64 * 4);
    set_sample_rate(4000.0);
    wait_for_sample(64 * 13);
    set_sample_rate(-4000.0);
    wait_for_sample(64 * 22);
    set_sample_rate(0.0);
    wait_for_sample(64 * 23 + 30);
    frame_skip = 1'b1;
    wait_for_sample(64 * 24 + 30);
    frame_extra_at = 64 * 25 + 4;
    wait_for_sample(64 * case_sweeps);
    drain();
    spi_read(REG_DROP_COUNT, value);
    if (value != lost_samples) fail($sformatf("DROP_COUNT %0d, %0d samples lost", value, lost_samples));
    if (lost_samples == 0) fail("the fast clock lost no sample");
    spi_expect(REG_STATUS, 16'h0800, 16'h0800);
    if (irq !== 1'b1) fail("irq low with DROP set and enabled");
    spi_write(REG_COMMAND, COMMAND_CLEAR_DROPS);
    spi_expect(REG_DROP_COUNT, 16'h0000);
    spi_write(REG_STATUS, 16'h0800);
    spi_expect(REG_STATUS, 16'h0000, 16'h0800);
  endtask

  // smp_clk runs before core_clk, and core_clk pauses in traffic
  task automatic test_clocks();
    logic [15:0] value;
    longint pause_from;
    longint pause_samples;
    load_case("clocks");
    losses_allowed = 1'b1;
    power_on_edges();
    set_sample_rate(0.0);
    smp_start = 10.0;
    smp_enable = 1'b1;
    #(1500.0);
    @(posedge smp_clk);
    core_start = $realtime + 0.57 * core_period;
    core_enable = 1'b1;
    #(RESET_LOW + 50.0);
    release_reset_at_slot(7);
    wait_after_reset();
    table_load_with_setup(1'b0);
    spi_write(REG_STATUS, 16'h0100);
    spi_write(REG_IRQ_ENABLE, 16'h0800);
    event_possible[3] = 1'b1;
    run_events();
    wait_for_sample(64 * 5 + 20);
    if (lost_samples != 0) fail("samples lost before the pause");
    pause_from = smp_edges;
    core_enable = 1'b0;
    #(3000.0);
    @(posedge smp_clk);
    core_start = $realtime + 0.31 * core_period;
    core_enable = 1'b1;
    pause_samples = smp_edges - pause_from;
    wait_for_sample(64 * case_sweeps);
    drain();
    spi_read(REG_DROP_COUNT, value);
    if (value == 0 || value > lost_samples || value < lost_samples - pause_samples)
      fail($sformatf("DROP_COUNT %0d with %0d samples lost", value, lost_samples));
    spi_expect(REG_STATUS, 16'h0800, 16'h0800);
  endtask

  // test_mode is static, so the return to functional operation goes through a reset
  task automatic test_testmode();
    test_mode = 1'b1;
    scan_en = 1'b0;
    power_on_edges();
    start_clocks(10.0, 0.66);
    #(RESET_LOW + 100.0);
    @(posedge core_clk);
    #(core_period / 2.0);
    drive_reset(1'b1);
    repeat (8) @(posedge core_clk);
    for (int i = 0; i < 64; i++) begin
      @(core_clk);
      #(1.0);
      if (res_clk !== ~core_clk) fail($sformatf("res_clk %b with core_clk %b in test mode", res_clk, core_clk));
    end

    test_mode = 1'b0;
    pulse_reset();
    arm_monitors();
    wait_after_reset();
    spi_expect(REG_ID, CHIP_ID);
    spi_expect(REG_STATUS, 16'h0000);
    repeat (64) @(posedge core_clk);
  endtask

  // Drops made one at a time, each by four short smp_clk periods, with a clear swept across
  // each drop in steps of half a core cycle
  real drop_delay;
  real clear_delay;
  int race_lead;
  bit extra_done;

  task automatic add_sample();
    repeat (4) begin
      smp_step = -smp_period / 4.0;
      @(posedge smp_clk);
    end
  endtask

  // Edge 24 of the write lands step half cycles off the time at which the clear and the drop
  // would reach irq together.
  task automatic race_drop(int step, logic [6:0] address, logic [15:0] value, output real edge24);
    real delay;
    @(posedge smp_clk);
    delay = race_lead * smp_period + drop_delay - clear_delay - (SPI_LEAD + 23.0 * SPI_PERIOD)
            + (step - 12) * core_period / 2.0;
    extra_done = 1'b0;
    fork
      begin
        repeat (race_lead) @(posedge smp_clk);
        add_sample();
        extra_done = 1'b1;
      end
    join_none
    #(delay);
    edge24 = edge24_time();
    spi_write(address, value);
    wait (extra_done);
    #(drop_delay + 200.0);
  endtask

  task automatic test_races();
    logic [15:0] value;
    logic [15:0] count_before;
    real start;
    real edge24;
    bit seen_set;
    bit seen_clear;
    power_up(1, 0.71);
    wait_after_reset();
    spi_write(REG_IRQ_ENABLE, 16'h0800);
    event_possible[3] = 1'b1;

    // bring the FIFO to its limit
    for (int i = 0; i < 8 && irq !== 1'b1; i++) begin
      @(posedge smp_clk);
      add_sample();
      #(2000.0);
    end
    if (irq !== 1'b1) begin
      fail("no drop after eight extra samples");
      return;
    end

    // timing of a W1C and of a drop, as seen on irq
    start = edge24_time();
    spi_write(REG_STATUS, 16'h0800);
    #(200.0);
    if (irq_fall_time < start) begin
      fail("W1C of DROP did not lower irq");
      return;
    end
    clear_delay = irq_fall_time - start;
    @(posedge smp_clk);
    start = $realtime;
    add_sample();
    #(2000.0);
    if (irq_rise_time < start) begin
      fail("extra sample at the FIFO limit not dropped");
      return;
    end
    drop_delay = irq_rise_time - start;
    race_lead = int'($ceil((SPI_LEAD + 23.0 * SPI_PERIOD + clear_delay - drop_delay + 8.0 * core_period) / smp_period));
    if (race_lead < 1) race_lead = 1;
    $display("irq rises %0.1f ns after an extra sample starts and falls %0.1f ns after edge 24 of a W1C",
             drop_delay, clear_delay);

    // W1C of DROP against a drop
    seen_set = 1'b0;
    seen_clear = 1'b0;
    for (int k = 0; k < 24; k++) begin
      spi_write(REG_STATUS, 16'h0800);
      spi_read(REG_DROP_COUNT, count_before);
      start = $realtime;
      race_drop(k, REG_STATUS, 16'h0800, edge24);
      spi_read(REG_DROP_COUNT, value);
      if (value == count_before) fail($sformatf("extra sample %0d not dropped", k));
      spi_read(REG_STATUS, value);
      if (value[11]) seen_set = 1'b1;
      else seen_clear = 1'b1;
      if (!value[11] && irq_rise_time < start)
        fail($sformatf("drop left DROP clear and irq low, W1C edge 24 at %0.1f ns", edge24));
      if (value[11] && irq_rise_time > start && edge24 >= irq_rise_time)
        fail($sformatf("W1C after the drop left DROP set, edge 24 at %0.1f ns", edge24));
    end
    if (!(seen_set && seen_clear)) fail("the W1C sweep did not cross the drop");

    // CLEAR_DROPS against a drop, with DROP_COUNT at least 1 before it
    seen_set = 1'b0;
    seen_clear = 1'b0;
    for (int k = 0; k < 24; k++) begin
      @(posedge smp_clk);
      add_sample();
      #(drop_delay + 200.0);
      spi_write(REG_STATUS, 16'h0800);
      start = $realtime;
      race_drop(k, REG_COMMAND, COMMAND_CLEAR_DROPS, edge24);
      spi_read(REG_DROP_COUNT, value);
      if (value > 1) fail($sformatf("DROP_COUNT %0d after CLEAR_DROPS raced a drop", value));
      if (irq_rise_time < start) fail($sformatf("extra sample %0d not dropped", k));
      else if (edge24 >= irq_rise_time && value != 0)
        fail($sformatf("DROP_COUNT %0d after a CLEAR_DROPS that followed the drop", value));
      if (value == 1) seen_set = 1'b1;
      else seen_clear = 1'b1;
    end
    if (!(seen_set && seen_clear)) fail("the CLEAR_DROPS sweep did not cross the drop");

    // A table load waits for its frame however long the samples run without one. The command
    // goes straight to spi_transfer, so the bench sends no table stream after it.
    frames_held = 1'b1;
    spi_transfer({1'b0, REG_COMMAND, COMMAND_TABLE_LOAD, 40'h0}, 24, value);
    repeat (TABLE_WORDS + CHANNELS) @(posedge smp_clk);
    spi_expect(REG_STATUS, 16'h0002, 16'h0107);
  endtask

  // ------------------------------------------------------------ main

  initial begin : main
    real period;
    int unsigned seed;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h9E37_79B9 ^ seed;
    reset_scoreboard();
    reset_bench_state();
    on_bus = '{frame: 1'b0, data: 16'h8000, tag: NONE, g: NONE, episode: NONE, update: NONE,
               required: 1'b0, optional: 1'b0, first: 1'b0, table_word: 1'b0};
    $display("test %s, core_clk %0.3f ns", test_name, core_period);
    case (test_name)
      "workload": test_workload();
      "quarter": test_quarter();
      "idle": test_idle();
      "bringup": test_bringup();
      "resets": test_resets();
      "spi": test_spi();
      "bist": test_bist();
      "phase": test_phase();
      "ppm": test_ppm();
      "clocks": test_clocks();
      "testmode": test_testmode();
      "races": test_races();
      default: fail({"unknown test ", test_name});
    endcase
    drain();
    finish();
  end

  initial begin : watchdog
    #(5.0e6);
    fail("watchdog: the run did not finish in 5 ms of simulated time");
    finish();
  end

  initial begin : error_limit
    wait (errors >= MAX_ERRORS);
    finish();
  end

  task automatic finish();
    if (records > 0) $display("FIGURE latency_cycles %0d", worst_latency);
    $display("%0d records, %0d samples lost, %0d SPI frames, %0d errors", records, lost_samples, spi_frames, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  endtask

endmodule

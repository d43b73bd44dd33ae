// Unit testbench for a table load restarted, or met by BIST, around the acknowledge of its last word
`timescale 1ns/1ps
module tb_restart;
  localparam real CORE_HALF = 4.348;
  localparam real CORE_PERIOD = 2.0 * CORE_HALF;
  localparam real SCLK_HALF = 25.0;
  localparam real SELECT_LEAD = 30.0;
  localparam real EDGE_DELAY = 2.0;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_COMMAND = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_IRQ_ENABLE = 7'h03;
  localparam logic [6:0] ADDR_CHANNEL_ENABLE0 = 7'h08;

  localparam logic [15:0] TABLE_LOAD = 16'h0001;
  localparam logic [15:0] BIST = 16'h0002;

  logic clk = 0;
  logic smp_clk = 0;
  logic chip_rst_n = 1;
  logic reset_bypass = 1;
  logic rst_n;
  logic spi_sclk = 0, spi_cs_n = 0, spi_mosi = 0, spi_miso, irq;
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

  always #(CORE_HALF) clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  function automatic real edge_time(input int n);
    return (2 * n - 1) * CORE_HALF;
  endfunction

  // value of cycle just after time t, for a t between two rising core_clk edges
  function automatic int cycle_at(input real t);
    return int'($floor((t + CORE_HALF) / CORE_PERIOD));
  endfunction

  // smp_clk rising edge k comes 8k core periods after the origin, moved by a frequency offset of
  // smp_ppm. With smp_wander above 0 the offset changes sign each time the phase has moved by
  // smp_wander, so the phase stays inside that span. The default phase of 3.912 ns is the 30 ns
  // shift of the first runs of this bench.
  real smp_phase = 3.912;
  real smp_ppm = 0.0;
  real smp_wander = 0.0;
  real smp_origin = 0.0;
  longint smp_index = 0;
  bit smp_hold = 1;
  bit smp_parked = 0;

  function automatic real smp_rise(input longint k);
    real drift;
    real rise;
    real distance;
    drift = 8.0 * CORE_PERIOD * smp_ppm * 1.0e-6 * real'(k);
    if (smp_wander > 0.0) begin
      drift = drift < 0.0 ? -drift : drift;
      drift = drift - 2.0 * smp_wander * $floor(drift / (2.0 * smp_wander));
      drift = drift > smp_wander ? 2.0 * smp_wander - drift : drift;
    end else begin
      drift = -drift;
    end
    rise = smp_origin + 8.0 * CORE_PERIOD * real'(k) + drift;
    // An edge on a core_clk edge to the picosecond would race in the simulator, so it is moved by 5 ps
    distance = rise - edge_time(cycle_at(rise + 0.5 * CORE_HALF));
    if (distance > -0.002 && distance < 0.002) rise += 0.005;
    return rise;
  endfunction

  initial begin
    forever begin
      if (smp_hold) begin
        smp_clk = 0;
        smp_parked = 1;
        wait (!smp_hold);
        smp_parked = 0;
      end
      #(smp_rise(smp_index) - $realtime);
      smp_clk = 1;
      #((smp_rise(smp_index) + smp_rise(smp_index + 1)) / 2.0 - $realtime);
      smp_clk = 0;
      smp_index++;
    end
  end

  // new phase and frequency, only while the chip is in reset
  task automatic set_smp_clock(input real phase, input real ppm, input real wander);
    smp_hold = 1;
    wait (smp_parked);
    smp_phase = phase;
    smp_ppm = ppm;
    smp_wander = wander;
    smp_origin = edge_time(cycle + 20) + phase;
    smp_index = 0;
    smp_hold = 0;
  endtask

  function automatic string clock_text();
    string text;
    text = $sformatf("smp_clk rising %.3f ns after core_clk", smp_phase);
    if (smp_ppm == 0.0) return {text, ", exactly an eighth"};
    if (smp_wander > 0.0) return {text, $sformatf(", an eighth +-%0.0f ppm within %0.0f ns of phase", smp_ppm, smp_wander)};
    return {text, $sformatf(", an eighth with %0.0f ppm", smp_ppm)};
  endfunction

  // a missing write strobe or acknowledge would otherwise hang the run
  initial begin
    #(200ms);
    $fatal(1, "FAIL tb_restart: no result after 200 ms");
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

  // u_noise has no model here, so its fail flag is driven by the bench
  logic noise_fail = 0;
  assign bist_fail[5:0] = {noise_fail, 5'd0};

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
    if (table_start || dut.bist_start) start_cycle = cycle;
    if (dut.write_strobe && dut.write_addr == ADDR_COMMAND && dut.write_data[1:0] != 2'b00) restart_cycle = cycle;
    if (dut.write_strobe && dut.write_addr[6:2] == ADDR_CHANNEL_ENABLE0[6:2]) begin
      enable_write_busy = table_busy || dut.bist_busy;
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

  // TABLE_VALID must not be high with TABLE_BUSY or BIST_BUSY in any cycle. The pass branch
  // counts too, so that a build with assertions turned off fails at the end instead of passing.
  int status_cycles = 0;
  int overlap_spans = 0;
  bit overlap = 0;
  int ack_cycle = 0;

  always @(negedge clk) begin
    logic [15:0] status_now;
    status_now = dut.u_regs.status;
    if (rst_n === 1'b1) begin
      valid_alone: assert (!(status_now[0] && status_now[2:1] != 2'b00)) begin
        status_cycles++;
        overlap = 0;
      end else begin
        status_cycles++;
        if (!overlap) begin
          overlap_spans++;
          errors++;
          $display("ERROR %0t: TABLE_VALID with TABLE_BUSY or BIST_BUSY from %s on, STATUS %04h",
                   $realtime, ack_label(cycle - ack_cycle), status_now);
        end
        overlap = 1;
      end
    end
  end

  // event log of one case
  typedef int queue_of_int [$];
  bit watching = 0;
  int valid_rises [$];
  int busy_falls [$];
  int done_rises [$];
  int irq_rises [$];
  int bist_rises [$];
  logic [15:0] status_last = 0;
  logic irq_last = 0;

  always @(negedge clk) begin
    logic [15:0] status_now;
    status_now = dut.u_regs.status;
    if (watching) begin
      if (status_now[0] && !status_last[0]) valid_rises.push_back(cycle);
      if (!status_now[1] && status_last[1]) busy_falls.push_back(cycle);
      if (status_now[8] && !status_last[8]) done_rises.push_back(cycle);
      if (status_now[2] && !status_last[2]) bist_rises.push_back(cycle);
      if (irq && !irq_last) irq_rises.push_back(cycle);
    end
    status_last = status_now;
    irq_last = irq;
  end

  task automatic clear_log();
    valid_rises.delete();
    busy_falls.delete();
    done_rises.delete();
    irq_rises.delete();
    bist_rises.delete();
  endtask

  function automatic string cycles_text(input int cycles [$], input int base, input string name);
    string text = "";
    foreach (cycles[i]) text = {text, i ? " " : "", name, signed_text(cycles[i] - base)};
    return cycles.size() == 0 ? "none" : text;
  endfunction

  function automatic queue_of_int earlier_than(input int cycles [$], input int limit);
    earlier_than = {};
    foreach (cycles[i]) if (cycles[i] < limit) earlier_than.push_back(cycles[i]);
  endfunction

  function automatic queue_of_int later_than(input int cycles [$], input int limit);
    later_than = {};
    foreach (cycles[i]) if (cycles[i] > limit) later_than.push_back(cycles[i]);
  endfunction

  // trace around the final acknowledge
  bit trace_on = 0;
  bit quiet = 0;

  always @(negedge clk) begin
    if (trace_on && !quiet && cycle >= ack_cycle - 3 && cycle <= ack_cycle + 4) begin
      $display("    %s  command_write=%0d table_start=%0d bist_start=%0d final_ack=%0d | busy=%0d done=%0d valid=%0d bist_busy=%0d STATUS=%04h irq=%0d enable0=%04h",
               ack_label(cycle - ack_cycle),
               dut.write_strobe && dut.write_addr == ADDR_COMMAND,
               table_start, dut.bist_start, u_port.acknowledged && u_port.table_final,
               table_busy, table_done, table_valid, dut.bist_busy, dut.u_regs.status, irq, channel_enable[15:0]);
    end
  end

  // SPI frames placed so that their request edge (24 of a write, 8 of a read)
  // falls EDGE_DELAY after a rising core_clk edge
  int write_latency = -1;
  int read_latency = -1;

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

  int status_reads = 0;

  task automatic read_status(output logic [15:0] data);
    spi_read(ADDR_STATUS, data);
    read_alone: assert (!(data[0] && data[2:1] != 2'b00)) begin
      status_reads++;
    end else begin
      status_reads++;
      errors++;
      $display("ERROR %0t: STATUS reads %04h, TABLE_VALID with TABLE_BUSY or BIST_BUSY", $realtime, data);
    end
  endtask

  function automatic string command_name(input logic [15:0] command);
    if (command == BIST) return "BIST";
    return "TABLE_LOAD";
  endfunction

  function automatic string status_text(input logic [15:0] status);
    return $sformatf("VALID=%0d BUSY=%0d BIST_BUSY=%0d DONE=%0d", status[0], status[1], status[2], status[8]);
  endfunction

  // Each enable write starts from a cleared ENABLE_IGNORED, so the bit is seen per register.
  // Revision 1 has no such bit and must read 0 there.
  logic [15:0] enable_values [4] = '{16'hBEEF, 16'h1357, 16'hA5C3, 16'h8001};
  bit has_enable_ignored = 0;
  int metal_revision = 0;
  int taken_count = 0;

  task automatic write_enables(input bit expect_taken, input string when, output string result);
    logic [15:0] data;
    logic [15:0] status;
    bit taken;
    string taken_text = "";
    string ignored_text = "";
    for (int k = 0; k < 4; k++) begin
      spi_write(ADDR_STATUS, 16'h1000);
      spi_write(ADDR_CHANNEL_ENABLE0 + 7'(k), enable_values[k]);
      spi_read(ADDR_CHANNEL_ENABLE0 + 7'(k), data);
      read_status(status);
      taken = data == enable_values[k];
      if (taken && enable_write_busy) taken_count++;
      check(taken == expect_taken && (taken || data == 16'd0),
            $sformatf("CHANNEL_ENABLE%0d %s reads %04h after a write of %04h (busy=%0d valid=%0d at the write)",
                      k, when, data, enable_values[k], enable_write_busy, enable_write_valid));
      check(channel_enable[16 * k +: 16] == data,
            $sformatf("channel enables %0d to %0d are %04h, the register reads %04h", 16 * k, 16 * k + 15,
                      channel_enable[16 * k +: 16], data));
      if (has_enable_ignored) begin
        check(status[12] == !expect_taken,
              $sformatf("ENABLE_IGNORED %0d after the CHANNEL_ENABLE%0d write %s", status[12], k, when));
      end else begin
        check(status[12] == 1'b0, $sformatf("STATUS bit 12 reads 1 on revision 1 (%04h)", status));
      end
      taken_text = {taken_text, k ? "/" : "", taken ? "taken" : "ignored"};
      ignored_text = {ignored_text, k ? "/" : "", $sformatf("%0d", status[12])};
    end
    result = {"enables ", taken_text, " IGNORED ", ignored_text};
  endtask

  // table stream, word 0 with smp_frame, driven on the falling smp_clk edge
  event stream_started;
  longint first_word_index;

  task automatic stream_table();
    @(negedge smp_clk);
    for (int word = 0; word < 4096; word++) begin
      smp_frame = word == 0;
      smp_data = 16'(word * 7 + 3);
      driven_word = word;
      @(posedge smp_clk);
      if (word == 0) begin
        first_word_index = smp_index;
        -> stream_started;
      end
      @(negedge smp_clk);
    end
    smp_frame = 0;
    smp_data = 0;
    driven_word = -1;
  endtask

  // One table stream. A restart command, if any, is placed to reach the register file in
  // A + offset, or with by_time at request_delay after the smp_clk edge that captures word 4095.
  int ack_delay = -1;
  real capture_phase = 0.0;
  bit by_time = 0;
  real request_delay = 0.0;

  task automatic stream_load(input logic [15:0] command, input int offset);
    logic [15:0] unused;
    real capture_time;
    int capture_cycle;

    final_ack_cycle = -1;
    restart_cycle = -1;
    start_cycle = -1;
    fork
      stream_table();
      begin
        @(stream_started);
        capture_time = smp_rise(first_word_index + 4095);
        capture_cycle = cycle_at(capture_time);
        capture_phase = capture_time - edge_time(capture_cycle);
        if (ack_delay >= 0) begin
          ack_cycle = capture_cycle + ack_delay;
          trace_on = command != 16'd0;
          if (command != 16'd0 && by_time) begin
            spi_frame_at_time(capture_time + request_delay, 0, ADDR_COMMAND, command, unused);
          end else if (command != 16'd0) begin
            spi_frame_at(ack_cycle + offset - write_latency, 0, ADDR_COMMAND, command, unused);
          end
        end
      end
    join
    #(200.0);
    trace_on = 0;
    check(last_word_cycle == capture_cycle,
          $sformatf("word 4095 captured in cycle %0d, predicted %0d", last_word_cycle, capture_cycle));
    if (ack_delay >= 0 && final_ack_cycle >= 0) begin
      check(final_ack_cycle == ack_cycle, $sformatf("final acknowledge in %s", ack_label(final_ack_cycle - ack_cycle)));
    end
  endtask

  task automatic start_load();
    logic [15:0] data;
    spi_write(ADDR_STATUS, 16'h1F00);
    spi_write(ADDR_COMMAND, TABLE_LOAD);
    read_status(data);
    check(data[2:0] == 3'b010 && !data[8], $sformatf("STATUS after the load command reads %04h", data));
    #(1us);
  endtask

  // a load left to finish, which also gives the cycles from word 4095 to its acknowledge
  task automatic full_load();
    logic [15:0] data;
    string enables;
    ack_delay = -1;
    start_load();
    stream_load(16'd0, 0);
    ack_delay = final_ack_cycle - last_word_cycle;
    $display("  word 4095 captured in cycle %0d, acknowledged in cycle %0d (%0d cycles later)",
             last_word_cycle, final_ack_cycle, ack_delay);
    check(final_ack_cycle >= 0, "a load without restart did not end");
    read_status(data);
    check(data[2:0] == 3'b001 && data[8], $sformatf("STATUS after a full load reads %04h", data));
    check(irq, "no irq after a full load");
    write_enables(1, "after a full load", enables);
  endtask

  // Revision 3 clears TABLE_BUSY in A+1, a cycle before TABLE_VALID and TABLE_DONE show the end
  // of the load (the gap that +end_sweep reads at the pins). From revision 4 on they change in
  // one cycle.
  function automatic int load_end(input int a_cycle);
    if (metal_revision <= 3) return a_cycle + 1;
    return done_rises.size() > 0 ? done_rises[0] : -1;
  endfunction

  // One restart of a running load by TABLE_LOAD or BIST, with the host's view in the window and,
  // for TABLE_LOAD, after the new load. A command up to A meets TABLE_BUSY: TABLE_LOAD cancels
  // the load, and BIST is ignored. From A+1 on the load has finished first.
  int restart_count = 0;
  int failed_count = 0;
  int busy_dips = 0;
  bit strict_busy = 0;

  task automatic run_case(input logic [15:0] command, input int offset, output int landed, output string line);
    logic [15:0] window_status;
    logic [15:0] end_status;
    string window_enables;
    string end_enables = "";
    string end_text = "";
    int errors_before;
    int a_cycle;
    int restart_at;
    int started_at;
    int load_ack;
    int new_ack = 32'h7FFF_FFFF;
    bit finished;
    bit is_bist;
    bit dip;
    string phase_text;
    string start_name;

    errors_before = errors;
    is_bist = command == BIST;
    start_name = is_bist ? string'("bist_start") : string'("table_start");
    start_load();
    clear_log();
    watching = 1;
    stream_load(command, offset);
    a_cycle = ack_cycle;
    restart_at = restart_cycle;
    phase_text = $sformatf("word 4095 at %.3f ns", capture_phase);
    started_at = start_cycle;
    load_ack = final_ack_cycle;
    landed = restart_at - a_cycle;
    finished = landed >= 1;
    if (!by_time) check(landed == offset, $sformatf("restart write landed in %s", ack_label(landed)));
    if (is_bist || finished) check(load_ack == a_cycle, "the running load did not end in A");
    if (!quiet) begin
      $display("  restart write in %s, %s in %s, final acknowledge %s",
               ack_label(landed), start_name,
               started_at < 0 ? "none" : ack_label(started_at - a_cycle),
               load_ack < 0 ? "suppressed" : {"in ", ack_label(load_ack - a_cycle)});
    end

    read_status(window_status);
    if (!is_bist) begin
      check(window_status[2:0] == 3'b010 && window_status[8] == finished,
            $sformatf("STATUS after a TABLE_LOAD restart in %s reads %04h", ack_label(landed), window_status));
      check(irq == finished, $sformatf("irq %0d after a TABLE_LOAD restart in %s", irq, ack_label(landed)));
      write_enables(0, "under TABLE_BUSY", window_enables);

      // acknowledge TABLE_DONE, then the new load
      spi_write(ADDR_STATUS, 16'h0100);
      repeat (8) @(posedge clk);
      check(!irq, "irq stays high after TABLE_DONE is cleared");
      stream_load(16'd0, 0);
      new_ack = final_ack_cycle;
      check(new_ack >= 0, "the new load did not end");
      read_status(end_status);
      check(end_status[2:0] == 3'b001 && end_status[8],
            $sformatf("STATUS after the new load reads %04h", end_status));
      check(irq, "no irq after the new load");
      write_enables(1, "after the new load", end_enables);
      watching = 0;

      if (finished) begin
        check(done_rises.size() == 2 && done_rises[0] - a_cycle inside {[1:3]} && done_rises[1] > new_ack,
              $sformatf("TABLE_DONE set in %s, expected once after A and once after the new load",
                        cycles_text(done_rises, a_cycle, "A")));
        check(irq_rises.size() == 2 && irq_rises[0] - a_cycle inside {[1:4]} && irq_rises[1] - new_ack inside {[1:4]},
              $sformatf("irq rose in %s, expected once after A and once after the new load",
                        cycles_text(irq_rises, a_cycle, "A")));
        check(busy_falls.size() == 2 && busy_falls[0] == load_end(a_cycle) && busy_falls[1] > new_ack,
              $sformatf("TABLE_BUSY fell in %s", cycles_text(busy_falls, a_cycle, "A")));
        foreach (valid_rises[i]) begin
          check(valid_rises[i] > new_ack || (valid_rises[i] > a_cycle && valid_rises[i] <= restart_at),
                $sformatf("TABLE_VALID rose in %s", ack_label(valid_rises[i] - a_cycle)));
        end
      end else begin
        check(done_rises.size() == 1 && done_rises[0] > new_ack,
              $sformatf("TABLE_DONE set in %s, expected only after the new load",
                        cycles_text(done_rises, a_cycle, "A")));
        check(irq_rises.size() == 1 && irq_rises[0] - new_ack inside {[1:4]},
              $sformatf("irq rose in %s, expected only after the new load", cycles_text(irq_rises, a_cycle, "A")));
        // The acknowledge in A clears table_busy before the start of a write in A sets it again.
        // STATUS shows this for one cycle, which no host read can reach, so it is counted apart
        // and fails the run only with +strict_busy.
        dip = landed == 0 && busy_falls.size() == 2 && busy_falls[0] == a_cycle + 1;
        if (dip) begin
          busy_dips++;
          check(!strict_busy, "TABLE_BUSY low in A+1 after a TABLE_LOAD write in A");
        end
        check(busy_falls.size() == (dip ? 2 : 1) && busy_falls[$] > new_ack,
              $sformatf("TABLE_BUSY fell in %s, expected only after the new load", cycles_text(busy_falls, a_cycle, "A")));
        check(valid_rises.size() == 1 && valid_rises[0] > new_ack,
              $sformatf("TABLE_VALID rose in %s, expected only after the new load", cycles_text(valid_rises, a_cycle, "A")));
      end
      end_text = $sformatf(" | new load: %s, irq %s, %s", status_text(end_status),
                           cycles_text(later_than(irq_rises, new_ack), new_ack, "B"), end_enables);
    end else begin
      if (finished) begin
        check(window_status[2:0] == 3'b100 && window_status[8],
              $sformatf("STATUS after a BIST command in %s reads %04h", ack_label(landed), window_status));
        write_enables(0, "under BIST_BUSY", window_enables);
        for (int poll = 0; poll < 40; poll++) begin
          read_status(end_status);
          if (!end_status[2]) break;
          #(10us);
        end
        check(end_status[2:0] == 3'b000 && end_status[10:8] == 3'b011,
              $sformatf("STATUS after BIST reads %04h", end_status));
        write_enables(0, "after BIST", end_enables);
        check(bist_rises.size() == 1, $sformatf("BIST_BUSY rose in %s", cycles_text(bist_rises, a_cycle, "A")));
        foreach (valid_rises[i]) begin
          check(valid_rises[i] > a_cycle && valid_rises[i] <= restart_at,
                $sformatf("TABLE_VALID rose in %s", ack_label(valid_rises[i] - a_cycle)));
        end
        end_text = $sformatf(" | after BIST: %s BIST_DONE=%0d BIST_FAIL=%0d, %s", status_text(end_status),
                             end_status[9], end_status[10], end_enables);
      end else begin
        check(window_status[2:0] == 3'b001 && window_status[9:8] == 2'b01,
              $sformatf("STATUS after a BIST command in %s reads %04h", ack_label(landed), window_status));
        write_enables(1, "after an ignored BIST command", window_enables);
        check(bist_rises.size() == 0, $sformatf("BIST_BUSY rose in %s", cycles_text(bist_rises, a_cycle, "A")));
        check(valid_rises.size() == 1 && valid_rises[0] - a_cycle inside {[1:3]},
              $sformatf("TABLE_VALID rose in %s", cycles_text(valid_rises, a_cycle, "A")));
      end
      watching = 0;
      check(irq, "no irq after the load ended");
      check(done_rises.size() == 1 && done_rises[0] - a_cycle inside {[1:3]},
            $sformatf("TABLE_DONE set in %s", cycles_text(done_rises, a_cycle, "A")));
      check(irq_rises.size() == 1 && irq_rises[0] - a_cycle inside {[1:4]},
            $sformatf("irq rose in %s", cycles_text(irq_rises, a_cycle, "A")));
      check(busy_falls.size() == 1 && busy_falls[0] == load_end(a_cycle),
            $sformatf("TABLE_BUSY fell in %s", cycles_text(busy_falls, a_cycle, "A")));
    end

    restart_count++;
    if (errors > errors_before) failed_count++;
    line = $sformatf("%s in %s, %s: start %s, final ack %s | window: %s, irq %s, valid rose %s, busy fell %s, %s%s | %s",
                     command_name(command), ack_label(landed), phase_text,
                     started_at < 0 ? "none" : ack_label(started_at - a_cycle),
                     load_ack < 0 ? "suppressed" : ack_label(load_ack - a_cycle),
                     status_text(window_status),
                     cycles_text(earlier_than(irq_rises, new_ack), a_cycle, "A"),
                     cycles_text(earlier_than(valid_rises, new_ack), a_cycle, "A"),
                     cycles_text(earlier_than(busy_falls, new_ack), a_cycle, "A"),
                     window_enables, end_text,
                     errors > errors_before ? $sformatf("FAIL, %0d errors", errors - errors_before) : "pass");
  endtask

  // STATUS swept across the end of a load and of BIST (+end_sweep), one read per run. The read's
  // edge 8 moves by one core cycle from run to run, so its sample cycle steps from E-3 to E+4,
  // where E is the last cycle of the old state: A for a load, the last cycle of BIST_BUSY for BIST.
  // Every read must return the state before or the state after, in that order.
  int probe_cycle = -1;
  logic [15:0] probe_status;
  int bist_last_busy = -1;
  int sweep_reads = 0;

  always @(negedge clk) begin
    if (cycle == probe_cycle) probe_status = dut.u_regs.status;
    if (dut.u_regs.status[2]) bist_last_busy = cycle;
  end

  // DROP is masked: with no slot strobe here, samples pile up in the port after a load and overflow.
  task automatic sweep_read(input int sample_cycle, output logic [15:0] data);
    probe_cycle = sample_cycle;
    spi_frame_at(sample_cycle - read_latency, 1, ADDR_STATUS, 16'd0, data);
    check(data == probe_status, $sformatf("bench: STATUS read returned %04h, the register held %04h in its sample cycle",
                                          data, probe_status));
    data[11] = 1'b0;
    sweep_reads++;
  endtask

  task automatic load_with_read(input int offset, output logic [15:0] data);
    real capture_time;
    start_load();
    final_ack_cycle = -1;
    fork
      stream_table();
      begin
        @(stream_started);
        capture_time = smp_rise(first_word_index + 4095);
        ack_cycle = cycle_at(capture_time) + ack_delay;
        sweep_read(ack_cycle + offset, data);
      end
    join
    #(200.0);
    check(final_ack_cycle == ack_cycle, $sformatf("final acknowledge in %s", ack_label(final_ack_cycle - ack_cycle)));
  endtask

  // BIST from idle, edge 24 of its command EDGE_DELAY after a core_clk edge
  task automatic bist_with_read(input int last_busy, input int offset, output logic [15:0] data, output int length);
    logic [15:0] unused;
    int request_cycle;
    spi_write(ADDR_STATUS, 16'h1F00);
    request_cycle = cycle + 170;
    spi_frame_at(request_cycle, 0, ADDR_COMMAND, BIST, unused);
    if (last_busy >= 0) sweep_read(request_cycle + last_busy + offset, data);
    wait (!dut.u_regs.status[2]);
    #(200.0);
    length = bist_last_busy - request_cycle;
  endtask

  function automatic string end_label(input string name, input int offset);
    return {name, offset == 0 ? "" : signed_text(offset)};
  endfunction

  // reads in ascending order: each holds the old or the new state, and the state never goes back
  task automatic judge_sweep(input string what, input string name, input logic [15:0] old_state, input logic [15:0] new_state,
                             input logic [15:0] reads [8]);
    int first_new = -1;
    string text = "";
    foreach (reads[i]) begin
      text = {text, $sformatf(" %s=%04h", end_label(name, i - 3), reads[i])};
      check(reads[i] == old_state || reads[i] == new_state,
            $sformatf("%s: STATUS in %s reads %04h, expected %04h or %04h", what, end_label(name, i - 3), reads[i], old_state, new_state));
      if (reads[i] == new_state && first_new < 0) first_new = i;
      if (reads[i] == old_state && first_new >= 0)
        check(0, $sformatf("%s: STATUS in %s reads %04h again after %04h", what, end_label(name, i - 3), old_state, new_state));
    end
    check(reads[0] == old_state && reads[7] == new_state, $sformatf("%s: the sweep does not span the end", what));
    $display("  %s:%s", what, text);
  endtask

  task automatic end_sweep();
    logic [15:0] reads [8];
    logic [15:0] unused;
    int length;
    int bist_length;

    $display("STATUS across the end of a load, edge 8 of the read moved by one core cycle per load");
    for (int i = 0; i < 8; i++) load_with_read(i - 3, reads[i]);
    judge_sweep("load end", "A", 16'h0002, 16'h0101, reads);

    // The first BIST gives its length from the command's request edge to its last BIST_BUSY cycle.
    bist_with_read(-1, 0, unused, bist_length);
    $display("BIST_BUSY last in cycle %0d after the request edge of the command", bist_length);
    for (int failing = 0; failing < 2; failing++) begin
      noise_fail = failing == 1;
      for (int i = 0; i < 8; i++) begin
        bist_with_read(bist_length, i - 3, reads[i], length);
        check(length == bist_length, $sformatf("BIST took %0d cycles, the first %0d", length, bist_length));
      end
      judge_sweep(noise_fail ? string'("BIST end, u_noise failing") : string'("BIST end"), "E", 16'h0004,
                  noise_fail ? 16'h0600 : 16'h0200, reads);
    end
    noise_fail = 0;
  endtask

  // clock settings of the default run: three more phases, and a frequency off by 0.1% whose
  // phase swings over 50 ns, inside the 60 ns of wander that the interface allows
  real setting_phase [5] = '{3.912, 0.5, 6.0, 8.2, 3.912};
  real setting_ppm [5] = '{0.0, 0.0, 0.0, 0.0, 1000.0};
  real setting_wander [5] = '{0.0, 0.0, 0.0, 0.0, 50.0};
  int offsets [7] = '{-3, -2, -1, 0, 1, 2, 3};
  logic [15:0] commands [2] = '{TABLE_LOAD, BIST};

  task automatic reset_chip(input real phase, input real ppm, input real wander);
    chip_rst_n = 0;
    set_smp_clock(phase, ppm, wander);
    #(200.0);
    chip_rst_n = 1;
    #(500.0);
  endtask

  initial begin
    logic [15:0] data;
    string line;
    int landed;
    int settings;
    real phase;
    real ppm;
    real wander;
    bit chosen;

    // The synchronizer is bypassed until chip_rst_n falls because its flops can
    // start low, and flops on a gated clock would then never see the reset.
    // spi_cs_n starts low for the same reason: the SPI frame logic is reset by
    // spi_cs_n high, and its counter must see that edge before the first frame.
    #1;
    chip_rst_n = 0;
    reset_bypass = 0;
    spi_cs_n = 1;
    set_smp_clock(setting_phase[0], setting_ppm[0], setting_wander[0]);
    #(200.0);
    chip_rst_n = 1;
    #(500.0);

    spi_read(ADDR_ID, data);
    has_enable_ignored = data[3:0] >= 4'd2;
    metal_revision = data[3:0];
    $display("ID=%04h, metal revision %0d", data, data[3:0]);
    check(data[15:4] == 12'h5F3, "product code");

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

    // cycles from edge 8 of a read to the cycle whose register content it returns
    begin
      int request_cycle;
      request_cycle = cycle + 170;
      fork
        spi_frame_at(request_cycle, 1, ADDR_ID, 16'd0, data);
        begin
          wait (dut.request_pending && dut.request_read);
          read_latency = cycle - request_cycle;
        end
      join
    end
    $display("read edge 8 to register sample: %0d cycles", read_latency);

    // one clock setting from the plusargs, or the default list
    phase = setting_phase[0];
    ppm = 0.0;
    wander = 0.0;
    chosen = $value$plusargs("smp_phase=%f", phase);
    chosen |= $value$plusargs("smp_ppm=%f", ppm);
    chosen |= $value$plusargs("smp_wander=%f", wander);
    if (chosen) begin
      setting_phase[0] = phase;
      setting_ppm[0] = ppm;
      setting_wander[0] = wander;
    end
    settings = chosen || $test$plusargs("sweep") || $test$plusargs("end_sweep") ? 1 : 5;
    strict_busy = $test$plusargs("strict_busy");

    for (int setting = 0; setting < settings; setting++) begin
      reset_chip(setting_phase[setting], setting_ppm[setting], setting_wander[setting]);
      quiet = setting > 0;
      $display("clock setting %0d: %s", setting, clock_text());
      spi_write(ADDR_IRQ_ENABLE, 16'h0100);

      $display("load without restart");
      full_load();

      if ($test$plusargs("sweep")) begin
        by_time = 1;
        quiet = 1;
        $display("restart frame's edge 24 in ns after the smp_clk edge that captures word 4095");
        for (int step = -10; step <= 40; step++) begin
          request_delay = step;
          run_case(TABLE_LOAD, 0, landed, line);
          $display("  edge 24 at %s ns: %s", signed_text(step), line);
        end
        by_time = 0;
      end else if ($test$plusargs("end_sweep")) begin
        end_sweep();
        full_load();
        foreach (commands[c]) begin
          for (int offset = -1; offset <= 1; offset++) begin
            run_case(commands[c], offset, landed, line);
            $display("  RESULT %0d %s", setting, line);
          end
        end
      end else begin
        foreach (commands[c]) begin
          foreach (offsets[i]) begin
            if (!quiet) $display("%s with the command write in %s", command_name(commands[c]), ack_label(offsets[i]));
            run_case(commands[c], offsets[i], landed, line);
            $display("  RESULT %0d %s", setting, line);
          end
        end
      end
    end

    check(status_cycles > 0 && status_reads > 0, "the STATUS assertions did not run");
    if ($test$plusargs("end_sweep")) begin
      check(sweep_reads == 24, $sformatf("%0d STATUS reads across the ends, expected 24", sweep_reads));
      $display("end sweep: %0d STATUS reads across the end of a load and of BIST", sweep_reads);
    end
    if (errors > 0 || taken_count > 0) begin
      $error("FAIL tb_restart: %0d of %0d restarts failed, %0d enable writes taken under TABLE_BUSY or BIST_BUSY, TABLE_VALID with a busy bit in %0d spans, %0d errors",
             failed_count, restart_count, taken_count, overlap_spans, errors);
    end else begin
      $display("PASS tb_restart: %0d restarts on %0d clock settings, every enable write under TABLE_BUSY or BIST_BUSY ignored, %0d STATUS reads and %0d cycles with TABLE_VALID apart from the busy bits, TABLE_BUSY low in A+1 after %0d writes in A",
               restart_count, settings, status_reads, status_cycles, busy_dips);
    end
    $finish;
  end
endmodule

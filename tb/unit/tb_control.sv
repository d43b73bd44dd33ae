// Unit testbench for the control unit over SPI, with BIST on all nine wrappers
`timescale 1ns/1ps
module tb_control;
  localparam real CORE_HALF = 4.3475;
  localparam real SCLK_HALF = 25.0;

  logic clk = 0;
  logic chip_rst_n = 1;
  logic reset_bypass = 1;
  logic rst_n;
  logic spi_sclk = 0, spi_cs_n = 0, spi_mosi = 0, spi_miso, irq;
  logic mod_sync = 0, mod_sync_pulse;
  logic [63:0] channel_enable;
  logic table_valid;
  logic [31:0] theta_step;
  logic [15:0] theta_offset, init_depth, init_amplitude;
  logic [11:0] init_var_phase, init_var_depth, init_var_amplitude;
  logic engine_busy = 0, reject_pulse = 0, drop_pulse = 0, overflow_pulse = 0;
  logic table_start, table_busy = 0, table_done = 0;
  logic noise_host_req, noise_host_we, noise_host_ack;
  logic [5:0] noise_host_addr;
  logic [63:0] noise_host_wdata, noise_rdata;
  logic [8:0] bist_run, bist_addr, bist_fail;
  logic [2:0] bist_op;
  logic noise_eng_req = 0;
  logic [5:0] noise_eng_addr = 0;

  int errors = 0;
  int cycle = 0;
  int mod_pulses = 0;
  bit engine_traffic = 0;

  always #(CORE_HALF) clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  reset_sync u_core_reset (.clk(clk), .rst_n(chip_rst_n), .test_mode(reset_bypass), .rst_sync_n(rst_n));

  control_unit dut (
    .clk(clk), .rst_n(rst_n), .chip_rst_n(chip_rst_n), .test_mode(1'b0), .scan_en(1'b0),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso), .irq(irq),
    .mod_sync(mod_sync), .mod_sync_pulse(mod_sync_pulse),
    .channel_enable(channel_enable), .table_valid(table_valid), .theta_step(theta_step),
    .theta_offset(theta_offset), .init_depth(init_depth), .init_amplitude(init_amplitude),
    .init_var_phase(init_var_phase), .init_var_depth(init_var_depth), .init_var_amplitude(init_var_amplitude),
    .engine_busy(engine_busy), .reject_pulse(reject_pulse),
    .table_start(table_start), .table_busy(table_busy), .table_done(table_done),
    .drop_pulse(drop_pulse), .overflow_pulse(overflow_pulse),
    .noise_host_req(noise_host_req), .noise_host_we(noise_host_we), .noise_host_addr(noise_host_addr),
    .noise_host_wdata(noise_host_wdata), .noise_host_ack(noise_host_ack), .noise_rdata(noise_rdata),
    .bist_run(bist_run), .bist_addr(bist_addr), .bist_op(bist_op), .bist_fail(bist_fail));

  // the nine memories, engine ports idle except u_noise
  `define WRAP(MOD, NAME, BIT, AW, DW) \
    logic [DW-1:0] NAME``_rdata; \
    logic NAME``_ack; \
    MOD NAME (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0), \
      .eng_req(1'b0), .eng_we(1'b0), .eng_addr('0), .eng_wdata('0), \
      .host_req(1'b0), .host_we(1'b0), .host_addr('0), .host_wdata('0), .host_ack(NAME``_ack), \
      .rdata(NAME``_rdata), .bist_run(bist_run[BIT]), .bist_addr(bist_addr[AW-1:0]), .bist_op(bist_op), \
      .bist_fail(bist_fail[BIT]));
  `WRAP(sram_64x64, u_cov0, 0, 6, 64)
  `WRAP(sram_64x64, u_cov1, 1, 6, 64)
  `WRAP(sram_64x64, u_cov2, 2, 6, 64)
  `WRAP(sram_64x64, u_st0, 3, 6, 64)
  `WRAP(sram_64x64, u_st1, 4, 6, 64)
  `WRAP(sram_512x64, u_bes64, 6, 9, 64)
  `WRAP(sram_512x32, u_bes32, 7, 9, 32)
  `WRAP(sram_256x64, u_harm, 8, 8, 64)

  sram_64x64 u_noise (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0),
    .eng_req(noise_eng_req), .eng_we(1'b0), .eng_addr(noise_eng_addr), .eng_wdata('0),
    .host_req(noise_host_req), .host_we(noise_host_we), .host_addr(noise_host_addr),
    .host_wdata(noise_host_wdata), .host_ack(noise_host_ack),
    .rdata(noise_rdata), .bist_run(bist_run[5]), .bist_addr(bist_addr[5:0]), .bist_op(bist_op),
    .bist_fail(bist_fail[5]));

  // engine reads of u_noise, three cycles in eight
  always @(posedge clk) begin
    noise_eng_req <= engine_traffic && (cycle % 8) < 3;
    noise_eng_addr <= 6'($urandom);
  end

  always @(posedge clk) if (mod_sync_pulse) mod_pulses++;

  // March C- makes five reads and five writes of every word, in both directions
  int bist_reads [9];
  int bist_writes [9];
  int bist_down [9];
  logic [8:0] previous_addr;
  always @(posedge clk) begin
    for (int m = 0; m < 9; m++) begin
      if (rst_n && bist_run[m] && bist_op[2]) begin
        if (bist_op[1]) bist_reads[m]++;
        else bist_writes[m]++;
        if (bist_addr < previous_addr) bist_down[m]++;
      end
    end
    if (bist_op[2]) previous_addr <= bist_addr;
  end
  int memory_words [9] = '{64, 64, 64, 64, 64, 64, 512, 512, 256};

  task automatic check(input bit cond, input string what);
    if (!cond) begin
      errors++;
      $display("ERROR %0t: %s", $realtime, what);
    end
  endtask

  task automatic wait_core(input int n);
    repeat (n) @(posedge clk);
    #1;
  endtask

  // one SPI frame of the given number of edges; returns the read data bits
  task automatic spi_frame(input bit read, input [6:0] addr, input [15:0] data,
                           input int edges, output [15:0] rdata);
    logic [26:0] bits;
    real lead;
    bits = read ? {1'b1, addr, 19'd0} : {1'b0, addr, data, 3'd0};
    rdata = 0;
    lead = 20.0 + ($urandom % 2500) / 100.0;
    spi_cs_n = 0;
    #(lead);
    for (int k = 1; k <= edges; k++) begin
      spi_mosi = (k <= 27) ? bits[27 - k] : 1'b0;
      #(SCLK_HALF);
      if (k >= 12 && k <= 27) rdata[27 - k] = spi_miso;
      spi_sclk = 1;
      #(SCLK_HALF);
      spi_sclk = 0;
    end
    #(SCLK_HALF);
    spi_cs_n = 1;
    #(35.0);
  endtask

  task automatic spi_write(input [6:0] addr, input [15:0] data);
    logic [15:0] unused;
    spi_frame(0, addr, data, 24, unused);
  endtask

  task automatic spi_read(input [6:0] addr, output [15:0] data);
    spi_frame(1, addr, 16'd0, 27, data);
  endtask

  task automatic expect_read(input [6:0] addr, input [15:0] value, input string what);
    logic [15:0] data;
    spi_read(addr, data);
    check(data == value, $sformatf("%s: register %02h read %04h expected %04h", what, addr, data, value));
  endtask

  task automatic wait_irq(input string what);
    fork
      begin
        wait (irq);
      end
      begin
        #(400us);
        errors++;
        $display("ERROR: no irq after %s", what);
      end
    join_any
    disable fork;
  endtask

  task automatic reset_chip(input real length);
    chip_rst_n = 0;
    #(length);
    chip_rst_n = 1;
  endtask

  // reset values seen over SPI
  task automatic check_reset_values(input string what);
    expect_read(7'h10, 16'h0000, what);
    expect_read(7'h11, 16'h0000, what);
    expect_read(7'h12, 16'h0000, what);
    expect_read(7'h18, 16'h0000, what);
    expect_read(7'h03, 16'h0000, what);
  endtask

  int rw_addr [11] = '{7'h03, 7'h10, 7'h11, 7'h12, 7'h18, 7'h19, 7'h1A, 7'h1B, 7'h1C, 7'h20, 7'h21};
  logic [15:0] rw_mask [11] = '{16'h0F00, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF,
                                16'h0FFF, 16'h0FFF, 16'h0FFF, 16'h003F, 16'hFFFF};

  initial begin
    logic [15:0] data;
    logic [15:0] written [11];

    // The frame logic is reset by rst_n only while spi_cs_n is low. From a
    // random start the reset needs a falling edge, so rst_n falls first.
    // The synchronizer is bypassed until then because its flops can start
    // low, and flops on a gated clock would then never see the reset.
    #1;
    chip_rst_n = 0;
    reset_bypass = 0;
    spi_cs_n = 1;
    #(200.0);
    chip_rst_n = 1;
    wait_core(5);

    // first access right after reset: spi_cs_n has been high, so it is accepted
    spi_write(7'h10, 16'hA5C3);
    expect_read(7'h10, 16'hA5C3, "first write after reset");
    expect_read(7'h00, 16'h5F31, "ID");
    expect_read(7'h40, 16'h0000, "unlisted address");

    // read/write registers and their widths, each write followed at once by its read
    for (int i = 0; i < 11; i++) begin
      written[i] = 16'($urandom);
      spi_write(7'(rw_addr[i]), written[i]);
      expect_read(7'(rw_addr[i]), written[i] & rw_mask[i], "write then read");
    end
    for (int i = 0; i < 11; i++) begin
      expect_read(7'(rw_addr[i]), written[i] & rw_mask[i], "read back");
    end
    check(theta_step == {written[1], written[2]}, "theta_step output");

    // extra edges after a frame are ignored, a frame cut short writes nothing
    spi_frame(0, 7'h12, 16'h1234, 30, data);
    expect_read(7'h12, 16'h1234, "frame with extra edges");
    spi_frame(0, 7'h12, 16'h4321, 23, data);
    expect_read(7'h12, 16'h1234, "frame cut at edge 23");
    spi_frame(0, 7'h12, 16'h4321, 9, data);
    expect_read(7'h12, 16'h1234, "frame cut at edge 9");
    spi_frame(1, 7'h12, 16'h0, 14, data);
    expect_read(7'h12, 16'h1234, "read cut short");

    // channel enables need valid tables
    spi_write(7'h08, 16'hFFFF);
    expect_read(7'h08, 16'h0000, "enable without tables");
    @(posedge clk) #1 table_done = 1;
    @(posedge clk) #1 table_done = 0;
    expect_read(7'h02, 16'h0101, "status after table done");
    spi_write(7'h08, 16'h00F0);
    spi_write(7'h0B, 16'h8001);
    expect_read(7'h0B, 16'h8001, "enable with tables");
    check(channel_enable == 64'h8001_0000_0000_00F0, "channel_enable output");
    spi_write(7'h02, 16'h0100);
    expect_read(7'h02, 16'h0001, "TABLE_DONE cleared");
    spi_write(7'h01, 16'h0001);
    check(channel_enable == 0 && !table_valid, "table start clears enables and TABLE_VALID");
    expect_read(7'h02, 16'h0000, "status after table start");

    // drop counting with all three sources in one cycle, sticky DROP and irq
    spi_write(7'h03, 16'h0800);
    @(posedge clk) #1 {drop_pulse, reject_pulse, overflow_pulse} = 3'b111;
    @(posedge clk) #1 {drop_pulse, reject_pulse, overflow_pulse} = 3'b010;
    @(posedge clk) #1 {drop_pulse, reject_pulse, overflow_pulse} = 3'b000;
    wait_core(2);
    check(irq == 1, "irq on DROP");
    expect_read(7'h04, 16'd4, "DROP_COUNT");
    spi_write(7'h02, 16'h0800);
    wait_core(2);
    check(irq == 0, "irq after clearing DROP");
    spi_write(7'h01, 16'h0004);
    expect_read(7'h04, 16'd0, "DROP_COUNT cleared");

    // noise word through the staging registers, with engine traffic on u_noise
    engine_traffic = 1;
    spi_write(7'h20, 16'd37);
    spi_write(7'h21, 16'hBEEF);
    spi_write(7'h22, 16'h0123);
    spi_write(7'h23, 16'h0456);
    spi_write(7'h24, 16'h0789);
    spi_write(7'h25, 16'h0ABC);
    spi_write(7'h26, 16'h0001);
    expect_read(7'h26, 16'h0000, "noise write finished");
    check(u_noise.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[37] == 64'hBEEF_123_456_789_ABC, "noise word in memory");
    spi_write(7'h21, 16'h0000);
    spi_write(7'h25, 16'h0000);
    spi_write(7'h26, 16'h0002);
    expect_read(7'h21, 16'hBEEF, "noise offset read back");
    expect_read(7'h25, 16'h0ABC, "noise q amplitude read back");
    engine_traffic = 0;

    // BIST on all nine memories
    @(posedge clk) #1 table_done = 1;
    @(posedge clk) #1 table_done = 0;
    spi_write(7'h08, 16'h0001);
    spi_write(7'h02, 16'h0100);
    engine_busy = 1;
    spi_write(7'h03, 16'h0600);
    spi_write(7'h01, 16'h0002);
    check(channel_enable == 0 && !table_valid, "BIST start clears enables and TABLE_VALID");
    expect_read(7'h02, 16'h000C, "BIST waits for the engine");
    engine_busy = 0;
    wait_irq("passing BIST");
    expect_read(7'h02, 16'h0200, "status after a passing BIST");
    expect_read(7'h05, 16'h0000, "BIST_RESULT after a passing BIST");
    for (int m = 0; m < 9; m++) begin
      check(bist_reads[m] == 5 * memory_words[m] && bist_writes[m] == 5 * memory_words[m]
            && bist_down[m] >= 2 * memory_words[m] - 2,
            $sformatf("memory %0d: %0d reads, %0d writes, %0d downward steps", m,
                      bist_reads[m], bist_writes[m], bist_down[m]));
    end
    spi_write(7'h02, 16'h0200);

    // stuck-at-1 data bit in u_bes32
    force u_bes32.u_sram.A_DOUT[3] = 1'b1;
    spi_write(7'h01, 16'h0002);
    wait_irq("failing BIST");
    release u_bes32.u_sram.A_DOUT[3];
    expect_read(7'h02, 16'h0600, "status after a failing BIST");
    expect_read(7'h05, 16'h0080, "BIST_RESULT names u_bes32");
    spi_write(7'h02, 16'h0600);
    spi_write(7'h03, 16'h0000);

    // mod_sync rising edge gives one pulse
    mod_pulses = 0;
    #(13.3) mod_sync = 1;
    wait_core(10);
    mod_sync = 0;
    wait_core(10);
    check(mod_pulses == 1, $sformatf("mod_sync pulses %0d", mod_pulses));

    // a read frame started during reset must not write: once the first two
    // edges are lost in reset, its remaining bits form a write of 0x0FF0 to THETA_OFFSET
    begin
      logic [26:0] bits;
      bits = {2'b10, 1'b0, 7'h12, 16'h0FF0, 1'b0};
      spi_write(7'h12, 16'h0000);
      chip_rst_n = 0;
      spi_cs_n = 0;
      #(30.0);
      for (int k = 1; k <= 27; k++) begin
        spi_mosi = bits[27 - k];
        #(SCLK_HALF);
        spi_sclk = 1;
        #(SCLK_HALF);
        spi_sclk = 0;
        if (k == 2) chip_rst_n = 1;
      end
      #(SCLK_HALF);
      spi_cs_n = 1;
      #(35.0);
      expect_read(7'h12, 16'h0000, "frame running across reset");
    end

    // reset at every edge of a write frame, 200 ns long, then first access
    for (int at = 1; at <= 24; at++) begin
      logic [23:0] bits;
      spi_write(7'h10, 16'h1111);
      bits = {1'b0, 7'h10, 16'hEEEE};
      spi_cs_n = 0;
      #(25.0);
      for (int k = 1; k <= 24; k++) begin
        spi_mosi = bits[24 - k];
        #(SCLK_HALF);
        spi_sclk = 1;
        #(SCLK_HALF);
        spi_sclk = 0;
        if (k == at) begin
          chip_rst_n = 0;
          #(200.0);
          chip_rst_n = 1;
        end
      end
      #(SCLK_HALF);
      spi_cs_n = 1;
      #(35.0);
      expect_read(7'h10, 16'h0000, $sformatf("reset at edge %0d of a write", at));
      expect_read(7'h03, 16'h0000, $sformatf("IRQ_ENABLE after reset at edge %0d", at));
    end

    // reset at every edge of a read frame
    for (int at = 1; at <= 27; at++) begin
      spi_write(7'h11, 16'h2222);
      spi_cs_n = 0;
      #(25.0);
      for (int k = 1; k <= 27; k++) begin
        spi_mosi = (k == 1) || (k >= 2 && k <= 8 && 7'h11 >> (8 - k) & 1);
        #(SCLK_HALF);
        spi_sclk = 1;
        #(SCLK_HALF);
        spi_sclk = 0;
        if (k == at) begin
          chip_rst_n = 0;
          #(200.0);
          chip_rst_n = 1;
        end
      end
      #(SCLK_HALF);
      spi_cs_n = 1;
      #(35.0);
      spi_write(7'h11, 16'h3333);
      expect_read(7'h11, 16'h3333, $sformatf("first access after reset at edge %0d of a read", at));
    end

    if (errors == 0) $display("PASS tb_control");
    else $fatal(1, "FAIL tb_control: %0d errors", errors);
    $finish;
  end
endmodule

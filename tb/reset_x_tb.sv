// Four-state reset of sfm_chip from an unknown start, seen at the pins
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 8.695;
  localparam real SMP_PERIOD = 8.0 * CORE_PERIOD;
  localparam real SPI_PERIOD = 50.0;
  localparam real RESET_LOW = 200.0;
  localparam real RESET_AT = 20.0;
  localparam real SETTLE = 1.0;
  localparam real RUN_AFTER = 3000.0;
  localparam logic [15:0] CHIP_ID = 16'h5F31;
  localparam int OUTPUTS = 20;

  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic rst_n = 1'bx;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire res_clk;
  wire res_frame;
  wire [15:0] res_data;
  wire spi_miso;
  wire irq;

  sfm_chip dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .smp_clk(smp_clk),
    .smp_frame(1'b0),
    .smp_data(16'h8000),
    .res_clk(res_clk),
    .res_frame(res_frame),
    .res_data(res_data),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .mod_sync(1'b0),
    .irq(irq),
    .test_mode(1'b0),
    .scan_en(1'b0)
  );

  // clocks
  // Both run from the first reset on, with smp_clk at an arbitrary phase to core_clk.
  bit clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    wait (clocks_on);
    #(3.3);
    forever begin
      smp_clk = 1'b1;
      #(SMP_PERIOD / 2.0);
      smp_clk = 1'b0;
      #(SMP_PERIOD / 2.0);
    end
  end

  // control outputs
  wire [OUTPUTS-1:0] watched = {irq, spi_miso, res_frame, res_clk, res_data};

  function automatic string output_name(int index);
    if (index < 16) return $sformatf("res_data[%0d]", index);
    case (index)
      16: return "res_clk";
      17: return "res_frame";
      18: return "spi_miso";
      default: return "irq";
    endcase
  endfunction

  // Each output must be 0 or 1 from SETTLE after rst_n first falls to the end of the run.
  real check_from = 1.0e12;
  real known_from [OUTPUTS];
  real unknown_at [OUTPUTS];
  int unknown_count [OUTPUTS];

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      known_from[i] = -1.0;
      unknown_at[i] = -1.0;
      unknown_count[i] = 0;
    end
  end

  always @(watched) begin
    for (int i = 0; i < OUTPUTS; i++) begin
      if (watched[i] !== 1'b0 && watched[i] !== 1'b1) begin
        known_from[i] = -1.0;
        if ($realtime >= check_from) begin
          if (unknown_count[i] == 0) unknown_at[i] = $realtime;
          unknown_count[i]++;
        end
      end else if (known_from[i] < 0.0) begin
        known_from[i] = $realtime;
      end
    end
  end

  initial begin
    @(negedge rst_n);
    #(SETTLE);
    check_from = $realtime;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (watched[i] !== 1'b0 && watched[i] !== 1'b1) begin
        if (unknown_count[i] == 0) unknown_at[i] = $realtime;
        unknown_count[i]++;
      end
    end
  end

  // SPI read
  int errors = 0;

  task automatic spi_read(logic [6:0] address, output logic [15:0] value);
    logic [7:0] command;
    command = {1'b1, address};
    value = 'x;
    spi_cs_n = 1'b0;
    #(SPI_PERIOD / 2.0);
    for (int edge_number = 1; edge_number <= 27; edge_number++) begin
      if (edge_number <= 8) spi_mosi = command[8 - edge_number];
      else spi_mosi = 1'b0;
      #(SPI_PERIOD / 2.0);
      spi_sclk = 1'b1;
      if (edge_number >= 12) value[27 - edge_number] = spi_miso;
      #(SPI_PERIOD / 2.0);
      spi_sclk = 1'b0;
    end
    #(SPI_PERIOD / 2.0);
    spi_cs_n = 1'b1;
    #(SPI_PERIOD);
  endtask

  // run
  initial begin
    logic [15:0] value;

    #(RESET_AT);
    rst_n = 1'b0;
    clocks_on = 1'b1;
    #(RESET_LOW);
    rst_n = 1'b1;
    $display("RESET rst_n low from %0.3f to %0.3f ns", RESET_AT, $realtime);

    #(500.0);
    spi_read(7'h00, value);
    if (value !== CHIP_ID) begin
      errors++;
      $display("RESET ID reads %h after reset, expected %h", value, CHIP_ID);
    end

    // A second reset lands in the middle of a read frame.
    fork
      spi_read(7'h00, value);
      begin
        #(SPI_PERIOD * 14.0);
        rst_n = 1'b0;
        #(RESET_LOW);
        rst_n = 1'b1;
        $display("RESET rst_n low again for %0.3f ns during a read frame", RESET_LOW);
      end
    join

    #(RUN_AFTER);
    spi_read(7'h02, value);
    if (value !== 16'h0000) begin
      errors++;
      $display("RESET STATUS reads %h after reset, expected 0000", value);
    end
    report();
    $finish;
  end

  task automatic report();
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[i] == 0) begin
        $display("RESET output %s known from %0.3f ns", output_name(i), known_from[i]);
      end else begin
        errors++;
        $display("RESET output %s unknown at %0.3f ns, %0d times after the check starts",
                 output_name(i), unknown_at[i], unknown_count[i]);
      end
    end
    $display("RESET checked from %0.3f ns to %0.3f ns", check_from, $realtime);
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL: %0d errors", errors);
      $error("reset check failed");
    end
  endtask

endmodule

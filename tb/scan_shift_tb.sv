// Scan shift through every chain of a scan-stitched sfm_chip netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 1024;
  localparam int SPARE_CYCLES = 256;
  localparam int CYCLES = MAX_LENGTH + SPARE_CYCLES;
  localparam real PERIOD = 40.0;
  localparam real INPUT_DELAY = 8.0;
  localparam real OUTPUT_VALID = 8.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [15:0] scan_in = '0;
  wire res_clk;
  wire res_frame;
  wire [15:0] scan_out;
  wire spi_miso;
  wire irq;

  sfm_chip dut (
    .core_clk(clk),
    .rst_n(rst_n),
    .smp_clk(clk),
    .smp_frame(1'b0),
    .smp_data(scan_in),
    .res_clk(res_clk),
    .res_frame(res_frame),
    .res_data(scan_out),
    .spi_sclk(clk),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .spi_miso(spi_miso),
    .mod_sync(1'b0),
    .irq(irq),
    .test_mode(1'b1),
    .scan_en(1'b1)
  );

  // patterns
  // Bit n of a chain's pattern is on its scan input at rising edge n, and the output seen
  // just before edge n is recorded as bit n of its response.
  logic [CYCLES-1:0] pattern [CHAINS];
  logic [CYCLES-1:0] response [CHAINS];

  function automatic logic [31:0] step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    logic [31:0] state;
    for (int k = 0; k < CHAINS; k++) begin
      state = 32'hACE1_0000 + 32'(k) * 32'h0101_2357;
      for (int n = 0; n < CYCLES; n++) begin
        state = step(state);
        pattern[k][n] = state[0];
      end
    end
  end

  // tester waveform
  // Three scan clocks share one return-to-zero waveform, rising together.
  initial begin
    #(PERIOD);
    for (int n = 0; n < CYCLES; n++) begin
      #(PERIOD - OUTPUT_VALID);
      for (int k = 0; k < CHAINS; k++) response[k][n] = scan_out[k];
      #(OUTPUT_VALID);
      clk = 1'b1;
      #(INPUT_DELAY);
      if (n + 1 < CYCLES) begin
        for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern[k][n + 1];
      end
      #(PERIOD / 2.0 - INPUT_DELAY);
      clk = 1'b0;
    end
    report();
    $finish;
  end

  initial begin
    for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern[k][0];
  end

  // chain lengths
  // A chain of L registers returns bit n of its pattern just before edge n + L. Every length
  // up to MAX_LENGTH is tried, and a chain passes with exactly one length that matches each
  // known bit of the response from the first edge on which the pattern can have arrived.
  function automatic bit arrives(int k, int length, bit inverted);
    for (int n = length; n < CYCLES; n++) begin
      if (response[k][n] !== (pattern[k][n - length] ^ inverted)) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic report();
    int found;
    int length;
    int unknown;
    int failures;
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      found = 0;
      length = 0;
      for (int candidate = 1; candidate <= MAX_LENGTH; candidate++) begin
        if (arrives(k, candidate, 1'b0)) begin
          found++;
          if (length == 0) length = candidate;
        end
      end
      unknown = 0;
      for (int n = 0; n < CYCLES; n++) unknown += (response[k][n] !== 1'b0 && response[k][n] !== 1'b1);
      if (found == 1) begin
        $display("SCAN chain %0d length %0d unknown_bits %0d", k, length, unknown);
      end else begin
        failures++;
        if (found > 1) begin
          $display("SCAN chain %0d broken: %0d lengths match, first %0d", k, found, length);
        end else begin
          length = 0;
          for (int candidate = 1; candidate <= MAX_LENGTH && length == 0; candidate++) begin
            if (arrives(k, candidate, 1'b1)) length = candidate;
          end
          if (length > 0) $display("SCAN chain %0d broken: inverted pattern after %0d registers", k, length);
          else $display("SCAN chain %0d broken: pattern never arrives, %0d of %0d output bits unknown",
                        k, unknown, CYCLES);
        end
      end
    end
    $display("SCAN %0d chains, %0d broken, %0d shift cycles", CHAINS, failures, CYCLES);
  endtask

endmodule

// Scan capture at the end of every chain of a scan-stitched sfm_chip netlist
`timescale 1ns/1ps

module scan_capture_tb;

  localparam int CHAINS = 16;
  localparam int ROUNDS = 3;
  localparam int LOAD_CYCLES = 640;
  localparam int TAIL_CYCLES = 4;
  localparam int CYCLES = ROUNDS * (LOAD_CYCLES + 1) + TAIL_CYCLES;
  localparam real PERIOD = 40.0;
  localparam real INPUT_DELAY = 8.0;
  localparam real OUTPUT_VALID = 8.0;

  // The simulation has no clock tree delay. core_clk lags the other two scan clocks as its far
  // larger tree makes it do in silicon, so that a chain end without its lock-up latch loses
  // a bit here too.
  localparam real CORE_CLK_LAG = 2.0;

  logic scan_clk = 1'b0;
  wire core_clk;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire res_clk;
  wire res_frame;
  wire [15:0] scan_out;
  wire spi_miso;
  wire irq;

  assign #(CORE_CLK_LAG) core_clk = scan_clk;

  sfm_chip dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .smp_clk(scan_clk),
    .smp_frame(1'b0),
    .smp_data(scan_in),
    .res_clk(res_clk),
    .res_frame(res_frame),
    .res_data(scan_out),
    .spi_sclk(scan_clk),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .spi_miso(spi_miso),
    .mod_sync(1'b0),
    .irq(irq),
    .test_mode(1'b1),
    .scan_en(scan_en)
  );

  // last two cells of each chain
  wire [2*CHAINS-1:0] cell_clock;
  wire [2*CHAINS-1:0] cell_data;
  wire [2*CHAINS-1:0] cell_scan_enable;
  wire [2*CHAINS-1:0] cell_state;

  scan_capture_cells cells (
    .clock(cell_clock),
    .data(cell_data),
    .scan_enable(cell_scan_enable),
    .state(cell_state)
  );

  // capture edges
  // Every edge a cell takes with its scan enable low is counted, and the bit on its D pin
  // kept. A cell behind a closed clock gate takes no edge and keeps its loaded bit.
  int edges [2*CHAINS];
  logic captured [2*CHAINS];
  logic held [2*CHAINS];

  for (genvar i = 0; i < 2 * CHAINS; i++) begin : g_cell
    always @(posedge cell_clock[i]) begin
      if (cell_scan_enable[i] !== 1'b1) begin
        edges[i]++;
        captured[i] = cell_scan_enable[i] === 1'b0 ? cell_data[i] : 1'bx;
      end
    end
  end

  // patterns
  // Bit n is on the scan inputs at rising edge n, and the output seen just before edge n
  // is bit n of the response. The last edge of each round is its capture edge.
  logic [CYCLES-1:0] pattern [CHAINS];
  logic [CYCLES-1:0] response [CHAINS];
  logic [CYCLES-1:0] shifting;
  int capture_edge [ROUNDS];
  logic expected [ROUNDS][2*CHAINS];
  int capture_edges [ROUNDS][2*CHAINS];

  function automatic logic [31:0] step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    logic [31:0] state;
    for (int k = 0; k < CHAINS; k++) begin
      state = 32'h5EED_0000 + 32'(k) * 32'h0307_1A2B;
      for (int n = 0; n < CYCLES; n++) begin
        state = step(state);
        pattern[k][n] = state[0];
      end
    end
    shifting = '1;
    for (int r = 0; r < ROUNDS; r++) begin
      capture_edge[r] = r * (LOAD_CYCLES + 1) + LOAD_CYCLES;
      shifting[capture_edge[r]] = 1'b0;
    end
    for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern[k][0];
  end

  // tester waveform
  // scan_en changes with the scan inputs, 8 ns after a rising edge, so a register on a falling
  // edge captures in the half cycle before the capture edge.
  initial begin
    int round;
    round = 0;
    #(PERIOD);
    for (int n = 0; n < CYCLES; n++) begin
      #(PERIOD - OUTPUT_VALID);
      for (int k = 0; k < CHAINS; k++) response[k][n] = scan_out[k];
      #(OUTPUT_VALID);
      scan_clk = 1'b1;
      #(INPUT_DELAY);
      if (n + 1 < CYCLES) begin
        for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern[k][n + 1];
        if (!shifting[n + 1]) begin
          for (int i = 0; i < 2 * CHAINS; i++) begin
            edges[i] = 0;
            held[i] = cell_state[i];
          end
        end
        if (shifting[n + 1] && !shifting[n]) begin
          for (int i = 0; i < 2 * CHAINS; i++) begin
            capture_edges[round][i] = edges[i];
            expected[round][i] = edges[i] == 0 ? held[i] : captured[i];
          end
          round++;
        end
        scan_en = shifting[n + 1];
      end
      #(PERIOD / 2.0 - INPUT_DELAY);
      scan_clk = 1'b0;
    end
    report();
    $finish;
  end

  // check
  // The last cell's captured bit is on the pin before the first shift edge after capture,
  // and the bit of the cell before it one edge later.
  task automatic report();
    int failures;
    string problem;
    failures = 0;
    for (int r = 0; r < ROUNDS; r++) begin
      for (int k = 0; k < CHAINS; k++) begin
        problem = "";
        for (int depth = 0; depth < 2; depth++) begin
          int i;
          int n;
          string role;
          role = depth == 0 ? "last" : "previous";
          i = 2 * k + depth;
          n = capture_edge[r] + 1 + depth;
          if (capture_edges[r][i] > 1) begin
            problem = {problem, $sformatf(" %s cell took %0d capture edges;", role, capture_edges[r][i])};
          end else if (expected[r][i] !== 1'b0 && expected[r][i] !== 1'b1) begin
            problem = {problem, $sformatf(" %s cell captured an unknown bit;", role)};
          end else if (response[k][n] !== expected[r][i]) begin
            problem = {problem, $sformatf(" %s cell captured %b, pin shows %b before edge %0d;",
                                          role, expected[r][i], response[k][n], n)};
          end
        end
        if (problem == "") begin
          $display("CAPTURE round %0d chain %0d pass, last %b %s, previous %b %s", r, k,
                   expected[r][2*k], capture_edges[r][2*k] ? "captured" : "held",
                   expected[r][2*k+1], capture_edges[r][2*k+1] ? "captured" : "held");
        end else begin
          failures++;
          $display("CAPTURE round %0d chain %0d fail,%s", r, k, problem.substr(0, problem.len() - 2));
        end
      end
    end
    $display("CAPTURE %0d rounds, %0d load cycles, %0d failures", ROUNDS, LOAD_CYCLES, failures);
  endtask

endmodule

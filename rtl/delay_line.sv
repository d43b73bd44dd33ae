// Chain of registers that carries one value of an update from slot to slot. The value is written
// at WRITE_TIME (relative to the slot strobe) and moves on by one register per slot. view[0] is the
// value in its write cycle, view[k] is register k-1. Each register has its own clock gate, opened in
// its load cycle only while the update that it takes is valid, so the registers need no load enable.
module delay_line
  import update_schedule_pkg::*;
#(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1,
  parameter int WRITE_TIME = 0,
  parameter int INTERVAL = 8
) (
  input  logic                      unit_clk,
  input  logic                      scan_en,
  input  logic                      early_valid,
  input  logic [STAGE_LIMIT-1:0]    stage_valid,
  input  logic [3:0]                slot_phase,
  input  logic [WIDTH-1:0]          value,
  output logic [DEPTH:0][WIDTH-1:0] view
);

  localparam logic [3:0] LOAD_PHASE = 4'(phase_of(WRITE_TIME, INTERVAL));

  logic load;

  assign load    = slot_phase == LOAD_PHASE;
  assign view[0] = value;

  for (genvar k = 0; k < DEPTH; k++) begin : g_tap
    localparam int LOAD_TIME = WRITE_TIME + k * INTERVAL;
    logic             valid;
    logic             tap_clk;
    logic [WIDTH-1:0] stored;

    // up to the offer cycle the update is only a prefetch; later its stage has a valid bit
    if (LOAD_TIME <= 1) begin : g_early
      assign valid = early_valid;
    end else begin : g_stage
      assign valid = stage_valid[stage_of(LOAD_TIME, INTERVAL)];
    end

    clock_gate u_gate (
      .clk       (unit_clk),
      .enable    (load & valid),
      .scan_en   (scan_en),
      .gated_clk (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      stored <= view[k];
    end

    assign view[k+1] = stored;
  end

endmodule

// Behavioral clock gate for simulation in place of the kit cell (latch and AND)
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic latched;

  always_latch begin
    if (!clk) begin
      latched = enable | scan_en;
    end
  end

  assign gated_clk = clk & latched;

endmodule

// Reset synchronizer: asynchronous assert, release after two clock edges
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta;
  logic release_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta      <= 1'b0;
      release_n <= 1'b0;
    end else begin
      meta      <= 1'b1;
      release_n <= meta;
    end
  end

  // Scan needs the reset pin to control every flop directly. The bypass is a kit mux, so
  // that synthesis keeps it apart from the reset tree and test_mode visibly selects it.
  sg13g2_mux2_1 u_test_mux (
    .A0 (release_n),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_sync_n)
  );

endmodule

// Result clock: core clock divided by four, or the inverted core clock in test mode
module clock_divider (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic [1:0] count,
  output logic       divided_clk
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count + 2'd1;
    end
  end

  logic clk_n;

  // Kit cells with fixed names, because the constraints create res_clk on the mux output.
  // test_mode is static, so the select never glitches in use.
  sg13g2_inv_2 u_clk_inv (
    .A (clk),
    .Y (clk_n)
  );

  sg13g2_mux2_2 u_clk_mux (
    .A0 (count[1]),
    .A1 (clk_n),
    .S  (test_mode),
    .X  (divided_clk)
  );

endmodule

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

  // test_mode is static, so this select never glitches in use
  assign divided_clk = test_mode ? ~clk : count[1];

endmodule

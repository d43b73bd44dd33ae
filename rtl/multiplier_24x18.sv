// Pipelined 24 x 18 signed multiplier: operand register, two partial products, sum, product register
module multiplier_24x18 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        issue,
  input  logic [23:0] operand_a,
  input  logic [17:0] operand_b,
  output logic [41:0] product
);

  logic               gated_clk;
  logic [2:0]         busy;
  logic signed [23:0] a_register;
  logic signed [17:0] b_register;
  logic signed [33:0] low_partial;
  logic signed [32:0] high_partial;
  logic signed [41:0] sum;

  // pipeline occupancy, on the free clock so the gate can close
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 3'b000;
    end else begin
      busy <= {busy[1:0], issue};
    end
  end

  clock_gate u_gate (
    .clk       (clk),
    .enable    (issue | (|busy)),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // operand register
  always_ff @(posedge gated_clk) begin
    if (issue) begin
      a_register <= operand_a;
      b_register <= operand_b;
    end
  end

  // partial products on the low 9 bits (unsigned) and the high 9 bits (signed) of b
  always_ff @(posedge gated_clk) begin
    low_partial  <= a_register * $signed({1'b0, b_register[8:0]});
    high_partial <= a_register * $signed(b_register[17:9]);
  end

  always_ff @(posedge gated_clk) begin
    sum <= (42'(high_partial) <<< 9) + 42'(low_partial);
  end

  always_ff @(posedge gated_clk) begin
    product <= sum;
  end

endmodule

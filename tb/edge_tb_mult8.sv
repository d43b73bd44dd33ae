// The edge bench around the chip with eight multipliers (update interval 6), for the simulator
// alone (make edge-bench)
`timescale 1ns/1ps

module edge_tb_mult8;
  edge_tb #(
    .NUM_MULT(8)
  ) bench ();

  defparam bench.dut.NUM_MULT = 8;
endmodule

// SRAM clock edges of a flat sfm_chip netlist in the chip testbench, by access kind
`timescale 1ns/1ps

module sram_access_counter;

  real count_from = 0.0;
  real count_to = 0.0;

  initial begin
    if (!$value$plusargs("count_from_ns=%f", count_from)) $fatal(1, "no +count_from_ns");
    if (!$value$plusargs("count_to_ns=%f", count_to)) $fatal(1, "no +count_to_ns");
  end

  // Each rising clock edge is counted under the state of A_MEN, A_WEN and A_REN that it meets,
  // since the macros' access energy depends on that state.
  `define SRAM_COUNTER(name, path) \
    int name``_edges [8]; \
    int name``_bist_edges = 0; \
    always @(posedge path.A_CLK) \
      if ($realtime >= count_from && $realtime < count_to) \
        name``_edges[{path.A_MEN === 1'b1, path.A_WEN === 1'b1, path.A_REN === 1'b1}]++; \
    always @(posedge path.A_BIST_CLK) \
      if ($realtime >= count_from && $realtime < count_to && path.A_BIST_EN === 1'b1) name``_bist_edges++;

  `SRAM_COUNTER(cov0, sfm_chip_tb.dut.\u_core.u_cov0.u_sram )
  `SRAM_COUNTER(cov1, sfm_chip_tb.dut.\u_core.u_cov1.u_sram )
  `SRAM_COUNTER(cov2, sfm_chip_tb.dut.\u_core.u_cov2.u_sram )
  `SRAM_COUNTER(st0, sfm_chip_tb.dut.\u_core.u_st0.u_sram )
  `SRAM_COUNTER(st1, sfm_chip_tb.dut.\u_core.u_st1.u_sram )
  `SRAM_COUNTER(noise, sfm_chip_tb.dut.\u_core.u_noise.u_sram )
  `SRAM_COUNTER(bes64, sfm_chip_tb.dut.\u_core.u_bes64.u_sram )
  `SRAM_COUNTER(bes32, sfm_chip_tb.dut.\u_core.u_bes32.u_sram )
  `SRAM_COUNTER(harm, sfm_chip_tb.dut.\u_core.u_harm.u_sram )

  function automatic void print(string name, string macro, int edges [8], int bist_edges);
    $display("SRAM %s %s from %0.3f to %0.3f ns edges %0d %0d %0d %0d %0d %0d %0d %0d bist %0d",
             name, macro, count_from, count_to, edges[0], edges[1], edges[2], edges[3], edges[4],
             edges[5], edges[6], edges[7], bist_edges);
  endfunction

  // Counts are printed half a nanosecond before the window closes, ahead of any time-out there.
  initial begin
    #1;
    #(count_to - 1.5);
    print("u_cov0", "RM_IHPSG13_1P_64x64_c2_bm_bist", cov0_edges, cov0_bist_edges);
    print("u_cov1", "RM_IHPSG13_1P_64x64_c2_bm_bist", cov1_edges, cov1_bist_edges);
    print("u_cov2", "RM_IHPSG13_1P_64x64_c2_bm_bist", cov2_edges, cov2_bist_edges);
    print("u_st0", "RM_IHPSG13_1P_64x64_c2_bm_bist", st0_edges, st0_bist_edges);
    print("u_st1", "RM_IHPSG13_1P_64x64_c2_bm_bist", st1_edges, st1_bist_edges);
    print("u_noise", "RM_IHPSG13_1P_64x64_c2_bm_bist", noise_edges, noise_bist_edges);
    print("u_bes64", "RM_IHPSG13_1P_512x64_c2_bm_bist", bes64_edges, bes64_bist_edges);
    print("u_bes32", "RM_IHPSG13_1P_512x32_c2_bm_bist", bes32_edges, bes32_bist_edges);
    print("u_harm", "RM_IHPSG13_1P_256x64_c2_bm_bist", harm_edges, harm_bist_edges);
  end

endmodule

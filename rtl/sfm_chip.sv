// Prescott-SFM die: pad ring around the receiver core

module sfm_chip #(
  parameter int NUM_MULT = 6
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic smp_clk,
  input  logic smp_frame,
  input  logic [15:0] smp_data,
  output logic res_clk,
  output logic res_frame,
  output logic [15:0] res_data,
  input  logic spi_sclk,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,
  input  logic mod_sync,
  output logic irq,
  input  logic test_mode,
  input  logic scan_en
);

  // only 6 and 8 multipliers keep up with one sample every 8 core cycles
  if (NUM_MULT != 6 && NUM_MULT != 8) begin : g_num_mult_check
    $error("sfm_chip: NUM_MULT must be 6 or 8");
  end

  // core side of the pads
  logic in_core_clk;
  logic in_rst_n;
  logic in_smp_clk;
  logic in_smp_frame;
  logic [15:0] in_smp_data;
  logic out_res_clk;
  logic out_res_frame;
  logic [15:0] out_res_data;
  logic in_spi_sclk;
  logic in_spi_cs_n;
  logic in_spi_mosi;
  logic out_spi_miso;
  logic in_mod_sync;
  logic out_irq;
  logic in_test_mode;
  logic in_scan_en;

  // input pads
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(in_core_clk));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(in_rst_n));
  sg13g2_IOPadIn u_pad_smp_clk (.pad(smp_clk), .p2c(in_smp_clk));
  sg13g2_IOPadIn u_pad_smp_frame (.pad(smp_frame), .p2c(in_smp_frame));
  sg13g2_IOPadIn u_pad_smp_data_0 (.pad(smp_data[0]), .p2c(in_smp_data[0]));
  sg13g2_IOPadIn u_pad_smp_data_1 (.pad(smp_data[1]), .p2c(in_smp_data[1]));
  sg13g2_IOPadIn u_pad_smp_data_2 (.pad(smp_data[2]), .p2c(in_smp_data[2]));
  sg13g2_IOPadIn u_pad_smp_data_3 (.pad(smp_data[3]), .p2c(in_smp_data[3]));
  sg13g2_IOPadIn u_pad_smp_data_4 (.pad(smp_data[4]), .p2c(in_smp_data[4]));
  sg13g2_IOPadIn u_pad_smp_data_5 (.pad(smp_data[5]), .p2c(in_smp_data[5]));
  sg13g2_IOPadIn u_pad_smp_data_6 (.pad(smp_data[6]), .p2c(in_smp_data[6]));
  sg13g2_IOPadIn u_pad_smp_data_7 (.pad(smp_data[7]), .p2c(in_smp_data[7]));
  sg13g2_IOPadIn u_pad_smp_data_8 (.pad(smp_data[8]), .p2c(in_smp_data[8]));
  sg13g2_IOPadIn u_pad_smp_data_9 (.pad(smp_data[9]), .p2c(in_smp_data[9]));
  sg13g2_IOPadIn u_pad_smp_data_10 (.pad(smp_data[10]), .p2c(in_smp_data[10]));
  sg13g2_IOPadIn u_pad_smp_data_11 (.pad(smp_data[11]), .p2c(in_smp_data[11]));
  sg13g2_IOPadIn u_pad_smp_data_12 (.pad(smp_data[12]), .p2c(in_smp_data[12]));
  sg13g2_IOPadIn u_pad_smp_data_13 (.pad(smp_data[13]), .p2c(in_smp_data[13]));
  sg13g2_IOPadIn u_pad_smp_data_14 (.pad(smp_data[14]), .p2c(in_smp_data[14]));
  sg13g2_IOPadIn u_pad_smp_data_15 (.pad(smp_data[15]), .p2c(in_smp_data[15]));
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(in_spi_sclk));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(in_spi_cs_n));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(in_spi_mosi));
  sg13g2_IOPadIn u_pad_mod_sync (.pad(mod_sync), .p2c(in_mod_sync));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(in_test_mode));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(in_scan_en));

  // output pads
  sg13g2_IOPadOut16mA u_pad_res_clk (.pad(res_clk), .c2p(out_res_clk));
  sg13g2_IOPadOut16mA u_pad_res_frame (.pad(res_frame), .c2p(out_res_frame));
  sg13g2_IOPadOut16mA u_pad_res_data_0 (.pad(res_data[0]), .c2p(out_res_data[0]));
  sg13g2_IOPadOut16mA u_pad_res_data_1 (.pad(res_data[1]), .c2p(out_res_data[1]));
  sg13g2_IOPadOut16mA u_pad_res_data_2 (.pad(res_data[2]), .c2p(out_res_data[2]));
  sg13g2_IOPadOut16mA u_pad_res_data_3 (.pad(res_data[3]), .c2p(out_res_data[3]));
  sg13g2_IOPadOut16mA u_pad_res_data_4 (.pad(res_data[4]), .c2p(out_res_data[4]));
  sg13g2_IOPadOut16mA u_pad_res_data_5 (.pad(res_data[5]), .c2p(out_res_data[5]));
  sg13g2_IOPadOut16mA u_pad_res_data_6 (.pad(res_data[6]), .c2p(out_res_data[6]));
  sg13g2_IOPadOut16mA u_pad_res_data_7 (.pad(res_data[7]), .c2p(out_res_data[7]));
  sg13g2_IOPadOut16mA u_pad_res_data_8 (.pad(res_data[8]), .c2p(out_res_data[8]));
  sg13g2_IOPadOut16mA u_pad_res_data_9 (.pad(res_data[9]), .c2p(out_res_data[9]));
  sg13g2_IOPadOut16mA u_pad_res_data_10 (.pad(res_data[10]), .c2p(out_res_data[10]));
  sg13g2_IOPadOut16mA u_pad_res_data_11 (.pad(res_data[11]), .c2p(out_res_data[11]));
  sg13g2_IOPadOut16mA u_pad_res_data_12 (.pad(res_data[12]), .c2p(out_res_data[12]));
  sg13g2_IOPadOut16mA u_pad_res_data_13 (.pad(res_data[13]), .c2p(out_res_data[13]));
  sg13g2_IOPadOut16mA u_pad_res_data_14 (.pad(res_data[14]), .c2p(out_res_data[14]));
  sg13g2_IOPadOut16mA u_pad_res_data_15 (.pad(res_data[15]), .c2p(out_res_data[15]));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(out_spi_miso));
  sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(out_irq));

  // supply pads, six core pairs and five I/O pairs
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n3 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();

  sfm_core #(
    .NUM_MULT(NUM_MULT)
  ) u_core (
    .core_clk(in_core_clk),
    .rst_n(in_rst_n),
    .smp_clk(in_smp_clk),
    .smp_frame(in_smp_frame),
    .smp_data(in_smp_data),
    .res_clk(out_res_clk),
    .res_frame(out_res_frame),
    .res_data(out_res_data),
    .spi_sclk(in_spi_sclk),
    .spi_cs_n(in_spi_cs_n),
    .spi_mosi(in_spi_mosi),
    .spi_miso(out_spi_miso),
    .mod_sync(in_mod_sync),
    .irq(out_irq),
    .test_mode(in_test_mode),
    .scan_en(in_scan_en)
  );

endmodule

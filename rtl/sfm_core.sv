// Receiver core: sample port, filter engine, result port, control and the nine SRAMs

module sfm_core #(
  parameter int NUM_MULT = 6
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        smp_clk,
  input  logic        smp_frame,
  input  logic [15:0] smp_data,
  output logic        res_clk,
  output logic        res_frame,
  output logic [15:0] res_data,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        mod_sync,
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en
);

  // core reset
  logic core_rst_n;

  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  // control
  logic [63:0] channel_enable;
  logic        table_valid;
  logic [31:0] theta_step;
  logic [15:0] theta_offset;
  logic [15:0] init_depth;
  logic [15:0] init_amplitude;
  logic [11:0] init_var_phase;
  logic [11:0] init_var_depth;
  logic [11:0] init_var_amplitude;
  logic        engine_busy;
  logic        reject_pulse;
  logic        channel_active;
  logic        mod_sync_pulse;

  // sample port
  logic        slot_strobe;
  logic [7:0]  theta_now;
  logic        offer_valid;
  logic [5:0]  offer_channel;
  logic [15:0] offer_sample;
  logic [7:0]  offer_theta;
  logic        drop_pulse;
  logic        overflow_pulse;
  logic        table_start;
  logic        table_busy;
  logic        table_done;
  logic [8:0]  table_addr;
  logic [63:0] table_wdata;
  logic        table_bes64_req;
  logic        table_bes64_ack;
  logic        table_bes32_req;
  logic        table_bes32_ack;
  logic        table_harm_req;
  logic        table_harm_ack;

  // engine
  logic [4:0]                   grid_phase;
  logic [3:0]                   slot_phase;
  logic [15:0]                  stage_valid;
  logic [15:0][5:0]             stage_channel;
  logic                         prefetch_valid;
  logic [5:0]                   prefetch_channel;
  logic                         prefetch_fresh;
  logic                         offer_accept;
  logic [11:0]                  noise_variance;
  logic [11:0]                  noise_q_phase;
  logic [11:0]                  noise_q_depth;
  logic [11:0]                  noise_q_amplitude;
  logic [NUM_MULT-1:0][23:0]    model_operand_a;
  logic [NUM_MULT-1:0][17:0]    model_operand_b;
  logic [NUM_MULT-1:0][23:0]    state_operand_a;
  logic [NUM_MULT-1:0][41:0]    product;
  logic                         record_busy;
  logic [45:0]                  prefetch_phase;
  logic [31:0]                  prefetch_depth;
  logic [31:0]                  prefetch_amplitude;

  // memory ports
  logic        noise_req;
  logic [5:0]  noise_addr;
  logic [63:0] noise_rdata;
  logic        noise_host_req;
  logic        noise_host_we;
  logic [5:0]  noise_host_addr;
  logic [63:0] noise_host_wdata;
  logic        noise_host_ack;
  logic        bes64_req;
  logic [8:0]  bes64_addr;
  logic [63:0] bes64_rdata;
  logic        bes32_req;
  logic [8:0]  bes32_addr;
  logic [31:0] bes32_rdata;
  logic        harm_req;
  logic [7:0]  harm_addr;
  logic [63:0] harm_rdata;
  logic        st0_req;
  logic        st0_we;
  logic [5:0]  st0_addr;
  logic [63:0] st0_wdata;
  logic [63:0] st0_rdata;
  logic        st1_req;
  logic        st1_we;
  logic [5:0]  st1_addr;
  logic [63:0] st1_wdata;
  logic [63:0] st1_rdata;
  logic        cov0_req;
  logic        cov0_we;
  logic [5:0]  cov0_addr;
  logic [63:0] cov0_wdata;
  logic [63:0] cov0_rdata;
  logic        cov1_req;
  logic        cov1_we;
  logic [5:0]  cov1_addr;
  logic [63:0] cov1_wdata;
  logic [63:0] cov1_rdata;
  logic        cov2_req;
  logic        cov2_we;
  logic [5:0]  cov2_addr;
  logic [63:0] cov2_wdata;
  logic [63:0] cov2_rdata;

  // memory test
  logic [8:0]  bist_run;
  logic [8:0]  bist_addr;
  logic [2:0]  bist_op;
  logic [8:0]  bist_fail;

  assign channel_active = engine_busy | (|channel_enable);

  sample_port u_sample (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .chip_rst_n     (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .smp_clk        (smp_clk),
    .smp_frame      (smp_frame),
    .smp_data       (smp_data),
    .slot_strobe    (slot_strobe),
    .prefetch_valid (prefetch_valid),
    .theta_now      (theta_now),
    .offer_valid    (offer_valid),
    .offer_channel  (offer_channel),
    .offer_sample   (offer_sample),
    .offer_theta    (offer_theta),
    .drop_pulse     (drop_pulse),
    .overflow_pulse (overflow_pulse),
    .table_start    (table_start),
    .table_busy     (table_busy),
    .table_done     (table_done),
    .table_addr     (table_addr),
    .table_wdata    (table_wdata),
    .bes64_req      (table_bes64_req),
    .bes64_ack      (table_bes64_ack),
    .bes32_req      (table_bes32_req),
    .bes32_ack      (table_bes32_ack),
    .harm_req       (table_harm_req),
    .harm_ack       (table_harm_ack)
  );

  model_unit #(
    .NUM_MULT (NUM_MULT)
  ) u_model (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .mod_sync_pulse     (mod_sync_pulse),
    .theta_step         (theta_step),
    .theta_offset       (theta_offset),
    .theta_now          (theta_now),
    .offer_sample       (offer_sample),
    .offer_theta        (offer_theta),
    .channel_active     (channel_active),
    .grid_phase         (grid_phase),
    .slot_phase         (slot_phase),
    .stage_valid        (stage_valid),
    .prefetch_valid     (prefetch_valid),
    .prefetch_channel   (prefetch_channel),
    .offer_accept       (offer_accept),
    .noise_req          (noise_req),
    .noise_addr         (noise_addr),
    .noise_rdata        (noise_rdata),
    .bes64_req          (bes64_req),
    .bes64_addr         (bes64_addr),
    .bes64_rdata        (bes64_rdata),
    .bes32_req          (bes32_req),
    .bes32_addr         (bes32_addr),
    .bes32_rdata        (bes32_rdata),
    .harm_req           (harm_req),
    .harm_addr          (harm_addr),
    .harm_rdata         (harm_rdata),
    .prefetch_phase     (prefetch_phase),
    .prefetch_depth     (prefetch_depth),
    .prefetch_amplitude (prefetch_amplitude),
    .noise_variance     (noise_variance),
    .noise_q_phase      (noise_q_phase),
    .noise_q_depth      (noise_q_depth),
    .noise_q_amplitude  (noise_q_amplitude),
    .model_operand_a    (model_operand_a),
    .model_operand_b    (model_operand_b),
    .product            (product)
  );

  multiplier_array #(
    .NUM_MULT (NUM_MULT)
  ) u_array (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .slot_strobe      (slot_strobe),
    .offer_valid      (offer_valid),
    .offer_channel    (offer_channel),
    .reject_pulse     (reject_pulse),
    .channel_enable   (channel_enable),
    .table_valid      (table_valid),
    .engine_busy      (engine_busy),
    .grid_phase       (grid_phase),
    .slot_phase       (slot_phase),
    .stage_valid      (stage_valid),
    .stage_channel    (stage_channel),
    .prefetch_valid   (prefetch_valid),
    .prefetch_channel (prefetch_channel),
    .prefetch_fresh   (prefetch_fresh),
    .offer_accept     (offer_accept),
    .noise_variance   (noise_variance),
    .model_operand_a  (model_operand_a),
    .model_operand_b  (model_operand_b),
    .state_operand_a  (state_operand_a),
    .product          (product),
    .record_busy      (record_busy)
  );

  state_unit #(
    .NUM_MULT (NUM_MULT)
  ) u_state (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .channel_active     (channel_active),
    .grid_phase         (grid_phase),
    .slot_phase         (slot_phase),
    .stage_valid        (stage_valid),
    .stage_channel      (stage_channel),
    .prefetch_valid     (prefetch_valid),
    .prefetch_channel   (prefetch_channel),
    .prefetch_fresh     (prefetch_fresh),
    .offer_accept       (offer_accept),
    .init_depth         (init_depth),
    .init_amplitude     (init_amplitude),
    .init_var_phase     (init_var_phase),
    .init_var_depth     (init_var_depth),
    .init_var_amplitude (init_var_amplitude),
    .noise_q_phase      (noise_q_phase),
    .noise_q_depth      (noise_q_depth),
    .noise_q_amplitude  (noise_q_amplitude),
    .st0_req            (st0_req),
    .st0_we             (st0_we),
    .st0_addr           (st0_addr),
    .st0_wdata          (st0_wdata),
    .st0_rdata          (st0_rdata),
    .st1_req            (st1_req),
    .st1_we             (st1_we),
    .st1_addr           (st1_addr),
    .st1_wdata          (st1_wdata),
    .st1_rdata          (st1_rdata),
    .cov0_req           (cov0_req),
    .cov0_we            (cov0_we),
    .cov0_addr          (cov0_addr),
    .cov0_wdata         (cov0_wdata),
    .cov0_rdata         (cov0_rdata),
    .cov1_req           (cov1_req),
    .cov1_we            (cov1_we),
    .cov1_addr          (cov1_addr),
    .cov1_wdata         (cov1_wdata),
    .cov1_rdata         (cov1_rdata),
    .cov2_req           (cov2_req),
    .cov2_we            (cov2_we),
    .cov2_addr          (cov2_addr),
    .cov2_wdata         (cov2_wdata),
    .cov2_rdata         (cov2_rdata),
    .prefetch_phase     (prefetch_phase),
    .prefetch_depth     (prefetch_depth),
    .prefetch_amplitude (prefetch_amplitude),
    .state_operand_a    (state_operand_a),
    .product            (product),
    .record_busy        (record_busy),
    .res_clk            (res_clk),
    .res_frame          (res_frame),
    .res_data           (res_data)
  );

  control_unit u_ctrl (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .chip_rst_n         (rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .spi_sclk           (spi_sclk),
    .spi_cs_n           (spi_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .irq                (irq),
    .mod_sync           (mod_sync),
    .mod_sync_pulse     (mod_sync_pulse),
    .channel_enable     (channel_enable),
    .table_valid        (table_valid),
    .theta_step         (theta_step),
    .theta_offset       (theta_offset),
    .init_depth         (init_depth),
    .init_amplitude     (init_amplitude),
    .init_var_phase     (init_var_phase),
    .init_var_depth     (init_var_depth),
    .init_var_amplitude (init_var_amplitude),
    .engine_busy        (engine_busy),
    .reject_pulse       (reject_pulse),
    .table_start        (table_start),
    .table_busy         (table_busy),
    .table_done         (table_done),
    .drop_pulse         (drop_pulse),
    .overflow_pulse     (overflow_pulse),
    .noise_host_req     (noise_host_req),
    .noise_host_we      (noise_host_we),
    .noise_host_addr    (noise_host_addr),
    .noise_host_wdata   (noise_host_wdata),
    .noise_host_ack     (noise_host_ack),
    .noise_rdata        (noise_rdata),
    .bist_run           (bist_run),
    .bist_addr          (bist_addr),
    .bist_op            (bist_op),
    .bist_fail          (bist_fail)
  );

  // filter memories
  sram_64x64 u_cov0 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .eng_req    (cov0_req),
    .eng_we     (cov0_we),
    .eng_addr   (cov0_addr),
    .eng_wdata  (cov0_wdata),
    .host_req   (1'b0),
    .host_we    (1'b0),
    .host_addr  (6'd0),
    .host_wdata (64'd0),
    .host_ack   (),
    .rdata      (cov0_rdata),
    .bist_run   (bist_run[0]),
    .bist_addr  (bist_addr[5:0]),
    .bist_op    (bist_op),
    .bist_fail  (bist_fail[0])
  );

  sram_64x64 u_cov1 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .eng_req    (cov1_req),
    .eng_we     (cov1_we),
    .eng_addr   (cov1_addr),
    .eng_wdata  (cov1_wdata),
    .host_req   (1'b0),
    .host_we    (1'b0),
    .host_addr  (6'd0),
    .host_wdata (64'd0),
    .host_ack   (),
    .rdata      (cov1_rdata),
    .bist_run   (bist_run[1]),
    .bist_addr  (bist_addr[5:0]),
    .bist_op    (bist_op),
    .bist_fail  (bist_fail[1])
  );

  sram_64x64 u_cov2 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .eng_req    (cov2_req),
    .eng_we     (cov2_we),
    .eng_addr   (cov2_addr),
    .eng_wdata  (cov2_wdata),
    .host_req   (1'b0),
    .host_we    (1'b0),
    .host_addr  (6'd0),
    .host_wdata (64'd0),
    .host_ack   (),
    .rdata      (cov2_rdata),
    .bist_run   (bist_run[2]),
    .bist_addr  (bist_addr[5:0]),
    .bist_op    (bist_op),
    .bist_fail  (bist_fail[2])
  );

  sram_64x64 u_st0 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .eng_req    (st0_req),
    .eng_we     (st0_we),
    .eng_addr   (st0_addr),
    .eng_wdata  (st0_wdata),
    .host_req   (1'b0),
    .host_we    (1'b0),
    .host_addr  (6'd0),
    .host_wdata (64'd0),
    .host_ack   (),
    .rdata      (st0_rdata),
    .bist_run   (bist_run[3]),
    .bist_addr  (bist_addr[5:0]),
    .bist_op    (bist_op),
    .bist_fail  (bist_fail[3])
  );

  sram_64x64 u_st1 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .eng_req    (st1_req),
    .eng_we     (st1_we),
    .eng_addr   (st1_addr),
    .eng_wdata  (st1_wdata),
    .host_req   (1'b0),
    .host_we    (1'b0),
    .host_addr  (6'd0),
    .host_wdata (64'd0),
    .host_ack   (),
    .rdata      (st1_rdata),
    .bist_run   (bist_run[4]),
    .bist_addr  (bist_addr[5:0]),
    .bist_op    (bist_op),
    .bist_fail  (bist_fail[4])
  );

  // noise settings: engine reads, host staging writes and reads
  sram_64x64 u_noise (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .eng_req    (noise_req),
    .eng_we     (1'b0),
    .eng_addr   (noise_addr),
    .eng_wdata  (64'd0),
    .host_req   (noise_host_req),
    .host_we    (noise_host_we),
    .host_addr  (noise_host_addr),
    .host_wdata (noise_host_wdata),
    .host_ack   (noise_host_ack),
    .rdata      (noise_rdata),
    .bist_run   (bist_run[5]),
    .bist_addr  (bist_addr[5:0]),
    .bist_op    (bist_op),
    .bist_fail  (bist_fail[5])
  );

  // tables: engine reads, table load writes
  sram_512x64 u_bes64 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .eng_req    (bes64_req),
    .eng_we     (1'b0),
    .eng_addr   (bes64_addr),
    .eng_wdata  (64'd0),
    .host_req   (table_bes64_req),
    .host_we    (1'b1),
    .host_addr  (table_addr),
    .host_wdata (table_wdata),
    .host_ack   (table_bes64_ack),
    .rdata      (bes64_rdata),
    .bist_run   (bist_run[6]),
    .bist_addr  (bist_addr),
    .bist_op    (bist_op),
    .bist_fail  (bist_fail[6])
  );

  sram_512x32 u_bes32 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .eng_req    (bes32_req),
    .eng_we     (1'b0),
    .eng_addr   (bes32_addr),
    .eng_wdata  (32'd0),
    .host_req   (table_bes32_req),
    .host_we    (1'b1),
    .host_addr  (table_addr),
    .host_wdata (table_wdata[31:0]),
    .host_ack   (table_bes32_ack),
    .rdata      (bes32_rdata),
    .bist_run   (bist_run[7]),
    .bist_addr  (bist_addr),
    .bist_op    (bist_op),
    .bist_fail  (bist_fail[7])
  );

  sram_256x64 u_harm (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .eng_req    (harm_req),
    .eng_we     (1'b0),
    .eng_addr   (harm_addr),
    .eng_wdata  (64'd0),
    .host_req   (table_harm_req),
    .host_we    (1'b1),
    .host_addr  (table_addr[7:0]),
    .host_wdata (table_wdata),
    .host_ack   (table_harm_ack),
    .rdata      (harm_rdata),
    .bist_run   (bist_run[8]),
    .bist_addr  (bist_addr[7:0]),
    .bist_op    (bist_op),
    .bist_fail  (bist_fail[8])
  );

endmodule

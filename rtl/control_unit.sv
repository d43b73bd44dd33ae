// Control unit: SPI register access, memory BIST, noise memory access, irq
//
// SPI requests cross from spi_sclk on a toggle and are answered on another.
// After reset we discard requests until spi_cs_n has been seen high, because
// a frame that was already running when rst_n rose is misaligned. Noise words
// move between the staging registers and u_noise through its host port.
module control_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chip_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,

  input  logic        mod_sync,
  output logic        mod_sync_pulse,

  output logic [63:0] channel_enable,
  output logic        table_valid,
  output logic [31:0] theta_step,
  output logic [15:0] theta_offset,
  output logic [15:0] init_depth,
  output logic [15:0] init_amplitude,
  output logic [11:0] init_var_phase,
  output logic [11:0] init_var_depth,
  output logic [11:0] init_var_amplitude,
  input  logic        engine_busy,
  input  logic        reject_pulse,

  output logic        table_start,
  input  logic        table_busy,
  input  logic        table_done,
  input  logic        drop_pulse,
  input  logic        overflow_pulse,

  output logic        noise_host_req,
  output logic        noise_host_we,
  output logic [5:0]  noise_host_addr,
  output logic [63:0] noise_host_wdata,
  input  logic        noise_host_ack,
  input  logic [63:0] noise_rdata,

  output logic [8:0]  bist_run,
  output logic [8:0]  bist_addr,
  output logic [2:0]  bist_op,
  input  logic [8:0]  bist_fail
);

  logic        request_toggle;
  logic        request_read;
  logic [6:0]  request_addr;
  logic [15:0] request_data;
  logic        ack_toggle;
  logic [15:0] spi_read_data;
  logic        request_seen;
  logic        select_high;
  logic        spi_ready;
  logic        request_pending;
  logic        write_strobe;
  logic [6:0]  write_addr;
  logic [15:0] write_data;
  logic [15:0] register_data;

  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [8:0]  bist_result;

  logic        noise_write_start;
  logic        noise_read_start;
  logic        noise_busy;
  logic [2:0]  noise_wait;
  logic        noise_load;

  logic        mod_sync_seen;
  logic        mod_sync_last;

  spi_slave u_spi (
    .rst_n          (chip_rst_n),
    .test_mode      (test_mode),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .request_toggle (request_toggle),
    .request_read   (request_read),
    .request_addr   (request_addr),
    .request_data   (request_data),
    .ack_toggle     (ack_toggle),
    .read_data      (spi_read_data)
  );

  // SPI request crossing
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_seen)
  );

  // Resets to low, so a frame already running at reset reads as busy
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_select_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_cs_n),
    .q     (select_high)
  );

  assign request_pending = request_seen != ack_toggle;

  // The hold registers have been stable since the toggle, so they are read here directly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_ready    <= 1'b0;
      ack_toggle   <= 1'b0;
      write_strobe <= 1'b0;
    end else begin
      if (select_high) begin
        spi_ready <= 1'b1;
      end
      ack_toggle   <= request_seen;
      write_strobe <= request_pending & spi_ready & ~request_read;
    end
  end

  logic request_clk;

  clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request_pending),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (request_pending) begin
      write_addr <= request_addr;
      write_data <= request_data;
    end
  end

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_read_data <= 16'd0;
    end else if (request_pending & request_read) begin
      spi_read_data <= spi_ready ? register_data : 16'd0;
    end
  end

  register_file u_regs (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .write_strobe       (write_strobe),
    .write_addr         (write_addr),
    .write_data         (write_data),
    .read_addr          (request_addr),
    .read_data          (register_data),
    .table_busy         (table_busy),
    .table_done         (table_done),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_result        (bist_result),
    .engine_busy        (engine_busy),
    .drop_pulse         (drop_pulse),
    .reject_pulse       (reject_pulse),
    .overflow_pulse     (overflow_pulse),
    .noise_busy         (noise_busy),
    .noise_load         (noise_load),
    .noise_rdata        (noise_rdata),
    .table_start        (table_start),
    .bist_start         (bist_start),
    .noise_write_start  (noise_write_start),
    .noise_read_start   (noise_read_start),
    .noise_channel      (noise_host_addr),
    .noise_wdata        (noise_host_wdata),
    .channel_enable     (channel_enable),
    .table_valid        (table_valid),
    .theta_step         (theta_step),
    .theta_offset       (theta_offset),
    .init_depth         (init_depth),
    .init_amplitude     (init_amplitude),
    .init_var_phase     (init_var_phase),
    .init_var_depth     (init_var_depth),
    .init_var_amplitude (init_var_amplitude),
    .irq                (irq)
  );

  bist_controller u_bist (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (bist_start),
    .engine_busy (engine_busy),
    .busy        (bist_busy),
    .done        (bist_done),
    .result      (bist_result),
    .bist_run    (bist_run),
    .bist_addr   (bist_addr),
    .bist_op     (bist_op),
    .bist_fail   (bist_fail)
  );

  // Noise memory access, a read returns three cycles after its acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_busy     <= 1'b0;
      noise_host_req <= 1'b0;
      noise_host_we  <= 1'b0;
      noise_wait     <= 3'd0;
      noise_load     <= 1'b0;
    end else begin
      noise_load <= 1'b0;
      if (noise_load) begin
        noise_busy <= 1'b0;
      end
      if (noise_write_start | noise_read_start) begin
        noise_busy     <= 1'b1;
        noise_host_req <= 1'b1;
        noise_host_we  <= noise_write_start;
      end else if (noise_host_req & noise_host_ack) begin
        noise_host_req <= 1'b0;
        if (noise_host_we) begin
          noise_busy <= 1'b0;
        end else begin
          noise_wait <= 3'd2;
        end
      end else if (noise_wait != 3'd0) begin
        noise_wait <= noise_wait - 3'd1;
        if (noise_wait == 3'd1) begin
          noise_load <= 1'b1;
        end
      end
    end
  end

  // Modulation sync
  sync_2ff u_mod_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mod_sync),
    .q     (mod_sync_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mod_sync_last  <= 1'b0;
      mod_sync_pulse <= 1'b0;
    end else begin
      mod_sync_last  <= mod_sync_seen;
      mod_sync_pulse <= mod_sync_seen & ~mod_sync_last;
    end
  end

endmodule

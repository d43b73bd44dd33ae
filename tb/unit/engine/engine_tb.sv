// Engine unit bench: model_unit, multiplier_array and state_unit on behavioral memories
`timescale 1ns/1ps
module engine_tb #(
  parameter int NUM_MULT = 6
);
  import update_schedule_pkg::*;

  localparam int C = configuration(NUM_MULT);
  localparam int II = interval(C);

  logic clk = 0;
  logic rst_n = 0;
  always #5 clk = ~clk;

  logic [63:0] channel_enable;
  logic [15:0] init_depth;
  logic [15:0] init_amplitude;
  logic [11:0] init_var_phase;
  logic [11:0] init_var_depth;
  logic [11:0] init_var_amplitude;

  logic        slot_strobe;
  logic [7:0]  theta_now;
  logic        offer_valid;
  logic [5:0]  offer_channel;
  logic [15:0] offer_sample;
  logic [7:0]  offer_theta;
  logic        reject_pulse;
  logic        engine_busy;
  logic        channel_active;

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

  logic noise_req, bes64_req, bes32_req, harm_req;
  logic [5:0] noise_addr;
  logic [8:0] bes64_addr, bes32_addr;
  logic [7:0] harm_addr;
  logic [63:0] noise_rdata, bes64_rdata, harm_rdata;
  logic [31:0] bes32_rdata;
  logic st0_req, st1_req, cov0_req, cov1_req, cov2_req;
  logic st0_we, st1_we, cov0_we, cov1_we, cov2_we;
  logic [5:0] st0_addr, st1_addr, cov0_addr, cov1_addr, cov2_addr;
  logic [63:0] st0_wdata, st1_wdata, cov0_wdata, cov1_wdata, cov2_wdata;
  logic [63:0] st0_rdata, st1_rdata, cov0_rdata, cov1_rdata, cov2_rdata;
  logic res_clk, res_frame;
  logic [15:0] res_data;

  assign channel_active = engine_busy | (|channel_enable);

  model_unit #(.NUM_MULT(NUM_MULT)) u_model (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0),
    .mod_sync_pulse(1'b0), .theta_step(32'h0123_4567), .theta_offset(16'h0),
    .theta_now(theta_now), .offer_sample(offer_sample), .offer_theta(offer_theta),
    .channel_active(channel_active), .grid_phase(grid_phase), .slot_phase(slot_phase),
    .stage_valid(stage_valid), .prefetch_valid(prefetch_valid), .prefetch_channel(prefetch_channel),
    .offer_accept(offer_accept),
    .noise_req(noise_req), .noise_addr(noise_addr), .noise_rdata(noise_rdata),
    .bes64_req(bes64_req), .bes64_addr(bes64_addr), .bes64_rdata(bes64_rdata),
    .bes32_req(bes32_req), .bes32_addr(bes32_addr), .bes32_rdata(bes32_rdata),
    .harm_req(harm_req), .harm_addr(harm_addr), .harm_rdata(harm_rdata),
    .prefetch_phase(prefetch_phase), .prefetch_depth(prefetch_depth), .prefetch_amplitude(prefetch_amplitude),
    .noise_variance(noise_variance), .noise_q_phase(noise_q_phase), .noise_q_depth(noise_q_depth),
    .noise_q_amplitude(noise_q_amplitude), .model_operand_a(model_operand_a),
    .model_operand_b(model_operand_b), .product(product));

  multiplier_array #(.NUM_MULT(NUM_MULT)) u_array (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0),
    .slot_strobe(slot_strobe), .offer_valid(offer_valid), .offer_channel(offer_channel),
    .reject_pulse(reject_pulse), .channel_enable(channel_enable), .table_valid(1'b1),
    .engine_busy(engine_busy), .grid_phase(grid_phase), .slot_phase(slot_phase),
    .stage_valid(stage_valid), .stage_channel(stage_channel), .prefetch_valid(prefetch_valid),
    .prefetch_channel(prefetch_channel), .prefetch_fresh(prefetch_fresh), .offer_accept(offer_accept),
    .noise_variance(noise_variance), .model_operand_a(model_operand_a), .model_operand_b(model_operand_b),
    .state_operand_a(state_operand_a), .product(product), .record_busy(record_busy));

  state_unit #(.NUM_MULT(NUM_MULT)) u_state (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0), .channel_active(channel_active),
    .grid_phase(grid_phase), .slot_phase(slot_phase), .stage_valid(stage_valid),
    .stage_channel(stage_channel), .prefetch_valid(prefetch_valid), .prefetch_channel(prefetch_channel),
    .prefetch_fresh(prefetch_fresh), .offer_accept(offer_accept),
    .init_depth(init_depth), .init_amplitude(init_amplitude), .init_var_phase(init_var_phase),
    .init_var_depth(init_var_depth), .init_var_amplitude(init_var_amplitude),
    .noise_q_phase(noise_q_phase), .noise_q_depth(noise_q_depth), .noise_q_amplitude(noise_q_amplitude),
    .st0_req(st0_req), .st0_we(st0_we), .st0_addr(st0_addr), .st0_wdata(st0_wdata), .st0_rdata(st0_rdata),
    .st1_req(st1_req), .st1_we(st1_we), .st1_addr(st1_addr), .st1_wdata(st1_wdata), .st1_rdata(st1_rdata),
    .cov0_req(cov0_req), .cov0_we(cov0_we), .cov0_addr(cov0_addr), .cov0_wdata(cov0_wdata), .cov0_rdata(cov0_rdata),
    .cov1_req(cov1_req), .cov1_we(cov1_we), .cov1_addr(cov1_addr), .cov1_wdata(cov1_wdata), .cov1_rdata(cov1_rdata),
    .cov2_req(cov2_req), .cov2_we(cov2_we), .cov2_addr(cov2_addr), .cov2_wdata(cov2_wdata), .cov2_rdata(cov2_rdata),
    .prefetch_phase(prefetch_phase), .prefetch_depth(prefetch_depth), .prefetch_amplitude(prefetch_amplitude),
    .state_operand_a(state_operand_a), .product(product), .record_busy(record_busy),
    .res_clk(res_clk), .res_frame(res_frame), .res_data(res_data));

  tb_memory #(.AW(6), .DW(64)) u_noise (.clk(clk), .req(noise_req), .we(1'b0), .addr(noise_addr), .wdata(64'd0), .rdata(noise_rdata));
  tb_memory #(.AW(9), .DW(64)) u_bes64 (.clk(clk), .req(bes64_req), .we(1'b0), .addr(bes64_addr), .wdata(64'd0), .rdata(bes64_rdata));
  tb_memory #(.AW(9), .DW(32)) u_bes32 (.clk(clk), .req(bes32_req), .we(1'b0), .addr(bes32_addr), .wdata(32'd0), .rdata(bes32_rdata));
  tb_memory #(.AW(8), .DW(64)) u_harm (.clk(clk), .req(harm_req), .we(1'b0), .addr(harm_addr), .wdata(64'd0), .rdata(harm_rdata));
  tb_memory #(.AW(6), .DW(64)) u_st0 (.clk(clk), .req(st0_req), .we(st0_we), .addr(st0_addr), .wdata(st0_wdata), .rdata(st0_rdata));
  tb_memory #(.AW(6), .DW(64)) u_st1 (.clk(clk), .req(st1_req), .we(st1_we), .addr(st1_addr), .wdata(st1_wdata), .rdata(st1_rdata));
  tb_memory #(.AW(6), .DW(64)) u_cov0 (.clk(clk), .req(cov0_req), .we(cov0_we), .addr(cov0_addr), .wdata(cov0_wdata), .rdata(cov0_rdata));
  tb_memory #(.AW(6), .DW(64)) u_cov1 (.clk(clk), .req(cov1_req), .we(cov1_we), .addr(cov1_addr), .wdata(cov1_wdata), .rdata(cov1_rdata));
  tb_memory #(.AW(6), .DW(64)) u_cov2 (.clk(clk), .req(cov2_req), .we(cov2_we), .addr(cov2_addr), .wdata(cov2_wdata), .rdata(cov2_rdata));

  // stimulus: one line per slot
  int stimulus;
  int results;
  int slot_index;
  int rejects;
  int drain;
  int line_valid, line_channel, line_sample, line_theta;
  logic pending;
  logic [5:0] pending_channel;
  logic [15:0] pending_sample;
  logic [7:0] pending_theta;
  logic second_word;
  logic [15:0] first_word;
  realtime latency;
  realtime offer_times[$];
  logic tracing;
  int updates;

  initial begin
    string directory;
    if (!$value$plusargs("dir=%s", directory)) directory = ".";
    $readmemh({directory, "/bes64.hex"}, u_bes64.memory);
    $readmemh({directory, "/bes32.hex"}, u_bes32.memory);
    $readmemh({directory, "/harm.hex"}, u_harm.memory);
    $readmemh({directory, "/noise.hex"}, u_noise.memory);
    if (!$value$plusargs("enable=%h", channel_enable)) channel_enable = '1;
    if (!$value$plusargs("init_depth=%h", init_depth)) init_depth = 0;
    if (!$value$plusargs("init_amplitude=%h", init_amplitude)) init_amplitude = 0;
    if (!$value$plusargs("init_var_phase=%h", init_var_phase)) init_var_phase = 0;
    if (!$value$plusargs("init_var_depth=%h", init_var_depth)) init_var_depth = 0;
    if (!$value$plusargs("init_var_amplitude=%h", init_var_amplitude)) init_var_amplitude = 0;
    stimulus = $fopen({directory, "/offers.txt"}, "r");
    results = $fopen({directory, "/records_rtl.txt"}, "w");
    // directed cases start from given channel memories, so no channel takes the INIT values
    if ($test$plusargs("preload")) begin
      $readmemh({directory, "/st0.hex"}, u_st0.memory);
      $readmemh({directory, "/st1.hex"}, u_st1.memory);
      $readmemh({directory, "/cov0.hex"}, u_cov0.memory);
      $readmemh({directory, "/cov1.hex"}, u_cov1.memory);
      $readmemh({directory, "/cov2.hex"}, u_cov2.memory);
      force prefetch_fresh = 1'b0;
    end
    tracing = $test$plusargs("trace");
    if (tracing) updates = $fopen({directory, "/updates_rtl.txt"}, "w");
    rejects = 0;
    drain = 0;
    repeat (7) @(posedge clk);
    rst_n = 1;
  end

  // sample port stand-in: offer in the cycle after the slot strobe
  always @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 0;
      slot_index <= 0;
    end else begin
      offer_valid <= 0;
      if (slot_strobe) begin
        if ($fscanf(stimulus, "%d %d %d %d\n", line_valid, line_channel, line_sample, line_theta) == 4) begin
          slot_index <= slot_index + 1;
          if (line_valid != 0) begin
            offer_valid   <= 1;
            offer_channel <= 6'(line_channel);
            offer_sample  <= 16'(line_sample) ^ 16'h8000;
            offer_theta   <= 8'(line_theta);
          end
        end else if (!engine_busy) begin
          drain <= drain + 1;
        end
      end
      // the last record is still in the result staging when the engine goes idle
      if (drain > 4) begin
        $fwrite(results, "rejects %0d\n", rejects);
        $fclose(results);
        if (tracing) $fclose(updates);
        $finish;
      end
      if (reject_pulse) rejects <= rejects + 1;
      if (offer_accept) offer_times.push_back($realtime - 10.0);
    end
  end

  // gains in their load cycle with the shifts that made them, and every write-back
  localparam int GAIN_TIME = write_time(C, V_GAIN);
  localparam int GAIN_STAGE = stage_of(GAIN_TIME, II);

  always @(posedge clk) begin
    if (rst_n && tracing) begin
      if (slot_phase == 4'(phase_of(GAIN_TIME, II)) && stage_valid[GAIN_STAGE]) begin
        $fwrite(updates, "gain %0d %0d %0d %0d %0d %0d\n", stage_channel[GAIN_STAGE],
                $signed(u_array.gain[0]), $signed(u_array.gain[1]), $signed(u_array.gain[2]),
                u_array.gain_raw_used[131:126], u_array.gain_raw_used[137:132]);
      end
      if (st0_req && st0_we) $fwrite(updates, "write st0 %0d %0h\n", st0_addr, st0_wdata);
      if (st1_req && st1_we) $fwrite(updates, "write st1 %0d %0h\n", st1_addr, st1_wdata);
      if (cov0_req && cov0_we) $fwrite(updates, "write cov0 %0d %0h\n", cov0_addr, cov0_wdata);
      if (cov1_req && cov1_we) $fwrite(updates, "write cov1 %0d %0h\n", cov1_addr, cov1_wdata);
      if (cov2_req && cov2_we) $fwrite(updates, "write cov2 %0d %0h\n", cov2_addr, cov2_wdata);
    end
  end

  // host receiver: sample on the rising res_clk edge, word 0 was loaded two core cycles earlier
  always @(posedge res_clk) begin
    if (rst_n) begin
      if (second_word) begin
        $fwrite(results, "%0d %0d %0d\n", first_word[15:10], {first_word[9:0], res_data}, int'(latency));
        second_word <= 0;
      end else if (res_frame) begin
        realtime offered;
        offered = offer_times.pop_front();
        first_word <= res_data;
        second_word <= 1;
        latency = ($realtime - 20.0 - offered) / 10.0;
      end
    end else begin
      second_word <= 0;
    end
  end

endmodule

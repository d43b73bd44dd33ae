// State unit of the filter engine. It reads a channel's state and covariance ahead of its slot
// (or takes the INIT values at the channel's first update), adds the process noise, places the
// covariance terms on the array for P * H', and applies the state and covariance updates from the
// array's products before writing both back. The new phase, whose upper bits count whole turns,
// is the displacement that goes out as a two-word record on the falling edges of res_clk.
module state_unit
  import update_schedule_pkg::*;
  import filter_arithmetic_pkg::*;
#(
  parameter int NUM_MULT = 6
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic                        channel_active,
  input  logic [4:0]                  grid_phase,
  input  logic [3:0]                  slot_phase,
  input  logic [STAGE_LIMIT-1:0]      stage_valid,
  input  logic [STAGE_LIMIT-1:0][5:0] stage_channel,
  input  logic                        prefetch_valid,
  input  logic [5:0]                  prefetch_channel,
  input  logic                        prefetch_fresh,
  input  logic                        offer_accept,
  input  logic [15:0]                 init_depth,
  input  logic [15:0]                 init_amplitude,
  input  logic [11:0]                 init_var_phase,
  input  logic [11:0]                 init_var_depth,
  input  logic [11:0]                 init_var_amplitude,
  input  logic [11:0]                 noise_q_phase,
  input  logic [11:0]                 noise_q_depth,
  input  logic [11:0]                 noise_q_amplitude,
  output logic                        st0_req,
  output logic                        st0_we,
  output logic [5:0]                  st0_addr,
  output logic [63:0]                 st0_wdata,
  input  logic [63:0]                 st0_rdata,
  output logic                        st1_req,
  output logic                        st1_we,
  output logic [5:0]                  st1_addr,
  output logic [63:0]                 st1_wdata,
  input  logic [63:0]                 st1_rdata,
  output logic                        cov0_req,
  output logic                        cov0_we,
  output logic [5:0]                  cov0_addr,
  output logic [63:0]                 cov0_wdata,
  input  logic [63:0]                 cov0_rdata,
  output logic                        cov1_req,
  output logic                        cov1_we,
  output logic [5:0]                  cov1_addr,
  output logic [63:0]                 cov1_wdata,
  input  logic [63:0]                 cov1_rdata,
  output logic                        cov2_req,
  output logic                        cov2_we,
  output logic [5:0]                  cov2_addr,
  output logic [63:0]                 cov2_wdata,
  input  logic [63:0]                 cov2_rdata,
  output logic [45:0]                 prefetch_phase,
  output logic [31:0]                 prefetch_depth,
  output logic [31:0]                 prefetch_amplitude,
  output logic [NUM_MULT-1:0][23:0]   state_operand_a,
  input  logic [NUM_MULT-1:0][41:0]   product,
  output logic                        record_busy,
  output logic                        res_clk,
  output logic                        res_frame,
  output logic [15:0]                 res_data
);

  localparam int C = configuration(NUM_MULT);
  localparam int II = interval(C);
  localparam logic [31:0] DIAGONAL_FLOOR = 32'd1024;

  // write times
  localparam int W_READ = write_time(C, V_PREFETCH_READ);
  localparam int W_STATE = write_time(C, V_STATE);
  localparam int W_COVARIANCE = write_time(C, V_COVARIANCE);
  localparam int W_NEW_PHASE = write_time(C, V_NEW_PHASE);
  localparam int W_NEW_DEPTH = write_time(C, V_NEW_DEPTH);
  localparam int W_NEW_AMPLITUDE = write_time(C, V_NEW_AMPLITUDE);
  localparam int W_NEW_P00 = write_time(C, V_NEW_P00);
  localparam int W_NEW_P01 = write_time(C, V_NEW_P01);
  localparam int W_NEW_P02 = write_time(C, V_NEW_P02);
  localparam int W_NEW_P11 = write_time(C, V_NEW_P11);
  localparam int W_NEW_P12 = write_time(C, V_NEW_P12);
  localparam int W_NEW_P22 = write_time(C, V_NEW_P22);
  localparam int W_ST0 = write_time(C, V_ST0_WRITE);
  localparam int W_ST1 = write_time(C, V_ST1_WRITE);
  localparam int W_COV0 = write_time(C, V_COV0_WRITE);
  localparam int W_COV1 = write_time(C, V_COV1_WRITE);
  localparam int W_COV2 = write_time(C, V_COV2_WRITE);
  localparam int W_RECORD = write_time(C, V_RECORD);

  // last uses
  localparam int L_STATE = maximum(maximum(W_NEW_PHASE, W_NEW_DEPTH), W_NEW_AMPLITUDE);
  localparam int L_PRODUCTS = maximum(maximum(maximum(issue_time(C, P_PH00), issue_time(C, P_PH10)), issue_time(C, P_PH20)),
                                      maximum(maximum(issue_time(C, P_PH01), issue_time(C, P_PH11)), issue_time(C, P_PH21)));
  localparam int L_COVARIANCE = maximum(maximum(L_PRODUCTS, W_NEW_P22),
                                        maximum(maximum(W_NEW_P00, W_NEW_P01),
                                                maximum(maximum(W_NEW_P02, W_NEW_P11), W_NEW_P12)));

  // chain lengths
  localparam int D_STATE = depth(W_STATE, L_STATE, II);
  localparam int D_COVARIANCE = depth(W_COVARIANCE, L_COVARIANCE, II);
  localparam int D_NEW_PHASE = depth(W_NEW_PHASE, maximum(W_ST0, W_RECORD), II);
  localparam int D_NEW_DEPTH = depth(W_NEW_DEPTH, W_ST1, II);
  localparam int D_NEW_AMPLITUDE = depth(W_NEW_AMPLITUDE, W_ST1, II);
  localparam int D_NEW_P00 = depth(W_NEW_P00, W_COV0, II);
  localparam int D_NEW_P01 = depth(W_NEW_P01, W_COV0, II);
  localparam int D_NEW_P02 = depth(W_NEW_P02, W_COV1, II);
  localparam int D_NEW_P11 = depth(W_NEW_P11, W_COV1, II);
  localparam int D_NEW_P12 = depth(W_NEW_P12, W_COV2, II);
  localparam int D_NEW_P22 = depth(W_NEW_P22, W_COV2, II);

  localparam logic [3:0] READ_PHASE = 4'(phase_of(W_READ, II));
  localparam logic [2:0] WORD0_LOAD = 3'(RECORD_LOAD_PHASE);
  localparam logic [2:0] WORD1_LOAD = 3'(RECORD_LOAD_PHASE + 4);

  function automatic logic valid_at(int time_value, logic [STAGE_LIMIT-1:0] stages, logic prefetch);
    return time_value <= 1 ? prefetch : stages[stage_of(time_value, II)];
  endfunction

  function automatic logic write_cycle(int time_value, logic [3:0] phase, logic [STAGE_LIMIT-1:0] stages);
    return phase == 4'(phase_of(time_value, II)) && stages[stage_of(time_value, II)];
  endfunction

  function automatic logic [31:0] floor_diagonal(logic [31:0] value);
    return signed'(value) < signed'(DIAGONAL_FLOOR) ? DIAGONAL_FLOOR : value;
  endfunction

  logic                          unit_clk;
  logic                          early_valid;

  logic                          read_cycle;
  logic [109:0]                  state;
  logic [D_STATE:0][109:0]       state_view;
  logic [5:0][31:0]              covariance_read;
  logic [5:0][31:0]              covariance;
  logic [D_COVARIANCE:0][191:0]  covariance_view;

  logic [45:0]                   new_phase;
  logic [31:0]                   new_depth;
  logic [31:0]                   new_amplitude;
  logic [5:0][31:0]              new_covariance;
  logic [D_NEW_PHASE:0][45:0]    new_phase_view;
  logic [D_NEW_DEPTH:0][31:0]    new_depth_view;
  logic [D_NEW_AMPLITUDE:0][31:0] new_amplitude_view;
  logic [D_NEW_P00:0][31:0]      new_p00_view;
  logic [D_NEW_P01:0][31:0]      new_p01_view;
  logic [D_NEW_P02:0][31:0]      new_p02_view;
  logic [D_NEW_P11:0][31:0]      new_p11_view;
  logic [D_NEW_P12:0][31:0]      new_p12_view;
  logic [D_NEW_P22:0][31:0]      new_p22_view;

  logic [23:0]                   state_a [PRODUCT_COUNT];

  logic                          record_push;
  logic [31:0]                   record;
  logic                          record_waiting;
  logic [31:0]                   record_head;
  logic                          record_pop;
  logic [1:0]                    divider_count;
  logic [15:0]                   word_next;
  logic [15:0]                   word_second;
  logic                          frame_next;
  logic                          second_pending;

  // clocks
  clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (channel_active),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  assign early_valid = prefetch_valid | offer_accept;

  // prefetch of state and covariance; a fresh channel takes the INIT values and reads nothing
  assign read_cycle = slot_phase == READ_PHASE && prefetch_valid && !prefetch_fresh;

  assign state = prefetch_fresh ? {46'd0, init_depth, 16'd0, init_amplitude, 16'd0}
                                : {st0_rdata[45:0], st1_rdata};

  delay_line #(.WIDTH(110), .DEPTH(D_STATE), .WRITE_TIME(W_STATE), .INTERVAL(II)) u_state (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (state),
    .view       (state_view)
  );

  assign prefetch_phase     = state_view[1][109:64];
  assign prefetch_depth     = state_view[1][63:32];
  assign prefetch_amplitude = state_view[1][31:0];

  // prediction: P + diag(q)
  always_comb begin
    if (prefetch_fresh) begin
      covariance_read = {32'(pseudo_float(init_var_amplitude)), 32'd0, 32'(pseudo_float(init_var_depth)),
                         32'd0, 32'd0, 32'(pseudo_float(init_var_phase))};
    end else begin
      covariance_read = {cov2_rdata[31:0], cov2_rdata[63:32], cov1_rdata[31:0],
                         cov1_rdata[63:32], cov0_rdata[31:0], cov0_rdata[63:32]};
    end
    covariance = covariance_read;
    covariance[0] = saturate32(48'(signed'(covariance_read[0])) + 48'(pseudo_float(noise_q_phase)));
    covariance[3] = saturate32(48'(signed'(covariance_read[3])) + 48'(pseudo_float(noise_q_depth)));
    covariance[5] = saturate32(48'(signed'(covariance_read[5])) + 48'(pseudo_float(noise_q_amplitude)));
  end

  delay_line #(.WIDTH(192), .DEPTH(D_COVARIANCE), .WRITE_TIME(W_COVARIANCE), .INTERVAL(II)) u_covariance (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (covariance),
    .view       (covariance_view)
  );

  // covariance terms for P * H' (upper 24 of 32 bits)
  always_comb begin
    for (int p = 0; p < PRODUCT_COUNT; p++) begin
      state_a[p] = '0;
    end
    state_a[P_PH00] = covariance_view[tap(W_COVARIANCE, issue_time(C, P_PH00), II) + 1][31:8];
    state_a[P_PH01] = covariance_view[tap(W_COVARIANCE, issue_time(C, P_PH01), II) + 1][63:40];
    state_a[P_PH02] = covariance_view[tap(W_COVARIANCE, issue_time(C, P_PH02), II) + 1][95:72];
    state_a[P_PH10] = covariance_view[tap(W_COVARIANCE, issue_time(C, P_PH10), II) + 1][63:40];
    state_a[P_PH11] = covariance_view[tap(W_COVARIANCE, issue_time(C, P_PH11), II) + 1][127:104];
    state_a[P_PH12] = covariance_view[tap(W_COVARIANCE, issue_time(C, P_PH12), II) + 1][159:136];
    state_a[P_PH20] = covariance_view[tap(W_COVARIANCE, issue_time(C, P_PH20), II) + 1][95:72];
    state_a[P_PH21] = covariance_view[tap(W_COVARIANCE, issue_time(C, P_PH21), II) + 1][159:136];
    state_a[P_PH22] = covariance_view[tap(W_COVARIANCE, issue_time(C, P_PH22), II) + 1][191:168];
  end

  // operand select per multiplier, parked between updates
  logic [3:0] operand_phase;

  assign operand_phase = (|stage_valid) ? slot_phase : 4'hF;

  always_comb begin
    for (int m = 0; m < NUM_MULT; m++) begin
      state_operand_a[m] = '0;
      for (int p = 0; p < PRODUCT_COUNT; p++) begin
        if (multiplier_of(C, p) == m && operand_phase == 4'(phase_of(issue_time(C, p), II)) && owner_a(p) == OWNER_STATE) begin
          state_operand_a[m] = state_a[p];
        end
      end
    end
  end

  // state update
  always_comb begin
    logic [109:0]       old_state;
    logic signed [47:0] step;
    logic signed [47:0] total;

    old_state = state_view[tap(W_STATE, W_NEW_PHASE, II) + 1];
    step = 48'(signed'(product[multiplier_of(C, P_UPDATE_PHASE)]));
    new_phase = old_state[109:64] + step[45:0];

    old_state = state_view[tap(W_STATE, W_NEW_DEPTH, II) + 1];
    step = 48'(signed'(product[multiplier_of(C, P_UPDATE_DEPTH)]));
    total = 48'(signed'(old_state[63:32])) + ((step + 48'sd2) >>> 2);
    new_depth = saturate32(total);

    old_state = state_view[tap(W_STATE, W_NEW_AMPLITUDE, II) + 1];
    step = 48'(signed'(product[multiplier_of(C, P_UPDATE_AMPLITUDE)]));
    total = 48'(signed'(old_state[31:0])) + ((step + 48'sd1) >>> 1);
    new_amplitude = saturate32(total);
  end

  // covariance update, symmetric, with the diagonal floor
  always_comb begin
    logic [191:0]       old_covariance;
    logic signed [47:0] step;

    old_covariance = covariance_view[tap(W_COVARIANCE, W_NEW_P00, II) + 1];
    step = 48'(signed'(product[multiplier_of(C, P_COV00)])) >>> 4;
    new_covariance[0] = floor_diagonal(saturate32(48'(signed'(old_covariance[31:0])) - step));

    old_covariance = covariance_view[tap(W_COVARIANCE, W_NEW_P01, II) + 1];
    step = 48'(signed'(product[multiplier_of(C, P_COV01)])) >>> 4;
    new_covariance[1] = saturate32(48'(signed'(old_covariance[63:32])) - step);

    old_covariance = covariance_view[tap(W_COVARIANCE, W_NEW_P02, II) + 1];
    step = 48'(signed'(product[multiplier_of(C, P_COV02)])) >>> 4;
    new_covariance[2] = saturate32(48'(signed'(old_covariance[95:64])) - step);

    old_covariance = covariance_view[tap(W_COVARIANCE, W_NEW_P11, II) + 1];
    step = 48'(signed'(product[multiplier_of(C, P_COV11)])) >>> 7;
    new_covariance[3] = floor_diagonal(saturate32(48'(signed'(old_covariance[127:96])) - step));

    old_covariance = covariance_view[tap(W_COVARIANCE, W_NEW_P12, II) + 1];
    step = 48'(signed'(product[multiplier_of(C, P_COV12)])) >>> 7;
    new_covariance[4] = saturate32(48'(signed'(old_covariance[159:128])) - step);

    old_covariance = covariance_view[tap(W_COVARIANCE, W_NEW_P22, II) + 1];
    step = 48'(signed'(product[multiplier_of(C, P_COV22)])) >>> 7;
    new_covariance[5] = floor_diagonal(saturate32(48'(signed'(old_covariance[191:160])) - step));
  end

  delay_line #(.WIDTH(46), .DEPTH(D_NEW_PHASE), .WRITE_TIME(W_NEW_PHASE), .INTERVAL(II)) u_new_phase (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (new_phase),
    .view       (new_phase_view)
  );

  delay_line #(.WIDTH(32), .DEPTH(D_NEW_DEPTH), .WRITE_TIME(W_NEW_DEPTH), .INTERVAL(II)) u_new_depth (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (new_depth),
    .view       (new_depth_view)
  );

  delay_line #(.WIDTH(32), .DEPTH(D_NEW_AMPLITUDE), .WRITE_TIME(W_NEW_AMPLITUDE), .INTERVAL(II)) u_new_amplitude (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (new_amplitude),
    .view       (new_amplitude_view)
  );

  delay_line #(.WIDTH(32), .DEPTH(D_NEW_P00), .WRITE_TIME(W_NEW_P00), .INTERVAL(II)) u_new_p00 (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (new_covariance[0]),
    .view       (new_p00_view)
  );

  delay_line #(.WIDTH(32), .DEPTH(D_NEW_P01), .WRITE_TIME(W_NEW_P01), .INTERVAL(II)) u_new_p01 (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (new_covariance[1]),
    .view       (new_p01_view)
  );

  delay_line #(.WIDTH(32), .DEPTH(D_NEW_P02), .WRITE_TIME(W_NEW_P02), .INTERVAL(II)) u_new_p02 (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (new_covariance[2]),
    .view       (new_p02_view)
  );

  delay_line #(.WIDTH(32), .DEPTH(D_NEW_P11), .WRITE_TIME(W_NEW_P11), .INTERVAL(II)) u_new_p11 (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (new_covariance[3]),
    .view       (new_p11_view)
  );

  delay_line #(.WIDTH(32), .DEPTH(D_NEW_P12), .WRITE_TIME(W_NEW_P12), .INTERVAL(II)) u_new_p12 (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (new_covariance[4]),
    .view       (new_p12_view)
  );

  delay_line #(.WIDTH(32), .DEPTH(D_NEW_P22), .WRITE_TIME(W_NEW_P22), .INTERVAL(II)) u_new_p22 (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (new_covariance[5]),
    .view       (new_p22_view)
  );

  // memory ports: prefetch read, then write-back of each word in its own cycle
  always_comb begin
    st0_req   = read_cycle;
    st0_we    = 1'b0;
    st0_addr  = prefetch_channel;
    st0_wdata = {18'd0, new_phase_view[tap(W_NEW_PHASE, W_ST0, II) + 1]};
    if (write_cycle(W_ST0, slot_phase, stage_valid)) begin
      st0_req  = 1'b1;
      st0_we   = 1'b1;
      st0_addr = stage_channel[stage_of(W_ST0, II)];
    end
  end

  always_comb begin
    st1_req   = read_cycle;
    st1_we    = 1'b0;
    st1_addr  = prefetch_channel;
    st1_wdata = {new_depth_view[tap(W_NEW_DEPTH, W_ST1, II) + 1], new_amplitude_view[tap(W_NEW_AMPLITUDE, W_ST1, II) + 1]};
    if (write_cycle(W_ST1, slot_phase, stage_valid)) begin
      st1_req  = 1'b1;
      st1_we   = 1'b1;
      st1_addr = stage_channel[stage_of(W_ST1, II)];
    end
  end

  always_comb begin
    cov0_req   = read_cycle;
    cov0_we    = 1'b0;
    cov0_addr  = prefetch_channel;
    cov0_wdata = {new_p00_view[tap(W_NEW_P00, W_COV0, II) + 1], new_p01_view[tap(W_NEW_P01, W_COV0, II) + 1]};
    if (write_cycle(W_COV0, slot_phase, stage_valid)) begin
      cov0_req  = 1'b1;
      cov0_we   = 1'b1;
      cov0_addr = stage_channel[stage_of(W_COV0, II)];
    end
  end

  always_comb begin
    cov1_req   = read_cycle;
    cov1_we    = 1'b0;
    cov1_addr  = prefetch_channel;
    cov1_wdata = {new_p02_view[tap(W_NEW_P02, W_COV1, II) + 1], new_p11_view[tap(W_NEW_P11, W_COV1, II) + 1]};
    if (write_cycle(W_COV1, slot_phase, stage_valid)) begin
      cov1_req  = 1'b1;
      cov1_we   = 1'b1;
      cov1_addr = stage_channel[stage_of(W_COV1, II)];
    end
  end

  always_comb begin
    cov2_req   = read_cycle;
    cov2_we    = 1'b0;
    cov2_addr  = prefetch_channel;
    cov2_wdata = {new_p12_view[tap(W_NEW_P12, W_COV2, II) + 1], new_p22_view[tap(W_NEW_P22, W_COV2, II) + 1]};
    if (write_cycle(W_COV2, slot_phase, stage_valid)) begin
      cov2_req  = 1'b1;
      cov2_we   = 1'b1;
      cov2_addr = stage_channel[stage_of(W_COV2, II)];
    end
  end

  // records: channel and the upper 26 bits of the phase (turns and 12 fraction bits)
  assign record_push = write_cycle(W_RECORD, slot_phase, stage_valid);
  assign record = {stage_channel[stage_of(W_RECORD, II)], new_phase_view[tap(W_NEW_PHASE, W_RECORD, II) + 1][45:20]};

  record_queue #(
    .WIDTH (32),
    .DEPTH (4)
  ) u_records (
    .clk       (unit_clk),
    .rst_n     (rst_n),
    .push      (record_push),
    .push_data (record),
    .pop       (record_pop),
    .ready     (record_waiting),
    .head      (record_head),
    .busy      (record_busy)
  );

  // result words staged two cycles ahead of the res_clk falling edge that loads them
  assign record_pop = grid_phase[2:0] == WORD0_LOAD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_next      <= 16'd0;
      word_second    <= 16'd0;
      frame_next     <= 1'b0;
      second_pending <= 1'b0;
    end else if (grid_phase[2:0] == WORD0_LOAD) begin
      frame_next     <= record_waiting;
      second_pending <= record_waiting;
      if (record_waiting) begin
        word_next   <= record_head[31:16];
        word_second <= record_head[15:0];
      end
    end else if (grid_phase[2:0] == WORD1_LOAD) begin
      frame_next <= 1'b0;
      if (second_pending) begin
        word_next <= word_second;
      end
    end
  end

  clock_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .count       (divider_count),
    .divided_clk (res_clk)
  );

  always_ff @(negedge res_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_frame <= 1'b0;
      res_data  <= 16'd0;
    end else begin
      res_frame <= frame_next;
      res_data  <= word_next;
    end
  end

  // the record grid assumes the divider and the grid counter leave reset together
  always @(posedge clk) begin
    if (rst_n && !test_mode) begin
      assert (divider_count == grid_phase[1:0]) else $error("result clock out of step with the record grid");
    end
  end

endmodule

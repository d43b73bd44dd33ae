// Shared multiplier array of the filter engine. NUM_MULT pipelined 24 x 18 multipliers take their
// operands from a static modulo schedule with interval II = 48 / NUM_MULT, so one update may start
// every II cycles and several run at once. The array owns the middle of the filter: P * H', the
// innovation variance and its reciprocal, and the gain with one common shift on overflow. The model
// and state units place their own operands on the multiplier inputs in their cycles.
module multiplier_array
  import update_schedule_pkg::*;
  import filter_arithmetic_pkg::*;
#(
  parameter int NUM_MULT = 6
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,
  output logic                        slot_strobe,
  input  logic                        offer_valid,
  input  logic [5:0]                  offer_channel,
  output logic                        reject_pulse,
  input  logic [63:0]                 channel_enable,
  input  logic                        table_valid,
  output logic                        engine_busy,
  output logic [4:0]                  grid_phase,
  output logic [3:0]                  slot_phase,
  output logic [STAGE_LIMIT-1:0]      stage_valid,
  output logic [STAGE_LIMIT-1:0][5:0] stage_channel,
  output logic                        prefetch_valid,
  output logic [5:0]                  prefetch_channel,
  output logic                        prefetch_fresh,
  output logic                        offer_accept,
  input  logic [11:0]                 noise_variance,
  input  logic [NUM_MULT-1:0][23:0]   model_operand_a,
  input  logic [NUM_MULT-1:0][17:0]   model_operand_b,
  input  logic [NUM_MULT-1:0][23:0]   state_operand_a,
  output logic [NUM_MULT-1:0][41:0]   product,
  input  logic                        record_busy
);

  localparam int C = configuration(NUM_MULT);
  localparam int II = interval(C);

  // write times
  localparam int W_CROSS0 = write_time(C, V_CROSS0);
  localparam int W_CROSS1 = write_time(C, V_CROSS1);
  localparam int W_CROSS2 = write_time(C, V_CROSS2);
  localparam int W_GAIN_RAW = write_time(C, V_GAIN_RAW);
  localparam int W_GAIN = write_time(C, V_GAIN);

  // last uses
  localparam int L_CROSS0 = maximum(maximum(issue_time(C, P_S0), issue_time(C, P_GAIN0)), issue_time(C, P_COV00));
  localparam int L_CROSS1 = maximum(maximum(issue_time(C, P_S1), issue_time(C, P_GAIN1)),
                                    maximum(issue_time(C, P_COV01), issue_time(C, P_COV11)));
  localparam int L_CROSS2 = maximum(maximum(maximum(issue_time(C, P_S2), issue_time(C, P_GAIN2)),
                                            maximum(issue_time(C, P_COV02), issue_time(C, P_COV12))),
                                    issue_time(C, P_COV22));
  localparam int L_GAIN = maximum(maximum(maximum(issue_time(C, P_UPDATE_PHASE), issue_time(C, P_UPDATE_DEPTH)),
                                          maximum(issue_time(C, P_UPDATE_AMPLITUDE), issue_time(C, P_COV00))),
                                  maximum(maximum(maximum(issue_time(C, P_COV01), issue_time(C, P_COV02)),
                                                  maximum(issue_time(C, P_COV11), issue_time(C, P_COV12))),
                                          issue_time(C, P_COV22)));

  localparam int D_CROSS0 = depth(W_CROSS0, L_CROSS0, II);
  localparam int D_CROSS1 = depth(W_CROSS1, L_CROSS1, II);
  localparam int D_CROSS2 = depth(W_CROSS2, L_CROSS2, II);
  localparam int D_GAIN_RAW = depth(W_GAIN_RAW, W_GAIN, II);
  localparam int D_GAIN = depth(W_GAIN, L_GAIN, II);

  logic                         unit_clk;
  logic                         early_valid;
  logic [NUM_MULT-1:0]          issue;
  logic                         unit_enable;

  logic [23:0]                  mantissa_error0;
  logic [17:0]                  seed_error0;
  logic [23:0]                  correction_scale0;
  logic [17:0]                  seed_scale0;
  logic [23:0]                  mantissa_error1;
  logic [17:0]                  reciprocal_error1;
  logic [23:0]                  correction_scale1;
  logic [17:0]                  reciprocal_scale1;
  logic [17:0]                  reciprocal_gain;
  logic [5:0]                   leading_gain;

  logic [2:0][23:0]             cross_term;
  logic [D_CROSS0:0][23:0]      cross0_view;
  logic [D_CROSS1:0][23:0]      cross1_view;
  logic [D_CROSS2:0][23:0]      cross2_view;

  logic signed [2:0][41:0]      gain_product;
  logic [2:0][5:0]              gain_significant;
  logic signed [7:0]            gain_extra;
  logic [5:0]                   gain_shift_phase;
  logic [5:0]                   gain_shift_other;
  logic [137:0]                 gain_raw;
  logic [D_GAIN_RAW:0][137:0]   gain_raw_view;
  logic [137:0]                 gain_raw_used;
  logic [2:0][17:0]             gain;
  logic [D_GAIN:0][53:0]        gain_view;

  logic [23:0]                  array_a [PRODUCT_COUNT];
  logic [17:0]                  array_b [PRODUCT_COUNT];
  logic [NUM_MULT-1:0][23:0]    own_a;
  logic [NUM_MULT-1:0][17:0]    own_b;

  // sequencer and clocks
  update_sequencer #(
    .NUM_MULT (NUM_MULT)
  ) u_sequencer (
    .clk              (clk),
    .unit_clk         (unit_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .offer_valid      (offer_valid),
    .offer_channel    (offer_channel),
    .channel_enable   (channel_enable),
    .table_valid      (table_valid),
    .slot_strobe      (slot_strobe),
    .grid_phase       (grid_phase),
    .slot_phase       (slot_phase),
    .stage_valid      (stage_valid),
    .stage_channel    (stage_channel),
    .prefetch_valid   (prefetch_valid),
    .prefetch_channel (prefetch_channel),
    .prefetch_fresh   (prefetch_fresh),
    .offer_accept     (offer_accept),
    .reject_pulse     (reject_pulse),
    .issue            (issue)
  );

  assign engine_busy = (|stage_valid) | record_busy;
  assign unit_enable = engine_busy | (|channel_enable);

  clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  assign early_valid = prefetch_valid | offer_accept;

  // P * H'
  for (genvar row = 0; row < 3; row++) begin : g_cross
    localparam int P_FIRST = P_PH00 + 3 * row;
    logic signed [43:0] sum;
    logic signed [43:0] shifted;

    assign sum     = 44'(signed'(product[multiplier_of(C, P_FIRST)]))
                   + 44'(signed'(product[multiplier_of(C, P_FIRST + 1)]))
                   + 44'(signed'(product[multiplier_of(C, P_FIRST + 2)]));
    assign shifted = sum >>> 16;
    assign cross_term[row] = saturate24(48'(shifted));
  end

  delay_line #(.WIDTH(24), .DEPTH(D_CROSS0), .WRITE_TIME(W_CROSS0), .INTERVAL(II)) u_cross0 (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (cross_term[0]),
    .view       (cross0_view)
  );

  delay_line #(.WIDTH(24), .DEPTH(D_CROSS1), .WRITE_TIME(W_CROSS1), .INTERVAL(II)) u_cross1 (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (cross_term[1]),
    .view       (cross1_view)
  );

  delay_line #(.WIDTH(24), .DEPTH(D_CROSS2), .WRITE_TIME(W_CROSS2), .INTERVAL(II)) u_cross2 (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (cross_term[2]),
    .view       (cross2_view)
  );

  // reciprocal of the innovation variance
  reciprocal_unit #(
    .NUM_MULT (NUM_MULT)
  ) u_reciprocal (
    .unit_clk          (unit_clk),
    .scan_en           (scan_en),
    .early_valid       (early_valid),
    .stage_valid       (stage_valid),
    .slot_phase        (slot_phase),
    .noise_variance    (noise_variance),
    .product           (product),
    .mantissa_error0   (mantissa_error0),
    .seed_error0       (seed_error0),
    .correction_scale0 (correction_scale0),
    .seed_scale0       (seed_scale0),
    .mantissa_error1   (mantissa_error1),
    .reciprocal_error1 (reciprocal_error1),
    .correction_scale1 (correction_scale1),
    .reciprocal_scale1 (reciprocal_scale1),
    .reciprocal_gain   (reciprocal_gain),
    .leading_gain      (leading_gain)
  );

  // gain: the phase row sits 3 bits above the others; one common extra shift keeps K proportional to P * H'
  assign gain_product[0] = signed'(product[multiplier_of(C, P_GAIN0)]);
  assign gain_product[1] = signed'(product[multiplier_of(C, P_GAIN1)]);
  assign gain_product[2] = signed'(product[multiplier_of(C, P_GAIN2)]);

  for (genvar row = 0; row < 3; row++) begin : g_significant
    assign gain_significant[row] = significant_bits(gain_product[row]);
  end

  always_comb begin
    logic signed [7:0] need;
    gain_extra = 8'sd0;
    need = 8'(gain_significant[0]) - 8'sd14 - 8'(leading_gain);
    if (need > gain_extra) begin
      gain_extra = need;
    end
    need = 8'(gain_significant[1]) - 8'sd11 - 8'(leading_gain);
    if (need > gain_extra) begin
      gain_extra = need;
    end
    need = 8'(gain_significant[2]) - 8'sd11 - 8'(leading_gain);
    if (need > gain_extra) begin
      gain_extra = need;
    end
  end

  assign gain_shift_phase = 6'(leading_gain - 6'd3 + 6'(gain_extra));
  assign gain_shift_other = 6'(leading_gain - 6'd6 + 6'(gain_extra));
  assign gain_raw = {gain_shift_other, gain_shift_phase, gain_product[2], gain_product[1], gain_product[0]};

  delay_line #(.WIDTH(138), .DEPTH(D_GAIN_RAW), .WRITE_TIME(W_GAIN_RAW), .INTERVAL(II)) u_gain_raw (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (gain_raw),
    .view       (gain_raw_view)
  );

  assign gain_raw_used = gain_raw_view[tap(W_GAIN_RAW, W_GAIN, II) + 1];

  for (genvar row = 0; row < 3; row++) begin : g_gain
    logic signed [41:0] raw;
    logic signed [41:0] shifted;
    logic [5:0]         amount;

    assign raw       = signed'(gain_raw_used[42 * row +: 42]);
    assign amount    = (row == 0) ? gain_raw_used[131:126] : gain_raw_used[137:132];
    assign shifted   = raw >>> amount;
    assign gain[row] = shifted[17:0];
  end

  delay_line #(.WIDTH(54), .DEPTH(D_GAIN), .WRITE_TIME(W_GAIN), .INTERVAL(II)) u_gain (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (gain),
    .view       (gain_view)
  );

  // operands owned by the array
  always_comb begin
    for (int p = 0; p < PRODUCT_COUNT; p++) begin
      array_a[p] = '0;
      array_b[p] = '0;
    end

    array_a[P_S0] = cross0_view[tap(W_CROSS0, issue_time(C, P_S0), II) + 1];
    array_a[P_S1] = cross1_view[tap(W_CROSS1, issue_time(C, P_S1), II) + 1];
    array_a[P_S2] = cross2_view[tap(W_CROSS2, issue_time(C, P_S2), II) + 1];

    array_a[P_NEWTON0_ERROR] = mantissa_error0;
    array_b[P_NEWTON0_ERROR] = seed_error0;
    array_a[P_NEWTON0_SCALE] = correction_scale0;
    array_b[P_NEWTON0_SCALE] = seed_scale0;
    array_a[P_NEWTON1_ERROR] = mantissa_error1;
    array_b[P_NEWTON1_ERROR] = reciprocal_error1;
    array_a[P_NEWTON1_SCALE] = correction_scale1;
    array_b[P_NEWTON1_SCALE] = reciprocal_scale1;

    array_a[P_GAIN0] = cross0_view[tap(W_CROSS0, issue_time(C, P_GAIN0), II) + 1];
    array_a[P_GAIN1] = cross1_view[tap(W_CROSS1, issue_time(C, P_GAIN1), II) + 1];
    array_a[P_GAIN2] = cross2_view[tap(W_CROSS2, issue_time(C, P_GAIN2), II) + 1];
    array_b[P_GAIN0] = reciprocal_gain;
    array_b[P_GAIN1] = reciprocal_gain;
    array_b[P_GAIN2] = reciprocal_gain;

    array_b[P_UPDATE_PHASE]     = gain_view[tap(W_GAIN, issue_time(C, P_UPDATE_PHASE), II) + 1][17:0];
    array_b[P_UPDATE_DEPTH]     = gain_view[tap(W_GAIN, issue_time(C, P_UPDATE_DEPTH), II) + 1][35:18];
    array_b[P_UPDATE_AMPLITUDE] = gain_view[tap(W_GAIN, issue_time(C, P_UPDATE_AMPLITUDE), II) + 1][53:36];

    array_a[P_COV00] = cross0_view[tap(W_CROSS0, issue_time(C, P_COV00), II) + 1];
    array_a[P_COV01] = cross1_view[tap(W_CROSS1, issue_time(C, P_COV01), II) + 1];
    array_a[P_COV02] = cross2_view[tap(W_CROSS2, issue_time(C, P_COV02), II) + 1];
    array_a[P_COV11] = cross1_view[tap(W_CROSS1, issue_time(C, P_COV11), II) + 1];
    array_a[P_COV12] = cross2_view[tap(W_CROSS2, issue_time(C, P_COV12), II) + 1];
    array_a[P_COV22] = cross2_view[tap(W_CROSS2, issue_time(C, P_COV22), II) + 1];
    array_b[P_COV00] = gain_view[tap(W_GAIN, issue_time(C, P_COV00), II) + 1][17:0];
    array_b[P_COV01] = gain_view[tap(W_GAIN, issue_time(C, P_COV01), II) + 1][17:0];
    array_b[P_COV02] = gain_view[tap(W_GAIN, issue_time(C, P_COV02), II) + 1][17:0];
    array_b[P_COV11] = gain_view[tap(W_GAIN, issue_time(C, P_COV11), II) + 1][35:18];
    array_b[P_COV12] = gain_view[tap(W_GAIN, issue_time(C, P_COV12), II) + 1][35:18];
    array_b[P_COV22] = gain_view[tap(W_GAIN, issue_time(C, P_COV22), II) + 1][53:36];
  end

  // operand select per multiplier
  // With no update in flight the select phase is parked on a value that matches no product, so
  // the multiplexers hold still instead of passing delay-line taps that no register takes.
  logic [3:0] operand_phase;

  assign operand_phase = (|stage_valid) ? slot_phase : 4'hF;

  always_comb begin
    for (int m = 0; m < NUM_MULT; m++) begin
      own_a[m] = '0;
      own_b[m] = '0;
      for (int p = 0; p < PRODUCT_COUNT; p++) begin
        if (multiplier_of(C, p) == m && operand_phase == 4'(phase_of(issue_time(C, p), II))) begin
          if (owner_a(p) == OWNER_ARRAY) begin
            own_a[m] = array_a[p];
          end
          if (owner_b(p) == OWNER_ARRAY) begin
            own_b[m] = array_b[p];
          end
        end
      end
    end
  end

  // multipliers
  for (genvar m = 0; m < NUM_MULT; m++) begin : g_multiplier
    multiplier_24x18 u_multiplier (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .issue     (issue[m]),
      .operand_a (own_a[m] | model_operand_a[m] | state_operand_a[m]),
      .operand_b (own_b[m] | model_operand_b[m]),
      .product   (product[m])
    );
  end

endmodule

// Reciprocal of the innovation variance. The variance is summed from its three products and R,
// clamped to a positive minimum and normalized to a 23-bit mantissa with its leading-one position.
// A 32-entry seed table on the five bits below the leading one starts two Newton steps,
// x' = x * (2 - m * x), whose four products run on the shared array.
module reciprocal_unit
  import update_schedule_pkg::*;
  import filter_arithmetic_pkg::*;
#(
  parameter int NUM_MULT = 6
) (
  input  logic                       unit_clk,
  input  logic                       scan_en,
  input  logic                       early_valid,
  input  logic [STAGE_LIMIT-1:0]     stage_valid,
  input  logic [3:0]                 slot_phase,
  input  logic [11:0]                noise_variance,
  input  logic [NUM_MULT-1:0][41:0]  product,
  output logic [23:0]                mantissa_error0,
  output logic [17:0]                seed_error0,
  output logic [23:0]                correction_scale0,
  output logic [17:0]                seed_scale0,
  output logic [23:0]                mantissa_error1,
  output logic [17:0]                reciprocal_error1,
  output logic [23:0]                correction_scale1,
  output logic [17:0]                reciprocal_scale1,
  output logic [17:0]                reciprocal_gain,
  output logic [5:0]                 leading_gain
);

  localparam int C = configuration(NUM_MULT);
  localparam int II = interval(C);
  localparam logic [35:0] VARIANCE_MIN = 36'd256;
  localparam logic [35:0] VARIANCE_MAX = 36'h7_FFFF_FFFF;

  // write times
  localparam int W_VARIANCE = write_time(C, V_VARIANCE);
  localparam int W_MANTISSA = write_time(C, V_MANTISSA);
  localparam int W_SEED = write_time(C, V_SEED);
  localparam int W_CORRECTION0 = write_time(C, V_CORRECTION0);
  localparam int W_RECIPROCAL1 = write_time(C, V_RECIPROCAL1);
  localparam int W_CORRECTION1 = write_time(C, V_CORRECTION1);
  localparam int W_RECIPROCAL2 = write_time(C, V_RECIPROCAL2);
  localparam int W_GAIN_RAW = write_time(C, V_GAIN_RAW);

  // use times
  localparam int U_ERROR0 = issue_time(C, P_NEWTON0_ERROR);
  localparam int U_SCALE0 = issue_time(C, P_NEWTON0_SCALE);
  localparam int U_ERROR1 = issue_time(C, P_NEWTON1_ERROR);
  localparam int U_SCALE1 = issue_time(C, P_NEWTON1_SCALE);
  localparam int U_GAIN = issue_time(C, P_GAIN0);

  // chain lengths
  localparam int D_VARIANCE = depth(W_VARIANCE, W_MANTISSA, II);
  localparam int D_MANTISSA = depth(W_MANTISSA, maximum(maximum(U_ERROR1, U_ERROR0), W_SEED), II);
  localparam int D_LEADING = depth(W_MANTISSA, W_GAIN_RAW, II);
  localparam int D_SEED = depth(W_SEED, maximum(U_ERROR0, U_SCALE0), II);
  localparam int D_CORRECTION0 = depth(W_CORRECTION0, U_SCALE0, II);
  localparam int D_RECIPROCAL1 = depth(W_RECIPROCAL1, maximum(U_ERROR1, U_SCALE1), II);
  localparam int D_CORRECTION1 = depth(W_CORRECTION1, U_SCALE1, II);
  localparam int D_RECIPROCAL2 = depth(W_RECIPROCAL2, U_GAIN, II);

  logic signed [43:0]  variance_products;
  logic signed [43:0]  variance_shifted;
  logic signed [43:0]  noise_extended;
  logic signed [43:0]  variance_sum;
  logic [35:0]         variance_clamped;
  logic [30:0]         variance_noise;
  logic [35:0]         variance;
  logic [5:0]          leading;
  logic [23:0]         mantissa;
  logic [17:0]         seed_estimate;
  logic signed [41:0]  error0;
  logic signed [41:0]  error1;
  logic signed [41:0]  scale0;
  logic signed [41:0]  scale1;
  logic [23:0]         correction0;
  logic [23:0]         correction1;
  logic [17:0]         reciprocal1;
  logic [17:0]         reciprocal2;

  logic [D_VARIANCE:0][35:0]    variance_view;
  logic [D_MANTISSA:0][23:0]    mantissa_view;
  logic [D_LEADING:0][5:0]      leading_view;
  logic [D_SEED:0][17:0]        seed_view;
  logic [D_CORRECTION0:0][23:0] correction0_view;
  logic [D_RECIPROCAL1:0][17:0] reciprocal1_view;
  logic [D_CORRECTION1:0][23:0] correction1_view;
  logic [D_RECIPROCAL2:0][17:0] reciprocal2_view;

  // innovation variance
  assign variance_products = 44'(signed'(product[multiplier_of(C, P_S0)]))
                           + 44'(signed'(product[multiplier_of(C, P_S1)]))
                           + 44'(signed'(product[multiplier_of(C, P_S2)]));
  assign variance_noise    = pseudo_float(noise_variance);
  assign variance_shifted  = variance_products >>> 8;
  assign noise_extended    = 44'(variance_noise);
  assign variance_sum      = variance_shifted + noise_extended;

  always_comb begin
    if (variance_sum < 44'sd256) begin
      variance_clamped = VARIANCE_MIN;
    end else if (variance_sum > 44'sd34359738367) begin
      variance_clamped = VARIANCE_MAX;
    end else begin
      variance_clamped = variance_sum[35:0];
    end
  end

  delay_line #(.WIDTH(36), .DEPTH(D_VARIANCE), .WRITE_TIME(W_VARIANCE), .INTERVAL(II)) u_variance (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (variance_clamped),
    .view       (variance_view)
  );

  // normalization
  assign variance = variance_view[tap(W_VARIANCE, W_MANTISSA, II) + 1];

  always_comb begin
    leading = 6'd0;
    for (int bit_index = 0; bit_index < 36; bit_index++) begin
      if (variance[bit_index]) begin
        leading = 6'(bit_index);
      end
    end
  end

  always_comb begin
    if (leading >= 6'd22) begin
      mantissa = 24'(variance >> (leading - 6'd22));
    end else begin
      mantissa = 24'(variance << (6'd22 - leading));
    end
  end

  delay_line #(.WIDTH(24), .DEPTH(D_MANTISSA), .WRITE_TIME(W_MANTISSA), .INTERVAL(II)) u_mantissa (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (mantissa),
    .view       (mantissa_view)
  );

  delay_line #(.WIDTH(6), .DEPTH(D_LEADING), .WRITE_TIME(W_MANTISSA), .INTERVAL(II)) u_leading (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (leading),
    .view       (leading_view)
  );

  // seed table
  assign seed_estimate = seed(mantissa_view[tap(W_MANTISSA, W_SEED, II) + 1][21:17]);

  delay_line #(.WIDTH(18), .DEPTH(D_SEED), .WRITE_TIME(W_SEED), .INTERVAL(II)) u_seed (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (seed_estimate),
    .view       (seed_view)
  );

  // first Newton step
  assign error0      = signed'(product[multiplier_of(C, P_NEWTON0_ERROR)]);
  assign correction0 = correction(error0);

  delay_line #(.WIDTH(24), .DEPTH(D_CORRECTION0), .WRITE_TIME(W_CORRECTION0), .INTERVAL(II)) u_correction0 (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (correction0),
    .view       (correction0_view)
  );

  assign scale0      = signed'(product[multiplier_of(C, P_NEWTON0_SCALE)]);
  assign reciprocal1 = scaled_reciprocal(scale0);

  delay_line #(.WIDTH(18), .DEPTH(D_RECIPROCAL1), .WRITE_TIME(W_RECIPROCAL1), .INTERVAL(II)) u_reciprocal1 (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (reciprocal1),
    .view       (reciprocal1_view)
  );

  // second Newton step
  assign error1      = signed'(product[multiplier_of(C, P_NEWTON1_ERROR)]);
  assign correction1 = correction(error1);

  delay_line #(.WIDTH(24), .DEPTH(D_CORRECTION1), .WRITE_TIME(W_CORRECTION1), .INTERVAL(II)) u_correction1 (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (correction1),
    .view       (correction1_view)
  );

  assign scale1      = signed'(product[multiplier_of(C, P_NEWTON1_SCALE)]);
  assign reciprocal2 = scaled_reciprocal(scale1);

  delay_line #(.WIDTH(18), .DEPTH(D_RECIPROCAL2), .WRITE_TIME(W_RECIPROCAL2), .INTERVAL(II)) u_reciprocal2 (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (reciprocal2),
    .view       (reciprocal2_view)
  );

  // operands at their issue cycles
  assign mantissa_error0   = mantissa_view[tap(W_MANTISSA, U_ERROR0, II) + 1];
  assign seed_error0       = seed_view[tap(W_SEED, U_ERROR0, II) + 1];
  assign correction_scale0 = correction0_view[tap(W_CORRECTION0, U_SCALE0, II) + 1];
  assign seed_scale0       = seed_view[tap(W_SEED, U_SCALE0, II) + 1];
  assign mantissa_error1   = mantissa_view[tap(W_MANTISSA, U_ERROR1, II) + 1];
  assign reciprocal_error1 = reciprocal1_view[tap(W_RECIPROCAL1, U_ERROR1, II) + 1];
  assign correction_scale1 = correction1_view[tap(W_CORRECTION1, U_SCALE1, II) + 1];
  assign reciprocal_scale1 = reciprocal1_view[tap(W_RECIPROCAL1, U_SCALE1, II) + 1];
  assign reciprocal_gain   = reciprocal2_view[tap(W_RECIPROCAL2, U_GAIN, II) + 1];
  assign leading_gain      = leading_view[tap(W_MANTISSA, W_GAIN_RAW, II) + 1];

endmodule

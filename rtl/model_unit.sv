// Model unit of the filter engine. It keeps the modulation phase accumulator, reads the noise word,
// the Bessel rows at the channel's depth and sin/cos of its optical phase ahead of the slot, and the
// harmonic row at the sample's theta after the offer. From these it forms the predicted sample, the
// innovation and the Jacobian row H, issuing its 17 products to the shared array in the cycles
// that the schedule gives, and it places H and the innovation on the array for the filter products.
module model_unit
  import update_schedule_pkg::*;
  import filter_arithmetic_pkg::*;
#(
  parameter int NUM_MULT = 6
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic                        mod_sync_pulse,
  input  logic [31:0]                 theta_step,
  input  logic [15:0]                 theta_offset,
  output logic [7:0]                  theta_now,
  input  logic [15:0]                 offer_sample,
  input  logic [7:0]                  offer_theta,
  input  logic                        channel_active,
  input  logic [4:0]                  grid_phase,
  input  logic [3:0]                  slot_phase,
  input  logic [STAGE_LIMIT-1:0]      stage_valid,
  input  logic                        prefetch_valid,
  input  logic [5:0]                  prefetch_channel,
  input  logic                        offer_accept,
  output logic                        noise_req,
  output logic [5:0]                  noise_addr,
  input  logic [63:0]                 noise_rdata,
  output logic                        bes64_req,
  output logic [8:0]                  bes64_addr,
  input  logic [63:0]                 bes64_rdata,
  output logic                        bes32_req,
  output logic [8:0]                  bes32_addr,
  input  logic [31:0]                 bes32_rdata,
  output logic                        harm_req,
  output logic [7:0]                  harm_addr,
  input  logic [63:0]                 harm_rdata,
  input  logic [45:0]                 prefetch_phase,
  input  logic [31:0]                 prefetch_depth,
  input  logic [31:0]                 prefetch_amplitude,
  output logic [11:0]                 noise_variance,
  output logic [11:0]                 noise_q_phase,
  output logic [11:0]                 noise_q_depth,
  output logic [11:0]                 noise_q_amplitude,
  output logic [NUM_MULT-1:0][23:0]   model_operand_a,
  output logic [NUM_MULT-1:0][17:0]   model_operand_b,
  input  logic [NUM_MULT-1:0][41:0]   product
);

  localparam int C = configuration(NUM_MULT);
  localparam int II = interval(C);

  // write times
  localparam int W_READ = write_time(C, V_PREFETCH_READ);
  localparam int W_NOISE = write_time(C, V_NOISE);
  localparam int W_AMPLITUDE = write_time(C, V_TWO_PI_A);
  localparam int W_BESSEL_READ = write_time(C, V_BESSEL_READ);
  localparam int W_SINE_READ = write_time(C, V_SINE_READ);
  localparam int W_COSINE_READ = write_time(C, V_COSINE_READ);
  localparam int W_BESSEL = write_time(C, V_BESSEL_ROW);
  localparam int W_SINE = write_time(C, V_SINE_PHASE);
  localparam int W_COSINE = write_time(C, V_COSINE_PHASE);
  localparam int W_MEASUREMENT = write_time(C, V_MEASUREMENT);
  localparam int W_HARMONIC = write_time(C, V_HARMONIC_ROW);
  localparam int W_EVEN = write_time(C, V_EVEN);
  localparam int W_ODD = write_time(C, V_ODD);
  localparam int W_EVEN_SLOPE = write_time(C, V_EVEN_SLOPE);
  localparam int W_ODD_SLOPE = write_time(C, V_ODD_SLOPE);
  localparam int W_GAIN_A = write_time(C, V_GAIN_A);
  localparam int W_SLOPE_PHASE = write_time(C, V_SLOPE_PHASE);
  localparam int W_SLOPE_DEPTH = write_time(C, V_SLOPE_DEPTH);
  localparam int W_INNOVATION = write_time(C, V_INNOVATION);
  localparam int W_JACOBIAN_PHASE = write_time(C, V_JACOBIAN_PHASE);
  localparam int W_JACOBIAN_DEPTH = write_time(C, V_JACOBIAN_DEPTH);
  localparam int W_VARIANCE = write_time(C, V_VARIANCE);
  localparam int W_COVARIANCE = write_time(C, V_COVARIANCE);
  localparam int HARMONIC_READ = 1;

  // last uses
  localparam int L_M1 = maximum(maximum(issue_time(C, P_J2_COS2), issue_time(C, P_J1_SIN1)),
                                maximum(issue_time(C, P_J2D_COS2), issue_time(C, P_J1D_SIN1)));
  localparam int L_BESSEL = maximum(L_M1, maximum(W_EVEN, W_EVEN_SLOPE));
  localparam int L_SINE = maximum(maximum(issue_time(C, P_ODD_SIN), issue_time(C, P_EVEN_SIN)), issue_time(C, P_ODDD_SIN));
  localparam int L_COSINE = maximum(maximum(issue_time(C, P_EVEN_COS), issue_time(C, P_ODD_COS)), issue_time(C, P_EVEND_COS));
  localparam int L_AMPLITUDE = maximum(maximum(issue_time(C, P_AMP_GAIN), issue_time(C, P_AMP_PHASE)),
                                       issue_time(C, P_AMP_DEPTH));
  localparam int L_NOISE = maximum(W_MEASUREMENT, W_COVARIANCE);
  localparam int L_EVEN = maximum(issue_time(C, P_EVEN_COS), issue_time(C, P_EVEN_SIN));
  localparam int L_ODD = maximum(issue_time(C, P_ODD_SIN), issue_time(C, P_ODD_COS));
  localparam int L_GAIN_A = maximum(maximum(issue_time(C, P_AMP_GAIN), issue_time(C, P_S2)),
                                    maximum(maximum(issue_time(C, P_PH02), issue_time(C, P_PH12)), issue_time(C, P_PH22)));
  localparam int L_INNOVATION = maximum(maximum(issue_time(C, P_UPDATE_PHASE), issue_time(C, P_UPDATE_DEPTH)),
                                        issue_time(C, P_UPDATE_AMPLITUDE));
  localparam int L_JACOBIAN_PHASE = maximum(maximum(issue_time(C, P_S0), issue_time(C, P_PH00)),
                                            maximum(issue_time(C, P_PH10), issue_time(C, P_PH20)));
  localparam int L_JACOBIAN_DEPTH = maximum(maximum(issue_time(C, P_S1), issue_time(C, P_PH01)),
                                            maximum(issue_time(C, P_PH11), issue_time(C, P_PH21)));

  // chain lengths
  localparam int D_NOISE = depth(W_NOISE, L_NOISE, II);
  localparam int D_VARIANCE = depth(W_NOISE, W_VARIANCE, II);
  localparam int D_AMPLITUDE = depth(W_AMPLITUDE, L_AMPLITUDE, II);
  localparam int D_BESSEL = depth(W_BESSEL, L_BESSEL, II);
  localparam int D_SINE = depth(W_SINE, L_SINE, II);
  localparam int D_COSINE = depth(W_COSINE, L_COSINE, II);
  localparam int D_HARMONIC = depth(W_HARMONIC, L_M1, II);
  localparam int D_MEASUREMENT = depth(W_MEASUREMENT, W_INNOVATION, II);
  localparam int D_EVEN = depth(W_EVEN, L_EVEN, II);
  localparam int D_ODD = depth(W_ODD, L_ODD, II);
  localparam int D_EVEN_SLOPE = depth(W_EVEN_SLOPE, issue_time(C, P_EVEND_COS), II);
  localparam int D_ODD_SLOPE = depth(W_ODD_SLOPE, issue_time(C, P_ODDD_SIN), II);
  localparam int D_GAIN_A = depth(W_GAIN_A, L_GAIN_A, II);
  localparam int D_SLOPE_PHASE = depth(W_SLOPE_PHASE, issue_time(C, P_AMP_PHASE), II);
  localparam int D_SLOPE_DEPTH = depth(W_SLOPE_DEPTH, issue_time(C, P_AMP_DEPTH), II);
  localparam int D_INNOVATION = depth(W_INNOVATION, L_INNOVATION, II);
  localparam int D_JACOBIAN_PHASE = depth(W_JACOBIAN_PHASE, L_JACOBIAN_PHASE, II);
  localparam int D_JACOBIAN_DEPTH = depth(W_JACOBIAN_DEPTH, L_JACOBIAN_DEPTH, II);

  // validity of the update in a cycle relative to its slot strobe
  function automatic logic valid_at(int time_value, logic [STAGE_LIMIT-1:0] stages, logic prefetch);
    return time_value <= 1 ? prefetch : stages[stage_of(time_value, II)];
  endfunction

  logic                         unit_clk;
  logic                         early_valid;

  logic [31:0]                  theta_accumulator;
  logic [15:0]                  theta_sum;

  logic [51:0]                  noise_fields;
  logic [D_NOISE:0][51:0]       noise_view;
  logic [D_VARIANCE:0][11:0]    variance_view;
  logic [95:0]                  bessel_row;
  logic [D_BESSEL:0][95:0]      bessel_view;
  logic [D_SINE:0][15:0]        sine_view;
  logic [D_COSINE:0][15:0]      cosine_view;
  logic [D_HARMONIC:0][63:0]    harmonic_view;

  logic signed [23:0]           amplitude_operand;
  logic signed [26:0]           two_pi_sum;
  logic [23:0]                  two_pi_amplitude;
  logic [D_AMPLITUDE:0][47:0]   amplitude_view;

  logic signed [33:0]           depth_rounded;
  logic signed [11:0]           depth_index;
  logic [8:0]                   bessel_address;
  logic [7:0]                   sine_address;
  logic [7:0]                   cosine_address;

  logic signed [16:0]           measurement;
  logic [D_MEASUREMENT:0][16:0] measurement_view;

  logic [23:0]                  even;
  logic [23:0]                  odd;
  logic [23:0]                  even_slope;
  logic [23:0]                  odd_slope;
  logic [17:0]                  gain_a;
  logic [17:0]                  slope_phase;
  logic [17:0]                  slope_depth;
  logic [17:0]                  innovation;
  logic [17:0]                  jacobian_phase;
  logic [17:0]                  jacobian_depth;

  logic [D_EVEN:0][23:0]           even_view;
  logic [D_ODD:0][23:0]            odd_view;
  logic [D_EVEN_SLOPE:0][23:0]     even_slope_view;
  logic [D_ODD_SLOPE:0][23:0]      odd_slope_view;
  logic [D_GAIN_A:0][17:0]         gain_a_view;
  logic [D_SLOPE_PHASE:0][17:0]    slope_phase_view;
  logic [D_SLOPE_DEPTH:0][17:0]    slope_depth_view;
  logic [D_INNOVATION:0][17:0]     innovation_view;
  logic [D_JACOBIAN_PHASE:0][17:0] jacobian_phase_view;
  logic [D_JACOBIAN_DEPTH:0][17:0] jacobian_depth_view;

  logic [23:0]                  model_a [PRODUCT_COUNT];
  logic [17:0]                  model_b [PRODUCT_COUNT];

  // clocks
  clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (channel_active),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  assign early_valid = prefetch_valid | offer_accept;

  // modulation phase, on the free clock so that it stays locked to mod_sync while idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta_accumulator <= 32'd0;
    end else if (mod_sync_pulse) begin
      theta_accumulator <= 32'd0;
    end else begin
      theta_accumulator <= theta_accumulator + theta_step;
    end
  end

  assign theta_sum = theta_accumulator[31:16] + theta_offset;
  assign theta_now = theta_sum[15:8];

  // noise word
  assign noise_req  = slot_phase == 4'(phase_of(W_READ, II)) && prefetch_valid;
  assign noise_addr = prefetch_channel;

  assign noise_fields = {noise_rdata[63:48], noise_rdata[35:0]};

  delay_line #(.WIDTH(52), .DEPTH(D_NOISE), .WRITE_TIME(W_NOISE), .INTERVAL(II)) u_noise (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (noise_fields),
    .view       (noise_view)
  );

  delay_line #(.WIDTH(12), .DEPTH(D_VARIANCE), .WRITE_TIME(W_NOISE), .INTERVAL(II)) u_variance (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (noise_rdata[47:36]),
    .view       (variance_view)
  );

  assign noise_variance    = variance_view[tap(W_NOISE, W_VARIANCE, II) + 1];
  assign noise_q_phase     = noise_view[tap(W_NOISE, W_COVARIANCE, II) + 1][35:24];
  assign noise_q_depth     = noise_view[tap(W_NOISE, W_COVARIANCE, II) + 1][23:12];
  assign noise_q_amplitude = noise_view[tap(W_NOISE, W_COVARIANCE, II) + 1][11:0];

  // amplitude and 2 pi A by shifts and adds (pi / 2 at 2^-18)
  assign amplitude_operand = signed'(prefetch_amplitude[31:8]);
  assign two_pi_sum = 27'(amplitude_operand)
                    + 27'(amplitude_operand >>> 1)
                    + 27'(amplitude_operand >>> 4)
                    + 27'(amplitude_operand >>> 7)
                    + 27'(amplitude_operand >>> 11)
                    - 27'(amplitude_operand >>> 18);
  assign two_pi_amplitude = saturate24(48'(two_pi_sum));

  delay_line #(.WIDTH(48), .DEPTH(D_AMPLITUDE), .WRITE_TIME(W_AMPLITUDE), .INTERVAL(II)) u_amplitude (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      ({two_pi_amplitude, amplitude_operand}),
    .view       (amplitude_view)
  );

  // table addresses
  assign depth_rounded  = 34'(signed'(prefetch_depth)) + 34'sd2097152;
  assign depth_index    = 12'(depth_rounded >>> 22);
  assign bessel_address = depth_index < 12'sd0 ? 9'd0 : depth_index > 12'sd511 ? 9'd511 : depth_index[8:0];
  assign sine_address   = prefetch_phase[31:24] + 8'(prefetch_phase[23]);
  assign cosine_address = sine_address + 8'd64;

  assign bes64_req  = slot_phase == 4'(phase_of(W_BESSEL_READ, II)) && valid_at(W_BESSEL_READ, stage_valid, prefetch_valid);
  assign bes32_req  = bes64_req;
  assign bes64_addr = bessel_address;
  assign bes32_addr = bessel_address;

  // harmonic memory: sin(phi), cos(phi) ahead of the slot, the theta row after the offer
  always_comb begin
    harm_req  = 1'b0;
    harm_addr = offer_theta;
    if (slot_phase == 4'(phase_of(W_SINE_READ, II))) begin
      harm_req  = valid_at(W_SINE_READ, stage_valid, prefetch_valid);
      harm_addr = sine_address;
    end else if (slot_phase == 4'(phase_of(W_COSINE_READ, II))) begin
      harm_req  = valid_at(W_COSINE_READ, stage_valid, prefetch_valid);
      harm_addr = cosine_address;
    end else if (slot_phase == 4'(HARMONIC_READ)) begin
      harm_req  = offer_accept;
      harm_addr = offer_theta;
    end
  end

  if (phase_of(W_SINE_READ, II) == phase_of(W_COSINE_READ, II)
      || phase_of(W_SINE_READ, II) == HARMONIC_READ
      || phase_of(W_COSINE_READ, II) == HARMONIC_READ) begin : g_harmonic_conflict
    $fatal(1, "harmonic memory read twice in one slot phase");
  end

  // table rows
  assign bessel_row = {bes32_rdata, bes64_rdata};

  delay_line #(.WIDTH(96), .DEPTH(D_BESSEL), .WRITE_TIME(W_BESSEL), .INTERVAL(II)) u_bessel (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (bessel_row),
    .view       (bessel_view)
  );

  delay_line #(.WIDTH(16), .DEPTH(D_SINE), .WRITE_TIME(W_SINE), .INTERVAL(II)) u_sine (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (harm_rdata[15:0]),
    .view       (sine_view)
  );

  delay_line #(.WIDTH(16), .DEPTH(D_COSINE), .WRITE_TIME(W_COSINE), .INTERVAL(II)) u_cosine (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (harm_rdata[15:0]),
    .view       (cosine_view)
  );

  delay_line #(.WIDTH(64), .DEPTH(D_HARMONIC), .WRITE_TIME(W_HARMONIC), .INTERVAL(II)) u_harmonic (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (harm_rdata),
    .view       (harmonic_view)
  );

  // measurement with the channel offset removed
  assign measurement = 17'(signed'(offer_sample)) - 17'(signed'(noise_view[tap(W_NOISE, W_MEASUREMENT, II) + 1][51:36]));

  delay_line #(.WIDTH(17), .DEPTH(D_MEASUREMENT), .WRITE_TIME(W_MEASUREMENT), .INTERVAL(II)) u_measurement (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (measurement),
    .view       (measurement_view)
  );

  // level 1: Bessel sums
  always_comb begin
    logic signed [47:0] j0;
    logic signed [47:0] j1;
    logic signed [47:0] pair;
    logic signed [47:0] total;
    j0 = 48'(signed'(bessel_view[tap(W_BESSEL, W_EVEN, II) + 1][15:0]));
    pair = 48'(signed'(product[multiplier_of(C, P_J2_COS2)])) + 48'(signed'(product[multiplier_of(C, P_J4_COS4)]));
    total = (j0 <<< 6) + (pair >>> 8);
    even = total[23:0];

    pair = 48'(signed'(product[multiplier_of(C, P_J1_SIN1)])) + 48'(signed'(product[multiplier_of(C, P_J3_SIN3)]));
    total = pair >>> 8;
    odd = total[23:0];

    j1 = 48'(signed'(bessel_view[tap(W_BESSEL, W_EVEN_SLOPE, II) + 1][31:16]));
    pair = 48'(signed'(product[multiplier_of(C, P_J2D_COS2)])) + 48'(signed'(product[multiplier_of(C, P_J4D_COS4)]));
    total = -(j1 <<< 6) + (pair >>> 9);
    even_slope = total[23:0];

    pair = 48'(signed'(product[multiplier_of(C, P_J1D_SIN1)])) + 48'(signed'(product[multiplier_of(C, P_J3D_SIN3)]));
    total = pair >>> 9;
    odd_slope = total[23:0];
  end

  delay_line #(.WIDTH(24), .DEPTH(D_EVEN), .WRITE_TIME(W_EVEN), .INTERVAL(II)) u_even (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (even),
    .view       (even_view)
  );

  delay_line #(.WIDTH(24), .DEPTH(D_ODD), .WRITE_TIME(W_ODD), .INTERVAL(II)) u_odd (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (odd),
    .view       (odd_view)
  );

  delay_line #(.WIDTH(24), .DEPTH(D_EVEN_SLOPE), .WRITE_TIME(W_EVEN_SLOPE), .INTERVAL(II)) u_even_slope (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (even_slope),
    .view       (even_slope_view)
  );

  delay_line #(.WIDTH(24), .DEPTH(D_ODD_SLOPE), .WRITE_TIME(W_ODD_SLOPE), .INTERVAL(II)) u_odd_slope (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (odd_slope),
    .view       (odd_slope_view)
  );

  // level 2: rotation by the optical phase
  always_comb begin
    logic signed [47:0] total;
    total = 48'(signed'(product[multiplier_of(C, P_EVEN_COS)])) - 48'(signed'(product[multiplier_of(C, P_ODD_SIN)]));
    gain_a = saturate18(total >>> 20);

    total = -48'(signed'(product[multiplier_of(C, P_EVEN_SIN)])) - 48'(signed'(product[multiplier_of(C, P_ODD_COS)]));
    slope_phase = saturate18(total >>> 20);

    total = 48'(signed'(product[multiplier_of(C, P_EVEND_COS)])) - 48'(signed'(product[multiplier_of(C, P_ODDD_SIN)]));
    slope_depth = saturate18(total >>> 20);
  end

  delay_line #(.WIDTH(18), .DEPTH(D_GAIN_A), .WRITE_TIME(W_GAIN_A), .INTERVAL(II)) u_gain_a (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (gain_a),
    .view       (gain_a_view)
  );

  delay_line #(.WIDTH(18), .DEPTH(D_SLOPE_PHASE), .WRITE_TIME(W_SLOPE_PHASE), .INTERVAL(II)) u_slope_phase (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (slope_phase),
    .view       (slope_phase_view)
  );

  delay_line #(.WIDTH(18), .DEPTH(D_SLOPE_DEPTH), .WRITE_TIME(W_SLOPE_DEPTH), .INTERVAL(II)) u_slope_depth (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (slope_depth),
    .view       (slope_depth_view)
  );

  // level 3: amplitude, prediction and innovation
  always_comb begin
    logic signed [47:0] scaled;
    logic signed [47:0] total;
    scaled = 48'(signed'(measurement_view[tap(W_MEASUREMENT, W_INNOVATION, II) + 1])) <<< 23;
    total = scaled - 48'(signed'(product[multiplier_of(C, P_AMP_GAIN)]));
    innovation = saturate18(total >>> 22);

    total = 48'(signed'(product[multiplier_of(C, P_AMP_PHASE)]));
    jacobian_phase = saturate18(total >>> 24);

    total = 48'(signed'(product[multiplier_of(C, P_AMP_DEPTH)]));
    jacobian_depth = saturate18(total >>> 22);
  end

  delay_line #(.WIDTH(18), .DEPTH(D_INNOVATION), .WRITE_TIME(W_INNOVATION), .INTERVAL(II)) u_innovation (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (innovation),
    .view       (innovation_view)
  );

  delay_line #(.WIDTH(18), .DEPTH(D_JACOBIAN_PHASE), .WRITE_TIME(W_JACOBIAN_PHASE), .INTERVAL(II)) u_jacobian_phase (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (jacobian_phase),
    .view       (jacobian_phase_view)
  );

  delay_line #(.WIDTH(18), .DEPTH(D_JACOBIAN_DEPTH), .WRITE_TIME(W_JACOBIAN_DEPTH), .INTERVAL(II)) u_jacobian_depth (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .early_valid (early_valid),
    .stage_valid (stage_valid),
    .slot_phase (slot_phase),
    .value      (jacobian_depth),
    .view       (jacobian_depth_view)
  );

  // operands owned by the model unit
  always_comb begin
    logic [95:0] row;
    logic [63:0] harmonic;
    logic [15:0] sine;
    logic [15:0] cosine;

    for (int p = 0; p < PRODUCT_COUNT; p++) begin
      model_a[p] = '0;
      model_b[p] = '0;
    end

    // level 1: J and its depth slope with the theta harmonics
    row = bessel_view[tap(W_BESSEL, issue_time(C, P_J2_COS2), II) + 1];
    harmonic = harmonic_view[tap(W_HARMONIC, issue_time(C, P_J2_COS2), II) + 1];
    model_a[P_J2_COS2] = 24'(signed'(row[47:32]));
    model_b[P_J2_COS2] = 18'(signed'(harmonic[31:16]));
    row = bessel_view[tap(W_BESSEL, issue_time(C, P_J4_COS4), II) + 1];
    harmonic = harmonic_view[tap(W_HARMONIC, issue_time(C, P_J4_COS4), II) + 1];
    model_a[P_J4_COS4] = 24'(signed'(row[79:64]));
    model_b[P_J4_COS4] = 18'(signed'(harmonic[63:48]));
    row = bessel_view[tap(W_BESSEL, issue_time(C, P_J1_SIN1), II) + 1];
    harmonic = harmonic_view[tap(W_HARMONIC, issue_time(C, P_J1_SIN1), II) + 1];
    model_a[P_J1_SIN1] = 24'(signed'(row[31:16]));
    model_b[P_J1_SIN1] = 18'(signed'(harmonic[15:0]));
    row = bessel_view[tap(W_BESSEL, issue_time(C, P_J3_SIN3), II) + 1];
    harmonic = harmonic_view[tap(W_HARMONIC, issue_time(C, P_J3_SIN3), II) + 1];
    model_a[P_J3_SIN3] = 24'(signed'(row[63:48]));
    model_b[P_J3_SIN3] = 18'(signed'(harmonic[47:32]));
    row = bessel_view[tap(W_BESSEL, issue_time(C, P_J2D_COS2), II) + 1];
    harmonic = harmonic_view[tap(W_HARMONIC, issue_time(C, P_J2D_COS2), II) + 1];
    model_a[P_J2D_COS2] = 24'(signed'(row[31:16])) - 24'(signed'(row[63:48]));
    model_b[P_J2D_COS2] = 18'(signed'(harmonic[31:16]));
    row = bessel_view[tap(W_BESSEL, issue_time(C, P_J4D_COS4), II) + 1];
    harmonic = harmonic_view[tap(W_HARMONIC, issue_time(C, P_J4D_COS4), II) + 1];
    model_a[P_J4D_COS4] = 24'(signed'(row[63:48])) - 24'(signed'(row[95:80]));
    model_b[P_J4D_COS4] = 18'(signed'(harmonic[63:48]));
    row = bessel_view[tap(W_BESSEL, issue_time(C, P_J1D_SIN1), II) + 1];
    harmonic = harmonic_view[tap(W_HARMONIC, issue_time(C, P_J1D_SIN1), II) + 1];
    model_a[P_J1D_SIN1] = 24'(signed'(row[15:0])) - 24'(signed'(row[47:32]));
    model_b[P_J1D_SIN1] = 18'(signed'(harmonic[15:0]));
    row = bessel_view[tap(W_BESSEL, issue_time(C, P_J3D_SIN3), II) + 1];
    harmonic = harmonic_view[tap(W_HARMONIC, issue_time(C, P_J3D_SIN3), II) + 1];
    model_a[P_J3D_SIN3] = 24'(signed'(row[47:32])) - 24'(signed'(row[79:64]));
    model_b[P_J3D_SIN3] = 18'(signed'(harmonic[47:32]));

    // level 2: sums with sin and cos of the optical phase
    sine = sine_view[tap(W_SINE, issue_time(C, P_ODD_SIN), II) + 1];
    cosine = cosine_view[tap(W_COSINE, issue_time(C, P_EVEN_COS), II) + 1];
    model_a[P_EVEN_COS] = even_view[tap(W_EVEN, issue_time(C, P_EVEN_COS), II) + 1];
    model_b[P_EVEN_COS] = 18'(signed'(cosine));
    model_a[P_ODD_SIN] = odd_view[tap(W_ODD, issue_time(C, P_ODD_SIN), II) + 1];
    model_b[P_ODD_SIN] = 18'(signed'(sine));
    sine = sine_view[tap(W_SINE, issue_time(C, P_EVEN_SIN), II) + 1];
    cosine = cosine_view[tap(W_COSINE, issue_time(C, P_ODD_COS), II) + 1];
    model_a[P_EVEN_SIN] = even_view[tap(W_EVEN, issue_time(C, P_EVEN_SIN), II) + 1];
    model_b[P_EVEN_SIN] = 18'(signed'(sine));
    model_a[P_ODD_COS] = odd_view[tap(W_ODD, issue_time(C, P_ODD_COS), II) + 1];
    model_b[P_ODD_COS] = 18'(signed'(cosine));
    sine = sine_view[tap(W_SINE, issue_time(C, P_ODDD_SIN), II) + 1];
    cosine = cosine_view[tap(W_COSINE, issue_time(C, P_EVEND_COS), II) + 1];
    model_a[P_EVEND_COS] = even_slope_view[tap(W_EVEN_SLOPE, issue_time(C, P_EVEND_COS), II) + 1];
    model_b[P_EVEND_COS] = 18'(signed'(cosine));
    model_a[P_ODDD_SIN] = odd_slope_view[tap(W_ODD_SLOPE, issue_time(C, P_ODDD_SIN), II) + 1];
    model_b[P_ODDD_SIN] = 18'(signed'(sine));

    // level 3: amplitude
    model_a[P_AMP_GAIN] = amplitude_view[tap(W_AMPLITUDE, issue_time(C, P_AMP_GAIN), II) + 1][23:0];
    model_b[P_AMP_GAIN] = gain_a_view[tap(W_GAIN_A, issue_time(C, P_AMP_GAIN), II) + 1];
    model_a[P_AMP_PHASE] = amplitude_view[tap(W_AMPLITUDE, issue_time(C, P_AMP_PHASE), II) + 1][47:24];
    model_b[P_AMP_PHASE] = slope_phase_view[tap(W_SLOPE_PHASE, issue_time(C, P_AMP_PHASE), II) + 1];
    model_a[P_AMP_DEPTH] = amplitude_view[tap(W_AMPLITUDE, issue_time(C, P_AMP_DEPTH), II) + 1][23:0];
    model_b[P_AMP_DEPTH] = slope_depth_view[tap(W_SLOPE_DEPTH, issue_time(C, P_AMP_DEPTH), II) + 1];

    // Jacobian row for P * H' and the innovation variance
    model_b[P_PH00] = jacobian_phase_view[tap(W_JACOBIAN_PHASE, issue_time(C, P_PH00), II) + 1];
    model_b[P_PH10] = jacobian_phase_view[tap(W_JACOBIAN_PHASE, issue_time(C, P_PH10), II) + 1];
    model_b[P_PH20] = jacobian_phase_view[tap(W_JACOBIAN_PHASE, issue_time(C, P_PH20), II) + 1];
    model_b[P_S0] = jacobian_phase_view[tap(W_JACOBIAN_PHASE, issue_time(C, P_S0), II) + 1];
    model_b[P_PH01] = jacobian_depth_view[tap(W_JACOBIAN_DEPTH, issue_time(C, P_PH01), II) + 1];
    model_b[P_PH11] = jacobian_depth_view[tap(W_JACOBIAN_DEPTH, issue_time(C, P_PH11), II) + 1];
    model_b[P_PH21] = jacobian_depth_view[tap(W_JACOBIAN_DEPTH, issue_time(C, P_PH21), II) + 1];
    model_b[P_S1] = jacobian_depth_view[tap(W_JACOBIAN_DEPTH, issue_time(C, P_S1), II) + 1];
    model_b[P_PH02] = gain_a_view[tap(W_GAIN_A, issue_time(C, P_PH02), II) + 1];
    model_b[P_PH12] = gain_a_view[tap(W_GAIN_A, issue_time(C, P_PH12), II) + 1];
    model_b[P_PH22] = gain_a_view[tap(W_GAIN_A, issue_time(C, P_PH22), II) + 1];
    model_b[P_S2] = gain_a_view[tap(W_GAIN_A, issue_time(C, P_S2), II) + 1];

    // innovation for the state update
    model_a[P_UPDATE_PHASE] = 24'(signed'(innovation_view[tap(W_INNOVATION, issue_time(C, P_UPDATE_PHASE), II) + 1]));
    model_a[P_UPDATE_DEPTH] = 24'(signed'(innovation_view[tap(W_INNOVATION, issue_time(C, P_UPDATE_DEPTH), II) + 1]));
    model_a[P_UPDATE_AMPLITUDE] = 24'(signed'(innovation_view[tap(W_INNOVATION, issue_time(C, P_UPDATE_AMPLITUDE), II) + 1]));
  end

  // operand select per multiplier, parked between updates
  logic [3:0] operand_phase;

  assign operand_phase = (|stage_valid) ? slot_phase : 4'hF;

  always_comb begin
    for (int m = 0; m < NUM_MULT; m++) begin
      model_operand_a[m] = '0;
      model_operand_b[m] = '0;
      for (int p = 0; p < PRODUCT_COUNT; p++) begin
        if (multiplier_of(C, p) == m && operand_phase == 4'(phase_of(issue_time(C, p), II))) begin
          if (owner_a(p) == OWNER_MODEL) begin
            model_operand_a[m] = model_a[p];
          end
          if (owner_b(p) == OWNER_MODEL) begin
            model_operand_b[m] = model_b[p];
          end
        end
      end
    end
  end

endmodule

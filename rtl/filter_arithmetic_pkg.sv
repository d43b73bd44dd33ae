// Fixed-point functions shared by the engine units
package filter_arithmetic_pkg;

  // 12-bit noise and variance code: mantissa [6:0] shifted left by exponent [11:7], held at 24
  function automatic logic [30:0] pseudo_float(logic [11:0] code);
    logic [4:0] exponent;
    exponent = (code[11:7] > 5'd24) ? 5'd24 : code[11:7];
    return 31'(code[6:0]) << exponent;
  endfunction

  function automatic logic [17:0] saturate18(logic signed [47:0] value);
    if (value > 48'sd131071) begin
      return 18'h1FFFF;
    end else if (value < -48'sd131072) begin
      return 18'h20000;
    end else begin
      return value[17:0];
    end
  endfunction

  function automatic logic [23:0] saturate24(logic signed [47:0] value);
    if (value > 48'sd8388607) begin
      return 24'h7FFFFF;
    end else if (value < -48'sd8388608) begin
      return 24'h800000;
    end else begin
      return value[23:0];
    end
  endfunction

  function automatic logic [31:0] saturate32(logic signed [47:0] value);
    if (value > 48'sd2147483647) begin
      return 32'h7FFF_FFFF;
    end else if (value < -48'sd2147483648) begin
      return 32'h8000_0000;
    end else begin
      return value[31:0];
    end
  endfunction

  // Newton step: 2 - m * x with the product at 2^-39, result at 2^-22
  function automatic logic [23:0] correction(logic signed [41:0] error);
    logic signed [47:0] difference;
    difference = (48'sd1 <<< 40) - 48'(error);
    return saturate24(difference >>> 17);
  endfunction

  // Newton step: x * (2 - m * x) back to 2^-39 scale
  function automatic logic [17:0] scaled_reciprocal(logic signed [41:0] scaled);
    return saturate18(48'(scaled) >>> 22);
  endfunction

  // position above the highest bit that differs from the sign bit
  function automatic logic [5:0] significant_bits(logic signed [41:0] value);
    logic [41:0] magnitude;
    logic [5:0]  count;
    magnitude = value[41] ? ~value : value;
    count = 6'd0;
    for (int bit_index = 0; bit_index < 42; bit_index++) begin
      if (magnitude[bit_index]) begin
        count = 6'(bit_index + 1);
      end
    end
    return count;
  endfunction

endpackage

// Integer and fixed-point converter lane

module csv_convert_lane (
  input  logic clk,
  input  logic rst_n,
  input  logic request_valid,
  input  logic [127:0] request_bytes,
  input  logic [4:0] request_length,
  input  logic [2:0] request_type,
  input  logic [3:0] request_scale,
  input  logic request_bad,
  output logic [63:0] result_value,
  output logic result_malformed
);

  // A value of 19 digits always fits in 64 bits unsigned; any digit above is an overflow.
  localparam int DIGITS = 19;

  function automatic logic [63:0] power_of_ten(input int exponent);
    logic [63:0] power;
    power = 64'd1;
    for (int step = 0; step < exponent; step++) begin
      power = power * 64'd10;
    end
    return power;
  endfunction

  // select a digit multiple of a constant weight
  function automatic logic [63:0] digit_term(input logic [3:0] digit, input logic [63:0] weight);
    logic [63:0] term;
    term = '0;
    for (int value = 1; value < 10; value++) begin
      if (digit == 4'(value)) begin
        term = weight * 64'(value);
      end
    end
    return term;
  endfunction

  // stage 6: classify the bytes

  logic [15:0] in_range;
  logic [15:0] is_digit;
  logic [15:0] is_point;
  logic [15:0] is_other;
  logic [15:0][3:0] nibble;
  logic has_sign;
  logic negative;

  always_comb begin
    has_sign = (request_length != 5'd0) && (request_bytes[7:0] == 8'h2B || request_bytes[7:0] == 8'h2D);
    negative = (request_length != 5'd0) && request_bytes[7:0] == 8'h2D;
    for (int i = 0; i < 16; i++) begin
      in_range[i] = 5'(i) < request_length;
      is_digit[i] = in_range[i] && request_bytes[8*i+4 +: 4] == 4'h3 && request_bytes[8*i +: 4] <= 4'd9;
      is_point[i] = in_range[i] && request_bytes[8*i +: 8] == 8'h2E;
      is_other[i] = in_range[i] && !is_digit[i] && !is_point[i] && !(i == 0 && has_sign);
      nibble[i] = is_digit[i] ? request_bytes[8*i +: 4] : 4'd0;
    end
  end

  // locate the point
  logic [15:0] point_seen;
  logic [15:0] point_first;
  logic [3:0] point_index;
  logic has_point;
  logic two_points;
  logic seen;

  always_comb begin
    seen = 1'b0;
    for (int i = 0; i < 16; i++) begin
      seen = seen | is_point[i];
      point_seen[i] = seen;
    end
    point_first = is_point & ~{point_seen[14:0], 1'b0};
    two_points = |(is_point & {point_seen[14:0], 1'b0});
    has_point = point_seen[15];
    point_index = '0;
    for (int i = 0; i < 16; i++) begin
      point_index = point_index | ({4{point_first[i]}} & 4'(i));
    end
  end

  // check the syntax and the fraction length
  logic is_integer;
  logic [3:0] scale;
  logic [4:0] point_position;
  logic [4:0] fraction_digits;
  logic [4:0] shift;
  logic syntax_bad;

  always_comb begin
    is_integer = request_type == csv_pkg::TYPE_INTEGER;
    scale = is_integer ? 4'd0 : request_scale;
    point_position = has_point ? {1'b0, point_index} : request_length;
    fraction_digits = has_point ? request_length - 5'd1 - {1'b0, point_index} : 5'd0;
    shift = {1'b0, scale} + point_position - 5'd1;
    syntax_bad = request_bad || (|is_other) || two_points || (is_integer && has_point) || !(|is_digit) || fraction_digits > {1'b0, scale};
  end

  // close the gap left by the point
  logic [15:0][3:0] packed_digits;
  logic [63:0] digit_string;

  always_comb begin
    for (int j = 0; j < 15; j++) begin
      packed_digits[j] = point_seen[j] ? nibble[j+1] : nibble[j];
    end
    packed_digits[15] = point_seen[15] ? 4'd0 : nibble[15];
    for (int j = 0; j < 16; j++) begin
      digit_string[4*(15-j) +: 4] = packed_digits[j];
    end
  end

  // weight the digits by the shift
  logic [135:0] weighted;
  logic [DIGITS-1:0][3:0] digit_weighted;
  logic digits_high;

  always_comb begin
    weighted = {72'd0, digit_string} << {shift, 2'b00};
    for (int w = 0; w < DIGITS; w++) begin
      digit_weighted[w] = weighted[4*(w+15) +: 4];
    end
    digits_high = 1'b0;
    for (int j = 0; j < 12; j++) begin
      digits_high = digits_high | (packed_digits[j] != 4'd0 && shift >= 5'(j + DIGITS));
    end
  end

  logic valid_7;
  logic [DIGITS-1:0][3:0] digits_7;
  logic high_7;
  logic negative_7;
  logic bad_7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_7 <= 1'b0;
    end else begin
      valid_7 <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      digits_7 <= digit_weighted;
      high_7 <= digits_high;
      negative_7 <= negative;
      bad_7 <= syntax_bad;
    end
  end

  // stage 7: sum one row per digit
  logic [DIGITS-1:0][63:0] terms;
  logic [63:0] partial_sum;
  logic [63:0] partial_carry;

  always_comb begin
    for (int w = 0; w < DIGITS; w++) begin
      terms[w] = digit_term(digits_7[w], power_of_ten(w));
    end
  end

  csv_carry_save_tree #(
    .ROWS(DIGITS),
    .WIDTH(64)
  ) u_terms (
    .rows(terms),
    .sum(partial_sum),
    .carry(partial_carry)
  );

  logic valid_8;
  logic [63:0] sum_8;
  logic [63:0] carry_8;
  logic high_8;
  logic negative_8;
  logic bad_8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_8 <= 1'b0;
    end else begin
      valid_8 <= valid_7;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_7) begin
      sum_8 <= partial_sum;
      carry_8 <= partial_carry;
      high_8 <= high_7;
      negative_8 <= negative_7;
      bad_8 <= bad_7;
    end
  end

  // stage 8: add, check the range, apply the sign
  logic [63:0] magnitude;
  logic overflow;
  logic malformed;

  always_comb begin
    magnitude = sum_8 + carry_8;
    overflow = high_8 || (magnitude[63] && (!negative_8 || (|magnitude[62:0])));
    malformed = bad_8 || overflow;
  end

  always_ff @(posedge clk) begin
    if (valid_8) begin
      result_value <= malformed ? 64'd0 : (negative_8 ? -magnitude : magnitude);
      result_malformed <= malformed;
    end
  end

endmodule

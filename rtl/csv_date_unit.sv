// Date and timestamp converter

module csv_date_unit (
  input  logic clk,
  input  logic rst_n,
  input  logic request_valid,
  input  logic [255:0] request_bytes,
  input  logic [5:0] request_length,
  input  logic [2:0] request_type,
  input  logic request_bad,
  output logic [63:0] result_value,
  output logic result_malformed
);

  // Days are counted from 0000-01-01 so that every sum stays positive.
  localparam logic [21:0] EPOCH_DAYS = 22'd719528;
  localparam logic [63:0] MICROSECONDS_PER_DAY = 64'd86400000000;
  localparam logic [63:0] DAY_MASK = 64'h3F_FFFF;

  // Microseconds per day in signed digits: 2^36 + 2^34 + 2^29 - 2^25 - 2^21 - 2^19 - 2^15 - 2^13.
  // Each negative term is added as the inverted day count, and the constant row takes the difference.
  localparam logic [63:0] MICROSECOND_OFFSET = 64'd0 - 64'(EPOCH_DAYS) * MICROSECONDS_PER_DAY
    - (DAY_MASK << 25) - (DAY_MASK << 21) - (DAY_MASK << 19) - (DAY_MASK << 15) - (DAY_MASK << 13);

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

  // give the days before each month, less a year for January and February, plus the fixed offset
  function automatic logic [21:0] month_days(input logic [3:0] month);
    logic [21:0] days;
    case (month)
      4'd1: days = 22'h3F_FFFF;
      4'd2: days = 22'd30;
      4'd3: days = 22'd58;
      4'd4: days = 22'd89;
      4'd5: days = 22'd119;
      4'd6: days = 22'd150;
      4'd7: days = 22'd180;
      4'd8: days = 22'd211;
      4'd9: days = 22'd242;
      4'd10: days = 22'd272;
      4'd11: days = 22'd303;
      4'd12: days = 22'd333;
      default: days = 22'd0;
    endcase
    return days;
  endfunction

  // stage 6: check the shape
  logic [31:0] is_digit;
  logic [31:0][3:0] nibble;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      is_digit[i] = request_bytes[8*i+4 +: 4] == 4'h3 && request_bytes[8*i +: 4] <= 4'd9;
      nibble[i] = request_bytes[8*i +: 4];
    end
  end

  function automatic logic byte_is(input logic [255:0] bytes, input int position, input logic [7:0] value);
    return bytes[8*position +: 8] == value;
  endfunction

  logic is_date;
  logic date_shape;
  logic time_shape;
  logic dot;
  logic [27:20] fraction_run;
  logic [27:19] zone;
  logic tail_ok;
  logic shape_ok;
  logic run;

  always_comb begin
    is_date = request_type == csv_pkg::TYPE_DATE;
    date_shape = (&is_digit[3:0]) && (&is_digit[6:5]) && (&is_digit[9:8]) && byte_is(request_bytes, 4, 8'h2D) && byte_is(request_bytes, 7, 8'h2D);
    time_shape = (byte_is(request_bytes, 10, 8'h54) || byte_is(request_bytes, 10, 8'h20)) && (&is_digit[12:11]) && (&is_digit[15:14]) && (&is_digit[18:17]) && byte_is(request_bytes, 13, 8'h3A) && byte_is(request_bytes, 16, 8'h3A);
    dot = byte_is(request_bytes, 19, 8'h2E);
    run = 1'b1;
    for (int i = 20; i < 28; i++) begin
      run = run && is_digit[i];
      fraction_run[i] = run;
    end
    for (int i = 19; i < 28; i++) begin
      zone[i] = byte_is(request_bytes, i, 8'h5A);
    end

    // accept 19 bytes, a zone alone, or 1 to 6 fraction digits with an optional zone
    tail_ok = request_length == 6'd19 || (request_length == 6'd20 && zone[19]);
    for (int length = 21; length <= 27; length++) begin
      if (request_length == 6'(length)) begin
        if (length <= 26 && dot && fraction_run[length-1]) begin
          tail_ok = 1'b1;
        end
        if (length >= 22 && dot && fraction_run[length-2] && zone[length-1]) begin
          tail_ok = 1'b1;
        end
      end
    end

    if (is_date) begin
      shape_ok = date_shape && request_length == 6'd10;
    end else begin
      shape_ok = date_shape && time_shape && tail_ok;
    end
  end

  // check the calendar and clock fields
  logic [3:0] year_thousands;
  logic [3:0] year_hundreds;
  logic [3:0] year_tens;
  logic [3:0] year_ones;
  logic [3:0] month;
  logic [3:0] day_tens;
  logic [3:0] day_ones;
  logic month_ok;
  logic long_month;
  logic february;
  logic leap;
  logic day_ok;
  logic clock_ok;
  logic fields_ok;

  always_comb begin
    year_thousands = nibble[0];
    year_hundreds = nibble[1];
    year_tens = nibble[2];
    year_ones = nibble[3];
    day_tens = nibble[8];
    day_ones = nibble[9];
    month_ok = (nibble[5] == 4'd0 && nibble[6] != 4'd0) || (nibble[5] == 4'd1 && nibble[6] <= 4'd2);
    month = nibble[5][0] ? nibble[6] + 4'd10 : nibble[6];
    long_month = month == 4'd1 || month == 4'd3 || month == 4'd5 || month == 4'd7 || month == 4'd8 || month == 4'd10 || month == 4'd12;
    february = month == 4'd2;

    // test for a leap year by the last two digits, or by the first two for a century
    leap = (year_tens[0] ? (year_ones == 4'd2 || year_ones == 4'd6) : (year_ones == 4'd0 || year_ones == 4'd4 || year_ones == 4'd8));
    if (year_tens == 4'd0 && year_ones == 4'd0) begin
      leap = (year_thousands[0] ? (year_hundreds == 4'd2 || year_hundreds == 4'd6) : (year_hundreds == 4'd0 || year_hundreds == 4'd4 || year_hundreds == 4'd8));
    end

    day_ok = 1'b0;
    if (day_tens <= 4'd1) begin
      day_ok = day_tens == 4'd1 || day_ones != 4'd0;
    end else if (day_tens == 4'd2) begin
      day_ok = !february || day_ones <= 4'd8 || leap;
    end else if (day_tens == 4'd3) begin
      day_ok = !february && (day_ones == 4'd0 || (day_ones == 4'd1 && long_month));
    end

    clock_ok = (nibble[11] <= 4'd1 || (nibble[11] == 4'd2 && nibble[12] <= 4'd3)) && nibble[14] <= 4'd5 && nibble[17] <= 4'd5;
    fields_ok = month_ok && day_ok && (is_date || clock_ok);
  end

  // split the year at the century for the leap-day counts
  logic before_march;
  logic borrow;
  logic [6:0] century;
  logic [6:0] year_in_century;
  logic [4:0] century_leaps;
  logic [4:0] year_leaps;

  always_comb begin
    before_march = nibble[5] == 4'd0 && (nibble[6] == 4'd1 || nibble[6] == 4'd2);
    borrow = before_march && year_tens == 4'd0 && year_ones == 4'd0;
    century = {year_thousands, 3'b000} + {2'b00, year_thousands, 1'b0} + {3'b000, year_hundreds} + 7'd4 - {6'd0, borrow};
    year_in_century = {year_tens, 3'b000} + {2'b00, year_tens, 1'b0} + {3'b000, year_ones} - {6'd0, before_march};
    century_leaps = 5'(century >> 2);
    year_leaps = borrow ? 5'd0 : 5'(year_in_century >> 2);
  end

  logic valid_7;
  logic is_date_7;
  logic bad_7;
  logic [3:0][3:0] year_7;
  logic [4:0] century_leaps_7;
  logic [4:0] year_leaps_7;
  logic [3:0] month_7;
  logic [1:0] day_tens_7;
  logic [3:0] day_ones_7;
  logic [5:0][3:0] clock_7;
  logic [5:0][3:0] fraction_7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_7 <= 1'b0;
    end else begin
      valid_7 <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      is_date_7 <= is_date;
      bad_7 <= request_bad || !shape_ok || !fields_ok;
      year_7 <= {year_ones, year_tens, year_hundreds, year_thousands};
      century_leaps_7 <= century_leaps;
      year_leaps_7 <= year_leaps;
      month_7 <= month;
      day_tens_7 <= day_tens[1:0];
      day_ones_7 <= day_ones;
      clock_7 <= {nibble[18], nibble[17], nibble[15], nibble[14], nibble[12], nibble[11]};
      for (int i = 0; i < 6; i++) begin
        fraction_7[i] <= is_digit[20+i] ? nibble[20+i] : 4'd0;
      end
    end
  end

  // stage 7: count the days and the microseconds of the day
  logic [8:0][21:0] day_rows;
  logic [21:0] day_sum;
  logic [21:0] day_carry;
  logic [11:0][36:0] time_rows;
  logic [36:0] time_sum;
  logic [36:0] time_carry;

  always_comb begin
    day_rows[0] = digit_term(year_7[0], 64'd365240)[21:0];
    day_rows[1] = digit_term(year_7[1], 64'd36524)[21:0];
    day_rows[2] = digit_term(year_7[2], 64'd3650)[21:0];
    day_rows[3] = digit_term(year_7[3], 64'd365)[21:0];
    day_rows[4] = {17'd0, century_leaps_7};
    day_rows[5] = {17'd0, year_leaps_7};
    day_rows[6] = month_days(month_7);
    day_rows[7] = digit_term({2'b00, day_tens_7}, 64'd10)[21:0];
    day_rows[8] = {18'd0, day_ones_7};
    time_rows[0] = digit_term(clock_7[0], 64'd36000000000)[36:0];
    time_rows[1] = digit_term(clock_7[1], 64'd3600000000)[36:0];
    time_rows[2] = digit_term(clock_7[2], 64'd600000000)[36:0];
    time_rows[3] = digit_term(clock_7[3], 64'd60000000)[36:0];
    time_rows[4] = digit_term(clock_7[4], 64'd10000000)[36:0];
    time_rows[5] = digit_term(clock_7[5], 64'd1000000)[36:0];
    time_rows[6] = digit_term(fraction_7[0], 64'd100000)[36:0];
    time_rows[7] = digit_term(fraction_7[1], 64'd10000)[36:0];
    time_rows[8] = digit_term(fraction_7[2], 64'd1000)[36:0];
    time_rows[9] = digit_term(fraction_7[3], 64'd100)[36:0];
    time_rows[10] = digit_term(fraction_7[4], 64'd10)[36:0];
    time_rows[11] = {33'd0, fraction_7[5]};
  end

  csv_carry_save_tree #(
    .ROWS(9),
    .WIDTH(22)
  ) u_day_rows (
    .rows(day_rows),
    .sum(day_sum),
    .carry(day_carry)
  );

  csv_carry_save_tree #(
    .ROWS(12),
    .WIDTH(37)
  ) u_time_rows (
    .rows(time_rows),
    .sum(time_sum),
    .carry(time_carry)
  );

  logic valid_8;
  logic is_date_8;
  logic bad_8;
  logic [21:0] days_8;
  logic [36:0] time_8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_8 <= 1'b0;
    end else begin
      valid_8 <= valid_7;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_7) begin
      is_date_8 <= is_date_7;
      bad_8 <= bad_7;
      days_8 <= day_sum + day_carry;
      time_8 <= time_sum + time_carry;
    end
  end

  // stage 8: scale to microseconds and move to the epoch
  logic [63:0] days_wide;
  logic [63:0] days_inverted;
  logic [9:0][63:0] microsecond_rows;
  logic [63:0] microsecond_sum;
  logic [63:0] microsecond_carry;
  logic [63:0] microseconds;
  logic [22:0] epoch_days;

  always_comb begin
    days_wide = {42'd0, days_8};
    days_inverted = {42'd0, ~days_8};
    microsecond_rows[0] = days_wide << 36;
    microsecond_rows[1] = days_wide << 34;
    microsecond_rows[2] = days_wide << 29;
    microsecond_rows[3] = days_inverted << 25;
    microsecond_rows[4] = days_inverted << 21;
    microsecond_rows[5] = days_inverted << 19;
    microsecond_rows[6] = days_inverted << 15;
    microsecond_rows[7] = days_inverted << 13;
    microsecond_rows[8] = {27'd0, time_8};
    microsecond_rows[9] = MICROSECOND_OFFSET;
  end

  csv_carry_save_tree #(
    .ROWS(10),
    .WIDTH(64)
  ) u_microsecond_rows (
    .rows(microsecond_rows),
    .sum(microsecond_sum),
    .carry(microsecond_carry)
  );

  always_comb begin
    microseconds = microsecond_sum + microsecond_carry;
    epoch_days = {1'b0, days_8} - {1'b0, EPOCH_DAYS};
  end

  always_ff @(posedge clk) begin
    if (valid_8) begin
      if (bad_8) begin
        result_value <= 64'd0;
      end else if (is_date_8) begin
        result_value <= {{41{epoch_days[22]}}, epoch_days};
      end else begin
        result_value <= microseconds;
      end
      result_malformed <= bad_8;
    end
  end

endmodule

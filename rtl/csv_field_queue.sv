// Field typing and queue

module csv_field_queue #(
  parameter int DEPTH = 10
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            field_active,
  input  logic [2:0]      field_count,
  input  logic            field_end_only,
  input  logic [3:0]      field_head_index,
  input  logic [6:0]      field_start,
  input  logic [3:0][5:0] field_end,
  input  logic [3:0]      field_first_quote,
  input  logic [3:0]      field_last_quote,
  input  logic [3:0]      field_eor,
  input  logic [3:0]      field_last,
  input  logic [3:0][6:0] field_column,
  input  logic [3:0][5:0] field_stamp,
  output logic [3:0]      field_room,
  output logic [3:0][5:0] schema_column,
  input  logic [3:0][2:0] schema_type,
  input  logic [3:0][3:0] schema_scale,
  input  logic [2:0][2:0] first_type,
  input  logic [2:0][3:0] first_scale,
  output logic [3:0]      visible_valid,
  output logic [3:0]      visible_number,
  output logic [3:0]      visible_date,
  output logic [3:0]      visible_marker,
  output logic [3:0]      visible_last,
  output logic [3:0]      visible_eor,
  output logic [3:0]      visible_needs,
  output logic [3:0]      visible_long,
  output logic [3:0][2:0] visible_type,
  output logic [3:0][3:0] visible_scale,
  output logic [3:0][5:0] visible_column,
  output logic [3:0][5:0] visible_stamp,
  output logic [3:0][3:0] visible_start_word,
  output logic [3:0][4:0] visible_start_byte,
  output logic [3:0][3:0] visible_last_word,
  output logic [3:0][5:0] visible_length,
  input  logic [2:0]      pop_count,
  output logic            busy
);

  localparam int POINTER = $clog2(DEPTH);

  typedef struct packed {
    logic       number;
    logic       date;
    logic       marker;
    logic       last;
    logic       eor;
    logic       needs;
    logic       too_long;
    logic [2:0] slot_type;
    logic [3:0] scale;
    logic [5:0] column;
    logic [5:0] stamp;
    logic [3:0] start_word;
    logic [4:0] start_byte;
    logic [3:0] last_word;
    logic [5:0] length;
  } field_entry_t;

  field_entry_t      typed [4];
  logic [3:0]        present;
  logic [3:0][2:0]   read_type;
  logic [3:0][3:0]   read_scale;
  logic [3:0][POINTER-1:0] write_address;

  field_entry_t      store [DEPTH];
  logic [POINTER-1:0] read_pointer;
  logic [POINTER-1:0] write_pointer;
  logic [POINTER:0]   used;
  logic [POINTER:0]   used_next;
  logic [POINTER-1:0] read_next;
  logic signed [3:0]  change;
  logic [3:0]         room_next;
  logic [3:0][DEPTH-1:0] read_select;

  // wrap a queue index
  function automatic logic [POINTER-1:0] wrap(input logic [POINTER-1:0] base, input logic [2:0] step);
    logic [POINTER:0] sum;
    sum = {1'b0, base} + (POINTER + 1)'(step);
    if (sum >= (POINTER + 1)'(DEPTH)) begin
      sum = sum - (POINTER + 1)'(DEPTH);
    end
    return sum[POINTER-1:0];
  endfunction

  // read the schema from the column register, which comes early, and take entries 0 to 2 for a
  // field that a line end in this cycle restarts
  for (genvar k = 0; k < 4; k++) begin : g_schema
    assign schema_column[k] = field_column[0][5:0] + 6'(k);
    assign present[k] = (field_count > 3'(k));
  end

  always_comb begin
    read_type[0] = schema_type[0];
    read_scale[0] = schema_scale[0];
    for (int k = 1; k < 4; k++) begin
      read_type[k] = schema_type[k];
      read_scale[k] = schema_scale[k];
      for (int m = 0; m < k; m++) begin
        if (field_eor[m]) begin
          read_type[k] = first_type[k - 1 - m];
          read_scale[k] = first_scale[k - 1 - m];
        end
      end
    end
  end

  // type each field
  for (genvar k = 0; k < 4; k++) begin : g_type
    logic              end_only;
    logic signed [7:0] start;
    logic signed [7:0] finish;
    logic [7:0]        raw_length;
    logic              quoted;
    logic signed [7:0] content_start;
    logic signed [7:0] content_last;
    logic [5:0]        content_length;
    logic              has_content;
    logic              fits_number;
    logic              fits_date;
    logic              value_column;
    logic              numeric_type;
    logic              date_type;
    logic              short_date;
    logic              number;
    logic              date;

    assign end_only = field_end_only & (k == 0);

    if (k == 0) begin : g_open
      assign start = 8'($signed(field_start));
    end else begin : g_after
      assign start = $signed({2'b00, field_end[k - 1]}) + 8'sd1;
    end

    assign finish = $signed({2'b00, field_end[k]});
    assign raw_length = 8'(finish - start);
    assign quoted = (raw_length >= 8'd2) & field_first_quote[k] & field_last_quote[k];
    assign content_start = start + $signed({7'd0, quoted});
    assign content_last = finish - 8'sd1 - $signed({7'd0, quoted});
    assign content_length = 6'(raw_length - {6'd0, quoted, 1'b0});

    // test the length limits on the raw length, beside the quote removal
    assign has_content = quoted ? (raw_length != 8'd2) : (raw_length != 8'd0);
    assign fits_number = quoted ? (raw_length <= 8'd18) : (raw_length <= 8'd16);
    assign fits_date = quoted ? (raw_length <= 8'd34) : (raw_length <= 8'd32);

    assign value_column = ~field_column[k][6];
    assign numeric_type = (read_type[k] == csv_pkg::TYPE_INTEGER) | (read_type[k] == csv_pkg::TYPE_FIXED);
    assign date_type = (read_type[k] == csv_pkg::TYPE_DATE) | (read_type[k] == csv_pkg::TYPE_TIMESTAMP);

    // send short dates to a lane as malformed
    // A date or timestamp of fewer than DATE_MIN_BYTES bytes can only be malformed,
    // and the pacing charges it as a boundary, not as a date unit cycle.
    assign short_date = date_type & (raw_length < 8'(csv_pkg::DATE_MIN_BYTES));
    assign number = present[k] & ~end_only & value_column & (numeric_type | short_date);
    assign date = present[k] & ~end_only & value_column & date_type & ~short_date;

    assign typed[k].number = number;
    assign typed[k].date = date;
    assign typed[k].marker = present[k] & ~end_only & field_eor[k] & ~number & ~date;
    assign typed[k].last = field_last[k];
    assign typed[k].eor = field_eor[k];
    assign typed[k].needs = has_content & ((number & fits_number & ~short_date) | (date & fits_date));
    assign typed[k].too_long = (number & (~fits_number | short_date)) | (date & ~fits_date);
    assign typed[k].slot_type = (number | date) ? read_type[k] : csv_pkg::TYPE_SKIP;
    assign typed[k].scale = read_scale[k];
    assign typed[k].column = field_column[k][6] ? 6'd63 : field_column[k][5:0];
    assign typed[k].stamp = field_stamp[k];
    assign typed[k].start_word = field_head_index + 4'(content_start >>> 5);
    assign typed[k].start_byte = content_start[4:0];
    assign typed[k].last_word = field_head_index + 4'(content_last >>> 5);
    assign typed[k].length = typed[k].too_long ? 6'd0 : content_length;
  end

  // Write every free place behind the tail while the locator holds a word. The write enables
  // come from flops that way, and the places past the located fields are written again before
  // they are read.
  for (genvar k = 0; k < 4; k++) begin : g_address
    assign write_address[k] = wrap(write_pointer, 3'(k));
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (field_active & field_room[k]) begin
        store[write_address[k]] <= typed[k];
      end
    end
  end

  assign used_next = used + (POINTER + 1)'(field_count) - (POINTER + 1)'(pop_count);
  assign read_next = wrap(read_pointer, pop_count);

  // room for the locator a cycle ahead, before that cycle's pops
  assign change = $signed({1'b0, field_count}) - $signed({1'b0, pop_count});

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      room_next[k] = 1'b0;
      for (int e = -4; e <= 4; e++) begin
        if (change == 4'(e)) begin
          room_next[k] = (32'($signed({1'b0, used})) + e) <= (DEPTH - 1 - k);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      used <= '0;
      field_room <= 4'd0;
    end else begin
      read_pointer <= read_next;
      write_pointer <= wrap(write_pointer, field_count);
      used <= used_next;
      field_room <= room_next;
    end
  end

  // one-hot read selects of the four oldest entries
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (!rst_n) begin
        read_select[j] <= DEPTH'(1) << j;
      end else begin
        read_select[j] <= DEPTH'(1) << wrap(read_next, 3'(j));
      end
    end
  end

  // show the four oldest entries
  for (genvar j = 0; j < 4; j++) begin : g_visible
    field_entry_t entry;

    always_comb begin
      entry = '0;
      for (int e = 0; e < DEPTH; e++) begin
        entry = entry | (read_select[j][e] ? store[e] : '0);
      end
    end
    assign visible_valid[j] = (used > (POINTER + 1)'(j));
    assign visible_number[j] = entry.number;
    assign visible_date[j] = entry.date;
    assign visible_marker[j] = entry.marker;
    assign visible_last[j] = entry.last;
    assign visible_eor[j] = entry.eor;
    assign visible_needs[j] = entry.needs;
    assign visible_long[j] = entry.too_long;
    assign visible_type[j] = entry.slot_type;
    assign visible_scale[j] = entry.scale;
    assign visible_column[j] = entry.column;
    assign visible_stamp[j] = entry.stamp;
    assign visible_start_word[j] = entry.start_word;
    assign visible_start_byte[j] = entry.start_byte;
    assign visible_last_word[j] = entry.last_word;
    assign visible_length[j] = entry.length;
  end

  assign busy = (used != '0);

  // wait for a full reset before checking
  // Gate-level runs of the top start from random states, so the tile's reset shows a few random
  // cycles before the top's reset reaches it. The four registers on that path cannot show four
  // reset cycles in a row at random, other than as the start of the real reset.
  int reset_cycles = 0;
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 0;
    end else if (reset_cycles < 4) begin
      reset_cycles <= reset_cycles + 1;
    end
    if (!rst_n && reset_cycles >= 3) begin
      reset_seen <= 1'b1;
    end
  end

  // check the queue
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (used_next <= (POINTER + 1)'(DEPTH))
        else $error("field queue overflow");
      assert ((POINTER + 1)'(pop_count) <= used)
        else $error("field queue underflow");
      assert (!(field_count != 3'd0 && !field_active))
        else $error("field located without a word");
      for (int k = 0; k < 4; k++) begin
        assert (!(present[k] && !field_room[k]))
          else $error("field located without room");
      end
    end
  end

endmodule

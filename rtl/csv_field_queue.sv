// Field typing and queue

module csv_field_queue #(
  parameter int DEPTH = 10
) (
  input  logic            clk,
  input  logic            rst_n,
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
  input  logic [3:0][4:0] field_stamp,
  output logic [3:0]      field_room,
  output logic [3:0][5:0] schema_column,
  input  logic [3:0][2:0] schema_type,
  input  logic [3:0][3:0] schema_scale,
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
  output logic [3:0][4:0] visible_stamp,
  output logic [3:0][3:0] visible_start_word,
  output logic [3:0][4:0] visible_start_byte,
  output logic [3:0][3:0] visible_last_word,
  output logic [3:0][5:0] visible_length,
  input  logic [2:0]      pop_count,
  output logic            hold_valid,
  output logic [3:0]      hold_start_word,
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
    logic [4:0] stamp;
    logic [3:0] start_word;
    logic [4:0] start_byte;
    logic [3:0] last_word;
    logic [5:0] length;
  } field_entry_t;

  logic [2:0]        hold_count;
  logic              hold_end_only;
  logic [3:0]        hold_head_index;
  logic [6:0]        hold_start;
  logic [3:0][5:0]   hold_end;
  logic [3:0]        hold_first_quote;
  logic [3:0]        hold_last_quote;
  logic [3:0]        hold_eor;
  logic [3:0]        hold_last;
  logic [3:0][6:0]   hold_column;
  logic [3:0][4:0]   hold_stamp;

  field_entry_t      typed [4];
  logic [3:0]        keep;
  logic [3:0][2:0]   keep_rank;
  logic [2:0]        kept;
  logic [3:0][POINTER-1:0] write_address;

  field_entry_t      store [DEPTH];
  logic [POINTER-1:0] read_pointer;
  logic [POINTER-1:0] write_pointer;
  logic [POINTER:0]   used;
  logic [POINTER:0]   used_next;
  logic [POINTER-1:0] read_next;
  logic [POINTER+1:0] claimed;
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

  // hold the located fields for one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= 3'd0;
    end else begin
      hold_count <= field_count;
    end
  end

  always_ff @(posedge clk) begin
    hold_end_only <= field_end_only;
    hold_head_index <= field_head_index;
    hold_start <= field_start;
    hold_end <= field_end;
    hold_first_quote <= field_first_quote;
    hold_last_quote <= field_last_quote;
    hold_eor <= field_eor;
    hold_last <= field_last;
    hold_column <= field_column;
    hold_stamp <= field_stamp;
  end

  assign hold_valid = (hold_count != 3'd0);
  assign hold_start_word = hold_head_index + {{2{hold_start[6]}}, hold_start[6:5]};

  // type each field
  for (genvar k = 0; k < 4; k++) begin : g_type
    logic              present;
    logic              end_only;
    logic signed [7:0] start;
    logic signed [7:0] finish;
    logic [7:0]        raw_length;
    logic              quoted;
    logic signed [7:0] content_start;
    logic signed [7:0] content_last;
    logic [6:0]        content_length;
    logic              value_column;
    logic              numeric_type;
    logic              date_type;
    logic              number;
    logic              date;

    assign present = (hold_count > 3'(k));
    assign end_only = hold_end_only & (k == 0);

    if (k == 0) begin : g_open
      assign start = 8'($signed(hold_start));
    end else begin : g_after
      assign start = $signed({2'b00, hold_end[k - 1]}) + 8'sd1;
    end

    assign finish = $signed({2'b00, hold_end[k]});
    assign raw_length = 8'(finish - start);
    assign quoted = (raw_length >= 8'd2) & hold_first_quote[k] & hold_last_quote[k];
    assign content_start = start + $signed({7'd0, quoted});
    assign content_last = finish - 8'sd1 - $signed({7'd0, quoted});
    assign content_length = 7'(raw_length - {6'd0, quoted, 1'b0});

    assign schema_column[k] = hold_column[k][5:0];
    assign value_column = ~hold_column[k][6];
    assign numeric_type = (schema_type[k] == csv_pkg::TYPE_INTEGER) | (schema_type[k] == csv_pkg::TYPE_FIXED);
    assign date_type = (schema_type[k] == csv_pkg::TYPE_DATE) | (schema_type[k] == csv_pkg::TYPE_TIMESTAMP);
    assign number = present & ~end_only & value_column & numeric_type;
    assign date = present & ~end_only & value_column & date_type;

    assign typed[k].number = number;
    assign typed[k].date = date;
    assign typed[k].marker = present & ~end_only & hold_eor[k] & ~number & ~date;
    assign typed[k].last = hold_last[k];
    assign typed[k].eor = hold_eor[k];
    assign typed[k].needs = (content_length != 7'd0)
                          & ((number & (content_length <= 7'd16)) | (date & (content_length <= 7'd32)));
    assign typed[k].too_long = (number & (content_length > 7'd16)) | (date & (content_length > 7'd32));
    assign typed[k].slot_type = (number | date) ? schema_type[k] : csv_pkg::TYPE_SKIP;
    assign typed[k].scale = schema_scale[k];
    assign typed[k].column = hold_column[k][6] ? 6'd63 : hold_column[k][5:0];
    assign typed[k].stamp = hold_stamp[k];
    assign typed[k].start_word = hold_head_index + 4'(content_start >>> 5);
    assign typed[k].start_byte = content_start[4:0];
    assign typed[k].last_word = hold_head_index + 4'(content_last >>> 5);
    assign typed[k].length = typed[k].too_long ? 6'd0 : content_length[5:0];

    assign keep[k] = present & (value_column | hold_eor[k] | hold_last[k]);
  end

  // drop fields past the last column that end no record, and pack the rest; the test leaves out the
  // schema so that the write addresses are early
  assign keep_rank[0] = 3'd0;

  for (genvar k = 1; k < 4; k++) begin : g_rank
    assign keep_rank[k] = keep_rank[k - 1] + 3'(keep[k - 1]);
  end

  assign kept = keep_rank[3] + 3'(keep[3]);

  for (genvar k = 0; k < 4; k++) begin : g_address
    assign write_address[k] = wrap(write_pointer, keep_rank[k]);
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (keep[k]) begin
        store[write_address[k]] <= typed[k];
      end
    end
  end

  assign used_next = used + (POINTER + 1)'(kept) - (POINTER + 1)'(pop_count);
  assign read_next = wrap(read_pointer, pop_count);

  // room for the locator a cycle ahead, counting every held field as kept
  assign claimed = {1'b0, used} + (POINTER + 2)'(hold_count);
  assign change = $signed({1'b0, field_count}) - $signed({1'b0, pop_count});

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      room_next[k] = 1'b0;
      for (int e = -4; e <= 4; e++) begin
        if (change == 4'(e)) begin
          room_next[k] = (32'($signed({1'b0, claimed})) + e) <= (DEPTH - 1 - k);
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
      write_pointer <= wrap(write_pointer, kept);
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

  assign busy = hold_valid | (used != '0);

  // check the queue
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (used_next <= (POINTER + 1)'(DEPTH))
        else $error("field queue overflow");
      assert ((POINTER + 1)'(pop_count) <= used)
        else $error("field queue underflow");
    end
  end

endmodule

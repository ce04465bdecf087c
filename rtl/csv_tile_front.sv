// Tile front half

module csv_tile_front #(
  parameter int LANES = csv_pkg::LANES
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [5:0]           stamp,
  input  logic                 in_valid,
  input  logic [511:0]         in_data,
  input  logic [6:0]           in_count,
  input  logic                 in_last,
  output logic                 in_credit,
  input  logic                 cfg_valid,
  input  logic [7:0]           cfg_addr,
  input  logic [7:0]           cfg_data,
  output logic                 cfg_idle,
  output logic                 issue_valid,
  output logic [LANES-1:0]     lane_valid,
  output logic [LANES*128-1:0] lane_bytes,
  output logic [LANES*5-1:0]   lane_length,
  output logic [LANES*3-1:0]   lane_type,
  output logic [LANES*4-1:0]   lane_scale,
  output logic [LANES-1:0]     lane_bad,
  output logic                 date_valid,
  output logic [255:0]         date_bytes,
  output logic [5:0]           date_length,
  output logic [2:0]           date_type,
  output logic                 date_bad,
  output logic [3:0]           order_valid,
  output logic [11:0]          order_unit,
  output logic [3:0]           order_eor,
  output logic [23:0]          order_column,
  output logic [11:0]          order_type,
  output logic [23:0]          order_stamp,
  output logic                 issue_last,
  output logic                 front_pending,
  input  logic                 issue_allow
);

  // configuration pins
  logic        write_valid;
  logic [7:0]  write_address;
  logic [7:0]  write_data;
  logic [7:0]  delimiter;
  logic [7:0]  quote;
  logic [7:0]  line_end;

  // ingress to classifier
  logic         word_valid;
  logic [255:0] word_data;
  logic [5:0]   word_count;
  logic [31:0]  word_bytes;
  logic         word_last;
  logic [5:0]   word_stamp;
  logic         word_take;
  logic         word_room;
  logic         byte_room;
  logic         ingress_busy;

  // classifier to rank stage
  logic         class_valid;
  logic         class_plain;
  logic [31:0]  class_candidate;
  logic [31:0]  class_candidate_line_end;
  logic [31:0]  class_boundary;
  logic [31:0]  class_line_end;
  logic         class_tail_quote;
  logic [31:0]  class_quote;
  logic [5:0]   class_count;
  logic         class_last;
  logic [5:0]   class_stamp;

  // rank stage to locator
  logic             entry_valid;
  logic [32:0]      entry_boundary;
  logic [32:0]      entry_line_end;
  logic [31:0]      entry_quote;
  logic             entry_previous_quote;
  logic [csv_pkg::RANK_BITS-1:0] entry_rank;
  logic [5:0]       entry_total;
  logic             entry_last;
  logic [5:0]       entry_stamp;
  logic             entry_hold;
  logic             rank_busy;

  // locator to field queue
  logic [3:0]      field_room;
  logic [2:0]      field_count;
  logic            field_end_only;
  logic [3:0]      field_head_index;
  logic [6:0]      field_start;
  logic [3:0][5:0] field_end;
  logic [3:0]      field_first_quote;
  logic [3:0]      field_last_quote;
  logic [3:0]      field_eor;
  logic [3:0]      field_last;
  logic [3:0][6:0] field_column;
  logic [3:0][5:0] field_stamp;
  logic [3:0]      low_word;
  logic            locator_busy;

  // schema reads
  logic [3:0][5:0] schema_column;
  logic [3:0][2:0] schema_type;
  logic [3:0][3:0] schema_scale;
  logic [63:0]     skip_columns;

  // field queue to dispatch
  logic [3:0]      visible_valid;
  logic [3:0]      visible_number;
  logic [3:0]      visible_date;
  logic [3:0]      visible_marker;
  logic [3:0]      visible_last;
  logic [3:0]      visible_eor;
  logic [3:0]      visible_needs;
  logic [3:0]      visible_long;
  logic [3:0][2:0] visible_type;
  logic [3:0][3:0] visible_scale;
  logic [3:0][5:0] visible_column;
  logic [3:0][5:0] visible_stamp;
  logic [3:0][3:0] visible_start_word;
  logic [3:0][4:0] visible_start_byte;
  logic [3:0][3:0] visible_last_word;
  logic [3:0][5:0] visible_length;
  logic [2:0]      pop_count;
  logic [2:0][2:0] first_type;
  logic [2:0][3:0] first_scale;
  logic            queue_busy;

  // dispatch to extractor
  logic                  history_fill;
  logic                  history_shift;
  logic                  history_skip;
  logic [3:0]            history_index;
  logic                  history_second_valid;
  logic                  byte_present;
  logic                  byte_second_present;
  logic                  group_valid;
  logic                  group_last;
  logic [LANES-1:0]      group_lane_valid;
  logic [LANES-1:0][5:0] group_lane_position;
  logic [LANES-1:0][4:0] group_lane_length;
  logic [LANES-1:0][2:0] group_lane_type;
  logic [LANES-1:0][3:0] group_lane_scale;
  logic [LANES-1:0]      group_lane_long;
  logic                  group_date_valid;
  logic [5:0]            group_date_position;
  logic [5:0]            group_date_length;
  logic [2:0]            group_date_type;
  logic                  group_date_long;
  logic [3:0]            group_order_valid;
  logic [3:0][2:0]       group_order_unit;
  logic [3:0]            group_order_eor;
  logic [3:0][5:0]       group_order_column;
  logic [3:0][2:0]       group_order_type;
  logic [3:0][5:0]       group_order_stamp;

  logic work;

  // register the configuration pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= cfg_addr;
    write_data <= cfg_data;
  end

  csv_config_regs u_config (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_data(write_data),
    .delimiter(delimiter),
    .quote(quote),
    .line_end(line_end)
  );

  csv_schema_table u_schema (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_type(write_data[2:0]),
    .write_scale(write_data[7:4]),
    .read_column(schema_column),
    .read_type(schema_type),
    .read_scale(schema_scale),
    .first_type(first_type),
    .first_scale(first_scale),
    .skip_columns(skip_columns)
  );

  // stage 1
  csv_tile_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .stamp(stamp),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_count(in_count),
    .in_last(in_last),
    .in_credit(in_credit),
    .word_take(word_take),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_count(word_count),
    .word_bytes(word_bytes),
    .word_last(word_last),
    .word_stamp(word_stamp),
    .busy(ingress_busy)
  );

  // stage 2
  csv_classifier u_classifier (
    .clk(clk),
    .rst_n(rst_n),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_count(word_count),
    .word_bytes(word_bytes),
    .word_last(word_last),
    .word_stamp(word_stamp),
    .word_room(word_room),
    .byte_room(byte_room),
    .delimiter(delimiter),
    .quote(quote),
    .line_end(line_end),
    .word_take(word_take),
    .class_valid(class_valid),
    .class_plain(class_plain),
    .class_candidate(class_candidate),
    .class_candidate_line_end(class_candidate_line_end),
    .class_boundary(class_boundary),
    .class_line_end(class_line_end),
    .class_tail_quote(class_tail_quote),
    .class_quote(class_quote),
    .class_count(class_count),
    .class_last(class_last),
    .class_stamp(class_stamp)
  );

  csv_boundary_rank u_rank (
    .clk(clk),
    .rst_n(rst_n),
    .class_valid(class_valid),
    .class_plain(class_plain),
    .class_candidate(class_candidate),
    .class_candidate_line_end(class_candidate_line_end),
    .class_boundary(class_boundary),
    .class_line_end(class_line_end),
    .class_tail_quote(class_tail_quote),
    .class_quote(class_quote),
    .class_count(class_count),
    .class_last(class_last),
    .class_stamp(class_stamp),
    .entry_valid(entry_valid),
    .entry_boundary(entry_boundary),
    .entry_line_end(entry_line_end),
    .entry_quote(entry_quote),
    .entry_previous_quote(entry_previous_quote),
    .entry_rank(entry_rank),
    .entry_total(entry_total),
    .entry_last(entry_last),
    .entry_stamp(entry_stamp),
    .hold(entry_hold),
    .busy(rank_busy)
  );

  // stage 3
  csv_field_locator u_locator (
    .clk(clk),
    .rst_n(rst_n),
    .entry_valid(entry_valid),
    .entry_hold(entry_hold),
    .entry_boundary(entry_boundary),
    .entry_line_end(entry_line_end),
    .entry_quote(entry_quote),
    .entry_previous_quote(entry_previous_quote),
    .entry_rank(entry_rank),
    .entry_total(entry_total),
    .entry_last(entry_last),
    .entry_stamp(entry_stamp),
    .word_room(word_room),
    .skip_columns(skip_columns),
    .field_room(field_room),
    .field_count(field_count),
    .field_end_only(field_end_only),
    .field_head_index(field_head_index),
    .field_start(field_start),
    .field_end(field_end),
    .field_first_quote(field_first_quote),
    .field_last_quote(field_last_quote),
    .field_eor(field_eor),
    .field_last(field_last),
    .field_column(field_column),
    .field_stamp(field_stamp),
    .low_word(low_word),
    .busy(locator_busy)
  );

  // hold the four fields that dispatch sees and four more, which the locator may write while its
  // room flag is a cycle old
  csv_field_queue #(
    .DEPTH(8)
  ) u_field_queue (
    .clk(clk),
    .rst_n(rst_n),
    .field_active(locator_busy),
    .field_count(field_count),
    .field_end_only(field_end_only),
    .field_head_index(field_head_index),
    .field_start(field_start),
    .field_end(field_end),
    .field_first_quote(field_first_quote),
    .field_last_quote(field_last_quote),
    .field_eor(field_eor),
    .field_last(field_last),
    .field_column(field_column),
    .field_stamp(field_stamp),
    .field_room(field_room),
    .schema_column(schema_column),
    .schema_type(schema_type),
    .schema_scale(schema_scale),
    .first_type(first_type),
    .first_scale(first_scale),
    .visible_valid(visible_valid),
    .visible_number(visible_number),
    .visible_date(visible_date),
    .visible_marker(visible_marker),
    .visible_last(visible_last),
    .visible_eor(visible_eor),
    .visible_needs(visible_needs),
    .visible_long(visible_long),
    .visible_type(visible_type),
    .visible_scale(visible_scale),
    .visible_column(visible_column),
    .visible_stamp(visible_stamp),
    .visible_start_word(visible_start_word),
    .visible_start_byte(visible_start_byte),
    .visible_last_word(visible_last_word),
    .visible_length(visible_length),
    .pop_count(pop_count),
    .busy(queue_busy)
  );

  // stage 4
  csv_dispatch #(
    .LANES(LANES)
  ) u_dispatch (
    .clk(clk),
    .rst_n(rst_n),
    .issue_allow(issue_allow),
    .visible_valid(visible_valid),
    .visible_number(visible_number),
    .visible_date(visible_date),
    .visible_marker(visible_marker),
    .visible_last(visible_last),
    .visible_eor(visible_eor),
    .visible_needs(visible_needs),
    .visible_long(visible_long),
    .visible_type(visible_type),
    .visible_scale(visible_scale),
    .visible_column(visible_column),
    .visible_stamp(visible_stamp),
    .visible_start_word(visible_start_word),
    .visible_start_byte(visible_start_byte),
    .visible_last_word(visible_last_word),
    .visible_length(visible_length),
    .pop_count(pop_count),
    .low_word(low_word),
    .history_index(history_index),
    .history_second_valid(history_second_valid),
    .byte_present(byte_present),
    .byte_second_present(byte_second_present),
    .history_fill(history_fill),
    .history_shift(history_shift),
    .history_skip(history_skip),
    .group_valid(group_valid),
    .group_last(group_last),
    .group_lane_valid(group_lane_valid),
    .group_lane_position(group_lane_position),
    .group_lane_length(group_lane_length),
    .group_lane_type(group_lane_type),
    .group_lane_scale(group_lane_scale),
    .group_lane_long(group_lane_long),
    .group_date_valid(group_date_valid),
    .group_date_position(group_date_position),
    .group_date_length(group_date_length),
    .group_date_type(group_date_type),
    .group_date_long(group_date_long),
    .group_order_valid(group_order_valid),
    .group_order_unit(group_order_unit),
    .group_order_eor(group_order_eor),
    .group_order_column(group_order_column),
    .group_order_type(group_order_type),
    .group_order_stamp(group_order_stamp)
  );

  // stage 5
  // hold the words from their classification until dispatch moves the history past them, which at
  // one word a cycle takes five words
  csv_extractor #(
    .LANES(LANES),
    .BYTE_DEPTH(5)
  ) u_extractor (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .quote(quote),
    .byte_write(word_take),
    .byte_data(word_data),
    .byte_room(byte_room),
    .history_fill(history_fill),
    .history_shift(history_shift),
    .history_skip(history_skip),
    .history_index(history_index),
    .history_second_valid(history_second_valid),
    .byte_present(byte_present),
    .byte_second_present(byte_second_present),
    .group_valid(group_valid),
    .group_last(group_last),
    .group_lane_valid(group_lane_valid),
    .group_lane_position(group_lane_position),
    .group_lane_length(group_lane_length),
    .group_lane_type(group_lane_type),
    .group_lane_scale(group_lane_scale),
    .group_lane_long(group_lane_long),
    .group_date_valid(group_date_valid),
    .group_date_position(group_date_position),
    .group_date_length(group_date_length),
    .group_date_type(group_date_type),
    .group_date_long(group_date_long),
    .group_order_valid(group_order_valid),
    .group_order_unit(group_order_unit),
    .group_order_eor(group_order_eor),
    .group_order_column(group_order_column),
    .group_order_type(group_order_type),
    .group_order_stamp(group_order_stamp),
    .issue_valid(issue_valid),
    .lane_valid(lane_valid),
    .lane_bytes(lane_bytes),
    .lane_length(lane_length),
    .lane_type(lane_type),
    .lane_scale(lane_scale),
    .lane_bad(lane_bad),
    .date_valid(date_valid),
    .date_bytes(date_bytes),
    .date_length(date_length),
    .date_type(date_type),
    .date_bad(date_bad),
    .order_valid(order_valid),
    .order_unit(order_unit),
    .order_eor(order_eor),
    .order_column(order_column),
    .order_type(order_type),
    .order_stamp(order_stamp),
    .issue_last(issue_last)
  );

  // idle and pending flags
  assign work = ingress_busy | rank_busy | locator_busy | queue_busy | group_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_idle <= 1'b0;
      front_pending <= 1'b0;
    end else begin
      cfg_idle <= ~work;
      front_pending <= work;
    end
  end

endmodule

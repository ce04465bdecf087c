// Field dispatch

module csv_dispatch #(
  parameter int LANES = csv_pkg::LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  issue_allow,
  input  logic [3:0]            visible_valid,
  input  logic [3:0]            visible_number,
  input  logic [3:0]            visible_date,
  input  logic [3:0]            visible_marker,
  input  logic [3:0]            visible_last,
  input  logic [3:0]            visible_eor,
  input  logic [3:0]            visible_needs,
  input  logic [3:0]            visible_long,
  input  logic [3:0][2:0]       visible_type,
  input  logic [3:0][3:0]       visible_scale,
  input  logic [3:0][5:0]       visible_column,
  input  logic [3:0][5:0]       visible_stamp,
  input  logic [3:0][3:0]       visible_start_word,
  input  logic [3:0][4:0]       visible_start_byte,
  input  logic [3:0][3:0]       visible_last_word,
  input  logic [3:0][5:0]       visible_length,
  output logic [2:0]            pop_count,
  input  logic [3:0]            low_word,
  input  logic [3:0]            history_index,
  input  logic                  history_second_valid,
  input  logic                  byte_present,
  input  logic                  byte_second_present,
  output logic                  history_fill,
  output logic                  history_shift,
  output logic                  history_skip,
  output logic                  group_valid,
  output logic                  group_last,
  output logic [LANES-1:0]      group_lane_valid,
  output logic [LANES-1:0][5:0] group_lane_position,
  output logic [LANES-1:0][4:0] group_lane_length,
  output logic [LANES-1:0][2:0] group_lane_type,
  output logic [LANES-1:0][3:0] group_lane_scale,
  output logic [LANES-1:0]      group_lane_long,
  output logic                  group_date_valid,
  output logic [5:0]            group_date_position,
  output logic [5:0]            group_date_length,
  output logic [2:0]            group_date_type,
  output logic                  group_date_long,
  output logic [3:0]            group_order_valid,
  output logic [3:0][2:0]       group_order_unit,
  output logic [3:0]            group_order_eor,
  output logic [3:0][5:0]       group_order_column,
  output logic [3:0][2:0]       group_order_type,
  output logic [3:0][5:0]       group_order_stamp
);

  logic [3:0]      needs;
  logic [3:0]      first;
  logic            any_needs;
  logic [3:0]      base_word;
  logic [3:0]      base_offset;
  logic            base_here;
  logic            base_ahead;
  logic            base_past;
  logic            ready_first;
  logic            ready_second;
  logic [3:0][3:0] near;
  logic [3:0]      covered;
  logic [3:0]      second;
  logic [3:0]      fits;
  logic [3:0][2:0] numbers_before;
  logic [3:0]      date_before;
  logic [3:0]      last_before;
  logic [3:0]      slot_field;
  logic [3:0][2:0] slots_before;
  logic [3:0][2:0] unit;
  logic [3:0][5:0] position;
  logic [3:0]      go;
  logic [3:0]      take;
  logic [3:0]      low_mark;
  logic [3:0]      low_offset;

  // first field that needs bytes sets the two history words
  assign needs = visible_valid & visible_needs;
  assign first[0] = needs[0];

  for (genvar j = 1; j < 4; j++) begin : g_first
    assign first[j] = needs[j] & ~(|needs[j - 1:0]);
  end

  assign any_needs = |needs;

  always_comb begin
    base_word = 4'd0;
    for (int j = 0; j < 4; j++) begin
      base_word = base_word | (first[j] ? visible_start_word[j] : 4'd0);
    end
  end

  assign base_offset = base_word - history_index;
  assign base_here = (base_offset == 4'd0);
  assign base_ahead = (base_offset == 4'd1);
  assign base_past = (base_offset == 4'd2);

  // A group may also start in the first stored word, because the history then moves
  // two words at once. Otherwise a group that ends in the second history word leaves
  // dispatch a cycle without a group whenever the next field starts a word later.
  assign ready_first = base_here
                     | (base_ahead & history_second_valid)
                     | (base_past & history_second_valid & byte_present);
  assign ready_second = base_here ? (history_second_valid | byte_present)
                      : base_ahead ? (history_second_valid & byte_present)
                      : (base_past & history_second_valid & byte_second_present);

  // a field that needs bytes must lie in the two words
  for (genvar f = 0; f < 4; f++) begin : g_near_from
    for (genvar j = 0; j < 4; j++) begin : g_near_to
      if (f < j) begin : g_pair
        assign near[f][j] = (4'(visible_last_word[j] - visible_start_word[f]) <= 4'd1);
      end else begin : g_none
        assign near[f][j] = 1'b0;
      end
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_fits
    logic [3:0] reach;

    for (genvar f = 0; f < 4; f++) begin : g_reach
      assign reach[f] = first[f] & near[f][j];
    end

    assign covered[j] = first[j] | (|reach);
    assign second[j] = (visible_last_word[j] != base_word);
    assign fits[j] = ~needs[j] | (ready_first & covered[j] & (~second[j] | ready_second));
  end

  // count units and slots ahead of each field
  assign numbers_before[0] = 3'd0;
  assign date_before[0] = 1'b0;
  assign last_before[0] = 1'b0;
  assign slots_before[0] = 3'd0;
  assign slot_field = visible_number | visible_date | visible_marker;

  for (genvar j = 1; j < 4; j++) begin : g_before
    assign numbers_before[j] = numbers_before[j - 1] + 3'(visible_number[j - 1]);
    assign date_before[j] = date_before[j - 1] | visible_date[j - 1];
    assign last_before[j] = last_before[j - 1] | visible_last[j - 1];
    assign slots_before[j] = slots_before[j - 1] + 3'(slot_field[j - 1]);
  end

  // close the group at the first field that cannot join
  for (genvar j = 0; j < 4; j++) begin : g_go
    assign go[j] = visible_valid[j]
                 & fits[j]
                 & (~visible_number[j] | (numbers_before[j] < 3'(LANES)))
                 & (~visible_date[j] | ~date_before[j])
                 & ~last_before[j];
  end

  assign take[0] = issue_allow & go[0];

  for (genvar j = 1; j < 4; j++) begin : g_take
    assign take[j] = take[j - 1] & go[j];
  end

  assign pop_count = 3'(take[0]) + 3'(take[1]) + 3'(take[2]) + 3'(take[3]);

  // keep the history from the oldest word still needed
  always_comb begin
    if (any_needs) begin
      low_mark = base_word;
    end else if (visible_valid[0]) begin
      low_mark = visible_start_word[0];
    end else begin
      low_mark = low_word;
    end
  end

  assign low_offset = low_mark - history_index;
  assign history_skip = history_second_valid & byte_present & ~low_offset[3] & (low_offset[2:1] != 2'b00);
  assign history_shift = history_second_valid & (low_mark != history_index) & ~history_skip;
  assign history_fill = ~history_second_valid & byte_present;

  // place fields on units and slots
  for (genvar j = 0; j < 4; j++) begin : g_unit
    always_comb begin
      if (visible_number[j]) begin
        unit[j] = numbers_before[j];
      end else if (visible_date[j]) begin
        unit[j] = csv_pkg::UNIT_DATE;
      end else begin
        unit[j] = csv_pkg::UNIT_MARKER;
      end
    end

    assign position[j] = {visible_start_word[j] != base_word, visible_start_byte[j]};
  end

  // register the group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= take[0];
    end
  end

  // A date or timestamp on a lane is a short one that the lane only flags as
  // malformed, so the lane gets the integer type and the slot keeps the field's.
  logic [3:0][2:0] lane_type;

  for (genvar j = 0; j < 4; j++) begin : g_lane_type
    assign lane_type[j] = (visible_type[j] == csv_pkg::TYPE_DATE) | (visible_type[j] == csv_pkg::TYPE_TIMESTAMP)
                        ? csv_pkg::TYPE_INTEGER
                        : visible_type[j];
  end

  always_ff @(posedge clk) begin
    group_last <= |(take & visible_last);

    for (int l = 0; l < LANES; l++) begin
      group_lane_valid[l] <= 1'b0;
      group_lane_position[l] <= 6'd0;
      group_lane_length[l] <= 5'd0;
      group_lane_type[l] <= 3'd0;
      group_lane_scale[l] <= 4'd0;
      group_lane_long[l] <= 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (take[j] && visible_number[j] && numbers_before[j] == 3'(l)) begin
          group_lane_valid[l] <= 1'b1;
          group_lane_position[l] <= position[j];
          group_lane_length[l] <= visible_length[j][4:0];
          group_lane_type[l] <= lane_type[j];
          group_lane_scale[l] <= visible_scale[j];
          group_lane_long[l] <= visible_long[j];
        end
      end
    end

    group_date_valid <= 1'b0;
    group_date_position <= 6'd0;
    group_date_length <= 6'd0;
    group_date_type <= 3'd0;
    group_date_long <= 1'b0;
    for (int j = 0; j < 4; j++) begin
      if (take[j] && visible_date[j]) begin
        group_date_valid <= 1'b1;
        group_date_position <= position[j];
        group_date_length <= visible_length[j];
        group_date_type <= visible_type[j];
        group_date_long <= visible_long[j];
      end
    end

    for (int p = 0; p < 4; p++) begin
      group_order_valid[p] <= 1'b0;
      group_order_unit[p] <= 3'd0;
      group_order_eor[p] <= 1'b0;
      group_order_column[p] <= 6'd0;
      group_order_type[p] <= 3'd0;
      group_order_stamp[p] <= 6'd0;
      for (int j = 0; j < 4; j++) begin
        if (take[j] && slot_field[j] && slots_before[j] == 3'(p)) begin
          group_order_valid[p] <= 1'b1;
          group_order_unit[p] <= unit[j];
          group_order_eor[p] <= visible_eor[j];
          group_order_column[p] <= visible_column[j];
          group_order_type[p] <= visible_type[j];
          group_order_stamp[p] <= visible_stamp[j];
        end
      end
    end
  end

endmodule

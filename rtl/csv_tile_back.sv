// Tile conversion and output

module csv_tile_back #(
  parameter int LANES = csv_pkg::LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [5:0] stamp,
  input  logic issue_valid,
  input  logic [LANES-1:0] lane_valid,
  input  logic [LANES-1:0][127:0] lane_bytes,
  input  logic [LANES-1:0][4:0] lane_length,
  input  logic [LANES-1:0][2:0] lane_type,
  input  logic [LANES-1:0][3:0] lane_scale,
  input  logic [LANES-1:0] lane_bad,
  input  logic date_valid,
  input  logic [255:0] date_bytes,
  input  logic [5:0] date_length,
  input  logic [2:0] date_type,
  input  logic date_bad,
  input  logic [3:0] order_valid,
  input  logic [3:0][2:0] order_unit,
  input  logic [3:0] order_eor,
  input  logic [3:0][5:0] order_column,
  input  logic [3:0][2:0] order_type,
  input  logic [3:0][5:0] order_stamp,
  input  logic issue_last,
  input  logic front_pending,
  output logic issue_allow,
  output logic out_valid,
  output logic [511:0] out_data,
  output logic [95:0] out_user,
  output logic out_last,
  output logic [5:0] out_due,
  input  logic out_credit
);

  // Beats of the output store, the open beat included. Five is the least that keeps issue_allow
  // high at the full rate, because the three groups that are not yet visible may each end a stream.
  localparam int OUT_DEPTH = 5;
  localparam int HELD_WIDTH = $clog2(OUT_DEPTH + 1);

  // converter lanes
  logic [LANES-1:0][63:0] lane_value;
  logic [LANES-1:0] lane_malformed;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    csv_convert_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .request_valid(issue_valid && lane_valid[l]),
      .request_bytes(lane_bytes[l]),
      .request_length(lane_length[l]),
      .request_type(lane_type[l]),
      .request_scale(lane_scale[l]),
      .request_bad(lane_bad[l]),
      .result_value(lane_value[l]),
      .result_malformed(lane_malformed[l])
    );
  end

  logic [63:0] date_value;
  logic date_malformed;

  csv_date_unit u_date (
    .clk(clk),
    .rst_n(rst_n),
    .request_valid(issue_valid && date_valid),
    .request_bytes(date_bytes),
    .request_length(date_length),
    .request_type(date_type),
    .request_bad(date_bad),
    .result_value(date_value),
    .result_malformed(date_malformed)
  );

  // carry the order beside the converters
  logic [3:1] group_valid;
  logic [3:1] group_last;
  logic [3:1][3:0] slot_valid;
  logic [3:1][3:0][2:0] slot_unit;
  logic [3:1][3:0] slot_eor;
  logic [3:1][3:0][5:0] slot_column;
  logic [3:1][3:0][2:0] slot_type;
  logic [3:1][3:0][5:0] slot_stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= '0;
      group_last <= '0;
      slot_valid <= '0;
    end else begin
      group_valid <= {group_valid[2:1], issue_valid};
      group_last <= {group_last[2:1], issue_valid && issue_last};
      slot_valid <= {slot_valid[2:1], issue_valid ? order_valid : 4'b0000};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      slot_unit[1] <= order_unit;
      slot_eor[1] <= order_eor;
      slot_column[1] <= order_column;
      slot_type[1] <= order_type;
      slot_stamp[1] <= order_stamp;
    end
    for (int s = 2; s <= 3; s++) begin
      if (group_valid[s-1]) begin
        slot_unit[s] <= slot_unit[s-1];
        slot_eor[s] <= slot_eor[s-1];
        slot_column[s] <= slot_column[s-1];
        slot_type[s] <= slot_type[s-1];
        slot_stamp[s] <= slot_stamp[s-1];
      end
    end
  end

  // stamp each group with the due stamp of its first slot
  // A slot is due by the stamp of its beat plus one cycle for each dispatch cycle of that beat
  // beyond six, as the latency bound allows. The dispatch cycles before a slot are counted as
  // the slots of its beat ahead of it, three to a cycle (run_thirds, with run_rest left over),
  // for the beat that the last slot so far came from.
  logic [5:0] run_stamp;
  logic [4:0] run_thirds;
  logic [1:0] run_rest;
  logic [5:0] last_stamp;
  logic [2:0] last_slots;
  logic [2:0] rest_sum;
  logic [5:0] thirds_sum;
  logic [4:0] thirds_next;
  logic [5:0] group_due;

  always_comb begin
    last_stamp = slot_stamp[2][0];
    for (int p = 1; p < 4; p++) begin
      if (slot_valid[2][p]) begin
        last_stamp = slot_stamp[2][p];
      end
    end
    last_slots = '0;
    for (int p = 0; p < 4; p++) begin
      last_slots = last_slots + 3'(slot_valid[2][p] && slot_stamp[2][p] == last_stamp);
    end
    rest_sum = (last_stamp == run_stamp ? {1'b0, run_rest} : 3'd0) + last_slots;
    thirds_sum = (last_stamp == run_stamp ? {1'b0, run_thirds} : 6'd0)
               + (rest_sum >= 3'd6 ? 6'd2 : rest_sum >= 3'd3 ? 6'd1 : 6'd0);
    thirds_next = thirds_sum[5] ? 5'd31 : thirds_sum[4:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_stamp <= '0;
      run_thirds <= '0;
      run_rest <= '0;
    end else if (slot_valid[2][0]) begin
      run_stamp <= last_stamp;
      run_thirds <= thirds_next;
      run_rest <= 2'(rest_sum >= 3'd6 ? rest_sum - 3'd6 : rest_sum >= 3'd3 ? rest_sum - 3'd3 : rest_sum);
    end
  end

  // reset the due stamp
  // A stream end with no slot before the first group would otherwise send an unknown due stamp.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_due <= '0;
    end else if (slot_valid[2][0]) begin
      group_due <= slot_stamp[2][0]
                 + (slot_stamp[2][0] == run_stamp && run_thirds > 5'd5 ? 6'(run_thirds - 5'd5) : 6'd0);
    end
  end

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

  // check that order positions fill from 0 upward
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && issue_valid) begin
      assert (order_valid == 4'b0000 || order_valid == 4'b0001 || order_valid == 4'b0011 || order_valid == 4'b0111 || order_valid == 4'b1111)
        else $error("order positions are not filled from 0");
    end
  end

  // packer
  logic [7:0][63:0] beat_value;
  logic [7:0][11:0] beat_user;
  logic [7:0] write_open;
  logic [7:0] write_next;
  logic close_first;
  logic close_second;
  logic [3:0] first_count;
  logic first_last;
  logic [3:0] second_count;
  logic [5:0] first_due;
  logic [5:0] second_due;
  logic [2:0] fill;
  logic bypass_ready;
  logic spare_ready;
  logic [HELD_WIDTH-1:0] held_beats;
  logic in_flight;

  assign in_flight = front_pending || issue_valid || group_valid[1] || group_valid[2];

  csv_packer #(
    .LANES(LANES)
  ) u_packer (
    .clk(clk),
    .rst_n(rst_n),
    .group_valid(group_valid[3]),
    .group_last(group_last[3]),
    .slot_valid(slot_valid[3]),
    .slot_unit(slot_unit[3]),
    .slot_eor(slot_eor[3]),
    .slot_column(slot_column[3]),
    .slot_type(slot_type[3]),
    .slot_stamp(slot_stamp[3]),
    .group_due(group_due),
    .lane_value(lane_value),
    .lane_malformed(lane_malformed),
    .date_value(date_value),
    .date_malformed(date_malformed),
    .stamp(stamp),
    .in_flight(in_flight),
    .bypass_ready(bypass_ready),
    .spare_ready(spare_ready),
    .next_valid(group_valid[2]),
    .next_stamp(slot_stamp[2][0]),
    .beat_value(beat_value),
    .beat_user(beat_user),
    .write_open(write_open),
    .write_next(write_next),
    .close_first(close_first),
    .close_second(close_second),
    .first_count(first_count),
    .first_last(first_last),
    .second_count(second_count),
    .first_due(first_due),
    .second_due(second_due),
    .fill(fill)
  );

  csv_tile_egress #(
    .DEPTH(OUT_DEPTH)
  ) u_egress (
    .clk(clk),
    .rst_n(rst_n),
    .beat_value(beat_value),
    .beat_user(beat_user),
    .write_open(write_open),
    .write_next(write_next),
    .close_first(close_first),
    .close_second(close_second),
    .first_count(first_count),
    .first_last(first_last),
    .second_count(second_count),
    .first_due(first_due),
    .second_due(second_due),
    .open_fill(fill),
    .out_credit(out_credit),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_user(out_user),
    .out_last(out_last),
    .out_due(out_due),
    .bypass_ready(bypass_ready),
    .spare_ready(spare_ready),
    .held_beats(held_beats)
  );

  // Bound the beats that the committed groups can still close: full beats by the slot count, one
  // per unseen group and one for an open beat of five or more slots. When a visible group ends a
  // stream, each stream end and one more are counted instead of the open beat.
  logic [4:0] slots_ahead;
  logic [2:0] ends_ahead;
  logic [1:0] unseen;
  logic [3:0] closes_bound;
  logic allow_before;

  always_comb begin
    slots_ahead = {2'b00, fill};
    ends_ahead = '0;
    for (int s = 1; s <= 3; s++) begin
      for (int p = 0; p < 4; p++) begin
        slots_ahead = slots_ahead + {4'd0, slot_valid[s][p]};
      end
      ends_ahead = ends_ahead + {2'b00, group_last[s]};
    end
    for (int p = 0; p < 4; p++) begin
      slots_ahead = slots_ahead + {4'd0, issue_valid && order_valid[p]};
    end
    ends_ahead = ends_ahead + {2'b00, issue_valid && issue_last};
    unseen = 2'd1 + {1'b0, issue_allow} + {1'b0, allow_before};
    if (ends_ahead != 3'd0) begin
      closes_bound = {2'b00, slots_ahead[4:3]} + {2'b00, unseen} + {1'b0, ends_ahead} + 4'd1;
    end else begin
      closes_bound = {2'b00, slots_ahead[4:3]} + {2'b00, unseen} + {3'b000, slots_ahead[2:0] >= 3'd5};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_allow <= 1'b0;
      allow_before <= 1'b0;
    end else begin
      issue_allow <= 5'(held_beats) + {1'b0, closes_bound} <= 5'(OUT_DEPTH);
      allow_before <= issue_allow;
    end
  end

endmodule

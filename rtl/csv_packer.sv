// Slot packer

module csv_packer #(
  parameter int LANES = csv_pkg::LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic group_valid,
  input  logic group_last,
  input  logic [3:0] slot_valid,
  input  logic [3:0][2:0] slot_unit,
  input  logic [3:0] slot_eor,
  input  logic [3:0][5:0] slot_column,
  input  logic [3:0][2:0] slot_type,
  input  logic [3:0][5:0] slot_stamp,
  input  logic [5:0] group_due,
  input  logic [LANES-1:0][63:0] lane_value,
  input  logic [LANES-1:0] lane_malformed,
  input  logic [63:0] date_value,
  input  logic date_malformed,
  input  logic [5:0] stamp,
  input  logic in_flight,
  input  logic bypass_ready,
  input  logic spare_ready,
  input  logic next_valid,
  input  logic [5:0] next_stamp,
  output logic [7:0][63:0] beat_value,
  output logic [7:0][11:0] beat_user,
  output logic [7:0] write_open,
  output logic [7:0] write_next,
  output logic close_first,
  output logic close_second,
  output logic [3:0] first_count,
  output logic first_last,
  output logic [3:0] second_count,
  output logic [5:0] first_due,
  output logic [5:0] second_due,
  output logic [2:0] fill
);

  // A beat whose oldest slot entered the tile this many cycles ago leaves unfilled.
  localparam logic [5:0] LEAVE_AGE = 6'd13;

  // cycles of the out_ credit loop
  localparam logic [5:0] LOOP_CYCLES = 6'd4;

  logic [5:0] oldest;
  logic [5:0] open_due;
  logic [5:0] spill_due;

  // count the slots of the group, which fill positions from 0 upward
  logic [3:0] present;
  logic [2:0] slot_count;
  logic [3:0] total;
  logic full;
  logic spill_last;
  logic last;

  always_comb begin
    present = group_valid ? slot_valid : 4'b0000;
    slot_count = {present[3], present[1] && !present[3], (present[0] && !present[1]) || (present[2] && !present[3])};
    total = {1'b0, fill} + {1'b0, slot_count};
    full = (fill == 3'd4 && present[3]) || (fill == 3'd5 && present[2]) || (fill == 3'd6 && present[1]) || (fill == 3'd7 && present[0]);
    spill_last = (fill == 3'd5 && present[3]) || (fill == 3'd6 && present[2]) || (fill == 3'd7 && present[1]);
    last = group_valid && group_last;
  end

  // steer each slot to its beat position
  logic [7:0][3:0] position_slot;
  logic [7:0][LANES-1:0] from_lane;
  logic [7:0] from_date;
  logic [7:0] position_written;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int p = 0; p < 4; p++) begin
        position_slot[i][p] = group_valid && slot_valid[p] && 3'(i) == fill + 3'(p);
      end
      position_written[i] = |position_slot[i];
      for (int l = 0; l < LANES; l++) begin
        from_lane[i][l] = 1'b0;
        for (int p = 0; p < 4; p++) begin
          from_lane[i][l] = from_lane[i][l] | (position_slot[i][p] && slot_unit[p] == 3'(l));
        end
      end
      from_date[i] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        from_date[i] = from_date[i] | (position_slot[i][p] && slot_unit[p] == csv_pkg::UNIT_DATE);
      end
      write_open[i] = position_written[i] && 3'(i) >= fill;
      write_next[i] = position_written[i] && 3'(i) < fill;
    end
  end

  // gather values, flags and slot fields
  logic [7:0] malformed;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      beat_value[i] = {64{from_date[i]}} & date_value;
      malformed[i] = from_date[i] && date_malformed;
      for (int l = 0; l < LANES; l++) begin
        beat_value[i] = beat_value[i] | ({64{from_lane[i][l]}} & lane_value[l]);
        malformed[i] = malformed[i] | (from_lane[i][l] && lane_malformed[l]);
      end
      beat_user[i] = '0;
      for (int p = 0; p < 4; p++) begin
        beat_user[i] = beat_user[i] | ({12{position_slot[i][p]}} & {slot_column[p], slot_type[p], 1'b0, slot_eor[p], 1'b1});
      end
      beat_user[i][2] = malformed[i];
    end
  end

  // decide which beats close
  logic aged_open;
  logic aged_group;
  logic waiting;
  logic hurry;
  logic next_behind;
  logic early;

  always_comb begin
    aged_open = 6'(stamp - oldest) >= LEAVE_AGE;
    aged_group = 6'(stamp - slot_stamp[0]) >= LEAVE_AGE;
    waiting = fill != 3'd0 || present[0];
    hurry = !in_flight || (fill == 3'd0 ? aged_group : aged_open);
    // Close early with fields in flight only while two credits are free, leaving the last one
    // for the full beat that those fields make, unless the next group entered the tile a whole
    // loop after the open beat's oldest slot. That group can wait for a credit's return, and
    // the old slots would otherwise wait for it to fill their beat.
    next_behind = next_valid && 6'(next_stamp - (fill == 3'd0 ? slot_stamp[0] : oldest)) >= LOOP_CYCLES;
    early = waiting && !full && !last && hurry && bypass_ready && (spare_ready || !in_flight || next_behind);
    close_first = full || last || early;
    close_second = last && spill_last;
    first_count = full ? 4'd8 : total;
    first_last = last && !spill_last;
    second_count = {1'b0, total[2:0]};
    // carry the due stamp of each closing beat's first slot
    spill_due = slot_stamp[2'(3'd0 - fill)] == slot_stamp[0] ? group_due : slot_stamp[2'(3'd0 - fill)];
    first_due = fill == 3'd0 ? group_due : open_due;
    second_due = spill_due;
  end

  // track the open beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
    end else begin
      if (last || early) begin
        fill <= '0;
      end else begin
        fill <= total[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill == 3'd0) begin
      oldest <= slot_stamp[0];
      open_due <= group_due;
    end else if (full) begin
      oldest <= slot_stamp[2'(3'd0 - fill)];
      open_due <= spill_due;
    end
  end

endmodule

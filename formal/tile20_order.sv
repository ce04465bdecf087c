// Dispatch and extractor with the slot order masked

module tile20_order #(
  parameter int LANES = csv_pkg::LANES
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [7:0]           quote,
  input  logic                 issue_allow,
  input  logic [3:0]           visible_valid,
  input  logic [3:0]           visible_number,
  input  logic [3:0]           visible_date,
  input  logic [3:0]           visible_marker,
  input  logic [3:0]           visible_last,
  input  logic [3:0]           visible_eor,
  input  logic [3:0]           visible_needs,
  input  logic [3:0]           visible_long,
  input  logic [3:0][2:0]      visible_type,
  input  logic [3:0][3:0]      visible_scale,
  input  logic [3:0][5:0]      visible_column,
  input  logic [3:0][5:0]      visible_stamp,
  input  logic [3:0][3:0]      visible_start_word,
  input  logic [3:0][4:0]      visible_start_byte,
  input  logic [3:0][3:0]      visible_last_word,
  input  logic [3:0][5:0]      visible_length,
  input  logic [3:0]           low_word,
  input  logic                 byte_write,
  input  logic [255:0]         byte_data,
  output logic [2:0]           pop_count,
  output logic                 byte_room,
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
  output logic [3:0]           order_eor_valid,
  output logic [23:0]          order_column,
  output logic [11:0]          order_type,
  output logic [23:0]          order_stamp,
  output logic                 issue_last
);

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
  logic [3:0]            order_eor;

  csv_dispatch #(
    .LANES(LANES)
  ) u_dispatch (
    .*
  );

  csv_extractor #(
    .LANES(LANES),
    .BYTE_DEPTH(5)
  ) u_extractor (
    .*
  );

  // show the end-of-record flag only where the back reads it
  assign order_eor_valid = order_eor & order_valid;

endmodule

// Extractor issue after reset

module extractor_reset #(
  parameter int LANES = csv_pkg::LANES,
  parameter bit FIRST_CYCLE = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [7:0]            quote,
  input  logic                  byte_write,
  input  logic [255:0]          byte_data,
  input  logic                  history_fill,
  input  logic                  history_shift,
  input  logic                  history_skip,
  input  logic                  group_valid,
  input  logic                  group_last,
  input  logic [LANES-1:0]      group_lane_valid,
  input  logic [LANES-1:0][5:0] group_lane_position,
  input  logic [LANES-1:0][4:0] group_lane_length,
  input  logic [LANES-1:0][2:0] group_lane_type,
  input  logic [LANES-1:0][3:0] group_lane_scale,
  input  logic [LANES-1:0]      group_lane_long,
  input  logic                  group_date_valid,
  input  logic [5:0]            group_date_position,
  input  logic [5:0]            group_date_length,
  input  logic [2:0]            group_date_type,
  input  logic                  group_date_long,
  input  logic [3:0]            group_order_valid,
  input  logic [3:0][2:0]       group_order_unit,
  input  logic [3:0]            group_order_eor,
  input  logic [3:0][5:0]       group_order_column,
  input  logic [3:0][2:0]       group_order_type,
  input  logic [3:0][5:0]       group_order_stamp
);

  logic                 byte_room;
  logic [3:0]           history_index;
  logic                 history_second_valid;
  logic                 byte_present;
  logic                 byte_second_present;
  logic                 issue_valid;
  logic [LANES-1:0]     lane_valid;
  logic [LANES*128-1:0] lane_bytes;
  logic [LANES*5-1:0]   lane_length;
  logic [LANES*3-1:0]   lane_type;
  logic [LANES*4-1:0]   lane_scale;
  logic [LANES-1:0]     lane_bad;
  logic                 date_valid;
  logic [255:0]         date_bytes;
  logic [5:0]           date_length;
  logic [2:0]           date_type;
  logic                 date_bad;
  logic [3:0]           order_valid;
  logic [11:0]          order_unit;
  logic [3:0]           order_eor;
  logic [23:0]          order_column;
  logic [11:0]          order_type;
  logic [23:0]          order_stamp;
  logic                 issue_last;

  csv_extractor #(
    .LANES(LANES),
    .BYTE_DEPTH(5)
  ) u_extractor (
    .*
  );

  // remember the last reset cycle
  logic reset_before_n;
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    reset_before_n <= rst_n;
    started <= 1'b1;
  end

  // Check that no group issues in the cycle after a reset cycle. The bad case checks the first
  // reset cycle too, where a group issued before the reset can still show.
  always_comb begin
    if (started && (!reset_before_n || (FIRST_CYCLE && !rst_n))) begin
      assert (!issue_valid);
    end
  end

endmodule

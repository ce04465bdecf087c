// Tile back under the reset that the tile gives it

module tile90_reset #(
  parameter int LANES = csv_pkg::LANES,
  parameter int RESET_MIN = 7,
  parameter bit HOLD_ISSUE = 1'b1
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
  input  logic out_credit
,
  output logic premise,
  output logic reachable
);

  csv_tile_back #(
    .LANES(LANES)
  ) u_back (
    .*
  );

  // Count the reset cycles so far. The count starts at 0, since a reset that began before the first
  // cycle is the same as one that begins in it from that state.
  logic [3:0] reset_run = '0;
  logic reset_before_n;
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    reset_run <= rst_n ? '0 : (reset_run >= 4'(RESET_MIN) ? reset_run : reset_run + 4'd1);
    reset_before_n <= rst_n;
    reset_done <= reset_done || reset_run >= 4'(RESET_MIN);
  end

  // Assume resets of RESET_MIN cycles or more, as the pin register passes them on, and no issue in
  // a reset cycle that follows another, as the extractor's reset gives.
  assign premise = !(rst_n && reset_run != '0 && reset_run < 4'(RESET_MIN))
                && !(HOLD_ISSUE && issue_valid && !rst_n && !reset_before_n);

  // show that a group can be issued after a whole reset
  assign reachable = reset_done && rst_n && issue_valid && order_valid[0];

endmodule

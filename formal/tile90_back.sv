// Tile back after one reset

module tile90_back #(
  parameter int LANES = csv_pkg::LANES,
  parameter bit HOLD_ISSUE = 1'b1,
  parameter int RESET_MIN = 7
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [4:0] stamp,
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
  input  logic [3:0][4:0] order_stamp,
  input  logic issue_last,
  input  logic front_pending,
  output logic issue_allow,
  output logic out_valid,
  output logic [511:0] out_data,
  output logic [95:0] out_user,
  output logic out_last,
  input  logic out_credit
);

  // Hold the back in reset for at least RESET_MIN cycles, the least that the tile's pin can see, and
  // only once. Clear issue_valid in every reset cycle that follows another, as the extractor's reset
  // does. Both sides of the check get the same inputs.
  logic [3:0] reset_run;
  logic released;
  logic reset_n;
  logic reset_before_n;
  logic issue;

  assign reset_n = released || (rst_n && reset_run >= 4'(RESET_MIN));

  always_ff @(posedge clk) begin
    reset_run <= (reset_n || reset_run >= 4'(RESET_MIN)) ? reset_run : reset_run + 4'd1;
    released <= reset_n;
    reset_before_n <= reset_n;
  end

  assign issue = issue_valid && (reset_before_n || !HOLD_ISSUE);

  csv_tile_back #(
    .LANES(LANES)
  ) u_back (
    .*,
    .rst_n(reset_n),
    .issue_valid(issue)
  );

endmodule

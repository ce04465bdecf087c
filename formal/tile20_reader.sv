// Tile back with the end-of-record flags of empty slots unknown

module tile20_reader #(
  parameter int LANES = csv_pkg::LANES,
  parameter bit UNKNOWN_ALL = 1'b0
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
);

  // Make order_eor unknown wherever order_valid is 0, or everywhere for the bad case. A known
  // output then holds for every value of those flags.
  logic [3:0] order_eor_seen;

  for (genvar p = 0; p < 4; p++) begin : g_flag
    assign order_eor_seen[p] = (order_valid[p] && !UNKNOWN_ALL) ? order_eor[p] : 1'bx;
  end

  csv_tile_back #(
    .LANES(LANES)
  ) u_back (
    .*,
    .order_eor(order_eor_seen)
  );

endmodule

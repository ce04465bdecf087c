// CSV parse tile

module csv_tile #(
  parameter int LANES = csv_pkg::LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [511:0] in_data,
  input  logic [6:0] in_count,
  input  logic in_last,
  output logic in_credit,
  input  logic cfg_valid,
  input  logic [7:0] cfg_addr,
  input  logic [7:0] cfg_data,
  output logic cfg_idle,
  output logic out_valid,
  output logic [511:0] out_data,
  output logic [95:0] out_user,
  output logic out_last,
  output logic [5:0] out_due,
  input  logic out_credit,
  input  logic scan_en,
  // Scan chains are stitched in layout, which rewires these ports.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out
);

  assign scan_out = '0;

  // register the reset at its pin
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // free-running cycle stamp
  logic [5:0] stamp;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stamp <= '0;
    end else begin
      stamp <= stamp + 6'd1;
    end
  end

  // issue bundle
  logic issue_valid;
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0][127:0] lane_bytes;
  logic [LANES-1:0][4:0] lane_length;
  logic [LANES-1:0][2:0] lane_type;
  logic [LANES-1:0][3:0] lane_scale;
  logic [LANES-1:0] lane_bad;
  logic date_valid;
  logic [255:0] date_bytes;
  logic [5:0] date_length;
  logic [2:0] date_type;
  logic date_bad;
  logic [3:0] order_valid;
  logic [3:0][2:0] order_unit;
  logic [3:0] order_eor;
  logic [3:0][5:0] order_column;
  logic [3:0][2:0] order_type;
  logic [3:0][5:0] order_stamp;
  logic issue_last;
  logic front_pending;
  logic issue_allow;

  csv_tile_front #(
    .LANES(LANES)
  ) u_front (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .stamp(stamp),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_count(in_count),
    .in_last(in_last),
    .in_credit(in_credit),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_idle(cfg_idle),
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
    .issue_last(issue_last),
    .front_pending(front_pending),
    .issue_allow(issue_allow)
  );

  csv_tile_back #(
    .LANES(LANES)
  ) u_back (
    .clk(clk),
    .rst_n(reset_n),
    .stamp(stamp),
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
    .issue_last(issue_last),
    .front_pending(front_pending),
    .issue_allow(issue_allow),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_user(out_user),
    .out_last(out_last),
    .out_due(out_due),
    .out_credit(out_credit)
  );

endmodule

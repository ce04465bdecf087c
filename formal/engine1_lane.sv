// Converter lane with its request type held to a number's

module engine1_lane #(
  parameter bit HOLD_TYPE = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic request_valid,
  input  logic [127:0] request_bytes,
  input  logic [4:0] request_length,
  input  logic [2:0] request_type,
  input  logic [3:0] request_scale,
  input  logic request_bad,
  output logic [63:0] result_value,
  output logic result_malformed
);

  // Replace the type of a valid request that is neither integer nor fixed-point, the same way on
  // both sides of the check. This leaves exactly the requests that dispatch can give a lane.
  logic numeric;
  logic [2:0] number_type;

  assign numeric = request_type == csv_pkg::TYPE_INTEGER || request_type == csv_pkg::TYPE_FIXED;
  assign number_type = (HOLD_TYPE && request_valid && !numeric) ? csv_pkg::TYPE_INTEGER : request_type;

  csv_convert_lane u_lane (
    .*,
    .request_type(number_type)
  );

endmodule

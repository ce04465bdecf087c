// Boundary byte count for latency pacing

module csv_boundary_count (
  input  logic            clk,
  input  logic            rst_n,

  // beat held in the ingress slice
  input  logic [511:0]    beat_data,
  input  logic [6:0]      beat_count,
  input  logic            beat_last,
  input  logic            beat_dest,
  input  logic            beat_user,
  input  logic            beat_fresh,

  // characters of the channel's two tiles
  input  logic [1:0][7:0] delimiter,
  input  logic [1:0][7:0] line_end,

  // a data beat whose count lands next cycle and may be over four cycles of work
  output logic [1:0]      heavy_pending,

  // work above the per-beat floor, in units of 1/LANES cycle
  output logic [1:0]      excess_valid,
  output logic [6:0]      excess
);

  import csv_pkg::*;

  logic [7:0]  tile_delimiter;
  logic [7:0]  tile_line_end;
  logic [63:0] boundary;
  logic [6:0]  boundary_total;
  logic        count_valid;
  logic [6:0]  count_total;
  logic        count_last;
  logic        count_dest;
  logic [6:0]  count_above_floor;

  assign tile_delimiter = delimiter[beat_dest];
  assign tile_line_end = line_end[beat_dest];

  // mark and count boundary bytes
  // Quote bytes are not looked at, so the count is never below the tile's own.
  always_comb begin
    boundary_total = '0;
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      boundary[byte_index] = (7'(byte_index) < beat_count)
                           & ((beat_data[8 * byte_index +: 8] == tile_delimiter)
                            | (beat_data[8 * byte_index +: 8] == tile_line_end));
      boundary_total = boundary_total + 7'(boundary[byte_index]);
    end
  end

  // register the count of a new data beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= beat_fresh & ~beat_user;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_fresh) begin
      count_total <= boundary_total;
      count_last <= beat_last;
      count_dest <= beat_dest;
    end
  end

  // flag a beat with four or more boundaries in one 16-byte quarter
  // Any other beat has at most 12 boundaries, four cycles of work, so the tile can
  // take one more beat before this count lands without a long wait behind it.
  logic [3:0][4:0] quarter_total;
  logic            heavy;

  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      quarter_total[quarter] = '0;
      for (int byte_index = 16 * quarter; byte_index < 16 * quarter + 16; byte_index++) begin
        quarter_total[quarter] = quarter_total[quarter] + 5'(boundary[byte_index]);
      end
    end
    heavy = 1'b0;
    for (int quarter = 0; quarter < 4; quarter++) begin
      heavy = heavy | (quarter_total[quarter] >= 5'd4);
    end
  end

  assign heavy_pending[0] = beat_fresh & ~beat_user & ~beat_dest & heavy;
  assign heavy_pending[1] = beat_fresh & ~beat_user & beat_dest & heavy;

  // work above the floor
  assign count_above_floor = count_total > 7'(2 * LANES) ? count_total - 7'(2 * LANES) : '0;
  assign excess = count_above_floor + (count_last ? 7'(LANES) : '0);
  assign excess_valid[0] = count_valid & ~count_dest;
  assign excess_valid[1] = count_valid & count_dest;

endmodule

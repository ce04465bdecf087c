// Boundary byte count for latency pacing

module csv_boundary_count (
  input  logic            clk,
  input  logic            rst_n,

  // beat on the channel pins, as the ingress slice loads it
  input  logic [511:0]    port_data,
  input  logic            port_dest,
  input  logic            port_load,

  // beat held in the ingress slice
  input  logic [6:0]      beat_count,
  input  logic            beat_last,
  input  logic            beat_dest,
  input  logic            beat_user,
  input  logic            beat_fresh,

  // characters of the channel's two tiles
  input  logic [1:0][7:0] delimiter,
  input  logic [1:0][7:0] line_end,
  input  logic [1:0][7:0] quote,
  input  logic [1:0]      date_columns,

  // lane and date work of the data beat in the slice, in units of 1/LANES cycle
  output logic [1:0]      pending_valid,
  output logic [6:0]      pending_lanes,
  output logic [4:0]      pending_dates,
  output logic signed [5:0] pending_pairs,
  output logic            pending_last,

  // work above the per-beat floor, registered, as it reaches the work count
  output logic [1:0]      excess_valid,
  output logic [6:0]      excess
);

  import csv_pkg::*;

  // A field of DATE_MIN_BYTES or more is longer than a block, so only the first
  // boundary of a block can end one.
  localparam int BLOCK_BYTES = 8;
  localparam int BLOCKS = 64 / BLOCK_BYTES;

  // The pins take the quote parity within groups of this many bytes.
  localparam int GROUP_BYTES = 4;
  localparam int GROUPS = 64 / GROUP_BYTES;

  logic [1:0][63:0]                          port_boundary;
  logic [1:0][63:0]                          port_quote_byte;
  logic [1:0][63:0]                          port_parity [3];
  logic [63:0]                               boundary_byte;
  logic [63:0]                               group_parity;
  logic [GROUPS:0]                           group_in_quote;
  logic [1:0]                                carry_quote;
  logic                                      beat_quote;
  logic                                      beat_long;
  logic [DATE_MIN_BYTES:1]                   beat_free;
  logic                                      beat_dates;
  logic                                      tail_fresh;
  logic [63:0]                               in_quote;
  logic [BLOCKS-1:0]                         block_single_long;
  logic [BLOCKS:0]                           after_long;
  logic [BLOCKS-1:0]                         block_pair;
  logic [2:0]                                pair_total;
  logic [1:0]                                carry_long;
  logic [2:0]                                count_pair;
  logic [6:0]                                run_work;
  logic [63:0]                               boundary;
  logic [BLOCKS-1:0][3:0]                    block_total;
  logic [BLOCKS-1:0]                         block_open;
  logic [6:0]                                boundary_total;
  logic [1:0][DATE_MIN_BYTES:1]              carry_free;
  logic [BLOCKS-1:0][BLOCK_BYTES:0]          lead_free;
  logic [BLOCKS:0][DATE_MIN_BYTES:1]         before_free;
  logic [BLOCKS-1:0]                         block_long;
  logic [2:0]                                long_total;
  logic                                      count_valid;
  logic [6:0]                                count_total;
  logic [2:0]                                count_long;
  logic                                      count_last;
  logic                                      count_dest;
  logic [6:0]                                lane_work;
  logic [6:0]                                date_work;
  logic [6:0]                                beat_work;
  logic [6:0]                                work_above_floor;

  // take the tile's stream state with the beat
  // The state of the tile's previous beat is selected by the pins' tdest and loaded with the
  // beat, so the destination's select stays off the path to space. A previous beat still in
  // the slice hands its own end state over directly.
  assign tail_fresh = beat_fresh & ~beat_user & (beat_dest == port_dest);

  always_ff @(posedge clk) begin
    if (port_load) begin
      beat_quote <= tail_fresh ? ~beat_last & group_in_quote[GROUPS] : carry_quote[port_dest];
      beat_long <= tail_fresh ? ~beat_last & after_long[BLOCKS] : carry_long[port_dest];
      beat_free <= tail_fresh ? (beat_last ? '0 : before_free[BLOCKS]) : carry_free[port_dest];
      beat_dates <= date_columns[port_dest];
    end
  end

  // find boundary and quote bytes on the pins for both tiles
  // Both tiles' characters are compared and tdest only selects the result, which keeps the
  // port's fan-out off the compares. The ingress register then holds the marks, so the path
  // to space starts at flops that drive nothing else. A beat loaded while a write to its tile's
  // characters is still on its way is counted with the characters before the write, which only
  // moves its charge; the work count stays an estimate either way.
  always_comb begin
    for (int tile = 0; tile < 2; tile++) begin
      for (int byte_index = 0; byte_index < 64; byte_index++) begin
        port_boundary[tile][byte_index] = (port_data[8 * byte_index +: 8] == delimiter[tile])
                                        | (port_data[8 * byte_index +: 8] == line_end[tile]);
        port_quote_byte[tile][byte_index] = port_data[8 * byte_index +: 8] == quote[tile];
      end
    end
  end

  // run the quote parity within each group on the pins
  assign port_parity[0] = port_quote_byte;
  for (genvar step = 0; step < 2; step++) begin : g_parity
    for (genvar tile = 0; tile < 2; tile++) begin : g_tile
      for (genvar i = 0; i < 64; i++) begin : g_byte
        if (i % GROUP_BYTES >= (1 << step)) begin : g_join
          assign port_parity[step + 1][tile][i] = port_parity[step][tile][i]
                                                ^ port_parity[step][tile][i - (1 << step)];
        end else begin : g_pass
          assign port_parity[step + 1][tile][i] = port_parity[step][tile][i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      boundary_byte <= port_boundary[port_dest];
      group_parity <= port_parity[2][port_dest];
    end
  end

  // add the parity of the earlier groups and of the tile's earlier beats
  // The tile tracks quotes by the same parity, cleared at a stream end, so the boundary count
  // equals the tile's own.
  always_comb begin
    for (int group = 0; group <= GROUPS; group++) begin
      group_in_quote[group] = beat_quote;
      for (int earlier = 0; earlier < group; earlier++) begin
        group_in_quote[group] = group_in_quote[group] ^ group_parity[GROUP_BYTES * earlier + GROUP_BYTES - 1];
      end
    end
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      in_quote[byte_index] = group_parity[byte_index] ^ group_in_quote[byte_index / GROUP_BYTES];
      boundary[byte_index] = boundary_byte[byte_index] & ~in_quote[byte_index];
    end
  end

  // count boundaries by block
  // Blocks that start past the byte count are left out. The bytes past the
  // count in the last open block of a TLAST beat are counted, which can only
  // raise the charge, by at most BLOCK_BYTES - 1 units, and takes far fewer
  // cells than a mask on every byte.
  always_comb begin
    for (int block = 0; block < BLOCKS; block++) begin
      block_total[block] = '0;
      for (int byte_index = BLOCK_BYTES * block; byte_index < BLOCK_BYTES * block + BLOCK_BYTES; byte_index++) begin
        block_total[block] = block_total[block] + 4'(boundary[byte_index]);
      end
      block_open[block] = beat_count > 7'(BLOCK_BYTES * block);
    end
    boundary_total = '0;
    for (int block = 0; block < BLOCKS; block++) begin
      boundary_total = boundary_total + (block_open[block] ? 7'(block_total[block]) : '0);
    end
  end

  // trace free runs around each block
  // lead_free[k][j] is set when the first j bytes of block k hold no boundary,
  // before_free[k][m] when the m bytes before block k hold none. Before block 0
  // the tile's own tail from its previous beat stands in.
  always_comb begin
    for (int block = 0; block < BLOCKS; block++) begin
      lead_free[block][0] = 1'b1;
      for (int j = 1; j <= BLOCK_BYTES; j++) begin
        lead_free[block][j] = lead_free[block][j - 1] & ~boundary[BLOCK_BYTES * block + j - 1];
      end
    end
    before_free[0] = beat_free;
    for (int block = 1; block <= BLOCKS; block++) begin
      before_free[block][1] = ~boundary[BLOCK_BYTES * block - 1];
      for (int m = 2; m <= BLOCK_BYTES; m++) begin
        before_free[block][m] = before_free[block][m - 1] & ~boundary[BLOCK_BYTES * block - m];
      end
      for (int m = BLOCK_BYTES + 1; m <= DATE_MIN_BYTES; m++) begin
        before_free[block][m] = before_free[block][BLOCK_BYTES] & before_free[block - 1][m - BLOCK_BYTES];
      end
    end
  end

  // count blocks whose first boundary ends a long field
  always_comb begin
    long_total = '0;
    for (int block = 0; block < BLOCKS; block++) begin
      block_long[block] = 1'b0;
      for (int j = 0; j < BLOCK_BYTES; j++) begin
        block_long[block] = block_long[block] | (lead_free[block][j] & before_free[block][DATE_MIN_BYTES - j]);
      end
      block_long[block] = block_long[block] & ~lead_free[block][BLOCK_BYTES] & block_open[block];
      long_total = long_total + 3'(block_long[block]);
    end
  end

  // count long fields that follow a long field
  // Dispatch takes one long field a cycle in field order, so a long field right after another
  // starts a group of its own, and the lanes lose that cycle. after_long[k] is set when the last
  // boundary before block k ends a long field: a block with one boundary that ends a long field
  // sets it, any other block with a boundary clears it, and before block 0 the tile's own state
  // from its previous beat stands in.
  always_comb begin
    after_long[0] = beat_long;
    pair_total = '0;
    for (int block = 0; block < BLOCKS; block++) begin
      block_single_long[block] = block_long[block] & (block_total[block] == 4'd1);
      block_pair[block] = block_long[block] & after_long[block];
      after_long[block + 1] = (block_open[block] & (block_total[block] != 4'd0))
                            ? block_single_long[block] : after_long[block];
      pair_total = pair_total + 3'(block_pair[block]);
    end
  end

  // keep the free tail and quote state of each tile's stream
  // Only a TLAST beat can be partial, and it clears all three.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_free <= '0;
      carry_long <= '0;
      carry_quote <= '0;
    end else if (beat_fresh & ~beat_user) begin
      carry_free[beat_dest] <= beat_last ? '0 : before_free[BLOCKS];
      carry_long[beat_dest] <= ~beat_last & after_long[BLOCKS];
      carry_quote[beat_dest] <= ~beat_last & group_in_quote[GROUPS];
    end
  end

  // show the beat in the slice to the space decision
  // The link compares these with the room left under its limit, because the
  // charge of this beat lands only after the next space is decided.
  assign pending_valid[0] = beat_fresh & ~beat_user & ~beat_dest;
  assign pending_valid[1] = beat_fresh & ~beat_user & beat_dest;
  assign pending_lanes = boundary_total;
  assign pending_dates = beat_dates ? 5'(LANES) * 5'(long_total) : '0;

  // A long field right after another on a tile with date columns costs 3p - d units above the
  // boundary count. The link takes that from its room, which keeps the sum off the count's path.
  assign pending_pairs = beat_dates
                       ? $signed({3'b000, pair_total}) * 6'sd3 - $signed({3'b000, long_total}) : '0;
  assign pending_last = beat_last;

  // register the counts of a new data beat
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
      count_long <= beat_dates ? long_total : '0;
      count_pair <= beat_dates ? pair_total : '0;
      count_last <= beat_last;
      count_dest <= beat_dest;
    end
  end

  // charge the lanes or the date unit, whichever is busier
  // The date unit takes one field a cycle, so a long field costs LANES units. A
  // tile whose schema has never held a date or timestamp column is charged for
  // its lanes alone, because its long fields are numeric or skipped.
  // A long field right after another also costs the lanes a whole cycle, LANES units, for the one
  // unit of its boundary.
  assign lane_work = count_total;
  assign date_work = 7'(LANES) * 7'(count_long);
  assign run_work = count_total - 7'(count_long) + 7'(LANES) * 7'(count_pair);
  always_comb begin
    beat_work = date_work > lane_work ? date_work : lane_work;
    if (run_work > beat_work) begin
      beat_work = run_work;
    end
  end

  // work above the floor
  // A TLAST beat also pays 3 cycles for the stream end. The back holds dispatch
  // for up to 2 cycles while the stream end's beats may not fit its output store,
  // and the last group of a stream issues alone with a field that no boundary
  // byte ends, which costs up to one lane cycle more than n counts.
  assign work_above_floor = beat_work > 7'(2 * LANES) ? beat_work - 7'(2 * LANES) : '0;
  assign excess = work_above_floor + (count_last ? 7'(3 * LANES) : '0);
  assign excess_valid[0] = count_valid & ~count_dest;
  assign excess_valid[1] = count_valid & count_dest;

endmodule

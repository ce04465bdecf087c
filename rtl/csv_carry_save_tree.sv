// Carry-save adder tree

module csv_carry_save_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 64
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // count rows left after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS = rows_after(level);
    localparam int GROUPS = IN_ROWS / 3;

    logic [IN_ROWS-1:0][WIDTH-1:0] source;
    logic [rows_after(level+1)-1:0][WIDTH-1:0] result;

    if (level == 0) begin : g_first
      assign source = rows;
    end else begin : g_next
      assign source = g_level[level-1].result;
    end

    // compress three rows into sum and carry
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;
      assign a = source[3*group];
      assign b = source[3*group+1];
      assign c = source[3*group+2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign result[2*group] = a ^ b ^ c;
      assign result[2*group+1] = {majority, 1'b0};
    end

    // pass the remaining rows
    for (genvar rest = 0; rest < IN_ROWS % 3; rest++) begin : g_rest
      assign result[2*GROUPS+rest] = source[3*GROUPS+rest];
    end
  end

  if (LEVELS == 0) begin : g_flat
    assign sum = rows[0];
    if (ROWS > 1) begin : g_carry
      assign carry = rows[ROWS-1];
    end else begin : g_no_carry
      assign carry = '0;
    end
  end else begin : g_tree
    assign sum = g_level[LEVELS-1].result[0];
    assign carry = g_level[LEVELS-1].result[1];
  end

endmodule

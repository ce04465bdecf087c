// Boundary ranks of a word

module csv_boundary_rank (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              class_valid,
  input  logic [31:0]       class_boundary,
  input  logic [31:0]       class_line_end,
  input  logic [31:0]       class_quote,
  input  logic [5:0]        class_count,
  input  logic              class_last,
  input  logic [4:0]        class_stamp,
  output logic              entry_valid,
  output logic [32:0]       entry_boundary,
  output logic [32:0]       entry_line_end,
  output logic [31:0]       entry_quote,
  output logic              entry_previous_quote,
  output logic [csv_pkg::RANK_BITS-1:0] entry_rank,
  output logic [5:0]        entry_total,
  output logic              entry_last,
  output logic [4:0]        entry_stamp
);

  logic        previous_quote;
  logic        open;
  logic        tail_line_end;
  logic        open_after;
  logic        close;
  logic [32:0] close_mask;
  logic [31:0][1:0] sum_two;
  logic [31:0][2:0] sum_four;
  logic [31:0][3:0] sum_eight;
  logic [31:0][4:0] sum_sixteen;
  logic [31:0][5:0] sum_all;

  // place of the rank of byte i in the packed ranks
  function automatic int rank_offset(input int position);
    int place;
    place = 0;
    for (int i = 1; i < position; i++) begin
      place = place + $clog2(i + 1);
    end
    return place;
  endfunction

  // carry the last quote bit and the open record across words
  assign tail_line_end = class_line_end[5'(class_count - 6'd1)];
  assign open_after = (class_count == 6'd0) ? open : ~tail_line_end;
  assign close = class_last & open_after;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_quote <= 1'b0;
      open <= 1'b0;
    end else if (class_valid) begin
      previous_quote <= ~class_last & class_quote[31];
      open <= ~class_last & open_after;
    end
  end

  // add the closing boundary at stream end
  for (genvar i = 0; i < 33; i++) begin : g_close
    assign close_mask[i] = close & (class_count == 6'(i));
  end

  assign entry_valid = class_valid;
  assign entry_boundary = {1'b0, class_boundary} | close_mask;
  assign entry_line_end = {1'b0, class_line_end} | close_mask;
  assign entry_quote = class_quote;
  assign entry_previous_quote = previous_quote;
  assign entry_last = class_last;
  assign entry_stamp = class_stamp;

  // count boundaries before each byte by a parallel prefix sum
  for (genvar i = 0; i < 32; i++) begin : g_sum
    if (i >= 1) begin : g_two
      assign sum_two[i] = 2'(class_boundary[i]) + 2'(class_boundary[i - 1]);
    end else begin : g_two_pass
      assign sum_two[i] = 2'(class_boundary[i]);
    end

    if (i >= 2) begin : g_four
      assign sum_four[i] = 3'(sum_two[i]) + 3'(sum_two[i - 2]);
    end else begin : g_four_pass
      assign sum_four[i] = 3'(sum_two[i]);
    end

    if (i >= 4) begin : g_eight
      assign sum_eight[i] = 4'(sum_four[i]) + 4'(sum_four[i - 4]);
    end else begin : g_eight_pass
      assign sum_eight[i] = 4'(sum_four[i]);
    end

    if (i >= 8) begin : g_sixteen
      assign sum_sixteen[i] = 5'(sum_eight[i]) + 5'(sum_eight[i - 8]);
    end else begin : g_sixteen_pass
      assign sum_sixteen[i] = 5'(sum_eight[i]);
    end

    if (i >= 16) begin : g_all
      assign sum_all[i] = 6'(sum_sixteen[i]) + 6'(sum_sixteen[i - 16]);
    end else begin : g_all_pass
      assign sum_all[i] = 6'(sum_sixteen[i]);
    end
  end

  for (genvar i = 1; i < 33; i++) begin : g_rank
    localparam int WIDTH = $clog2(i + 1);

    assign entry_rank[rank_offset(i) +: WIDTH] = sum_all[i - 1][WIDTH-1:0];
  end

  assign entry_total = sum_all[31] + 6'(close);

endmodule

// Boundary ranks of a word

module csv_boundary_rank (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              class_valid,
  input  logic              class_plain,
  input  logic [31:0]       class_candidate,
  input  logic [31:0]       class_candidate_line_end,
  input  logic [31:0]       class_boundary,
  input  logic [31:0]       class_line_end,
  input  logic              class_tail_quote,
  input  logic [31:0]       class_quote,
  input  logic [5:0]        class_count,
  input  logic              class_last,
  input  logic [5:0]        class_stamp,
  output logic              entry_valid,
  output logic [32:0]       entry_boundary,
  output logic [32:0]       entry_line_end,
  output logic [31:0]       entry_quote,
  output logic              entry_previous_quote,
  output logic [csv_pkg::RANK_BITS-1:0] entry_rank,
  output logic [5:0]        entry_total,
  output logic              entry_last,
  output logic [5:0]        entry_stamp,
  output logic              hold,
  output logic              busy
);

  logic        previous_quote;
  logic        open;
  logic [4:0]  tail;
  logic        tail_line_end;
  logic        open_after;
  logic        close;
  logic        fast_open_after;
  logic        fast_close;
  logic        fast;
  logic [32:0] fast_close_mask;
  logic [32:0] held_close_mask;
  logic [31:0][5:0] fast_count;
  logic [31:0][5:0] held_count;

  logic        held_valid;
  logic [31:0] held_boundary;
  logic [31:0] held_line_end;
  logic        held_close;
  logic [5:0]  held_count_bytes;
  logic [31:0] held_quote;
  logic        held_previous_quote;
  logic        held_last;
  logic [5:0]  held_stamp;

  // place of the rank of byte i in the packed ranks
  function automatic int rank_offset(input int position);
    int place;
    place = 0;
    for (int i = 1; i < position; i++) begin
      place = place + $clog2(i + 1);
    end
    return place;
  endfunction

  // boundaries up to and including each byte, by a parallel prefix sum
  function automatic logic [31:0][5:0] count_through(input logic [31:0] bits);
    logic [31:0][5:0] level;
    for (int i = 0; i < 32; i++) begin
      level[i] = 6'(bits[i]);
    end
    for (int step = 0; step < 5; step++) begin
      for (int i = 31; i >= (1 << step); i--) begin
        level[i] = level[i] + level[i - (1 << step)];
      end
    end
    return level;
  endfunction

  // Carry the last quote bit and the open record across words. Bytes past the count hold no
  // quote, so the quote state of the last byte is that of byte 31, and the line end test of the
  // last byte is picked from the compares while the quote state settles.
  assign tail = 5'(class_count - 6'd1);
  assign tail_line_end = class_candidate_line_end[tail];
  assign open_after = (class_count == 6'd0) ? open : ~(tail_line_end & ~class_tail_quote);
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

  // The quote state settles late in the cycle, so a plain word is ranked from the compares and
  // enters the word queue at once. Any other word is held here for a cycle and ranked from its
  // exact masks, and the words behind it follow through this register until it runs empty, to
  // keep their order.
  assign fast = class_plain & ~held_valid;
  assign fast_open_after = (class_count == 6'd0) ? open : ~tail_line_end;
  assign fast_close = class_last & fast_open_after;

  for (genvar i = 0; i < 33; i++) begin : g_close
    assign fast_close_mask[i] = fast_close & (class_count == 6'(i));
    assign held_close_mask[i] = held_close & (held_count_bytes == 6'(i));
  end

  assign hold = class_valid & ~fast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= hold;
    end
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      held_boundary <= class_boundary;
      held_line_end <= class_line_end;
      held_close <= close;
      held_count_bytes <= class_count;
      held_quote <= class_quote;
      held_previous_quote <= previous_quote;
      held_last <= class_last;
      held_stamp <= class_stamp;
    end
  end

  // rank both words
  assign fast_count = count_through(class_candidate);
  assign held_count = count_through(held_boundary);

  assign entry_valid = held_valid | (class_valid & fast);

  always_comb begin
    if (held_valid) begin
      entry_boundary = {1'b0, held_boundary} | held_close_mask;
      entry_line_end = {1'b0, held_line_end} | held_close_mask;
      entry_quote = held_quote;
      entry_previous_quote = held_previous_quote;
      entry_total = held_count[31] + 6'(held_close);
      entry_last = held_last;
      entry_stamp = held_stamp;
    end else begin
      entry_boundary = {1'b0, class_candidate} | fast_close_mask;
      entry_line_end = {1'b0, class_candidate_line_end} | fast_close_mask;
      entry_quote = class_quote;
      entry_previous_quote = previous_quote;
      entry_total = fast_count[31] + 6'(fast_close);
      entry_last = class_last;
      entry_stamp = class_stamp;
    end
  end

  for (genvar i = 1; i < 33; i++) begin : g_rank
    localparam int WIDTH = $clog2(i + 1);

    assign entry_rank[rank_offset(i) +: WIDTH] = held_valid ? held_count[i - 1][WIDTH-1:0] : fast_count[i - 1][WIDTH-1:0];
  end

  assign busy = held_valid;

endmodule

// Field locator

module csv_field_locator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              entry_valid,
  input  logic              entry_hold,
  input  logic [32:0]       entry_boundary,
  input  logic [32:0]       entry_line_end,
  input  logic [31:0]       entry_quote,
  input  logic              entry_previous_quote,
  input  logic [csv_pkg::RANK_BITS-1:0] entry_rank,
  input  logic [5:0]        entry_total,
  input  logic              entry_last,
  input  logic [5:0]        entry_stamp,
  output logic              word_room,
  input  logic [63:0]       skip_columns,
  input  logic [3:0]        field_room,
  output logic [2:0]        field_count,
  output logic              field_end_only,
  output logic [3:0]        field_head_index,
  output logic [6:0]        field_start,
  output logic [3:0][5:0]   field_end,
  output logic [3:0]        field_first_quote,
  output logic [3:0]        field_last_quote,
  output logic [3:0]        field_eor,
  output logic [3:0]        field_last,
  output logic [3:0][6:0]   field_column,
  output logic [3:0][5:0]   field_stamp,
  output logic [3:0]        low_word,
  output logic              busy
);

  localparam int QUEUE = 3;

  // columns read from the open field's on: a word's jump and one cycle's four fields
  localparam int RUN_BITS = 37;

  // shortest jump, past the four fields that the cycle takes
  localparam int JUMP_MIN = 5;

  typedef struct packed {
    logic [32:0]      boundary;
    logic [32:0]      line_end;
    logic [31:0]      quote;
    logic             previous_quote;
    logic [csv_pkg::RANK_BITS-1:0] rank;
    logic [5:0]       total;
    logic             last;
    logic [5:0]       stamp;
  } word_entry_t;

  word_entry_t       slot [QUEUE];
  word_entry_t       incoming;
  word_entry_t       head;
  logic [1:0]        queued;
  logic [1:0]        queued_next;

  logic [5:0]        offset;
  logic signed [6:0] open_start;
  logic [6:0]        column;
  logic              first_quote;
  logic [3:0]        head_index;

  logic              head_valid;
  logic              next_usable;
  logic [63:0]       window_line_end;
  logic [63:0]       window_quote;
  logic [63:0]       window_before;
  logic [63:0]       window_after;
  logic [5:0]        head_remaining;
  logic [6:0]        window_remaining;
  logic [4:0]        remaining_is;
  logic [3:0][6:0]   target;
  logic [3:0][6:0]   next_target;
  logic [3:0][63:0]  select;
  logic [3:0]        found;
  logic [3:0]        take;
  logic [2:0]        taken;
  logic [3:0][5:0]   end_position;
  logic [3:0]        eor;
  logic [3:0]        quote_before;
  logic [3:0]        quote_after;
  logic [3:0]        end_in_next;
  logic [4:0][6:0]   column_of;
  logic              first_quote_now;
  logic              end_only;
  logic              retire;
  logic              stream_end;
  logic [3:0]        last_taken;
  logic [5:0]        last_end;
  logic              last_after;
  logic [6:0]        last_column;
  logic signed [7:0] start_after;
  logic signed [7:0] start_shifted;
  logic signed [6:0] start_next;

  logic [63+RUN_BITS:0]   run_source;
  logic [RUN_BITS-1:0]    run_window;
  logic [5:0]             run_length;
  logic [6:0]             run_first;
  logic signed [7:0]      run_last;
  logic signed [7:0]      run_reach;
  logic [5:0]             start_length;
  logic signed [7:0]      start_last;
  logic signed [7:0]      start_reach;
  logic                   run_near;
  logic [32:0][5:0]       head_rank;
  logic [32:0][5:0]       next_rank;
  logic [32:0]            head_line_mask;
  logic [2:0][32:0]       head_line_pick;
  logic [2:0][32:0]       next_line_pick;
  logic [2:0][6:0]        head_limit;
  logic [2:0][6:0]        next_limit;
  logic [2:0][6:0]        limit_next;
  logic [1:0][6:0]        reach_next;
  logic [2:0][6:0]        line_limit;
  logic [1:0][6:0]        line_reach;
  logic [1:0]             line_near;
  logic signed [6:0]      line_now;
  logic                   jump;
  logic signed [7:0]      run_room;
  logic signed [6:0]      line_room;
  logic [1:0]             line_fit;
  logic                   head_free;
  logic                   free_fit;
  logic [1:0]             record_fit;
  logic [1:0][7:0]        record_last;
  logic [7:0]             record_end;
  logic                   record_pass;
  logic [5:0]             jump_step;
  logic [7:0]             column_sum;
  logic [6:0]             column_jump;

  // place of the rank of byte i in the packed ranks
  function automatic int rank_offset(input int position);
    int place;
    place = 0;
    for (int i = 1; i < position; i++) begin
      place = place + $clog2(i + 1);
    end
    return place;
  endfunction

  // skip columns in a row from bit 0, by a prefix AND
  function automatic logic [5:0] leading_run(input logic [RUN_BITS-1:0] bits);
    logic [RUN_BITS-1:0] through;
    logic [5:0]          length;
    through = bits;
    for (int step = 0; step < 6; step++) begin
      for (int i = RUN_BITS - 1; i >= (1 << step); i--) begin
        through[i] = through[i] & through[i - (1 << step)];
      end
    end
    length = 6'd0;
    for (int i = 0; i < RUN_BITS; i++) begin
      if (i == RUN_BITS - 1) begin
        length = length | (through[i] ? 6'(i + 1) : 6'd0);
      end else begin
        length = length | ((through[i] & ~through[i + 1]) ? 6'(i + 1) : 6'd0);
      end
    end
    return length;
  endfunction

  // lowest three set bits in order, by a prefix count that stops at three
  function automatic logic [2:0][32:0] lowest_three(input logic [32:0] bits);
    logic [32:0]      one;
    logic [32:0]      two;
    logic [32:0]      three;
    logic [2:0][32:0] pick;
    one = bits;
    two = '0;
    three = '0;
    for (int step = 0; step < 6; step++) begin
      for (int i = 32; i >= (1 << step); i--) begin
        three[i] = three[i] | three[i - (1 << step)] | (two[i] & one[i - (1 << step)])
                 | (one[i] & two[i - (1 << step)]);
        two[i] = two[i] | two[i - (1 << step)] | (one[i] & one[i - (1 << step)]);
        one[i] = one[i] | one[i - (1 << step)];
      end
    end
    pick[0] = bits & ~{one[31:0], 1'b0};
    pick[1] = bits & {one[31:0], 1'b0} & ~{two[31:0], 1'b0};
    pick[2] = bits & {two[31:0], 1'b0} & ~{three[31:0], 1'b0};
    return pick;
  endfunction

  // rank of a boundary picked by a one-hot position
  function automatic logic [5:0] rank_of(input logic [32:0][5:0] ranks, input logic [32:0] pick);
    logic [5:0] rank;
    rank = 6'd0;
    for (int i = 0; i < 33; i++) begin
      rank = rank | (pick[i] ? ranks[i] : 6'd0);
    end
    return rank;
  endfunction

  // word queue, head in slot 0
  assign incoming.boundary = entry_boundary;
  assign incoming.line_end = entry_line_end;
  assign incoming.quote = entry_quote;
  assign incoming.previous_quote = entry_previous_quote;
  assign incoming.rank = entry_rank;
  assign incoming.total = entry_total;
  assign incoming.last = entry_last;
  assign incoming.stamp = entry_stamp;

  assign head = slot[0];
  assign head_valid = (queued != 2'd0);
  assign next_usable = (queued >= 2'd2) & ~head.last & ~slot[1].last;
  assign queued_next = queued + 2'(entry_valid) - 2'(retire);

  always_ff @(posedge clk) begin
    if (retire) begin
      slot[0] <= (queued >= 2'd2) ? slot[1] : incoming;
      slot[1] <= (queued >= 2'd3) ? slot[2] : incoming;
      slot[2] <= incoming;
    end else if (entry_valid) begin
      if (queued == 2'd0) begin
        slot[0] <= incoming;
      end
      if (queued == 2'd1) begin
        slot[1] <= incoming;
      end
      if (queued == 2'd2) begin
        slot[2] <= incoming;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= 2'd0;
      word_room <= 1'b0;
    end else begin
      queued <= queued_next;
      word_room <= ({1'b0, queued_next} + 3'(entry_hold)) <= 3'(QUEUE - 1);
    end
  end

  // window of the head word and the next word
  assign window_line_end[31:0] = head.line_end[31:0];
  assign window_line_end[32] = head.last ? head.line_end[32] : slot[1].line_end[0];
  assign window_line_end[63:33] = slot[1].line_end[31:1];
  assign window_quote = {slot[1].quote, head.quote};
  assign window_before = {window_quote[62:0], head.previous_quote};
  assign window_after = {1'b0, window_quote[63:1]};
  assign head_remaining = head.total - offset;
  assign window_remaining = {1'b0, head_remaining} + (next_usable ? {1'b0, slot[1].total} : 7'd0);

  for (genvar k = 0; k < 5; k++) begin : g_remaining
    assign remaining_is[k] = (head_remaining == 6'(k));
  end

  // pick the boundaries of window rank offset to offset + 3
  for (genvar k = 0; k < 4; k++) begin : g_target
    assign target[k] = {1'b0, offset} + 7'(k);
    assign next_target[k] = target[k] - {1'b0, head.total};
    assign found[k] = (window_remaining > 7'(k));

    assign select[k][0] = head.boundary[0] & (target[k] == 7'd0);

    for (genvar i = 1; i < 32; i++) begin : g_head
      localparam int WIDTH = $clog2(i + 1);

      assign select[k][i] = head.boundary[i] & (7'(head.rank[rank_offset(i) +: WIDTH]) == target[k]);
    end

    assign select[k][32] = head.last
                         ? head.boundary[32] & (7'(head.rank[rank_offset(32) +: 6]) == target[k])
                         : next_usable & slot[1].boundary[0] & (next_target[k] == 7'd0);

    for (genvar j = 1; j < 32; j++) begin : g_next
      localparam int WIDTH = $clog2(j + 1);

      assign select[k][32 + j] = next_usable & slot[1].boundary[j]
                               & (7'(slot[1].rank[rank_offset(j) +: WIDTH]) == next_target[k]);
    end
  end

  // describe each selected boundary
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      end_position[k] = 6'd0;
      for (int i = 0; i < 64; i++) begin
        end_position[k] = end_position[k] | (select[k][i] ? 6'(i) : 6'd0);
      end
      eor[k] = |(select[k] & window_line_end);
      quote_before[k] = |(select[k] & window_before);
      quote_after[k] = |(select[k] & window_after);
      end_in_next[k] = (|select[k][63:33]) | (select[k][32] & ~head.last);
    end
  end

  // Jump over skip fields
  // A jump cycle takes its fields as any cycle does and then moves the offset and the column to the
  // last field of a run of skip columns, which the next cycle takes as one skip field from the open
  // field's start. The run stays in the head word with no line end before its last field and
  // reaches at least JUMP_MIN fields past the offset, beyond the four taken. Both limits come from
  // registers set a cycle ahead, so the jump leaves the selects and the take enables as they were.
  // The run from column 0 and the later line ends keep a jump open in the cycle after a record ends.

  // measure the skip runs from the column and from column 0, past column 63 all skip
  assign run_source = {{RUN_BITS{1'b1}}, skip_columns};
  assign run_window = RUN_BITS'(run_source >> column);
  assign run_length = leading_run(run_window);
  assign start_length = leading_run(skip_columns[RUN_BITS-1:0]);

  // find the first three line ends of the head word from the open field, and of the next word
  assign head_rank[0] = 6'd0;
  assign next_rank[0] = 6'd0;

  for (genvar i = 1; i < 33; i++) begin : g_rank
    localparam int WIDTH = $clog2(i + 1);

    assign head_rank[i] = 6'(head.rank[rank_offset(i) +: WIDTH]);
    assign next_rank[i] = 6'(slot[1].rank[rank_offset(i) +: WIDTH]);
  end

  for (genvar i = 0; i < 33; i++) begin : g_line_mask
    assign head_line_mask[i] = head.line_end[i] & ($signed(7'(i)) >= open_start);
  end

  assign head_line_pick = lowest_three(head_line_mask);
  assign next_line_pick = lowest_three(slot[1].line_end);

  // without a line end the limit is the word's last boundary
  for (genvar n = 0; n < 3; n++) begin : g_limit
    assign head_limit[n] = (|head_line_pick[n]) ? {1'b0, rank_of(head_rank, head_line_pick[n])}
                                                : 7'({1'b0, head.total} - 7'd1);
    assign next_limit[n] = (|next_line_pick[n]) ? {1'b0, rank_of(next_rank, next_line_pick[n])}
                                                : 7'({1'b0, slot[1].total} - 7'd1);
  end

  // pick the next cycle's limit, none for a head that comes from the incoming word
  always_comb begin
    if (head_valid && !retire) begin
      limit_next = head_limit;
      reach_next[0] = head_limit[0] - 7'(JUMP_MIN);
      reach_next[1] = head_limit[1] - 7'(JUMP_MIN);
    end else if (head_valid && queued >= 2'd2) begin
      limit_next = next_limit;
      reach_next[0] = next_limit[0] - 7'(JUMP_MIN);
      reach_next[1] = next_limit[1] - 7'(JUMP_MIN);
    end else begin
      limit_next = {3{-7'sd1}};
      reach_next = {2{-7'sd6}};
    end
  end

  // register the run and the limit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_first <= 7'd127;
      run_last <= -8'sd1;
      run_reach <= -8'sd6;
      start_last <= -8'sd1;
      start_reach <= -8'sd6;
      line_limit <= {3{-7'sd1}};
      line_reach <= {2{-7'sd6}};
    end else begin
      run_first <= column;
      run_last <= $signed({1'b0, column}) + $signed({2'b00, run_length}) - 8'sd1;
      run_reach <= $signed({1'b0, column}) + $signed({2'b00, run_length}) - 8'sd1 - 8'(JUMP_MIN);
      start_last <= $signed({2'b00, start_length}) - 8'sd1;
      start_reach <= $signed({2'b00, start_length}) - 8'sd1 - 8'(JUMP_MIN);
      line_limit <= limit_next;
      line_reach <= reach_next;
    end
  end

  // take the first line end that the offset has not passed, and the one after it
  assign line_near[0] = $signed({1'b0, offset}) <= $signed(line_limit[0]);
  assign line_near[1] = $signed({1'b0, offset}) <= $signed(line_limit[1]);
  assign line_fit[0] = $signed({1'b0, offset}) <= $signed(line_reach[0]);
  assign line_fit[1] = $signed({1'b0, offset}) <= $signed(line_reach[1]);
  assign line_now = line_near[0] ? line_limit[0] : line_limit[1];

  // A head word without a line end needs no limit, so it can jump in its first cycle.
  assign head_free = ~(|head.line_end);
  assign free_fit = $signed({1'b0, offset}) <= $signed({1'b0, head.total}) - 7'sd1 - 7'(JUMP_MIN);

  // jump while a run and the limit both leave at least JUMP_MIN fields
  assign run_near = (column >= run_first) & ($signed({1'b0, column}) <= run_reach);
  assign jump = head_valid
              & (run_near | ($signed({1'b0, column}) <= start_reach))
              & (head_free ? free_fit : line_near[0] ? line_fit[0] : line_near[1] & line_fit[1]);
  assign run_room = (run_near ? run_last : start_last) - $signed({1'b0, column});
  assign line_room = (head_free ? $signed({1'b0, head.total}) - 7'sd1 : line_now) - $signed({1'b0, offset});
  assign jump_step = ($signed(run_room[6:0]) < line_room) ? run_room[5:0] : line_room[5:0];
  assign column_sum = {1'b0, column} + {2'b00, jump_step};
  assign column_jump = (column_sum > 8'd64) ? 7'd64 : column_sum[6:0];

  // Pass the next record's skip run
  // A cycle that takes four fields, the line end at the limit among them, moves the offset and the
  // column to the last field of the next record's run of skip columns from column 0, bounded by
  // the next line end, when at least two of its fields are left. Each pair of line ends is judged
  // from registers alone and the last take enable picks the pass, so the select stays early. Such
  // a run ends in the head word, so the cycle cannot retire.
  for (genvar n = 0; n < 2; n++) begin : g_record
    logic signed [7:0] line;
    logic signed [7:0] later;
    logic signed [7:0] rest;

    assign line = 8'($signed(line_limit[n]));
    assign later = 8'($signed(line_limit[n + 1]));
    assign rest = line + 8'sd1 + start_last;
    assign record_last[n] = (rest < later) ? rest : later;
    assign record_fit[n] = (line <= $signed({2'b00, offset}) + 8'sd3)
                         & (rest > $signed({2'b00, offset}) + 8'sd4)
                         & (later > $signed({2'b00, offset}) + 8'sd4);
  end

  assign record_pass = take[3] & (line_near[0] ? record_fit[0] : line_near[1] & record_fit[1]);
  assign record_end = line_near[0] ? record_last[0] : record_last[1];

  // take what the field queue has room for
  assign take = {4{head_valid}} & found & field_room;
  assign taken = 3'(take[0]) + 3'(take[1]) + 3'(take[2]) + 3'(take[3]);
  assign end_only = head_valid & head.last & (head.total == 6'd0);
  assign retire = head_valid
                & (remaining_is[0] | (|(remaining_is[4:1] & take)))
                & (~end_only | field_room[0]);
  assign stream_end = retire & head.last;

  // count columns within the record, from the last line end before each field, stopping at 64
  always_comb begin
    column_of[0] = column;
    for (int t = 1; t <= 4; t++) begin
      column_of[t] = (column > 7'(64 - t)) ? 7'd64 : column + 7'(t);
      for (int m = 0; m < t; m++) begin
        if (eor[m]) begin
          column_of[t] = 7'(t - 1 - m);
        end
      end
    end
  end

  // quote at the first byte of the open field
  assign first_quote_now = open_start[6] ? first_quote : window_quote[open_start[5:0]];

  // values after the last field taken
  assign last_taken = take & ~{1'b0, take[3:1]};

  always_comb begin
    last_end = 6'd0;
    last_after = 1'b0;
    last_column = column;
    for (int k = 0; k < 4; k++) begin
      if (last_taken[k]) begin
        last_end = end_position[k];
        last_after = quote_after[k];
        last_column = column_of[k + 1];
      end
    end
  end

  // move the start of the open field
  assign start_after = (taken == 3'd0) ? 8'(open_start) : $signed({2'b00, last_end}) + 8'sd1;
  assign start_shifted = start_after - 8'sd32;

  always_comb begin
    if (stream_end) begin
      start_next = 7'sd0;
    end else if (!retire) begin
      start_next = start_after[6:0];
    end else if (start_shifted < -8'sd64) begin
      start_next = -7'sd64;
    end else begin
      start_next = start_shifted[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= 6'd0;
      open_start <= 7'sd0;
      column <= 7'd0;
      first_quote <= 1'b0;
      head_index <= 4'd0;
    end else if (head_valid) begin
      if (jump) begin
        offset <= offset + jump_step;
        column <= column_jump;
      end else if (record_pass) begin
        offset <= 6'(record_end);
        column <= 7'(record_end - 8'(line_now) - 8'd1);
      end else begin
        offset <= retire ? 6'(6'(taken) - head_remaining) : 6'(offset + 6'(taken));
        column <= stream_end ? 7'd0 : last_column;
      end
      open_start <= start_next;
      first_quote <= (taken == 3'd0) ? first_quote_now : last_after;
      if (retire) begin
        head_index <= head_index + 4'd1;
      end
    end
  end

  // fields for the field queue
  assign field_count = (retire & end_only) ? 3'd1 : taken;
  assign field_end_only = end_only;
  assign field_head_index = head_index;
  assign field_start = open_start;

  for (genvar k = 0; k < 4; k++) begin : g_field
    assign field_end[k] = end_position[k];
    if (k == 0) begin : g_open
      assign field_first_quote[k] = first_quote_now;
    end else begin : g_after
      assign field_first_quote[k] = quote_after[k - 1];
    end
    assign field_last_quote[k] = quote_before[k];
    assign field_eor[k] = eor[k];
    assign field_last[k] = stream_end & ((taken == 3'(k + 1)) | (end_only & (k == 0)));
    assign field_column[k] = column_of[k];
    assign field_stamp[k] = end_in_next[k] ? slot[1].stamp : head.stamp;
  end

  assign low_word = head_index + {{2{open_start[6]}}, open_start[6:5]};
  assign busy = head_valid;

  // wait for a full reset before checking
  // Gate-level runs of the top start from random states, so the tile's reset shows a few random
  // cycles before the top's reset reaches it. The four registers on that path cannot show four
  // reset cycles in a row at random, other than as the start of the real reset.
  int reset_cycles = 0;
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 0;
    end else if (reset_cycles < 4) begin
      reset_cycles <= reset_cycles + 1;
    end
    if (!rst_n && reset_cycles >= 3) begin
      reset_seen <= 1'b1;
    end
  end

  // check the word queue
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(entry_valid && !retire && queued == 2'(QUEUE)))
        else $error("word queue written while full");
    end
  end

endmodule

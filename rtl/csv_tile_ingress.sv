// Tile input beat buffer

module csv_tile_ingress #(
  parameter int DEPTH = csv_pkg::IN_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [5:0]   stamp,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic [6:0]   in_count,
  input  logic         in_last,
  output logic         in_credit,
  input  logic         word_take,
  output logic         word_valid,
  output logic [255:0] word_data,
  output logic [5:0]   word_count,
  output logic [31:0]  word_bytes,
  output logic         word_last,
  output logic [5:0]   word_stamp,
  output logic         busy
);

  localparam int POINTER = $clog2(DEPTH);

  logic               beat_valid;
  logic [511:0]       beat_data;
  logic [6:0]         beat_count;
  logic               beat_last;
  logic [5:0]         beat_stamp;

  logic [255:0]       store_low [DEPTH];
  logic [255:0]       store_high [DEPTH];
  logic [6:0]         store_count [DEPTH];
  logic [5:0]         store_low_count [DEPTH];
  logic [5:0]         store_high_count [DEPTH];
  logic               store_low_last [DEPTH];
  logic [31:0]        store_low_bytes [DEPTH];
  logic [31:0]        store_high_bytes [DEPTH];
  logic [63:0]        beat_bytes;
  logic [5:0]         beat_low_count;
  logic [5:0]         beat_high_count;
  logic               beat_low_last;
  logic               store_last [DEPTH];
  logic [5:0]         store_stamp [DEPTH];
  logic [POINTER-1:0] read_pointer;
  logic [POINTER-1:0] write_pointer;
  logic [POINTER:0]   used;
  logic               head_half;
  logic [POINTER:0]   credit_pending;
  logic [POINTER-1:0] read_next;
  logic [POINTER:0]   used_next;
  logic               half_next;
  // The word select drives every data bit, so it is kept in one copy per eight bytes.
  localparam int COPIES = 4;

  logic [COPIES-1:0]  bypass_select;
  logic [COPIES-1:0][DEPTH-1:0] low_select;
  logic [COPIES-1:0][DEPTH-1:0] high_select;

  logic               stored;
  logic [6:0]         head_count;
  logic               second_half;
  logic               two_words;
  logic               head_done;
  logic               take_stored;
  logic               take_bypass;
  logic               pop;
  logic               bypass_done;
  logic               write;
  logic               freed;

  // register the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= in_data;
    beat_count <= in_count;
    beat_last <= in_last;
    beat_stamp <= stamp;
  end

  // select the head word, from the store or straight from the pin register
  assign stored = (used != '0);
  assign head_count = stored ? store_count[read_pointer] : beat_count;
  assign second_half = stored & head_half;
  assign two_words = (head_count > 7'd32);

  assign word_valid = stored | beat_valid;

  // valid bytes and word counts of the beat in the pin register
  for (genvar i = 0; i < 64; i++) begin : g_bytes
    assign beat_bytes[i] = (beat_count > 7'(i));
  end

  assign beat_low_count = (beat_count > 7'd32) ? 6'd32 : beat_count[5:0];
  assign beat_high_count = (beat_count > 7'd32) ? 6'(beat_count - 7'd32) : 6'd0;
  assign beat_low_last = beat_last & (beat_count <= 7'd32);

  // the word select comes straight from flops, ahead of the quote loop, and so do the valid bytes
  always_comb begin
    for (int c = 0; c < COPIES; c++) begin
      word_data[64 * c +: 64] = bypass_select[c] ? beat_data[64 * c +: 64] : 64'd0;
      word_bytes[8 * c +: 8] = bypass_select[c] ? beat_bytes[8 * c +: 8] : 8'd0;
      for (int e = 0; e < DEPTH; e++) begin
        word_data[64 * c +: 64] = word_data[64 * c +: 64]
                                | (low_select[c][e] ? store_low[e][64 * c +: 64] : 64'd0)
                                | (high_select[c][e] ? store_high[e][64 * c +: 64] : 64'd0);
        word_bytes[8 * c +: 8] = word_bytes[8 * c +: 8]
                               | (low_select[c][e] ? store_low_bytes[e][8 * c +: 8] : 8'd0)
                               | (high_select[c][e] ? store_high_bytes[e][8 * c +: 8] : 8'd0);
      end
    end
  end

  always_comb begin
    word_count = bypass_select[0] ? beat_low_count : 6'd0;
    word_last = bypass_select[0] & beat_low_last;
    word_stamp = bypass_select[0] ? beat_stamp : 6'd0;
    for (int e = 0; e < DEPTH; e++) begin
      word_count = word_count | (low_select[0][e] ? store_low_count[e] : 6'd0) | (high_select[0][e] ? store_high_count[e] : 6'd0);
      word_last = word_last | (low_select[0][e] & store_low_last[e]) | (high_select[0][e] & store_last[e]);
      word_stamp = word_stamp | ((low_select[0][e] | high_select[0][e]) ? store_stamp[e] : 6'd0);
    end
  end

  // consume words
  assign head_done = second_half | ~two_words;
  assign take_stored = word_take & stored;
  assign take_bypass = word_take & ~stored;
  assign pop = take_stored & head_done;
  assign bypass_done = take_bypass & ~two_words;
  assign write = beat_valid & ~bypass_done;
  assign freed = pop | bypass_done;

  always_ff @(posedge clk) begin
    if (write) begin
      store_low[write_pointer] <= beat_data[255:0];
      store_high[write_pointer] <= beat_data[511:256];
      store_count[write_pointer] <= beat_count;
      store_low_count[write_pointer] <= beat_low_count;
      store_high_count[write_pointer] <= beat_high_count;
      store_low_last[write_pointer] <= beat_low_last;
      store_low_bytes[write_pointer] <= beat_bytes[31:0];
      store_high_bytes[write_pointer] <= beat_bytes[63:32];
      store_last[write_pointer] <= beat_last;
      store_stamp[write_pointer] <= beat_stamp;
    end
  end

  assign read_next = !pop ? read_pointer : (read_pointer == POINTER'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
  assign used_next = used + (POINTER + 1)'(write) - (POINTER + 1)'(pop);

  always_comb begin
    if (take_stored) begin
      half_next = ~head_done;
    end else if (take_bypass) begin
      half_next = two_words;
    end else begin
      half_next = head_half;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      used <= '0;
      head_half <= 1'b0;
      bypass_select <= '1;
      low_select <= '0;
      high_select <= '0;
    end else begin
      read_pointer <= read_next;
      if (write) begin
        write_pointer <= (write_pointer == POINTER'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      used <= used_next;
      head_half <= half_next;
      for (int c = 0; c < COPIES; c++) begin
        bypass_select[c] <= (used_next == '0);
        for (int e = 0; e < DEPTH; e++) begin
          low_select[c][e] <= (used_next != '0) & (read_next == POINTER'(e)) & ~half_next;
          high_select[c][e] <= (used_next != '0) & (read_next == POINTER'(e)) & half_next;
        end
      end
    end
  end

  // return credits, one per freed entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending <= (POINTER + 1)'(DEPTH);
      in_credit <= 1'b0;
    end else begin
      credit_pending <= credit_pending + (POINTER + 1)'(freed) - (POINTER + 1)'(credit_pending != '0);
      in_credit <= (credit_pending != '0);
    end
  end

  assign busy = stored | beat_valid;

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

  // check the link rules
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(write && used == (POINTER + 1)'(DEPTH)))
        else $error("input FIFO written while full");
      assert (!(beat_valid && !beat_last && beat_count != 7'd64))
        else $error("beat without in_last carries fewer than 64 bytes");
    end
  end

endmodule

// Byte classifier

module csv_classifier (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         word_valid,
  input  logic [255:0] word_data,
  input  logic [5:0]   word_count,
  input  logic [31:0]  word_bytes,
  input  logic         word_last,
  input  logic [5:0]   word_stamp,
  input  logic         word_room,
  input  logic         byte_room,
  input  logic [7:0]   delimiter,
  input  logic [7:0]   quote,
  input  logic [7:0]   line_end,
  output logic         word_take,
  output logic         class_valid,
  output logic         class_plain,
  output logic [31:0]  class_candidate,
  output logic [31:0]  class_candidate_line_end,
  output logic [31:0]  class_boundary,
  output logic [31:0]  class_line_end,
  output logic         class_tail_quote,
  output logic [31:0]  class_quote,
  output logic [5:0]   class_count,
  output logic         class_last,
  output logic [5:0]   class_stamp
);

  logic [31:0] is_delimiter;
  logic [31:0] is_quote;
  logic [31:0] is_line_end;
  logic [31:0] in_quote;
  logic        parity;

  // take a word only while both queues behind have room
  assign word_take = word_valid & word_room & byte_room;

  // compare every byte
  for (genvar i = 0; i < 32; i++) begin : g_byte
    assign is_delimiter[i] = word_bytes[i] & (word_data[8 * i +: 8] == delimiter);
    assign is_quote[i] = word_bytes[i] & (word_data[8 * i +: 8] == quote);
    assign is_line_end[i] = word_bytes[i] & (word_data[8 * i +: 8] == line_end);
  end

  csv_quote_state u_quote_state (
    .clk(clk),
    .rst_n(rst_n),
    .advance(word_take),
    .last(word_last),
    .quote_bits(is_quote),
    .in_quote(in_quote),
    .parity(parity)
  );

  // A word with no quote byte that starts outside quotes has its boundaries before the quote
  // state is known, so the rank step can start from the compares.
  assign class_plain = ~parity & ~(|is_quote);
  assign class_candidate = is_delimiter | is_line_end;
  assign class_candidate_line_end = is_line_end;

  // masks for the rank step in the same cycle
  assign class_valid = word_take;
  assign class_boundary = (is_delimiter | is_line_end) & ~in_quote;
  assign class_line_end = is_line_end & ~in_quote;
  assign class_tail_quote = in_quote[31];
  assign class_quote = is_quote;
  assign class_count = word_count;
  assign class_last = word_last;
  assign class_stamp = word_stamp;

endmodule

// Byte classifier

module csv_classifier (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         word_valid,
  input  logic [255:0] word_data,
  input  logic [5:0]   word_count,
  input  logic         word_last,
  input  logic [4:0]   word_stamp,
  input  logic         word_room,
  input  logic         byte_room,
  input  logic [7:0]   delimiter,
  input  logic [7:0]   quote,
  input  logic [7:0]   line_end,
  output logic         word_take,
  output logic         class_valid,
  output logic [31:0]  class_boundary,
  output logic [31:0]  class_line_end,
  output logic [31:0]  class_quote,
  output logic [5:0]   class_count,
  output logic         class_last,
  output logic [4:0]   class_stamp
);

  logic [31:0] byte_valid;
  logic [31:0] is_delimiter;
  logic [31:0] is_quote;
  logic [31:0] is_line_end;
  logic [31:0] in_quote;

  // take a word only while both queues behind have room
  assign word_take = word_valid & word_room & byte_room;

  // compare every byte
  for (genvar i = 0; i < 32; i++) begin : g_byte
    assign byte_valid[i] = (word_count > 6'(i));
    assign is_delimiter[i] = byte_valid[i] & (word_data[8 * i +: 8] == delimiter);
    assign is_quote[i] = byte_valid[i] & (word_data[8 * i +: 8] == quote);
    assign is_line_end[i] = byte_valid[i] & (word_data[8 * i +: 8] == line_end);
  end

  csv_quote_state u_quote_state (
    .clk(clk),
    .rst_n(rst_n),
    .advance(word_take),
    .last(word_last),
    .quote_bits(is_quote),
    .in_quote(in_quote)
  );

  // register the masks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_valid <= 1'b0;
    end else begin
      class_valid <= word_take;
    end
  end

  always_ff @(posedge clk) begin
    class_boundary <= (is_delimiter | is_line_end) & ~in_quote;
    class_line_end <= is_line_end & ~in_quote;
    class_quote <= is_quote;
    class_count <= word_count;
    class_last <= word_last;
    class_stamp <= word_stamp;
  end

endmodule

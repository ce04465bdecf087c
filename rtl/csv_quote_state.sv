// Quote state of a word

module csv_quote_state (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        last,
  input  logic [31:0] quote_bits,
  output logic [31:0] in_quote,
  output logic        parity
);

  logic [31:0] level [6];

  // prefix XOR of the quote bits
  assign level[0] = quote_bits;

  for (genvar step = 0; step < 5; step++) begin : g_step
    for (genvar i = 0; i < 32; i++) begin : g_bit
      if (i >= (1 << step)) begin : g_join
        assign level[step + 1][i] = level[step][i] ^ level[step][i - (1 << step)];
      end else begin : g_pass
        assign level[step + 1][i] = level[step][i];
      end
    end
  end

  assign in_quote = level[5] ^ {32{parity}};

  // carry the parity into the next word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else if (advance) begin
      parity <= ~last & in_quote[31];
    end
  end

endmodule

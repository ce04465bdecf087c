// Tile input link register

module csv_ingress_link (
  input  logic         clk,
  input  logic [511:0] beat_data,
  input  logic [6:0]   beat_count,
  input  logic         beat_last,
  output logic [511:0] in_data,
  output logic [6:0]   in_count,
  output logic         in_last
);

  logic [511:0] data_inverted;
  logic [6:0]   count_inverted;
  logic         last_inverted;

  // copy the held beat
  // Both tiles of the column read this register, and each tile's in_valid says
  // which one takes the beat. It loads every cycle, because a beat leaves the
  // ingress slice only when its tile has a credit.
  // The register holds the complement because the kit's flops have only an
  // inverted output; the tile pins and the slice then need no inverter.
  always_ff @(posedge clk) begin
    data_inverted <= ~beat_data;
    count_inverted <= ~beat_count;
    last_inverted <= ~beat_last;
  end

  assign in_data = ~data_inverted;
  assign in_count = ~count_inverted;
  assign in_last = ~last_inverted;

endmodule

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

  // copy the held beat
  // Both tiles of the column read this register, and each tile's in_valid says
  // which one takes the beat. It loads every cycle, because a beat leaves the
  // ingress slice only when its tile has a credit.
  always_ff @(posedge clk) begin
    in_data <= beat_data;
    in_count <= beat_count;
    in_last <= beat_last;
  end

endmodule

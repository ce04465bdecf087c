// Egress register slice

module csv_egress_slice (
  input  logic         clk,
  input  logic         rst_n,

  // arbiter
  input  logic         offer_valid,
  input  logic         offer_parity,
  input  logic         offer_tid,
  input  logic [511:0] offer_data,
  input  logic [95:0]  offer_user,
  input  logic         offer_last,
  output logic         took,

  // out_credit pins of the column's two tiles
  output logic [1:0]   credit,

  // channel pins
  output logic [511:0] tdata,
  output logic [95:0]  tuser,
  output logic         tid,
  output logic         tlast,
  output logic         tvalid,
  input  logic         tready
);

  logic         expected;
  logic         load;
  logic [511:0] tdata_inverted;
  logic [95:0]  tuser_inverted;
  logic         tid_inverted;
  logic         tlast_inverted;

  // take a beat
  // tready goes no further than this slice, so the arbiter far up the spine
  // learns of a take from the took flop one cycle later.
  assign load = offer_valid & (offer_parity == expected) & (~tvalid | tready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tvalid <= 1'b0;
      expected <= 1'b0;
      took <= 1'b0;
    end else begin
      tvalid <= load | (tvalid & ~tready);
      expected <= expected ^ load;
      took <= load;
    end
  end

  // return a credit to the tile whose beat was taken
  // A take frees that tile's receiver entry in the next cycle (the arbiter pops on
  // took), so the credit leaves from here in the same cycle as the pop. Sending it
  // after the pop would make the out_ round trip 5 cycles, and 2 entries would
  // then carry only 0.4 beats a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 2'b00;
    end else begin
      credit[0] <= load & ~offer_tid;
      credit[1] <= load & offer_tid;
    end
  end

  // beat register
  // The register holds the complement because the kit's flops have only an
  // inverted output; the pins then need no inverter.
  always_ff @(posedge clk) begin
    if (load) begin
      tdata_inverted <= ~offer_data;
      tuser_inverted <= ~offer_user;
      tid_inverted <= ~offer_tid;
      tlast_inverted <= ~offer_last;
    end
  end

  assign tdata = ~tdata_inverted;
  assign tuser = ~tuser_inverted;
  assign tid = ~tid_inverted;
  assign tlast = ~tlast_inverted;

endmodule

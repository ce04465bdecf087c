// Egress register slice

module csv_egress_slice (
  input  logic         clk,
  input  logic         rst_n,

  // spine stage
  input  logic         offer_valid,
  input  logic         offer_parity,
  input  logic         offer_tid,
  input  logic [511:0] offer_data,
  input  logic [95:0]  offer_user,
  input  logic         offer_last,
  output logic         load,

  // channel pins
  output logic [511:0] tdata,
  output logic [95:0]  tuser,
  output logic         tid,
  output logic         tlast,
  output logic         tvalid,
  input  logic         tready
);

  logic         expected;
  logic [511:0] tdata_inverted;
  logic [95:0]  tuser_inverted;
  logic         tid_inverted;
  logic         tlast_inverted;

  // take a beat
  // tready goes no further than this slice. The arbiter far up the spine
  // learns of a take from the stage's took flop one cycle later.
  assign load = offer_valid & (~tvalid | tready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tvalid <= 1'b0;
      expected <= 1'b0;
    end else begin
      tvalid <= load | (tvalid & ~tready);
      expected <= expected ^ load;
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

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

  // channel pins
  output logic [511:0] tdata,
  output logic [95:0]  tuser,
  output logic         tid,
  output logic         tlast,
  output logic         tvalid,
  input  logic         tready
);

  logic expected;
  logic load;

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

  always_ff @(posedge clk) begin
    if (load) begin
      tdata <= offer_data;
      tuser <= offer_user;
      tid <= offer_tid;
      tlast <= offer_last;
    end
  end

endmodule

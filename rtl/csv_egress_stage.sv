// Egress spine stage

module csv_egress_stage (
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

  // egress slice
  output logic         staged_valid,
  output logic         staged_parity,
  output logic         staged_tid,
  output logic [511:0] staged_data,
  output logic [95:0]  staged_user,
  output logic         staged_last,
  input  logic         load,

  // out_credit pins of the column's two tiles
  output logic [1:0]   credit
);

  logic [511:0] data_inverted;
  logic [95:0]  user_inverted;
  logic         tid_inverted;
  logic         last_inverted;
  logic         expected;
  logic         take_in;

  assign take_in = offer_valid & (offer_parity == expected) & (~staged_valid | load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      expected <= 1'b0;
      took <= 1'b0;
      credit <= 2'b00;
    end else begin
      staged_valid <= take_in | (staged_valid & ~load);
      expected <= expected ^ take_in;
      took <= take_in;
      credit[0] <= take_in & ~offer_tid;
      credit[1] <= take_in & offer_tid;
    end
  end

  always_ff @(posedge clk) begin
    if (take_in) begin
      data_inverted <= ~offer_data;
      user_inverted <= ~offer_user;
      tid_inverted <= ~offer_tid;
      last_inverted <= ~offer_last;
    end
  end

  assign staged_parity = 1'b0;
  assign staged_data = ~data_inverted;
  assign staged_user = ~user_inverted;
  assign staged_tid = ~tid_inverted;
  assign staged_last = ~last_inverted;

endmodule

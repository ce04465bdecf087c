// Ingress register slice

module csv_ingress_slice (
  input  logic         clk,
  input  logic         rst_n,

  // channel pins
  input  logic [511:0] tdata,
  input  logic [63:0]  tkeep,
  input  logic         tlast,
  input  logic         tdest,
  input  logic         tuser,
  input  logic         tvalid,
  output logic         tready,

  // flow control
  input  logic [1:0]   credit_ready,
  input  logic         release_beat,

  // held beat
  output logic         beat_valid,
  output logic [511:0] beat_data,
  output logic [6:0]   beat_count,
  output logic         beat_last,
  output logic         beat_dest,
  output logic         beat_user,
  output logic         beat_fresh,

  // per tile events
  output logic [1:0]   send,
  output logic [1:0]   accept_data,
  output logic [1:0]   held_next,
  output logic [1:0]   waiting
);

  logic       accept;
  logic       move;
  logic       leave;
  logic       valid_next;
  logic       dest_next;
  logic       user_next;
  logic       move_next;
  logic [6:0] keep_count;

  assign accept = tvalid & tready;
  assign leave = move | release_beat;

  // count keep bits
  // tkeep is contiguous from byte 0, so bit k of the count is set where a run of
  // ones ends inside an odd block of 2^k bytes.
  always_comb begin
    keep_count = '0;
    keep_count[6] = tkeep[63];
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      for (int start = 1 << bit_index; start < 64; start += 2 << bit_index) begin
        keep_count[bit_index] |= tkeep[start - 1] & ~tkeep[start + (1 << bit_index) - 1];
      end
    end
  end

  // predict the next cycle
  // tready and the move flag are registered, so the beat that will sit in the
  // slice next cycle is worked out here, from the pins where one is accepted.
  assign valid_next = accept | (beat_valid & ~leave);
  assign dest_next = accept ? tdest : beat_dest;
  assign user_next = accept ? tuser : beat_user;
  assign move_next = valid_next & ~user_next & credit_ready[dest_next];

  // per tile events
  always_comb begin
    for (int tile = 0; tile < 2; tile++) begin
      send[tile] = move & (beat_dest == 1'(tile));
      accept_data[tile] = accept & ~tuser & (tdest == 1'(tile));
      held_next[tile] = valid_next & ~user_next & (dest_next == 1'(tile));
      waiting[tile] = tvalid & ~tready & (tdest == 1'(tile));
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_fresh <= 1'b0;
      move <= 1'b0;
      tready <= 1'b0;
    end else begin
      beat_valid <= valid_next;
      beat_fresh <= accept;
      move <= move_next;
      tready <= ~valid_next | move_next;
    end
  end

  // beat register
  // Load on tready alone, which comes from a flop, so that synthesis can gate
  // the clock. A cycle with tready high and no tvalid loads a beat that
  // beat_valid marks empty.
  always_ff @(posedge clk) begin
    if (tready) begin
      beat_data <= tdata;
      beat_count <= keep_count;
      beat_last <= tlast;
      beat_dest <= tdest;
      beat_user <= tuser;
    end
  end

  // check flow control
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!accept || !beat_valid || leave)
        else $error("ingress beat overwritten");
      assert (!release_beat || (beat_valid && beat_user))
        else $error("release without a configuration beat");
    end
  end

endmodule

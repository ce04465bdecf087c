// Egress arbiter for one tile column

module csv_egress_arbiter (
  input  logic                                         clk,
  input  logic                                         rst_n,

  // receivers of the column's two tiles
  input  logic [1:0][csv_pkg::RX_DEPTH-1:0]            entry_valid,
  input  logic [1:0][csv_pkg::RX_DEPTH-1:0]            head,
  input  logic [1:0][csv_pkg::RX_DEPTH-1:0][511:0]     entry_data,
  input  logic [1:0][csv_pkg::RX_DEPTH-1:0][95:0]      entry_user,
  input  logic [1:0][csv_pkg::RX_DEPTH-1:0]            entry_last,
  input  logic [1:0][csv_pkg::RX_DEPTH-1:0][5:0]       entry_due,
  input  logic [1:0][csv_pkg::RX_DEPTH-1:0]            entry_settled,
  input  logic [1:0][csv_pkg::RX_DEPTH-1:0]            write_entry,
  output logic [1:0]                                   pop,

  // beats arriving from the column's two tiles
  input  logic [1:0][5:0]                              arrive_due,
  input  logic [1:0]                                   arrive_full,

  // egress slice
  input  logic                                         took,
  output logic                                         offer_valid,
  output logic                                         offer_parity,
  output logic                                         offer_tid,
  output logic [511:0]                                 offer_data,
  output logic [95:0]                                  offer_user,
  output logic                                         offer_last
);

  import csv_pkg::*;

  // valid bit of a beat's slot 7
  localparam int LAST_SLOT_VALID = 12 * 7;

  // The egress slice reports a take one cycle later (took), so every offer is
  // made before the outcome of the previous one is known. An offer made while
  // the previous one is still pending assumes it was taken and carries the
  // next parity; the slice takes only the parity it expects. When a pending
  // offer turns out refused, the offer made meanwhile is marked doomed and the
  // refused beat is offered again.
  logic                          pending_valid;
  logic                          pending_tile;
  logic                          pending_doomed;
  logic                          parity;
  logic                          last_tile;
  logic                          live;
  logic                          confirm;
  logic                          refuse;
  logic [1:0][RX_DEPTH-1:0]      candidate;
  logic [1:0][RX_DEPTH-1:0]      select;
  logic [1:0]                    available;
  logic [1:0]                    full;
  logic [1:0]                    settled;
  logic                          pick_one;
  logic                          pick_turn;
  logic                          preferred;
  logic                          chosen;

  assign live = pending_valid & ~pending_doomed;
  assign confirm = live & took;
  assign refuse = live & ~took;

  // candidate entry per tile
  // A live pending offer holds its tile's head, so that tile offers the entry
  // after it.
  always_comb begin
    for (int tile = 0; tile < 2; tile++) begin
      if (live && pending_tile == 1'(tile)) begin
        candidate[tile] = {head[tile][RX_DEPTH-2:0], head[tile][RX_DEPTH-1]};
      end else begin
        candidate[tile] = head[tile];
      end
      available[tile] = (candidate[tile] & entry_valid[tile]) != '0;
      full[tile] = 1'b0;
      settled[tile] = 1'b0;
      for (int entry = 0; entry < RX_DEPTH; entry++) begin
        full[tile] = full[tile]
                   | (candidate[tile][entry] & entry_valid[tile][entry] & entry_user[tile][entry][LAST_SLOT_VALID]);
        settled[tile] = settled[tile] | (candidate[tile][entry] & entry_settled[tile][entry]);
      end
    end
  end

  // order each pair of entries, one of each tile
  // The order is decided when the later beat of the pair arrives, so that the choice below
  // only selects a flop. A due stamp earlier by 3 or more goes first, then the beat that
  // arrived first, then the earlier due stamp, then a beat that is not full, and a pair
  // that ties in all of these takes turns.
  logic [RX_DEPTH-1:0][RX_DEPTH-1:0] pair_one;
  logic [RX_DEPTH-1:0][RX_DEPTH-1:0] pair_turn;

  function automatic logic [1:0] order(input logic [5:0] due_zero, input logic [5:0] due_one,
                                       input logic zero_first, input logic one_first,
                                       input logic full_zero, input logic full_one);
    logic [5:0] lead;
    logic       later;

    lead = due_zero - due_one;
    later = lead != '0 && !lead[5];
    if (lead >= 6'd3 && lead <= 6'd61) begin
      return {1'b0, later};
    end else if (one_first || zero_first) begin
      return {1'b0, one_first};
    end else if (lead != '0) begin
      return {1'b0, later};
    end else if (full_zero != full_one) begin
      return {1'b0, full_zero};
    end
    return 2'b10;
  endfunction

  always_ff @(posedge clk) begin
    for (int zero = 0; zero < RX_DEPTH; zero++) begin
      for (int one = 0; one < RX_DEPTH; one++) begin
        if (write_entry[0][zero] && write_entry[1][one]) begin
          {pair_turn[zero][one], pair_one[zero][one]} <=
            order(arrive_due[0], arrive_due[1], 1'b0, 1'b0, arrive_full[0], arrive_full[1]);
        end else if (write_entry[0][zero]) begin
          {pair_turn[zero][one], pair_one[zero][one]} <=
            order(arrive_due[0], entry_due[1][one], 1'b0, 1'b1, arrive_full[0], entry_user[1][one][LAST_SLOT_VALID]);
        end else if (write_entry[1][one]) begin
          {pair_turn[zero][one], pair_one[zero][one]} <=
            order(entry_due[0][zero], arrive_due[1], 1'b1, 1'b0, entry_user[0][zero][LAST_SLOT_VALID], arrive_full[1]);
        end
      end
    end
  end

  // select the order of the two candidates
  always_comb begin
    pick_one = 1'b0;
    pick_turn = 1'b0;
    for (int zero = 0; zero < RX_DEPTH; zero++) begin
      for (int one = 0; one < RX_DEPTH; one++) begin
        pick_one = pick_one | (candidate[0][zero] & candidate[1][one] & pair_one[zero][one]);
        pick_turn = pick_turn | (candidate[0][zero] & candidate[1][one] & pair_turn[zero][one]);
      end
    end
  end

  // choose by the pair's order, or full first and turns once both have waited
  // Two beats that have both waited 3 cycles or more were held by egress tready, where no
  // latency is counted. A full beat then goes first, because a cycle lost here delays its
  // tile's credit and every beat behind it, and the tiles take turns otherwise.
  assign preferred = live ? ~pending_tile : ~last_tile;
  assign chosen = (available != 2'b11) ? available[1]
                : (settled == 2'b11) ? ((full[0] != full[1]) ? full[1] : preferred)
                : pick_turn ? preferred : pick_one;

  assign offer_valid = available != 2'b00;
  assign offer_tid = chosen;
  assign offer_parity = parity ^ live;

  // select the offered entry
  always_comb begin
    offer_data = '0;
    offer_user = '0;
    offer_last = 1'b0;
    for (int tile = 0; tile < 2; tile++) begin
      select[tile] = (chosen == 1'(tile)) ? candidate[tile] & entry_valid[tile] : '0;
      for (int entry = 0; entry < RX_DEPTH; entry++) begin
        offer_data = offer_data | (entry_data[tile][entry] & {512{select[tile][entry]}});
        offer_user = offer_user | (entry_user[tile][entry] & {96{select[tile][entry]}});
        offer_last = offer_last | (entry_last[tile][entry] & select[tile][entry]);
      end
    end
  end

  // pop on a confirmed take
  assign pop[0] = confirm & ~pending_tile;
  assign pop[1] = confirm & pending_tile;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_tile <= 1'b0;
      pending_doomed <= 1'b0;
      parity <= 1'b0;
      last_tile <= 1'b1;
    end else begin
      pending_valid <= offer_valid;
      pending_tile <= chosen;
      pending_doomed <= refuse;
      parity <= parity ^ confirm;
      if (confirm) begin
        last_tile <= pending_tile;
      end
    end
  end

  // check the handshake
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!took || live)
        else $error("egress slice took an offer that was not live");
    end
  end

endmodule

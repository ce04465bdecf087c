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
  input  logic [1:0][csv_pkg::RX_DEPTH-1:0][1:0]       entry_age,
  input  logic [1:0][csv_pkg::RX_DEPTH-1:0][5:0]       entry_due,
  output logic [1:0]                                   pop,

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
  logic [1:0][1:0]               age;
  logic                          older;
  logic [1:0][5:0]               due;
  logic [5:0]                    due_lead;
  logic                          distant;
  logic [1:0]                    settled;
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
      age[tile] = 2'd0;
      due[tile] = '0;
      for (int entry = 0; entry < RX_DEPTH; entry++) begin
        full[tile] = full[tile]
                   | (candidate[tile][entry] & entry_valid[tile][entry] & entry_user[tile][entry][LAST_SLOT_VALID]);
        age[tile] = age[tile] | (entry_age[tile][entry] & {2{candidate[tile][entry]}});
        due[tile] = due[tile] | (entry_due[tile][entry] & {6{candidate[tile][entry]}});
      end
    end
  end

  // full beat first, else round robin by beat
  // The packer closes a part-filled beat before the stream end only while its
  // store is empty and an out_ credit is free (two while fields are in
  // flight), so that tile is not waiting on the credit loop. A full beat may
  // queue behind the loop, and a cycle lost here would delay its credit and
  // every beat behind it.
  assign preferred = live ? ~pending_tile : ~last_tile;
  assign settled = {age[1] == 2'd3, age[0] == 2'd3};
  assign due_lead = due[0] - due[1];
  assign older = due_lead != '0 && !due_lead[5];
  assign distant = due_lead >= 6'd3 && due_lead <= 6'd61;
  assign chosen = (available != 2'b11) ? available[1]
                : (settled == 2'b11) ? ((full[0] != full[1]) ? full[1] : preferred)
                : distant ? older
                : (age[0] != age[1]) ? age[1] > age[0]
                : (due_lead != '0) ? older
                : (full[0] != full[1]) ? full[0] : preferred;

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

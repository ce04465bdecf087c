// Tile output receiver

module csv_egress_receiver (
  input  logic                                    clk,
  input  logic                                    rst_n,

  // tile pins
  input  logic                                    out_valid,
  input  logic [511:0]                            out_data,
  input  logic [95:0]                             out_user,
  input  logic                                    out_last,
  input  logic [5:0]                              out_due,

  // arbiter
  input  logic                                    pop,
  output logic [csv_pkg::RX_DEPTH-1:0]            entry_valid,
  output logic [csv_pkg::RX_DEPTH-1:0]            head,
  output logic [csv_pkg::RX_DEPTH-1:0][511:0]     entry_data,
  output logic [csv_pkg::RX_DEPTH-1:0][95:0]      entry_user,
  output logic [csv_pkg::RX_DEPTH-1:0]            entry_last,
  output logic [csv_pkg::RX_DEPTH-1:0][5:0]       entry_due,
  output logic [csv_pkg::RX_DEPTH-1:0]            entry_settled,
  output logic [csv_pkg::RX_DEPTH-1:0]            write_entry
);

  import csv_pkg::*;

  // One-hot pointers: the tail names the free entry that the next beat takes,
  // the head the oldest beat.
  logic [RX_DEPTH-1:0] tail;
  logic [RX_DEPTH-1:0] free_entry;
  logic [RX_DEPTH-1:0][1:0] entry_age;

  assign write_entry = out_valid ? tail : '0;
  assign free_entry = pop ? head : '0;

  // entries
  // The tile's out_ flops load these straight, because its credits guarantee a
  // free entry for every beat.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < RX_DEPTH; entry++) begin
      if (write_entry[entry]) begin
        entry_data[entry] <= out_data;
        entry_user[entry] <= out_user;
        entry_last[entry] <= out_last;
        entry_due[entry] <= out_due;
      end
    end
  end

  // pointers and valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= RX_DEPTH'(1);
      head <= RX_DEPTH'(1);
      entry_valid <= '0;
    end else begin
      if (out_valid) begin
        tail <= {tail[RX_DEPTH-2:0], tail[RX_DEPTH-1]};
      end
      if (pop) begin
        head <= {head[RX_DEPTH-2:0], head[RX_DEPTH-1]};
      end
      entry_valid <= (entry_valid | write_entry) & ~free_entry;
    end
  end

  // count each beat's wait up to 3 cycles
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < RX_DEPTH; entry++) begin
      if (write_entry[entry]) begin
        entry_age[entry] <= 2'd0;
      end else if (entry_age[entry] != 2'd3) begin
        entry_age[entry] <= entry_age[entry] + 2'd1;
      end
    end
  end

  // flag a beat that has waited 3 cycles
  always_comb begin
    for (int entry = 0; entry < RX_DEPTH; entry++) begin
      entry_settled[entry] = entry_age[entry] == 2'd3;
    end
  end

  // check the credit loop
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!out_valid || (tail & entry_valid) == '0)
        else $error("receiver written when full");
      assert (!pop || (head & entry_valid) != '0)
        else $error("receiver popped when empty");
    end
  end

endmodule

// Output beat store and link

module csv_tile_egress #(
  parameter int DEPTH = 5
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [7:0][63:0] beat_value,
  input  logic [7:0][11:0] beat_user,
  input  logic [7:0] write_open,
  input  logic [7:0] write_next,
  input  logic close_first,
  input  logic close_second,
  input  logic [3:0] first_count,
  input  logic first_last,
  input  logic [3:0] second_count,
  input  logic [5:0] first_due,
  input  logic [5:0] second_due,
  input  logic [2:0] open_fill,
  input  logic out_credit,
  output logic out_valid,
  output logic [511:0] out_data,
  output logic [95:0] out_user,
  output logic out_last,
  output logic [5:0] out_due,
  output logic bypass_ready,
  output logic spare_ready,
  output logic [$clog2(DEPTH+1)-1:0] held_beats
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int CREDIT_WIDTH = $clog2(csv_pkg::RX_DEPTH + 1);

  // The tail entry always holds the open beat; closed beats run from head up to it.
  logic [DEPTH-1:0][7:0][63:0] entry_value;
  logic [DEPTH-1:0][7:0][11:0] entry_user;
  logic [DEPTH-1:0][3:0] entry_count;
  logic [DEPTH-1:0] entry_last;
  logic [DEPTH-1:0][5:0] entry_due;
  logic [DEPTH-1:0] head;
  logic [DEPTH-1:0] tail;
  logic [COUNT_WIDTH-1:0] closed;
  logic head_wait;
  logic credit_pin;
  logic [CREDIT_WIDTH-1:0] credits;

  // decide the head register load and the send
  logic [DEPTH-1:0] tail_next_entry;
  logic closed_exist;
  logic credit_ok;
  logic pop;
  logic bypass;
  logic load;
  logic send;
  logic [1:0] closes;

  always_comb begin
    tail_next_entry = {tail[DEPTH-2:0], tail[DEPTH-1]};
    closed_exist = closed != '0;
    credit_ok = credits != '0 || credit_pin;
    pop = !head_wait && closed_exist;
    bypass = !head_wait && !closed_exist && close_first;
    load = pop || bypass;
    send = head_wait ? credit_ok : load && credit_ok;
    closes = {1'b0, close_first} + {1'b0, close_second};
    bypass_ready = !head_wait && !closed_exist && credit_ok;
    spare_ready = credits > CREDIT_WIDTH'(1) || (credits != '0 && credit_pin);
    held_beats = closed + COUNT_WIDTH'(head_wait) - COUNT_WIDTH'(credit_ok && (head_wait || closed_exist));
  end

  // Precompute the count for each number of beats that stay in the store, because the closes come late.
  logic [COUNT_WIDTH-1:0] closed_base;
  logic [COUNT_WIDTH-1:0] closed_next;
  logic stays;

  always_comb begin
    closed_base = closed - COUNT_WIDTH'(pop);
    stays = head_wait || closed_exist;
    case ({close_first && stays, close_second})
      2'b00: closed_next = closed_base;
      2'b11: closed_next = closed_base + COUNT_WIDTH'(2);
      default: closed_next = closed_base + COUNT_WIDTH'(1);
    endcase
  end

  // store slots and close beats
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int i = 0; i < 8; i++) begin
        if ((tail[e] && write_open[i]) || (tail_next_entry[e] && write_next[i])) begin
          entry_value[e][i] <= beat_value[i];
          entry_user[e][i] <= beat_user[i];
        end
      end
      if (tail[e] && close_first) begin
        entry_count[e] <= first_count;
        entry_last[e] <= first_last;
        entry_due[e] <= first_due;
      end
      if (tail_next_entry[e] && close_second) begin
        entry_count[e] <= second_count;
        entry_last[e] <= 1'b1;
        entry_due[e] <= second_due;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
      closed <= '0;
    end else begin
      if (load) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      if (close_second) begin
        tail <= {tail[DEPTH-3:0], tail[DEPTH-1:DEPTH-2]};
      end else if (close_first) begin
        tail <= tail_next_entry;
      end
      closed <= closed_next;
    end
  end

  // read the head entry, or the closing beat when nothing waits
  logic [7:0][63:0] read_value;
  logic [7:0][11:0] read_user;
  logic [3:0] read_count;
  logic read_last;
  logic [5:0] read_due;
  logic [7:0] take_entry;
  logic [7:0] take_beat;
  logic [7:0][63:0] next_value;
  logic [7:0][11:0] next_user;

  always_comb begin
    read_value = '0;
    read_user = '0;
    read_count = '0;
    read_last = 1'b0;
    read_due = '0;
    for (int e = 0; e < DEPTH; e++) begin
      read_due = read_due | ({6{head[e]}} & entry_due[e]);
      read_value = read_value | ({512{head[e]}} & entry_value[e]);
      read_user = read_user | ({96{head[e]}} & entry_user[e]);
      read_count = read_count | ({4{head[e]}} & entry_count[e]);
      read_last = read_last | (head[e] && entry_last[e]);
    end
    for (int i = 0; i < 8; i++) begin
      take_entry[i] = closed_exist ? 4'(i) < read_count : 3'(i) < open_fill;
      take_beat[i] = !closed_exist && 3'(i) >= open_fill;
      next_value[i] = ({64{take_entry[i]}} & read_value[i]) | ({64{take_beat[i]}} & beat_value[i]);
      next_user[i] = ({12{take_entry[i]}} & read_user[i]) | ({12{take_beat[i]}} & beat_user[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= next_value;
      out_user <= next_user;
      out_due <= closed_exist ? read_due : first_due;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_last <= 1'b0;
    end else if (load) begin
      out_last <= closed_exist ? read_last : first_last;
    end
  end

  // send only with a credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      head_wait <= 1'b0;
      credit_pin <= 1'b0;
      credits <= CREDIT_WIDTH'(csv_pkg::RX_DEPTH);
    end else begin
      out_valid <= send;
      head_wait <= head_wait ? !credit_ok : load && !credit_ok;
      credit_pin <= out_credit;
      credits <= credits + CREDIT_WIDTH'(credit_pin) - CREDIT_WIDTH'(send);
    end
  end

  // wait for a full reset before checking
  // Gate-level runs of the top start from random states, so the tile's reset shows a few random
  // cycles before the top's reset reaches it. The four registers on that path cannot show four
  // reset cycles in a row at random, other than as the start of the real reset.
  int reset_cycles = 0;
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 0;
    end else if (reset_cycles < 4) begin
      reset_cycles <= reset_cycles + 1;
    end
    if (!rst_n && reset_cycles >= 3) begin
      reset_seen <= 1'b1;
    end
  end

  // check the store and the credit count
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (32'(closed) + 32'(closes) <= 32'(DEPTH - 1) + 32'(load))
        else $error("output store written while full");
      assert (32'(credits) + 32'(credit_pin) <= 32'(csv_pkg::RX_DEPTH) + 32'(send))
        else $error("more output credits than receiver entries");
    end
  end

endmodule

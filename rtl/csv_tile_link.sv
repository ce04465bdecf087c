// Tile link control

module csv_tile_link (
  input  logic       clk,
  input  logic       rst_n,

  // ingress slice
  input  logic       send,
  input  logic       accept_data,
  input  logic       held_next,
  input  logic       waiting,
  output logic       credit_ready,

  // boundary count of an accepted beat, in the slice and then landing
  input  logic       pending_valid,
  input  logic [6:0] pending_lanes,
  input  logic [4:0] pending_dates,
  input  logic signed [5:0] pending_pairs,
  input  logic       pending_last,
  input  logic       excess_valid,
  input  logic [6:0] excess,

  // other tile of the channel
  input  logic       partner_accept,
  input  logic [8:0] partner_work_base,

  // configuration bus as driven to the tile
  input  logic       write_valid,
  input  logic [7:0] write_address,
  input  logic [7:0] write_data,

  // tile pins
  output logic       in_valid,
  input  logic       in_credit,
  input  logic       cfg_idle,

  // status
  output logic       space,
  output logic [8:0] work_base,
  output logic [7:0] delimiter,
  output logic [7:0] line_end,
  output logic [7:0] quote,
  output logic       date_columns,
  output logic       link_quiet,
  output logic       tile_idle
);

  import csv_pkg::*;

  localparam int CREDIT_WIDTH = $clog2(IN_DEPTH + 1);

  // Work is counted in units of 1/LANES cycle, so a beat adds
  // max(2 * LANES, n, LANES * d) for n boundary bytes and d fields long enough
  // for a date, and the counter loses LANES each cycle.
  localparam int WORK_WIDTH = 8;
  localparam int WORK_FLOOR = 2 * LANES;
  localparam int LAST_CHARGE = 3 * LANES;

  // A beat's boundary count lands two cycles after it is accepted and space
  // answers one cycle later, so three cycles of queued work keep the tile's
  // lanes busy across that lag. A lower limit starves the lanes on short
  // numeric fields, and a higher one only adds queueing to the latency.
  localparam int WORK_LIMIT = 3 * LANES;
  localparam int YIELD_MARGIN = WORK_FLOOR + LANES;

  // A beat sent in cycle m reaches the tile's pin in m + 1, lowers cfg_idle at
  // the pin by m + 1 + IDLE_LAG, and the spine register shows it one cycle
  // later. quiet counts from 0 in cycle m + 1, so a sample taken once quiet
  // reaches IDLE_LAG + 1 already sees that beat.
  localparam int QUIET_CYCLES = IDLE_LAG + 1;
  localparam int QUIET_WIDTH = $clog2(QUIET_CYCLES + 1);

  logic                    credit_returned;
  logic [CREDIT_WIDTH-1:0] credit;
  logic [CREDIT_WIDTH-1:0] credit_next;
  logic                    space_credit;
  logic [WORK_WIDTH-1:0]   work;
  logic [WORK_WIDTH:0]     work_sum;
  logic [WORK_WIDTH-1:0]   work_next;
  logic signed [WORK_WIDTH+1:0] room;
  logic signed [WORK_WIDTH+1:0] room_pairs;
  logic                    space_ready;
  logic                    space_pending;
  logic                    space_work;
  logic                    space_yield;
  logic [QUIET_WIDTH-1:0]  quiet;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      credit_returned <= 1'b0;
      tile_idle <= 1'b0;
    end else begin
      in_valid <= send;
      credit_returned <= in_credit;
      tile_idle <= cfg_idle;
    end
  end

  // credit counter
  assign credit_next = credit + CREDIT_WIDTH'(credit_returned) - CREDIT_WIDTH'(send);
  assign credit_ready = credit_next != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      credit <= credit_next;
    end
  end

  // space from credits
  // A data beat that sits in the slice next cycle holds one of the credits.
  assign space_credit = held_next ? (credit_next > CREDIT_WIDTH'(1)) : (credit_next != '0);

  // work counter
  assign work_base = (work > WORK_WIDTH'(LANES) ? {1'b0, work} - (WORK_WIDTH + 1)'(LANES) : '0)
                   + (excess_valid ? (WORK_WIDTH + 1)'(excess) : '0);
  assign work_sum = work_base + (accept_data ? (WORK_WIDTH + 1)'(WORK_FLOOR) : '0);
  assign work_next = work_sum[WORK_WIDTH] ? '1 : work_sum[WORK_WIDTH-1:0];

  // A beat's charge above the floor reaches the work two cycles after its accept,
  // so space is held low in the cycle after an accept, and the next cycle's space
  // counts the charge of the beat in the slice as well. A beat let in before that
  // charge is counted waits behind more than WORK_LIMIT of work.
  // space holds while a beat for this tile waits on the port: credits cannot
  // fall then, because the slice moves nothing while tready is low.
  // The beat fits when work_base plus its charge above the floor is at most
  // WORK_LIMIT, so its larger share is held against the room left for it, which
  // comes from flops. That keeps an adder off the path from the boundary count.
  assign room = (WORK_WIDTH + 2)'(WORK_LIMIT + WORK_FLOOR) - $signed({1'b0, work_base})
              - (pending_last ? (WORK_WIDTH + 2)'(LAST_CHARGE) : '0);
  assign room_pairs = room - (WORK_WIDTH + 2)'(pending_pairs);
  assign space_ready = work_base <= (WORK_WIDTH + 1)'(WORK_LIMIT);
  assign space_pending = (room >= (WORK_WIDTH + 2)'(WORK_FLOOR))
                       & ($signed({3'b000, pending_lanes}) <= room)
                       & ($signed({3'b000, pending_lanes}) <= room_pairs)
                       & ($signed({5'b00000, pending_dates}) <= room);
  assign space_work = pending_valid ? space_pending : space_ready;

  // yield the channel to a lighter partner
  // Both tiles' space can return in the same cycle, and the source may send either beat. The tile
  // with less work runs dry first, so in the cycle after the partner's accept a tile with more work
  // than the partner lowers space for one cycle. The partner's new beat counts only by its floor
  // here, and the yield costs this tile a cycle, so it yields only while its count less that cycle
  // still exceeds the partner's. The decision is registered in the cycle of the accept, on the
  // counts that the two links then hold, so space sees only its flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space_yield <= 1'b0;
    end else begin
      space_yield <= partner_accept
                   & ((partner_work_base + (WORK_WIDTH + 1)'(YIELD_MARGIN)) < work_base);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work <= '0;
      space <= 1'b0;
    end else begin
      work <= work_next;
      space <= (space_credit & space_work & ~accept_data & ~space_yield) | (space & waiting);
    end
  end

  // character copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delimiter <= RESET_DELIMITER;
      line_end <= RESET_LINE_END;
      quote <= RESET_QUOTE;
    end else if (write_valid) begin
      if (write_address == ADDR_DELIMITER) begin
        delimiter <= write_data;
      end
      if (write_address == ADDR_LINE_END) begin
        line_end <= write_data;
      end
      if (write_address == ADDR_QUOTE) begin
        quote <= write_data;
      end
    end
  end

  // note a date or timestamp column
  // The flag is never cleared, because the top keeps no copy of the schema and
  // cannot tell when the last such column is written back to another type.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      date_columns <= 1'b0;
    end else if (write_valid
               & (write_address[7:6] == ADDR_SCHEMA[7:6])
               & ((write_data[2:0] == TYPE_DATE) | (write_data[2:0] == TYPE_TIMESTAMP))) begin
      date_columns <= 1'b1;
    end
  end

  // quiet time since the last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= '0;
    end else if (send) begin
      quiet <= '0;
    end else if (quiet != QUIET_WIDTH'(QUIET_CYCLES)) begin
      quiet <= quiet + QUIET_WIDTH'(1);
    end
  end

  assign link_quiet = quiet == QUIET_WIDTH'(QUIET_CYCLES);

  // check credits
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!send || credit != '0)
        else $error("tile input credit below zero");
      assert (credit <= CREDIT_WIDTH'(IN_DEPTH))
        else $error("tile input credit above IN_DEPTH");
    end
  end

endmodule

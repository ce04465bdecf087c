// Premise checks of the module-level proofs

`ifndef PREMISE_MIN_RESET_CYCLES
`define PREMISE_MIN_RESET_CYCLES 7
`endif

package premise_pkg;

  int checkers = 0;
  longint requests = 0;
  int lanes = 0;
  int lanes_used = 0;
  int resets = 0;
  int backs = 0;
  int backs_reset = 0;
  int shortest_reset = 0;
  int errors = 0;

  // print the totals once, from the last checker to finish
  function automatic void finish_checker();
    checkers--;
    if (checkers == 0) begin
      $display("premise: %0d lane requests checked in %0d of %0d lanes, %0d resets checked in %0d of %0d backs, shortest %0d cycles, %0d errors",
               requests, lanes_used, lanes, resets, backs_reset, backs, shortest_reset, errors);
    end
  endfunction

endpackage

module premise_lane_check (
  input logic clk,
  input logic rst_n,
  input logic request_valid,
  input logic [2:0] request_type
);

  bit reset_seen = 1'b0;
  longint requests = 0;
  logic numeric;

`ifdef PREMISE_INTEGER_ONLY
  assign numeric = request_type === csv_pkg::TYPE_INTEGER;
`else
  assign numeric = request_type === csv_pkg::TYPE_INTEGER || request_type === csv_pkg::TYPE_FIXED;
`endif

  initial begin
    premise_pkg::checkers++;
    premise_pkg::lanes++;
  end

  // check every request from the cycle after the first reset cycle on
  // An unknown valid counts as a request, so that it fails unless its type is a number's.
  always @(posedge clk) begin
    if (reset_seen && request_valid !== 1'b0) begin
      requests <= requests + 1;
      premise_pkg::requests++;
      if (!numeric) begin
        premise_pkg::errors++;
        $error("premise failed: %m took a request of type %0d with valid %b", request_type, request_valid);
      end
    end
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  final begin
    if (requests != 0) begin
      premise_pkg::lanes_used++;
    end
    premise_pkg::finish_checker();
  end

endmodule

module premise_reset_check (
  input logic clk,
  input logic rst_n
);

  int run = 0;
  int resets = 0;

  initial begin
    premise_pkg::checkers++;
    premise_pkg::backs++;
  end

  // measure each reset when it ends
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      run <= run + 1;
    end else begin
      if (rst_n === 1'b1 && run != 0) begin
        resets <= resets + 1;
        premise_pkg::resets++;
        if (premise_pkg::shortest_reset == 0 || run < premise_pkg::shortest_reset) begin
          premise_pkg::shortest_reset = run;
        end
        if (run < `PREMISE_MIN_RESET_CYCLES) begin
          premise_pkg::errors++;
          $error("premise failed: %m saw a reset of %0d cycles, under %0d", run, `PREMISE_MIN_RESET_CYCLES);
        end
      end
      run <= 0;
    end
  end

  final begin
    if (resets != 0) begin
      premise_pkg::backs_reset++;
    end
    premise_pkg::finish_checker();
  end

endmodule

bind csv_convert_lane premise_lane_check u_premise_lane (
  .clk(clk),
  .rst_n(rst_n),
  .request_valid(request_valid),
  .request_type(request_type)
);

bind csv_tile_back premise_reset_check u_premise_reset (
  .clk(clk),
  .rst_n(rst_n)
);

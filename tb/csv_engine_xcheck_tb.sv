// Four-state reset check of the engine

`timescale 1ns/1ps

module csv_engine_xcheck_tb;

  localparam int CHANNELS = 4;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;

  logic clk;
  logic scan_clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [39:0] scan_in;
  wire [39:0] scan_out;

  logic [511:0] ingress_tdata [CHANNELS];
  logic [63:0] ingress_tkeep [CHANNELS];
  logic ingress_tlast [CHANNELS];
  logic ingress_tdest [CHANNELS];
  logic ingress_tuser [CHANNELS];
  logic ingress_tvalid [CHANNELS];
  wire ingress_tready [CHANNELS];
  wire [1:0] ingress_space [CHANNELS];

  wire [511:0] egress_tdata [CHANNELS];
  wire [95:0] egress_tuser [CHANNELS];
  wire egress_tid [CHANNELS];
  wire egress_tlast [CHANNELS];
  wire egress_tvalid [CHANNELS];
  logic egress_tready [CHANNELS];

  csv_engine dut (
    .clk(clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ingress0_tdata(ingress_tdata[0]),
    .ingress0_tkeep(ingress_tkeep[0]),
    .ingress0_tlast(ingress_tlast[0]),
    .ingress0_tdest(ingress_tdest[0]),
    .ingress0_tuser(ingress_tuser[0]),
    .ingress0_tvalid(ingress_tvalid[0]),
    .ingress0_tready(ingress_tready[0]),
    .ingress0_space(ingress_space[0]),
    .egress0_tdata(egress_tdata[0]),
    .egress0_tuser(egress_tuser[0]),
    .egress0_tid(egress_tid[0]),
    .egress0_tlast(egress_tlast[0]),
    .egress0_tvalid(egress_tvalid[0]),
    .egress0_tready(egress_tready[0]),
    .ingress1_tdata(ingress_tdata[1]),
    .ingress1_tkeep(ingress_tkeep[1]),
    .ingress1_tlast(ingress_tlast[1]),
    .ingress1_tdest(ingress_tdest[1]),
    .ingress1_tuser(ingress_tuser[1]),
    .ingress1_tvalid(ingress_tvalid[1]),
    .ingress1_tready(ingress_tready[1]),
    .ingress1_space(ingress_space[1]),
    .egress1_tdata(egress_tdata[1]),
    .egress1_tuser(egress_tuser[1]),
    .egress1_tid(egress_tid[1]),
    .egress1_tlast(egress_tlast[1]),
    .egress1_tvalid(egress_tvalid[1]),
    .egress1_tready(egress_tready[1]),
    .ingress2_tdata(ingress_tdata[2]),
    .ingress2_tkeep(ingress_tkeep[2]),
    .ingress2_tlast(ingress_tlast[2]),
    .ingress2_tdest(ingress_tdest[2]),
    .ingress2_tuser(ingress_tuser[2]),
    .ingress2_tvalid(ingress_tvalid[2]),
    .ingress2_tready(ingress_tready[2]),
    .ingress2_space(ingress_space[2]),
    .egress2_tdata(egress_tdata[2]),
    .egress2_tuser(egress_tuser[2]),
    .egress2_tid(egress_tid[2]),
    .egress2_tlast(egress_tlast[2]),
    .egress2_tvalid(egress_tvalid[2]),
    .egress2_tready(egress_tready[2]),
    .ingress3_tdata(ingress_tdata[3]),
    .ingress3_tkeep(ingress_tkeep[3]),
    .ingress3_tlast(ingress_tlast[3]),
    .ingress3_tdest(ingress_tdest[3]),
    .ingress3_tuser(ingress_tuser[3]),
    .ingress3_tvalid(ingress_tvalid[3]),
    .ingress3_tready(ingress_tready[3]),
    .ingress3_space(ingress_space[3]),
    .egress3_tdata(egress_tdata[3]),
    .egress3_tuser(egress_tuser[3]),
    .egress3_tid(egress_tid[3]),
    .egress3_tlast(egress_tlast[3]),
    .egress3_tvalid(egress_tvalid[3]),
    .egress3_tready(egress_tready[3])
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever #0.444 clk = ~clk;
  end

  initial begin
    scan_clk = 1'b0;
  end

  int unknown_count;
  int checked_cycles;
  int accepted_beats;
  int egress_beats;
  bit skip_reset;

  // count control outputs that are unknown in one cycle
  function automatic int unknown_controls();
    int count;
    count = 0;
    for (int k = 0; k < CHANNELS; k++) begin
      if ($isunknown(ingress_tready[k])) count++;
      if ($isunknown(ingress_space[k])) count++;
      if ($isunknown(egress_tvalid[k])) count++;
      if (egress_tvalid[k] === 1'b1 && $isunknown({egress_tlast[k], egress_tid[k]})) count++;
    end
    return count;
  endfunction

  // drive a simple data beat of short integer fields whenever space allows
  task automatic drive_channels(input int cycle);
    for (int k = 0; k < CHANNELS; k++) begin
      logic target;
      target = cycle[k % 2];
      if (ingress_tvalid[k] && ingress_tready[k] === 1'b1) begin
        ingress_tvalid[k] <= 1'b0;
      end else if (!ingress_tvalid[k] && ingress_space[k][target] === 1'b1) begin
        for (int b = 0; b < 64; b++) begin
          ingress_tdata[k][8 * b +: 8] <= (b % 4 == 3) ? ((b % 32 == 31) ? 8'h0A : 8'h2C) : 8'h31 + 8'((b + cycle) % 9);
        end
        ingress_tkeep[k] <= '1;
        ingress_tlast[k] <= (cycle % 64) == 0;
        ingress_tdest[k] <= target;
        ingress_tuser[k] <= 1'b0;
        ingress_tvalid[k] <= 1'b1;
      end
    end
  endtask

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int k = 0; k < CHANNELS; k++) begin
      ingress_tdata[k] = '0;
      ingress_tkeep[k] = '0;
      ingress_tlast[k] = 1'b0;
      ingress_tdest[k] = 1'b0;
      ingress_tuser[k] = 1'b0;
      ingress_tvalid[k] = 1'b0;
      egress_tready[k] = 1'b1;
    end

    // reset from the unknown start state
    rst_n = skip_reset ? 1'b1 : 1'b0;
    $display("xcheck: %0s, %0d cycles", skip_reset ? "no reset (the check must fail)" : "reset low", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);

    // check the control outputs every cycle under traffic
    unknown_count = 0;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      unknown_count += unknown_controls();
      for (int k = 0; k < CHANNELS; k++) begin
        if (ingress_tvalid[k] && ingress_tready[k] === 1'b1) accepted_beats++;
        if (egress_tvalid[k] === 1'b1) egress_beats++;
      end
      @(posedge clk);
      drive_channels(cycle);
      checked_cycles++;
      if (cycle % 100 == 0) begin
        $display("xcheck: cycle %0d, %0d unknown control outputs so far", cycle, unknown_count);
      end
    end

    $display("xcheck: %0d ingress beats accepted, %0d egress beats sent", accepted_beats, egress_beats);
    if (unknown_count == 0 && (accepted_beats == 0 || egress_beats == 0)) begin
      $display("XCHECK FAIL no traffic passed, so the outputs were not exercised");
      $error("no traffic after reset");
    end else if (unknown_count == 0) begin
      $display("xcheck: no control output unknown in %0d cycles after reset", checked_cycles);
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown control outputs in %0d cycles after reset", unknown_count, checked_cycles);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule

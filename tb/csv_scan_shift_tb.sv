// Scan shift test of a final netlist

`timescale 1ns/1ps

module csv_scan_shift_tb #(
  parameter string LEVEL = "csv_tile"
);

  localparam int CHAINS = LEVEL == "csv_engine" ? 40 : 4;
  localparam int TILE_CHAINS = 4;
  localparam int TILES = LEVEL == "csv_engine" ? 8 : 1;
  localparam real PERIOD = 10.0;

  logic scan_clock = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) scan_clock = ~scan_clock;

  // Design in mode shift
  if (LEVEL == "csv_engine") begin : g_engine
    csv_engine u_dut (
      .clk(1'b0),
      .scan_clk(scan_clock),
      .rst_n(1'b1),
      .test_mode(1'b1),
      .scan_en(scan_en),
      .scan_in(scan_in),
      .scan_out(scan_out),
      .ingress0_tdata('0),
      .ingress0_tkeep('0),
      .ingress0_tlast(1'b0),
      .ingress0_tdest(1'b0),
      .ingress0_tuser(1'b0),
      .ingress0_tvalid(1'b0),
      .ingress0_tready(),
      .ingress0_space(),
      .ingress1_tdata('0),
      .ingress1_tkeep('0),
      .ingress1_tlast(1'b0),
      .ingress1_tdest(1'b0),
      .ingress1_tuser(1'b0),
      .ingress1_tvalid(1'b0),
      .ingress1_tready(),
      .ingress1_space(),
      .ingress2_tdata('0),
      .ingress2_tkeep('0),
      .ingress2_tlast(1'b0),
      .ingress2_tdest(1'b0),
      .ingress2_tuser(1'b0),
      .ingress2_tvalid(1'b0),
      .ingress2_tready(),
      .ingress2_space(),
      .ingress3_tdata('0),
      .ingress3_tkeep('0),
      .ingress3_tlast(1'b0),
      .ingress3_tdest(1'b0),
      .ingress3_tuser(1'b0),
      .ingress3_tvalid(1'b0),
      .ingress3_tready(),
      .ingress3_space(),
      .egress0_tdata(),
      .egress0_tuser(),
      .egress0_tid(),
      .egress0_tlast(),
      .egress0_tvalid(),
      .egress0_tready(1'b0),
      .egress1_tdata(),
      .egress1_tuser(),
      .egress1_tid(),
      .egress1_tlast(),
      .egress1_tvalid(),
      .egress1_tready(1'b0),
      .egress2_tdata(),
      .egress2_tuser(),
      .egress2_tid(),
      .egress2_tlast(),
      .egress2_tvalid(),
      .egress2_tready(1'b0),
      .egress3_tdata(),
      .egress3_tuser(),
      .egress3_tid(),
      .egress3_tlast(),
      .egress3_tvalid(),
      .egress3_tready(1'b0)
    );
  end else begin : g_tile
    csv_tile u_dut (
      .clk(scan_clock),
      .rst_n(1'b1),
      .in_valid(1'b0),
      .in_data('0),
      .in_count('0),
      .in_last(1'b0),
      .in_credit(),
      .cfg_valid(1'b0),
      .cfg_addr('0),
      .cfg_data('0),
      .cfg_idle(),
      .out_valid(),
      .out_data(),
      .out_user(),
      .out_last(),
      .out_credit(1'b0),
      .scan_en(scan_en),
      .scan_in(scan_in),
      .scan_out(scan_out)
    );
  end

  // Bits driven and seen, one entry a cycle
  // seen[t] is sampled at the falling edge before sent[t] is applied, so a chain of n flops
  // gives seen[t] = sent[t - n], complemented where the chain inverts.
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];

  task automatic shift(input logic [CHAINS-1:0] bits);
    @(negedge scan_clock);
    seen.push_back(scan_out);
    scan_in = bits;
    sent.push_back(bits);
  endtask

  function automatic logic [CHAINS-1:0] random_bits();
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits[chain] = 1'($urandom);
    end
    return bits;
  endfunction

  int limit = 4096;
  int margin = 64;
  int flops;
  string chain_record;
  int recorded [CHAINS];
  logic settled [CHAINS];
  int length [CHAINS];
  string problem [CHAINS];

  // Read the stitched lengths of the tile's chains
  // Top chains 4t to 4t + 3 are those of tile t, and the top's own chains 32 to 39 have no record.
  task automatic read_record();
    int file;
    string line;
    int chain;
    int count;
    string scan_input;
    string scan_output;
    int found = 0;
    file = $fopen(chain_record, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot open the chain record %s", chain_record);
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d %s %s %d", chain, scan_input, scan_output, count) == 4) begin
        if (chain < 0 || chain >= TILE_CHAINS) begin
          $fatal(1, "scan: chain %0d in the record is out of range", chain);
        end
        for (int tile = 0; tile < TILES; tile++) begin
          recorded[tile * TILE_CHAINS + chain] = count;
        end
        found++;
      end
    end
    $fclose(file);
    if (found != TILE_CHAINS) begin
      $fatal(1, "scan: %0d chains in the record %s, %0d expected", found, chain_record, TILE_CHAINS);
    end
  endtask

  initial begin
    int start;
    int cycle;
    int longest;
    int resolved;
    int failed;
    int compared;
    int errors;
    int first_error;
    int chained;
    logic expected;
    string polarity;

    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("margin=%d", margin));
    if (!$value$plusargs("flops=%d", flops) || flops <= 0) begin
      $fatal(1, "scan: +flops must give the flop count of the netlist");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      recorded[chain] = -1;
      length[chain] = -1;
      problem[chain] = "";
    end
    if (!$value$plusargs("chain_record=%s", chain_record)) begin
      $fatal(1, "scan: +chain_record must name the tile's chain record");
    end
    read_record();

    // Flush every chain with zeros
    $display("scan: %s, %0d chains, flush of %0d cycles", LEVEL, CHAINS, limit);
    repeat (limit) begin
      shift('0);
    end
    start = seen.size();

    // Apply the first pattern bit and take the settled value of each chain
    shift('1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      settled[chain] = seen[start][chain];
      if ($isunknown(settled[chain])) begin
        problem[chain] = $sformatf("scan_out is %b after the flush", settled[chain]);
      end
    end

    // Shift the pattern until every chain has returned its first bit
    // The first pattern bit is a one after the zeros of the flush, so the first change on
    // scan_out marks the chain's length.
    $display("scan: shifting the pattern");
    longest = 0;
    resolved = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (problem[chain] != "") begin
        resolved++;
      end
    end
    cycle = 0;
    while (resolved < CHAINS || cycle < longest + margin) begin
      shift(random_bits());
      cycle = seen.size() - 1 - start;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] >= 0 || problem[chain] != "") begin
          continue;
        end
        if ($isunknown(seen[start + cycle][chain])) begin
          problem[chain] = $sformatf("scan_out is %b at pattern cycle %0d", seen[start + cycle][chain], cycle);
          resolved++;
        end else if (seen[start + cycle][chain] != settled[chain]) begin
          length[chain] = cycle;
          resolved++;
          if (cycle > longest) begin
            longest = cycle;
          end
        end else if (cycle > limit) begin
          problem[chain] = $sformatf("no bit returned within %0d cycles, scan_out stays %b", limit, settled[chain]);
          resolved++;
        end
      end
      if (cycle % 1000 == 0) begin
        $display("scan: pattern cycle %0d, %0d of %0d chains resolved", cycle, resolved, CHAINS);
      end
    end
    $display("scan: pattern of %0d bits, longest chain %0d", cycle + 1, longest);

    // Drain the pattern out of the longest chain
    repeat (longest + 1) begin
      shift('0);
    end

    // Compare each chain with its input delayed by its length
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (problem[chain] == "") begin
        polarity = settled[chain] ? "inverted" : "not inverted";
        compared = 0;
        errors = 0;
        first_error = -1;
        for (int index = start; index < seen.size(); index++) begin
          if (index - length[chain] >= start + cycle + 1) begin
            break;
          end
          expected = sent[index - length[chain]][chain] ^ settled[chain];
          compared++;
          if (seen[index][chain] !== expected) begin
            errors++;
            if (first_error < 0) begin
              first_error = index - start;
            end
          end
        end
        if (errors > 0) begin
          problem[chain] = $sformatf("length %0d, %s, %0d of %0d bits differ, the first at pattern cycle %0d", length[chain], polarity, errors, compared, first_error);
        end else if (recorded[chain] >= 0 && recorded[chain] != length[chain]) begin
          problem[chain] = $sformatf("length %0d, %s, but %0d flops in the chain record", length[chain], polarity, recorded[chain]);
        end
      end
      if (problem[chain] == "") begin
        $display("scan chain %2d: length %0d, %s, %0d bits compared, PASS", chain, length[chain], polarity, compared);
      end else begin
        $display("scan chain %2d: %s, FAIL", chain, problem[chain]);
        failed++;
      end
    end

    // Count the flops that no chain holds
    // A chain whose length was not found is counted as holding none.
    chained = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > 0) begin
        chained += length[chain];
      end
    end
    $display("scan: %0d flops in the netlist, %0d on chains of measured length, %0d on none%s", flops, chained, flops - chained, flops == chained ? "" : ", FAIL");

    if (failed > 0 || chained != flops) begin
      $error("scan: %0d of %0d chains failed, %0d flops on no chain", failed, CHAINS, flops - chained);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule

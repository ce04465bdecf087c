// CSV parse engine top level

module csv_engine (
  input  logic         clk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out,

  // ingress channel 0
  input  logic [511:0] ingress0_tdata,
  input  logic [63:0]  ingress0_tkeep,
  input  logic         ingress0_tlast,
  input  logic         ingress0_tdest,
  input  logic         ingress0_tuser,
  input  logic         ingress0_tvalid,
  output logic         ingress0_tready,
  output logic [1:0]   ingress0_space,

  // ingress channel 1
  input  logic [511:0] ingress1_tdata,
  input  logic [63:0]  ingress1_tkeep,
  input  logic         ingress1_tlast,
  input  logic         ingress1_tdest,
  input  logic         ingress1_tuser,
  input  logic         ingress1_tvalid,
  output logic         ingress1_tready,
  output logic [1:0]   ingress1_space,

  // ingress channel 2
  input  logic [511:0] ingress2_tdata,
  input  logic [63:0]  ingress2_tkeep,
  input  logic         ingress2_tlast,
  input  logic         ingress2_tdest,
  input  logic         ingress2_tuser,
  input  logic         ingress2_tvalid,
  output logic         ingress2_tready,
  output logic [1:0]   ingress2_space,

  // ingress channel 3
  input  logic [511:0] ingress3_tdata,
  input  logic [63:0]  ingress3_tkeep,
  input  logic         ingress3_tlast,
  input  logic         ingress3_tdest,
  input  logic         ingress3_tuser,
  input  logic         ingress3_tvalid,
  output logic         ingress3_tready,
  output logic [1:0]   ingress3_space,

  // egress channel 0
  output logic [511:0] egress0_tdata,
  output logic [95:0]  egress0_tuser,
  output logic         egress0_tid,
  output logic         egress0_tlast,
  output logic         egress0_tvalid,
  input  logic         egress0_tready,

  // egress channel 1
  output logic [511:0] egress1_tdata,
  output logic [95:0]  egress1_tuser,
  output logic         egress1_tid,
  output logic         egress1_tlast,
  output logic         egress1_tvalid,
  input  logic         egress1_tready,

  // egress channel 2
  output logic [511:0] egress2_tdata,
  output logic [95:0]  egress2_tuser,
  output logic         egress2_tid,
  output logic         egress2_tlast,
  output logic         egress2_tvalid,
  input  logic         egress2_tready,

  // egress channel 3
  output logic [511:0] egress3_tdata,
  output logic [95:0]  egress3_tuser,
  output logic         egress3_tid,
  output logic         egress3_tlast,
  output logic         egress3_tvalid,
  input  logic         egress3_tready
);

  import csv_pkg::*;

  // clock and reset
  logic                                  core_clk;
  logic                                  sync_rst_n;
  logic [TILES-1:0]                      tile_rst_n;
  logic                                  top_rst_n;

  // ingress channels
  logic [CHANNELS-1:0][511:0]            ingress_tdata;
  logic [CHANNELS-1:0][63:0]             ingress_tkeep;
  logic [CHANNELS-1:0]                   ingress_tlast;
  logic [CHANNELS-1:0]                   ingress_tdest;
  logic [CHANNELS-1:0]                   ingress_tuser;
  logic [CHANNELS-1:0]                   ingress_tvalid;
  logic [CHANNELS-1:0]                   ingress_tready;
  logic [CHANNELS-1:0][1:0]              ingress_space;

  // beats held in the ingress slices
  logic [CHANNELS-1:0]                   beat_valid;
  logic [CHANNELS-1:0][511:0]            beat_data;
  logic [CHANNELS-1:0][6:0]              beat_count;
  logic [CHANNELS-1:0]                   beat_last;
  logic [CHANNELS-1:0]                   beat_dest;
  logic [CHANNELS-1:0]                   beat_user;
  logic [CHANNELS-1:0]                   beat_fresh;
  logic [CHANNELS-1:0]                   release_beat;

  // per tile flow control
  logic [TILES-1:0]                      send;
  logic [TILES-1:0]                      accept_data;
  logic [TILES-1:0]                      held_next;
  logic [TILES-1:0]                      waiting;
  logic [TILES-1:0]                      credit_ready;
  logic [TILES-1:0]                      pending_valid;
  logic [CHANNELS-1:0][6:0]              pending_lanes;
  logic [CHANNELS-1:0][4:0]              pending_dates;
  logic [CHANNELS-1:0][5:0]              pending_pairs;
  logic [CHANNELS-1:0]                   pending_last;
  logic [TILES-1:0]                      excess_valid;
  logic [CHANNELS-1:0][6:0]              excess;
  logic [TILES-1:0][7:0]                 delimiter;
  logic [TILES-1:0][7:0]                 line_end;
  logic [TILES-1:0][7:0]                 quote;
  logic [TILES-1:0]                      date_columns;
  logic [TILES-1:0]                      link_quiet;
  logic [TILES-1:0]                      tile_idle;
  logic [TILES-1:0]                      space;
  logic [TILES-1:0][8:0]                 work_base;

  // tile input links
  logic [CHANNELS-1:0][511:0]            link_data;
  logic [CHANNELS-1:0][6:0]              link_count;
  logic [CHANNELS-1:0]                   link_last;
  logic [TILES-1:0]                      tile_in_valid;
  logic [TILES-1:0]                      tile_in_credit;

  // configuration bus
  logic [TILES-1:0]                      cfg_valid;
  logic [7:0]                            cfg_addr;
  logic [7:0]                            cfg_data;
  logic [TILES-1:0]                      tile_cfg_idle;

  // tile output links
  logic [TILES-1:0]                      tile_out_valid;
  logic [TILES-1:0][511:0]               tile_out_data;
  logic [TILES-1:0][95:0]                tile_out_user;
  logic [TILES-1:0]                      tile_out_last;
  logic [TILES-1:0][5:0]                 tile_out_due;
  logic [TILES-1:0]                      tile_out_credit;

  // receivers
  logic [TILES-1:0]                      pop;
  logic [TILES-1:0][RX_DEPTH-1:0]        entry_valid;
  logic [TILES-1:0][RX_DEPTH-1:0]        entry_head;
  logic [TILES-1:0][RX_DEPTH-1:0][511:0] entry_data;
  logic [TILES-1:0][RX_DEPTH-1:0][95:0]  entry_user;
  logic [TILES-1:0][RX_DEPTH-1:0]        entry_last;
  logic [TILES-1:0][RX_DEPTH-1:0][5:0]   entry_due;
  logic [TILES-1:0][RX_DEPTH-1:0]        entry_settled;
  logic [TILES-1:0][RX_DEPTH-1:0]        write_entry;

  // egress channels
  logic [CHANNELS-1:0]                   offer_valid;
  logic [CHANNELS-1:0]                   offer_parity;
  logic [CHANNELS-1:0]                   offer_tid;
  logic [CHANNELS-1:0][511:0]            offer_data;
  logic [CHANNELS-1:0][95:0]             offer_user;
  logic [CHANNELS-1:0]                   offer_last;
  logic [CHANNELS-1:0]                   took;
  logic [CHANNELS-1:0]                   staged_valid;
  logic [CHANNELS-1:0]                   staged_parity;
  logic [CHANNELS-1:0]                   staged_tid;
  logic [CHANNELS-1:0][511:0]            staged_data;
  logic [CHANNELS-1:0][95:0]             staged_user;
  logic [CHANNELS-1:0]                   staged_last;
  logic [CHANNELS-1:0]                   load;
  logic [CHANNELS-1:0][511:0]            egress_tdata;
  logic [CHANNELS-1:0][95:0]             egress_tuser;
  logic [CHANNELS-1:0]                   egress_tid;
  logic [CHANNELS-1:0]                   egress_tlast;
  logic [CHANNELS-1:0]                   egress_tvalid;
  logic [CHANNELS-1:0]                   egress_tready;

  // gather the channel pins
  assign ingress_tdata[0] = ingress0_tdata;
  assign ingress_tkeep[0] = ingress0_tkeep;
  assign ingress_tlast[0] = ingress0_tlast;
  assign ingress_tdest[0] = ingress0_tdest;
  assign ingress_tuser[0] = ingress0_tuser;
  assign ingress_tvalid[0] = ingress0_tvalid;
  assign ingress0_tready = ingress_tready[0];
  assign ingress0_space = ingress_space[0];
  assign egress0_tdata = egress_tdata[0];
  assign egress0_tuser = egress_tuser[0];
  assign egress0_tid = egress_tid[0];
  assign egress0_tlast = egress_tlast[0];
  assign egress0_tvalid = egress_tvalid[0];
  assign egress_tready[0] = egress0_tready;

  assign ingress_tdata[1] = ingress1_tdata;
  assign ingress_tkeep[1] = ingress1_tkeep;
  assign ingress_tlast[1] = ingress1_tlast;
  assign ingress_tdest[1] = ingress1_tdest;
  assign ingress_tuser[1] = ingress1_tuser;
  assign ingress_tvalid[1] = ingress1_tvalid;
  assign ingress1_tready = ingress_tready[1];
  assign ingress1_space = ingress_space[1];
  assign egress1_tdata = egress_tdata[1];
  assign egress1_tuser = egress_tuser[1];
  assign egress1_tid = egress_tid[1];
  assign egress1_tlast = egress_tlast[1];
  assign egress1_tvalid = egress_tvalid[1];
  assign egress_tready[1] = egress1_tready;

  assign ingress_tdata[2] = ingress2_tdata;
  assign ingress_tkeep[2] = ingress2_tkeep;
  assign ingress_tlast[2] = ingress2_tlast;
  assign ingress_tdest[2] = ingress2_tdest;
  assign ingress_tuser[2] = ingress2_tuser;
  assign ingress_tvalid[2] = ingress2_tvalid;
  assign ingress2_tready = ingress_tready[2];
  assign ingress2_space = ingress_space[2];
  assign egress2_tdata = egress_tdata[2];
  assign egress2_tuser = egress_tuser[2];
  assign egress2_tid = egress_tid[2];
  assign egress2_tlast = egress_tlast[2];
  assign egress2_tvalid = egress_tvalid[2];
  assign egress_tready[2] = egress2_tready;

  assign ingress_tdata[3] = ingress3_tdata;
  assign ingress_tkeep[3] = ingress3_tkeep;
  assign ingress_tlast[3] = ingress3_tlast;
  assign ingress_tdest[3] = ingress3_tdest;
  assign ingress_tuser[3] = ingress3_tuser;
  assign ingress_tvalid[3] = ingress3_tvalid;
  assign ingress3_tready = ingress_tready[3];
  assign ingress3_space = ingress_space[3];
  assign egress3_tdata = egress_tdata[3];
  assign egress3_tuser = egress_tuser[3];
  assign egress3_tid = egress_tid[3];
  assign egress3_tlast = egress_tlast[3];
  assign egress3_tvalid = egress_tvalid[3];
  assign egress_tready[3] = egress3_tready;

  // clock select
  csv_clock_mux u_clock_mux (
    .clk(clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .core_clk(core_clk)
  );

  // reset synchronizer and pipeline
  csv_reset_sync u_reset_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(sync_rst_n)
  );

  // Every tile and the top take the synchronized reset through one register
  // each, so the credit loops on both sides of a link leave reset together.
  always_ff @(posedge core_clk) begin
    tile_rst_n <= {TILES{sync_rst_n}};
    top_rst_n <= sync_rst_n;
  end

  // ingress per channel
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_ingress
    csv_ingress_slice u_ingress_slice (
      .clk(core_clk),
      .rst_n(top_rst_n),
      .tdata(ingress_tdata[channel]),
      .tkeep(ingress_tkeep[channel]),
      .tlast(ingress_tlast[channel]),
      .tdest(ingress_tdest[channel]),
      .tuser(ingress_tuser[channel]),
      .tvalid(ingress_tvalid[channel]),
      .tready(ingress_tready[channel]),
      .credit_ready(credit_ready[2 * channel +: 2]),
      .release_beat(release_beat[channel]),
      .beat_valid(beat_valid[channel]),
      .beat_data(beat_data[channel]),
      .beat_count(beat_count[channel]),
      .beat_last(beat_last[channel]),
      .beat_dest(beat_dest[channel]),
      .beat_user(beat_user[channel]),
      .beat_fresh(beat_fresh[channel]),
      .send(send[2 * channel +: 2]),
      .accept_data(accept_data[2 * channel +: 2]),
      .held_next(held_next[2 * channel +: 2]),
      .waiting(waiting[2 * channel +: 2])
    );

    csv_boundary_count u_boundary_count (
      .clk(core_clk),
      .rst_n(top_rst_n),
      .port_data(ingress_tdata[channel]),
      .port_dest(ingress_tdest[channel]),
      .port_load(ingress_tready[channel]),
      .beat_count(beat_count[channel]),
      .beat_last(beat_last[channel]),
      .beat_dest(beat_dest[channel]),
      .beat_user(beat_user[channel]),
      .beat_fresh(beat_fresh[channel]),
      .delimiter(delimiter[2 * channel +: 2]),
      .line_end(line_end[2 * channel +: 2]),
      .quote(quote[2 * channel +: 2]),
      .date_columns(date_columns[2 * channel +: 2]),
      .pending_valid(pending_valid[2 * channel +: 2]),
      .pending_lanes(pending_lanes[channel]),
      .pending_dates(pending_dates[channel]),
      .pending_pairs(pending_pairs[channel]),
      .pending_last(pending_last[channel]),
      .excess_valid(excess_valid[2 * channel +: 2]),
      .excess(excess[channel])
    );

    csv_ingress_link u_ingress_link (
      .clk(core_clk),
      .beat_data(beat_data[channel]),
      .beat_count(beat_count[channel]),
      .beat_last(beat_last[channel]),
      .in_data(link_data[channel]),
      .in_count(link_count[channel]),
      .in_last(link_last[channel])
    );

    assign ingress_space[channel] = {space[2 * channel + 1], space[2 * channel]};
  end

  // link control per tile
  for (genvar tile = 0; tile < TILES; tile++) begin : g_link
    csv_tile_link u_tile_link (
      .clk(core_clk),
      .rst_n(top_rst_n),
      .send(send[tile]),
      .accept_data(accept_data[tile]),
      .held_next(held_next[tile]),
      .waiting(waiting[tile]),
      .credit_ready(credit_ready[tile]),
      .pending_valid(pending_valid[tile]),
      .pending_lanes(pending_lanes[tile / 2]),
      .pending_dates(pending_dates[tile / 2]),
      .pending_pairs(pending_pairs[tile / 2]),
      .pending_last(pending_last[tile / 2]),
      .excess_valid(excess_valid[tile]),
      .excess(excess[tile / 2]),
      .partner_accept(accept_data[tile ^ 1]),
      .partner_work_base(work_base[tile ^ 1]),
      .write_valid(cfg_valid[tile]),
      .write_address(cfg_addr),
      .write_data(cfg_data),
      .in_valid(tile_in_valid[tile]),
      .in_credit(tile_in_credit[tile]),
      .cfg_idle(tile_cfg_idle[tile]),
      .space(space[tile]),
      .work_base(work_base[tile]),
      .delimiter(delimiter[tile]),
      .line_end(line_end[tile]),
      .quote(quote[tile]),
      .date_columns(date_columns[tile]),
      .link_quiet(link_quiet[tile]),
      .tile_idle(tile_idle[tile])
    );

    csv_egress_receiver u_egress_receiver (
      .clk(core_clk),
      .rst_n(top_rst_n),
      .out_valid(tile_out_valid[tile]),
      .out_data(tile_out_data[tile]),
      .out_user(tile_out_user[tile]),
      .out_last(tile_out_last[tile]),
      .out_due(tile_out_due[tile]),
      .pop(pop[tile]),
      .entry_valid(entry_valid[tile]),
      .head(entry_head[tile]),
      .entry_data(entry_data[tile]),
      .entry_user(entry_user[tile]),
      .entry_last(entry_last[tile]),
      .entry_due(entry_due[tile]),
      .entry_settled(entry_settled[tile]),
      .write_entry(write_entry[tile])
    );
  end

  // configuration decoder
  csv_config_decoder u_config_decoder (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .beat_valid(beat_valid),
    .beat_user(beat_user),
    .beat_dest(beat_dest),
    .beat_count(beat_count),
    .beat_data(beat_data),
    .release_beat(release_beat),
    .link_quiet(link_quiet),
    .tile_idle(tile_idle),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data)
  );

  // egress per channel
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_egress
    csv_egress_arbiter u_egress_arbiter (
      .clk(core_clk),
      .rst_n(top_rst_n),
      .entry_valid(entry_valid[2 * channel +: 2]),
      .head(entry_head[2 * channel +: 2]),
      .entry_data(entry_data[2 * channel +: 2]),
      .entry_user(entry_user[2 * channel +: 2]),
      .entry_last(entry_last[2 * channel +: 2]),
      .entry_due(entry_due[2 * channel +: 2]),
      .entry_settled(entry_settled[2 * channel +: 2]),
      .write_entry(write_entry[2 * channel +: 2]),
      .pop(pop[2 * channel +: 2]),
      .arrive_due(tile_out_due[2 * channel +: 2]),
      .arrive_full({tile_out_user[2 * channel + 1][12 * 7], tile_out_user[2 * channel][12 * 7]}),
      .took(took[channel]),
      .offer_valid(offer_valid[channel]),
      .offer_parity(offer_parity[channel]),
      .offer_tid(offer_tid[channel]),
      .offer_data(offer_data[channel]),
      .offer_user(offer_user[channel]),
      .offer_last(offer_last[channel])
    );

    csv_egress_stage u_egress_stage (
      .clk(core_clk),
      .rst_n(top_rst_n),
      .offer_valid(offer_valid[channel]),
      .offer_parity(offer_parity[channel]),
      .offer_tid(offer_tid[channel]),
      .offer_data(offer_data[channel]),
      .offer_user(offer_user[channel]),
      .offer_last(offer_last[channel]),
      .took(took[channel]),
      .staged_valid(staged_valid[channel]),
      .staged_parity(staged_parity[channel]),
      .staged_tid(staged_tid[channel]),
      .staged_data(staged_data[channel]),
      .staged_user(staged_user[channel]),
      .staged_last(staged_last[channel]),
      .load(load[channel]),
      .credit(tile_out_credit[2 * channel +: 2])
    );

    csv_egress_slice u_egress_slice (
      .clk(core_clk),
      .rst_n(top_rst_n),
      .offer_valid(staged_valid[channel]),
      .offer_parity(staged_parity[channel]),
      .offer_tid(staged_tid[channel]),
      .offer_data(staged_data[channel]),
      .offer_user(staged_user[channel]),
      .offer_last(staged_last[channel]),
      .load(load[channel]),
      .tdata(egress_tdata[channel]),
      .tuser(egress_tuser[channel]),
      .tid(egress_tid[channel]),
      .tlast(egress_tlast[channel]),
      .tvalid(egress_tvalid[channel]),
      .tready(egress_tready[channel])
    );
  end

  // tiles
  // Tile t takes channel t / 2 with tdest t % 2 and scan chains 4t to 4t + 3.
  csv_tile u_tile0 (
    .clk(core_clk),
    .rst_n(tile_rst_n[0]),
    .in_valid(tile_in_valid[0]),
    .in_data(link_data[0]),
    .in_count(link_count[0]),
    .in_last(link_last[0]),
    .in_credit(tile_in_credit[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_idle(tile_cfg_idle[0]),
    .out_valid(tile_out_valid[0]),
    .out_data(tile_out_data[0]),
    .out_user(tile_out_user[0]),
    .out_last(tile_out_last[0]),
    .out_due(tile_out_due[0]),
    .out_credit(tile_out_credit[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  csv_tile u_tile1 (
    .clk(core_clk),
    .rst_n(tile_rst_n[1]),
    .in_valid(tile_in_valid[1]),
    .in_data(link_data[0]),
    .in_count(link_count[0]),
    .in_last(link_last[0]),
    .in_credit(tile_in_credit[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_idle(tile_cfg_idle[1]),
    .out_valid(tile_out_valid[1]),
    .out_data(tile_out_data[1]),
    .out_user(tile_out_user[1]),
    .out_last(tile_out_last[1]),
    .out_due(tile_out_due[1]),
    .out_credit(tile_out_credit[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  csv_tile u_tile2 (
    .clk(core_clk),
    .rst_n(tile_rst_n[2]),
    .in_valid(tile_in_valid[2]),
    .in_data(link_data[1]),
    .in_count(link_count[1]),
    .in_last(link_last[1]),
    .in_credit(tile_in_credit[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_idle(tile_cfg_idle[2]),
    .out_valid(tile_out_valid[2]),
    .out_data(tile_out_data[2]),
    .out_user(tile_out_user[2]),
    .out_last(tile_out_last[2]),
    .out_due(tile_out_due[2]),
    .out_credit(tile_out_credit[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  csv_tile u_tile3 (
    .clk(core_clk),
    .rst_n(tile_rst_n[3]),
    .in_valid(tile_in_valid[3]),
    .in_data(link_data[1]),
    .in_count(link_count[1]),
    .in_last(link_last[1]),
    .in_credit(tile_in_credit[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_idle(tile_cfg_idle[3]),
    .out_valid(tile_out_valid[3]),
    .out_data(tile_out_data[3]),
    .out_user(tile_out_user[3]),
    .out_last(tile_out_last[3]),
    .out_due(tile_out_due[3]),
    .out_credit(tile_out_credit[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  csv_tile u_tile4 (
    .clk(core_clk),
    .rst_n(tile_rst_n[4]),
    .in_valid(tile_in_valid[4]),
    .in_data(link_data[2]),
    .in_count(link_count[2]),
    .in_last(link_last[2]),
    .in_credit(tile_in_credit[4]),
    .cfg_valid(cfg_valid[4]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_idle(tile_cfg_idle[4]),
    .out_valid(tile_out_valid[4]),
    .out_data(tile_out_data[4]),
    .out_user(tile_out_user[4]),
    .out_last(tile_out_last[4]),
    .out_due(tile_out_due[4]),
    .out_credit(tile_out_credit[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  csv_tile u_tile5 (
    .clk(core_clk),
    .rst_n(tile_rst_n[5]),
    .in_valid(tile_in_valid[5]),
    .in_data(link_data[2]),
    .in_count(link_count[2]),
    .in_last(link_last[2]),
    .in_credit(tile_in_credit[5]),
    .cfg_valid(cfg_valid[5]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_idle(tile_cfg_idle[5]),
    .out_valid(tile_out_valid[5]),
    .out_data(tile_out_data[5]),
    .out_user(tile_out_user[5]),
    .out_last(tile_out_last[5]),
    .out_due(tile_out_due[5]),
    .out_credit(tile_out_credit[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

  csv_tile u_tile6 (
    .clk(core_clk),
    .rst_n(tile_rst_n[6]),
    .in_valid(tile_in_valid[6]),
    .in_data(link_data[3]),
    .in_count(link_count[3]),
    .in_last(link_last[3]),
    .in_credit(tile_in_credit[6]),
    .cfg_valid(cfg_valid[6]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_idle(tile_cfg_idle[6]),
    .out_valid(tile_out_valid[6]),
    .out_data(tile_out_data[6]),
    .out_user(tile_out_user[6]),
    .out_last(tile_out_last[6]),
    .out_due(tile_out_due[6]),
    .out_credit(tile_out_credit[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24])
  );

  csv_tile u_tile7 (
    .clk(core_clk),
    .rst_n(tile_rst_n[7]),
    .in_valid(tile_in_valid[7]),
    .in_data(link_data[3]),
    .in_count(link_count[3]),
    .in_last(link_last[3]),
    .in_credit(tile_in_credit[7]),
    .cfg_valid(cfg_valid[7]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_idle(tile_cfg_idle[7]),
    .out_valid(tile_out_valid[7]),
    .out_data(tile_out_data[7]),
    .out_user(tile_out_user[7]),
    .out_last(tile_out_last[7]),
    .out_due(tile_out_due[7]),
    .out_credit(tile_out_credit[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28])
  );

  // top chains
  // The top's eight chains are stitched in layout; until then their outputs
  // are tied low and their inputs are open.
  assign scan_out[39:32] = '0;

endmodule

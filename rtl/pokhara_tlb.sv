module pokhara_tlb #(
  parameter int MICRO_ENTRIES = 4
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           reg_clk,
  input  logic           reg_rst_n,

  input  logic [7:0]     eng_req_valid,
  output logic [7:0]     eng_req_ready,
  input  logic [351:0]   eng_req_va,
  input  logic [63:0]    eng_req_asid,
  input  logic [15:0]    eng_req_type,
  output logic [7:0]     eng_rsp_valid,
  input  logic [7:0]     eng_rsp_ready,
  output logic [223:0]   eng_rsp_ppn,
  output logic [7:0]     eng_rsp_fault,

  output logic           walk_req_valid,
  input  logic           walk_req_ready,
  output logic [7:0]     walk_req_id,
  output logic [31:0]    walk_req_vpn,
  output logic [7:0]     walk_req_asid,
  input  logic           walk_rsp_valid,
  output logic           walk_rsp_ready,
  input  logic [7:0]     walk_rsp_id,
  input  logic [27:0]    walk_rsp_ppn,
  input  logic           walk_rsp_size,
  input  logic [1:0]     walk_rsp_perm,
  input  logic           walk_rsp_fault,

  input  logic           inv_req_valid,
  output logic           inv_req_ready,
  input  logic [1:0]     inv_req_kind,
  input  logic [43:0]    inv_req_va,
  input  logic [7:0]     inv_req_asid,
  output logic           inv_rsp_valid,
  input  logic           inv_rsp_ready,

  input  logic           reg_req,
  input  logic           reg_we,
  input  logic [7:0]     reg_addr,
  input  logic [31:0]    reg_wdata,
  output logic           reg_ack,
  output logic [31:0]    reg_rdata,

  input  logic           bus_in_valid,
  input  logic [575:0]   bus_in_data,
  output logic           bus_out_valid,
  output logic [575:0]   bus_out_data,

  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out
);

  localparam int PORTS = tlb_pkg::NUM_PORTS;
  localparam int BANKS = tlb_pkg::NUM_BANKS;

  // resets
  logic           reset;
  logic           reg_reset;
  logic           reg_reset_clk;

  // control
  logic           sweep_busy;
  logic [7:0]     port_enable;
  logic           shared_enable;
  logic [2:0]     walk_cluster;
  logic [7:0]     port_idle;
  logic           block_idle;
  logic           inject_arm;
  logic           epoch;

  // issue and lookup
  logic [7:0]     issue_valid;
  logic [7:0]     issue_grant;
  logic [31:0]    issue_slot;
  logic [255:0]   issue_vpn;
  logic [63:0]    issue_asid;
  logic [3:0]     lookup_valid;
  logic [11:0]    lookup_port;
  logic [15:0]    lookup_slot;
  logic [127:0]   lookup_vpn;
  logic [31:0]    lookup_asid;

  // bank results
  logic [3:0]     result_valid;
  logic [3:0]     result_hit;
  logic [11:0]    result_port;
  logic [15:0]    result_slot;
  logic [127:0]   result_vpn;
  logic [31:0]    result_asid;
  logic [111:0]   result_ppn;
  logic [3:0]     result_size;
  logic [7:0]     result_perm;
  logic [3:0]     miss_valid;
  logic [3:0]     hit_valid;
  logic [3:0]     bank_busy_next;
  logic [3:0]     bank_sweep_busy;
  logic [3:0]     bank_inval_busy;
  logic [3:0]     bank_idle;
  logic [3:0]     inject_taken;

  // port results and notices
  logic [7:0]     port_result_valid;
  logic [31:0]    port_result_slot;
  logic [255:0]   port_result_vpn;
  logic [63:0]    port_result_asid;
  logic [223:0]   port_result_ppn;
  logic [7:0]     port_result_size;
  logic [15:0]    port_result_perm;
  logic [7:0]     port_notice_valid;
  logic [31:0]    port_notice_slot;
  logic [7:0]     port_notice_retry;
  logic [31:0]    port_notice_entry;

  // tracker
  logic [3:0]     notice_valid;
  logic [11:0]    notice_port;
  logic [15:0]    notice_slot;
  logic [3:0]     notice_retry;
  logic [15:0]    notice_entry;
  logic           bcast_valid;
  logic [3:0]     bcast_entry;
  logic [31:0]    bcast_vpn;
  logic [7:0]     bcast_asid;
  logic [27:0]    bcast_ppn;
  logic           bcast_size;
  logic [1:0]     bcast_perm;
  logic           bcast_fault;
  logic [3:0]     fill_valid;
  logic [31:0]    fill_vpn;
  logic [7:0]     fill_asid;
  logic [27:0]    fill_ppn;
  logic           fill_size;
  logic [1:0]     fill_perm;
  logic           tracker_idle;
  logic           tracker_busy;

  // invalidation
  logic           hold;
  logic           replay_mark;
  logic           bank_sweep_start;
  logic           micro_clear;
  logic [1:0]     inval_kind;
  logic [31:0]    inval_vpn;
  logic [7:0]     inval_asid;
  logic           inval_busy;

  // register handshake
  logic           request_level;
  logic           request_write;
  logic [7:0]     request_addr;
  logic [31:0]    request_wdata;
  logic           ack_level;
  logic [31:0]    ack_rdata;

  // events
  logic [7:0]     event_lookup;
  logic [7:0]     event_micro_hit;
  logic [3:0]     event_shared_lookup;
  logic [3:0]     event_shared_hit;
  logic [3:0]     event_parity_error;
  logic           event_walk;
  logic [3:0]     event_merge;
  logic [3:0]     event_retry;
  logic           event_dropped;
  logic           event_invalidation;

  // through-bus
  logic           bus_mid_valid;
  logic [575:0]   bus_mid_data;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // reset synchronizers
  tlb_reset_sync u_rst_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .reset(reset)
  );

  tlb_reset_sync u_reg_rst_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .test_mode(test_mode),
    .reset(reg_reset)
  );

  tlb_reset_sync u_reg_rst_sync_clk (
    .clk(clk),
    .rst_n(reg_rst_n),
    .test_mode(test_mode),
    .reset(reg_reset_clk)
  );

  // engine ports
  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    tlb_port #(
      .MICRO_ENTRIES(MICRO_ENTRIES)
    ) u_port (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .enable(port_enable[p]),
      .sweep_busy(sweep_busy),
      .eng_req_valid(eng_req_valid[p]),
      .eng_req_ready(eng_req_ready[p]),
      .eng_req_vpn(eng_req_va[44*p+12 +: 32]),
      .eng_req_asid(eng_req_asid[8*p +: 8]),
      .eng_req_type(eng_req_type[2*p +: 2]),
      .eng_rsp_valid(eng_rsp_valid[p]),
      .eng_rsp_ready(eng_rsp_ready[p]),
      .eng_rsp_ppn(eng_rsp_ppn[28*p +: 28]),
      .eng_rsp_fault(eng_rsp_fault[p]),
      .issue_valid(issue_valid[p]),
      .issue_grant(issue_grant[p]),
      .issue_slot(issue_slot[4*p +: 4]),
      .issue_vpn(issue_vpn[32*p +: 32]),
      .issue_asid(issue_asid[8*p +: 8]),
      .result_valid(port_result_valid[p]),
      .result_slot(port_result_slot[4*p +: 4]),
      .result_vpn(port_result_vpn[32*p +: 32]),
      .result_asid(port_result_asid[8*p +: 8]),
      .result_ppn(port_result_ppn[28*p +: 28]),
      .result_size(port_result_size[p]),
      .result_perm(port_result_perm[2*p +: 2]),
      .notice_valid(port_notice_valid[p]),
      .notice_slot(port_notice_slot[4*p +: 4]),
      .notice_retry(port_notice_retry[p]),
      .notice_entry(port_notice_entry[4*p +: 4]),
      .bcast_valid(bcast_valid),
      .bcast_entry(bcast_entry),
      .bcast_vpn(bcast_vpn),
      .bcast_asid(bcast_asid),
      .bcast_ppn(bcast_ppn),
      .bcast_size(bcast_size),
      .bcast_perm(bcast_perm),
      .bcast_fault(bcast_fault),
      .clear_valid(micro_clear),
      .clear_kind(inval_kind),
      .clear_vpn(inval_vpn),
      .clear_asid(inval_asid),
      .idle(port_idle[p]),
      .event_lookup(event_lookup[p]),
      .event_micro_hit(event_micro_hit[p])
    );
  end

  // request crossbar
  tlb_req_xbar u_req_xbar (
    .clk(clk),
    .reset(reset),
    .issue_valid(issue_valid),
    .issue_slot(issue_slot),
    .issue_vpn(issue_vpn),
    .issue_asid(issue_asid),
    .issue_grant(issue_grant),
    .fill_valid(fill_valid),
    .busy_next(bank_busy_next),
    .hold(hold),
    .sweep_busy(sweep_busy),
    .lookup_valid(lookup_valid),
    .lookup_port(lookup_port),
    .lookup_slot(lookup_slot),
    .lookup_vpn(lookup_vpn),
    .lookup_asid(lookup_asid)
  );

  // shared cache banks
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    tlb_bank #(
      .BANK(b)
    ) u_bank (
      .clk(clk),
      .reset(reset),
      .lookup_valid(lookup_valid[b]),
      .lookup_port(lookup_port[3*b +: 3]),
      .lookup_slot(lookup_slot[4*b +: 4]),
      .lookup_vpn(lookup_vpn[32*b +: 32]),
      .lookup_asid(lookup_asid[8*b +: 8]),
      .fill_valid(fill_valid[b]),
      .fill_vpn(fill_vpn),
      .fill_asid(fill_asid),
      .fill_ppn(fill_ppn),
      .fill_size(fill_size),
      .fill_perm(fill_perm),
      .inval_sweep_start(bank_sweep_start),
      .inval_kind(inval_kind),
      .inval_vpn(inval_vpn),
      .inval_asid(inval_asid),
      .shared_enable(shared_enable),
      .inject_arm(inject_arm),
      .inject_taken(inject_taken[b]),
      .busy_next(bank_busy_next[b]),
      .sweep_busy(bank_sweep_busy[b]),
      .inval_busy(bank_inval_busy[b]),
      .idle(bank_idle[b]),
      .result_valid(result_valid[b]),
      .result_hit(result_hit[b]),
      .result_port(result_port[3*b +: 3]),
      .result_slot(result_slot[4*b +: 4]),
      .result_vpn(result_vpn[32*b +: 32]),
      .result_asid(result_asid[8*b +: 8]),
      .result_ppn(result_ppn[28*b +: 28]),
      .result_size(result_size[b]),
      .result_perm(result_perm[2*b +: 2]),
      .event_lookup(event_shared_lookup[b]),
      .event_hit(event_shared_hit[b]),
      .event_parity_error(event_parity_error[b])
    );
  end

  // response crossbar
  tlb_rsp_xbar u_rsp_xbar (
    .clk(clk),
    .reset(reset),
    .result_valid(result_valid),
    .result_hit(result_hit),
    .result_port(result_port),
    .result_slot(result_slot),
    .result_vpn(result_vpn),
    .result_asid(result_asid),
    .result_ppn(result_ppn),
    .result_size(result_size),
    .result_perm(result_perm),
    .notice_valid(notice_valid),
    .notice_port(notice_port),
    .notice_slot(notice_slot),
    .notice_retry(notice_retry),
    .notice_entry(notice_entry),
    .miss_valid(miss_valid),
    .port_result_valid(port_result_valid),
    .port_result_slot(port_result_slot),
    .port_result_vpn(port_result_vpn),
    .port_result_asid(port_result_asid),
    .port_result_ppn(port_result_ppn),
    .port_result_size(port_result_size),
    .port_result_perm(port_result_perm),
    .port_notice_valid(port_notice_valid),
    .port_notice_slot(port_notice_slot),
    .port_notice_retry(port_notice_retry),
    .port_notice_entry(port_notice_entry)
  );

  // request tracker and walker port
  assign hit_valid = result_valid & result_hit;

  tlb_tracker u_tracker (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .sweep_busy(sweep_busy),
    .cluster(walk_cluster),
    .epoch(epoch),
    .miss_valid(miss_valid),
    .hit_valid(hit_valid),
    .miss_port(result_port),
    .miss_slot(result_slot),
    .miss_vpn(result_vpn),
    .miss_asid(result_asid),
    .notice_valid(notice_valid),
    .notice_port(notice_port),
    .notice_slot(notice_slot),
    .notice_retry(notice_retry),
    .notice_entry(notice_entry),
    .bcast_valid(bcast_valid),
    .bcast_entry(bcast_entry),
    .bcast_vpn(bcast_vpn),
    .bcast_asid(bcast_asid),
    .bcast_ppn(bcast_ppn),
    .bcast_size(bcast_size),
    .bcast_perm(bcast_perm),
    .bcast_fault(bcast_fault),
    .fill_valid(fill_valid),
    .fill_vpn(fill_vpn),
    .fill_asid(fill_asid),
    .fill_ppn(fill_ppn),
    .fill_size(fill_size),
    .fill_perm(fill_perm),
    .walk_req_valid(walk_req_valid),
    .walk_req_ready(walk_req_ready),
    .walk_req_id(walk_req_id),
    .walk_req_vpn(walk_req_vpn),
    .walk_req_asid(walk_req_asid),
    .walk_rsp_valid(walk_rsp_valid),
    .walk_rsp_ready(walk_rsp_ready),
    .walk_rsp_id(walk_rsp_id),
    .walk_rsp_ppn(walk_rsp_ppn),
    .walk_rsp_size(walk_rsp_size),
    .walk_rsp_perm(walk_rsp_perm),
    .walk_rsp_fault(walk_rsp_fault),
    .hold(hold),
    .replay_mark(replay_mark),
    .replay_kind(inval_kind),
    .replay_vpn(inval_vpn[31:9]),
    .replay_asid(inval_asid),
    .idle(tracker_idle),
    .busy(tracker_busy),
    .port_idle(port_idle),
    .event_walk(event_walk),
    .event_merge(event_merge),
    .event_retry(event_retry),
    .event_dropped(event_dropped)
  );

  // invalidation sequencer
  tlb_inval u_inval (
    .clk(clk),
    .reset(reset),
    .sweep_busy(sweep_busy),
    .inv_req_valid(inv_req_valid),
    .inv_req_ready(inv_req_ready),
    .inv_req_kind(inv_req_kind),
    .inv_req_vpn(inv_req_va[43:12]),
    .inv_req_asid(inv_req_asid),
    .inv_rsp_valid(inv_rsp_valid),
    .inv_rsp_ready(inv_rsp_ready),
    .bank_idle(bank_idle),
    .bank_inval_busy(bank_inval_busy),
    .tracker_idle(tracker_idle),
    .hold(hold),
    .replay_mark(replay_mark),
    .bank_sweep_start(bank_sweep_start),
    .micro_clear(micro_clear),
    .inval_kind(inval_kind),
    .inval_vpn(inval_vpn),
    .inval_asid(inval_asid),
    .busy(inval_busy),
    .event_invalidation(event_invalidation)
  );

  // registers and counters
  assign block_idle = &port_idle & ~tracker_busy;

  tlb_regs u_regs (
    .clk(clk),
    .reg_reset(reg_reset_clk),
    .reset(reset),
    .block_idle(block_idle),
    .request_level(request_level),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .ack_level(ack_level),
    .ack_rdata(ack_rdata),
    .bank_sweep_busy(bank_sweep_busy),
    .inval_busy(inval_busy),
    .sweep_busy(sweep_busy),
    .port_enable(port_enable),
    .shared_enable(shared_enable),
    .walk_cluster(walk_cluster),
    .inject_arm(inject_arm),
    .inject_taken(inject_taken),
    .epoch(epoch),
    .event_lookup(event_lookup),
    .event_micro_hit(event_micro_hit),
    .event_shared_lookup(event_shared_lookup),
    .event_shared_hit(event_shared_hit),
    .event_walk(event_walk),
    .event_merge(event_merge),
    .event_retry(event_retry),
    .event_parity_error(event_parity_error),
    .event_invalidation(event_invalidation),
    .event_dropped(event_dropped)
  );

  tlb_reg_if u_reg_if (
    .reg_clk(reg_clk),
    .reg_reset(reg_reset),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request_level(request_level),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .ack_level(ack_level),
    .ack_rdata(ack_rdata)
  );

  // through-bus pipeline
  tlb_bus_stage u_bus_stage_west (
    .clk(clk),
    .reset(reset),
    .in_valid(bus_in_valid),
    .in_data(bus_in_data),
    .out_valid(bus_mid_valid),
    .out_data(bus_mid_data)
  );

  tlb_bus_stage u_bus_stage_east (
    .clk(clk),
    .reset(reset),
    .in_valid(bus_mid_valid),
    .in_data(bus_mid_data),
    .out_valid(bus_out_valid),
    .out_data(bus_out_data)
  );

endmodule

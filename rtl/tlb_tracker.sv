module tlb_tracker (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         sweep_busy,
  input  logic [2:0]   cluster,
  input  logic         epoch,
  input  logic [3:0]   miss_valid,
  input  logic [3:0]   hit_valid,
  input  logic [11:0]  miss_port,
  input  logic [15:0]  miss_slot,
  input  logic [127:0] miss_vpn,
  input  logic [31:0]  miss_asid,
  output logic [3:0]   notice_valid,
  output logic [11:0]  notice_port,
  output logic [15:0]  notice_slot,
  output logic [3:0]   notice_retry,
  output logic [15:0]  notice_entry,
  output logic         bcast_valid,
  output logic [3:0]   bcast_entry,
  output logic [31:0]  bcast_vpn,
  output logic [7:0]   bcast_asid,
  output logic [27:0]  bcast_ppn,
  output logic         bcast_size,
  output logic [1:0]   bcast_perm,
  output logic         bcast_fault,
  output logic [3:0]   fill_valid,
  output logic [31:0]  fill_vpn,
  output logic [7:0]   fill_asid,
  output logic [27:0]  fill_ppn,
  output logic         fill_size,
  output logic [1:0]   fill_perm,
  output logic         walk_req_valid,
  input  logic         walk_req_ready,
  output logic [7:0]   walk_req_id,
  output logic [31:0]  walk_req_vpn,
  output logic [7:0]   walk_req_asid,
  input  logic         walk_rsp_valid,
  output logic         walk_rsp_ready,
  input  logic [7:0]   walk_rsp_id,
  input  logic [27:0]  walk_rsp_ppn,
  input  logic         walk_rsp_size,
  input  logic [1:0]   walk_rsp_perm,
  input  logic         walk_rsp_fault,
  input  logic         hold,
  input  logic         replay_mark,
  input  logic [1:0]   replay_kind,
  input  logic [31:9]  replay_vpn,
  input  logic [7:0]   replay_asid,
  output logic         idle,
  output logic         busy,
  input  logic [7:0]   port_idle,
  output logic         event_walk,
  output logic [3:0]   event_merge,
  output logic [3:0]   event_retry,
  output logic         event_dropped
);

  localparam int ENTRIES = 16;
  localparam int LANES = 4;

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] PENDING = 3'd1;
  localparam logic [2:0] WALKING = 3'd2;
  localparam logic [2:0] FILLING = 3'd3;
  localparam logic [2:0] HOLD = 3'd4;

  // An entry leaves HOLD after the tracker compare of the last lookup that can have read its set before
  // the bank write. With the fill request in cycle c the bank reads in c+1 and writes in c+3, the crossbar
  // may grant a lookup in c+1 that reads the old word in c+2, and that miss is compared in c+5 (read,
  // result register, miss register, compare). HOLD starts with the fill request cycle, so it lasts 6 cycles.
  localparam int HOLD_CYCLES = 6;
  localparam logic [2:0] HOLD_LAST = 3'(HOLD_CYCLES - 1);

  // entries
  logic [2:0]  entry_state [ENTRIES];
  logic [31:0] entry_vpn [ENTRIES];
  logic [7:0]  entry_asid [ENTRIES];
  logic [2:0]  entry_cluster [ENTRIES];
  logic        entry_replay [ENTRIES];
  logic [ENTRIES-1:0] entry_clk;
  logic [ENTRIES-1:0] entry_enable;

  logic [ENTRIES-1:0] state_free;
  logic [ENTRIES-1:0] state_pending;
  logic [ENTRIES-1:0] state_walking;
  logic [ENTRIES-1:0] state_late;

  // miss register (end of P6)
  logic [3:0]  miss_q_valid;
  logic [3:0]  hit_q_valid;
  logic [2:0]  miss_q_port [LANES];
  logic [3:0]  miss_q_slot [LANES];
  logic [31:0] miss_q_vpn [LANES];
  logic [7:0]  miss_q_asid [LANES];

  // compare (P7)
  logic [ENTRIES-1:0] lane_match [LANES];
  logic [LANES-1:0]   lane_merge;
  logic [LANES-1:0]   lane_late;
  logic [LANES-1:0]   lane_need;
  logic [LANES-1:0]   lane_claim;
  logic [1:0]         lane_order [LANES];
  logic [LANES-1:0]   lane_alloc;
  logic [3:0]         lane_match_entry [LANES];
  logic [2:0]         free_rank [ENTRIES];
  logic [LANES-1:0]   free_exists;
  logic [3:0]         free_entry [LANES];
  logic [ENTRIES-1:0] alloc_lane [LANES];
  logic [ENTRIES-1:0] entry_alloc;
  logic [31:0]        alloc_vpn [ENTRIES];
  logic [7:0]         alloc_asid [ENTRIES];

  // turns and reservation
  logic [7:0]         record_q;
  logic [7:0]         record_set;
  logic [7:0]         record_clear;
  logic [7:0]         record_progress;
  logic               pick_progress_q;
  logic               turn_stale;
  logic [2:0]         turn_pointer;
  logic               turn_valid;
  logic [2:0]         turn_port;
  logic [7:0]         turn_ahead;
  logic [7:0]         turn_behind;
  logic [7:0]         turn_pick;
  logic [2:0]         turn_next_port;
  logic               turn_idle;
  logic               turn_end;
  logic [LANES-1:0]   lane_turn;
  logic [LANES-1:0]   lane_turn_hit;
  logic [LANES-1:0]   lane_refused;
  logic [3:0]         turn_slot;
  logic               reserve_valid;
  logic [3:0]         reserve_slot;
  logic               reserve_make;
  logic               reserve_end;
  logic [LANES-1:0]   lane_reserved;
  logic [LANES-1:0]   lane_reserved_hit;
  logic [LANES-1:0]   lane_permit;

  // walk request
  logic [ENTRIES-1:0] walk_candidates;
  logic [ENTRIES-1:0] walk_above;
  logic [ENTRIES-1:0] walk_pick;
  logic               walk_found;
  logic [3:0]         walk_entry;
  logic [3:0]         walk_pointer;
  logic               walk_load;
  logic [ENTRIES-1:0] entry_sent;
  logic [ENTRIES-1:0] entry_outstanding;

  // walk response
  logic        rsp_valid_q;
  logic [7:0]  rsp_id_q;
  logic [27:0] rsp_ppn_q;
  logic        rsp_size_q;
  logic [1:0]  rsp_perm_q;
  logic        rsp_fault_q;
  logic [3:0]  rsp_entry;
  logic        rsp_id_ok;
  logic        rsp_accept;
  logic        fin_valid;
  logic [3:0]  fin_entry;
  logic [27:0] fin_ppn;
  logic        fin_size;
  logic [1:0]  fin_perm;
  logic        fin_fault;

  logic [ENTRIES-1:0] entry_marked;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      state_free[i] = entry_state[i] == FREE;
      state_pending[i] = entry_state[i] == PENDING;
      state_walking[i] = entry_state[i] == WALKING;
      state_late[i] = (entry_state[i] == FILLING) | (entry_state[i] == HOLD);
    end
  end

  // miss register
  always_ff @(posedge clk) begin
    if (reset) begin
      miss_q_valid <= '0;
      hit_q_valid <= '0;
    end else begin
      miss_q_valid <= miss_valid;
      hit_q_valid <= hit_valid;
    end
  end

  // the port and slot of a shared-cache hit are kept too, since a hit of the turn's port ends its turn, and a hit
  // of the reserved slot ends the reservation
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (miss_valid[k] | hit_valid[k]) begin
        miss_q_port[k] <= miss_port[3*k +: 3];
      end
      if (miss_valid[k] | hit_valid[k]) begin
        miss_q_slot[k] <= miss_slot[4*k +: 4];
      end
      if (miss_valid[k]) begin
        miss_q_vpn[k] <= miss_vpn[32*k +: 32];
        miss_q_asid[k] <= miss_asid[8*k +: 8];
      end
    end
  end

  // page compare
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        lane_match[k][i] = ~state_free[i] & (entry_vpn[i] == miss_q_vpn[k]) & (entry_asid[i] == miss_q_asid[k]);
      end
      lane_merge[k] = miss_q_valid[k] & |(lane_match[k] & (state_pending | state_walking));
      lane_late[k] = miss_q_valid[k] & |(lane_match[k] & state_late);
      lane_need[k] = miss_q_valid[k] & ~(|lane_match[k]);
      lane_match_entry[k] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        lane_match_entry[k] = lane_match_entry[k] | (4'(i) & {4{lane_match[k][i]}});
      end
    end
  end

  // the reserved miss is recognized from registers only, so the permit is ready long before the page
  // compare and adds no level in front of the allocation or the entry clock-gate enables
  always_comb begin
    turn_slot = '0;
    for (int k = 0; k < LANES; k++) begin
      lane_turn[k] = turn_valid & miss_q_valid[k] & (miss_q_port[k] == turn_port);
      lane_turn_hit[k] = turn_valid & hit_q_valid[k] & (miss_q_port[k] == turn_port);
      lane_reserved[k] = reserve_valid & lane_turn[k] & (miss_q_slot[k] == reserve_slot);
      lane_reserved_hit[k] = reserve_valid & lane_turn_hit[k] & (miss_q_slot[k] == reserve_slot);
      lane_permit[k] = ~reserve_valid | lane_reserved[k];
      lane_claim[k] = lane_need[k] & lane_permit[k];
      turn_slot = turn_slot | (miss_q_slot[k] & {4{lane_turn[k]}});
    end
  end

  // free entries ranked lowest first, independent of the misses
  always_comb begin
    logic [2:0] count;
    count = '0;
    free_exists = '0;
    for (int j = 0; j < LANES; j++) begin
      free_entry[j] = '0;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      free_rank[i] = count;
      for (int j = 0; j < LANES; j++) begin
        if (state_free[i] && count == 3'(j)) begin
          free_entry[j] = 4'(i);
          free_exists[j] = 1'b1;
        end
      end
      if (state_free[i] && count != 3'd4) begin
        count = count + 3'd1;
      end
    end
  end

  // allocation, the n-th allocating lane takes the n-th free entry
  always_comb begin
    logic [1:0] order;
    order = '0;
    for (int k = 0; k < LANES; k++) begin
      lane_order[k] = order;
      lane_alloc[k] = lane_claim[k] & free_exists[order];
      if (lane_claim[k]) begin
        order = order + 2'd1;
      end
    end
  end

  always_comb begin
    entry_alloc = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      alloc_vpn[i] = '0;
      alloc_asid[i] = '0;
    end
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        alloc_lane[k][i] = lane_alloc[k] & state_free[i] & (free_rank[i] == {1'b0, lane_order[k]});
        entry_alloc[i] = entry_alloc[i] | alloc_lane[k][i];
        alloc_vpn[i] = alloc_vpn[i] | (miss_q_vpn[k] & {32{alloc_lane[k][i]}});
        alloc_asid[i] = alloc_asid[i] | (miss_q_asid[k] & {8{alloc_lane[k][i]}});
      end
    end
  end

  // notices
  always_ff @(posedge clk) begin
    if (reset) begin
      notice_valid <= '0;
      event_merge <= '0;
      event_retry <= '0;
    end else begin
      notice_valid <= miss_q_valid;
      event_merge <= lane_merge;
      event_retry <= lane_late | (lane_need & ~lane_alloc);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (miss_q_valid[k]) begin
        notice_port[3*k +: 3] <= miss_q_port[k];
        notice_slot[4*k +: 4] <= miss_q_slot[k];
        notice_retry[k] <= lane_late[k] | (lane_need[k] & ~lane_alloc[k]);
        notice_entry[4*k +: 4] <= lane_need[k] ? free_entry[lane_order[k]] : lane_match_entry[k];
      end
    end
  end

  // turn pick, first recorded port at or after the pointer
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      turn_ahead[p] = record_q[p] & (3'(p) >= turn_pointer);
    end
    turn_behind = record_q & ~turn_ahead;
    turn_pick = (|turn_ahead) ? (turn_ahead & ~(turn_ahead - 8'd1)) : (turn_behind & ~(turn_behind - 8'd1));
    turn_next_port = '0;
    for (int p = 0; p < 8; p++) begin
      turn_next_port = turn_next_port | (3'(p) & {3{turn_pick[p]}});
    end
  end

  // a port holds at most one lane a cycle, so at most one lane matches the turn's port
  assign lane_refused = lane_need & ~lane_alloc;
  assign turn_idle = port_idle[turn_port];
  assign reserve_make = turn_valid & ~reserve_valid & ~turn_stale & ~(|(lane_turn & (lane_alloc | lane_merge))) & ~turn_idle & (|(lane_turn & lane_refused));
  // A reservation and its turn end when the reserved lookup stops needing an entry: it takes one, merges, or hits
  // in a bank. A bank hit comes when the page was already in a bank that was disabled at the refusal.
  assign reserve_end = |(lane_reserved & (lane_alloc | lane_merge)) | (|lane_reserved_hit);
  // Before its reservation, a turn also ends when a lookup of its port hits in a bank. Its refused miss can
  // have been filled by another port's walk, and the port then only hits and never goes idle.
  assign turn_end = reserve_valid ? reserve_end : (turn_valid & (turn_idle | turn_stale | (|lane_turn_hit) | (|(lane_turn & (lane_alloc | lane_merge)))));

  // A port's record is cleared when one of its lookups takes an entry, merges or hits in a bank, and set again by
  // its next refusal, so that no turn goes to a port whose refused lookups have all gone on. A port that made such
  // progress in the cycle of its pick gives its turn up in the turn's first cycle.
  always_comb begin
    record_set = '0;
    record_progress = '0;
    for (int k = 0; k < LANES; k++) begin
      record_set = record_set | ({7'd0, lane_refused[k]} << miss_q_port[k]);
      record_progress = record_progress | ({7'd0, lane_alloc[k] | lane_merge[k] | hit_q_valid[k]} << miss_q_port[k]);
    end
    record_clear = (turn_valid ? (8'd1 << turn_port) : turn_pick) | record_progress;
  end

  assign turn_stale = turn_valid & pick_progress_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      record_q <= '0;
      turn_valid <= 1'b0;
      turn_pointer <= '0;
      reserve_valid <= 1'b0;
      pick_progress_q <= 1'b0;
    end else begin
      record_q <= (record_q | record_set) & ~record_clear;
      pick_progress_q <= ~turn_valid & (|(turn_pick & record_progress));
      if (turn_valid) begin
        turn_valid <= ~turn_end;
      end else begin
        turn_valid <= |record_q;
      end
      if (turn_end) begin
        turn_pointer <= turn_port + 3'd1;
      end
      reserve_valid <= reserve_valid ? ~reserve_end : reserve_make;
    end
  end

  always_ff @(posedge clk) begin
    if (!turn_valid) begin
      turn_port <= turn_next_port;
    end
    if (reserve_make) begin
      reserve_slot <= turn_slot;
    end
  end

  // walk request, round robin over entries waiting to be sent
  assign walk_candidates = state_pending & ~({ENTRIES{walk_req_valid}} & (16'd1 << walk_req_id[3:0]));
  assign walk_above = walk_candidates & ~((16'd1 << walk_pointer) - 16'd1);

  always_comb begin
    walk_pick = (|walk_above) ? (walk_above & ~(walk_above - 16'd1)) : (walk_candidates & ~(walk_candidates - 16'd1));
    walk_found = |walk_candidates;
    walk_entry = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      walk_entry = walk_entry | (4'(i) & {4{walk_pick[i]}});
    end
  end

  // walk_req_ready drives only the load enable of the request register and the walk event flop
  assign walk_load = ~walk_req_valid | walk_req_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_req_valid <= 1'b0;
    end else if (walk_load) begin
      walk_req_valid <= walk_found & ~sweep_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_load & walk_found) begin
      walk_req_id <= {cluster, epoch, walk_entry};
      walk_req_vpn <= entry_vpn[walk_entry];
      walk_req_asid <= entry_asid[walk_entry];
    end
  end

  // The entry turns WALKING in the cycle after it is loaded into the request register, so that no
  // internal state depends on walk_req_ready. Until then the request register itself masks it.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_sent[i] = walk_req_valid & (walk_req_id[3:0] == 4'(i)) & state_pending[i];
      entry_outstanding[i] = state_walking[i] | entry_sent[i];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_pointer <= '0;
      event_walk <= 1'b0;
    end else begin
      event_walk <= walk_req_valid & walk_req_ready;
      if (|entry_sent) begin
        walk_pointer <= walk_req_id[3:0] + 4'd1;
      end
    end
  end

  // walk response input register; responses are at least three cycles apart, so fills are too
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_rsp_ready <= 1'b0;
      rsp_valid_q <= 1'b0;
    end else begin
      walk_rsp_ready <= ~sweep_busy & ~hold & ~(walk_rsp_valid & walk_rsp_ready) & ~rsp_valid_q;
      rsp_valid_q <= walk_rsp_valid & walk_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_rsp_valid & walk_rsp_ready) begin
      rsp_id_q <= walk_rsp_id;
      rsp_ppn_q <= walk_rsp_ppn;
      rsp_size_q <= walk_rsp_size;
      rsp_perm_q <= walk_rsp_perm;
      rsp_fault_q <= walk_rsp_fault;
    end
  end

  // id check
  assign rsp_entry = rsp_id_q[3:0];
  // the cluster is checked against the one the walk was sent with, so a CLUSTER write or a register-port
  // reset under outstanding walks drops nothing
  assign rsp_id_ok = (rsp_id_q[7:5] == entry_cluster[rsp_entry]) & (rsp_id_q[4] == epoch) & state_walking[rsp_entry];
  assign rsp_accept = rsp_valid_q & rsp_id_ok & ~entry_replay[rsp_entry];

  always_ff @(posedge clk) begin
    if (reset) begin
      fin_valid <= 1'b0;
      event_dropped <= 1'b0;
    end else begin
      fin_valid <= rsp_accept;
      event_dropped <= rsp_valid_q & ~rsp_id_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_accept) begin
      fin_entry <= rsp_entry;
      fin_ppn <= rsp_ppn_q;
      fin_size <= rsp_size_q;
      fin_perm <= rsp_perm_q;
      fin_fault <= rsp_fault_q;
    end
  end

  // broadcast and fill, one cycle after the entry stops taking merges
  always_ff @(posedge clk) begin
    if (reset) begin
      bcast_valid <= 1'b0;
      fill_valid <= '0;
    end else begin
      bcast_valid <= fin_valid;
      fill_valid <= {4{fin_valid & ~fin_fault}} & (4'd1 << entry_vpn[fin_entry][1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (fin_valid) begin
      bcast_entry <= fin_entry;
      bcast_vpn <= entry_vpn[fin_entry];
      bcast_asid <= entry_asid[fin_entry];
      bcast_ppn <= fin_ppn;
      bcast_size <= fin_size;
      bcast_perm <= fin_perm;
      bcast_fault <= fin_fault;
    end
  end

  assign fill_vpn = bcast_vpn;
  assign fill_asid = bcast_asid;
  assign fill_ppn = bcast_ppn;
  assign fill_size = bcast_size;
  assign fill_perm = bcast_perm;

  // replay marking of walks already sent
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      case (replay_kind)
        2'd0: entry_marked[i] = replay_mark & entry_outstanding[i] & (entry_asid[i] == replay_asid) & (entry_vpn[i][31:9] == replay_vpn[31:9]);
        2'd1: entry_marked[i] = replay_mark & entry_outstanding[i] & (entry_asid[i] == replay_asid);
        default: entry_marked[i] = replay_mark & entry_outstanding[i];
      endcase
    end
  end

  // entry registers, one clock gate each
  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    logic [2:0]  state_q;
    logic [31:0] vpn_q;
    logic [7:0]  asid_q;
    logic [2:0]  cluster_q;
    logic        replay_q;
    logic [2:0]  count_q;
    logic [2:0]  state_next;
    logic        replay_next;
    logic [2:0]  count_next;
    logic        rsp_here;

    assign entry_state[i] = state_q;
    assign entry_vpn[i] = vpn_q;
    assign entry_asid[i] = asid_q;
    assign entry_cluster[i] = cluster_q;
    assign entry_replay[i] = replay_q;

    assign rsp_here = rsp_valid_q & rsp_id_ok & (rsp_entry == 4'(i));

    always_comb begin
      state_next = state_q;
      replay_next = replay_q | entry_marked[i];
      count_next = count_q;
      case (state_q)
        FREE: begin
          if (entry_alloc[i]) begin
            state_next = PENDING;
            replay_next = 1'b0;
          end
        end
        PENDING: begin
          if (entry_sent[i]) begin
            state_next = WALKING;
          end
        end
        WALKING: begin
          if (rsp_here) begin
            state_next = replay_q ? PENDING : FILLING;
            replay_next = 1'b0;
          end
        end
        FILLING: begin
          state_next = fin_fault ? FREE : HOLD;
          count_next = HOLD_LAST;
        end
        default: begin
          count_next = count_q - 3'd1;
          if (count_q == 3'd0) begin
            state_next = FREE;
          end
        end
      endcase
    end

    // a free entry's gate opens whenever a miss is in the lanes, not on its allocation: the allocation settles
    // too late for the gate's enable, whose clock runs ahead of the registers behind it
    assign entry_enable[i] = reset | (state_free[i] & (|miss_q_valid)) | entry_sent[i] | rsp_here | entry_marked[i] | (state_q == FILLING) | (state_q == HOLD);

    tlb_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_enable[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      if (reset) begin
        state_q <= FREE;
        replay_q <= 1'b0;
      end else begin
        state_q <= state_next;
        replay_q <= replay_next;
        count_q <= count_next;
      end
    end

    always_ff @(posedge entry_clk[i]) begin
      if (entry_alloc[i]) begin
        vpn_q <= alloc_vpn[i];
        asid_q <= alloc_asid[i];
      end
    end

    always_ff @(posedge entry_clk[i]) begin
      if (entry_sent[i]) begin
        cluster_q <= walk_req_id[7:5];
      end
    end
  end

  assign idle = ~(|miss_q_valid) & ~rsp_valid_q & ~fin_valid & ~bcast_valid & ~(|fill_valid);
  assign busy = ~(&state_free);

  // protocol checks
  lane_in_bank: assert property (@(posedge clk) disable iff (reset) (!miss_valid[0] || miss_vpn[1:0] == 2'd0) && (!miss_valid[1] || miss_vpn[33:32] == 2'd1) && (!miss_valid[2] || miss_vpn[65:64] == 2'd2) && (!miss_valid[3] || miss_vpn[97:96] == 2'd3));
  one_entry_per_page: assert property (@(posedge clk) disable iff (reset) ((lane_match[0] & (lane_match[0] - 16'd1)) == 16'd0) && ((lane_match[1] & (lane_match[1] - 16'd1)) == 16'd0) && ((lane_match[2] & (lane_match[2] - 16'd1)) == 16'd0) && ((lane_match[3] & (lane_match[3] - 16'd1)) == 16'd0));
  no_merge_after_response: assert property (@(posedge clk) disable iff (reset) (lane_merge & lane_late) == 4'd0);
  no_notice_with_broadcast: assert property (@(posedge clk) disable iff (reset) !(bcast_valid && ((notice_valid[0] && !notice_retry[0] && notice_entry[3:0] == bcast_entry) || (notice_valid[1] && !notice_retry[1] && notice_entry[7:4] == bcast_entry) || (notice_valid[2] && !notice_retry[2] && notice_entry[11:8] == bcast_entry) || (notice_valid[3] && !notice_retry[3] && notice_entry[15:12] == bcast_entry))));
  response_pipeline_empty: assert property (@(posedge clk) disable iff (reset) !(walk_rsp_valid && walk_rsp_ready) || !(rsp_valid_q || fin_valid));
  filling_has_response: assert property (@(posedge clk) disable iff (reset) !fin_valid || (entry_state[fin_entry] == FILLING));
  no_mark_with_response: assert property (@(posedge clk) disable iff (reset) !(replay_mark && (rsp_valid_q || fin_valid)));
  one_fill: assert property (@(posedge clk) disable iff (reset) (fill_valid & (fill_valid - 4'd1)) == 4'd0);

  // turn and reservation checks
  one_reserved_lane: assert property (@(posedge clk) disable iff (reset) (lane_reserved & (lane_reserved - 4'd1)) == 4'd0);
  one_turn_lane: assert property (@(posedge clk) disable iff (reset) (lane_turn & (lane_turn - 4'd1)) == 4'd0);
  reservation_in_turn: assert property (@(posedge clk) disable iff (reset) !reserve_valid || turn_valid);
  reservation_for_turn_port: assert property (@(posedge clk) disable iff (reset) !reserve_make || ((|(lane_turn & lane_refused)) && !reserve_valid));
  reserved_miss_not_late: assert property (@(posedge clk) disable iff (reset) (lane_reserved & lane_late) == 4'd0);
  alloc_only_to_reserved: assert property (@(posedge clk) disable iff (reset) !reserve_valid || ((lane_alloc & ~lane_reserved) == 4'd0));
  one_alloc_under_reservation: assert property (@(posedge clk) disable iff (reset) !reserve_valid || ((entry_alloc & (entry_alloc - 16'd1)) == 16'd0));
  turn_port_not_recorded: assert property (@(posedge clk) disable iff (reset) !turn_valid || !record_q[turn_port]);
  alloc_under_open_gate: assert property (@(posedge clk) disable iff (reset) (entry_alloc & ~entry_enable) == 16'd0);
  one_turn_result: assert property (@(posedge clk) disable iff (reset) !((|lane_turn_hit) && (|lane_turn)));
  reserved_port_busy: assert property (@(posedge clk) disable iff (reset) !reserve_valid || !turn_idle);

endmodule

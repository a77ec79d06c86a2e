`timescale 1ns / 1ps

module tlb_walker_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        walker_rst_n,
  input  logic        armed,
  input  logic        walk_req_valid,
  output logic        walk_req_ready,
  input  logic [7:0]  walk_req_id,
  input  logic [31:0] walk_req_vpn,
  input  logic [7:0]  walk_req_asid,
  output logic        walk_rsp_valid,
  input  logic        walk_rsp_ready,
  output logic [7:0]  walk_rsp_id,
  output logic [27:0] walk_rsp_ppn,
  output logic        walk_rsp_size,
  output logic [1:0]  walk_rsp_perm,
  output logic        walk_rsp_fault
);

  import tlb_ref_pkg::*;
  import tlb_bench_pkg::*;

  localparam int RESET_GRACE = 4;
  localparam int SWEEP_CYCLES = 258;

  int reset_low_cycles;
  longint released_at;
  logic rst_n_seen;
  logic ready_seen = 1'b0;
  logic req_ready_q;
  logic rsp_valid_q;
  logic request_waiting = 1'b0;
  longint request_seen_at;

  // the walker's own reset withdraws its valid and ready at once
  assign walk_req_ready = req_ready_q & walker_rst_n;
  assign walk_rsp_valid = rsp_valid_q & walker_rst_n;

  // a reset walker forgets every walk it holds, so nothing sent before it is answered
  always @(negedge walker_rst_n) begin
    walks.delete();
    forged.delete();
    walk_answering = 1'b0;
    if (trace)
      $display("%0d walker reset", now);
  end

  initial begin
    req_ready_q = 1'b0;
    rsp_valid_q = 1'b0;
    walk_rsp_id = '0;
    walk_rsp_ppn = '0;
    walk_rsp_size = 1'b0;
    walk_rsp_perm = '0;
    walk_rsp_fault = 1'b0;
    walk_answering = 1'b0;
    reset_low_cycles = 0;
    released_at = 0;
    rst_n_seen = 1'b0;
  end

  function automatic void take_request();
    walk_t walk;
    int entry;
    int latency;
    entry = int'(walk_req_id[3:0]);
    check(cluster_copy_allowed[walk_req_id[7:5]],
          $sformatf("walk_req_id %h for vpn %h: cluster %0d, expected one of %b (CLUSTER %0d)", walk_req_id, walk_req_vpn,
                    walk_req_id[7:5], cluster_copy_allowed, cluster));
    if (epoch_known)
      check(walk_req_id[4] == epoch,
            $sformatf("walk_req_id %h for vpn %h: epoch %0d, expected %0d", walk_req_id, walk_req_vpn, walk_req_id[4], epoch));
    else begin
      epoch = walk_req_id[4];
      epoch_known = 1'b1;
    end
    foreach (walks[i])
      if (!walks[i].foreign && walks[i].id[3:0] == walk_req_id[3:0])
        check(1'b0, $sformatf("walk_req_id %h for vpn %h: entry %0d already has walk %h for vpn %h outstanding",
                              walk_req_id, walk_req_vpn, entry, walks[i].id, walks[i].vpn));
    if (walk_answering && !walk_answer.foreign && walk_answer.id[3:0] == walk_req_id[3:0])
      check(1'b0, $sformatf("walk_req_id %h for vpn %h: entry %0d still has its response for vpn %h waiting",
                            walk_req_id, walk_req_vpn, entry, walk_answer.vpn));

    // a miss on a page and ID with a walk outstanding joins that walk
    foreach (walks[i])
      if (!walks[i].foreign && walks[i].vpn == walk_req_vpn && walks[i].asid == walk_req_asid)
        check(1'b0, $sformatf("walk_req_id %h for vpn %h asid %h: walk %h for that page and ID is outstanding",
                              walk_req_id, walk_req_vpn, walk_req_asid, walks[i].id));
    if (walk_answering && !walk_answer.foreign && walk_answer.vpn == walk_req_vpn && walk_answer.asid == walk_req_asid)
      check(1'b0, $sformatf("walk_req_id %h for vpn %h asid %h: walk %h for that page and ID has its response waiting",
                            walk_req_id, walk_req_vpn, walk_req_asid, walk_answer.id));
    check(page_waiting(walk_req_vpn, walk_req_asid),
          $sformatf("walk request vpn %h asid %h with no lookup of that page waiting", walk_req_vpn, walk_req_asid));
    walk_ids_checked++;
    entries_seen[entry] = 1'b1;
    walk.id = walk_req_id;
    walk.vpn = walk_req_vpn;
    walk.asid = walk_req_asid;
    walk.value = model.walk(walk_req_asid, walk_req_vpn);
    walk.requested = now;
    // drawn for a held walk too, so that the walker's stream does not follow walk_hold
    latency = random_range(STREAM_WALKER, walk_latency_min, walk_latency_max);
    walk.due = walk_hold ? NEVER : now + longint'(latency);
    walk.foreign = 1'b0;
    walk.serial = walk_serial++;
    walk.presented = request_seen_at;
    walks.push_back(walk);
    if (walk_log_enable)
      walk_log.push_back(walk);
    if (parity_log_enable)
      parity.walk_requests.push_back('{vpn: walk_req_vpn, asid: walk_req_asid, presented: request_seen_at});
    if (trace)
      $display("%0d walk request id %h vpn %h asid %h", now, walk_req_id, walk_req_vpn, walk_req_asid);
    if (rst_n)
      count_walks++;
    if (walks_open(1) > walks_outstanding_peak)
      walks_outstanding_peak = walks_open(1);
  endfunction

  // forged responses first, then the walk due earliest
  function automatic bit choose(output walk_t chosen);
    int best;
    if (forged.size() > 0 && forged[0].due <= now + 1) begin
      chosen = forged.pop_front();
      return 1'b1;
    end
    best = -1;
    foreach (walks[i])
      if (walks[i].due <= now + 1 && (best < 0 || walks[i].due < walks[best].due))
        best = i;
    if (best < 0)
      return 1'b0;
    chosen = walks[best];
    walks.delete(best);
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    if (!rst_n)
      reset_low_cycles <= reset_low_cycles + 1;
    else begin
      // the banks sweep to invalid and the victim pointers return to way 0
      if (!rst_n_seen) begin
        released_at <= now;
        banks_reset();
      end
      reset_low_cycles <= 0;
    end
    rst_n_seen <= rst_n;

    if (trace && rst_n != rst_n_seen)
      $display("%0d rst_n sampled %0d", now, rst_n);
    if (trace && walk_rsp_ready != ready_seen)
      $display("%0d walk_rsp_ready %0d, response %s", now, walk_rsp_ready, walk_answering ? "waiting" : "none");
    ready_seen = walk_rsp_ready;

    // first edge at which each walk request is seen valid
    if (walk_req_valid && !request_waiting)
      request_seen_at = now;
    request_waiting = walk_req_valid && !walk_req_ready;

    if (armed) begin
      if (!rst_n && reset_low_cycles >= RESET_GRACE) begin
        check(!walk_req_valid, $sformatf("walk_req_valid high %0d cycles into rst_n", reset_low_cycles));
        check(!walk_rsp_ready, $sformatf("walk_rsp_ready high %0d cycles into rst_n", reset_low_cycles));
      end
      if (rst_n && rst_n_seen && now - released_at < SWEEP_CYCLES) begin
        check(!walk_req_valid, $sformatf("walk_req_valid high %0d cycles after rst_n rose, before the sweep can end", now - released_at));
        check(!walk_rsp_ready, $sformatf("walk_rsp_ready high %0d cycles after rst_n rose, before the sweep can end", now - released_at));
      end

      // responses wait while an invalidation is in progress
      if (inval_open > 0 && !inval_completion_seen && now > inval_accepted_at + 1)
        check(!walk_rsp_ready, $sformatf("walk_rsp_ready high %0d cycles into an invalidation", now - inval_accepted_at));

      if (walk_req_valid && walk_req_ready)
        take_request();

      if (walk_rsp_valid && walk_rsp_ready) begin
        if (parity_log_enable && rst_n)
          parity.fills.push_back('{taken: now, vpn: walk_answer.vpn, asid: walk_answer.asid, value: walk_answer.value,
                                   foreign: walk_answer.foreign, presented: walk_answer.presented});
        if (walk_answer.foreign) begin
          foreign_responses++;
          if (rst_n)
            count_dropped++;
        end
        else if (rst_n) begin
          bank_walk_response(walk_answer.vpn, walk_answer.asid, walk_answer.value);
          walk_completions++;
        end
        walk_responses++;
        if (trace)
          $display("%0d walk response id %h vpn %h%s", now, walk_answer.id, walk_answer.vpn, walk_answer.foreign ? " (to drop)" : "");
        walk_rsp_taken_at = now;
        walk_rsp_taken_vpn = walk_answer.vpn;
        walk_answering = 1'b0;
      end
    end

    // with walk_spacing set, no response is presented until that many cycles after the last one was taken
    if (!walk_answering && walker_rst_n && now - walk_rsp_taken_at >= walk_spacing && (!walk_paused || walk_release_count > 0)) begin
      walk_answering = choose(walk_answer);
      if (walk_answering && walk_paused)
        walk_release_count--;
    end
    rsp_valid_q <= walk_answering;
    walk_rsp_id <= walk_answering ? walk_answer.id : 8'd0;
    walk_rsp_ppn <= walk_answering ? walk_answer.value.ppn : 28'd0;
    walk_rsp_size <= walk_answering ? walk_answer.value.size : 1'b0;
    walk_rsp_perm <= walk_answering ? walk_answer.value.perm : 2'd0;
    walk_rsp_fault <= walk_answering ? walk_answer.value.fault : 1'b0;
    req_ready_q <= chance(STREAM_WALKER, walk_req_ready_percent);
  end

endmodule

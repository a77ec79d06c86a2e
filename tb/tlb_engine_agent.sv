`timescale 1ns / 1ps

module tlb_engine_agent (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         armed,
  output logic [7:0]   eng_req_valid,
  input  logic [7:0]   eng_req_ready,
  output logic [351:0] eng_req_va,
  output logic [63:0]  eng_req_asid,
  output logic [15:0]  eng_req_type,
  input  logic [7:0]   eng_rsp_valid,
  output logic [7:0]   eng_rsp_ready,
  input  logic [223:0] eng_rsp_ppn,
  input  logic [7:0]   eng_rsp_fault
);

  import tlb_ref_pkg::*;
  import tlb_bench_pkg::*;

  // a reset reaches the port logic through a two-flop synchronizer
  localparam int RESET_GRACE = 4;
  // ready rises at the 258th to 262nd edge after rst_n rises
  localparam int SWEEP_EARLIEST = 258;

  lookup_t presented[NUM_PORTS];
  logic [7:0] stalled;
  longint visible_since[NUM_PORTS];
  int reset_low_cycles;
  longint released_at;
  logic rst_n_seen;
  bit ready_early_reported;

  initial begin
    eng_req_valid = '0;
    eng_req_va = '0;
    eng_req_asid = '0;
    eng_req_type = '0;
    eng_rsp_ready = '1;
    stalled = '0;
    reset_low_cycles = 0;
    released_at = 0;
    rst_n_seen = 1'b0;
    ready_early_reported = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++)
      visible_since[p] = 0;
  end

  function automatic void take_response(int p, longint since);
    lookup_t lookup;
    response_t seen;
    string text;
    seen.fault = eng_rsp_fault[p];
    seen.ppn = eng_rsp_ppn[28*p +: 28];
    if (in_flight[p].size() == 0) begin
      check(1'b0, $sformatf("port %0d: response ppn %h fault %0d with no lookup outstanding", p, seen.ppn, seen.fault));
      return;
    end
    lookup = in_flight[p].pop_front();
    if (trace)
      $display("%0d port %0d response ppn %h fault %0d for va %h accepted at %0d", now, p, seen.ppn, seen.fault, lookup.va, lookup.accepted);
    if (!model.allowed(lookup.asid, lookup.va[43:12], lookup.access, lookup.accepted, seen)) begin
      text = $sformatf("port %0d: lookup va %h asid %h type %0d accepted at %0d: expected ppn %h fault %0d, seen ppn %h fault %0d",
                       p, lookup.va, lookup.asid, lookup.access, lookup.accepted,
                       model.expected(lookup.asid, lookup.va[43:12], lookup.access).ppn,
                       model.expected(lookup.asid, lookup.va[43:12], lookup.access).fault, seen.ppn, seen.fault);
      check(1'b0, text);
    end else begin
      check(1'b1, "");
    end
    responses_checked++;
    if (now >= window_start && now < window_end)
      responses_in_window++;
    last_latency[p] = int'(since - 1 - lookup.accepted);
    last_tag[p] = lookup.tag;
    latency_of[lookup.tag] = last_latency[p];
    accepted_of[lookup.tag] = lookup.accepted;
    response_of[lookup.tag] = seen;
    completions_of[lookup.tag] = walk_completions - lookup.completions_at_accept;
    if (parity_log_enable)
      parity.lookups.push_back('{port: p, vpn: lookup.va[43:12], asid: lookup.asid, accepted: lookup.accepted, answered: since - 1});
  endfunction

  always @(posedge clk) begin
    bit ready_draw;

    // reset window of the fabric domain
    if (!rst_n) begin
      reset_low_cycles <= reset_low_cycles + 1;
    end else begin
      if (!rst_n_seen) begin
        released_at <= now;
        ready_early_reported <= 1'b0;
      end
      reset_low_cycles <= 0;
    end
    rst_n_seen <= rst_n;

    for (int p = 0; p < NUM_PORTS; p++) begin
      if (armed) begin
        // no transfer while the port is in reset or sweeping
        if (!rst_n && reset_low_cycles >= RESET_GRACE) begin
          check(!eng_req_ready[p], $sformatf("port %0d: eng_req_ready high %0d cycles into rst_n", p, reset_low_cycles));
          check(!eng_rsp_valid[p], $sformatf("port %0d: eng_rsp_valid high %0d cycles into rst_n", p, reset_low_cycles));
        end
        if (rst_n && rst_n_seen && now - released_at < SWEEP_EARLIEST && eng_req_ready[p] && !ready_early_reported) begin
          check(1'b0, $sformatf("port %0d: eng_req_ready high %0d cycles after rst_n rose, before the sweep can end", p, now - released_at));
          ready_early_reported <= 1'b1;
        end

        // request accepted
        if (eng_req_valid[p] && eng_req_ready[p]) begin
          presented[p].accepted = now;
          presented[p].completions_at_accept = walk_completions;
          if (trace)
            $display("%0d port %0d accepts va %h asid %h type %0d", now, p, presented[p].va, presented[p].asid, presented[p].access);
          in_flight[p].push_back(presented[p]);
          last_accept[p] = now;
          if (rst_n) begin
            count_lookups++;
            if (presented[p].access == ACCESS_RESERVED)
              count_reserved++;
          end
          presenting[p] = 1'b0;
        end

        // response, timed from the edge it first appeared
        if (eng_rsp_valid[p] && !stalled[p])
          visible_since[p] = now;
        if (eng_rsp_valid[p] && eng_rsp_ready[p])
          take_response(p, visible_since[p]);

        // lookup timeout
        if (in_flight[p].size() > 0 && now - in_flight[p][0].accepted > lookup_timeout && fatal == 0)
          stop($sformatf("port %0d: lookup va %h asid %h accepted at %0d has no response after %0d cycles",
                         p, in_flight[p][0].va, in_flight[p][0].asid, in_flight[p][0].accepted, lookup_timeout));
      end
      stalled[p] = eng_rsp_valid[p] && !eng_rsp_ready[p];

      // next request, held until accepted
      if (!presenting[p]) begin
        if (to_send[p].size() > 0 && to_send[p][0].not_before <= now + 1) begin
          presented[p] = to_send[p].pop_front();
          presenting[p] = 1'b1;
        end
      end
      eng_req_valid[p] <= presenting[p];
      eng_req_va[44*p +: 44] <= presenting[p] ? presented[p].va : 44'd0;
      eng_req_asid[8*p +: 8] <= presenting[p] ? presented[p].asid : 8'd0;
      eng_req_type[2*p +: 2] <= presenting[p] ? presented[p].access : 2'd0;

      // response back-pressure, drawn in every cycle so that the port's stream does not follow the toggle setting
      ready_draw = chance(STREAM_PORT + p, rsp_ready_percent[p]);
      if (rsp_ready_toggle)
        eng_rsp_ready[p] <= !eng_rsp_ready[p];
      else
        eng_rsp_ready[p] <= ready_draw;
    end

    // lookups abandoned by the fabric reset
    if (rst_n && !rst_n_seen)
      for (int p = 0; p < NUM_PORTS; p++)
        in_flight[p].delete();
  end

endmodule

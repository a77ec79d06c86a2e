`timescale 1ns / 1ps

module tlb_inval_host (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        armed,
  output logic        inv_req_valid,
  input  logic        inv_req_ready,
  output logic [1:0]  inv_req_kind,
  output logic [43:0] inv_req_va,
  output logic [7:0]  inv_req_asid,
  input  logic        inv_rsp_valid,
  output logic        inv_rsp_ready
);

  import tlb_ref_pkg::*;
  import tlb_bench_pkg::*;

  localparam int RESET_GRACE = 4;
  localparam int SWEEP_CYCLES = 258;

  inval_t presented;
  int reset_low_cycles;
  longint released_at;
  logic rst_n_seen;

  initial begin
    inv_req_valid = 1'b0;
    inv_req_kind = '0;
    inv_req_va = '0;
    inv_req_asid = '0;
    inv_rsp_ready = 1'b1;
    inval_presenting = 1'b0;
    inval_completion_seen = 1'b0;
    reset_low_cycles = 0;
    released_at = 0;
    rst_n_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n)
      reset_low_cycles <= reset_low_cycles + 1;
    else begin
      if (!rst_n_seen)
        released_at <= now;
      reset_low_cycles <= 0;
    end
    rst_n_seen <= rst_n;

    if (armed) begin
      if (!rst_n && reset_low_cycles >= RESET_GRACE) begin
        check(!inv_req_ready, $sformatf("inv_req_ready high %0d cycles into rst_n", reset_low_cycles));
        check(!inv_rsp_valid, $sformatf("inv_rsp_valid high %0d cycles into rst_n", reset_low_cycles));
      end
      if (rst_n && rst_n_seen && now - released_at < SWEEP_CYCLES)
        check(!inv_req_ready, $sformatf("inv_req_ready high %0d cycles after rst_n rose, before the sweep can end", now - released_at));

      // one invalidation at a time, until its completion is taken
      if (inval_open > 0)
        check(!inv_req_ready, "inv_req_ready high while an invalidation is in progress");

      if (inv_req_valid && inv_req_ready) begin
        inval_accepted_at = now;
        if (trace)
          $display("%0d invalidation kind %0d va %h asid %h accepted", now, presented.kind, presented.va, presented.asid);
        void'(model.invalidation_accepted(presented.kind, presented.va, presented.asid, now));
        bank_invalidate(presented.kind, presented.va, presented.asid);
        if (parity_log_enable)
          parity.invalidations.push_back('{kind: presented.kind, va: presented.va, asid: presented.asid, accepted: now,
                                           completed: NEVER});
        inval_open++;
        inval_presenting = 1'b0;
      end

      // the first edge that shows the completion bounds the old translations
      if (inv_rsp_valid && !inval_completion_seen) begin
        check(inval_open > 0, "inv_rsp_valid with no invalidation outstanding");
        if (inval_open > 0) begin
          model.invalidation_completed(now);
          if (parity_log_enable && parity.invalidations.size() > 0)
            parity.invalidations[parity.invalidations.size() - 1].completed = now;
          if (trace)
            $display("%0d invalidation complete", now);
          last_inval_done = now;
        end
        inval_completion_seen = 1'b1;
      end
      if (inv_rsp_valid && inv_rsp_ready) begin
        if (inval_open > 0) begin
          inval_open--;
          inval_completed++;
          if (rst_n)
            count_invalidations++;
        end
        inval_completion_seen = 1'b0;
      end
    end

    // invalidations abandoned by the fabric reset
    if (rst_n && !rst_n_seen) begin
      inval_open = 0;
      inval_completion_seen = 1'b0;
    end

    if (!inval_presenting && inval_to_send.size() > 0 && inval_to_send[0].not_before <= now + 1) begin
      presented = inval_to_send.pop_front();
      inval_presenting = 1'b1;
    end
    inv_req_valid <= inval_presenting;
    inv_req_kind <= inval_presenting ? presented.kind : 2'd0;
    inv_req_va <= inval_presenting ? presented.va : 44'd0;
    inv_req_asid <= inval_presenting ? presented.asid : 8'd0;
    inv_rsp_ready <= chance(STREAM_INVALIDATION, inv_rsp_ready_percent);
  end

endmodule

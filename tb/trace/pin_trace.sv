`timescale 1ns / 1ps

module pin_trace (
  input logic         clk,
  input logic         reg_clk,
  input logic         rst_n,
  input logic         reg_rst_n,
  input logic [7:0]   eng_req_valid,
  input logic [7:0]   eng_req_ready,
  input logic [351:0] eng_req_va,
  input logic [63:0]  eng_req_asid,
  input logic [15:0]  eng_req_type,
  input logic [7:0]   eng_rsp_valid,
  input logic [7:0]   eng_rsp_ready,
  input logic [223:0] eng_rsp_ppn,
  input logic [7:0]   eng_rsp_fault,
  input logic         walk_req_valid,
  input logic         walk_req_ready,
  input logic [7:0]   walk_req_id,
  input logic [31:0]  walk_req_vpn,
  input logic [7:0]   walk_req_asid,
  input logic         walk_rsp_valid,
  input logic         walk_rsp_ready,
  input logic [7:0]   walk_rsp_id,
  input logic [27:0]  walk_rsp_ppn,
  input logic         walk_rsp_size,
  input logic [1:0]   walk_rsp_perm,
  input logic         walk_rsp_fault,
  input logic         inv_req_valid,
  input logic         inv_req_ready,
  input logic [1:0]   inv_req_kind,
  input logic [43:0]  inv_req_va,
  input logic [7:0]   inv_req_asid,
  input logic         inv_rsp_valid,
  input logic         inv_rsp_ready,
  input logic         reg_req,
  input logic         reg_we,
  input logic [7:0]   reg_addr,
  input logic [31:0]  reg_wdata,
  input logic         reg_ack,
  input logic [31:0]  reg_rdata,
  input logic         bus_in_valid,
  input logic [575:0] bus_in_data,
  input logic         bus_out_valid,
  input logic [575:0] bus_out_data,
  input logic         scan_en,
  input logic         test_mode,
  input logic [15:0]  scan_in
);

  int trace_file = 0;
  longint cycle = 0;
  string last [string];

  function automatic void open_trace();
    string path;
    if (!$value$plusargs("pin_trace=%s", path))
      path = "pins.trace";
    trace_file = $fopen(path, "w");
    if (trace_file == 0)
      $fatal(1, "pin trace: cannot write %s", path);
  endfunction

  function automatic void record(string name, string value);
    if (last.exists(name) && last[name] == value)
      return;
    last[name] = value;
    if (trace_file == 0)
      open_trace();
    $fdisplay(trace_file, "%0d %s %s", cycle, name, value);
  endfunction

  // data of an output is traced only while its valid is high
  function automatic string qualified(logic valid, string data);
    return valid ? data : "-";
  endfunction

  always @(posedge clk)
    cycle++;

  // Pins are sampled at falling edges, half a period away from every edge at which the bench or the block
  // changes them. Edges before the first rising edge are skipped, because a run that starts from random values
  // can see a falling clock at time zero.
  always @(negedge clk)
    if (cycle > 0) begin
      record("in.reset", $sformatf("%b %b", rst_n, reg_rst_n));
      record("in.test", $sformatf("%b %b %h", scan_en, test_mode, scan_in));

      for (int p = 0; p < 8; p++) begin
        record($sformatf("in.port%0d", p),
               $sformatf("%b %h %h %h %b", eng_req_valid[p], eng_req_va[44*p +: 44], eng_req_asid[8*p +: 8],
                         eng_req_type[2*p +: 2], eng_rsp_ready[p]));
        record($sformatf("out.port%0d", p),
               $sformatf("%b %b %s", eng_req_ready[p], eng_rsp_valid[p],
                         qualified(eng_rsp_valid[p], $sformatf("%h %b", eng_rsp_ppn[28*p +: 28], eng_rsp_fault[p]))));
      end

      record("in.walker", $sformatf("%b %b %h %h %b %b %b", walk_req_ready, walk_rsp_valid, walk_rsp_id, walk_rsp_ppn,
                                    walk_rsp_size, walk_rsp_perm, walk_rsp_fault));
      record("out.walker", $sformatf("%b %b %s", walk_req_valid, walk_rsp_ready,
                                     qualified(walk_req_valid, $sformatf("%h %h %h", walk_req_id, walk_req_vpn, walk_req_asid))));

      record("in.inval", $sformatf("%b %h %h %h %b", inv_req_valid, inv_req_kind, inv_req_va, inv_req_asid, inv_rsp_ready));
      record("out.inval", $sformatf("%b %b", inv_req_ready, inv_rsp_valid));

      record("in.bus", $sformatf("%b %h", bus_in_valid, bus_in_data));
      record("out.bus", $sformatf("%b %s", bus_out_valid, qualified(bus_out_valid, $sformatf("%h", bus_out_data))));
    end

  always @(negedge reg_clk)
    if (cycle > 0) begin
      record("in.register", $sformatf("%b %b %h %h", reg_req, reg_we, reg_addr, reg_wdata));
      record("out.register", $sformatf("%b %s", reg_ack, qualified(reg_ack, $sformatf("%h", reg_rdata))));
    end

  // a trace without this line is from a run that did not finish
  final begin
    if (trace_file == 0)
      open_trace();
    $fdisplay(trace_file, "%0d end", cycle);
    $fclose(trace_file);
  end

endmodule

bind pokhara_tlb_tb pin_trace u_pin_trace (.*);

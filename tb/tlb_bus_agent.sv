`timescale 1ns / 1ps

module tlb_bus_agent (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         armed,
  output logic         bus_in_valid,
  output logic [575:0] bus_in_data,
  input  logic         bus_out_valid,
  input  logic [575:0] bus_out_data
);

  import tlb_bench_pkg::*;

  // the valid stages clear and restart through the reset synchronizer
  localparam int RESET_GRACE = 8;

  logic         sent_valid [3];
  logic [575:0] sent_data [3];
  int quiet;

  initial begin
    bus_in_valid = 1'b0;
    bus_in_data = '0;
    quiet = 8;
    for (int i = 0; i < 3; i++) begin
      sent_valid[i] = 1'b0;
      sent_data[i] = '0;
    end
  end

  always @(posedge clk) begin
    logic [575:0] data;

    // the output register seen at this edge holds what was driven three edges ago
    if (armed && quiet == 0) begin
      check(bus_out_valid == sent_valid[2],
            $sformatf("bus_out_valid %0d, expected %0d two cycles after bus_in", bus_out_valid, sent_valid[2]));
      if (bus_out_valid && sent_valid[2]) begin
        check(bus_out_data == sent_data[2], $sformatf("bus_out_data %h, expected %h", bus_out_data, sent_data[2]));
        bus_beats_checked++;
      end
    end else if (armed && bus_out_valid) begin
      check(sent_valid[2] && bus_out_data == sent_data[2], "bus_out_valid with data not sent two cycles earlier");
    end
    if (!rst_n)
      quiet = RESET_GRACE;
    else if (quiet > 0)
      quiet--;

    for (int i = 0; i < 576; i += 32)
      data[i +: 32] = random32(STREAM_BUS);
    sent_valid[2] = sent_valid[1];
    sent_data[2] = sent_data[1];
    sent_valid[1] = sent_valid[0];
    sent_data[1] = sent_data[0];
    sent_valid[0] = chance(STREAM_BUS, 80);
    sent_data[0] = data;
    bus_in_valid <= sent_valid[0];
    bus_in_data <= data;
  end

endmodule

`timescale 1ns / 1ps

// Sleep handshake at one partition's own ports
// Sign-off's bench may not reach inside the design, so this monitor is bound into the bench by
// scripts/run_bench.sh alone.
module sleep_monitor #(
  parameter int CARRIER = 0
) (
  input  logic   clk,
  input  longint cycle,
  input  logic   carrier_clk,
  input  logic   carrier_rst_n,
  input  logic   sleep_ack,
  input  logic   res_tvalid,
  input  logic   res_tready,
  input  logic   chn_tvalid,
  input  logic   chn_tready
);

  int     errors;
  int     reset_edges;
  bit     armed;
  logic   ack_before;
  bit     taken_with_ack;
  bit     edge_seen;

  initial begin
    errors = 0;
    reset_edges = 0;
    armed = 0;
    ack_before = 1'b0;
    taken_with_ack = 0;
    edge_seen = 0;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors < 20)
      $display("ERROR cycle %0d carrier %0d: %s", cycle, CARRIER, message);
  endfunction

  final begin
    if (errors > 0)
      $display("BENCH FAIL: %0d sleep handshake errors on carrier %0d", errors, CARRIER);
  end

  // Checks at the partition's clock edges
  // Values read here are the ones that the edge samples. Nothing is judged from a random start until the
  // partition's reset pin has been low at two of its edges, since the acknowledge is reset from the
  // registered copy of the pin. TREADY is still high in the acknowledge's first cycle, so a beat may be
  // taken at the edge that ends it, and the acknowledge must then fall at that same edge.
  always @(posedge carrier_clk) begin
    edge_seen = 1;
    if (!carrier_rst_n) begin
      reset_edges++;
      if (reset_edges >= 2)
        armed = 1;
    end else begin
      reset_edges = 0;
    end

    if (armed) begin
      if (sleep_ack && ack_before && (res_tready || chn_tready))
        fail($sformatf("TREADY high (residual %b, channel %b) in the second cycle of pwr_sleep_ack",
                       res_tready, chn_tready));
      if (taken_with_ack && sleep_ack)
        fail("pwr_sleep_ack still high an edge after a beat was taken in its cycle");
      taken_with_ack = sleep_ack && ((res_tvalid && res_tready) || (chn_tvalid && chn_tready));
    end
    ack_before = sleep_ack;
  end

  // Stopped partition clock
  // The carrier gate passes an edge at the same instant as clk, so by the falling edge of clk it is known
  // whether the rising edge before it reached the partition. A TREADY that is high at an edge which the
  // partition never sees hands a beat to the source that the partition does not take.
  always @(negedge clk) begin
    if (armed && !edge_seen && (res_tready || chn_tready))
      fail($sformatf("clock edge withheld from the partition with TREADY high (residual %b, channel %b)",
                     res_tready, chn_tready));
    edge_seen = 0;
  end

endmodule

// The partition stays a module with its own ports in the netlists of both levels, so these names serve
// netlists as well as RTL.
bind fortepiano_ifc_tb sleep_monitor #(.CARRIER(0)) u_sleep_monitor0 (
  .clk(clk), .cycle(cycle), .carrier_clk(dut.u_carrier0.clk), .carrier_rst_n(dut.u_carrier0.rst_n),
  .sleep_ack(dut.u_carrier0.pwr_sleep_ack),
  .res_tvalid(dut.u_carrier0.res_tvalid), .res_tready(dut.u_carrier0.res_tready),
  .chn_tvalid(dut.u_carrier0.chn_tvalid), .chn_tready(dut.u_carrier0.chn_tready)
);

bind fortepiano_ifc_tb sleep_monitor #(.CARRIER(1)) u_sleep_monitor1 (
  .clk(clk), .cycle(cycle), .carrier_clk(dut.u_carrier1.clk), .carrier_rst_n(dut.u_carrier1.rst_n),
  .sleep_ack(dut.u_carrier1.pwr_sleep_ack),
  .res_tvalid(dut.u_carrier1.res_tvalid), .res_tready(dut.u_carrier1.res_tready),
  .chn_tvalid(dut.u_carrier1.chn_tvalid), .chn_tready(dut.u_carrier1.chn_tready)
);

bind fortepiano_ifc_tb sleep_monitor #(.CARRIER(2)) u_sleep_monitor2 (
  .clk(clk), .cycle(cycle), .carrier_clk(dut.u_carrier2.clk), .carrier_rst_n(dut.u_carrier2.rst_n),
  .sleep_ack(dut.u_carrier2.pwr_sleep_ack),
  .res_tvalid(dut.u_carrier2.res_tvalid), .res_tready(dut.u_carrier2.res_tready),
  .chn_tvalid(dut.u_carrier2.chn_tvalid), .chn_tready(dut.u_carrier2.chn_tready)
);

bind fortepiano_ifc_tb sleep_monitor #(.CARRIER(3)) u_sleep_monitor3 (
  .clk(clk), .cycle(cycle), .carrier_clk(dut.u_carrier3.clk), .carrier_rst_n(dut.u_carrier3.rst_n),
  .sleep_ack(dut.u_carrier3.pwr_sleep_ack),
  .res_tvalid(dut.u_carrier3.res_tvalid), .res_tready(dut.u_carrier3.res_tready),
  .chn_tvalid(dut.u_carrier3.chn_tvalid), .chn_tready(dut.u_carrier3.chn_tready)
);

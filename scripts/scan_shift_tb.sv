// Scan shift testbench for the stitched ifc_carrier or fortepiano_ifc netlist
module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int Chains = 9;
`else
  localparam int Chains = 8;
`endif
  localparam int MaxCycles = 16384;
  localparam int Margin = 256;
  localparam real HalfPeriod = 5.0;

  logic               clk = 1'b0;
  logic [Chains-1:0]  scan_in = '0;
  logic [Chains-1:0]  scan_out;

  always #(HalfPeriod) clk = ~clk;

  // Device
`ifdef SCAN_TOP
  fortepiano_ifc u_dut (
    .clk      (clk),
    .axi_clk  (clk),
    .rst_n    (1'b1),
    .axi_rst_n(1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  ifc_carrier u_dut (
    .clk     (clk),
    .rst_n   (1'b1),
    .scan_en (1'b1),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );
`endif

  // Expected chains
  // Each chain's length and inversion count come in as plusargs
  // (length<c>, inverted<c>). scan_out must repeat the chain's scan_in
  // stream after exactly that many cycles, inverted for an odd count.
  int length [Chains];
  int inverted [Chains];
  int cycles;

  initial begin
    cycles = 0;
    for (int c = 0; c < Chains; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c])
          || !$value$plusargs($sformatf("inverted%0d=%%d", c), inverted[c])) begin
        $display("scan shift: FAIL, no length%0d or inverted%0d plusarg", c, c);
        $fatal(1);
      end
      if (length[c] < 1 || length[c] + Margin > MaxCycles) begin
        $display("scan shift: FAIL, chain %0d length %0d is out of range", c, length[c]);
        $fatal(1);
      end
      if (length[c] + Margin > cycles)
        cycles = length[c] + Margin;
    end
  end

  // Shift
  // A bit goes onto scan_in at each falling edge, so the first flop takes it
  // at the next rising edge, and scan_out is sampled at the same falling edge.
  logic [31:0]        lfsr [Chains];
  logic [MaxCycles-1:0] sent [Chains];
  logic [MaxCycles-1:0] seen [Chains];
  int cycle = 0;

  initial begin
    for (int c = 0; c < Chains; c++)
      lfsr[c] = 32'h1d872b41 ^ (32'h9e3779b9 * (c + 1));
  end

  always @(negedge clk) begin
    for (int c = 0; c < Chains; c++) begin
      seen[c][cycle] <= scan_out[c];
      sent[c][cycle] <= lfsr[c][0];
      scan_in[c] <= lfsr[c][0];
      lfsr[c] <= {1'b0, lfsr[c][31:1]} ^ (lfsr[c][0] ? 32'h80200003 : 32'h0);
    end
    cycle <= cycle + 1;
    if (cycle == cycles)
      check();
  end

  // Check
  // A failing chain is searched for the delay and polarity it does show, to
  // tell a wrong length from a chain that passes nothing.
  function automatic int errors(int c, int delay, int invert);
    int count = 0;
    for (int t = delay; t < cycles; t++)
      if (seen[c][t] != (sent[c][t - delay] ^ invert[0]))
        count++;
    return count;
  endfunction

  task automatic check();
    int failures = 0;
    for (int c = 0; c < Chains; c++) begin
      int wrong = errors(c, length[c], inverted[c] % 2);
      if (wrong == 0) begin
        $display("scan shift: chain %0d length %0d inverted %0d ok over %0d bits",
                 c, length[c], inverted[c] % 2, cycles - length[c]);
      end else begin
        int found = -1;
        int polarity = 0;
        for (int delay = 0; delay < cycles - Margin / 2 && found < 0; delay++)
          for (int invert = 0; invert < 2; invert++)
            if (found < 0 && errors(c, delay, invert) == 0) begin
              found = delay;
              polarity = invert;
            end
        if (found >= 0)
          $display("scan shift: chain %0d FAIL, expected length %0d inverted %0d, shows length %0d inverted %0d",
                   c, length[c], inverted[c] % 2, found, polarity);
        else
          $display("scan shift: chain %0d FAIL, %0d of %0d bits wrong and no delay matches",
                   c, wrong, cycles - length[c]);
        failures++;
      end
    end
    if (failures != 0) begin
      $display("scan shift: FAIL, %0d of %0d chains", failures, Chains);
      $fatal(1);
    end
    $display("scan shift: PASS, %0d chains over %0d cycles of %0.1f ns", Chains, cycles, 2 * HalfPeriod);
    $finish;
  endtask

endmodule

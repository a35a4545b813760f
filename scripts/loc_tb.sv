// Launch-on-capture pattern through the stitched ifc_carrier or fortepiano_ifc netlist
`timescale 1ns/1ps

module loc_tb;

`ifdef LOC_TOP
  localparam int Chains = 9;
`else
  localparam int Chains = 8;
`endif
  localparam int MaxCycles = 8192;
  localparam int Margin = 32;
  localparam real ShiftHalf = 5.0;

  logic               clk = 1'b0;
  logic               axi_clk = 1'b0;
  logic               scan_en = 1'b1;
  logic [Chains-1:0]  scan_in = '0;
  wire  [Chains-1:0]  scan_out;

  // scan_en settling
  // Flat timing bounds scan_en's paths at ScanEnSettle, so no clock edge may
  // follow a change of scan_en sooner.
  localparam real ScanEnSettle = 20.0;
  realtime scan_en_changed = -1.0e6;
  always @(posedge scan_en or negedge scan_en) scan_en_changed = $realtime;
  always @(posedge clk or posedge axi_clk) begin
    if ($realtime - scan_en_changed < ScanEnSettle) begin
      $display("loc: FAIL, clock edge %0.3f ns after scan_en changed", $realtime - scan_en_changed);
      $fatal(1);
    end
  end

  // Fixed input values
  // Data inputs hold one pseudo-random word and the valids are high, so the
  // port registers and the ingest paths capture something other than zero.
  localparam logic [95:0] Data = 96'h5a3c_96e1_0f7b_28d4_c193_e6a5;

`ifdef LOC_TOP
  fortepiano_ifc u_dut (
    .clk             (clk),
    .axi_clk         (axi_clk),
    .rst_n           (1'b1),
    .axi_rst_n       (1'b1),
    .cc0_res_tvalid  (1'b1), .cc0_res_tlast(1'b0), .cc0_res_tdata(Data), .cc0_res_tuser(Data[3:0]),
    .cc0_chn_tvalid  (1'b1), .cc0_chn_tlast(1'b0), .cc0_chn_tdata(~Data),
    .cc1_res_tvalid  (1'b1), .cc1_res_tlast(1'b0), .cc1_res_tdata(Data), .cc1_res_tuser(Data[7:4]),
    .cc1_chn_tvalid  (1'b1), .cc1_chn_tlast(1'b0), .cc1_chn_tdata(~Data),
    .cc2_res_tvalid  (1'b1), .cc2_res_tlast(1'b0), .cc2_res_tdata(Data), .cc2_res_tuser(Data[11:8]),
    .cc2_chn_tvalid  (1'b1), .cc2_chn_tlast(1'b0), .cc2_chn_tdata(~Data),
    .cc3_res_tvalid  (1'b1), .cc3_res_tlast(1'b0), .cc3_res_tdata(Data), .cc3_res_tuser(Data[15:12]),
    .cc3_chn_tvalid  (1'b1), .cc3_chn_tlast(1'b0), .cc3_chn_tdata(~Data),
    .lu_req_valid    (1'b1),
    .lu_req_carrier  (Data[17:16]),
    .lu_req_prg      (Data[27:20]),
    .s_axil_awvalid  (1'b0),
    .s_axil_awaddr   (Data[43:32]),
    .s_axil_wvalid   (1'b0),
    .s_axil_wdata    (Data[95:64]),
    .s_axil_wstrb    (Data[51:48]),
    .s_axil_bready   (1'b1),
    .s_axil_arvalid  (1'b1),
    .s_axil_araddr   (Data[63:52]),
    .s_axil_rready   (1'b1),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`else
  ifc_carrier u_dut (
    .clk                (clk),
    .rst_n              (1'b1),
    .cfg_prg_count      (Data[7:0]),
    .cfg_rank2_threshold(5'd8),
    .cfg_half_last      (1'b0),
    .pwr_sleep_req      (1'b0),
    .res_tvalid         (1'b1),
    .res_tlast          (1'b0),
    .res_tdata          (Data),
    .res_tuser          (Data[3:0]),
    .chn_tvalid         (1'b1),
    .chn_tlast          (1'b0),
    .chn_tdata          (~Data),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );
`endif

  // Chains
  // Each chain's length and inversion count come in as plusargs
  // (length<c>, inverted<c>), as for the shift simulation.
  int length [Chains];
  int inverted [Chains];
  int cycles;
  real capture_half;
  string record;

  initial begin
    int capture_ps;
    cycles = 0;
    for (int c = 0; c < Chains; c++) begin
      int chain_length;
      int chain_inverted;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), chain_length)
          || !$value$plusargs($sformatf("inverted%0d=%%d", c), chain_inverted)) begin
        $display("loc: FAIL, no length%0d or inverted%0d plusarg", c, c);
        $fatal(1);
      end
      length[c] = chain_length;
      inverted[c] = chain_inverted;
      if (length[c] < 1 || length[c] + Margin > MaxCycles) begin
        $display("loc: FAIL, chain %0d length %0d is out of range", c, length[c]);
        $fatal(1);
      end
      if (length[c] > cycles)
        cycles = length[c];
    end
    if (!$value$plusargs("capture_ps=%d", capture_ps))
      capture_ps = 941;
    capture_half = capture_ps / 2000.0;
    if (!$value$plusargs("record=%s", record)) begin
      $display("loc: FAIL, no record plusarg");
      $fatal(1);
    end
`ifdef LOC_SDF
    begin
      string sdf;
      if (!$value$plusargs("sdf=%s", sdf)) begin
        $display("loc: FAIL, no sdf plusarg");
        $fatal(1);
      end
      $sdf_annotate(sdf, u_dut);
    end
`endif
  end

  // Pattern
  logic [31:0]             lfsr [Chains];
  logic [MaxCycles-1:0]    loaded [Chains];
  logic [MaxCycles-1:0]    unloaded [Chains];
  logic [MaxCycles-1:0]    seen [Chains];

  function automatic logic [31:0] step(logic [31:0] value);
    return {1'b0, value[31:1]} ^ (value[0] ? 32'h80200003 : 32'h0);
  endfunction

  // The default seed 33 was picked from the first 40 on the partition: its
  // capture edge clocks 4,097 flops, 1,362 of them with a transition set off
  // by the launch, where most seeds leave the gates closed after the launch
  // and clock 105 flops.
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 33;
    for (int c = 0; c < Chains; c++)
      lfsr[c] = (32'h6b43a9b5 + seed * 32'h2545f491) ^ (32'h9e3779b9 * (c + 1));
  end

  // Sequence
  // scan_in changes with the clock low, half a shift cycle before the edge,
  // and scan_out is sampled just ahead of each shift-out edge. axi_clk runs
  // with clk in shift and stays low in capture.
  initial begin
    #1;
    #(4 * ShiftHalf);

    // Shift in
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int c = 0; c < Chains; c++) begin
        scan_in[c] = lfsr[c][0];
        loaded[c][cycle] = lfsr[c][0];
        lfsr[c] = step(lfsr[c]);
      end
      #(ShiftHalf);
      clk = 1'b1;
      axi_clk = 1'b1;
      #(ShiftHalf);
      clk = 1'b0;
      axi_clk = 1'b0;
    end

    // Launch and capture
    #(2 * ShiftHalf);
    scan_en = 1'b0;
    #(4 * ShiftHalf);
    clk = 1'b1;
    #(capture_half);
    clk = 1'b0;
    #(capture_half);
    clk = 1'b1;
    #(capture_half);
    clk = 1'b0;
    #(4 * ShiftHalf);
    scan_en = 1'b1;
    #(4 * ShiftHalf);

    // Shift out
    for (int cycle = 0; cycle < cycles + Margin; cycle++) begin
      for (int c = 0; c < Chains; c++) begin
        scan_in[c] = lfsr[c][0];
        unloaded[c][cycle] = lfsr[c][0];
        lfsr[c] = step(lfsr[c]);
      end
      #(ShiftHalf - 0.5);
      for (int c = 0; c < Chains; c++)
        seen[c][cycle] = scan_out[c];
      #0.5;
      clk = 1'b1;
      axi_clk = 1'b1;
      #(ShiftHalf);
      clk = 1'b0;
      axi_clk = 1'b0;
    end
    write_record();
    $finish;
  end

  // Record
  // Per chain: the bits shifted in, the bits seen at scan_out (last flop
  // first), then the count of captured bits that differ from the loaded
  // pattern. Past the chain length, scan_out must repeat the shift-out
  // stream, which checks the chain itself.
  task automatic write_record();
    int handle;
    int failures = 0;
    handle = $fopen(record, "w");
    if (handle == 0) begin
      $display("loc: FAIL, cannot write %s", record);
      $fatal(1);
    end
    for (int c = 0; c < Chains; c++) begin
      int changed = 0;
      int unknown = 0;
      int wrong = 0;
      logic flip = inverted[c] % 2;
      $fwrite(handle, "chain %0d length %0d loaded ", c, length[c]);
      for (int t = 0; t < cycles; t++)
        $fwrite(handle, "%b", loaded[c][t]);
      $fwrite(handle, " bits ");
      for (int t = 0; t < length[c]; t++) begin
        logic bit_seen = seen[c][t];
        logic bit_loaded = loaded[c][cycles - length[c] + t] ^ flip;
        $fwrite(handle, "%b", bit_seen);
        if (bit_seen !== 1'b0 && bit_seen !== 1'b1)
          unknown++;
        else if (bit_seen !== bit_loaded)
          changed++;
      end
      for (int t = length[c]; t < length[c] + Margin; t++)
        if (seen[c][t] !== (unloaded[c][t - length[c]] ^ flip))
          wrong++;
      $fwrite(handle, " changed %0d unknown %0d tail %0d\n", changed, unknown, wrong);
      $display("loc: chain %0d length %0d, %0d captured bits differ from the loaded pattern, %0d unknown",
               c, length[c], changed, unknown);
      if (wrong != 0) begin
        $display("loc: chain %0d FAIL, %0d of %0d bits after the chain length do not repeat scan_in",
                 c, wrong, Margin);
        failures++;
      end
    end
    $fclose(handle);
    if (failures != 0) begin
      $display("loc: FAIL, %0d of %0d chains do not shift", failures, Chains);
      $fatal(1);
    end
    $display("loc: recorded %0d chains after capture at %0d ps", Chains, $rtoi(capture_half * 2000.0 + 0.5));
  endtask

endmodule

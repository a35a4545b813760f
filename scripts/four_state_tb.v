// Four-state check of the synthesized netlists of both levels after reset
`timescale 1ps / 100fs

module four_state_tb;

  parameter real CLK_HALF_PS = 470.5;
  parameter integer CORE_RESET_CYCLES = 4;
  parameter integer AXI_RESET_CYCLES = 4;
  parameter integer SETTLE_CYCLES = 64;
  parameter integer CHECK_CYCLES = 400;
  parameter integer ENABLED_CYCLES = 200;
  parameter integer AXI_TIMEOUT = 64;
  parameter [31:0] ID_VALUE = 32'h1FC0_0100;

  localparam integer CONTROL_BITS = 19;

  reg clk;
  reg axi_clk;
  reg rst_n;
  reg axi_rst_n;

  // Idle stream and lookup inputs, shared by the four carriers
  reg [95:0] res_tdata;
  reg        res_tvalid;
  reg        res_tlast;
  reg [3:0]  res_tuser;
  reg [95:0] chn_tdata;
  reg        chn_tvalid;
  reg        chn_tlast;
  reg        lu_req_valid;
  reg [1:0]  lu_req_carrier;
  reg [7:0]  lu_req_prg;

  reg [11:0] s_axil_awaddr;
  reg        s_axil_awvalid;
  reg [31:0] s_axil_wdata;
  reg [3:0]  s_axil_wstrb;
  reg        s_axil_wvalid;
  reg        s_axil_bready;
  reg [11:0] s_axil_araddr;
  reg        s_axil_arvalid;
  reg        s_axil_rready;
  reg        scan_en;
  reg [8:0]  scan_in;

  wire [3:0]  res_tready;
  wire [3:0]  chn_tready;
  wire        lu_ready;
  wire        lu_rsp_valid;
  wire [33:0] lu_rsp_data;
  wire        s_axil_awready;
  wire        s_axil_wready;
  wire [1:0]  s_axil_bresp;
  wire        s_axil_bvalid;
  wire        s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0]  s_axil_rresp;
  wire        s_axil_rvalid;
  wire [8:0]  scan_out;

  fortepiano_ifc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .cc0_res_tdata (res_tdata),
    .cc0_res_tvalid(res_tvalid),
    .cc0_res_tready(res_tready[0]),
    .cc0_res_tlast (res_tlast),
    .cc0_res_tuser (res_tuser),
    .cc0_chn_tdata (chn_tdata),
    .cc0_chn_tvalid(chn_tvalid),
    .cc0_chn_tready(chn_tready[0]),
    .cc0_chn_tlast (chn_tlast),
    .cc1_res_tdata (res_tdata),
    .cc1_res_tvalid(res_tvalid),
    .cc1_res_tready(res_tready[1]),
    .cc1_res_tlast (res_tlast),
    .cc1_res_tuser (res_tuser),
    .cc1_chn_tdata (chn_tdata),
    .cc1_chn_tvalid(chn_tvalid),
    .cc1_chn_tready(chn_tready[1]),
    .cc1_chn_tlast (chn_tlast),
    .cc2_res_tdata (res_tdata),
    .cc2_res_tvalid(res_tvalid),
    .cc2_res_tready(res_tready[2]),
    .cc2_res_tlast (res_tlast),
    .cc2_res_tuser (res_tuser),
    .cc2_chn_tdata (chn_tdata),
    .cc2_chn_tvalid(chn_tvalid),
    .cc2_chn_tready(chn_tready[2]),
    .cc2_chn_tlast (chn_tlast),
    .cc3_res_tdata (res_tdata),
    .cc3_res_tvalid(res_tvalid),
    .cc3_res_tready(res_tready[3]),
    .cc3_res_tlast (res_tlast),
    .cc3_res_tuser (res_tuser),
    .cc3_chn_tdata (chn_tdata),
    .cc3_chn_tvalid(chn_tvalid),
    .cc3_chn_tready(chn_tready[3]),
    .cc3_chn_tlast (chn_tlast),
    .lu_req_valid  (lu_req_valid),
    .lu_req_carrier(lu_req_carrier),
    .lu_req_prg    (lu_req_prg),
    .lu_ready      (lu_ready),
    .lu_rsp_valid  (lu_rsp_valid),
    .lu_rsp_data   (lu_rsp_data),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Every clock-gate output of both levels, written by the run script
  `include "gated_clocks.vh"

  wire [CONTROL_BITS-1:0] control = {
    res_tready,
    chn_tready,
    lu_ready,
    lu_rsp_valid,
    s_axil_awready,
    s_axil_wready,
    s_axil_bresp,
    s_axil_bvalid,
    s_axil_arready,
    s_axil_rresp,
    s_axil_rvalid
  };

  function [8*20-1:0] control_name;
    input integer bit_index;
    begin
      case (bit_index)
        18: control_name = "cc3_res_tready";
        17: control_name = "cc2_res_tready";
        16: control_name = "cc1_res_tready";
        15: control_name = "cc0_res_tready";
        14: control_name = "cc3_chn_tready";
        13: control_name = "cc2_chn_tready";
        12: control_name = "cc1_chn_tready";
        11: control_name = "cc0_chn_tready";
        10: control_name = "lu_ready";
        9:  control_name = "lu_rsp_valid";
        8:  control_name = "s_axil_awready";
        7:  control_name = "s_axil_wready";
        6:  control_name = "s_axil_bresp[1]";
        5:  control_name = "s_axil_bresp[0]";
        4:  control_name = "s_axil_bvalid";
        3:  control_name = "s_axil_arready";
        2:  control_name = "s_axil_rresp[1]";
        1:  control_name = "s_axil_rresp[0]";
        default: control_name = "s_axil_rvalid";
      endcase
    end
  endfunction

  // Clocks
  // axi_clk toggles in the same step as every clk rise, so its rising edges
  // are aligned with every other one and both domains sample before any
  // register updates.
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(CLK_HALF_PS);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(CLK_HALF_PS);
      clk = 1'b0;
    end
  end

  // Monitor
  reg        checking;
  reg        enabled;
  integer    cycle;
  integer    core_release_cycle;
  integer    axi_release_cycle;
  integer    checked_cycles;
  integer    control_errors;
  integer    data_errors;
  integer    clock_errors;
  integer    last_unknown_cycle;
  integer    bit_index;
  integer    clock_index;
  integer    carrier;
  integer    ready_cycles [0:3];
  reg [CONTROL_BITS-1:0] ever_unknown;

  initial begin
    checking = 1'b0;
    enabled = 1'b0;
    cycle = 0;
    for (carrier = 0; carrier < 4; carrier = carrier + 1)
      ready_cycles[carrier] = 0;
    checked_cycles = 0;
    control_errors = 0;
    data_errors = 0;
    clock_errors = 0;
    last_unknown_cycle = -1;
    ever_unknown = {CONTROL_BITS{1'b0}};
  end

  always @(posedge clk)
    cycle = cycle + 1;

  // Outputs change after a clk rise, so they are sampled at the fall.
  always @(negedge clk) begin
    if (^control === 1'bx)
      last_unknown_cycle = cycle;
    if (enabled)
      for (carrier = 0; carrier < 4; carrier = carrier + 1)
        if (res_tready[carrier] === 1'b1)
          ready_cycles[carrier] = ready_cycles[carrier] + 1;

    if (checking) begin
      checked_cycles = checked_cycles + 1;
      for (bit_index = 0; bit_index < CONTROL_BITS; bit_index = bit_index + 1) begin
        if (control[bit_index] !== 1'b0 && control[bit_index] !== 1'b1) begin
          if (!ever_unknown[bit_index])
            $display("FAIL: %0s is %b at cycle %0d", control_name(bit_index), control[bit_index], cycle);
          ever_unknown[bit_index] = 1'b1;
          control_errors = control_errors + 1;
        end
      end
      if (lu_rsp_valid === 1'b0 && lu_rsp_data !== 34'd0) begin
        if (data_errors == 0)
          $display("FAIL: lu_rsp_data is %h without a response at cycle %0d", lu_rsp_data, cycle);
        data_errors = data_errors + 1;
      end
    end
  end

  // Gated clocks are checked a quarter period after each clk edge, in both
  // phases, so the sample never races the edge.
  always @(clk) begin
    #(CLK_HALF_PS / 2);
    if (checking && (^gated_clocks === 1'bx)) begin
      if (clock_errors == 0)
        for (clock_index = 0; clock_index < GATED_CLOCKS; clock_index = clock_index + 1)
          if (gated_clocks[clock_index] !== 1'b0 && gated_clocks[clock_index] !== 1'b1)
            $display("FAIL: gated clock %0d (%0s) is %b at cycle %0d", clock_index,
                     gated_clock_name(clock_index), gated_clocks[clock_index], cycle);
      clock_errors = clock_errors + 1;
    end
  end

  // AXI4-Lite accesses
  // Inputs are driven at a clk fall after an axi_clk rise, and the handshakes
  // are sampled at axi_clk rises before the registers update.
  task axi_read;
    input  [11:0] address;
    output [31:0] data;
    output [1:0]  response;
    output        timed_out;
    integer       wait_cycles;
    begin
      timed_out = 1'b0;
      @(posedge axi_clk);
      @(negedge clk);
      s_axil_araddr = address;
      s_axil_arvalid = 1'b1;
      s_axil_rready = 1'b1;
      wait_cycles = 0;
      @(posedge axi_clk);
      while (s_axil_arready !== 1'b1 && wait_cycles < AXI_TIMEOUT) begin
        wait_cycles = wait_cycles + 1;
        @(posedge axi_clk);
      end
      @(negedge clk);
      s_axil_arvalid = 1'b0;
      s_axil_araddr = 12'd0;
      @(posedge axi_clk);
      while (s_axil_rvalid !== 1'b1 && wait_cycles < AXI_TIMEOUT) begin
        @(posedge axi_clk);
        wait_cycles = wait_cycles + 1;
      end
      data = s_axil_rdata;
      response = s_axil_rresp;
      timed_out = (wait_cycles >= AXI_TIMEOUT);
      @(negedge clk);
      s_axil_rready = 1'b0;
    end
  endtask

  task axi_write;
    input  [11:0] address;
    input  [31:0] data;
    output [1:0]  response;
    output        timed_out;
    integer       wait_cycles;
    reg           address_taken;
    reg           data_taken;
    begin
      timed_out = 1'b0;
      @(posedge axi_clk);
      @(negedge clk);
      s_axil_awaddr = address;
      s_axil_awvalid = 1'b1;
      s_axil_wdata = data;
      s_axil_wstrb = 4'hF;
      s_axil_wvalid = 1'b1;
      s_axil_bready = 1'b1;
      address_taken = 1'b0;
      data_taken = 1'b0;
      wait_cycles = 0;
      while (!(address_taken && data_taken) && wait_cycles < AXI_TIMEOUT) begin
        @(posedge axi_clk);
        if (s_axil_awready === 1'b1 && s_axil_awvalid)
          address_taken = 1'b1;
        if (s_axil_wready === 1'b1 && s_axil_wvalid)
          data_taken = 1'b1;
        wait_cycles = wait_cycles + 1;
        @(negedge clk);
        if (address_taken)
          s_axil_awvalid = 1'b0;
        if (data_taken)
          s_axil_wvalid = 1'b0;
      end
      s_axil_awaddr = 12'd0;
      s_axil_wdata = 32'd0;
      s_axil_wstrb = 4'd0;
      @(posedge axi_clk);
      while (s_axil_bvalid !== 1'b1 && wait_cycles < AXI_TIMEOUT) begin
        @(posedge axi_clk);
        wait_cycles = wait_cycles + 1;
      end
      response = s_axil_bresp;
      timed_out = (wait_cycles >= AXI_TIMEOUT);
      @(negedge clk);
      s_axil_bready = 1'b0;
    end
  endtask

  // Stimulus
  reg [31:0] read_data;
  reg [1:0]  response;
  reg        timed_out;
  integer    unknown_at_start;
  integer    failures;

  initial begin
    res_tdata = 96'd0;
    res_tvalid = 1'b0;
    res_tlast = 1'b0;
    res_tuser = 4'd0;
    chn_tdata = 96'd0;
    chn_tvalid = 1'b0;
    chn_tlast = 1'b0;
    lu_req_valid = 1'b0;
    lu_req_carrier = 2'd0;
    lu_req_prg = 8'd0;
    s_axil_awaddr = 12'd0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = 32'd0;
    s_axil_wstrb = 4'd0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = 12'd0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = 9'd0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    failures = 0;

    // Registers start unknown
    #1;
    unknown_at_start = 0;
    for (bit_index = 0; bit_index < CONTROL_BITS; bit_index = bit_index + 1)
      if (control[bit_index] !== 1'b0 && control[bit_index] !== 1'b1)
        unknown_at_start = unknown_at_start + 1;
    $display("control outputs unknown before the first clock edge: %0d of %0d", unknown_at_start, CONTROL_BITS);
    if (unknown_at_start == 0) begin
      $display("FAIL: no control output starts unknown, so the netlist registers do not start as x");
      failures = failures + 1;
    end

    // Resets
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_release_cycle = cycle;
      end
      begin
        repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
        @(negedge clk);
        axi_rst_n = 1'b1;
        axi_release_cycle = cycle;
      end
    join

    repeat (SETTLE_CYCLES) @(negedge clk);
    $display("rst_n released at clk cycle %0d, axi_rst_n at %0d", core_release_cycle, axi_release_cycle);
    if (last_unknown_cycle == cycle)
      $display("control outputs still unknown at the end of settling, cycle %0d", cycle);
    else
      $display("control outputs known from cycle %0d", last_unknown_cycle + 1);
    checking = 1'b1;

    // Idle after reset
    repeat (CHECK_CYCLES) @(negedge clk);

    // Identifier read
    axi_read(12'h000, read_data, response, timed_out);
    if (timed_out) begin
      $display("FAIL: no response to the ID read");
      failures = failures + 1;
    end else if (read_data !== ID_VALUE || response !== 2'b00) begin
      $display("FAIL: ID read returned %h with response %b", read_data, response);
      failures = failures + 1;
    end else begin
      $display("ID read returned %h, response OKAY", read_data);
    end
    repeat (16) @(negedge clk);

    // Carriers enabled and idle
    axi_write(12'h004, 32'h0000_000F, response, timed_out);
    if (timed_out || response !== 2'b00) begin
      $display("FAIL: CTRL write timed out (%b) or returned response %b", timed_out, response);
      failures = failures + 1;
    end
    enabled = 1'b1;
    repeat (ENABLED_CYCLES) @(negedge clk);
    enabled = 1'b0;
    $display("res_tready high after the enable for %0d %0d %0d %0d cycles (carriers 0 to 3)", ready_cycles[0],
             ready_cycles[1], ready_cycles[2], ready_cycles[3]);
    axi_read(12'h008, read_data, response, timed_out);
    if (timed_out || response !== 2'b00 || ^read_data === 1'bx) begin
      $display("FAIL: STATUS read returned %h with response %b (timed out %b)", read_data, response, timed_out);
      failures = failures + 1;
    end else begin
      $display("STATUS read returned %h with all carriers enabled", read_data);
    end
    repeat (16) @(negedge clk);
    checking = 1'b0;

    // Report
    $display("checked %0d clk cycles, %0d control outputs and %0d gated clocks", checked_cycles, CONTROL_BITS,
             GATED_CLOCKS);
    $display("unknown control samples %0d, lu_rsp_data errors %0d, unknown gated-clock samples %0d", control_errors,
             data_errors, clock_errors);
    $display("scan_out in functional mode: %b (not checked)", scan_out);
    failures = failures + control_errors + data_errors + clock_errors;
    if (failures == 0) begin
      $display("FOUR_STATE PASS");
      $finish;
    end else begin
      $display("FOUR_STATE FAIL");
      $finish_and_return(1);
    end
  end

endmodule

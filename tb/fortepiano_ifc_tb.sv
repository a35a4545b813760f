`timescale 1ns / 1ps

// Self-checking testbench of fortepiano_ifc
module fortepiano_ifc_tb;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_CARRIER_CFG = 12'h010;
  localparam logic [11:0] ADDR_KAPPA_LO = 12'h020;
  localparam logic [11:0] ADDR_KAPPA_HI = 12'h024;
  localparam logic [11:0] ADDR_RANK2 = 12'h028;
  localparam logic [31:0] RANK2_DEFAULT = 32'd8;
  localparam logic [11:0] ADDR_SLOT_COUNT = 12'h030;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Source fault kinds and channel timing, as in ifc_tb_carrier
  localparam int FAULT_NONE = 0;
  localparam int FAULT_TUSER = 1;
  localparam int FAULT_EARLY_TLAST = 2;
  localparam int FAULT_MISSING_TLAST = 3;
  localparam int FAULT_CHANNEL_TLAST = 4;
  localparam int FAULT_CHANNEL_NO_TLAST = 5;
  localparam int FAULT_BEATS = 8;
  localparam int CHANNEL_IN_PRG = 0;
  localparam int CHANNEL_LATE = 1;
  localparam int CHANNEL_EARLY = 2;
  localparam int CHANNEL_AFTER = 3;

  // Lookup checks, as in ifc_tb_lookup
  localparam int CHECK_NONE = 0;
  localparam int CHECK_EXACT = 1;
  localparam int CHECK_EITHER = 2;
  localparam int CHECK_VALID = 3;

  // Outcomes of slots that the source sends clean from its scratch stream: lost behind another
  // slot's discard, with no error of its own, or cut by rst_n, whose rest raises the error
  localparam int FAULT_LOST = 6;
  localparam int FAULT_RESET = 7;

  // Where a slot's expected words come from
  localparam int TABLE_CASE = 0;
  localparam int TABLE_ALTERNATIVE = 1;
  localparam int TABLE_NO_CLASS = 2;

  // Configuration writes against the first beat of a slot, in clk edges at the pins. A write taken
  // CONFIG_LEAD cycles or more before the first beat of symbol 0 counts for that slot, and one taken
  // CONFIG_LATE cycles after it never does. CONFIG_LEAD must match the lead that the interface gives
  // for a configuration write.
  localparam int CONFIG_LEAD = 3;
  localparam int CONFIG_LATE = 10;

  // A slot whose source takes no beat for this long is stuck
  localparam int STALL_LIMIT = 1000;

  // clk edges from the call of a write to its handshake, at either phase of axi_clk
  localparam int AXI_WRITE_LATENCY = 3;

  // Clocks and resets
  logic   clk;
  logic   axi_clk;
  logic   rst_n;
  logic   axi_rst_n;
  longint cycle;
  real    period_ns;
  real    half_period;

  // Ports
  logic [95:0] res_tdata [4];
  logic        res_tvalid [4];
  logic        res_tready [4];
  logic        res_tlast [4];
  logic [3:0]  res_tuser [4];
  logic [95:0] chn_tdata [4];
  logic        chn_tvalid [4];
  logic        chn_tready [4];
  logic        chn_tlast [4];
  logic        lu_req_valid;
  logic [1:0]  lu_req_carrier;
  logic [7:0]  lu_req_prg;
  logic        lu_ready;
  logic        lu_rsp_valid;
  logic [33:0] lu_rsp_data;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        scan_en;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  // Bench state
  string       test_name;
  string       first_reset;
  int          bench_seed;
  int          errors;
  bit          checking;
  bit          watching_reset;
  logic [31:0] timing_state;
  logic [31:0] start_state;

  // Case
  logic [31:0] case_words [64];
  logic [33:0] expected_words [8192];
  logic [31:0] case_seed;
  int          case_slots;
  int          prg_count [4];
  int          half_last [4];
  int          enabled [4];
  int          traffic [4];
  logic [31:0] kappa_lo;
  logic [31:0] kappa_hi;
  logic [31:0] rank2_threshold;
  logic [33:0] alternative_words [8192];
  int          slot_table [4][64];
  string       case_label;
  bit          case_done;
  bit          axi_held;
  longint      aw_edge;
  longint      w_edge;

  // Expected state of the block
  int          completed [4];
  int          read_side [4];
  int          last_case_slot [4];
  int          last_table [4];
  int          last_count [4];
  logic [3:0]  enable_mask;
  bit          carrier_off [4];
  longint      off_from [4];
  longint      off_until [4];
  int          reset_low_edges;
  int          reset_hold;
  bit          test_ready;
  bit          checker_on [4];
  int          slot_target [4];

  // Carrier 0's last residual beat at the pins: its TUSER, its place in its burst and the edge
  logic [3:0]  pin_user;
  int          pin_beat;
  bit          pin_last = 1'b1;
  longint      pin_edge;

  // Gaps between slots as seen at the stream ports, indexed by the slot that follows
  bit          handshake_watch;
  int          slots_seen [4];
  bit          ready_before [4];
  longint      tvalid_edge [4];
  longint      residual_edge [4];
  longint      taken_edge [4];
  longint      gap_start [4][64];
  longint      gap_tvalid [4][64];
  longint      gap_wait [4][64];
  longint      gap_fall [4][64];

  // Clocks
  // axi_clk is made in the same process as clk, so both rise at the same instant.
  initial begin
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = period_ns / 2.0;
    $display("clk period %0.3f ns", period_ns);
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(half_period);
      clk = 1'b1;
      axi_clk = 1'b1;
      #(half_period);
      clk = 1'b0;
      #(half_period);
      clk = 1'b1;
      axi_clk = 1'b0;
      #(half_period);
      clk = 1'b0;
    end
  end

  initial
    cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Design under test
  fortepiano_ifc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .cc0_res_tdata  (res_tdata[0]),
    .cc0_res_tvalid (res_tvalid[0]),
    .cc0_res_tready (res_tready[0]),
    .cc0_res_tlast  (res_tlast[0]),
    .cc0_res_tuser  (res_tuser[0]),
    .cc0_chn_tdata  (chn_tdata[0]),
    .cc0_chn_tvalid (chn_tvalid[0]),
    .cc0_chn_tready (chn_tready[0]),
    .cc0_chn_tlast  (chn_tlast[0]),
    .cc1_res_tdata  (res_tdata[1]),
    .cc1_res_tvalid (res_tvalid[1]),
    .cc1_res_tready (res_tready[1]),
    .cc1_res_tlast  (res_tlast[1]),
    .cc1_res_tuser  (res_tuser[1]),
    .cc1_chn_tdata  (chn_tdata[1]),
    .cc1_chn_tvalid (chn_tvalid[1]),
    .cc1_chn_tready (chn_tready[1]),
    .cc1_chn_tlast  (chn_tlast[1]),
    .cc2_res_tdata  (res_tdata[2]),
    .cc2_res_tvalid (res_tvalid[2]),
    .cc2_res_tready (res_tready[2]),
    .cc2_res_tlast  (res_tlast[2]),
    .cc2_res_tuser  (res_tuser[2]),
    .cc2_chn_tdata  (chn_tdata[2]),
    .cc2_chn_tvalid (chn_tvalid[2]),
    .cc2_chn_tready (chn_tready[2]),
    .cc2_chn_tlast  (chn_tlast[2]),
    .cc3_res_tdata  (res_tdata[3]),
    .cc3_res_tvalid (res_tvalid[3]),
    .cc3_res_tready (res_tready[3]),
    .cc3_res_tlast  (res_tlast[3]),
    .cc3_res_tuser  (res_tuser[3]),
    .cc3_chn_tdata  (chn_tdata[3]),
    .cc3_chn_tvalid (chn_tvalid[3]),
    .cc3_chn_tready (chn_tready[3]),
    .cc3_chn_tlast  (chn_tlast[3]),
    .lu_req_valid   (lu_req_valid),
    .lu_req_carrier (lu_req_carrier),
    .lu_req_prg     (lu_req_prg),
    .lu_ready       (lu_ready),
    .lu_rsp_valid   (lu_rsp_valid),
    .lu_rsp_data    (lu_rsp_data),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Sources, lookup and register access
  ifc_tb_carrier #(.CARRIER(0)) u_source0 (
    .clk(clk), .cycle(cycle),
    .res_tdata(res_tdata[0]), .res_tvalid(res_tvalid[0]), .res_tready(res_tready[0]),
    .res_tlast(res_tlast[0]), .res_tuser(res_tuser[0]),
    .chn_tdata(chn_tdata[0]), .chn_tvalid(chn_tvalid[0]), .chn_tready(chn_tready[0]),
    .chn_tlast(chn_tlast[0])
  );

  ifc_tb_carrier #(.CARRIER(1)) u_source1 (
    .clk(clk), .cycle(cycle),
    .res_tdata(res_tdata[1]), .res_tvalid(res_tvalid[1]), .res_tready(res_tready[1]),
    .res_tlast(res_tlast[1]), .res_tuser(res_tuser[1]),
    .chn_tdata(chn_tdata[1]), .chn_tvalid(chn_tvalid[1]), .chn_tready(chn_tready[1]),
    .chn_tlast(chn_tlast[1])
  );

  ifc_tb_carrier #(.CARRIER(2)) u_source2 (
    .clk(clk), .cycle(cycle),
    .res_tdata(res_tdata[2]), .res_tvalid(res_tvalid[2]), .res_tready(res_tready[2]),
    .res_tlast(res_tlast[2]), .res_tuser(res_tuser[2]),
    .chn_tdata(chn_tdata[2]), .chn_tvalid(chn_tvalid[2]), .chn_tready(chn_tready[2]),
    .chn_tlast(chn_tlast[2])
  );

  ifc_tb_carrier #(.CARRIER(3)) u_source3 (
    .clk(clk), .cycle(cycle),
    .res_tdata(res_tdata[3]), .res_tvalid(res_tvalid[3]), .res_tready(res_tready[3]),
    .res_tlast(res_tlast[3]), .res_tuser(res_tuser[3]),
    .chn_tdata(chn_tdata[3]), .chn_tvalid(chn_tvalid[3]), .chn_tready(chn_tready[3]),
    .chn_tlast(chn_tlast[3])
  );

  ifc_tb_lookup u_lookup (
    .clk(clk), .cycle(cycle), .core_reset_pin(rst_n), .checking(checking),
    .lu_req_valid(lu_req_valid), .lu_req_carrier(lu_req_carrier), .lu_req_prg(lu_req_prg),
    .lu_ready(lu_ready), .lu_rsp_valid(lu_rsp_valid), .lu_rsp_data(lu_rsp_data)
  );

  ifc_tb_axil u_axil (
    .clk(clk), .axi_clk(axi_clk), .axi_rst_pin(axi_rst_n), .checking(checking),
    .awaddr(s_axil_awaddr), .awvalid(s_axil_awvalid), .awready(s_axil_awready),
    .wdata(s_axil_wdata), .wstrb(s_axil_wstrb), .wvalid(s_axil_wvalid), .wready(s_axil_wready),
    .bresp(s_axil_bresp), .bvalid(s_axil_bvalid), .bready(s_axil_bready),
    .araddr(s_axil_araddr), .arvalid(s_axil_arvalid), .arready(s_axil_arready),
    .rdata(s_axil_rdata), .rresp(s_axil_rresp), .rvalid(s_axil_rvalid), .rready(s_axil_rready)
  );

  // Reporting
  function automatic void fail(input string message);
    errors++;
    if (errors < 60)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic string label_of(input int s);
    if (case_label == "")
      return "";
    return (s >= 0) ? $sformatf("%s, slot %0d: ", case_label, s) : {case_label, ": "};
  endfunction

  // AXI4-Lite write handshakes, as clk edges numbered like the sources' beats
  always @(posedge axi_clk) begin
    if (s_axil_awvalid && s_axil_awready)
      aw_edge <= cycle + 1;
    if (s_axil_wvalid && s_axil_wready)
      w_edge <= cycle + 1;
  end

  function automatic int timing_rnd(input int k);
    timing_state ^= timing_state << 13;
    timing_state ^= timing_state >> 17;
    timing_state ^= timing_state << 5;
    return int'(timing_state % k);
  endfunction

  // The first resets draw from their own stream, so the rest of a run keeps its timing
  function automatic int start_rnd(input int k);
    start_state ^= start_state << 13;
    start_state ^= start_state >> 17;
    start_state ^= start_state << 5;
    return int'(start_state % k);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  // Reset window of the core
  // TREADY must be low from the third edge that samples rst_n low until at least 16 cycles after the
  // release, which is the carrier reset counter alone. lu_ready is held to the core reset, from the
  // third edge until the release.
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_low_edges <= reset_low_edges + 1;
      reset_hold <= 16;
    end else begin
      reset_low_edges <= 0;
      if (reset_hold > 0)
        reset_hold <= reset_hold - 1;
    end
  end

  function automatic bit core_in_reset();
    return reset_low_edges >= 3 || (rst_n && reset_hold > 0);
  endfunction

  function automatic bit carrier_in_reset(input int c);
    if (core_in_reset())
      return 1;
    return carrier_off[c] && cycle >= off_from[c] && cycle < off_until[c];
  endfunction

  always @(negedge clk) begin
    if (checking || watching_reset) begin
      for (int c = 0; c < 4; c++) begin
        if (carrier_in_reset(c) && (res_tready[c] || chn_tready[c]))
          fail($sformatf("carrier %0d TREADY high while the carrier is in reset", c));
      end
      if (reset_low_edges >= 3 && lu_ready)
        fail("lu_ready high while the core is in reset");
    end
  end

  // Carrier 0's residual beats at the pins
  always @(posedge clk) begin
    if (res_tvalid[0] && res_tready[0]) begin
      pin_beat <= (pin_last || res_tuser[0] != pin_user) ? 0 : pin_beat + 1;
      pin_user <= res_tuser[0];
      pin_last <= res_tlast[0];
      pin_edge <= cycle + 1;
    end
  end

  // Sleep handshake at the ports
  // A TVALID on either stream cancels the handshake. TREADY is registered, so it may still fall at the
  // edge that first takes a TVALID in a gap, and never later until the slot has been sent. Edges are
  // counted as in cycle, and a value read at a falling edge is the one that the rising edge before it
  // took.
  always @(negedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (slots_sent(c) != slots_seen[c]) begin
        slots_seen[c] = slots_sent(c);
        if (slots_seen[c] < 64)
          gap_start[c][slots_seen[c]] = last_taken_of(c);
        if (slots_seen[c] > 0 && slots_seen[c] <= 64) begin
          gap_tvalid[c][slots_seen[c] - 1] = tvalid_edge[c];
          gap_wait[c][slots_seen[c] - 1] = taken_edge[c] - residual_edge[c];
        end
        tvalid_edge[c] = -1;
        residual_edge[c] = -1;
        taken_edge[c] = -1;
        if (slots_seen[c] < 64)
          gap_fall[c][slots_seen[c]] = -1;
      end else begin
        if (tvalid_edge[c] < 0 && (res_tvalid[c] || chn_tvalid[c]))
          tvalid_edge[c] = cycle;
        if (residual_edge[c] < 0 && res_tvalid[c])
          residual_edge[c] = cycle;
        if (taken_edge[c] < 0 && res_tvalid[c] && ready_before[c])
          taken_edge[c] = cycle;
      end

      // A fall that TREADY rises from again before the first TVALID is the buffer's, not sleep
      if (slots_seen[c] < 64 && (tvalid_edge[c] < 0 || tvalid_edge[c] == cycle)) begin
        if (ready_before[c] && !res_tready[c])
          gap_fall[c][slots_seen[c]] = cycle;
        if (!ready_before[c] && res_tready[c] && tvalid_edge[c] < 0)
          gap_fall[c][slots_seen[c]] = -1;
      end
      if (ready_before[c] && !res_tready[c] && handshake_watch && tvalid_edge[c] >= 0 && taken_edge[c] < 0
          && cycle > tvalid_edge[c])
        fail($sformatf("carrier %0d TREADY fell %0d cycles after a TVALID in the gap before slot %0d", c,
                       cycle - tvalid_edge[c], slots_seen[c]));
      ready_before[c] = res_tready[c];
    end
  end

  // Case files
  task automatic load_case(input string name);
    int    file;
    string path;
    int    words;

    path = {"tests/cases/", name, ".cfg"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"case file missing: ", path});
      finish_run();
    end
    $fclose(file);
    for (int i = 0; i < 64; i++)
      case_words[i] = 32'hFFFF_FFFF;
    $readmemh(path, case_words);
    if (case_words[54] === 32'hFFFF_FFFF || case_words[55] !== 32'hFFFF_FFFF)
      fail({"case file does not hold 55 words: ", path});

    case_seed = case_words[0];
    case_slots = case_words[1];
    words = 0;
    for (int c = 0; c < 4; c++) begin
      prg_count[c] = case_words[2 + 8 * c];
      half_last[c] = case_words[3 + 8 * c];
      enabled[c] = case_words[9 + 8 * c];
      traffic[c] = (enabled[c] != 0 && prg_count[c] > 0) ? 1 : 0;
      if (traffic[c] != 0)
        words += prg_count[c];
    end
    kappa_lo = {case_words[35][15:0], case_words[34][15:0]};
    kappa_hi = {case_words[37][15:0], case_words[36][15:0]};
    rank2_threshold = case_words[38];

    path = {"tests/cases/", name, ".hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"case file missing: ", path});
      finish_run();
    end
    $fclose(file);
    for (int i = 0; i < 8192; i++)
      expected_words[i] = '0;
    $readmemh(path, expected_words);
    for (int i = 0; i < words * case_slots; i++) begin
      if (!expected_words[i][33]) begin
        fail($sformatf("%s holds no valid word at line %0d", path, i + 2));
        break;
      end
    end
    $display("case %s: seed %08h, %0d slots, PRG counts %0d %0d %0d %0d", name, case_seed, case_slots,
             prg_count[0], prg_count[1], prg_count[2], prg_count[3]);
  endtask

  // Expected words of the same data under other settings, laid out as the loaded case
  task automatic load_alternative(input string name);
    logic [31:0] words [64];
    string       path;
    int          file;

    path = {"tests/cases/", name, ".cfg"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"case file missing: ", path});
      finish_run();
    end
    $fclose(file);
    $readmemh(path, words);
    for (int i = 0; i < 34; i++) begin
      if (words[i] !== case_words[i])
        fail($sformatf("%s differs from the loaded case in word %0d", path, i));
    end
    path = {"tests/cases/", name, ".hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"case file missing: ", path});
      finish_run();
    end
    $fclose(file);
    for (int i = 0; i < 8192; i++)
      alternative_words[i] = '0;
    $readmemh(path, alternative_words);
  endtask

  function automatic logic [33:0] expected_word(input int c, input int slot, input int p,
                                                input int table_kind = TABLE_CASE);
    int index;
    int per_slot;
    per_slot = 0;
    for (int k = 0; k < 4; k++) begin
      if (traffic[k] != 0)
        per_slot += prg_count[k];
    end
    index = slot * per_slot;
    for (int k = 0; k < c; k++) begin
      if (traffic[k] != 0)
        index += prg_count[k];
    end
    if (table_kind == TABLE_ALTERNATIVE)
      return alternative_words[index + p];
    if (table_kind == TABLE_NO_CLASS)
      return {expected_words[index + p][33], 3'd0, expected_words[index + p][29:0]};
    return expected_words[index + p];
  endfunction

  // Registers
  // A timed write holds the bus for itself, and every other access waits
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] resp;
    while (axi_held)
      @(negedge clk);
    u_axil.write(address, data, resp);
    if (resp !== OKAY)
      fail($sformatf("write of %03h answered %b", address, resp));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    while (axi_held)
      @(negedge clk);
    u_axil.read(address, data, resp);
    if (resp !== OKAY)
      fail($sformatf("read of %03h answered %b", address, resp));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data,
                     value, mask));
  endtask

  task automatic set_enables(input logic [3:0] mask);
    reg_write(ADDR_CTRL, {28'd0, mask});
    for (int c = 0; c < 4; c++) begin
      if (!mask[c] && enable_mask[c]) begin
        // The enable crosses from axi_clk, so the carrier reset is judged from eight cycles after the response
        carrier_off[c] = 1;
        off_from[c] = cycle + 8;
        off_until[c] = 64'h7FFF_FFFF_FFFF_FFFF;
      end
      if (mask[c] && !enable_mask[c] && carrier_off[c])
        off_until[c] = cycle + 16;
    end
    enable_mask = mask;
  endtask

  task automatic program_case();
    reg_write(ADDR_KAPPA_LO, kappa_lo);
    reg_write(ADDR_KAPPA_HI, kappa_hi);
    reg_write(ADDR_RANK2, rank2_threshold);
    for (int c = 0; c < 4; c++) begin
      if (traffic[c] != 0)
        reg_write(ADDR_CARRIER_CFG + 12'(4 * c), {23'd0, half_last[c][0], prg_count[c][7:0]});
    end
    set_enables({enabled[3][0], enabled[2][0], enabled[1][0], enabled[0][0]});
  endtask

  // Sources
  task automatic configure_sources();
    for (int c = 0; c < 4; c++) begin
      int base;
      slot_target[c] = 0;
      for (int s = 0; s < 64; s++)
        slot_table[c][s] = TABLE_CASE;
      base = 2 + 8 * c;
      case (c)
        0: u_source0.configure(case_seed, bench_seed, case_slots, prg_count[c], half_last[c], case_words[base + 2],
                               case_words[base + 3], case_words[base + 4], case_words[base + 5], case_words[base + 6],
                               case_words[39 + c], case_words[43 + c], case_words[47 + c],
                               case_words[51 + c]);
        1: u_source1.configure(case_seed, bench_seed, case_slots, prg_count[c], half_last[c], case_words[base + 2],
                               case_words[base + 3], case_words[base + 4], case_words[base + 5], case_words[base + 6],
                               case_words[39 + c], case_words[43 + c], case_words[47 + c],
                               case_words[51 + c]);
        2: u_source2.configure(case_seed, bench_seed, case_slots, prg_count[c], half_last[c], case_words[base + 2],
                               case_words[base + 3], case_words[base + 4], case_words[base + 5], case_words[base + 6],
                               case_words[39 + c], case_words[43 + c], case_words[47 + c],
                               case_words[51 + c]);
        default: u_source3.configure(case_seed, bench_seed, case_slots, prg_count[c], half_last[c],
                                     case_words[base + 2], case_words[base + 3], case_words[base + 4],
                                     case_words[base + 5], case_words[base + 6], case_words[42],
                                     case_words[46], case_words[50],
                                     case_words[54]);
      endcase
    end
  endtask

  task automatic plan(input int c, input int slot, input int fault, input int symbol, input int beat,
                      input int channel_mode, input int idle, input bit scratch);
    case (c)
      0: u_source0.plan(slot, fault, symbol, beat, channel_mode, idle, scratch);
      1: u_source1.plan(slot, fault, symbol, beat, channel_mode, idle, scratch);
      2: u_source2.plan(slot, fault, symbol, beat, channel_mode, idle, scratch);
      default: u_source3.plan(slot, fault, symbol, beat, channel_mode, idle, scratch);
    endcase
  endtask

  task automatic request_slots(input int c, input int total);
    case (c)
      0: u_source0.slots_requested = total;
      1: u_source1.slots_requested = total;
      2: u_source2.slots_requested = total;
      default: u_source3.slots_requested = total;
    endcase
  endtask

  function automatic int slots_checked(input int c);
    case (c)
      0: return u_source0.slots_checked;
      1: return u_source1.slots_checked;
      2: return u_source2.slots_checked;
      default: return u_source3.slots_checked;
    endcase
  endfunction

  function automatic bit slot_abandoned(input int c, input int slot);
    case (c)
      0: return u_source0.slot_abandoned[slot];
      1: return u_source1.slot_abandoned[slot];
      2: return u_source2.slot_abandoned[slot];
      default: return u_source3.slot_abandoned[slot];
    endcase
  endfunction

  task automatic mark_checked(input int c);
    case (c)
      0: u_source0.slots_checked++;
      1: u_source1.slots_checked++;
      2: u_source2.slots_checked++;
      default: u_source3.slots_checked++;
    endcase
  endtask

  function automatic int slots_sent(input int c);
    case (c)
      0: return u_source0.slots_sent;
      1: return u_source1.slots_sent;
      2: return u_source2.slots_sent;
      default: return u_source3.slots_sent;
    endcase
  endfunction

  function automatic longint last_taken_of(input int c);
    case (c)
      0: return u_source0.last_taken;
      1: return u_source1.last_taken;
      2: return u_source2.last_taken;
      default: return u_source3.last_taken;
    endcase
  endfunction

  task automatic plan_channel_after(input int c, input int slot, input int delay);
    case (c)
      0: u_source0.plan_channel_after(slot, delay);
      1: u_source1.plan_channel_after(slot, delay);
      2: u_source2.plan_channel_after(slot, delay);
      default: u_source3.plan_channel_after(slot, delay);
    endcase
  endtask

  task automatic plan_channel_spacing(input int c, input int slot, input int spacing);
    case (c)
      0: u_source0.plan_channel_spacing(slot, spacing);
      1: u_source1.plan_channel_spacing(slot, spacing);
      2: u_source2.plan_channel_spacing(slot, spacing);
      default: u_source3.plan_channel_spacing(slot, spacing);
    endcase
  endtask

  task automatic plan_channel_delay(input int c, input int slot, input int delay);
    case (c)
      0: u_source0.plan_channel_delay(slot, delay);
      1: u_source1.plan_channel_delay(slot, delay);
      2: u_source2.plan_channel_delay(slot, delay);
      default: u_source3.plan_channel_delay(slot, delay);
    endcase
  endtask

  task automatic plan_count(input int c, input int slot, input int count);
    case (c)
      0: u_source0.plan_count(slot, count);
      1: u_source1.plan_count(slot, count);
      2: u_source2.plan_count(slot, count);
      default: u_source3.plan_count(slot, count);
    endcase
  endtask

  task automatic lone_burst(input int c, input logic [3:0] user, input int beats);
    case (c)
      0: u_source0.lone_burst(user, beats);
      1: u_source1.lone_burst(user, beats);
      2: u_source2.lone_burst(user, beats);
      default: u_source3.lone_burst(user, beats);
    endcase
  endtask

  function automatic bit source_sending(input int c);
    case (c)
      0: return u_source0.sending;
      1: return u_source1.sending;
      2: return u_source2.sending;
      default: return u_source3.sending;
    endcase
  endfunction

  function automatic int symbol_now_of(input int c);
    case (c)
      0: return u_source0.symbol_now;
      1: return u_source1.symbol_now;
      2: return u_source2.symbol_now;
      default: return u_source3.symbol_now;
    endcase
  endfunction

  function automatic longint first_taken_of(input int c, input int slot);
    case (c)
      0: return u_source0.first_taken[slot];
      1: return u_source1.first_taken[slot];
      2: return u_source2.first_taken[slot];
      default: return u_source3.first_taken[slot];
    endcase
  endfunction

  function automatic int sent_prg_count(input int c, input int slot);
    case (c)
      0: return u_source0.slot_prg_count[slot];
      1: return u_source1.slot_prg_count[slot];
      2: return u_source2.slot_prg_count[slot];
      default: return u_source3.slot_prg_count[slot];
    endcase
  endfunction

  function automatic int channel_pending_of(input int c);
    case (c)
      0: return u_source0.channel_pending();
      1: return u_source1.channel_pending();
      2: return u_source2.channel_pending();
      default: return u_source3.channel_pending();
    endcase
  endfunction

  function automatic void withdraw_channel(input int c);
    case (c)
      0: u_source0.withdraw_channel();
      1: u_source1.withdraw_channel();
      2: u_source2.withdraw_channel();
      default: u_source3.withdraw_channel();
    endcase
  endfunction

  function automatic int case_slot_of(input int c, input int slot);
    case (c)
      0: return u_source0.case_slot_of[slot];
      1: return u_source1.case_slot_of[slot];
      2: return u_source2.case_slot_of[slot];
      default: return u_source3.case_slot_of[slot];
    endcase
  endfunction

  function automatic int fault_of(input int c, input int slot);
    case (c)
      0: return u_source0.slot_fault[slot];
      1: return u_source1.slot_fault[slot];
      2: return u_source2.slot_fault[slot];
      default: return u_source3.slot_fault[slot];
    endcase
  endfunction

  task automatic set_abandon(input int c);
    case (c)
      0: if (u_source0.sending) u_source0.abandon = 1;
      1: if (u_source1.sending) u_source1.abandon = 1;
      2: if (u_source2.sending) u_source2.abandon = 1;
      default: if (u_source3.sending) u_source3.abandon = 1;
    endcase
  endtask

  // Result checks
  task automatic wait_slot_count(input int c, input int value, input string label = "");
    logic [31:0] data;
    int          waited;
    waited = 0;
    forever begin
      reg_read(ADDR_SLOT_COUNT + 12'(4 * c), data);
      if (data[15:0] == 16'(value))
        break;
      if (waited > 6000) begin
        fail($sformatf("%scarrier %0d SLOT_COUNT stays %0d, expected %0d", label, c, data[15:0], value));
        break;
      end
      wait_cycles(16);
      waited += 16;
    end
  endtask

  // SLOT_COUNT counts the last result leaving the partition, and the flip follows once the classifier
  // has written it, so the read side is polled for a while before it is judged.
  task automatic check_read_side(input int c, input string label = "");
    logic [31:0] status;
    for (int i = 0; i < 40; i++) begin
      reg_read(ADDR_STATUS, status);
      if (status[8 + c] === read_side[c][0])
        return;
      wait_cycles(8);
    end
    fail($sformatf("%scarrier %0d read side is %0d in STATUS %08h, expected %0d", label, c, status[8 + c], status,
                   read_side[c]));
  endtask

  // Every PRG of a slot from the case, and two beyond the count that must read zero
  function automatic string tag_of(input string label);
    return (label.len() > 2) ? label.substr(0, label.len() - 3) : "";
  endfunction

  task automatic lookup_case_slot(input int c, input int slot, input int count, input int table_kind = TABLE_CASE,
                                  input string label = "");
    string tag;
    tag = tag_of(label);
    for (int p = 0; p < count; p++)
      u_lookup.request(c, p, CHECK_EXACT, expected_word(c, slot, p, table_kind), '0, 0, tag);
    if (count < 256)
      u_lookup.request(c, count, CHECK_EXACT, '0, '0, 0, tag);
    u_lookup.request(c, 255, CHECK_EXACT, '0, '0, 0, tag);
  endtask

  task automatic lookup_zero(input int c);
    for (int p = 0; p < 8; p++)
      u_lookup.request(c, p, CHECK_EXACT, '0);
    u_lookup.request(c, 136, CHECK_EXACT, '0);
    u_lookup.request(c, 255, CHECK_EXACT, '0);
  endtask

  // Outcome of one slot that the source has finished.
  // A clean slot must complete and flip the read side. A faulty one must flip nothing and leave the
  // previous results readable.
  task automatic check_slot(input int c, input int s);
    int          case_slot;
    int          fault;
    int          prgs;
    int          table_kind;
    string       label;
    logic [31:0] data;

    case_slot = case_slot_of(c, s);
    fault = fault_of(c, s);
    prgs = sent_prg_count(c, s);
    table_kind = slot_table[c][s];
    label = label_of(s);

    if (fault == FAULT_NONE) begin
      completed[c]++;
      wait_slot_count(c, completed[c], label);
      read_side[c] ^= 1;
      check_read_side(c, label);
      if (case_slot >= 0) begin
        lookup_case_slot(c, case_slot, prgs, table_kind, label);
        last_case_slot[c] = case_slot;
        last_table[c] = table_kind;
        last_count[c] = prgs;
      end else begin
        for (int p = 0; p < prgs; p++)
          u_lookup.request(c, p, CHECK_VALID, 34'h2_0000_0000, '0, 0, tag_of(label));
        u_lookup.request(c, prgs, CHECK_EXACT, '0, '0, 0, tag_of(label));
        last_case_slot[c] = -1;
      end
    end else begin
      wait_cycles(600);
      reg_read(ADDR_SLOT_COUNT + 12'(4 * c), data);
      if (data[15:0] != 16'(completed[c]))
        fail($sformatf("%scarrier %0d SLOT_COUNT %0d after a discarded slot, expected %0d", label, c, data[15:0],
                       completed[c]));
      check_read_side(c, label);
      reg_read(ADDR_ERROR, data);
      if (!data[c] && fault != FAULT_LOST)
        fail($sformatf("%scarrier %0d ERROR bit clear after a faulty slot (ERROR %08h)", label, c, data));
      if (last_case_slot[c] >= 0)
        lookup_case_slot(c, last_case_slot[c], last_count[c], last_table[c], label);
    end
  endtask

  // One checker per carrier follows its source; abandoned slots and slots sent while checking is
  // off are passed over.
  task automatic follow_slots(input int c);
    int s;
    forever begin
      @(negedge clk);
      if (slots_checked(c) < slots_sent(c)) begin
        s = slots_checked(c);
        if (checker_on[c] && !slot_abandoned(c, s))
          check_slot(c, s);
        mark_checked(c);
      end
    end
  endtask

  initial follow_slots(0);
  initial follow_slots(1);
  initial follow_slots(2);
  initial follow_slots(3);

  task automatic wait_sent(input logic [3:0] mask);
    for (int c = 0; c < 4; c++) begin
      if (mask[c]) begin
        while (slots_sent(c) < slot_target[c])
          @(negedge clk);
      end
    end
  endtask

  task automatic wait_checked(input logic [3:0] mask);
    for (int c = 0; c < 4; c++) begin
      if (mask[c]) begin
        while (slots_checked(c) < slot_target[c])
          @(negedge clk);
      end
    end
    u_lookup.drain();
  endtask

  task automatic request_all(input int first, input int total, input logic [3:0] mask);
    for (int c = 0; c < 4; c++) begin
      if (mask[c]) begin
        if (slots_requested_of(c) != first)
          fail($sformatf("carrier %0d asked for slot %0d after %0d slots", c, first, slots_requested_of(c)));
        slot_target[c] = total;
        request_slots(c, total);
      end
    end
  endtask

  function automatic int slots_requested_of(input int c);
    case (c)
      0: return u_source0.slots_requested;
      1: return u_source1.slots_requested;
      2: return u_source2.slots_requested;
      default: return u_source3.slots_requested;
    endcase
  endfunction

  task automatic run_slots(input int first, input int count, input logic [3:0] mask);
    request_all(first, first + count, mask);
    wait_checked(mask);
  endtask

  function automatic logic [3:0] traffic_mask();
    return {traffic[3][0], traffic[2][0], traffic[1][0], traffic[0][0]};
  endfunction

  // Bring-up
  task automatic start_up(input string name);
    load_case(name);
    if (first_reset != "") begin
      reset_from_random();
    end else begin
      rst_n <= 1'b0;
      axi_rst_n <= 1'b0;
      wait_cycles(12);
      checking = 1;
      rst_n <= 1'b1;
      axi_rst_n <= 1'b1;
      wait_cycles(8);
      for (int c = 0; c < 4; c++) begin
        completed[c] = 0;
        read_side[c] = 0;
        last_case_slot[c] = -1;
        carrier_off[c] = 0;
      end
      enable_mask = 4'b0000;
      program_case();
    end
    configure_sources();
    wait_cycles(40);
  endtask

  task automatic expect_error_bits(input logic [7:0] value);
    reg_expect(ADDR_ERROR, {24'd0, value}, 32'hFFFF_FFFF, "ERROR");
  endtask

  function automatic int error_total();
    return errors + u_axil.errors + u_lookup.errors + u_source0.errors + u_source1.errors + u_source2.errors +
           u_source3.errors;
  endfunction

  task automatic finish_run();
    int total;
    total = error_total();
    $display("%s: %0d lookups checked, %0d errors, %0d cycles", test_name, u_lookup.matched, total, cycle);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;

    // $finish takes effect at the next time step, so this process must not print anything more
    forever
      @(negedge clk);
  endtask

  // Runs
  // Source figures
  function automatic realtime symbol_time(input int c, input bit at_end, input int symbol);
    case (c)
      0: return at_end ? u_source0.symbol_end_ns[symbol] : u_source0.symbol_start_ns[symbol];
      1: return at_end ? u_source1.symbol_end_ns[symbol] : u_source1.symbol_start_ns[symbol];
      2: return at_end ? u_source2.symbol_end_ns[symbol] : u_source2.symbol_start_ns[symbol];
      default: return at_end ? u_source3.symbol_end_ns[symbol] : u_source3.symbol_start_ns[symbol];
    endcase
  endfunction

  function automatic longint source_figure(input int c, input int which);
    case (c)
      0: return (which == 0) ? u_source0.prg_cycles_max : (which == 1) ? longint'(u_source0.stalled_beats) :
                (which == 2) ? longint'(u_source0.channel_stalls) : u_source0.first_wait_max;
      1: return (which == 0) ? u_source1.prg_cycles_max : (which == 1) ? longint'(u_source1.stalled_beats) :
                (which == 2) ? longint'(u_source1.channel_stalls) : u_source1.first_wait_max;
      2: return (which == 0) ? u_source2.prg_cycles_max : (which == 1) ? longint'(u_source2.stalled_beats) :
                (which == 2) ? longint'(u_source2.channel_stalls) : u_source2.first_wait_max;
      default: return (which == 0) ? u_source3.prg_cycles_max : (which == 1) ? longint'(u_source3.stalled_beats) :
                      (which == 2) ? longint'(u_source3.channel_stalls) : u_source3.first_wait_max;
    endcase
  endfunction

  // Windows of symbols 0 to 3 and of symbol 3 over the carriers in mask
  task automatic print_load_windows(input logic [3:0] mask);
    realtime full_start;
    realtime full_end;
    realtime symbol3_start;
    realtime symbol3_end;
    full_start = 0;
    symbol3_start = 0;
    full_end = 1.0e15;
    symbol3_end = 1.0e15;
    for (int c = 0; c < 4; c++) begin
      if (mask[c]) begin
        if (symbol_time(c, 0, 0) > full_start)
          full_start = symbol_time(c, 0, 0);
        if (symbol_time(c, 1, 3) < full_end)
          full_end = symbol_time(c, 1, 3);
        if (symbol_time(c, 0, 3) > symbol3_start)
          symbol3_start = symbol_time(c, 0, 3);
        if (symbol_time(c, 1, 3) < symbol3_end)
          symbol3_end = symbol_time(c, 1, 3);
      end
    end
    $display("FIGURE full_load_start_ns %0.3f", full_start);
    $display("FIGURE full_load_end_ns %0.3f", full_end);
    $display("FIGURE sym3_start_ns %0.3f", symbol3_start);
    $display("FIGURE sym3_end_ns %0.3f", symbol3_end);
  endtask

  // Full rate never stalls: no beat waits once a slot has started, and no channel beat waits
  task automatic check_full_rate(input logic [3:0] mask);
    for (int c = 0; c < 4; c++) begin
      if (mask[c]) begin
        $display("carrier %0d: longest PRG interval %0d cycles, %0d stalled beats, %0d channel wait cycles", c,
                 source_figure(c, 0), source_figure(c, 1), source_figure(c, 2));
        if (source_figure(c, 0) > 96 || source_figure(c, 1) != 0 || source_figure(c, 2) != 0)
          fail($sformatf("carrier %0d was held off at full rate", c));
      end
    end
  endtask

  task automatic watch_asleep(input logic [3:0] mask, input int length);
    for (int i = 0; i < length; i++) begin
      @(negedge clk);
      for (int c = 0; c < 4; c++) begin
        if (mask[c] && (res_tready[c] || chn_tready[c])) begin
          fail($sformatf("carrier %0d TREADY high while it should sleep", c));
          return;
        end
      end
    end
  endtask

  task automatic core_reset_pulse(input int length, input bit at_once = 0);
    if (!at_once)
      @(negedge clk);
    rst_n <= 1'b0;
    for (int c = 0; c < 4; c++) begin
      completed[c] = 0;
      read_side[c] = 0;
      last_case_slot[c] = -1;
    end
    wait_cycles(length);
    rst_n <= 1'b1;
  endtask

  // axi_rst_n clears CTRL, so every carrier is reset as well; its window starts once the reset has
  // passed the synchronizer and the carrier enables.
  task automatic axi_reset_start();
    u_axil.abort = 1;
    axi_rst_n <= 1'b0;
    for (int c = 0; c < 4; c++) begin
      if (enable_mask[c]) begin
        carrier_off[c] = 1;
        off_from[c] = cycle + 12;
        off_until[c] = 64'h7FFF_FFFF_FFFF_FFFF;
      end
    end
    enable_mask = 4'b0000;
  endtask

  task automatic axi_reset_end();
    axi_rst_n <= 1'b1;
    u_lookup.request(0, 0, CHECK_NONE, '0);
    while (u_axil.busy)
      @(negedge clk);
    u_axil.abort = 0;
  endtask

  task automatic axi_reset_pulse(input int length);
    @(negedge clk);
    axi_reset_start();
    wait_cycles(length);
    axi_reset_end();
  endtask

  task automatic clear_expected();
    for (int c = 0; c < 4; c++) begin
      completed[c] = 0;
      read_side[c] = 0;
      last_case_slot[c] = -1;
      carrier_off[c] = 0;
    end
  endtask

  // First resets from a random start, at their minimum lengths
  // Both pins are high from time zero, so every register runs from its random value for a few cycles
  // before the first pulse. +first_reset picks the order: both resets together, axi_rst_n and then
  // rst_n alone (core), or rst_n and then axi_rst_n alone (axi). No check is made before the domain
  // in question has been reset once.
  task automatic reset_from_random();
    $display("first reset %s from a random start", first_reset);
    clear_expected();
    wait_cycles(2 + start_rnd(8));
    $display("before the first reset: lu_ready %b, lu_rsp_valid %b, lu_rsp_data %09h, TREADY %b, AXI ready %b",
             lu_ready, lu_rsp_valid, lu_rsp_data, {res_tready[3], res_tready[2], res_tready[1], res_tready[0]},
             {s_axil_awready, s_axil_wready, s_axil_arready});

    case (first_reset)
      "together": begin
        // Any carrier may be enabled by the random CTRL, so all of them are judged from the reset on
        enable_mask = 4'b1111;
        watching_reset = 1;
        @(negedge clk);
        rst_n <= 1'b0;
        axi_reset_start();
        wait_cycles(4);
        rst_n <= 1'b1;
        u_lookup.request(start_rnd(4), start_rnd(256), CHECK_EXACT, '0);
        wait_cycles(4);
        axi_reset_end();
        checking = 1;
        reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "first read after both resets from a random start");
        expect_start_cleared("both resets from a random start");
        program_case();
      end

      // The core is never judged before its own reset, so no carrier is watched through axi_rst_n
      "core": begin
        enable_mask = 4'b0000;
        axi_reset_pulse(8);
        reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "first read after axi_rst_n from a random start");
        expect_register_defaults("register file after axi_rst_n from a random start");
        program_case();
        configure_sources();
        wait_cycles(start_rnd(8));

        // The beats start from the third edge of the reset, when every TREADY must be low, since a
        // carrier that is still random may take a beat before then.
        @(negedge clk);
        rst_n <= 1'b0;
        watching_reset = 1;
        fork
          begin
            wait_cycles(3);
            run_slots(0, 1, traffic_mask());
          end
          begin
            wait_cycles(4);
            rst_n <= 1'b1;
            checking = 1;
            u_lookup.request(start_rnd(4), start_rnd(256), CHECK_EXACT, '0);
            reg_expect(ADDR_RANK2, rank2_threshold, 32'hFFFF_FFFF, "first read after rst_n from a random start");
          end
        join
      end

      "axi": begin
        watching_reset = 1;
        @(negedge clk);
        rst_n <= 1'b0;
        wait_cycles(4);
        rst_n <= 1'b1;
        u_lookup.request(start_rnd(4), start_rnd(256), CHECK_EXACT, '0);
        u_lookup.drain();
        wait_cycles(start_rnd(8));

        enable_mask = 4'b1111;
        axi_reset_pulse(8);
        checking = 1;
        reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "first read after axi_rst_n from a random start");
        expect_start_cleared("rst_n then axi_rst_n from a random start");
        program_case();
      end
    endcase
    watching_reset = 0;
  endtask

  task automatic expect_register_defaults(input string what);
    reg_expect(ADDR_ID, 32'h1FC0_0100, 32'hFFFF_FFFF, what);
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, what);
    for (int c = 0; c < 4; c++)
      reg_expect(ADDR_CARRIER_CFG + 12'(4 * c), 32'h89, 32'hFFFF_FFFF, what);
    reg_expect(ADDR_KAPPA_LO, 32'h5666_4A3D, 32'hFFFF_FFFF, what);
    reg_expect(ADDR_KAPPA_HI, 32'h6CCD_58D5, 32'hFFFF_FFFF, what);
    reg_expect(ADDR_RANK2, RANK2_DEFAULT, 32'hFFFF_FFFF, what);
  endtask

  task automatic expect_case_registers(input string what);
    reg_expect(ADDR_CTRL, {28'd0, enable_mask}, 32'hFFFF_FFFF, what);
    for (int c = 0; c < 4; c++) begin
      if (traffic[c] != 0)
        reg_expect(ADDR_CARRIER_CFG + 12'(4 * c), {23'd0, half_last[c][0], prg_count[c][7:0]}, 32'hFFFF_FFFF, what);
    end
    reg_expect(ADDR_KAPPA_LO, kappa_lo, 32'hFFFF_FFFF, what);
    reg_expect(ADDR_KAPPA_HI, kappa_hi, 32'hFFFF_FFFF, what);
    reg_expect(ADDR_RANK2, rank2_threshold, 32'hFFFF_FFFF, what);
  endtask

  task automatic expect_core_cleared(input string what);
    for (int c = 0; c < 4; c++)
      reg_expect(ADDR_SLOT_COUNT + 12'(4 * c), 32'h0, 32'hFFFF_FFFF, what);
    reg_expect(ADDR_STATUS, 32'h0, 32'h0000_0F00, what);
    for (int c = 0; c < 4; c++)
      lookup_zero(c);
    u_lookup.drain();
  endtask

  task automatic expect_start_cleared(input string what);
    expect_register_defaults({"register file after ", what});
    expect_error_bits(8'h00);
    reg_expect(ADDR_STATUS, 32'h0F0, 32'h0000_00F0, {"carriers held in reset after ", what});
    expect_core_cleared({"core after ", what});
  endtask

  task automatic abandon_all();
    for (int c = 0; c < 4; c++)
      set_abandon(c);
  endtask

  task automatic send_all(input int slot, input logic [3:0] mask);
    request_all(slot, slot + 1, mask);
    wait_sent(mask);
  endtask

  // Slots that a reset or a disable cuts short are not judged by the checkers
  task automatic send_unchecked(input int slot, input logic [3:0] mask);
    for (int c = 0; c < 4; c++) begin
      if (mask[c])
        checker_on[c] = 0;
    end
    send_all(slot, mask);
    wait_checked(mask);
    for (int c = 0; c < 4; c++) begin
      checker_on[c] = 1;
      if (mask[c] && !slot_abandoned(c, slot))
        fail($sformatf("carrier %0d finished slot %0d before the reset, so the reset missed the traffic", c, slot));
    end
  endtask

  function automatic string case_or(input string name);
    string chosen;
    if ($value$plusargs("case=%s", chosen))
      return chosen;
    return name;
  endfunction

  // 1: four carriers at full rate through one slot of 137 PRGs
  task automatic run_workload();
    longint longest;
    start_up(case_or("workload"));
    run_slots(0, 1, traffic_mask());
    check_full_rate(traffic_mask());
    longest = 0;
    for (int c = 0; c < 4; c++) begin
      if (traffic[c] != 0 && source_figure(c, 0) > longest)
        longest = source_figure(c, 0);
    end
    $display("FIGURE prg_cycles %0d", longest);
    print_load_windows(traffic_mask());
    expect_error_bits(8'h00);
  endtask

  // 2: every carrier enabled and quiet
  task automatic run_idle();
    start_up(case_or("idle"));
    wait_cycles(200);
    reg_expect(ADDR_STATUS, 32'h0, 32'h0000_1FFF, "idle carriers asleep");
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    watch_asleep(4'b1111, 4000);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    reg_expect(ADDR_STATUS, 32'h0, 32'h0000_1FFF, "idle carriers asleep");
    for (int c = 0; c < 4; c++)
      lookup_zero(c);
    u_lookup.drain();
    expect_error_bits(8'h00);
  endtask

  // 3: carrier 0 at full rate, the others enabled and asleep
  task automatic run_one_carrier();
    logic [3:0] quiet;
    start_up(case_or("one_carrier"));
    quiet = {enabled[3][0], enabled[2][0], enabled[1][0], enabled[0][0]} & ~traffic_mask();
    wait_cycles(200);
    reg_expect(ADDR_STATUS, 32'h0, 32'h0000_000F, "carriers asleep before traffic");
    request_all(0, 1, traffic_mask());

    // Thresholds of zero in symbol 10 are taken at the next symbol 0, so the slot keeps its classes
    fork
      begin
        while (u_source0.symbol_start_ns[10] == 0)
          @(negedge clk);
        reg_write(ADDR_KAPPA_LO, 32'h0000_0000);
        reg_write(ADDR_KAPPA_HI, 32'h0000_0000);
      end
    join_none

    watch_asleep(quiet, 14 * 3300);
    wait_checked(traffic_mask());
    check_full_rate(traffic_mask());
    print_load_windows(traffic_mask());
    expect_error_bits(8'h00);
  endtask

  // 4: each reset alone and together, at minimum length
  task automatic run_resets();
    logic [3:0]  mask;
    logic [31:0] data;
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    longint      write_cycle;
    longint      read_cycle;
    bit          completed_transfer;
    int          offset;

    start_up(case_or("small_counts"));
    mask = traffic_mask();
    run_slots(0, 1, mask);

    // rst_n alone in mid-traffic
    for (int c = 0; c < 4; c++)
      plan(c, 1, FAULT_NONE, 0, 0, CHANNEL_IN_PRG, 0, 1);
    // The shortest slot of the case (one half PRG) lasts 672 cycles, so the reset lands inside every slot
    offset = 60 + timing_rnd(560);
    $display("rst_n at cycle %0d of a slot", offset);
    fork
      send_unchecked(1, mask);
      begin
        wait_cycles(offset);
        core_reset_pulse(4);
        wait_cycles(16);
        abandon_all();
      end
    join
    wait_cycles(40);
    expect_case_registers("register file after rst_n");
    expect_core_cleared("core after rst_n");

    // rst_n with a beat, a lookup and a register read waiting at its end
    configure_sources();
    @(negedge clk);
    rst_n <= 1'b0;
    for (int c = 0; c < 4; c++) begin
      completed[c] = 0;
      read_side[c] = 0;
      last_case_slot[c] = -1;
    end
    fork
      run_slots(0, 1, mask);
      begin
        wait_cycles(4);
        rst_n <= 1'b1;
        u_lookup.request(0, 0, CHECK_EXACT, '0);
        u_lookup.request(1, 1, CHECK_EXACT, '0);
        reg_expect(ADDR_RANK2, rank2_threshold, 32'hFFFF_FFFF, "first read after rst_n");
      end
    join

    // axi_rst_n alone in mid-traffic
    configure_sources();
    for (int c = 0; c < 4; c++)
      plan(c, 0, FAULT_NONE, 0, 0, CHANNEL_IN_PRG, 0, 1);
    offset = 60 + timing_rnd(560);
    $display("axi_rst_n at cycle %0d of a slot", offset);
    fork
      send_unchecked(0, mask);
      begin
        wait_cycles(offset);
        axi_reset_pulse(8);
        reg_expect(ADDR_ID, 32'h1FC0_0100, 32'hFFFF_FFFF, "first read after axi_rst_n");
        wait_cycles(16);
        abandon_all();
      end
    join
    expect_register_defaults("register file after axi_rst_n");
    reg_expect(ADDR_STATUS, 32'h0F0, 32'h0000_00F0, "carriers held in reset after axi_rst_n");
    for (int c = 0; c < 4; c++) begin
      reg_expect(ADDR_SLOT_COUNT + 12'(4 * c), completed[c], 32'h0000_FFFF, "SLOT_COUNT after axi_rst_n");
      lookup_zero(c);
    end
    u_lookup.drain();
    program_case();
    configure_sources();
    run_slots(0, 1, mask);

    // Both resets together in mid-traffic
    configure_sources();
    for (int c = 0; c < 4; c++)
      plan(c, 0, FAULT_NONE, 0, 0, CHANNEL_IN_PRG, 0, 1);
    offset = 60 + timing_rnd(560);
    $display("both resets at cycle %0d of a slot", offset);
    fork
      send_unchecked(0, mask);
      begin
        wait_cycles(offset);
        @(negedge clk);
        rst_n <= 1'b0;
        axi_reset_start();
        for (int c = 0; c < 4; c++) begin
          completed[c] = 0;
          read_side[c] = 0;
          last_case_slot[c] = -1;
        end
        wait_cycles(4);
        rst_n <= 1'b1;
        u_lookup.request(2, 0, CHECK_EXACT, '0);
        wait_cycles(4);
        axi_reset_end();
        reg_expect(ADDR_ID, 32'h1FC0_0100, 32'hFFFF_FFFF, "first read after both resets");
        wait_cycles(16);
        abandon_all();
      end
    join
    expect_register_defaults("register file after both resets");
    expect_core_cleared("core after both resets");
    program_case();
    configure_sources();
    run_slots(0, 1, mask);

    // rst_n in each cycle of a register write
    for (int k = 0; k < 10; k++) begin
      fork
        begin
          u_axil.transfer(1, 0, ADDR_RANK2, 32'(k + 1), write_resp, data, read_resp, write_cycle, read_cycle,
                          completed_transfer);
          if (!completed_transfer || write_resp !== OKAY)
            fail($sformatf("write under rst_n at offset %0d answered %b", k, write_resp));
        end
        begin
          wait_cycles(k);
          core_reset_pulse(4);
        end
      join
      reg_expect(ADDR_RANK2, 32'(k + 1), 32'hFFFF_FFFF, $sformatf("write under rst_n at offset %0d", k));
      wait_cycles(24);
    end

    // axi_rst_n in each cycle of a register write
    for (int k = 0; k < 10; k++) begin
      fork
        u_axil.transfer(1, 0, ADDR_RANK2, 32'(k + 1), write_resp, data, read_resp, write_cycle, read_cycle,
                        completed_transfer);
        begin
          wait_cycles(k);
          axi_reset_pulse(8);
        end
      join
      reg_expect(ADDR_RANK2, RANK2_DEFAULT, 32'hFFFF_FFFF, $sformatf("write under axi_rst_n at offset %0d", k));
    end

    // Clean slot after all of it
    wait_cycles(40);
    reg_write(ADDR_ERROR, 32'hFFFF_FFFF);
    program_case();
    configure_sources();
    for (int c = 0; c < 4; c++)
      lookup_zero(c);
    u_lookup.drain();
    run_slots(0, 1, mask);
    expect_error_bits(8'h00);
  endtask

  // 5: burst errors, each followed by a clean slot
  task automatic run_errors();
    logic [3:0] mask;
    start_up(case_or("errors"));
    mask = traffic_mask();

    // Faults of slot 1
    plan(0, 1, FAULT_TUSER, 1, 5, CHANNEL_IN_PRG, 0, 1);
    plan(1, 1, FAULT_EARLY_TLAST, 3, 40, CHANNEL_IN_PRG, 0, 1);
    plan(2, 1, FAULT_TUSER, 7, 10, CHANNEL_IN_PRG, 0, 1);
    plan(3, 1, FAULT_CHANNEL_TLAST, 0, 9, CHANNEL_IN_PRG, 0, 1);

    // Faults of slot 3
    // Carrier 0's burst is one beat with TLAST, offered from symbol 0, so it waits with TREADY low
    // until the channel opens at symbol 3.
    plan(0, 3, FAULT_CHANNEL_TLAST, 0, 0, CHANNEL_EARLY, 0, 1);
    plan(1, 3, FAULT_TUSER, 1, 0, CHANNEL_IN_PRG, 0, 1);
    plan(2, 3, FAULT_EARLY_TLAST, 3, 30, CHANNEL_IN_PRG, 0, 1);
    plan(3, 3, FAULT_MISSING_TLAST, 7, 0, CHANNEL_IN_PRG, 0, 1);

    run_slots(0, 1, mask);
    expect_error_bits(8'h00);
    run_slots(1, 1, mask);
    expect_error_bits(8'h0F);
    reg_write(ADDR_ERROR, 32'h0000_0001);
    expect_error_bits(8'h0E);
    reg_write(ADDR_ERROR, 32'h0000_00F0);
    expect_error_bits(8'h0E);
    reg_write(ADDR_ERROR, 32'h0000_000E);
    expect_error_bits(8'h00);

    run_slots(2, 1, mask);
    expect_error_bits(8'h00);
    run_slots(3, 1, mask);
    expect_error_bits(8'h0F);
    reg_write(ADDR_ERROR, 32'hFFFF_FFFF);
    expect_error_bits(8'h00);
    run_slots(4, 1, mask);
    expect_error_bits(8'h00);
    error_clear_race();
    run_discards();
  endtask

  // Stuck slots
  // The slot is failed, and the carrier is disabled and enabled again with its source's slot and
  // channel bursts dropped, so that the run goes on with the next case.
  task automatic recover_carrier(input int c);
    logic [3:0] mask;
    mask = enable_mask;
    set_enables(mask & ~(4'b0001 << c));
    wait_cycles(40);
    set_abandon(c);
    withdraw_channel(c);
    wait_cycles(40);
    set_enables(mask);
    last_case_slot[c] = -1;
  endtask

  task automatic watch_stall(input int c);
    longint seen;
    longint since;
    seen = last_taken_of(c);
    since = cycle;
    while (!case_done) begin
      @(negedge clk);
      if (!source_sending(c) || last_taken_of(c) != seen) begin
        seen = last_taken_of(c);
        since = cycle;
      end else if (cycle - since > STALL_LIMIT) begin
        fail($sformatf("%scarrier %0d stuck in symbol %0d with %0d channel beats pending, no beat taken for %0d cycles",
                       label_of(slots_sent(c)), c, symbol_now_of(c), channel_pending_of(c), STALL_LIMIT));
        recover_carrier(c);
        since = cycle;
      end
    end
  endtask

  // Slots of one discard case on carrier 0, back to back. ERROR is cleared once the checker has
  // judged slot clear_after, and no bit may be set again by the clean slots.
  task automatic discard_case(input string label, input int first, input int count, input int clear_after);
    logic [31:0] data;
    int          failures;
    failures = error_total();
    case_label = label;
    case_done = 0;
    request_all(first, first + count, 4'b0001);
    fork
      begin
        wait_checked(4'b0001);
        case_done = 1;
      end
      watch_stall(0);
      if (clear_after >= 0) begin
        while (slots_checked(0) <= clear_after)
          @(negedge clk);
        reg_write(ADDR_ERROR, 32'h0000_0001);
      end
    join
    if (channel_pending_of(0) > 0) begin
      fail($sformatf("%s: %0d channel beats of carrier 0 never taken", label, channel_pending_of(0)));
      recover_carrier(0);
    end
    reg_read(ADDR_ERROR, data);
    if (data[7:0] != 8'h00)
      fail($sformatf("%s: ERROR %02h after the clean slots, expected 00", label, data[7:0]));
    case_label = "";

    // After a failure the expected state is taken from the design, so the next case is judged alone
    if (error_total() != failures) begin
      reg_read(ADDR_SLOT_COUNT, data);
      completed[0] = data[15:0];
      reg_read(ADDR_STATUS, data);
      read_side[0] = data[8];
      last_case_slot[0] = -1;
      reg_write(ADDR_ERROR, 32'h0000_0001);
    end
  endtask

  // A short bad burst outside any slot of the source, then ERROR cleared
  task automatic bad_burst(input string label, input logic [3:0] user, input int beats);
    logic [31:0] data;
    lone_burst(0, user, beats);
    wait_cycles(100);
    reg_read(ADDR_ERROR, data);
    if (data[7:0] != 8'h01)
      fail($sformatf("%s: ERROR %02h after the bad burst, expected 01", label, data[7:0]));
    reg_write(ADDR_ERROR, 32'h0000_0001);
  endtask

  // Discards on carrier 0 at one PRG, each followed by clean slots that must complete on their own H
  task automatic run_discards();
    int first;
    int beat;

    load_case("small_counts");
    program_case();
    configure_sources();
    for (int c = 0; c < 4; c++)
      last_case_slot[c] = -1;

    // 1a: no channel TLAST in slot 1, then slot 3's channel burst at the earliest offer
    plan(0, 1, FAULT_CHANNEL_NO_TLAST, 0, 0, CHANNEL_IN_PRG, 0, 1);
    plan(0, 3, FAULT_NONE, 0, 0, CHANNEL_EARLY, 0, 0);
    discard_case("case 1a", 0, 4, 1);

    // 1b: a slot of one beat, which has no channel burst
    bad_burst("case 1b", 4'd0, 1);
    plan(0, 5, FAULT_NONE, 0, 0, CHANNEL_EARLY, 0, 0);
    discard_case("case 1b", 4, 2, -1);

    // 1c: no residual TLAST at the end of slot 6, so the drop runs into slot 7, which is lost
    plan(0, 6, FAULT_MISSING_TLAST, 13, 0, CHANNEL_IN_PRG, 0, 1);
    plan(0, 7, FAULT_LOST, 0, 0, CHANNEL_IN_PRG, 0, 1);
    plan(0, 9, FAULT_NONE, 0, 0, CHANNEL_EARLY, 0, 0);
    discard_case("case 1c", 6, 4, 7);

    // 1d: a clean slot, then slot 11 starts with TUSER 1
    plan(0, 11, FAULT_TUSER, 0, 0, CHANNEL_IN_PRG, 0, 1);
    discard_case("case 1d", 10, 4, 11);

    // 1e: rst_n in symbol 6 of slot 14, after its channel TLAST, and the source sends the rest
    plan(0, 14, FAULT_RESET, 0, 0, CHANNEL_IN_PRG, 0, 1);
    fork
      discard_case("case 1e", 14, 3, 14);
      begin
        while (!(slots_sent(0) == 14 && source_sending(0) && symbol_now_of(0) == 6))
          @(negedge clk);
        wait_cycles(10);
        core_reset_pulse(4);
      end
    join

    // 1f: carrier 0 enabled again, then a first burst of three beats with TUSER 5
    set_enables(enable_mask & 4'b1110);
    wait_cycles(100);
    set_enables(enable_mask | 4'b0001);
    last_case_slot[0] = -1;
    wait_cycles(40);
    bad_burst("case 1f", 4'd5, 3);
    discard_case("case 1f", 17, 2, -1);

    // An error after the channel TLAST, then a channel burst at the earliest offer
    plan(0, 19, FAULT_TUSER, 7, 10, CHANNEL_IN_PRG, 0, 1);
    plan(0, 20, FAULT_NONE, 0, 0, CHANNEL_EARLY, 0, 0);
    discard_case("case S2", 19, 2, 19);

    // 5a: rst_n right after the pins take beat 19 of A's symbol 3, then beat 22 in a second round, so
    // after A's channel TLAST. The rest of A opens a drop window that no channel TLAST closes.
    for (int round = 0; round < 2; round++) begin
      first = 21 + 3 * round;
      beat = 19 + 3 * round;
      plan(0, first, FAULT_RESET, 0, 0, CHANNEL_IN_PRG, 0, 1);
      plan_channel_spacing(0, first, 6);
      plan(0, first + 1, FAULT_NONE, 0, 0, CHANNEL_EARLY, 0, 0);
      plan(0, first + 2, FAULT_NONE, 0, 0, CHANNEL_EARLY, 0, 0);
      fork
        discard_case($sformatf("case 5a at beat %0d", beat), first, 3, first);
        begin
          while (!(slots_sent(0) == first && pin_user == 4'd3 && pin_beat == beat && pin_edge == cycle))
            @(negedge clk);
          if (channel_pending_of(0) != 0)
            fail($sformatf("case 5a at beat %0d: rst_n before A's channel TLAST was taken", beat));
          core_reset_pulse(4, 1);
        end
      join
    end

    // 5b: clean A, then a stray burst with TUSER 3 and no channel burst, of one beat and then of 24
    for (int s = 28; s < 32; s++)
      plan(0, s, FAULT_NONE, 0, 0, CHANNEL_EARLY, 0, 0);
    discard_case("case 5b", 27, 1, -1);
    bad_burst("case 5b", 4'd3, 1);
    discard_case("case 5b", 28, 2, -1);
    bad_burst("case 5b at 24 beats", 4'd3, 24);
    discard_case("case 5b at 24 beats", 30, 2, -1);

    // 5c: no TLAST in A's channel burst, so the drop that follows its channel beat 3 never ends
    plan(0, 32, FAULT_CHANNEL_NO_TLAST, 0, 0, CHANNEL_IN_PRG, 0, 1);
    plan_channel_spacing(0, 32, 6);
    plan(0, 33, FAULT_NONE, 0, 0, CHANNEL_EARLY, 0, 0);
    plan(0, 34, FAULT_NONE, 0, 0, CHANNEL_EARLY, 0, 0);
    discard_case("case 5c", 32, 3, 32);

    // 5d: clean A, then B with its channel burst at the earliest offer and no discard
    plan(0, 36, FAULT_NONE, 0, 0, CHANNEL_EARLY, 0, 0);
    discard_case("case 5d", 35, 2, -1);

    late_channel_discards();
  endtask

  // Clean slots of cases 6a to 6d, channel beat b offered as residual beat 6b of symbol 3 is taken
  task automatic plan_clean_spaced(input int first, input int count);
    for (int s = first; s < first + count; s++) begin
      plan(0, s, FAULT_NONE, 0, 0, CHANNEL_IN_PRG, 0, 0);
      plan_channel_spacing(0, s, 6);
    end
  endtask

  // 6: slot A's channel burst offered D cycles after the pins take the last beat of its symbol 3, then
  // clean slots. A is cut by a bad beat (6a, 6b) or by rst_n or a disable (6c) before its burst is in.
  // The sources start over at slot 0.
  task automatic late_channel_discards();
    int first;
    int delay;
    int symbol;
    int beat;
    int gap;
    int taken;
    int delays [5];
    string cut;
    string beats;
    string label;

    configure_sources();
    first = 0;

    // 6a: one beat of A's symbol 4 with TUSER 0 and no TLAST while A waits for its burst, D = 200
    for (int round = 0; round < 3; round++) begin
      beat = (round == 0) ? 1 : (round == 1) ? 3 : 6;
      plan(0, first, FAULT_BEATS, 0, 0, CHANNEL_IN_PRG, 0, 1);
      plan_channel_delay(0, first, 200);
      u_source0.plan_beat(first, 4, beat, 4'd0, 1'b0);
      plan_clean_spaced(first + 1, 2);
      discard_case($sformatf("case 6a at beat %0d of symbol 4", beat), first, 3, first);
      first += 3;
    end

    // 6b: TUSER 0 on the last beat of A's symbol 3, with its TLAST, or on the first beat of its symbol 4
    delays = '{0, 20, 100, 20, 100};
    for (int round = 0; round < 5; round++) begin
      symbol = (round < 3) ? 3 : 4;
      beat = (symbol == 3) ? 23 : 0;
      delay = delays[round];
      plan(0, first, FAULT_BEATS, 0, 0, CHANNEL_IN_PRG, 0, 1);
      plan_channel_delay(0, first, delay);
      u_source0.plan_beat(first, symbol, beat, 4'd0, symbol == 3);
      plan_clean_spaced(first + 1, 3);
      discard_case($sformatf("case 6b at beat %0d of symbol %0d, D = %0d", beat, symbol, delay), first, 4, first);
      first += 4;
    end

    // 6c: rst_n, then a disable, once the pins have taken A's first beat of symbol 4, and again after one
    // and after two of A's channel beats, D = 100. A's channel beats come far enough apart that the reset
    // or the disable falls between two of them, and the next one is offered while the carrier is held.
    for (int way = 0; way < 2; way++) begin
      for (taken = 0; taken < 3; taken++) begin
        gap = (way == 0) ? 12 : 24;
        cut = (way == 0) ? "rst_n" : "disable";
        beats = (taken == 1) ? "beat" : "beats";
        label = $sformatf("case 6c, %s after %0d channel %s", cut, taken, beats);
        plan(0, first, FAULT_RESET, 0, 0, CHANNEL_IN_PRG, 0, 1);
        plan_channel_delay(0, first, 100);
        u_source0.plan_channel_gap(first, gap);
        plan_clean_spaced(first + 1, 2);
        fork
          discard_case(label, first, 3, first);
          cut_late_slot(label, first, taken, way == 1);
        join
        first += 3;
      end
    end

    // 6d: wrong TUSER on A's beat 5 of symbol 1 with A's channel burst early, so the burst waits on offer
    // while A is dropped and must not be taken before A's first beat of symbol 3
    plan(0, first, FAULT_TUSER, 1, 5, CHANNEL_EARLY, 0, 1);
    plan_clean_spaced(first + 1, 2);
    discard_case("case 6d", first, 3, first);
  endtask

  // rst_n or a disable of carrier 0 once slot A has had its first beat of symbol 4 taken and, after that,
  // the given number of its channel beats
  task automatic cut_late_slot(input string label, input int slot, input int taken, input bit disable_carrier);
    while (!(slots_sent(0) == slot && pin_user == 4'd4 && pin_beat == 0 && pin_edge == cycle)) begin
      @(negedge clk);
      if (slots_sent(0) > slot) begin
        fail($sformatf("%s: A's first beat of symbol 4 never seen", label));
        return;
      end
    end
    while (!(u_source0.channel_slot == slot && u_source0.channel_sent >= taken)) begin
      @(negedge clk);
      if (slots_sent(0) > slot) begin
        fail($sformatf("%s: A's channel beat %0d never taken", label, taken - 1));
        return;
      end
    end

    if (disable_carrier) begin
      set_enables(enable_mask & 4'b1110);
      last_case_slot[0] = -1;
      wait_cycles(100);
    end else begin
      core_reset_pulse(4, 1);
      wait_cycles(12);
    end
    if (u_source0.channel_slot != slot || u_source0.channel_sent != taken)
      fail($sformatf("%s: %0d of A's channel beats taken before the carrier was held", label,
                     u_source0.channel_sent));
    if (disable_carrier)
      set_enables(enable_mask | 4'b0001);
  endtask

  task automatic lone_beat(input int c);
    case (c)
      0: u_source0.lone_beat(4'd0, 1'b1);
      1: u_source1.lone_beat(4'd0, 1'b1);
      2: u_source2.lone_beat(4'd0, 1'b1);
      default: u_source3.lone_beat(4'd0, 1'b1);
    endcase
  endtask

  // ERROR clears raced against fresh errors
  // A symbol-0 beat with TLAST is a bad slot of one beat. Carrier c's beat comes c cycles after
  // carrier 0's and each round starts the write one axi_clk cycle later, so some error lands in every
  // cycle around the clear. A bit that the read right after the write shows set must stay set.
  task automatic error_clear_race();
    logic [31:0] data;
    logic [31:0] seen;
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    longint      write_cycle;
    longint      read_cycle;
    bit          completed_transfer;
    int          rounds;

    rounds = 8;
    for (int round = 0; round < rounds; round++) begin
      reg_write(ADDR_ERROR, 32'h0000_000F);
      wait_cycles(40);
      fork
        lone_beat(0);
        begin
          wait_cycles(1);
          lone_beat(1);
        end
        begin
          wait_cycles(2);
          lone_beat(2);
        end
        begin
          wait_cycles(3);
          lone_beat(3);
        end
        begin
          wait_cycles(2 * round);
          u_axil.transfer(1, 1, ADDR_ERROR, 32'h0000_000F, write_resp, seen, read_resp, write_cycle, read_cycle,
                          completed_transfer, 1);
        end
      join
      if (!completed_transfer || write_resp !== OKAY || read_resp !== OKAY)
        fail($sformatf("ERROR clear in round %0d answered %b and %b", round, write_resp, read_resp));
      if (read_cycle != write_cycle + 1)
        fail($sformatf("ERROR read in round %0d taken at axi cycle %0d, not one after the write at %0d", round,
                       read_cycle, write_cycle));
      wait_cycles(40);
      reg_read(ADDR_ERROR, data);
      if ((seen[3:0] & ~data[3:0]) != 4'd0)
        fail($sformatf("ERROR bits %b read set after the clear in round %0d, then clear (%b) with no write",
                       seen[3:0], round, data[3:0]));
      if (round == 0 && data[3:0] != 4'hF)
        fail($sformatf("ERROR %b after the first round, so the clear came after the errors", data[3:0]));
      if (round == rounds - 1 && data[3:0] != 4'h0)
        fail($sformatf("ERROR %b after the last round, so the clear came before the errors", data[3:0]));
      $display("clear round %0d: ERROR reads %b after the write and %b later", round, seen[3:0], data[3:0]);
    end
    reg_write(ADDR_ERROR, 32'hFFFF_FFFF);
    expect_error_bits(8'h00);
  endtask

  // 6: channel burst after the residual burst of symbol 3, then one offered before symbol 3
  task automatic run_late_channel();
    start_up(case_or("late_channel"));
    for (int c = 0; c < 4; c++) begin
      plan(c, 0, FAULT_NONE, 0, 0, CHANNEL_LATE, 0, 0);
      plan(c, 1, FAULT_NONE, 0, 0, CHANNEL_EARLY, 0, 0);
    end
    run_slots(0, 2, traffic_mask());
    for (int c = 0; c < 4; c++)
      $display("carrier %0d: %0d beats held off", c, source_figure(c, 1));
    expect_error_bits(8'h00);

    // Case 2: slot 2 is found bad in symbol 3 after PRG 0's projection, by a channel TLAST on beat 27
    // on carriers 0 and 2 or a wrong TUSER on beat 120 of symbol 3 on carriers 1 and 3. Slot 3's
    // channel burst comes 300 cycles after its symbol 3, so its symbol 4 waits.
    case_label = "case 2";
    for (int c = 0; c < 4; c++) begin
      if (c % 2 == 0)
        plan(c, 2, FAULT_CHANNEL_TLAST, 0, 27, CHANNEL_IN_PRG, 0, 1);
      else
        plan(c, 2, FAULT_TUSER, 3, 120, CHANNEL_IN_PRG, 0, 1);
      plan_channel_delay(c, 3, 300);
    end
    run_slots(2, 2, traffic_mask());
    expect_error_bits(8'h0F);
    reg_write(ADDR_ERROR, 32'h0000_000F);
    expect_error_bits(8'h00);
    case_label = "";
  endtask

  // 7: back-to-back slots at one and three PRGs, then again with gaps between beats, then a direction
  // write against an ingest write at the bank
  task automatic run_small_counts();
    start_up(case_or("small_counts"));
    run_slots(0, case_slots, traffic_mask());
    u_source0.beat_gap_limit = 3;
    u_source1.beat_gap_limit = 3;
    u_source2.beat_gap_limit = 3;
    u_source3.beat_gap_limit = 3;
    run_slots(case_slots, case_slots, traffic_mask());
    expect_error_bits(8'h00);
    gapped_bank_race();
  endtask

  // Carrier 0 alone at four PRGs, with gaps of up to two cycles between beats
  // The gaps stretch a PRG to about 120 cycles, and at the bench's seed the direction unit's write
  // of PRG 0 then asks for the bank in the cycle of the ingest unit's write of PRG 2. The bank must
  // hold the projection's write off, or PRG 0 keeps its covariance word in place of its direction.
  task automatic gapped_bank_race();
    load_case("weak_pair");
    program_case();
    configure_sources();
    u_source0.beat_gap_limit = 2;
    run_slots(0, 1, traffic_mask());
    expect_error_bits(8'h00);
  endtask

  // 8: rank-1 and rank-2 interferers of every modulation, exact scores and powers, then
  // interferers near the noise
  task automatic run_modulations();
    string second;
    start_up(case_or("sweep_rank1"));
    run_slots(0, 1, traffic_mask());
    if (!$value$plusargs("case2=%s", second))
      second = "sweep_rank2";
    load_case(second);
    program_case();
    configure_sources();
    run_slots(0, 1, traffic_mask());

    // The classifier's two divider lanes take results in turn. The case has one carrier and an
    // odd PRG count, so sending its slot twice puts every PRG through both lanes.
    load_case("tiny_channel");
    program_case();
    configure_sources();
    run_slots(0, 2, traffic_mask());

    // Small exact scores of both ranks, then negative traces of P
    load_case("tiny_ranks");
    program_case();
    configure_sources();
    run_slots(0, 1, traffic_mask());
    load_case("tiny_layers");
    program_case();
    configure_sources();
    run_slots(0, 1, traffic_mask());
    load_case("tiny_cross");
    program_case();
    configure_sources();
    run_slots(0, 1, traffic_mask());
    load_case("faint_residual");
    program_case();
    configure_sources();
    run_slots(0, 1, traffic_mask());

    // A long carry in the M2 accumulator, then a close compare inside the best pair
    load_case("long_carry");
    program_case();
    configure_sources();
    run_slots(0, 1, traffic_mask());
    load_case("weak_pair");
    program_case();
    configure_sources();
    run_slots(0, 1, traffic_mask());

    // Interferers near the noise, where the noise test decides the rank
    load_case("near_noise");
    program_case();
    configure_sources();
    run_slots(0, 1, traffic_mask());

    // A synthetic pair whose noise test passes by 80 in a y of 2^27
    load_case("noise_tie");
    program_case();
    configure_sources();
    run_slots(0, 1, traffic_mask());

    // Rank-1 channels, whose null beams and singular pairs the guards leave out, then gains
    // one bit from the guards' limits, then a left-out beam that wins a tie and gains clamped
    // to 1 against an 8-bit tr G, then rank-1 channels between the beams
    load_case("rank1_channel");
    program_case();
    configure_sources();
    run_slots(0, 1, traffic_mask());
    load_case("guard_edges");
    program_case();
    configure_sources();
    run_slots(0, 1, traffic_mask());
    load_case("guard_corners");
    program_case();
    configure_sources();
    run_slots(0, 1, traffic_mask());
    load_case("between_beams");
    program_case();
    configure_sources();
    run_slots(0, 1, traffic_mask());
    expect_error_bits(8'h00);
  endtask

  // 9: carrier 1 disabled in the middle of a slot, then enabled again
  task automatic run_disable();
    logic [3:0]  mask;
    logic [31:0] data;
    int          offset;

    start_up(case_or("small_counts"));
    mask = traffic_mask();
    run_slots(0, 1, mask);

    plan(1, 1, FAULT_NONE, 0, 0, CHANNEL_IN_PRG, 0, 1);
    offset = 300 + timing_rnd(2500);
    $display("carrier 1 disabled at cycle %0d of a slot", offset);
    request_all(1, 2, mask);
    wait_cycles(offset);
    set_enables(4'b1101);
    wait_cycles(200);
    reg_expect(ADDR_STATUS, 32'h0000_0020, 32'h0000_0022, "disabled carrier 1 in reset and asleep");
    lookup_zero(1);
    wait_cycles(100);
    set_abandon(1);
    wait_checked(mask);
    u_lookup.drain();
    reg_expect(ADDR_SLOT_COUNT + 12'd4, completed[1], 32'h0000_FFFF, "SLOT_COUNT of the disabled carrier");

    set_enables(4'b1111);
    wait_cycles(40);
    lookup_zero(1);
    u_lookup.drain();
    run_slots(2, 1, mask);
    expect_error_bits(8'h00);
  endtask

  // Lookups every other cycle on one carrier while its slot ends, old or new word each time
  task automatic lookup_across_flip(input int c, input int old_slot, input int new_slot);
    logic [33:0] old_word;
    logic [33:0] new_word;
    while (!(slots_sent(c) == new_slot && case_slot_of(c, new_slot) >= 0))
      @(negedge clk);
    case (c)
      0: while (!(u_source0.symbol_now == 13 && u_source0.prg_now == prg_count[c] - 1)) @(negedge clk);
      1: while (!(u_source1.symbol_now == 13 && u_source1.prg_now == prg_count[c] - 1)) @(negedge clk);
      2: while (!(u_source2.symbol_now == 13 && u_source2.prg_now == prg_count[c] - 1)) @(negedge clk);
      default: while (!(u_source3.symbol_now == 13 && u_source3.prg_now == prg_count[c] - 1)) @(negedge clk);
    endcase
    for (int i = 0; i < 200; i++) begin
      int p;
      p = i % prg_count[c];
      old_word = expected_word(c, old_slot, p);
      new_word = expected_word(c, case_slot_of(c, new_slot), p);
      u_lookup.request(c, p, CHECK_EITHER, old_word, new_word, 8 * c + p);
      wait_cycles(2);
    end
  endtask

  // 10: lookups before the first slot, beyond the count, back to back, across the flip, after a count change
  task automatic run_lookups();
    logic [3:0] mask;
    int         c;
    int         p;

    load_case(case_or("small_counts"));
    rst_n <= 1'b0;
    axi_rst_n <= 1'b0;
    wait_cycles(12);
    checking = 1;
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    for (int k = 0; k < 4; k++) begin
      completed[k] = 0;
      read_side[k] = 0;
      last_case_slot[k] = -1;
    end
    wait_cycles(30);
    for (int k = 0; k < 4; k++)
      lookup_zero(k);
    u_lookup.drain();
    program_case();
    configure_sources();
    wait_cycles(40);
    for (int k = 0; k < 4; k++)
      lookup_zero(k);
    u_lookup.drain();
    mask = traffic_mask();

    run_slots(0, 1, mask);

    // Back to back over all carriers
    for (int i = 0; i < 96; i++) begin
      c = timing_rnd(4);
      p = timing_rnd(5);
      u_lookup.request(c, p, CHECK_EXACT, (p < prg_count[c]) ? expected_word(c, 0, p) : 34'h0);
    end
    u_lookup.drain();

    // Across the flip
    fork
      run_slots(1, 1, mask);
      lookup_across_flip(1, 0, 1);
      lookup_across_flip(3, 0, 1);
    join
    for (int g = 8; g < 8 + prg_count[1]; g++) begin
      if (!u_lookup.switched.exists(g) && expected_word(1, 0, g - 8) != expected_word(1, 1, g - 8))
        fail($sformatf("lookups of carrier 1 PRG %0d never saw the new slot", g - 8));
    end
    for (int g = 24; g < 24 + prg_count[3]; g++) begin
      if (!u_lookup.switched.exists(g) && expected_word(3, 0, g - 24) != expected_word(3, 1, g - 24))
        fail($sformatf("lookups of carrier 3 PRG %0d never saw the new slot", g - 24));
    end

    // Count change: the bank keeps the count of the slot that filled it
    reg_write(ADDR_CARRIER_CFG + 12'd4, {23'd0, half_last[1][0], 8'd1});
    wait_cycles(20);
    lookup_case_slot(1, 1, prg_count[1]);
    u_lookup.drain();
    u_source1.prg_count = 1;
    plan(1, 2, FAULT_NONE, 0, 0, CHANNEL_IN_PRG, 0, 1);
    run_slots(2, 1, 4'b0010);
    for (int k = 1; k < 4; k++)
      u_lookup.request(1, k, CHECK_EXACT, '0);
    u_lookup.drain();
    reg_write(ADDR_CARRIER_CFG + 12'd4, {23'd0, half_last[1][0], prg_count[1][7:0]});
    expect_error_bits(8'h00);
  endtask

  // 11: sleep between slots, wake on TVALID, TVALID at every point of the handshake
  task automatic run_sleep();
    logic [3:0] mask;
    int         slots;

    start_up(case_or("small_counts"));
    handshake_watch = 1;
    mask = traffic_mask();
    wait_cycles(200);
    reg_expect(ADDR_STATUS, 32'h0, 32'h0000_000F, "carriers asleep before traffic");
    watch_asleep(mask, 500);

    // Idle gaps of 14 to 49 cycles after the last beat of a slot, one step apart over carriers and slots
    slots = 10;
    for (int c = 0; c < 4; c++) begin
      for (int s = 1; s < slots; s++)
        plan(c, s, FAULT_NONE, 0, 0, CHANNEL_IN_PRG, 14 + 4 * (s - 1) + c, 0);
    end
    run_slots(0, slots, mask);
    for (int c = 0; c < 4; c++) begin
      $display("carrier %0d: longest wait of a first beat %0d cycles", c, source_figure(c, 3));
      if (source_figure(c, 3) > 64)
        fail($sformatf("carrier %0d took %0d cycles to take the first beat of a slot", c, source_figure(c, 3)));
    end

    // Results stay readable through sleep
    wait_cycles(300);
    reg_expect(ADDR_STATUS, 32'h0, 32'h0000_000F, "carriers asleep after traffic");
    for (int c = 0; c < 4; c++) begin
      if (traffic[c] != 0)
        lookup_case_slot(c, last_case_slot[c], prg_count[c]);
    end
    u_lookup.drain();
    expect_error_bits(8'h00);

    sleep_sweep(slots, mask);
  endtask

  // TVALID at each cycle around the handshake
  // The sleep point is the edge at which the residual TREADY falls after a slot with nothing behind it,
  // counted from the slot's last beat. It is fixed for a carrier and its PRG count, so the gaps of the
  // next two slots put their first TVALID at the edges from four before it to three after it on the
  // residual stream. A channel TVALID can come alone between slots only from a slot that the carrier
  // dropped before its channel burst, since no burst may be offered ahead of its own slot. A slot bad
  // from the first beat of its symbol 3 gives that sleep point, and a second one sends its channel
  // burst after its last beat, at the edges from two before to one after the point.
  // The clean slot's first TVALID comes LEAD cycles after the channel TVALID. That covers the wake-up's
  // four edges and a burst of 12 beats, which must all be taken before the slot's first beat, and it
  // stays below the 16 idle cycles after the burst that would start another handshake.
  task automatic sleep_sweep(input int first, input logic [3:0] mask);
    localparam int LEAD = 20;
    longint sleep_point [4];
    longint dropped_point [4];
    longint point;
    longint offset;
    int     delay;
    string  stream;
    bit     covered [2][8];

    for (int c = 0; c < 4; c++) begin
      sleep_point[c] = gap_fall[c][first] - gap_start[c][first];
      if (mask[c]) begin
        $display("carrier %0d: residual TREADY falls %0d cycles after the last beat of an idle slot", c,
                 sleep_point[c]);
        if (gap_fall[c][first] < 0 || sleep_point[c] <= 0)
          fail($sformatf("carrier %0d did not sleep after slot %0d", c, first - 1));
      end
    end

    // First slot wakes from sleep, the next two follow at the planned gaps, then a dropped slot
    // A gap of g cycles puts the next residual TVALID at the edge g + 3 after the last beat.
    for (int c = 0; c < 4; c++) begin
      plan(c, first + 1, FAULT_NONE, 0, 0, CHANNEL_IN_PRG, int'(sleep_point[c]) - 3 - 4 + c, 0);
      plan(c, first + 2, FAULT_NONE, 0, 0, CHANNEL_IN_PRG, int'(sleep_point[c]) - 3 + c, 0);
      plan(c, first + 3, FAULT_TUSER, 3, 0, CHANNEL_IN_PRG, 0, 1);
    end
    run_slots(first, 4, mask);
    for (int c = 0; c < 4; c++) begin
      dropped_point[c] = gap_fall[c][first + 4] - gap_start[c][first + 4];
      if (mask[c]) begin
        $display("carrier %0d: residual TREADY falls %0d cycles after the last beat of a dropped slot", c,
                 dropped_point[c]);
        if (gap_fall[c][first + 4] < 0 || dropped_point[c] <= 0)
          fail($sformatf("carrier %0d did not sleep after slot %0d", c, first + 3));
      end
    end

    // Channel burst of a dropped slot alone in the gap, then a clean slot LEAD cycles behind it
    // A delay of d puts the channel TVALID at the edge d + 1 after the last beat.
    for (int c = 0; c < 4; c++) begin
      delay = int'(dropped_point[c]) - 3 + c;
      plan(c, first + 4, FAULT_TUSER, 3, 0, CHANNEL_IN_PRG, 0, 1);
      plan_channel_after(c, first + 4, delay);
      plan(c, first + 5, FAULT_NONE, 0, 0, CHANNEL_IN_PRG, delay + LEAD - 2, 0);
    end
    run_slots(first + 4, 2, mask);

    // Where each first TVALID fell against the sleep point
    for (int k = 0; k < 8; k++) begin
      covered[0][k] = 0;
      covered[1][k] = 0;
    end
    for (int c = 0; c < 4; c++) begin
      if (!mask[c])
        continue;
      for (int s = first + 1; s <= first + 5; s++) begin
        if (s == first + 3 || s == first + 4)
          continue;
        point = (s == first + 5) ? dropped_point[c] : sleep_point[c];
        offset = gap_tvalid[c][s] - gap_start[c][s] - point;
        stream = (s == first + 5) ? "channel" : "residual";
        $display("carrier %0d slot %0d: %s TVALID at sleep point %0d, TREADY fell %s, first beat waited %0d", c, s,
                 stream, offset,
                 (gap_fall[c][s] < 0) ? "never" : $sformatf("at %0d", gap_fall[c][s] - gap_start[c][s] - point),
                 gap_wait[c][s]);
        if (gap_fall[c][s] >= 0 && gap_fall[c][s] - gap_start[c][s] != point)
          fail($sformatf("carrier %0d fell asleep %0d cycles after the last beat before slot %0d, not %0d", c,
                         gap_fall[c][s] - gap_start[c][s], s, point));
        if (offset > 0 && gap_fall[c][s] < 0)
          fail($sformatf("carrier %0d did not sleep before slot %0d", c, s));
        if (s == first + 5 && gap_wait[c][s] != 0)
          fail($sformatf("carrier %0d held off a residual beat %0d cycles after a channel TVALID", c, LEAD));
        if (offset >= -4 && offset <= 3)
          covered[(s == first + 5) ? 1 : 0][offset + 4] = 1;
      end
      if (source_figure(c, 3) > 64)
        fail($sformatf("carrier %0d took %0d cycles to take the first beat of a slot", c, source_figure(c, 3)));
    end
    for (int k = -4; k <= 3; k++) begin
      if (!covered[0][k + 4])
        fail($sformatf("no residual TVALID at sleep point %0d", k));
      if (k >= -2 && k <= 1 && !covered[1][k + 4])
        fail($sformatf("no channel TVALID at sleep point %0d", k));
    end
  endtask

  // 12: register file
  task automatic run_registers();
    logic [31:0] patterns [4];
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0]  resp;
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    logic [11:0] unmapped [7];
    logic [11:0] address;
    longint      write_cycle;
    longint      read_cycle;
    bit          completed_transfer;
    logic [7:0]  count;

    load_case(case_or("idle"));
    rst_n <= 1'b0;
    axi_rst_n <= 1'b0;
    wait_cycles(12);
    checking = 1;
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    enable_mask = 4'b0000;
    wait_cycles(60);

    // Reset values
    expect_register_defaults("reset value");
    reg_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "reset value");
    for (int c = 0; c < 4; c++)
      reg_expect(ADDR_SLOT_COUNT + 12'(4 * c), 32'h0, 32'hFFFF_FFFF, "reset value");
    reg_expect(ADDR_STATUS, 32'h0000_00F0, 32'hFFFF_FFFF, "STATUS with every carrier disabled");

    // Read and write, reserved bits zero
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    for (int i = 0; i < 4; i++) begin
      if (i == 2)
        u_axil.random_ready = 1;
      set_enables(patterns[i][3:0]);
      reg_expect(ADDR_CTRL, patterns[i] & 32'hF, 32'hFFFF_FFFF, "CTRL");
      for (int c = 0; c < 4; c++) begin
        address = ADDR_CARRIER_CFG + 12'(4 * c);
        reg_write(address, patterns[i]);
        reg_read(address, data);
        count = patterns[i][7:0];
        if (data[31:8] !== {23'd0, patterns[i][8]} ||
            !(data[7:0] == count || data[7:0] == ((count == 0) ? 8'd1 : (count > 137) ? 8'd137 : count)))
          fail($sformatf("CARRIER_CFG%0d reads %08h after writing %08h", c, data, patterns[i]));
      end
      reg_write(ADDR_KAPPA_LO, patterns[i]);
      reg_expect(ADDR_KAPPA_LO, patterns[i], 32'hFFFF_FFFF, "KAPPA_THRESHOLD_LO");
      reg_write(ADDR_KAPPA_HI, ~patterns[i]);
      reg_expect(ADDR_KAPPA_HI, ~patterns[i], 32'hFFFF_FFFF, "KAPPA_THRESHOLD_HI");
      reg_write(ADDR_RANK2, patterns[i]);
      reg_expect(ADDR_RANK2, patterns[i] & 32'h1F, 32'hFFFF_FFFF, "RANK2_THRESHOLD");
    end
    u_axil.random_ready = 0;

    // Clearing a clear ERROR leaves it clear
    reg_write(ADDR_ERROR, 32'hFFFF_FFFF);
    reg_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after W1C");

    // Read-only registers ignore writes
    u_axil.write(ADDR_ID, 32'h0, resp);
    reg_expect(ADDR_ID, 32'h1FC0_0100, 32'hFFFF_FFFF, "ID after a write");
    u_axil.write(ADDR_SLOT_COUNT, 32'hFFFF_FFFF, resp);
    reg_expect(ADDR_SLOT_COUNT, 32'h0, 32'hFFFF_FFFF, "SLOT_COUNT0 after a write");

    // Unmapped addresses
    unmapped = '{12'h02C, 12'h040, 12'h044, 12'h04C, 12'h100, 12'h7FC, 12'hFFC};
    foreach (unmapped[i]) begin
      u_axil.read(unmapped[i], data, resp);
      if (resp !== SLVERR || data !== 32'h0)
        fail($sformatf("read of unmapped %03h answered %b with %08h", unmapped[i], resp, data));
      u_axil.write(unmapped[i], 32'hFFFF_FFFF, resp);
      if (resp !== SLVERR)
        fail($sformatf("write of unmapped %03h answered %b", unmapped[i], resp));
    end
    reg_expect(ADDR_RANK2, patterns[3] & 32'h1F, 32'hFFFF_FFFF, "RANK2 after unmapped writes");
    reg_expect(ADDR_KAPPA_LO, patterns[3], 32'hFFFF_FFFF, "KAPPA_LO after unmapped writes");

    // Write and read of one register at the same edge return the old value
    for (int i = 0; i < 3; i++) begin
      address = (i == 0) ? ADDR_RANK2 : (i == 1) ? ADDR_KAPPA_HI : ADDR_CARRIER_CFG;
      reg_read(address, data);
      u_axil.transfer(1, 1, address, data ^ 32'h0000_0003, write_resp, read_data, read_resp, write_cycle, read_cycle,
                      completed_transfer);
      if (!completed_transfer || write_resp !== OKAY || read_resp !== OKAY)
        fail($sformatf("write with read of %03h answered %b and %b", address, write_resp, read_resp));
      if (write_cycle != read_cycle)
        fail($sformatf("write and read of %03h taken at axi cycles %0d and %0d, not together", address,
                       write_cycle, read_cycle));
      else if (read_data !== data)
        fail($sformatf("read of %03h at the edge of its write returned %08h, expected the old %08h", address,
                       read_data, data));
      reg_expect(address, data ^ 32'h0000_0003, 32'hFFFF_FFFF, "value after write with read");
    end

    // axi_rst_n returns every register to its reset value
    set_enables(4'b0000);
    axi_reset_pulse(8);
    wait_cycles(20);
    expect_register_defaults("after axi_rst_n");
    expect_error_bits(8'h00);

    // Configuration written during traffic
    load_case("small_counts");
    for (int c = 0; c < 4; c++) begin
      completed[c] = 0;
      read_side[c] = 0;
      last_case_slot[c] = -1;
    end
    program_case();
    configure_sources();
    wait_cycles(40);
    kappa_during_slot();
    config_against_first_beat();
  endtask

  // Case 3: KAPPA_THRESHOLD set to zero in symbol 10 of carrier 0's slot. Every carrier's slot in
  // progress keeps the default thresholds, and in the next slot every PRG reads class 0.
  task automatic kappa_during_slot();
    logic [3:0] mask;
    mask = traffic_mask();
    case_label = "case 3";
    fork
      run_slots(0, 1, mask);
      begin
        while (!(source_sending(0) && symbol_now_of(0) == 10))
          @(negedge clk);
        reg_write(ADDR_KAPPA_LO, 32'h0);
        reg_write(ADDR_KAPPA_HI, 32'h0);
      end
    join
    for (int c = 0; c < 4; c++)
      slot_table[c][1] = TABLE_NO_CLASS;
    run_slots(1, 1, mask);
    reg_write(ADDR_KAPPA_LO, kappa_lo);
    reg_write(ADDR_KAPPA_HI, kappa_hi);
    expect_error_bits(8'h00);
    case_label = "";
  endtask

  // Write taken CONFIG_LATE cycles after the pins take the first beat of the slot. The bus is held
  // from the last symbol of the slot before, so that no poll of a checker delays the write.
  task automatic write_after_first(input int c, input int slot, input logic [11:0] address, input logic [31:0] data);
    longint     first;
    longint     taken;
    logic [1:0] resp;
    while (!(slots_sent(c) == slot - 1 && source_sending(c) && symbol_now_of(c) == 13))
      @(negedge clk);
    axi_held = 1;
    while (u_axil.busy)
      @(negedge clk);
    while (first_taken_of(c, slot) < 0)
      @(negedge clk);
    first = first_taken_of(c, slot);
    while (cycle < first + CONFIG_LATE - AXI_WRITE_LATENCY)
      @(negedge clk);
    u_axil.write(address, data, resp);
    axi_held = 0;
    taken = (aw_edge > w_edge) ? aw_edge : w_edge;
    $display("%swrite of %08h to %03h taken %0d cycles after the first beat", label_of(slot), data, address,
             taken - first);
    if (resp !== OKAY)
      fail($sformatf("%swrite of %03h answered %b", label_of(slot), address, resp));
    if (taken - first < CONFIG_LATE || taken - first > CONFIG_LATE + 2)
      fail($sformatf("%swrite taken %0d cycles after the first beat, planned %0d to %0d", label_of(slot),
                     taken - first, CONFIG_LATE, CONFIG_LATE + 2));
  endtask

  // Write taken at least CONFIG_LEAD cycles before the pins take the first beat of the slot. It
  // starts in symbol 12 of the slot before, whose last two bursts take at least four cycles a beat.
  task automatic write_before_first(input int c, input int slot, input logic [11:0] address,
                                    input logic [31:0] data);
    int         vectors;
    int         delay;
    longint     taken;
    logic [1:0] resp;
    while (!(slots_sent(c) == slot - 1 && source_sending(c) && symbol_now_of(c) == 12))
      @(negedge clk);
    vectors = 24 * sent_prg_count(c, slot - 1) - ((half_last[c] != 0) ? 12 : 0);
    delay = 4 * (2 * vectors - 1) - CONFIG_LEAD + 3;
    wait_cycles((delay > 0) ? delay : 0);
    axi_held = 1;
    while (u_axil.busy)
      @(negedge clk);
    u_axil.write(address, data, resp);
    axi_held = 0;
    taken = (aw_edge > w_edge) ? aw_edge : w_edge;
    if (resp !== OKAY)
      fail($sformatf("%swrite of %03h answered %b", label_of(slot), address, resp));
    while (first_taken_of(c, slot) < 0)
      @(negedge clk);
    $display("%swrite of %08h to %03h taken %0d cycles before the first beat", label_of(slot), data, address,
             first_taken_of(c, slot) - taken);
    if (first_taken_of(c, slot) - taken < CONFIG_LEAD)
      fail($sformatf("%swrite taken %0d cycles before the first beat, planned %0d or more", label_of(slot),
                     first_taken_of(c, slot) - taken, CONFIG_LEAD));
  endtask

  // Case 4: configuration writes against the pins' first beat of symbol 0. Slot 1 follows a slot
  // whose channel burst comes after its symbol 3, so the ingest buffer holds a backlog behind the
  // pins when slot 1 starts.
  task automatic config_against_first_beat();
    logic [31:0] data;

    // CARRIER_CFG0 from 1 to 2 PRGs after slot 1's first beat, back to 1 PRG well ahead of slot 3
    configure_sources();
    case_label = "case 4, CARRIER_CFG0";
    plan(0, 0, FAULT_NONE, 0, 0, CHANNEL_LATE, 0, 0);
    plan(0, 2, FAULT_NONE, 0, 0, CHANNEL_IN_PRG, 0, 1);
    plan_count(0, 2, 2);
    plan_count(0, 3, 1);
    fork
      run_slots(0, 4, 4'b0001);
      begin
        write_after_first(0, 1, ADDR_CARRIER_CFG, {23'd0, half_last[0][0], 8'd2});
        while (slots_sent(0) < 2)
          @(negedge clk);
        wait_cycles(100);
        reg_read(ADDR_ERROR, data);
        if (data[0])
          fail($sformatf("%sERROR %02h, so the slot was found bad", label_of(1), data[7:0]));
        write_before_first(0, 3, ADDR_CARRIER_CFG, {23'd0, half_last[0][0], prg_count[0][7:0]});
      end
    join
    reg_read(ADDR_ERROR, data);
    if (data[7:0] != 8'h00)
      fail($sformatf("%s: ERROR %02h, expected 00", case_label, data[7:0]));
    reg_write(ADDR_ERROR, 32'hFFFF_FFFF);

    // RANK2_THRESHOLD to 0 well ahead of slot 1 and back to 8 after slot 3's first beat. Carrier 1's
    // slots 0 and 1 of the case change rank between the two.
    configure_sources();
    load_alternative("rank2_zero");
    case_label = "case 4, RANK2_THRESHOLD";
    for (int s = 1; s <= 3; s++)
      slot_table[1][s] = TABLE_ALTERNATIVE;
    plan(1, 2, FAULT_NONE, 0, 0, CHANNEL_LATE, 0, 0);
    fork
      run_slots(0, 5, 4'b0010);
      begin
        write_before_first(1, 1, ADDR_RANK2, 32'd0);
        write_after_first(1, 3, ADDR_RANK2, rank2_threshold);
      end
    join
    expect_error_bits(8'h00);
    case_label = "";
  endtask

  // Watchdog
  initial begin
    longint limit;
    limit = 600000;
    void'($value$plusargs("watchdog=%d", limit));
    #1;
    while (cycle < limit)
      @(negedge clk);
    $display("ERROR cycle %0d: watchdog expired in run %s", cycle, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    errors = 0;
    checking = 0;
    watching_reset = 0;
    test_ready = 0;
    case_label = "";
    case_done = 0;
    axi_held = 0;
    aw_edge = -1;
    w_edge = -1;
    first_reset = "";
    void'($value$plusargs("first_reset=%s", first_reset));
    if (first_reset == "") begin
      rst_n = 1'b0;
      axi_rst_n = 1'b0;
    end else begin
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
    end
    scan_en = 1'b0;
    scan_in = '0;
    reset_low_edges = 0;
    reset_hold = 0;
    enable_mask = '0;
    for (int c = 0; c < 4; c++) begin
      carrier_off[c] = 0;
      off_from[c] = 0;
      off_until[c] = 0;
      checker_on[c] = 1;
      slot_target[c] = 0;
      slots_seen[c] = 0;
      ready_before[c] = 0;
      tvalid_edge[c] = -1;
      residual_edge[c] = -1;
      taken_edge[c] = -1;
      for (int s = 0; s < 64; s++) begin
        gap_start[c][s] = -1;
        gap_tvalid[c][s] = -1;
        gap_wait[c][s] = -1;
        gap_fall[c][s] = -1;
      end
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    bench_seed = 1;
    void'($value$plusargs("seed=%d", bench_seed));
    timing_state = 32'h9E37_79B9 ^ 32'(bench_seed);
    start_state = 32'h85EB_CA6B ^ 32'(bench_seed);
    $display("run %s, seed %0d", test_name, bench_seed);

    if (!(test_name inside {"workload", "idle", "one_carrier", "resets", "errors", "late_channel", "small_counts",
                            "modulations", "disable", "lookups", "sleep", "registers"})) begin
      fail({"unknown test ", test_name});
      finish_run();
    end
    if (!(first_reset inside {"", "together", "core", "axi"})) begin
      fail({"unknown first reset ", first_reset});
      finish_run();
    end
    test_ready = 1;
  end

  // One process per run keeps each generated function small
  initial begin
    wait (test_ready);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "idle") begin
      run_idle();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "one_carrier") begin
      run_one_carrier();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "resets") begin
      run_resets();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "errors") begin
      run_errors();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "late_channel") begin
      run_late_channel();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "small_counts") begin
      run_small_counts();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "modulations") begin
      run_modulations();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "disable") begin
      run_disable();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "lookups") begin
      run_lookups();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "sleep") begin
      run_sleep();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "registers") begin
      run_registers();
      finish_run();
    end
  end

endmodule

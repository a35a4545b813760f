// fortepiano-ifc top level: four carrier partitions and the shared units.
//
// The stream pins of each carrier go straight to its partition, whose port
// registers are their first registers. Every other signal to or from a
// partition is registered here beside the partition, and the lookup and
// AXI4-Lite ports are registered beside their pins inside their units. The
// configuration inputs pass one mux behind their registers.
module fortepiano_ifc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  input  logic [95:0]  cc0_res_tdata,
  input  logic         cc0_res_tvalid,
  output logic         cc0_res_tready,
  input  logic         cc0_res_tlast,
  input  logic [3:0]   cc0_res_tuser,
  input  logic [95:0]  cc0_chn_tdata,
  input  logic         cc0_chn_tvalid,
  output logic         cc0_chn_tready,
  input  logic         cc0_chn_tlast,

  input  logic [95:0]  cc1_res_tdata,
  input  logic         cc1_res_tvalid,
  output logic         cc1_res_tready,
  input  logic         cc1_res_tlast,
  input  logic [3:0]   cc1_res_tuser,
  input  logic [95:0]  cc1_chn_tdata,
  input  logic         cc1_chn_tvalid,
  output logic         cc1_chn_tready,
  input  logic         cc1_chn_tlast,

  input  logic [95:0]  cc2_res_tdata,
  input  logic         cc2_res_tvalid,
  output logic         cc2_res_tready,
  input  logic         cc2_res_tlast,
  input  logic [3:0]   cc2_res_tuser,
  input  logic [95:0]  cc2_chn_tdata,
  input  logic         cc2_chn_tvalid,
  output logic         cc2_chn_tready,
  input  logic         cc2_chn_tlast,

  input  logic [95:0]  cc3_res_tdata,
  input  logic         cc3_res_tvalid,
  output logic         cc3_res_tready,
  input  logic         cc3_res_tlast,
  input  logic [3:0]   cc3_res_tuser,
  input  logic [95:0]  cc3_chn_tdata,
  input  logic         cc3_chn_tvalid,
  output logic         cc3_chn_tready,
  input  logic         cc3_chn_tlast,

  input  logic         lu_req_valid,
  input  logic [1:0]   lu_req_carrier,
  input  logic [7:0]   lu_req_prg,
  output logic         lu_ready,
  output logic         lu_rsp_valid,
  output logic [33:0]  lu_rsp_data,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam logic [7:0] MAX_PRG_COUNT = 8'd137;

  logic core_sync_rst_n;
  logic core_rst_n;
  logic axi_sync_rst_n;

  // Register file
  logic [3:0]       carrier_enable;
  logic [3:0][8:0]  carrier_config;
  logic             config_load;
  logic [63:0]      kappa_threshold;
  logic [4:0]       rank2_threshold;

  // Clock and reset control
  logic [3:0] carrier_clk;
  logic [3:0] carrier_rst_n;
  logic [3:0] pwr_sleep_req;
  logic [3:0] carrier_awake;
  logic [3:0] carrier_in_reset;
  logic [3:0] carrier_in_reset_next;

  // Partition outputs
  logic [3:0]         partition_mom_valid;
  logic [3:0][113:0]  partition_mom_data;
  logic [3:0]         partition_active;
  logic [3:0]         partition_error;
  logic [3:0]         partition_slot_done;
  logic [3:0]         partition_sleep_ack;
  logic [3:0][7:0]    scan_chain;

  // Partition port registers
  logic [3:0]         mom_valid_q;
  logic [3:0]         mom_valid_next;
  logic [3:0][112:0]  mom_data_q;
  logic [3:0][1:0]    slot_mark_q;
  logic [3:0]         error_q;
  logic [3:0]         slot_done_q;

  // Configuration copies in clk
  logic [3:0][7:0]    cfg_prg_count_q;
  logic [3:0]         cfg_half_last_q;
  logic [3:0][4:0]    cfg_rank2_threshold_q;
  logic [63:0]        cfg_kappa_threshold_q;

  // Residual pins
  logic [3:0]         res_tvalid;
  logic [3:0]         res_tready;
  logic [3:0]         res_tlast;
  logic [3:0][3:0]    res_tuser;
  logic [3:0]         res_take;
  logic [3:0]         res_burst_first;
  logic [3:0]         res_take_q;
  logic [3:0]         res_last_q;
  logic [3:0]         res_after_last_q;

  // Configuration snapshots at the first beat of a slot
  logic [3:0]         snapshot_load_q;
  logic [3:0][7:0]    snapshot_prg_count_q;
  logic [3:0]         snapshot_half_last_q;
  logic [3:0][4:0]    snapshot_rank2_threshold_q;
  logic [3:0][63:0]   snapshot_kappa_q;
  logic [3:0][7:0]    partition_prg_count;
  logic [3:0]         partition_half_last;
  logic [3:0][4:0]    partition_rank2_threshold;

  // Kappa thresholds of the two slot tags
  logic [3:0][1:0][63:0] slot_kappa_q;

  // Classifier and banks
  logic               write_valid;
  logic               write_ready;
  logic [1:0]         write_carrier;
  logic [7:0]         write_prg;
  logic [7:0]         write_count;
  logic               write_last;
  logic [32:0]        write_data;
  logic [3:0]         overflow;
  logic [7:0]         read_enable;
  logic [7:0]         read_enable_next;
  logic [7:0]         read_address;
  logic [7:0][33:0]   read_data;
  logic [3:0]         read_side;
  logic [7:0]         filled;
  logic [7:0][7:0]    prg_count;

  ifc_reset_ctrl u_reset_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .core_sync_rst_n(core_sync_rst_n),
    .core_rst_n     (core_rst_n),
    .axi_sync_rst_n (axi_sync_rst_n)
  );

  ifc_clock_ctrl u_clock_ctrl (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .sync_rst_n           (core_sync_rst_n),
    .scan_en              (scan_en),
    .carrier_enable       (carrier_enable),
    .res_tvalid           ({cc3_res_tvalid, cc2_res_tvalid, cc1_res_tvalid, cc0_res_tvalid}),
    .chn_tvalid           ({cc3_chn_tvalid, cc2_chn_tvalid, cc1_chn_tvalid, cc0_chn_tvalid}),
    .sts_active           (partition_active),
    .pwr_sleep_ack        (partition_sleep_ack),
    .carrier_clk          (carrier_clk),
    .carrier_rst_n        (carrier_rst_n),
    .pwr_sleep_req        (pwr_sleep_req),
    .carrier_awake        (carrier_awake),
    .carrier_in_reset     (carrier_in_reset),
    .carrier_in_reset_next(carrier_in_reset_next)
  );

  ifc_axil_regs u_axil_regs (
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_sync_rst_n),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .carrier_awake   (carrier_awake),
    .carrier_in_reset(carrier_in_reset),
    .read_side       (read_side),
    .burst_error     (error_q),
    .overflow_error  (overflow),
    .slot_done       (slot_done_q),
    .carrier_enable  (carrier_enable),
    .carrier_config  (carrier_config),
    .config_load     (config_load),
    .kappa_threshold (kappa_threshold),
    .rank2_threshold (rank2_threshold)
  );

  // Partition port registers
  // The classifier's queue writes are registered a cycle ahead, so it also
  // takes what mom_valid_q will hold next. Bit 113 of mom_data marks a slot
  // start with the slot's tag in bit 112, and the mark is kept per tag beside
  // the snapshots.
  assign mom_valid_next = partition_mom_valid & {4{core_rst_n}};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mom_valid_q <= '0;
      error_q <= '0;
      slot_done_q <= '0;
    end else begin
      mom_valid_q <= partition_mom_valid;
      error_q <= partition_error;
      slot_done_q <= partition_slot_done;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : gen_port_registers
    always_ff @(posedge clk) begin
      if (partition_mom_valid[c]) begin
        mom_data_q[c] <= partition_mom_data[c][112:0];
      end
    end

    // A prg_count of 0 is taken as 1 and one above 137 as 137
    always_ff @(posedge clk) begin
      if (config_load) begin
        if (carrier_config[c][7:0] == 8'd0) begin
          cfg_prg_count_q[c] <= 8'd1;
        end else if (carrier_config[c][7:0] > MAX_PRG_COUNT) begin
          cfg_prg_count_q[c] <= MAX_PRG_COUNT;
        end else begin
          cfg_prg_count_q[c] <= carrier_config[c][7:0];
        end
        cfg_half_last_q[c] <= carrier_config[c][8];
        cfg_rank2_threshold_q[c] <= rank2_threshold;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (config_load) begin
      cfg_kappa_threshold_q <= kappa_threshold;
    end
  end

  // Residual pins
  assign res_tvalid = {cc3_res_tvalid, cc2_res_tvalid, cc1_res_tvalid, cc0_res_tvalid};
  assign res_tready = {cc3_res_tready, cc2_res_tready, cc1_res_tready, cc0_res_tready};
  assign res_tlast = {cc3_res_tlast, cc2_res_tlast, cc1_res_tlast, cc0_res_tlast};
  assign res_tuser = {cc3_res_tuser, cc2_res_tuser, cc1_res_tuser, cc0_res_tuser};
  assign res_take = res_tvalid & res_tready;

  // Configuration snapshots
  // A slot can only start at a beat with TUSER 0 that follows the carrier's
  // reset or a TLAST. When the pins take such a beat, the carrier's snapshot
  // loads in the next cycle from the copies as they stand in that cycle, and
  // the partition's configuration inputs come from the snapshot. The pins only
  // reach registers here, because a port must not drive a register gate's
  // enable, and the burst state is reset with the partition so that a beat lost
  // to its reset is not counted here either.
  //
  // One snapshot per carrier is enough. A good slot contains no other such
  // beat, and the controller takes the starting beat from its ingest buffer at
  // most about nine beats after the pins did, so the snapshot is still that
  // beat's when the controller latches it and when the start mark follows. A
  // later such beat within that window comes after a TLAST among the first 12
  // beats of symbol 0, which makes the slot bad anyway.
  for (genvar c = 0; c < 4; c++) begin : gen_snapshot
    assign res_burst_first[c] = res_take_q[c] ? res_last_q[c] : res_after_last_q[c];

    // These registers follow the carrier's own clock gate, since nothing is
    // taken at the pins or sent by the partition while it is closed, and they
    // would otherwise clock in every idle cycle.
    always_ff @(posedge clk) begin
      if (carrier_awake[c]) begin
        res_last_q[c] <= res_tlast[c];
      end
    end

    always_ff @(posedge clk) begin
      if (carrier_awake[c]) begin
        if (!carrier_rst_n[c]) begin
          res_take_q[c] <= 1'b0;
          res_after_last_q[c] <= 1'b1;
          snapshot_load_q[c] <= 1'b0;
          slot_mark_q[c] <= '0;
        end else begin
          res_take_q[c] <= res_take[c];
          if (res_take_q[c]) begin
            res_after_last_q[c] <= res_last_q[c];
          end
          snapshot_load_q[c] <= res_take[c] && res_tuser[c] == 4'd0 && res_burst_first[c];
          slot_mark_q[c][0] <= partition_mom_data[c][113] && !partition_mom_data[c][112];
          slot_mark_q[c][1] <= partition_mom_data[c][113] && partition_mom_data[c][112];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (snapshot_load_q[c]) begin
        snapshot_prg_count_q[c] <= cfg_prg_count_q[c];
        snapshot_half_last_q[c] <= cfg_half_last_q[c];
        snapshot_rank2_threshold_q[c] <= cfg_rank2_threshold_q[c];
        snapshot_kappa_q[c] <= cfg_kappa_threshold_q;
      end
    end

    // The partition registers these once more before its controller can latch
    // them, so in the load cycle they bypass the snapshot.
    assign partition_prg_count[c] = snapshot_load_q[c] ? cfg_prg_count_q[c] : snapshot_prg_count_q[c];
    assign partition_half_last[c] = snapshot_load_q[c] ? cfg_half_last_q[c] : snapshot_half_last_q[c];
    assign partition_rank2_threshold[c] = snapshot_load_q[c] ? cfg_rank2_threshold_q[c]
                                                             : snapshot_rank2_threshold_q[c];

    // Kappa thresholds per slot tag, taken at the slot's start mark
    // A tag comes back no sooner than with the slot after next, at least about
    // 480 cycles after the final beat of the slot that held it before, because
    // the moment unit takes at most one beat every four cycles. The results of
    // that slot reach the classifier's lanes, which keep their own copy, within
    // about 205 cycles of that beat even with every queue full.
    for (genvar tag = 0; tag < 2; tag++) begin : gen_slot_kappa
      always_ff @(posedge clk) begin
        if (slot_mark_q[c][tag]) begin
          slot_kappa_q[c][tag] <= snapshot_kappa_q[c];
        end
      end
    end
  end

  ifc_classifier u_classifier (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .carrier_hold     (carrier_in_reset),
    .carrier_hold_next(carrier_in_reset_next),
    .mom_valid        (mom_valid_q),
    .mom_valid_next   (mom_valid_next),
    .mom_data         (mom_data_q),
    .slot_kappa       (slot_kappa_q),
    .write_valid      (write_valid),
    .write_ready      (write_ready),
    .write_carrier    (write_carrier),
    .write_prg        (write_prg),
    .write_count      (write_count),
    .write_last       (write_last),
    .write_data       (write_data),
    .overflow         (overflow)
  );

  ifc_result_banks u_result_banks (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .carrier_hold     (carrier_in_reset),
    .carrier_hold_next(carrier_in_reset_next),
    .write_valid      (write_valid),
    .write_ready      (write_ready),
    .write_carrier    (write_carrier),
    .write_prg        (write_prg),
    .write_count      (write_count),
    .write_last       (write_last),
    .write_data       (write_data),
    .read_enable      (read_enable),
    .read_enable_next (read_enable_next),
    .read_address     (read_address),
    .read_data        (read_data),
    .read_side        (read_side),
    .filled           (filled),
    .prg_count        (prg_count)
  );

  // The lookup takes the synchronizer output so that lu_ready falls at the
  // third edge after rst_n, with the partitions' TREADYs.
  ifc_lookup u_lookup (
    .clk             (clk),
    .rst_n           (core_sync_rst_n),
    .lu_req_valid    (lu_req_valid),
    .lu_req_carrier  (lu_req_carrier),
    .lu_req_prg      (lu_req_prg),
    .lu_ready        (lu_ready),
    .lu_rsp_valid    (lu_rsp_valid),
    .lu_rsp_data     (lu_rsp_data),
    .read_side       (read_side),
    .filled          (filled),
    .prg_count       (prg_count),
    .read_enable     (read_enable),
    .read_enable_next(read_enable_next),
    .read_address    (read_address),
    .read_data       (read_data)
  );

  // Partitions, with scan chain i running through carriers 0 to 3
  ifc_carrier u_carrier0 (
    .clk                (carrier_clk[0]),
    .rst_n              (carrier_rst_n[0]),
    .res_tdata          (cc0_res_tdata),
    .res_tvalid         (cc0_res_tvalid),
    .res_tlast          (cc0_res_tlast),
    .res_tuser          (cc0_res_tuser),
    .res_tready         (cc0_res_tready),
    .chn_tdata          (cc0_chn_tdata),
    .chn_tvalid         (cc0_chn_tvalid),
    .chn_tlast          (cc0_chn_tlast),
    .chn_tready         (cc0_chn_tready),
    .cfg_prg_count      (partition_prg_count[0]),
    .cfg_half_last      (partition_half_last[0]),
    .cfg_rank2_threshold(partition_rank2_threshold[0]),
    .mom_valid          (partition_mom_valid[0]),
    .mom_data           (partition_mom_data[0]),
    .sts_active         (partition_active[0]),
    .sts_error          (partition_error[0]),
    .sts_slot_done      (partition_slot_done[0]),
    .pwr_sleep_req      (pwr_sleep_req[0]),
    .pwr_sleep_ack      (partition_sleep_ack[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:0]),
    .scan_out           (scan_chain[0])
  );

  ifc_carrier u_carrier1 (
    .clk                (carrier_clk[1]),
    .rst_n              (carrier_rst_n[1]),
    .res_tdata          (cc1_res_tdata),
    .res_tvalid         (cc1_res_tvalid),
    .res_tlast          (cc1_res_tlast),
    .res_tuser          (cc1_res_tuser),
    .res_tready         (cc1_res_tready),
    .chn_tdata          (cc1_chn_tdata),
    .chn_tvalid         (cc1_chn_tvalid),
    .chn_tlast          (cc1_chn_tlast),
    .chn_tready         (cc1_chn_tready),
    .cfg_prg_count      (partition_prg_count[1]),
    .cfg_half_last      (partition_half_last[1]),
    .cfg_rank2_threshold(partition_rank2_threshold[1]),
    .mom_valid          (partition_mom_valid[1]),
    .mom_data           (partition_mom_data[1]),
    .sts_active         (partition_active[1]),
    .sts_error          (partition_error[1]),
    .sts_slot_done      (partition_slot_done[1]),
    .pwr_sleep_req      (pwr_sleep_req[1]),
    .pwr_sleep_ack      (partition_sleep_ack[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[0]),
    .scan_out           (scan_chain[1])
  );

  ifc_carrier u_carrier2 (
    .clk                (carrier_clk[2]),
    .rst_n              (carrier_rst_n[2]),
    .res_tdata          (cc2_res_tdata),
    .res_tvalid         (cc2_res_tvalid),
    .res_tlast          (cc2_res_tlast),
    .res_tuser          (cc2_res_tuser),
    .res_tready         (cc2_res_tready),
    .chn_tdata          (cc2_chn_tdata),
    .chn_tvalid         (cc2_chn_tvalid),
    .chn_tlast          (cc2_chn_tlast),
    .chn_tready         (cc2_chn_tready),
    .cfg_prg_count      (partition_prg_count[2]),
    .cfg_half_last      (partition_half_last[2]),
    .cfg_rank2_threshold(partition_rank2_threshold[2]),
    .mom_valid          (partition_mom_valid[2]),
    .mom_data           (partition_mom_data[2]),
    .sts_active         (partition_active[2]),
    .sts_error          (partition_error[2]),
    .sts_slot_done      (partition_slot_done[2]),
    .pwr_sleep_req      (pwr_sleep_req[2]),
    .pwr_sleep_ack      (partition_sleep_ack[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[1]),
    .scan_out           (scan_chain[2])
  );

  ifc_carrier u_carrier3 (
    .clk                (carrier_clk[3]),
    .rst_n              (carrier_rst_n[3]),
    .res_tdata          (cc3_res_tdata),
    .res_tvalid         (cc3_res_tvalid),
    .res_tlast          (cc3_res_tlast),
    .res_tuser          (cc3_res_tuser),
    .res_tready         (cc3_res_tready),
    .chn_tdata          (cc3_chn_tdata),
    .chn_tvalid         (cc3_chn_tvalid),
    .chn_tlast          (cc3_chn_tlast),
    .chn_tready         (cc3_chn_tready),
    .cfg_prg_count      (partition_prg_count[3]),
    .cfg_half_last      (partition_half_last[3]),
    .cfg_rank2_threshold(partition_rank2_threshold[3]),
    .mom_valid          (partition_mom_valid[3]),
    .mom_data           (partition_mom_data[3]),
    .sts_active         (partition_active[3]),
    .sts_error          (partition_error[3]),
    .sts_slot_done      (partition_slot_done[3]),
    .pwr_sleep_req      (pwr_sleep_req[3]),
    .pwr_sleep_ack      (partition_sleep_ack[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[2]),
    .scan_out           (scan_chain[3])
  );

  // The flow stitches the top's own chains between carrier 3 and these pins
  assign scan_out = '0;

endmodule

// Carrier partition: port registers, slot controller, ingest, channel buffer,
// projection, moment unit and covariance bank, with a clock gate per unit.
module ifc_carrier (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [95:0]  res_tdata,
  input  logic         res_tvalid,
  input  logic         res_tlast,
  input  logic [3:0]   res_tuser,
  output logic         res_tready,

  input  logic [95:0]  chn_tdata,
  input  logic         chn_tvalid,
  input  logic         chn_tlast,
  output logic         chn_tready,

  input  logic [7:0]   cfg_prg_count,
  input  logic         cfg_half_last,
  input  logic [4:0]   cfg_rank2_threshold,

  output logic         mom_valid,
  output logic [113:0] mom_data,

  output logic         sts_active,
  output logic         sts_error,
  output logic         sts_slot_done,

  input  logic         pwr_sleep_req,
  output logic         pwr_sleep_ack,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  localparam int NUM_COLUMNS = 2;

  // Scan chains are stitched in the flow
  assign scan_out = 8'd0;

  // Port registers
  logic        reset_n;
  logic        res_valid_q;
  logic [95:0] res_data_q;
  logic [3:0]  res_user_q;
  logic        res_last_q;
  logic        res_start_q;
  logic        res_start;
  logic        chn_valid_q;
  logic [95:0] chn_data_q;
  logic        chn_last_q;
  logic [7:0]  cfg_prg_count_q;
  logic        cfg_half_last_q;
  logic [4:0]  cfg_rank2_threshold_q;
  logic        sleep_req_q;
  logic        ready_hold;

  always_ff @(posedge clk) begin
    reset_n               <= rst_n;
    cfg_prg_count_q       <= cfg_prg_count;
    cfg_half_last_q       <= cfg_half_last;
    cfg_rank2_threshold_q <= cfg_rank2_threshold;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid_q <= 1'b0;
      chn_valid_q <= 1'b0;
      sleep_req_q <= 1'b0;
    end else begin
      res_valid_q <= res_tvalid && res_tready;
      chn_valid_q <= chn_tvalid && chn_tready;
      sleep_req_q <= pwr_sleep_req;
    end
  end

  always_ff @(posedge clk) begin
    if (res_tvalid && res_tready) begin
      res_data_q <= res_tdata;
      res_user_q <= res_tuser;
      res_last_q <= res_tlast;
      res_start_q <= res_start;
    end
  end

  always_ff @(posedge clk) begin
    if (chn_tvalid && chn_tready) begin
      chn_data_q <= chn_tdata;
      chn_last_q <= chn_tlast;
    end
  end

  // The TREADY registers take the reset pin as well as the registered reset,
  // so they fall on the first edge of a reset, one edge before the rest.
  assign ready_hold = pwr_sleep_ack || !rst_n;

  // Unit clocks
  logic ingest_clk;
  logic bank_clk;
  logic projection_clk;
  logic moment_clk;
  logic ingest_enable;
  logic bank_enable;
  logic projection_enable;
  logic moment_enable;

  ifc_clock_gate u_ingest_gate (
    .clk        (clk),
    .enable     (ingest_enable),
    .test_enable(scan_en),
    .gated_clk  (ingest_clk)
  );

  ifc_clock_gate u_bank_gate (
    .clk        (clk),
    .enable     (bank_enable),
    .test_enable(scan_en),
    .gated_clk  (bank_clk)
  );

  ifc_clock_gate u_projection_gate (
    .clk        (clk),
    .enable     (projection_enable),
    .test_enable(scan_en),
    .gated_clk  (projection_clk)
  );

  ifc_clock_gate u_moment_gate (
    .clk        (clk),
    .enable     (moment_enable),
    .test_enable(scan_en),
    .gated_clk  (moment_clk)
  );

  // Controller
  logic         beat_valid;
  logic         beat_ready;
  logic [95:0]  beat_data;
  logic [3:0]   beat_symbol;
  logic         beat_last;
  logic         beat_start;
  logic         ingest_buffer_empty;

  logic         acc_valid;
  logic         acc_ready;
  logic [95:0]  acc_data;
  logic [3:0]   acc_symbol;
  logic [7:0]   acc_prg;
  logic         acc_first;
  logic         acc_last;

  logic         vec_valid;
  logic         vec_ready;
  logic [95:0]  vec_data;
  logic [3:0]   vec_symbol;
  logic [7:0]   vec_prg;
  logic         vec_first;
  logic         vec_last;
  logic         vec_half;
  logic         vec_final;
  logic [7:0]   vec_count;

  logic         slot_start;
  logic [7:0]   slot_prg_count;
  logic [7:0]   slot_prg_last;
  logic [4:0]   slot_rank2_threshold;
  logic         discard;
  logic         moment_discard;
  logic         slot_tag;
  logic         window_new;
  logic         window_zero;
  logic         window_take;
  logic         window_drop;
  logic         chn_error;
  logic         chn_buffer_empty;

  logic         result_valid;
  logic [111:0] result_data;
  logic         result_tag;
  logic         datapath_idle;

  logic         ingest_busy;
  logic         bank_busy;
  logic         projection_busy;
  logic         moment_busy;

  assign datapath_idle = !res_valid_q && ingest_buffer_empty && !chn_valid_q && chn_buffer_empty
                      && !ingest_busy && !bank_busy && !projection_busy && !moment_busy;

  ifc_carrier_ctrl u_ctrl (
    .clk                 (clk),
    .rst_n               (reset_n),
    .cfg_prg_count       (cfg_prg_count_q),
    .cfg_half_last       (cfg_half_last_q),
    .cfg_rank2_threshold (cfg_rank2_threshold_q),
    .beat_valid          (beat_valid),
    .beat_ready          (beat_ready),
    .beat_data           (beat_data),
    .beat_symbol         (beat_symbol),
    .beat_last           (beat_last),
    .beat_start          (beat_start),
    .acc_valid           (acc_valid),
    .acc_ready           (acc_ready),
    .acc_data            (acc_data),
    .acc_symbol          (acc_symbol),
    .acc_prg             (acc_prg),
    .acc_first           (acc_first),
    .acc_last            (acc_last),
    .vec_valid           (vec_valid),
    .vec_ready           (vec_ready),
    .vec_data            (vec_data),
    .vec_symbol          (vec_symbol),
    .vec_prg             (vec_prg),
    .vec_first           (vec_first),
    .vec_last            (vec_last),
    .vec_half            (vec_half),
    .vec_final           (vec_final),
    .vec_count           (vec_count),
    .slot_start          (slot_start),
    .slot_prg_count      (slot_prg_count),
    .slot_prg_last       (slot_prg_last),
    .slot_rank2_threshold(slot_rank2_threshold),
    .discard             (discard),
    .moment_discard      (moment_discard),
    .slot_tag            (slot_tag),
    .window_new          (window_new),
    .window_zero         (window_zero),
    .window_take         (window_take),
    .window_drop         (window_drop),
    .chn_error           (chn_error),
    .result_valid        (result_valid),
    .result_last         (result_data[111]),
    .result_tag          (result_tag),
    .pwr_sleep_req       (sleep_req_q),
    .res_tvalid          (res_tvalid),
    .chn_tvalid          (chn_tvalid),
    .res_port_valid      (res_valid_q),
    .chn_port_valid      (chn_valid_q),
    .datapath_idle       (datapath_idle),
    .pwr_sleep_ack       (pwr_sleep_ack),
    .sts_active          (sts_active),
    .sts_error           (sts_error),
    .sts_slot_done       (sts_slot_done)
  );

  // Bank requests
  logic         ingest_req_valid;
  logic         ingest_req_ready;
  logic         ingest_req_write;
  logic [7:0]   ingest_req_addr;
  logic [2:0]   ingest_req_mask;
  logic [383:0] ingest_req_wdata;
  logic         ingest_rsp_valid;

  logic         moment_req_valid;
  logic         moment_req_ready;
  logic         moment_req_write;
  logic [7:0]   moment_req_addr;
  logic [2:0]   moment_req_mask;
  logic [383:0] moment_req_wdata;
  logic         moment_rsp_valid;

  logic         projection_req_ready;
  logic         projection_rsp_valid;
  logic [383:0] bank_rsp_data;

  // Ingest
  logic cov_done;

  assign ingest_enable = !reset_n || acc_valid || discard || ingest_busy;

  ifc_ingest u_ingest (
    .clk           (clk),
    .mac_clk       (ingest_clk),
    .rst_n         (reset_n),
    .port_valid    (res_valid_q),
    .port_data     (res_data_q),
    .port_symbol   (res_user_q),
    .port_last     (res_last_q),
    .port_start    (res_start_q),
    .ready_hold    (ready_hold),
    .res_tready    (res_tready),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_symbol   (beat_symbol),
    .beat_last     (beat_last),
    .beat_start    (beat_start),
    .buffer_empty  (ingest_buffer_empty),
    .acc_valid     (acc_valid),
    .acc_ready     (acc_ready),
    .acc_data      (acc_data),
    .acc_symbol    (acc_symbol),
    .acc_prg       (acc_prg),
    .acc_first     (acc_first),
    .acc_last      (acc_last),
    .slot_prg_count(slot_prg_count),
    .discard       (discard),
    .bank_req_valid(ingest_req_valid),
    .bank_req_ready(ingest_req_ready),
    .bank_req_write(ingest_req_write),
    .bank_req_addr (ingest_req_addr),
    .bank_req_mask (ingest_req_mask),
    .bank_req_wdata(ingest_req_wdata),
    .bank_rsp_valid(ingest_rsp_valid),
    .bank_rsp_data (bank_rsp_data),
    .cov_done      (cov_done),
    .busy          (ingest_busy)
  );

  // Channel buffer
  logic         h_valid;
  logic         h_ready;
  logic [383:0] h_data;

  ifc_chn_buffer u_chn_buffer (
    .clk           (clk),
    .rst_n         (reset_n),
    .port_valid    (chn_valid_q),
    .port_data     (chn_data_q),
    .port_last     (chn_last_q),
    .res_tvalid    (res_tvalid),
    .res_tuser     (res_tuser),
    .res_tready    (res_tready),
    .res_symbol    (res_user_q),
    .res_last      (res_last_q),
    .res_start     (res_start),
    .chn_tvalid    (chn_tvalid),
    .chn_tlast     (chn_tlast),
    .ready_hold    (ready_hold),
    .chn_tready    (chn_tready),
    .slot_prg_last (slot_prg_last),
    .discard       (discard),
    .window_new    (window_new),
    .window_zero   (window_zero),
    .window_take   (window_take),
    .window_drop   (window_drop),
    .chn_error     (chn_error),
    .h_valid       (h_valid),
    .h_ready       (h_ready),
    .h_data        (h_data),
    .empty         (chn_buffer_empty)
  );

  // Projection
  logic         rd_valid;
  logic         rd_ready;
  logic [7:0]   rd_addr;
  logic         wr_valid;
  logic         wr_ready;
  logic [7:0]   wr_addr;
  logic [255:0] wr_data;
  logic         win_done;

  assign projection_enable = !reset_n || projection_busy || slot_start || discard || cov_done
                          || h_valid || projection_rsp_valid || win_done;

  ifc_projection #(
    .NUM_COLUMNS(NUM_COLUMNS)
  ) u_projection (
    .clk                (projection_clk),
    .rst_n              (reset_n),
    .slot_start         (slot_start),
    .discard            (discard),
    .cfg_rank2_threshold(slot_rank2_threshold),
    .cov_done           (cov_done),
    .h_valid            (h_valid),
    .h_ready            (h_ready),
    .h_data             (h_data),
    .rd_valid           (rd_valid),
    .rd_ready           (rd_ready),
    .rd_addr            (rd_addr),
    .rd_rsp_valid       (projection_rsp_valid),
    .rd_rsp_data        (bank_rsp_data),
    .wr_valid           (wr_valid),
    .wr_ready           (wr_ready),
    .wr_addr            (wr_addr),
    .wr_data            (wr_data),
    .win_done           (win_done),
    .busy               (projection_busy)
  );

  // Its write goes ahead of its read
  assign wr_ready = projection_req_ready;
  assign rd_ready = projection_req_ready && !wr_valid;

  // Moment unit
  assign moment_enable = !reset_n || moment_busy || vec_valid || slot_start || discard
                      || win_done;

  ifc_moment u_moment (
    .clk           (moment_clk),
    .rst_n         (reset_n),
    .vec_valid     (vec_valid),
    .vec_ready     (vec_ready),
    .vec_data      (vec_data),
    .vec_symbol    (vec_symbol),
    .vec_prg       (vec_prg),
    .vec_first     (vec_first),
    .vec_last      (vec_last),
    .vec_half      (vec_half),
    .vec_final     (vec_final),
    .vec_count     (vec_count),
    .slot_start    (slot_start),
    .discard       (moment_discard),
    .slot_discard  (discard),
    .win_done      (win_done),
    .bank_req_valid(moment_req_valid),
    .bank_req_ready(moment_req_ready),
    .bank_req_write(moment_req_write),
    .bank_req_addr (moment_req_addr),
    .bank_req_mask (moment_req_mask),
    .bank_req_wdata(moment_req_wdata),
    .bank_rsp_valid(moment_rsp_valid),
    .bank_rsp_data (bank_rsp_data[255:0]),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .busy          (moment_busy)
  );

  // Covariance bank
  assign bank_enable = !reset_n || bank_busy;

  ifc_cov_bank u_cov_bank (
    .clk                 (bank_clk),
    .rst_n               (reset_n),
    .moment_req_valid    (moment_req_valid),
    .moment_req_ready    (moment_req_ready),
    .moment_req_write    (moment_req_write),
    .moment_req_addr     (moment_req_addr),
    .moment_req_mask     (moment_req_mask),
    .moment_req_wdata    (moment_req_wdata),
    .moment_rsp_valid    (moment_rsp_valid),
    .ingest_req_valid    (ingest_req_valid),
    .ingest_req_ready    (ingest_req_ready),
    .ingest_req_write    (ingest_req_write),
    .ingest_req_addr     (ingest_req_addr),
    .ingest_req_mask     (ingest_req_mask),
    .ingest_req_wdata    (ingest_req_wdata),
    .ingest_rsp_valid    (ingest_rsp_valid),
    .projection_req_valid(wr_valid || rd_valid),
    .projection_req_ready(projection_req_ready),
    .projection_req_write(wr_valid),
    .projection_req_addr (wr_valid ? wr_addr : rd_addr),
    .projection_req_mask (wr_valid ? 3'b011 : 3'b111),
    .projection_req_wdata({128'd0, wr_data}),
    .projection_rsp_valid(projection_rsp_valid),
    .rsp_data            (bank_rsp_data),
    .busy                (bank_busy)
  );

  // Result port registers
  // Bits 113:112 carry the slot tags. With mom_valid, bit 112 is the result's
  // tag. Without it, bit 113 marks for one cycle that a slot started, with its
  // tag in bit 112. A start that meets a result waits a cycle.
  logic start_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mom_valid <= 1'b0;
    end else begin
      mom_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      mom_data[111:0] <= result_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_pending   <= 1'b0;
      mom_data[113]   <= 1'b0;
      mom_data[112]   <= 1'b0;
    end else if (result_valid) begin
      start_pending   <= start_pending || slot_start;
      mom_data[113]   <= 1'b0;
      mom_data[112]   <= result_tag;
    end else begin
      start_pending   <= 1'b0;
      mom_data[113]   <= start_pending || slot_start;
      mom_data[112]   <= (start_pending || slot_start) ? slot_tag : mom_data[112];
    end
  end

endmodule

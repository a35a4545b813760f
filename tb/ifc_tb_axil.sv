`timescale 1ns / 1ps

// AXI4-Lite master and protocol monitor
module ifc_tb_axil (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        axi_rst_pin,
  input  logic        checking,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam int TIMEOUT = 2000;

  int          errors;
  bit          busy;
  bit          abort;
  bit          random_ready;
  longint      axi_cycle;
  logic [31:0] ready_state;

  // Monitor state
  int          writes_open;
  int          data_open;
  int          reads_open;
  int          reset_edges;
  logic        saved_bvalid;
  logic        saved_bready;
  logic [1:0]  saved_bresp;
  logic        saved_rvalid;
  logic        saved_rready;
  logic [31:0] saved_rdata;
  logic [1:0]  saved_rresp;

  function automatic bit ready_draw();
    if (!random_ready)
      return 1;
    ready_state ^= ready_state << 13;
    ready_state ^= ready_state >> 17;
    ready_state ^= ready_state << 5;
    return ready_state[7:6] != 2'b00;
  endfunction

  // Falling clk edge in the first half of an axi_clk cycle
  task automatic step();
    do
      @(negedge clk);
    while (!axi_clk);
  endtask

  task automatic claim();
    while (busy)
      @(negedge clk);
    busy = 1;
  endtask

  task automatic drop_all();
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    arvalid <= 1'b0;
    bready <= 1'b0;
    rready <= 1'b0;
  endtask

  function automatic void timeout(input string what);
    errors++;
    $display("ERROR axi cycle %0d: %s not completed within %0d axi_clk cycles", axi_cycle, what, TIMEOUT);
  endfunction

  // Job of the transfer process
  bit          job_start;
  bit          job_done;
  bit          job_write;
  bit          job_read;
  int          job_read_lag;
  logic [11:0] job_address;
  logic [31:0] job_data;
  logic [1:0]  job_write_resp;
  logic [31:0] job_read_data;
  logic [1:0]  job_read_resp;
  longint      job_write_cycle;
  longint      job_read_cycle;
  bit          job_completed;

  // Address, data and read address at once; each *_cycle tells when it was taken
  task automatic serve();
    bit     aw_done;
    bit     w_done;
    bit     ar_done;
    bit     b_done;
    bit     r_done;
    bit     bready_now;
    bit     rready_now;
    bit     ar_offered;
    longint aw_cycle;
    longint w_cycle;
    int     waited;

    job_completed = 0;
    job_write_resp = 2'bxx;
    job_read_resp = 2'bxx;
    job_read_data = 'x;
    job_write_cycle = -1;
    job_read_cycle = -1;
    aw_done = !job_write;
    w_done = !job_write;
    b_done = !job_write;
    ar_done = !job_read;
    r_done = !job_read;
    aw_cycle = -1;
    w_cycle = -1;

    step();
    if (job_write) begin
      awaddr <= job_address;
      awvalid <= 1'b1;
      wdata <= job_data;
      wstrb <= 4'hF;
      wvalid <= 1'b1;
    end
    ar_offered = job_read && job_read_lag == 0;
    if (ar_offered) begin
      araddr <= job_address;
      arvalid <= 1'b1;
    end

    bready_now = 0;
    rready_now = 0;
    waited = 0;
    while (!(aw_done && w_done && ar_done && b_done && r_done)) begin
      if (abort) begin
        drop_all();
        return;
      end
      if (waited > TIMEOUT) begin
        timeout(job_write ? "write" : "read");
        drop_all();
        return;
      end

      if (!aw_done && awready) begin
        aw_done = 1;
        aw_cycle = axi_cycle;
      end
      if (!w_done && wready) begin
        w_done = 1;
        w_cycle = axi_cycle;
      end
      if (!ar_done && ar_offered && arready) begin
        ar_done = 1;
        job_read_cycle = axi_cycle;
      end
      if (aw_done && w_done && job_write)
        job_write_cycle = (aw_cycle > w_cycle) ? aw_cycle : w_cycle;
      if (!b_done && bvalid && bready_now) begin
        b_done = 1;
        job_write_resp = bresp;
      end
      if (!r_done && rvalid && rready_now) begin
        r_done = 1;
        job_read_data = rdata;
        job_read_resp = rresp;
      end

      step();
      waited++;
      if (job_read && !ar_offered && waited >= job_read_lag) begin
        ar_offered = 1;
        araddr <= job_address;
        arvalid <= 1'b1;
      end
      if (aw_done)
        awvalid <= 1'b0;
      if (w_done)
        wvalid <= 1'b0;
      if (ar_done)
        arvalid <= 1'b0;
      bready_now = !b_done && aw_done && w_done && ready_draw();
      rready_now = !r_done && ar_done && ready_draw();
      bready <= bready_now;
      rready <= rready_now;
    end
    bready <= 1'b0;
    rready <= 1'b0;
    job_completed = 1;
  endtask

  // With read_lag above 0 the read address is offered that many axi_clk cycles after the write's
  task automatic transfer(input bit do_write, input bit do_read, input logic [11:0] address,
                          input logic [31:0] data, output logic [1:0] write_resp, output logic [31:0] read_data,
                          output logic [1:0] read_resp, output longint write_cycle, output longint read_cycle,
                          output bit completed, input int read_lag = 0);
    claim();
    job_write = do_write;
    job_read = do_read;
    job_read_lag = read_lag;
    job_address = address;
    job_data = data;
    job_done = 0;
    job_start = 1;
    while (!job_done)
      @(negedge clk);
    write_resp = job_write_resp;
    read_data = job_read_data;
    read_resp = job_read_resp;
    write_cycle = job_write_cycle;
    read_cycle = job_read_cycle;
    completed = job_completed;
    busy = 0;
  endtask

  initial begin
    job_start = 0;
    job_done = 0;
    forever begin
      @(negedge clk);
      if (job_start) begin
        job_start = 0;
        serve();
        job_done = 1;
      end
    end
  end

  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] resp);
    logic [31:0] unused_data;
    logic [1:0]  unused_resp;
    longint      write_cycle;
    longint      read_cycle;
    bit          completed;
    transfer(1, 0, address, data, resp, unused_data, unused_resp, write_cycle, read_cycle, completed);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    logic [1:0] unused_resp;
    longint     write_cycle;
    longint     read_cycle;
    bit         completed;
    transfer(0, 1, address, '0, unused_resp, data, resp, write_cycle, read_cycle, completed);
  endtask

  // The reset passes a two-flop synchronizer before it clears the output registers, so the outputs
  // are judged from the third edge that samples axi_rst_n low.
  always @(posedge axi_clk) begin
    axi_cycle <= axi_cycle + 1;
    reset_edges <= axi_rst_pin ? 0 : reset_edges + 1;
  end

  initial begin
    errors = 0;
    busy = 0;
    abort = 0;
    random_ready = 0;
    axi_cycle = 0;
    reset_edges = 0;
    ready_state = 32'h1234_5679;
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
    writes_open = 0;
    data_open = 0;
    reads_open = 0;
    saved_bvalid = 0;
    saved_bready = 0;
    saved_bresp = 0;
    saved_rvalid = 0;
    saved_rready = 0;
    saved_rdata = 0;
    saved_rresp = 0;

    // Sampled a little after the driver's edge, so the master's and the slave's signals are those of
    // the same cycle whatever order the processes run in.
    forever begin
      step();
      #0.05;
      if (!axi_rst_pin) begin
        writes_open = 0;
        data_open = 0;
        reads_open = 0;
        if (reset_edges >= 3 && (awready || wready || arready || bvalid || rvalid)) begin
          errors++;
          $display("ERROR axi cycle %0d: AXI4-Lite READY or VALID high %0d axi_clk edges into axi_rst_n (%b%b%b%b%b)",
                   axi_cycle, reset_edges, awready, wready, arready, bvalid, rvalid);
        end
      end else if (checking) begin
        if (saved_bvalid && !saved_bready && (!bvalid || bresp != saved_bresp)) begin
          errors++;
          $display("ERROR axi cycle %0d: write response changed before BREADY", axi_cycle);
        end
        if (saved_rvalid && !saved_rready && (!rvalid || rdata != saved_rdata || rresp != saved_rresp)) begin
          errors++;
          $display("ERROR axi cycle %0d: read response changed before RREADY", axi_cycle);
        end
        if (bvalid && (writes_open <= 0 || data_open <= 0)) begin
          errors++;
          $display("ERROR axi cycle %0d: BVALID without an open write", axi_cycle);
        end
        if (rvalid && reads_open <= 0) begin
          errors++;
          $display("ERROR axi cycle %0d: RVALID without an open read", axi_cycle);
        end

        if (awvalid && awready)
          writes_open++;
        if (wvalid && wready)
          data_open++;
        if (arvalid && arready)
          reads_open++;
        if (bvalid && bready) begin
          writes_open--;
          data_open--;
        end
        if (rvalid && rready)
          reads_open--;
      end
      saved_bvalid = bvalid;
      saved_bready = bready;
      saved_bresp = bresp;
      saved_rvalid = rvalid;
      saved_rready = rready;
      saved_rdata = rdata;
      saved_rresp = rresp;
    end
  end

endmodule

`timescale 1ns / 1ps

// Lookup port driver and response checker
module ifc_tb_lookup (
  input  logic        clk,
  input  longint      cycle,
  input  logic        core_reset_pin,
  input  logic        checking,
  output logic        lu_req_valid,
  output logic [1:0]  lu_req_carrier,
  output logic [7:0]  lu_req_prg,
  input  logic        lu_ready,
  input  logic        lu_rsp_valid,
  input  logic [33:0] lu_rsp_data
);

  // Response checks
  localparam int CHECK_NONE = 0;
  localparam int CHECK_EXACT = 1;
  localparam int CHECK_EITHER = 2;
  localparam int CHECK_VALID = 3;

  typedef struct {
    int          carrier;
    int          prg;
    int          check;
    logic [33:0] expected;
    logic [33:0] alternative;
    int          group;
    longint      due;
    bit          may_be_lost;
    string       tag;
  } request_t;

  request_t pending [$];
  request_t in_flight [$];

  int  errors;
  int  responses;
  int  matched;
  bit  switched [int];

  task automatic request(input int carrier, input int prg, input int check, input logic [33:0] expected,
                         input logic [33:0] alternative = '0, input int group = 0, input string tag = "");
    request_t entry;
    entry.carrier = carrier;
    entry.prg = prg;
    entry.check = check;
    entry.expected = expected;
    entry.alternative = alternative;
    entry.group = group;
    entry.due = 0;
    entry.may_be_lost = 0;
    entry.tag = tag;
    pending.push_back(entry);
  endtask

  task automatic drain(input int limit = 100000);
    int waited;
    waited = 0;
    while ((pending.size() != 0 || in_flight.size() != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      errors++;
      $display("ERROR cycle %0d: lookup requests not served within %0d cycles (%0d waiting)",
               cycle, limit, pending.size());
      pending.delete();
      in_flight.delete();
    end
  endtask

  function automatic void check_response(input request_t entry);
    bit good;
    responses++;
    case (entry.check)
      CHECK_EXACT: good = (lu_rsp_data == entry.expected);
      CHECK_VALID: good = (lu_rsp_data[33] == entry.expected[33]) && (entry.expected[33] || lu_rsp_data == '0);
      CHECK_EITHER: begin
        good = (lu_rsp_data == entry.alternative) ||
               (lu_rsp_data == entry.expected && !switched.exists(entry.group));
        if (lu_rsp_data == entry.alternative)
          switched[entry.group] = 1;
      end
      default: good = 1;
    endcase
    if (good && entry.check != CHECK_NONE)
      matched++;
    if (!good) begin
      errors++;
      if (errors < 40)
        $display("ERROR cycle %0d: %slookup carrier %0d PRG %0d returned %09h, expected %09h%s", cycle,
                 (entry.tag == "") ? "" : {entry.tag, ": "}, entry.carrier, entry.prg, lu_rsp_data, entry.expected,
                 (entry.check == CHECK_EITHER) ? $sformatf(" or %09h", entry.alternative) : "");
    end
  endfunction

  initial begin
    request_t entry;
    lu_req_valid = 1'b0;
    lu_req_carrier = '0;
    lu_req_prg = '0;
    errors = 0;
    responses = 0;
    matched = 0;

    forever begin
      @(negedge clk);

      // Response due in this cycle
      if (!core_reset_pin) begin
        foreach (in_flight[i])
          in_flight[i].may_be_lost = 1;
      end
      if (in_flight.size() != 0 && in_flight[0].due == cycle) begin
        entry = in_flight.pop_front();
        if (lu_rsp_valid && !entry.may_be_lost)
          check_response(entry);
        else if (!entry.may_be_lost) begin
          errors++;
          $display("ERROR cycle %0d: no lookup response four cycles after the request (carrier %0d PRG %0d)",
                   cycle, entry.carrier, entry.prg);
        end
      end else if (checking) begin
        if (lu_rsp_valid) begin
          errors++;
          $display("ERROR cycle %0d: lookup response without a request", cycle);
        end
        if (lu_rsp_data != '0) begin
          errors++;
          if (errors < 40)
            $display("ERROR cycle %0d: lu_rsp_data %09h in a cycle without a response", cycle, lu_rsp_data);
        end
      end

      // Next request
      if (pending.size() != 0) begin
        lu_req_valid <= 1'b1;
        lu_req_carrier <= 2'(pending[0].carrier);
        lu_req_prg <= 8'(pending[0].prg);
        if (lu_ready) begin
          entry = pending.pop_front();
          entry.due = cycle + 4;
          in_flight.push_back(entry);
        end
      end else begin
        lu_req_valid <= 1'b0;
      end
    end
  end

endmodule

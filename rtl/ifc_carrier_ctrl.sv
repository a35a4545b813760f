// Slot controller of one carrier. It takes residual beats from the ingest buffer,
// tracks the slot (latched configuration, expected symbol, PRG and vector position),
// checks every beat and passes it on tagged, to ingest in symbols 0 to 3 and to the
// moment unit in symbols 4 to 13. A bad slot is discarded: residual beats are dropped
// up to the next TLAST and bursts are skipped until one starts with symbol 0. It also
// tells the channel buffer where each slot's channel window opens, kept or dropped.
module ifc_carrier_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  cfg_prg_count,
  input  logic        cfg_half_last,
  input  logic [4:0]  cfg_rank2_threshold,

  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [95:0] beat_data,
  input  logic [3:0]  beat_symbol,
  input  logic        beat_last,
  input  logic        beat_start,

  output logic        acc_valid,
  input  logic        acc_ready,
  output logic [95:0] acc_data,
  output logic [3:0]  acc_symbol,
  output logic [7:0]  acc_prg,
  output logic        acc_first,
  output logic        acc_last,

  output logic        vec_valid,
  input  logic        vec_ready,
  output logic [95:0] vec_data,
  output logic [3:0]  vec_symbol,
  output logic [7:0]  vec_prg,
  output logic        vec_first,
  output logic        vec_last,
  output logic        vec_half,
  output logic        vec_final,
  output logic [7:0]  vec_count,

  output logic        slot_start,
  output logic [7:0]  slot_prg_count,
  output logic [7:0]  slot_prg_last,
  output logic [4:0]  slot_rank2_threshold,
  output logic        discard,
  output logic        moment_discard,
  output logic        slot_tag,

  output logic        window_new,
  output logic        window_zero,
  output logic        window_take,
  output logic        window_drop,
  input  logic        chn_error,

  input  logic        result_valid,
  input  logic        result_last,
  output logic        result_tag,

  input  logic        pwr_sleep_req,
  input  logic        res_tvalid,
  input  logic        chn_tvalid,
  input  logic        res_port_valid,
  input  logic        chn_port_valid,
  input  logic        datapath_idle,
  output logic        pwr_sleep_ack,

  output logic        sts_active,
  output logic        sts_error,
  output logic        sts_slot_done
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,  // between slots, a burst must start with symbol 0
    RUN  = 2'd1,
    DROP = 2'd2,  // dropping residual beats up to TLAST
    SKIP = 2'd3   // after a discard, bursts without symbol 0 are dropped silently
  } state_t;

  state_t      state;
  logic [3:0]  expected_symbol;
  logic [7:0]  prg_index;
  logic [4:0]  vector_index;
  logic        results_pending;
  logic        slot_half_last;
  logic        kept_tag;
  logic        prev_last;
  logic [3:0]  prev_symbol;

  logic        out_valid;
  logic        out_moment;
  logic [95:0] out_data;
  logic [3:0]  out_symbol;
  logic [7:0]  out_prg;
  logic        out_first;
  logic        out_last;
  logic        out_half;
  logic        out_final;
  logic [7:0]  out_count;

  logic        in_run;
  logic        in_idle;
  logic        in_skip;
  logic        waiting;
  logic        run_last_prg;
  logic        run_half_prg;
  logic        run_prg_end;
  logic        run_burst_end;
  logic        run_final;
  logic        run_open;
  logic [3:0]  next_symbol;
  logic [7:0]  next_prg;
  logic [4:0]  next_vector;

  logic        out_free;
  logic        take;
  logic        symbol_zero;
  logic        starting;
  logic        run_good;
  logic        beat_bad;
  logic        channel_bad;
  logic        slot_bad;
  logic        pass;
  logic        moment_hit;
  logic        burst_first;
  logic        results_pending_next;
  state_t      state_next;

  // Slot position, from registers only
  // Every beat-independent term is settled here so that the beat from the ingest
  // buffer, which arrives late behind its read mux, only meets a few gates.
  assign in_run  = state == RUN;
  assign in_idle = state == IDLE;
  assign in_skip = state == SKIP;
  assign waiting = in_idle || in_skip;

  assign run_last_prg  = prg_index == slot_prg_last;
  assign run_half_prg  = slot_half_last && run_last_prg;
  assign run_prg_end   = vector_index == (run_half_prg ? 5'd11 : 5'd23);
  assign run_burst_end = run_prg_end && run_last_prg;
  assign run_final     = run_burst_end && expected_symbol == 4'd13;
  assign run_open      = expected_symbol == 4'd3 && prg_index == 8'd0 && vector_index == 5'd0;
  assign moment_hit    = in_run && expected_symbol >= 4'd4;

  // A passing beat in RUN carries the expected symbol, and a starting beat is
  // symbol 0 at vector 0, which never ends a PRG.
  always_comb begin
    next_symbol = 4'd0;
    next_prg    = 8'd0;
    next_vector = 5'd1;
    if (in_run) begin
      if (run_burst_end) begin
        next_symbol = expected_symbol + 4'd1;
        next_prg    = 8'd0;
        next_vector = 5'd0;
      end else if (run_prg_end) begin
        next_symbol = expected_symbol;
        next_prg    = prg_index + 8'd1;
        next_vector = 5'd0;
      end else begin
        next_symbol = expected_symbol;
        next_prg    = prg_index;
        next_vector = vector_index + 5'd1;
      end
    end
  end

  // Beat checks
  assign out_free   = !out_valid || (out_moment ? vec_ready : acc_ready);
  assign beat_ready = out_free || (state == DROP);
  assign take       = beat_valid && beat_ready;

  assign symbol_zero = beat_symbol == 4'd0;
  assign starting    = waiting && symbol_zero;
  assign run_good    = beat_symbol == expected_symbol && beat_last == run_burst_end;

  assign beat_bad    = take && ((in_run && !run_good)
                             || (in_idle && (!symbol_zero || beat_last))
                             || (in_skip && symbol_zero && beat_last));
  assign channel_bad = chn_error && in_run;
  assign slot_bad    = beat_bad || channel_bad;
  assign pass        = take && (in_run || starting) && !slot_bad;

  // A burst starts after a TLAST, or where TUSER changes inside a drop whose TLAST
  // went missing. Only the drop windows use this.
  assign burst_first = prev_last || beat_symbol != prev_symbol;

  // Slot state
  always_comb begin
    state_next = state;
    if (slot_bad) begin
      if (take && beat_last) begin
        state_next = SKIP;
      end else begin
        state_next = DROP;
      end
    end else if (take) begin
      if (in_run || starting) begin
        if (in_run && run_final) begin
          state_next = IDLE;
        end else begin
          state_next = RUN;
        end
      end else if (beat_last) begin
        state_next = SKIP;
      end else begin
        state_next = DROP;
      end
    end
  end

  always_comb begin
    results_pending_next = results_pending;
    if (slot_bad && moment_hit) begin
      results_pending_next = 1'b0;
    end else if (pass && in_run && run_final) begin
      results_pending_next = 1'b1;
    end else if (result_valid && result_last) begin
      results_pending_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      expected_symbol <= 4'd0;
      prg_index       <= 8'd0;
      vector_index    <= 5'd0;
      results_pending <= 1'b0;
    end else begin
      state           <= state_next;
      results_pending <= results_pending_next;
      if (pass) begin
        expected_symbol <= next_symbol;
        prg_index       <= next_prg;
        vector_index    <= next_vector;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prev_last   <= 1'b1;
      prev_symbol <= 4'd0;
    end else if (take) begin
      prev_last   <= beat_last;
      prev_symbol <= beat_symbol;
    end
  end

  // Slot tags
  // Results carry their slot's tag so that the top can find the kappa thresholds
  // latched for that slot. A new slot takes the tag that the last completed slot
  // does not hold, and a discarded slot's tag is used again, so the two tags in
  // flight always belong to different slots.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_tag <= 1'b0;
      kept_tag <= 1'b0;
    end else begin
      if (pass && starting) begin
        slot_tag <= !kept_tag;
      end
      if (pass && in_run && run_final) begin
        kept_tag <= slot_tag;
      end
    end
  end

  assign result_tag = results_pending ? kept_tag : slot_tag;

  // Configuration latched at the first beat of symbol 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_prg_count       <= 8'd1;
      slot_prg_last        <= 8'd0;
      slot_half_last       <= 1'b0;
      slot_rank2_threshold <= 5'd0;
    end else if (take && starting) begin
      slot_prg_count       <= cfg_prg_count;
      slot_prg_last        <= cfg_prg_count - 8'd1;
      slot_half_last       <= cfg_half_last;
      slot_rank2_threshold <= cfg_rank2_threshold;
    end
  end

  // Strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_start     <= 1'b0;
      discard        <= 1'b0;
      moment_discard <= 1'b0;
      window_new     <= 1'b0;
      window_zero    <= 1'b0;
      window_take    <= 1'b0;
      window_drop    <= 1'b0;
      sts_error      <= 1'b0;
      sts_slot_done  <= 1'b0;
      sts_active     <= 1'b0;
    end else begin
      slot_start     <= pass && starting;
      discard        <= slot_bad;
      moment_discard <= slot_bad && moment_hit;
      sts_error      <= slot_bad;
      sts_slot_done  <= result_valid && result_last;
      sts_active     <= state_next == RUN || state_next == DROP || results_pending_next;

      // Channel windows
      // A slot start marked at the pins and every completed slot begin a new slot
      // for the channel. The running slot keeps its channel beats from the first
      // beat of its symbol 3. A slot that is being dropped drops them from the
      // first beat of its symbol-3 burst, which is where its source offers them.
      window_new  <= (take && beat_start) || (pass && in_run && run_final);
      window_zero <= take && beat_start;
      window_take <= pass && in_run && run_open;
      window_drop <= take && !(pass && in_run)
                  && ((in_run && run_open) || (beat_symbol == 4'd3 && burst_first));
    end
  end

  // Tagged output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_moment <= 1'b0;
    end else if (slot_bad) begin
      out_valid  <= 1'b0;
    end else if (pass) begin
      out_valid  <= 1'b1;
      out_moment <= moment_hit;
    end else if (out_free) begin
      out_valid  <= 1'b0;
    end
  end

  // The payload loads whenever the output is free, not only on a pass, to keep
  // the beat checks off its 120-register enable. Both consumers look at it only
  // while its valid is high. Half, final and count reach only the moment unit,
  // which never sees a starting beat, so they take the RUN values alone.
  always_ff @(posedge clk) begin
    if (out_free && beat_valid) begin
      out_data   <= beat_data;
      out_symbol <= beat_symbol;
      out_prg    <= in_run ? prg_index : 8'd0;
      out_first  <= in_run ? vector_index == 5'd0 : 1'b1;
      out_last   <= in_run && run_prg_end;
      out_half   <= run_half_prg;
      out_final  <= run_final;
      out_count  <= slot_prg_count;
    end
  end

  assign acc_valid  = out_valid && !out_moment;
  assign acc_data   = out_data;
  assign acc_symbol = out_symbol;
  assign acc_prg    = out_prg;
  assign acc_first  = out_first;
  assign acc_last   = out_last;

  assign vec_valid  = out_valid && out_moment;
  assign vec_data   = out_data;
  assign vec_symbol = out_symbol;
  assign vec_prg    = out_prg;
  assign vec_first  = out_first;
  assign vec_last   = out_last;
  assign vec_half   = out_half;
  assign vec_final  = out_final;
  assign vec_count  = out_count;

  // Sleep handshake
  // A TVALID at the pins in the acknowledge cycle would be taken with TREADY still
  // high, so the pins cancel the acknowledge directly. The idle terms are registered
  // a cycle ahead, and a beat taken meanwhile cancels through the port registers, so
  // the late pins meet only the last gate. sleep_hold is kept as a net because ABC
  // times every input from zero and would otherwise put the pins at the far end.
  logic sleep_idle_q;
  (* keep *) logic sleep_hold;

  assign sleep_hold = sleep_idle_q && pwr_sleep_req && !res_port_valid && !chn_port_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sleep_idle_q  <= 1'b0;
      pwr_sleep_ack <= 1'b0;
    end else begin
      sleep_idle_q  <= pwr_sleep_req && datapath_idle && (state == IDLE || state == SKIP)
                    && !results_pending && !out_valid;
      pwr_sleep_ack <= sleep_hold && !res_tvalid && !chn_tvalid;
    end
  end

endmodule

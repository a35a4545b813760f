`timescale 1ns / 1ps

// Residual and channel stream source of one carrier, with its data generator
module ifc_tb_carrier #(
  parameter int CARRIER = 0
) (
  input  logic        clk,
  input  longint      cycle,
  output logic [95:0] res_tdata,
  output logic        res_tvalid,
  input  logic        res_tready,
  output logic        res_tlast,
  output logic [3:0]  res_tuser,
  output logic [95:0] chn_tdata,
  output logic        chn_tvalid,
  input  logic        chn_tready,
  output logic        chn_tlast
);

  localparam int MAX_PRGS = 137;
  localparam int MAX_SLOTS = 64;
  localparam int MAX_BEAT_PLANS = 8;

  // Fault kinds of a slot
  localparam int FAULT_NONE = 0;
  localparam int FAULT_TUSER = 1;
  localparam int FAULT_EARLY_TLAST = 2;
  localparam int FAULT_MISSING_TLAST = 3;
  localparam int FAULT_CHANNEL_TLAST = 4;
  localparam int FAULT_CHANNEL_NO_TLAST = 5;
  localparam int FAULT_BEATS = 8;

  // Channel timing of a slot
  localparam int CHANNEL_IN_PRG = 0;
  localparam int CHANNEL_LATE = 1;
  localparam int CHANNEL_EARLY = 2;
  localparam int CHANNEL_AFTER = 3;

  int errors;

  // Configuration
  int prg_count;
  int half_last;
  int rank_setting;
  int modulation_setting;
  int hshift;
  int yshift;
  int noise_amplitude;
  int diag;
  int antenna3_re;
  int antenna3_im;
  int channel_kind;

  // Random streams
  logic [31:0] data_state;
  logic [31:0] scratch_state;
  logic [31:0] timing_state;
  bit          use_scratch;

  // Slot draws
  int          h_re [MAX_PRGS][4][4];
  int          h_im [MAX_PRGS][4][4];
  int          prg_rank [MAX_PRGS];
  int          prg_modulation [MAX_PRGS];
  int          codes [MAX_PRGS][2][4];
  logic [95:0] channel_words [2][4 * MAX_PRGS];

  // Per-slot plan, set by the test before the slot is sent
  int slot_fault [MAX_SLOTS];
  int slot_fault_symbol [MAX_SLOTS];
  int slot_fault_beat [MAX_SLOTS];
  int slot_channel_mode [MAX_SLOTS];
  int slot_idle_before [MAX_SLOTS];
  int slot_channel_delay [MAX_SLOTS];
  int slot_channel_spacing [MAX_SLOTS];
  int slot_channel_gap [MAX_SLOTS];
  int slot_prg_plan [MAX_SLOTS];
  bit slot_scratch [MAX_SLOTS];
  int case_slot_of [MAX_SLOTS];
  int beat_gap_limit;
  int case_slots;
  int clean_sent;
  logic [31:0] case_seed;

  // Single beats with a planned TUSER and TLAST
  int       beat_plans;
  int       beat_plan_slot [MAX_BEAT_PLANS];
  int       beat_plan_symbol [MAX_BEAT_PLANS];
  int       beat_plan_beat [MAX_BEAT_PLANS];
  bit [3:0] beat_plan_user [MAX_BEAT_PLANS];
  bit       beat_plan_last [MAX_BEAT_PLANS];

  // Progress, read by the test
  int      slots_requested;
  int      slots_sent;
  int      slots_checked;
  bit      slot_abandoned [MAX_SLOTS];
  int      slot_prg_count [MAX_SLOTS];
  longint  first_taken [MAX_SLOTS];
  int      symbol_now;
  int      prg_now;
  bit      sending;
  bit      abandon;
  longint  prg_cycles_max;
  realtime symbol_start_ns [14];
  realtime symbol_end_ns [14];
  longint  symbol3_first [MAX_SLOTS];
  longint  last_wait;
  longint  last_taken;
  longint  first_wait_max;
  int      stalled_beats;
  int      channel_stalls;

  // Channel source state
  // A slot's first residual beat waits until the bursts before it have been taken. A burst that is
  // still pending when the next slot opens its own keeps TVALID, as a stream source must, and the new
  // burst queues behind it.
  int     channel_slot;
  int     channel_parity;
  int     channel_total;
  int     channel_sent;
  int     channel_release;
  int     channel_gap;
  longint channel_next_offer;
  bit     channel_no_last;
  bit     channel_offered;
  longint channel_release_at;
  bit     channel_will_accept;
  bit     queued;
  int     queued_slot;
  int     queued_parity;
  int     queued_total;
  bit     queued_no_last;

  longint next_offer;
  int     starting_slot;
  int     latest_slot;

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  function automatic logic [31:0] next_value();
    if (use_scratch) begin
      scratch_state = xorshift(scratch_state);
      return scratch_state;
    end
    data_state = xorshift(data_state);
    return data_state;
  endfunction

  function automatic int rs(input int bits);
    logic signed [31:0] value;
    value = next_value();
    return int'(value >>> (32 - bits));
  endfunction

  function automatic int rnd(input int k);
    logic [31:0] value;
    value = next_value();
    return int'(value % k);
  endfunction

  function automatic int timing_rnd(input int k);
    timing_state = xorshift(timing_state);
    return int'(timing_state % k);
  endfunction

  function automatic logic [31:0] stream_start(input logic [31:0] seed, input int stream);
    logic [31:0] state;
    state = seed * 32'd2654435761 + 32'd1013904223 * (stream + 1);
    if (state == 0)
      state = 1;
    return state;
  endfunction

  task automatic configure(input logic [31:0] seed, input logic [31:0] bench_seed, input int slots, input int count,
                           input int half,
                           input int rank, input int modulation, input int h_shift, input int y_shift,
                           input int amplitude, input int diag_amplitude, input int a3re, input int a3im,
                           input int kind);
    prg_count = count;
    half_last = half;
    rank_setting = rank;
    modulation_setting = modulation;
    hshift = h_shift;
    yshift = y_shift;
    noise_amplitude = amplitude;
    diag = diag_amplitude;
    antenna3_re = a3re;
    antenna3_im = a3im;
    channel_kind = kind;
    case_seed = seed;
    case_slots = (slots > 0) ? slots : 1;
    clean_sent = 0;
    data_state = stream_start(seed, CARRIER);
    scratch_state = stream_start(seed ^ 32'h5A5A_0F0F, CARRIER + 8);
    timing_state = stream_start(bench_seed, CARRIER + 16);
    use_scratch = 0;
    slots_requested = 0;
    slots_sent = 0;
    slots_checked = 0;
    latest_slot = -1;
    for (int s = 0; s < MAX_SLOTS; s++) begin
      slot_fault[s] = FAULT_NONE;
      slot_fault_symbol[s] = 0;
      slot_fault_beat[s] = 0;
      slot_channel_mode[s] = CHANNEL_IN_PRG;
      slot_idle_before[s] = 0;
      slot_channel_delay[s] = 0;
      slot_channel_spacing[s] = 0;
      slot_channel_gap[s] = 0;
      slot_prg_plan[s] = 0;
      slot_prg_count[s] = count;
      first_taken[s] = -1;
      symbol3_first[s] = -1;
      slot_scratch[s] = 0;
      case_slot_of[s] = -1;
      slot_abandoned[s] = 0;
    end
    beat_gap_limit = 0;
    beat_plans = 0;
    prg_cycles_max = 0;
    first_wait_max = 0;
    stalled_beats = 0;
    channel_stalls = 0;
  endtask

  task automatic plan(input int slot, input int fault, input int symbol, input int beat, input int channel_mode,
                      input int idle, input bit scratch);
    slot_fault[slot] = fault;
    slot_fault_symbol[slot] = symbol;
    slot_fault_beat[slot] = beat;
    slot_channel_mode[slot] = channel_mode;
    slot_idle_before[slot] = idle;
    slot_scratch[slot] = scratch;
  endtask

  // Channel burst released this many cycles after the last residual beat of symbol 3
  task automatic plan_channel_delay(input int slot, input int delay);
    slot_channel_mode[slot] = CHANNEL_LATE;
    slot_channel_delay[slot] = delay;
  endtask

  // Channel burst released this many cycles after the slot's last residual beat. Only a slot that
  // the carrier drops in or before its symbol 3 gets this far without its channel burst.
  task automatic plan_channel_after(input int slot, input int delay);
    slot_channel_mode[slot] = CHANNEL_AFTER;
    slot_channel_delay[slot] = delay;
  endtask

  // Channel beat b of a PRG released at residual beat spacing * b of its symbol 3 interval
  task automatic plan_channel_spacing(input int slot, input int spacing);
    slot_channel_spacing[slot] = spacing;
  endtask

  // Channel beats of the slot offered this many cycles apart
  task automatic plan_channel_gap(input int slot, input int gap);
    slot_channel_gap[slot] = gap;
  endtask

  // One residual beat of the slot sent with this TUSER and TLAST
  task automatic plan_beat(input int slot, input int symbol, input int beat, input logic [3:0] user,
                           input logic last);
    if (beat_plans == MAX_BEAT_PLANS) begin
      errors++;
      $display("ERROR carrier %0d: more than %0d planned beats", CARRIER, MAX_BEAT_PLANS);
      return;
    end
    beat_plan_slot[beat_plans] = slot;
    beat_plan_symbol[beat_plans] = symbol;
    beat_plan_beat[beat_plans] = beat;
    beat_plan_user[beat_plans] = user;
    beat_plan_last[beat_plans] = last;
    beat_plans++;
  endtask

  // PRG count from this slot on
  task automatic plan_count(input int slot, input int count);
    slot_prg_plan[slot] = count;
  endtask

  function automatic int vectors_of(input int p);
    return (half_last != 0 && p == prg_count - 1) ? 12 : 24;
  endfunction

  // Rotation by u^k, odd codes scaled by 181/256 and rounded down
  function automatic void rotate(input int x, input int y, input int k, output int re, output int im);
    case (k & 7)
      0: begin re = x; im = y; end
      1: begin re = ((x - y) * 181) >>> 8; im = ((x + y) * 181) >>> 8; end
      2: begin re = -y; im = x; end
      3: begin re = ((-x - y) * 181) >>> 8; im = ((x - y) * 181) >>> 8; end
      4: begin re = -x; im = -y; end
      5: begin re = ((y - x) * 181) >>> 8; im = ((-x - y) * 181) >>> 8; end
      6: begin re = y; im = -x; end
      default: begin re = ((x + y) * 181) >>> 8; im = ((y - x) * 181) >>> 8; end
    endcase
  endfunction

  // Rotation by -2 pi k / 32, with a cosine table of 256 and each part rounded down
  localparam int COSINE[32] = '{256, 251, 237, 213, 181, 142, 98, 50, 0, -50, -98, -142, -181, -213, -237, -251,
                                -256, -251, -237, -213, -181, -142, -98, -50, 0, 50, 98, 142, 181, 213, 237, 251};

  function automatic void turn(input int x, input int y, input int k, output int re, output int im);
    int cosine;
    int sine;
    cosine = COSINE[k % 32];
    sine = COSINE[(k + 24) % 32];
    re = (x * cosine + y * sine) >>> 8;
    im = (y * cosine - x * sine) >>> 8;
  endfunction

  function automatic logic [95:0] pack(input int re [4], input int im [4]);
    logic [95:0] word;
    for (int a = 0; a < 4; a++) begin
      word[24 * a +: 12] = re[a][11:0];
      word[24 * a + 12 +: 12] = im[a][11:0];
    end
    return word;
  endfunction

  task automatic draw_slot(input int parity);
    int index;
    int m;
    int n;
    int re [4];
    int im [4];
    int beam [4];
    int phase [4];

    for (int p = 0; p < prg_count; p++) begin
      if (channel_kind == 0) begin
        for (int a = 0; a < 4; a++) begin
          for (int b = 0; b < 4; b++) begin
            h_re[p][a][b] = rs(12) >>> hshift;
            h_im[p][a][b] = rs(12) >>> hshift;
          end
        end
      end else begin
        // rank 1: one antenna response, rotated over the ports by the negated codes of a beam
        for (int a = 0; a < 4; a++) begin
          re[a] = rs(12) >>> hshift;
          im[a] = rs(12) >>> hshift;
        end
        if (channel_kind == 2) begin
          // or by port phases in steps of 1/32 of a turn, between the beams
          phase[0] = 0;
          for (int b = 1; b < 4; b++)
            phase[b] = rnd(32);
          for (int a = 0; a < 4; a++)
            for (int b = 0; b < 4; b++)
              turn(re[a], im[a], phase[b], h_re[p][a][b], h_im[p][a][b]);
        end else begin
          index = rnd(32);
          m = index / 4;
          n = index % 4;
          beam = '{0, m, 2 * n, 2 * n + m};
          for (int a = 0; a < 4; a++)
            for (int b = 0; b < 4; b++)
              rotate(re[a], im[a], -beam[b], h_re[p][a][b], h_im[p][a][b]);
        end
      end
      if (diag > 0) begin
        for (int a = 2; a < 4; a++) begin
          for (int b = 0; b < 4; b++) begin
            h_re[p][a][b] = 0;
            h_im[p][a][b] = 0;
          end
        end
      end
      prg_rank[p] = (rank_setting == 0) ? 1 + rnd(2) : rank_setting;
      prg_modulation[p] = (modulation_setting == 4) ? rnd(4) : modulation_setting;
      index = (prg_rank[p] == 1) ? rnd(32) : 32 + rnd(16);

      if (index < 32) begin
        m = index / 4;
        n = index % 4;
      end else begin
        m = (index - 32) / 2;
        n = (index - 32) % 2;
      end
      codes[p][0] = '{0, m % 8, (2 * n) % 8, (2 * n + m) % 8};
      codes[p][1] = '{0, (m + 4) % 8, (2 * n + 4) % 8, (2 * n + m) % 8};

      for (int b = 0; b < 4; b++) begin
        for (int a = 0; a < 4; a++) begin
          re[a] = h_re[p][a][b];
          im[a] = h_im[p][a][b];
        end
        channel_words[parity][4 * p + b] = pack(re, im);
      end
    end
  endtask

  function automatic logic [95:0] draw_vector(input int p, input int position);
    int levels;
    int step;
    int symbol_re;
    int symbol_im;
    int rot_re;
    int rot_im;
    int port_re [4];
    int port_im [4];
    int re [4];
    int im [4];

    // The synthetic residual makes no draws
    if (diag > 0) begin
      re = '{0, 0, 0, antenna3_re};
      im = '{0, 0, 0, antenna3_im};
      re[position % 2] = diag;
      return pack(re, im);
    end

    levels = 2 << prg_modulation[p];
    case (prg_modulation[p])
      0: step = 105;
      1: step = 35;
      2: step = 15;
      default: step = 7;
    endcase

    port_re = '{0, 0, 0, 0};
    port_im = '{0, 0, 0, 0};
    for (int l = 0; l < prg_rank[p]; l++) begin
      symbol_re = (2 * rnd(levels) - (levels - 1)) * step;
      symbol_im = (2 * rnd(levels) - (levels - 1)) * step;
      for (int b = 0; b < 4; b++) begin
        rotate(symbol_re, symbol_im, codes[p][l][b], rot_re, rot_im);
        port_re[b] += rot_re;
        port_im[b] += rot_im;
      end
    end

    for (int a = 0; a < 4; a++) begin
      re[a] = 0;
      im[a] = 0;
      for (int b = 0; b < 4; b++) begin
        re[a] += h_re[p][a][b] * port_re[b] - h_im[p][a][b] * port_im[b];
        im[a] += h_re[p][a][b] * port_im[b] + h_im[p][a][b] * port_re[b];
      end
      re[a] = re[a] >>> yshift;
      im[a] = im[a] >>> yshift;
      if (noise_amplitude > 0) begin
        re[a] += rnd(2 * noise_amplitude + 1) - noise_amplitude;
        im[a] += rnd(2 * noise_amplitude + 1) - noise_amplitude;
      end
      re[a] = (re[a] > 2047) ? 2047 : (re[a] < -2048) ? -2048 : re[a];
      im[a] = (im[a] > 2047) ? 2047 : (im[a] < -2048) ? -2048 : im[a];
    end
    return pack(re, im);
  endfunction

  // Residual beat
  // The beat is offered at a falling edge and taken at the next rising edge when TREADY is high.
  task automatic send_beat(input logic [95:0] data, input logic [3:0] user, input logic last, output bit accepted);
    longint offered;

    accepted = 0;
    do
      @(negedge clk);
    while (cycle < next_offer && !abandon);
    if (abandon)
      return;

    res_tdata <= data;
    res_tuser <= user;
    res_tlast <= last;
    res_tvalid <= 1'b1;
    offered = cycle;
    if (starting_slot >= 0)
      check_first_offer(starting_slot);
    while (!res_tready) begin
      @(negedge clk);
      if (abandon) begin
        res_tvalid <= 1'b0;
        return;
      end
    end

    accepted = 1;
    last_wait = cycle - offered;
    last_taken = cycle + 1;

    // First beat of a slot
    // An early channel burst is offered from the cycle after the pins take this beat, the earliest
    // that the interface allows.
    if (starting_slot >= 0) begin
      latest_slot = starting_slot;
      first_taken[starting_slot] = last_taken;
      if (slot_channel_mode[starting_slot] == CHANNEL_EARLY)
        channel_release_at = last_taken;
      starting_slot = -1;
    end
    next_offer = cycle + 4 + ((beat_gap_limit > 0) ? timing_rnd(beat_gap_limit + 1) : 0);
    @(negedge clk);
    res_tvalid <= 1'b0;
    res_tlast <= 1'b0;
  endtask

  // One residual beat outside any slot, offered from the next falling edge until it is taken
  task automatic lone_beat(input logic [3:0] user, input logic last);
    if (user == 4'd0)
      await_channel(-1);
    @(negedge clk);
    res_tdata <= '0;
    res_tuser <= user;
    res_tlast <= last;
    res_tvalid <= 1'b1;
    if (user == 4'd0)
      check_first_offer(-1);
    while (!res_tready)
      @(negedge clk);
    @(negedge clk);
    res_tvalid <= 1'b0;
    res_tlast <= 1'b0;
  endtask

  // Several beats with one TUSER outside any slot, TLAST on the last
  task automatic lone_burst(input logic [3:0] user, input int beats);
    if (user == 4'd0)
      await_channel(-1);
    for (int b = 0; b < beats; b++) begin
      @(negedge clk);
      res_tdata <= '0;
      res_tuser <= user;
      res_tlast <= (b == beats - 1);
      res_tvalid <= 1'b1;
      if (user == 4'd0 && b == 0)
        check_first_offer(-1);
      while (!res_tready)
        @(negedge clk);
    end
    @(negedge clk);
    res_tvalid <= 1'b0;
    res_tlast <= 1'b0;
  endtask

  task automatic open_channel(input int slot, input int parity, input int total, input bit no_last);
    if (channel_sent < channel_total) begin
      errors++;
      $display("ERROR cycle %0d carrier %0d: channel burst before slot %0d still has %0d beats pending",
               cycle, CARRIER, slot, channel_total - channel_sent);
      if (queued) begin
        errors++;
        $display("ERROR cycle %0d carrier %0d: channel bursts of three slots pending, the oldest withdrawn",
                 cycle, CARRIER);
        channel_sent = channel_total;
        promote_queued();
      end
      queued = 1;
      queued_slot = slot;
      queued_parity = parity;
      queued_total = total;
      queued_no_last = no_last;
      return;
    end
    channel_slot = slot;
    channel_parity = parity;
    channel_total = total;
    channel_sent = 0;
    channel_release = 0;
    channel_no_last = no_last;
    channel_offered = 0;
    channel_release_at = -1;
    channel_gap = slot_channel_gap[slot];
    channel_next_offer = 0;
  endtask

  // A queued burst is late by then, so it is offered whole
  function automatic void promote_queued();
    channel_slot = queued_slot;
    channel_parity = queued_parity;
    channel_total = queued_total;
    channel_sent = 0;
    channel_release = queued_total;
    channel_no_last = queued_no_last;
    channel_offered = 0;
    channel_release_at = -1;
    channel_gap = slot_channel_gap[queued_slot];
    channel_next_offer = 0;
    queued = 0;
  endfunction

  // Channel beats of the slots before this one, offered or queued and not yet taken
  function automatic int channel_owed(input int slot);
    return ((channel_sent < channel_total && channel_slot != slot) ? channel_total - channel_sent : 0) +
           (queued ? queued_total : 0);
  endfunction

  // A slot starts only once the channel bursts before it have been taken in full
  task automatic await_channel(input int slot);
    while (channel_owed(slot) > 0 && !abandon)
      @(negedge clk);
  endtask

  function automatic void check_first_offer(input int slot);
    if (channel_owed(slot) > 0) begin
      errors++;
      $display("ERROR cycle %0d carrier %0d: first beat of slot %0d offered with %0d channel beats of slot %0d %s",
               cycle, CARRIER, slot, channel_owed(slot), channel_slot, "not taken");
    end
  endfunction

  // Beats offered or queued and not yet taken
  function automatic int channel_pending();
    return ((channel_sent < channel_total) ? channel_total - channel_sent : 0) + (queued ? queued_total : 0);
  endfunction

  // The bench's way out after a failure: the source drops its channel bursts as a reset would
  function automatic void withdraw_channel();
    channel_sent = channel_total;
    channel_release = channel_total;
    channel_release_at = -1;
    queued = 0;
  endfunction

  // One slot on the residual stream, with its channel burst released as the plan says
  task automatic send_slot(input int slot);
    int          parity;
    int          mode;
    int          fault;
    int          positions [4];
    int          beat;
    int          channel_beats;
    longint      prg_first;
    longint      previous_first;
    logic [95:0] vector;
    logic [3:0]  user;
    logic        last;
    bit          accepted;
    bit          no_last;

    if (slot_prg_plan[slot] > 0)
      prg_count = slot_prg_plan[slot];
    slot_prg_count[slot] = prg_count;
    first_taken[slot] = -1;
    parity = slot % 2;
    mode = slot_channel_mode[slot];
    fault = slot_fault[slot];
    // The case lists its clean slots only, so the data stream starts over after the last of them
    use_scratch = slot_scratch[slot] || fault != FAULT_NONE;
    if (use_scratch) begin
      case_slot_of[slot] = -1;
    end else begin
      if (clean_sent % case_slots == 0)
        data_state = stream_start(case_seed, CARRIER);
      case_slot_of[slot] = clean_sent % case_slots;
      clean_sent++;
    end
    draw_slot(parity);
    channel_beats = (fault == FAULT_CHANNEL_TLAST) ? slot_fault_beat[slot] + 1 : 4 * prg_count;
    no_last = fault == FAULT_CHANNEL_NO_TLAST;

    symbol3_first[slot] = -1;
    repeat (slot_idle_before[slot])
      @(negedge clk);
    sending = 1;
    await_channel(slot);
    if (mode == CHANNEL_EARLY)
      open_channel(slot, parity, channel_beats, no_last);
    starting_slot = slot;

    for (int symbol = 0; symbol < 14; symbol++) begin
      symbol_now = symbol;
      previous_first = -1;
      beat = 0;
      if (symbol == 3 && mode != CHANNEL_EARLY)
        open_channel(slot, parity, channel_beats, no_last);

      for (int p = 0; p < prg_count; p++) begin
        prg_now = p;
        for (int b = 0; b < 4; b++) begin
          if (vectors_of(p) == 24)
            positions[b] = 4 + 4 * b + timing_rnd(4);
          else
            positions[b] = 1 + 2 * b + timing_rnd(2);
          if (slot_channel_spacing[slot] > 0)
            positions[b] = slot_channel_spacing[slot] * b * vectors_of(p) / 24;
        end

        for (int v = 0; v < vectors_of(p); v++) begin
          vector = draw_vector(p, v);
          if (abandon)
            continue;

          user = 4'(symbol);
          last = (p == prg_count - 1) && (v == vectors_of(p) - 1);
          if (symbol == slot_fault_symbol[slot] && beat == slot_fault_beat[slot]) begin
            if (fault == FAULT_TUSER)
              user = 4'((symbol + 1) % 14);
            if (fault == FAULT_EARLY_TLAST)
              last = 1'b1;
          end
          if (fault == FAULT_MISSING_TLAST && symbol == slot_fault_symbol[slot] && last)
            last = 1'b0;
          for (int k = 0; k < beat_plans; k++) begin
            if (beat_plan_slot[k] == slot && beat_plan_symbol[k] == symbol && beat_plan_beat[k] == beat) begin
              user = beat_plan_user[k];
              last = beat_plan_last[k];
            end
          end

          if (symbol == 3 && mode == CHANNEL_IN_PRG) begin
            for (int b = 0; b < 4; b++) begin
              if (positions[b] == v && channel_release < channel_total)
                channel_release++;
            end
          end
          send_beat(vector, user, last, accepted);
          if (!accepted)
            continue;

          if (symbol == 0 && beat == 0) begin
            if (last_wait > first_wait_max)
              first_wait_max = last_wait;
          end else if (last_wait > 0) begin
            stalled_beats++;
          end
          if (beat == 0)
            symbol_start_ns[symbol] = $realtime;
          symbol_end_ns[symbol] = $realtime;
          if (symbol == 3 && beat == 0)
            symbol3_first[slot] = cycle;
          if (v == 0) begin
            prg_first = cycle;
            if (previous_first >= 0 && prg_first - previous_first > prg_cycles_max)
              prg_cycles_max = prg_first - previous_first;
            previous_first = prg_first;
          end
          beat++;
        end
      end

      // The end of symbol 3 also releases the beats of a burst longer than its slot's count
      if (symbol == 3 && !abandon) begin
        if (mode == CHANNEL_LATE && slot_channel_delay[slot] > 0)
          channel_release_at = cycle + slot_channel_delay[slot];
        else if (mode != CHANNEL_AFTER)
          channel_release = channel_total;
      end
    end
    if (mode == CHANNEL_AFTER && !abandon)
      channel_release_at = cycle + slot_channel_delay[slot];
    starting_slot = -1;

    if (abandon) begin
      channel_sent = channel_total;
      slot_abandoned[slot] = 1;
      abandon = 0;
    end
    use_scratch = 0;
    sending = 0;
    slots_sent++;
  endtask

  // Slots are sent in order, as many as the test has asked for
  initial begin
    slots_requested = 0;
    slots_sent = 0;
    slots_checked = 0;
    forever begin
      @(negedge clk);
      if (slots_requested > slots_sent)
        send_slot(slots_sent);
    end
  end

  // Channel source
  initial begin
    res_tvalid = 1'b0;
    res_tdata = '0;
    res_tlast = 1'b0;
    res_tuser = '0;
    chn_tvalid = 1'b0;
    chn_tdata = '0;
    chn_tlast = 1'b0;
    channel_slot = 0;
    queued_slot = 0;
    channel_total = 0;
    channel_sent = 0;
    channel_release = 0;
    channel_no_last = 0;
    channel_release_at = -1;
    channel_offered = 1;
    channel_gap = 0;
    channel_next_offer = 0;
    channel_will_accept = 0;
    queued = 0;
    abandon = 0;
    starting_slot = -1;
    latest_slot = -1;
    sending = 0;
    errors = 0;
    next_offer = 0;

    forever begin
      @(negedge clk);
      if (channel_will_accept) begin
        if (symbol3_first[channel_slot] < 0 || cycle - 1 < symbol3_first[channel_slot]) begin
          errors++;
          $display("ERROR cycle %0d carrier %0d: channel beat of slot %0d taken before its first beat of symbol 3",
                   cycle - 1, CARRIER, channel_slot);
        end

        // A beat taken after the pins took a later slot's first beat counts for that slot
        if (latest_slot > channel_slot && cycle > first_taken[latest_slot]) begin
          errors++;
          $display("ERROR cycle %0d carrier %0d: channel beat of slot %0d taken after the first beat of slot %0d",
                   cycle - 1, CARRIER, channel_slot, latest_slot);
        end
        channel_sent++;
        if (channel_gap > 0)
          channel_next_offer = cycle + channel_gap - 1;
      end

      if (abandon)
        withdraw_channel();
      if (channel_release_at >= 0 && cycle >= channel_release_at) begin
        channel_release = channel_total;
        channel_release_at = -1;
      end
      if (channel_sent >= channel_total && queued)
        promote_queued();

      if (channel_sent < channel_release && cycle >= channel_next_offer) begin
        // No burst before the cycle after the pins took its slot's first residual beat
        if (!channel_offered) begin
          channel_offered = 1;
          if (first_taken[channel_slot] < 0 || cycle < first_taken[channel_slot]) begin
            errors++;
            $display("ERROR cycle %0d carrier %0d: channel burst of slot %0d offered %s", cycle, CARRIER,
                     channel_slot, "before the cycle after its first residual beat");
          end
        end
        chn_tvalid <= 1'b1;
        chn_tdata <= channel_words[channel_parity][channel_sent];
        chn_tlast <= !channel_no_last && (channel_sent == channel_total - 1);
        channel_will_accept = chn_tready;
        if (!chn_tready)
          channel_stalls++;
      end else begin
        chn_tvalid <= 1'b0;
        chn_tlast <= 1'b0;
        channel_will_accept = 0;
      end
    end
  end

endmodule

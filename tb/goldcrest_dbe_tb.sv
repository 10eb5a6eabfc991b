// ----------------------------------------------------------------------------
// goldcrest_dbe_tb.sv  Self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module goldcrest_dbe_tb;
  import dbe_tb_pkg::*;

  localparam int N            = 5;
  localparam int CYCLE_RING   = 65536;
  localparam int SAMPLE_RING  = 4096;
  localparam int LEVEL_RING   = 256;
  localparam int VECTOR_ROWS  = 4096;
  localparam int FOREVER      = 32'h3fff_ffff;
  localparam int ERROR_LIMIT  = 30;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic              clk_mod;
  logic              rst_mod_n;
  logic              clk_bb;
  logic              rst_bb_n;
  logic              clk_scan;
  logic [32*N-1:0]   mod_code1;
  logic [24*N-1:0]   mod_code2;
  logic [8*N-1:0]    mod_dither;
  logic [8*N-1:0]    mod_level;
  logic [63:0]       bb_out_data;
  logic              bb_out_valid;
  logic              bb_out_ready;
  logic              bb_out_first;
  logic              bb_out_resp;
  logic [31:0]       bb_in_data;
  logic              bb_in_valid;
  logic              bb_in_ready;
  logic [15:0]       scan_in;
  logic [15:0]       scan_out;
  logic              scan_en;
  logic              scan_mode = 1'b0;

  goldcrest_dbe dut (
    .clk_mod      (clk_mod),
    .rst_mod_n    (rst_mod_n),
    .clk_bb       (clk_bb),
    .rst_bb_n     (rst_bb_n),
    .clk_scan     (clk_scan),
    .mod_code1    (mod_code1),
    .mod_code2    (mod_code2),
    .mod_dither   (mod_dither),
    .mod_level    (mod_level),
    .bb_out_data  (bb_out_data),
    .bb_out_valid (bb_out_valid),
    .bb_out_ready (bb_out_ready),
    .bb_out_first (bb_out_first),
    .bb_out_resp  (bb_out_resp),
    .bb_in_data   (bb_in_data),
    .bb_in_valid  (bb_in_valid),
    .bb_in_ready  (bb_in_ready),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode)
  );

  // --------------------------------------------------------------------------
  // Clocks and plusargs
  // --------------------------------------------------------------------------

  real   mod_period    = 6.666;
  real   bb_period     = 10.0;
  bit    mod_clock_run = 1'b1;
  bit    bb_clock_run  = 1'b1;
  string test_name     = "workload";
  int    seed          = 1;
  bit    trace         = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", mod_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    clk_mod = 1'b0;
    forever #(mod_period / 2.0) clk_mod = mod_clock_run ? ~clk_mod : 1'b0;
  end

  initial begin
    clk_bb = 1'b0;
    #(1.3);
    forever #(bb_period / 2.0) clk_bb = bb_clock_run ? ~clk_bb : 1'b0;
  end

  initial begin
    clk_scan = 1'b0;
    forever #(10.0) clk_scan = ~clk_scan;
  end

  assign scan_in = '0;
  assign scan_en = 1'b0;

  // Clock of the clk_mod tree as the root multiplexer selects it
  logic mod_tree_clock;

  assign mod_tree_clock = scan_mode ? clk_scan : clk_mod;

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
    if (error_count == ERROR_LIMIT)
      $display("BENCH FAIL further errors are counted, not printed");
  endfunction

  task automatic finish_run();
    #(1.0);
    if (error_count == 0) begin
      $display("run %s done at %0.1f us", test_name, $realtime / 1000.0);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", error_count, test_name);
    end
    $finish;
  endtask

  // A run that hangs must still end with a verdict
  real watchdog_us = 3000.0;

  initial begin
    #(1.0);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
    finish_run();
  end

  initial begin
    wait (error_count >= ERROR_LIMIT);
    finish_run();
  end

  // Bench random numbers, independent of the simulator's generator
  int unsigned random_state = 0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  // --------------------------------------------------------------------------
  // Reference state
  // --------------------------------------------------------------------------

  int               halfband_taps [31];
  channel_reference reference [N];
  smash_modulator   modulator [N];

  // clk_mod epochs: each clk_mod reset starts a new one
  int          mod_epoch = 0;
  int          edge_count = 0;
  bit          mod_in_reset = 0;
  int          mod_reset_negedges = 0;
  bit          mod_reset_clocked = 0;
  int          current_cycle = 0;
  int          mod_negedges = 0;
  event        mod_tick;

  // Registers as the bench expects them
  int          shadow_weight [N][8];
  int          delay_now [N];
  int          delay_origin [N];
  bit          delay_pending [N];
  int          delay_next [N];
  int          pending_base [N];
  logic [127:0] pending_mask [N];
  int          last_time_seen = 0;

  // Cycle ranges whose reference outputs are not known exactly
  int          unsure_first [N][16];
  int          unsure_last [N][16];
  int          unsure_count [N];

  // Rings indexed by input cycle, CIC output and sample time
  logic [55:0] code_ring [N][CYCLE_RING];
  logic [7:0]  dither_ring [N][CYCLE_RING];
  logic [7:0]  level_ring [N][LEVEL_RING];
  int          sample_ring [2][N][SAMPLE_RING];
  int          sample_count [2];

  // Dither generator model
  logic [22:0] prbs_state [N];
  logic [63:0] first_dither [N];
  int          dither_agreement [N][N];
  int          dither_pairs_counted = 0;

  // Vectors of the reference model
  string       vector_case;
  int          vector_rows = 0;
  int          vector_words = 0;
  logic [32*N:0] vector_code1 [VECTOR_ROWS];
  logic [24*N:0] vector_code2 [VECTOR_ROWS];
  logic [8*N:0]  vector_dither [VECTOR_ROWS];
  logic [8*N:0]  vector_level [VECTOR_ROWS];
  logic [64:0]   vector_bb_out [VECTOR_ROWS];
  bit          vector_playing = 0;
  int          vector_epoch = 0;
  int          vector_words_checked = 0;
  int          vector_levels_checked = 0;

  // Counters for the run summary
  int          levels_checked = 0;
  int          lanes_checked = 0;
  int          dither_words_checked = 0;

  // --------------------------------------------------------------------------
  // Reference tasks
  // --------------------------------------------------------------------------

  function automatic int open_unsure(int channel, int first);
    int index;
    index = unsure_count[channel] % 16;
    unsure_first[channel][index] = first;
    unsure_last[channel][index] = FOREVER;
    unsure_count[channel]++;
    return index;
  endfunction

  function automatic void close_unsure(int channel, int index, int last);
    unsure_last[channel][index] = last;
  endfunction

  function automatic bit cycles_certain(int channel, int first, int last);
    int live;
    live = (unsure_count[channel] < 16) ? unsure_count[channel] : 16;
    for (int i = 0; i < live; i++)
      if (!(last < unsure_first[channel][i] || first > unsure_last[channel][i])) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit sample_known(int channel, int t, int parity);
    if (t < 0) return 1'b1;
    if (t >= sample_count[parity]) return 1'b0;
    if (t < sample_count[parity] - SAMPLE_RING + 64) return 1'b0;
    if (parity != (mod_epoch & 1)) return 1'b1;
    return cycles_certain(channel, 2 * t - 33, 2 * t + 1);
  endfunction

  function automatic int sample_value(int channel, int t, int parity);
    if (t < 0) return 0;
    return sample_ring[parity][channel][t % SAMPLE_RING];
  endfunction

  function automatic void fixed_expect(int channel, int delay, int origin, int t, int parity,
                                       output int value, output bit known);
    if (t < origin + delay) begin
      value = 0;
      known = 1'b1;
    end else begin
      value = sample_value(channel, t - delay, parity);
      known = sample_known(channel, t - delay, parity);
    end
  endfunction

  // Expected lane when no delay change is pending
  function automatic void lane_expect(int channel, int t, int parity, output int value,
                                      output bit known);
    if (delay_pending[channel]) begin
      value = 0;
      known = 1'b0;
    end else begin
      fixed_expect(channel, delay_now[channel], delay_origin[channel], t, parity, value, known);
    end
  endfunction

  function automatic void check_lane(int channel, int t, int parity, int observed);
    int           value;
    bit           known;
    logic [127:0] survivors;
    int           highest;

    if (!delay_pending[channel]) begin
      fixed_expect(channel, delay_now[channel], delay_origin[channel], t, parity, value, known);
      if (known) begin
        lanes_checked++;
        if (value != observed)
          fail($sformatf("bb_out channel %0d time %0d: expected %0d, seen %0d", channel, t,
                         value, observed));
      end
      return;
    end

    // Delay change in flight: keep the start samples that fit every lane so far
    survivors = '0;
    highest = -1;
    for (int i = 0; i < 128; i++) begin
      if (pending_mask[channel][i]) begin
        int start;
        start = pending_base[channel] + i;
        if (t < start)
          fixed_expect(channel, delay_now[channel], delay_origin[channel], t, parity, value, known);
        else
          fixed_expect(channel, delay_next[channel], start, t, parity, value, known);
        if (!known || value == observed) begin
          survivors[i] = 1'b1;
          highest = i;
        end
      end
    end
    lanes_checked++;
    if (survivors == '0) begin
      fail($sformatf("bb_out channel %0d time %0d: value %0d fits no start of delay %0d",
                     channel, t, observed, delay_next[channel]));
      delay_pending[channel] = 1'b0;
      delay_now[channel] = delay_next[channel];
      delay_origin[channel] = 0;
      return;
    end
    pending_mask[channel] = survivors;
    if (t >= pending_base[channel] + highest + delay_next[channel]) begin
      delay_pending[channel] = 1'b0;
      delay_now[channel] = delay_next[channel];
      delay_origin[channel] = pending_base[channel] + highest;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  typedef enum int {
    STIMULUS_RANDOM,
    STIMULUS_SAME,
    STIMULUS_TWO_STEP,
    STIMULUS_MODULATOR,
    STIMULUS_CORRELATOR,
    STIMULUS_PULSES
  } stimulus_t;

  stimulus_t  stimulus = STIMULUS_RANDOM;
  real        tone_amplitude = 0.0;
  real        tone_offset = 0.0;
  int         tone_step = 0;
  real        sine_table [4096];
  real        quantizer_weight = 256.0;
  int         pulse_period = 54;
  int         pulse_width = 38;
  bit [N-1:0] modulated = '1;
  int         round_trip = 19;

  function automatic bit dither_bit(int channel, int n);
    if (n < 0) return 1'b0;
    return dither_ring[channel][(n / 8) % CYCLE_RING][n % 8];
  endfunction

  // --------------------------------------------------------------------------
  // Correlator model
  // --------------------------------------------------------------------------

  // Every accumulator is predicted exactly and steered to a target of known sign, which
  // makes a small error in the terms flip a weight step. Codes are held at zero around each
  // write that starts, stops or realigns a bank and around each period end, because the
  // edge at which such an event lands is known only to a few cycles.
  localparam int BANK_PERIOD   = 65536;
  localparam int SUM_TARGET    = 12000;
  localparam int SUM_BAND      = 6000;
  localparam int SILENT_MARGIN = 24;

  bit          bank_active [N];
  bit          bank_quiet [N];
  int          bank_align [N];
  int          bank_step [N];
  int          bank_issued [N];
  int          bank_applied [N];
  int          bank_periods [N];
  longint      bank_sum [N][8];
  int          step_outcomes [5];     // down, up, to 0, to 4095, held

  // Each sum changes sign from one period to the next, so a bias either way is seen
  function automatic int target_sign(int channel, int phase);
    return ((phase + bank_periods[channel]) % 2 == 0) ? 1 : -1;
  endfunction

  // x has the target's sign in a channel's first period and the opposite sign in its second.
  // A dither bit stuck at either value then moves some sum across zero.
  function automatic int sample_polarity(int channel, int phase);
    if (bank_periods[channel] % 2 == 0) return target_sign(channel, phase);
    return -target_sign(channel, phase);
  endfunction

  function automatic bit bank_silent(int channel, int cycle);
    if (bank_quiet[channel]) return 1'b1;
    if (!bank_active[channel]) return 1'b0;
    for (int k = 1; k <= 3; k++)
      if (cycle >= bank_issued[channel] + k * BANK_PERIOD - SILENT_MARGIN &&
          cycle <= bank_applied[channel] + k * BANK_PERIOD + SILENT_MARGIN)
        return 1'b1;
    return 1'b0;
  endfunction

  // Period end inside the silent window: step every weight as the specification's rule says
  function automatic void bank_period_end(int channel);
    for (int p = 0; p < 8; p++) begin
      int weight;
      int outcome;
      weight = shadow_weight[channel][p];
      if (bank_sum[channel][p] > 0) begin
        weight -= bank_step[channel];
        outcome = 0;
        if (weight < 0) begin
          weight = 0;
          outcome = 2;
        end
      end else if (bank_sum[channel][p] < 0) begin
        weight += bank_step[channel];
        outcome = 1;
        if (weight > 4095) begin
          weight = 4095;
          outcome = 3;
        end
      end else begin
        outcome = 4;
      end
      step_outcomes[outcome]++;
      if (trace)
        $display("trace correlator channel %0d period %0d phase %0d: sum %0d, weight %0d to %0d",
                 channel, bank_periods[channel], p, bank_sum[channel][p],
                 shadow_weight[channel][p], weight);
      shadow_weight[channel][p] = weight;
      bank_sum[channel][p] = 0;
    end
    bank_periods[channel]++;
  endfunction

  function automatic void bank_cycle_begin(int cycle);
    for (int c = 0; c < N; c++)
      if (bank_active[c] && cycle == bank_issued[c] + (bank_periods[c] + 1) * BANK_PERIOD)
        bank_period_end(c);
  endfunction

  // Codes of one phase: x of the required sign that keeps the sum near its target
  function automatic void correlator_codes(int channel, int phase, int cycle,
                                           logic [7:0] next_word, output logic [3:0] first,
                                           output logic [2:0] second);
    int     n;
    int     sign;
    int     weight;
    int     polarity;
    longint target;
    longint distance;

    first = 4'd8;
    second = 3'd4;
    if (bank_silent(channel, cycle)) return;
    if (!bank_active[channel]) begin
      {second, first} = 7'(next_random());
      return;
    end

    // One phase of channel 4 carries no signal in its first period, for a sum of exactly zero
    if (channel == 4 && phase == 7 && bank_periods[channel] == 0) return;

    n = 8 * cycle + phase - bank_align[channel];
    if (n >= 8 * cycle) sign = next_word[n - 8 * cycle] ? 1 : -1;
    else sign = dither_bit(channel, n) ? 1 : -1;
    weight = shadow_weight[channel][phase];
    polarity = sample_polarity(channel, phase);
    target = longint'(target_sign(channel, phase)) * SUM_TARGET;
    distance = bank_sum[channel][phase] - target;
    if (distance < 0) distance = -distance;

    for (int attempt = 0; attempt < 6; attempt++) begin
      logic [6:0] raw;
      int         x;
      longint     after;
      raw = 7'(next_random());
      x = recombine(raw[3:0], raw[6:4], weight);
      if (x * polarity < 0) continue;
      after = bank_sum[channel][phase] + sign * x - target;
      if (after < 0) after = -after;
      if (after <= SUM_BAND || after < distance) begin
        first = raw[3:0];
        second = raw[6:4];
        bank_sum[channel][phase] += sign * x;
        return;
      end
    end
  endfunction

  function automatic void make_codes(int cycle, output logic [32*N-1:0] code1,
                                     output logic [24*N-1:0] code2);
    logic [6:0] common_codes [8];
    logic [7:0] next_word [N];
    for (int p = 0; p < 8; p++) common_codes[p] = 7'(next_random());
    if (stimulus == STIMULUS_CORRELATOR) begin
      bank_cycle_begin(cycle);
      for (int c = 0; c < N; c++) begin
        logic [30:0] advanced;
        advanced = prbs_advance(prbs_state[c]);
        next_word[c] = advanced[30:23];
      end
    end
    for (int c = 0; c < N; c++) begin
      for (int p = 0; p < 8; p++) begin
        logic [3:0] first;
        logic [2:0] second;
        case (stimulus)
          STIMULUS_SAME: begin
            first = common_codes[p][3:0];
            second = common_codes[p][6:4];
          end
          STIMULUS_TWO_STEP: begin
            real target;
            int  coarse;
            int  fine;
            target = tone_offset + tone_amplitude *
                     sine_table[(tone_step * (8 * cycle + p) + 456 * c) & 4095];
            coarse = int'($floor(target / 2048.0 + 0.5));
            if (coarse > 7) coarse = 7;
            if (coarse < -8) coarse = -8;
            fine = int'($floor((target - 2048.0 * coarse) / quantizer_weight + 0.5));
            if (fine > 3) fine = 3;
            if (fine < -4) fine = -4;
            first = 4'(coarse + 8);
            second = 3'(fine + 4);
          end
          STIMULUS_MODULATOR: if (modulated[c]) begin
            real input_value;
            input_value = tone_offset + tone_amplitude *
                          sine_table[(tone_step * (8 * cycle + p) + 456 * c) & 4095];
            modulator[c].step(input_value, dither_bit(c, 8 * cycle + p - round_trip), p, first,
                              second);
          end else begin
            {second, first} = 7'(next_random());
          end
          STIMULUS_CORRELATOR:
            correlator_codes(c, p, cycle, next_word[c], first, second);
          // Largest codes for pulse_width of every pulse_period samples, smallest otherwise,
          // with a different alignment in each channel
          STIMULUS_PULSES: begin
            if ((8 * cycle + p + 11 * c) % pulse_period < pulse_width) begin
              first = 4'd15;
              second = 3'd7;
            end else begin
              first = 4'd0;
              second = 3'd0;
            end
          end
          default: begin
            logic [6:0] raw;
            raw = 7'(next_random());
            first = raw[3:0];
            second = raw[6:4];
          end
        endcase
        code1[(8 * c + p) * 4 +: 4] = first;
        code2[(8 * c + p) * 3 +: 3] = second;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // clk_mod side: dither, level and codes at every falling edge
  // --------------------------------------------------------------------------

  function automatic void begin_mod_epoch();
    int parity;
    mod_epoch++;
    parity = mod_epoch & 1;
    sample_count[parity] = 0;
    for (int c = 0; c < N; c++) begin
      reference[c].clear();
      prbs_state[c] = dbe_pkg::PRBS_SEED[c];
      for (int p = 0; p < 8; p++) shadow_weight[c][p] = WEIGHT_RESET;
      delay_now[c] = 0;
      delay_origin[c] = 0;
      delay_pending[c] = 1'b0;
      unsure_count[c] = 0;
    end
  endfunction

  function automatic void mod_cycle_step(int edge_index);
    logic [32*N-1:0] code1;
    logic [24*N-1:0] code2;
    int              cycle;
    int              parity;

    parity = mod_epoch & 1;

    // Dither presented after this edge
    for (int c = 0; c < N; c++) begin
      logic [7:0] word;
      word = mod_dither[8 * c +: 8];
      if ($isunknown(word)) begin
        fail($sformatf("mod_dither channel %0d unknown after edge e%0d", c, edge_index));
      end else if (edge_index < 3) begin
        if (word != 8'h00)
          fail($sformatf("mod_dither channel %0d is %02h after edge e%0d, still in reset", c,
                         word, edge_index));
      end else begin
        logic [7:0] expected;
        int         index;
        index = edge_index - 3;
        {expected, prbs_state[c]} = prbs_advance(prbs_state[c]);
        dither_words_checked++;
        if (word != expected)
          fail($sformatf("mod_dither channel %0d word %0d: expected %02h, seen %02h", c, index,
                         expected, word));
        dither_ring[c][index % CYCLE_RING] = word;
        if (index < 8) first_dither[c][8 * index +: 8] = word;
        if (index == 7 && (first_dither[c] == '0 || first_dither[c] == '1))
          fail($sformatf("mod_dither channel %0d does not toggle after reset", c));
        if (vector_playing && index < vector_rows &&
            word != vector_dither[index][8 * c +: 8])
          fail($sformatf("mod_dither channel %0d word %0d differs from %s vectors", c, index,
                         vector_case));
      end
    end
    if (edge_index == 11) begin
      for (int a = 0; a < N; a++)
        for (int b = a + 1; b < N; b++)
          if (first_dither[a] == first_dither[b])
            fail($sformatf("channels %0d and %0d start with the same dither", a, b));
    end
    if (edge_index >= 3 && dither_pairs_counted < 65536) begin
      for (int a = 0; a < N; a++)
        for (int b = a + 1; b < N; b++)
          dither_agreement[a][b] += 8 - 2 * $countones(mod_dither[8 * a +: 8] ^
                                                       mod_dither[8 * b +: 8]);
      dither_pairs_counted += 8;
    end

    // Level word presented eight edges after its capture edge
    for (int c = 0; c < N; c++) begin
      logic [7:0] level;
      level = mod_level[8 * c +: 8];
      if ($isunknown(level)) begin
        fail($sformatf("mod_level channel %0d unknown after edge e%0d", c, edge_index));
      end else if (edge_index < 11) begin
        if (level != 8'h00)
          fail($sformatf("mod_level channel %0d is %0d after edge e%0d, before output 0", c,
                         level, edge_index));
      end else begin
        int output_index;
        output_index = edge_index - 11;
        if (cycles_certain(c, output_index - 3, output_index)) begin
          levels_checked++;
          if (level != level_ring[c][output_index % LEVEL_RING])
            fail($sformatf("mod_level channel %0d output %0d: expected %0d, seen %0d", c,
                           output_index, level_ring[c][output_index % LEVEL_RING], level));
        end
        if (vector_playing && output_index < vector_rows) begin
          vector_levels_checked++;
          if (level != vector_level[output_index][8 * c +: 8])
            fail($sformatf("mod_level channel %0d output %0d: %s vectors give %0d, seen %0d", c,
                           output_index, vector_case, vector_level[output_index][8 * c +: 8],
                           level));
        end
      end
    end

    // Codes captured at the next edge
    cycle = edge_index - 2;
    if (vector_playing && cycle >= 0 && cycle < vector_rows) begin
      code1 = vector_code1[cycle][32 * N - 1:0];
      code2 = vector_code2[cycle][24 * N - 1:0];
    end else begin
      make_codes(cycle, code1, code2);
    end
    mod_code1 = code1;
    mod_code2 = code2;

    if (cycle >= 0) begin
      for (int c = 0; c < N; c++) begin
        int          x [8];
        longint      cic_output;
        bit          has_sample;
        int          sample;
        logic [55:0] raw;
        for (int p = 0; p < 8; p++) begin
          x[p] = recombine(code1[(8 * c + p) * 4 +: 4], code2[(8 * c + p) * 3 +: 3],
                           shadow_weight[c][p]);
          raw[7 * p +: 7] = {code2[(8 * c + p) * 3 +: 3], code1[(8 * c + p) * 4 +: 4]};
        end
        code_ring[c][cycle % CYCLE_RING] = raw;
        reference[c].push(x, cic_output, has_sample, sample);
        level_ring[c][cycle % LEVEL_RING] = level_of(cic_output);
        if (has_sample) sample_ring[parity][c][(cycle / 2) % SAMPLE_RING] = sample;
      end
      if (cycle % 2 == 1) sample_count[parity] = cycle / 2 + 1;
    end
    current_cycle = cycle;
  endfunction

  // Scan mode holds the internal resets inactive, so the pin is ignored there
  always @(posedge mod_tree_clock) begin
    if (rst_mod_n || scan_mode) edge_count++;
    else edge_count = 0;
  end

  always @(negedge mod_tree_clock) begin
    mod_negedges++;
    if (!rst_mod_n && !scan_mode) begin
      logic [32*N-1:0] code1;
      logic [24*N-1:0] code2;
      mod_reset_negedges++;
      if (!mod_in_reset) begin
        mod_in_reset = 1'b1;
        begin_mod_epoch();
      end
      // An assertion between running edges clears the outputs before the next rising edge
      if (mod_reset_negedges >= 2 || mod_reset_clocked) begin
        if (mod_dither !== '0) fail($sformatf("mod_dither is %h in reset", mod_dither));
        if (mod_level !== '0) fail($sformatf("mod_level is %h in reset", mod_level));
      end
      make_codes(-3, code1, code2);
      mod_code1 = code1;
      mod_code2 = code2;
      current_cycle = -3;
    end else begin
      mod_reset_negedges = 0;
      mod_reset_clocked = 1'b0;
      mod_in_reset = 1'b0;
      mod_cycle_step(edge_count);
    end
    ->mod_tick;
  end

  // --------------------------------------------------------------------------
  // Stream scoreboard
  // --------------------------------------------------------------------------

  // After a clk_mod reset the stream restarts at time 0, or at a later group boundary when
  // a held word delayed the flush beyond the first samples
  typedef enum int {
    RESTART_NONE,
    RESTART_MOD,
    RESTART_LATE,
    RESTART_BB
  } restart_t;

  int          stream_epoch = 0;
  int          stream_next = 0;
  int          group_words = 0;
  restart_t    stream_restart = RESTART_MOD;
  int          dropped_groups = 0;
  int          data_words = 0;
  int          groups_seen = 0;
  int          old_epoch_until = 0;
  bit          old_epoch_word = 0;
  bit          late_restart = 0;
  bit          bb_reset_after_mod = 0;
  int          flush_edge = 0;
  int          resume_edge = 0;
  int          bb_negedges = 0;

  // Read in flight
  bit          read_waiting = 0;
  logic [7:0]  read_tag = '0;
  logic [15:0] read_address = '0;
  bit          read_answered = 0;
  logic [31:0] read_data = '0;
  int          read_status = 0;
  bit          stale_response_allowed = 0;
  // A read whose response the clk_bb side may still present before it sees a clk_mod reset
  bit          late_response_allowed = 0;
  logic [7:0]  late_tag = '0;
  logic [15:0] late_address = '0;
  int          late_responses = 0;

  // Request completion in clk_bb edges, as simulated with the nominal clocks
  localparam int WRITE_READY_EDGES = 9;
  localparam int READ_READY_EDGES  = 1;

  bit          packet_data_next = 0;
  bit          request_reset_seen = 0;
  int          write_ready_due = 0;
  int          read_ready_due = 0;

  // A reset ends the request in flight, so its completion is not timed
  always @(negedge rst_mod_n or negedge rst_bb_n) begin
    request_reset_seen = 1'b1;
    write_ready_due = 0;
    read_ready_due = 0;
  end

  int          zero_run [N];
  int          longest_zero_run [N];

  // Throughput window
  real         window_start = 0.0;
  real         window_end = 0.0;
  int          window_words = 0;

  function automatic int lane_value(logic [63:0] word, int lane);
    return int'($signed(word[16 * lane +: 16]));
  endfunction

  // Does the first word of a group match sample time start on the lanes known?
  function automatic bit group_fits(logic [63:0] word, int start, int parity, output bit evidence);
    evidence = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      int value;
      bit known;
      if (lane >= N) break;
      lane_expect(lane % N, start + lane / N, parity, value, known);
      if (known) begin
        if (value != lane_value(word, lane)) return 1'b0;
        evidence = 1'b1;
      end
    end
    return 1'b1;
  endfunction

  function automatic void check_word(logic [63:0] word, int word_index, int start, int parity);
    for (int lane = 0; lane < 4; lane++) begin
      int q;
      int channel;
      int value;
      q = 4 * word_index + lane;
      channel = q % N;
      value = lane_value(word, lane);
      check_lane(channel, start + q / N, parity, value);
      zero_run[channel] = (value == 0) ? zero_run[channel] + 1 : 0;
      if (zero_run[channel] > longest_zero_run[channel])
        longest_zero_run[channel] = zero_run[channel];
    end
    last_time_seen = start + (4 * word_index + 3) / N;

    // Vector rows are the words in stream order from group 0
    if (vector_playing && stream_epoch == vector_epoch) begin
      int row;
      row = (start / 4) * N + word_index;
      if (row < vector_words) begin
        vector_words_checked++;
        if (word != vector_bb_out[row][63:0])
          fail($sformatf("bb_out word %0d: %s vectors give %h, seen %h", row, vector_case,
                         vector_bb_out[row][63:0], word));
      end
    end
  endfunction

  // Words presented before the clk_bb side saw a clk_mod reset still belong to the old epoch
  function automatic void follow_epoch();
    if (stream_epoch != mod_epoch && !(old_epoch_word || bb_negedges <= old_epoch_until)) begin
      stream_epoch = mod_epoch;
      stream_restart = (late_restart || bb_reset_after_mod) ? RESTART_LATE : RESTART_MOD;
      group_words = 0;
    end
    if (old_epoch_word && late_restart) flush_edge = edge_count;
    old_epoch_word = 1'b0;
  endfunction

  function automatic void take_data_word(logic [63:0] word, logic first);
    int parity;
    int start;

    data_words++;
    if ($realtime >= window_start && $realtime < window_end) window_words++;
    follow_epoch();
    parity = stream_epoch & 1;

    if (!first) begin
      if (group_words == 0 || group_words >= N || stream_restart != RESTART_NONE) begin
        fail($sformatf("bb_out word without bb_out_first where a group must start: %h", word));
        return;
      end
      check_word(word, group_words, stream_next, parity);
      group_words++;
      return;
    end

    if (group_words != 0 && group_words < N && stream_restart == RESTART_NONE)
      fail($sformatf("bb_out group cut after %0d of %0d words", group_words, N));

    // Sample time of the new group
    case (stream_restart)
      RESTART_MOD: begin
        start = 0;
        if (sample_count[parity] == 0)
          fail("bb_out group arrived before any sample was produced");
      end
      RESTART_BB, RESTART_LATE: begin
        bit evidence;
        bit found;
        found = 1'b0;
        start = (stream_restart == RESTART_LATE) ? 0 : ((last_time_seen + 4) / 4) * 4;
        while (start < sample_count[parity]) begin
          if (group_fits(word, start, parity, evidence) && evidence) begin
            found = 1'b1;
            break;
          end
          start += 4;
        end
        if (!found) begin
          fail($sformatf("bb_out group %h after a flush fits no group boundary", word));
          start = (stream_restart == RESTART_LATE) ? 0 : ((last_time_seen + 4) / 4) * 4;
        end

        // Groups written before the flush must not reach the link
        if (dbe_pkg::SAMPLE_LATENCY + 2 * (start + 3) + 8 < flush_edge)
          fail($sformatf("group of time %0d, written before the flush at edge %0d, was sent",
                         start, flush_edge));

        // Nor may a group that starts before the flush could end. Two edges of slack cover
        // the estimate of when its first sample was produced.
        if (stream_restart == RESTART_BB && dbe_pkg::SAMPLE_LATENCY + 2 * start + 2 < resume_edge)
          fail($sformatf("group of time %0d, produced before the flush could end at edge %0d, sent",
                         start, resume_edge));
      end
      default: begin
        bit evidence;
        bit found;
        int first_try;
        found = 1'b0;
        start = stream_next + 4;
        first_try = start;
        while (start < sample_count[parity]) begin
          if (group_fits(word, start, parity, evidence)) begin
            found = 1'b1;
            break;
          end
          start += 4;
        end
        if (!found) begin
          fail($sformatf("bb_out group %h fits no later group (next expected time %0d)", word,
                         first_try));
          start = first_try;
        end
        dropped_groups += (start - first_try) / 4;
      end
    endcase

    stream_restart = RESTART_NONE;
    stream_next = start;
    groups_seen++;
    check_word(word, 0, start, parity);
    group_words = 1;
  endfunction

  function automatic void take_response(logic [63:0] word, logic first);
    logic [7:0]  tag;
    int          status;
    logic [15:0] address;
    tag = word[63:56];
    status = int'(word[55:48]);
    address = word[47:32];
    follow_epoch();
    if (first) fail($sformatf("read response %h carries bb_out_first", word));
    if (group_words != 0 && group_words < N)
      fail($sformatf("read response %h inside a group after %0d words", word, group_words));
    if (stale_response_allowed) begin
      stale_response_allowed = 1'b0;
      if (!read_waiting) return;
    end
    if (late_response_allowed && bb_negedges <= old_epoch_until && tag == late_tag &&
        address == late_address) begin
      late_response_allowed = 1'b0;
      late_responses++;
      return;
    end
    if (!read_waiting || tag != read_tag || address != read_address) begin
      fail($sformatf("unexpected read response %h (waiting %0d, tag %02h, address %04h)", word,
                     read_waiting, read_tag, read_address));
      return;
    end
    if (status != STATUS_OK && word[31:0] != 0)
      fail($sformatf("read response %h with status %0d carries data", word, status));
    read_answered = 1'b1;
    read_waiting = 1'b0;
    if (!request_reset_seen) read_ready_due = bb_negedges + READ_READY_EDGES + 1;
    read_data = word[31:0];
    read_status = status;
  endfunction

  // --------------------------------------------------------------------------
  // clk_bb side: link driver and monitor at every falling edge
  // --------------------------------------------------------------------------

  typedef enum int {
    READY_ALWAYS,
    READY_NEVER,
    READY_RANDOM
  } ready_policy_t;

  ready_policy_t ready_policy = READY_ALWAYS;
  int            ready_percent = 100;

  logic [31:0] inbound_queue [$];
  bit          inbound_last [$];
  bit          inbound_taken = 0;
  int          inbound_accepts = 0;
  bit          request_closing = 0;
  bit          request_open_read = 0;

  logic [63:0] held_data = '0;
  logic        held_first = '0;
  logic        held_resp = '0;
  bit          held = 0;
  int          bb_reset_negedges = 0;
  bit          bb_reset_clocked = 0;
  int          mod_reset_bb_negedges = 0;
  int          bb_since_release = 0;
  int          bb_since_mod_release = 0;
  int          words_taken = 0;
  event        bb_tick;

  function automatic void check_completion();
    if (write_ready_due != 0) begin
      if (bb_negedges < write_ready_due && bb_in_ready === 1'b1) begin
        fail($sformatf("bb_in_ready rose %0d clk_bb cycles after a write data word, not %0d",
                       WRITE_READY_EDGES - (write_ready_due - bb_negedges),
                       WRITE_READY_EDGES));
        write_ready_due = 0;
      end else if (bb_negedges == write_ready_due) begin
        if (bb_in_ready !== 1'b1)
          fail($sformatf("bb_in_ready still low %0d clk_bb cycles after a write data word",
                         WRITE_READY_EDGES));
        write_ready_due = 0;
      end
    end
    if (read_ready_due != 0) begin
      if (bb_in_ready === 1'b1) begin
        read_ready_due = 0;
      end else if (bb_negedges >= read_ready_due) begin
        fail($sformatf("bb_in_ready low for more than %0d clk_bb cycle after the read response",
                       READ_READY_EDGES));
        read_ready_due = 0;
      end
    end
  endfunction

  function automatic void inbound_flush();
    if (inbound_taken) inbound_accepts++;
    inbound_queue.delete();
    inbound_last.delete();
    inbound_taken = 1'b0;
    bb_in_valid = 1'b0;
  endfunction

  always @(negedge clk_bb) begin
    bit transfer;
    bb_negedges++;

    // Inbound word accepted at the last rising edge
    if (inbound_taken) begin
      if (inbound_last.size() != 0 && inbound_last[0]) request_closing = 1'b1;
      else if (rst_bb_n && rst_mod_n && bb_in_ready !== 1'b1)
        fail("bb_in_ready fell after a write header or a no-operation word");
      void'(inbound_queue.pop_front());
      void'(inbound_last.pop_front());
      inbound_accepts++;
    end else if (request_closing) begin
      request_closing = 1'b0;
    end
    if (request_closing && rst_bb_n && rst_mod_n) begin
      if (bb_in_ready !== 1'b0)
        fail("bb_in_ready still high after the last word of a request");
    end

    check_completion();

    // Resets
    if (!rst_bb_n) begin
      packet_data_next = 1'b0;
      bb_reset_negedges++;
      bb_since_release = 0;
      held = 1'b0;
      // rst_bb_n clears both at once, before the next rising edge
      if (bb_reset_negedges >= 2 || bb_reset_clocked) begin
        if (bb_out_valid !== 1'b0) fail("bb_out_valid high while rst_bb_n is asserted");
        if (bb_in_ready !== 1'b0) fail("bb_in_ready high while rst_bb_n is asserted");
      end
      if (stream_restart == RESTART_MOD || stream_restart == RESTART_LATE)
        stream_restart = RESTART_LATE;
      else
        stream_restart = RESTART_BB;
      group_words = 0;
    end else begin
      bb_reset_negedges = 0;
      bb_reset_clocked = 1'b0;
      bb_since_release++;
      if (bb_since_release <= 2 && bb_in_ready !== 1'b0)
        fail("bb_in_ready high in the first clk_bb cycles after rst_bb_n rose");
    end
    // The clk_bb side sees rst_mod_n through a synchronizer, so the checks start late
    if (!rst_mod_n) begin
      mod_reset_bb_negedges++;
      bb_since_mod_release = 0;
      if (mod_reset_bb_negedges > 3 && bb_in_ready !== 1'b0)
        fail("bb_in_ready high while rst_mod_n is asserted");
    end else begin
      if (mod_reset_bb_negedges > 3) bb_since_mod_release = 1;
      else if (bb_since_mod_release > 0) bb_since_mod_release++;
      mod_reset_bb_negedges = 0;
      if (bb_since_mod_release == 1 && bb_in_ready !== 1'b0)
        fail("bb_in_ready high at the first clk_bb edge after rst_mod_n rose");
    end

    // Read requests keep bb_in_ready low until the response is taken
    if (request_open_read && !read_waiting) request_open_read = 1'b0;
    if (request_open_read && read_answered == 1'b0 && !request_closing && rst_bb_n &&
        bb_in_ready === 1'b1)
      fail("bb_in_ready high before the read response was accepted");

    // Presented output words stay until accepted
    if (rst_bb_n && held) begin
      if (bb_out_valid !== 1'b1 || bb_out_data !== held_data || bb_out_first !== held_first ||
          bb_out_resp !== held_resp)
        fail($sformatf("bb_out word %h withdrawn or changed before acceptance (now %b %h)",
                       held_data, bb_out_valid, bb_out_data));
    end

    // Output ready for the next edge
    case (ready_policy)
      READY_NEVER:  bb_out_ready = 1'b0;
      READY_RANDOM: bb_out_ready = (random_below(100) < ready_percent);
      default:      bb_out_ready = 1'b1;
    endcase

    transfer = rst_bb_n && bb_out_valid === 1'b1 && bb_out_ready;
    if (rst_bb_n && bb_out_valid === 1'b1) begin
      if ($isunknown({bb_out_data, bb_out_first, bb_out_resp}))
        fail($sformatf("bb_out word unknown while valid: %h", bb_out_data));
    end else if (rst_bb_n && bb_out_valid !== 1'b0 && bb_reset_negedges == 0) begin
      fail("bb_out_valid unknown");
    end
    if (trace)
      $display("trace %0.1f bb_out %b %h first %b resp %b ready %b bb_in %b %h ready %b resets %b%b",
               $realtime, bb_out_valid, bb_out_data, bb_out_first, bb_out_resp, bb_out_ready,
               bb_in_valid, bb_in_data, bb_in_ready, rst_mod_n, rst_bb_n);
    if (transfer) begin
      words_taken++;
      if (bb_out_resp) take_response(bb_out_data, bb_out_first);
      else take_data_word(bb_out_data, bb_out_first);
    end
    held = rst_bb_n && bb_out_valid === 1'b1 && !bb_out_ready;
    held_data = bb_out_data;
    held_first = bb_out_first;
    held_resp = bb_out_resp;

    // Inbound word for the next edge
    if (rst_bb_n !== 1'b0 || inbound_queue.size() != 0) begin
      if (inbound_queue.size() != 0) begin
        bb_in_valid = 1'b1;
        bb_in_data = inbound_queue[0];
      end else begin
        bb_in_valid = 1'b0;
        bb_in_data = 32'(next_random());
      end
    end
    inbound_taken = bb_in_valid && bb_in_ready === 1'b1;
    if (inbound_taken) begin
      if (packet_data_next) begin
        if (!request_reset_seen) write_ready_due = bb_negedges + WRITE_READY_EDGES + 1;
        packet_data_next = 1'b0;
      end else begin
        request_reset_seen = 1'b0;
        packet_data_next = bb_in_data[31:30] == OP_WRITE;
      end
    end
    ->bb_tick;
  end

  // --------------------------------------------------------------------------
  // Link requests
  // --------------------------------------------------------------------------

  logic [7:0] next_tag = 8'h40;

  task automatic wait_bb(int cycles);
    repeat (cycles) @(bb_tick);
  endtask

  task automatic wait_mod(int cycles);
    repeat (cycles) @(mod_tick);
  endtask

  task automatic wait_accepts(int target, int limit, output bit ok);
    int waited;
    waited = 0;
    ok = 1'b1;
    while (inbound_accepts < target) begin
      @(bb_tick);
      waited++;
      if (waited > limit) begin
        ok = 1'b0;
        fail($sformatf("bb_in word not accepted within %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_ready(int limit, output bit ok);
    int waited;
    waited = 0;
    ok = 1'b1;
    @(bb_tick);
    while (bb_in_ready !== 1'b1) begin
      @(bb_tick);
      waited++;
      if (waited > limit) begin
        ok = 1'b0;
        fail($sformatf("bb_in_ready low for %0d cycles after a request", limit));
        return;
      end
    end
  endtask

  function automatic logic [31:0] header(logic [1:0] op, logic [7:0] tag, logic [15:0] address);
    return {op, 6'b0, tag, address};
  endfunction

  // Queued words are offered from the next falling edge, also during a reset
  function automatic int queue_write(logic [15:0] address, logic [31:0] data);
    int target;
    target = inbound_accepts + inbound_queue.size() + 2;
    inbound_queue.push_back(header(OP_WRITE, next_tag, address));
    inbound_last.push_back(1'b0);
    inbound_queue.push_back(data);
    inbound_last.push_back(1'b1);
    next_tag++;
    return target;
  endfunction

  function automatic int queue_read(logic [15:0] address);
    int target;
    target = inbound_accepts + inbound_queue.size() + 1;
    read_waiting = 1'b1;
    read_answered = 1'b0;
    read_tag = next_tag;
    read_address = address;
    inbound_queue.push_back(header(OP_READ, next_tag, address));
    inbound_last.push_back(1'b1);
    next_tag++;
    return target;
  endfunction

  // Write without waiting for completion; returns once both words are taken
  task automatic send_write(logic [15:0] address, logic [31:0] data, output bit ok);
    int target;
    target = queue_write(address, data);
    wait_accepts(target, 2000, ok);
  endtask

  task automatic link_write(logic [15:0] address, logic [31:0] data);
    bit ok;
    send_write(address, data, ok);
    if (!ok) return;
    wait_ready(2000, ok);
  endtask

  // Read header only; the response is picked up by the monitor
  task automatic send_read(logic [15:0] address, output bit ok);
    int target;
    target = queue_read(address);
    wait_accepts(target, 4000, ok);
    request_open_read = ok;
  endtask

  task automatic wait_response(int limit, output logic [31:0] data, output int status,
                               output bit ok);
    int waited;
    waited = 0;
    ok = 1'b1;
    while (!read_answered) begin
      @(bb_tick);
      waited++;
      if (waited > limit) begin
        ok = 1'b0;
        fail($sformatf("no response to the read of %04h", read_address));
        read_waiting = 1'b0;
        data = 0;
        status = -1;
        return;
      end
    end
    data = read_data;
    status = read_status;
    wait_ready(2000, ok);
  endtask

  task automatic link_read(logic [15:0] address, output logic [31:0] data, output int status);
    bit ok;
    data = 0;
    status = -1;
    send_read(address, ok);
    if (!ok) return;
    wait_response(8000, data, status, ok);
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] expected,
                             int expected_status = STATUS_OK);
    logic [31:0] data;
    int          status;
    link_read(address, data, status);
    if (status != expected_status || data != expected)
      fail($sformatf("read of %04h: expected %08h status %0d, seen %08h status %0d", address,
                     expected, expected_status, data, status));
  endtask

  // --------------------------------------------------------------------------
  // Register tasks that keep the reference in step
  // --------------------------------------------------------------------------

  task automatic write_weight(int channel, int phase, int value);
    int index;
    index = open_unsure(channel, current_cycle - 4);
    shadow_weight[channel][phase] = value & 12'hfff;
    link_write(weight_register(channel, phase), 32'(value));
    close_unsure(channel, index, current_cycle + 4);
  endtask

  task automatic write_delay(int channel, int value);
    int           waited;
    int           lowest;
    waited = 0;
    while (delay_pending[channel]) begin
      wait_bb(1);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("earlier delay change of channel %0d never settled", channel));
        delay_pending[channel] = 1'b0;
      end
    end
    lowest = (current_cycle - 120) / 2;
    if (lowest <= last_time_seen) lowest = last_time_seen + 1;
    if (lowest < 0) lowest = 0;
    delay_next[channel] = value & 255;
    pending_base[channel] = lowest;
    pending_mask[channel] = '1;
    delay_pending[channel] = 1'b1;
    link_write(channel_register(channel, OFFSET_DELAY), 32'(value));
    if ((current_cycle + 4) / 2 > lowest + 127)
      fail($sformatf("delay write of channel %0d took too long to bound its start", channel));
  endtask

  // Weights after autonomous changes: read back and take them as the reference
  task automatic adopt_weights(int channel, int index);
    for (int p = 0; p < 8; p++) begin
      logic [31:0] data;
      int          status;
      link_read(weight_register(channel, p), data, status);
      if (status != STATUS_OK) fail($sformatf("weight %0d of channel %0d unreadable", p, channel));
      shadow_weight[channel][p] = int'(data[11:0]);
    end
    close_unsure(channel, index, current_cycle + 4);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Link expectations at the assertion of rst_mod_n
  function automatic void mark_mod_reset();
    bb_reset_after_mod = 1'b0;
    resume_edge = 0;
    old_epoch_until = bb_negedges + 4;
    old_epoch_word = bb_out_valid === 1'b1;
    late_restart = bb_out_valid === 1'b1 && ready_policy == READY_NEVER;
    stale_response_allowed = bb_out_valid === 1'b1 && bb_out_resp === 1'b1;
    late_response_allowed = read_waiting && !stale_response_allowed;
    late_tag = read_tag;
    late_address = read_address;
    if (read_waiting && !(bb_out_valid === 1'b1 && bb_out_resp === 1'b1)) read_waiting = 1'b0;
    request_open_read = 1'b0;
  endfunction

  // New epoch for a reset that no clk_mod edge sees
  function automatic void enter_unclocked_mod_reset();
    if (!mod_in_reset) begin
      mod_in_reset = 1'b1;
      begin_mod_epoch();
    end
    edge_count = 0;
  endfunction

  task automatic assert_mod_reset();
    @(posedge clk_mod);
    #(0.5);
    rst_mod_n = 1'b0;
    mod_reset_clocked = 1'b1;
    mark_mod_reset();
  endtask

  // Pulse of rst_mod_n that starts offset ns after a rising edge of clk_mod
  task automatic pulse_mod_reset(real offset, real width);
    @(posedge clk_mod);
    #(offset);
    rst_mod_n = 1'b0;
    mark_mod_reset();
    enter_unclocked_mod_reset();
    #(width);
    rst_mod_n = 1'b1;
  endtask

  // rst_mod_n pulsed while clk_mod is stopped low. Only the asynchronous reset clears the
  // datapath then, because no edge shifts zeros through its delay registers.
  // The flush needs the clk_mod side, so the link must stay idle until clk_mod runs again.
  task automatic unclocked_mod_reset();
    int words_before;
    @(negedge clk_mod);
    mod_clock_run = 1'b0;
    #(2.0 * mod_period);
    rst_mod_n = 1'b0;
    mark_mod_reset();
    enter_unclocked_mod_reset();
    wait_bb(4);
    words_before = words_taken;
    rst_mod_n = 1'b1;
    for (int i = 0; i < 16; i++) begin
      wait_bb(1);
      if (bb_in_ready !== 1'b0)
        fail($sformatf("bb_in_ready %b with clk_mod stopped after a reset", bb_in_ready));
    end
    if (words_taken != words_before)
      fail($sformatf("%0d bb_out words sent with clk_mod stopped after a reset",
                     words_taken - words_before));
    mod_clock_run = 1'b1;
  endtask

  task automatic release_mod_reset();
    @(negedge clk_mod);
    #(0.5);
    rst_mod_n = 1'b1;
  endtask

  task automatic assert_bb_reset();
    @(posedge clk_bb);
    #(0.5);
    rst_bb_n = 1'b0;
    bb_reset_clocked = 1'b1;
    flush_edge = edge_count;
    bb_reset_after_mod = 1'b1;
    inbound_flush();
    read_waiting = 1'b0;
    request_open_read = 1'b0;
    request_closing = 1'b0;
  endtask

  // The clk_bb side leaves reset at the second clk_bb edge, can acknowledge the flush at the
  // third, and the clk_mod side sees that through two flops. Samples produced earlier are lost.
  task automatic release_bb_reset();
    @(negedge clk_bb);
    #(0.5);
    rst_bb_n = 1'b1;
    resume_edge = FOREVER;
    fork
      begin
        repeat (3) @(posedge clk_bb);
        if (rst_bb_n && resume_edge == FOREVER) resume_edge = edge_count + 2;
      end
    join_none
  endtask

  task automatic start_up();
    bit ok;
    rst_mod_n = 1'b0;
    rst_bb_n = 1'b0;
    bb_in_valid = 1'b0;
    bb_in_data = '0;
    bb_out_ready = 1'b1;
    mod_code1 = '0;
    mod_code2 = '0;
    repeat (8) @(negedge clk_bb);
    release_mod_reset();
    release_bb_reset();
    wait_ready(400, ok);
    expect_read(REG_ID, {16'h4744, 8'(N), 8'h01});
  endtask

  // --------------------------------------------------------------------------
  // Vector playback
  // --------------------------------------------------------------------------

  function automatic int count_rows();
    int rows;
    rows = 0;
    while (rows < VECTOR_ROWS && vector_code1[rows][32 * N] == 1'b0) rows++;
    return rows;
  endfunction

  // Loads a case; playback starts with the clk_mod epoch that follows
  function automatic bit load_vectors(string name);
    string prefix;
    int    file;
    prefix = {"tests/cases/", name};
    file = $fopen({prefix, "_code1.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("vectors %s_code1.hex missing", prefix));
      return 1'b0;
    end
    $fclose(file);
    for (int i = 0; i < VECTOR_ROWS; i++) begin
      vector_code1[i] = {1'b1, {(32 * N) {1'b0}}};
      vector_code2[i] = '0;
      vector_dither[i] = '0;
      vector_level[i] = '0;
      vector_bb_out[i] = {1'b1, 64'h0};
    end
    $readmemh({prefix, "_code1.hex"}, vector_code1);
    $readmemh({prefix, "_code2.hex"}, vector_code2);
    $readmemh({prefix, "_dither.hex"}, vector_dither);
    $readmemh({prefix, "_level.hex"}, vector_level);
    $readmemh({prefix, "_bb_out.hex"}, vector_bb_out);
    vector_case = name;
    vector_rows = count_rows();
    vector_words = 0;
    while (vector_words < VECTOR_ROWS && vector_bb_out[vector_words][64] == 1'b0) vector_words++;
    if (vector_words != vector_rows / 8 * N)
      fail($sformatf("vectors %s: %0d sample words for %0d input rows", name, vector_words,
                     vector_rows));
    if (vector_rows < 64) begin
      fail($sformatf("vectors %s hold only %0d rows", name, vector_rows));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Plays a loaded case from a clk_mod reset and waits until its stream is out
  task automatic play_vectors(string name);
    int words_before;
    if (!load_vectors(name)) return;
    assert_mod_reset();
    wait_mod(4);
    vector_playing = 1'b1;
    vector_epoch = mod_epoch;
    words_before = vector_words_checked;
    release_mod_reset();
    wait_mod(vector_rows + 60);
    vector_playing = 1'b0;
    $display("vectors %s: %0d cycles, %0d level words and %0d sample words compared", name,
             vector_rows, vector_levels_checked, vector_words_checked - words_before);
    if (vector_words_checked - words_before < vector_words - 2 * N)
      fail($sformatf("vectors %s: only %0d of %0d sample words reached the link", name,
                     vector_words_checked - words_before, vector_words));
    vector_levels_checked = 0;
  endtask

  // --------------------------------------------------------------------------
  // Capture tasks
  // --------------------------------------------------------------------------

  // Reads words of a capture and finds the input cycle of word 0 near the arming write
  task automatic check_capture(int channel, int earliest, int latest, int words);
    logic [63:0] captured;
    logic [31:0] data;
    int          status;
    int          start;
    bit          found;

    link_read(capture_address(channel, 0, 0), data, status);
    captured[31:0] = data;
    link_read(capture_address(channel, 0, 1), data, status);
    captured[63:32] = data;
    found = 1'b0;
    start = earliest;
    for (int cycle = earliest; cycle <= latest; cycle++) begin
      logic [7:0] dither;
      dither = (cycle > 0) ? dither_ring[channel][(cycle - 1) % CYCLE_RING] : 8'h00;
      if (cycle >= 0 && captured == {dither, code_ring[channel][cycle % CYCLE_RING]}) begin
        found = 1'b1;
        start = cycle;
        break;
      end
    end
    if (!found) begin
      fail($sformatf("capture word 0 of channel %0d (%h) matches no cycle from %0d to %0d",
                     channel, captured, earliest, latest));
      return;
    end
    for (int k = 1; k < words; k++) begin
      logic [63:0] expected;
      int          cycle;
      int          w;
      w = k * 255 / (words - 1);
      cycle = start + w;
      expected = {dither_ring[channel][(cycle - 1) % CYCLE_RING],
                  code_ring[channel][cycle % CYCLE_RING]};
      link_read(capture_address(channel, w, 0), data, status);
      captured[31:0] = data;
      link_read(capture_address(channel, w, 1), data, status);
      captured[63:32] = data;
      if (captured != expected)
        fail($sformatf("capture channel %0d word %0d: expected %h, seen %h", channel, w, expected,
                       captured));
    end
    $display("capture of channel %0d starts at input cycle %0d (arming write %0d to %0d)",
             channel, start, earliest, latest);
  endtask

  task automatic arm_capture(int channel, output int armed_cycle, output int applied);
    armed_cycle = current_cycle;
    link_write(channel_register(channel, OFFSET_CAPTURE), 32'h1);
    applied = current_cycle;
  endtask

  task automatic wait_capture_done(int channel);
    logic [31:0] data;
    int          status;
    for (int tries = 0; tries < 40; tries++) begin
      link_read(channel_register(channel, OFFSET_CAPTURE), data, status);
      if (data == 32'h2) return;
      wait_mod(40);
    end
    fail($sformatf("capture of channel %0d never completed (CAPTURE reads %h)", channel, data));
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  task automatic run_workload();
    real weight_true [8];
    real rate;

    play_vectors("tone");

    // Matched weights, so the stream carries a clean tone
    for (int c = 0; c < N; c++) begin
      for (int p = 0; p < 8; p++) weight_true[p] = 540.0 + 3.0 * p + 2.0 * c;
      modulator[c] = new(weight_true, 0.25);
    end
    tone_amplitude = 3.0;
    tone_offset = 0.0;
    tone_step = 3;
    stimulus = STIMULUS_MODULATOR;
    for (int c = 0; c < N; c++)
      for (int p = 0; p < 8; p++) write_weight(c, p, int'(540.0 + 3.0 * p + 2.0 * c + 0.5));

    // Correlators run frozen for their activity, weights stay put
    for (int c = 0; c < N; c++)
      link_write(channel_register(c, OFFSET_CAL_CTRL), cal_ctrl_word(1'b1, 1'b1, 4, round_trip));
    wait_mod(400);

    window_start = $realtime;
    window_end = window_start + 30000.0 * mod_period;
    window_words = 0;
    wait_mod(30000);
    wait_bb(4);
    rate = real'(window_words) * 4.0 / real'(N) / ((window_end - window_start) / 1000.0);
    $display("workload: %0d sample words in %0.1f us", window_words,
             (window_end - window_start) / 1000.0);
    $display("FIGURE channel_msps %0.4f", rate);
    $display("FIGURE steady_start_ns %0.1f", window_start);
    $display("FIGURE steady_end_ns %0.1f", window_end);
    if (rate < 74.99) fail($sformatf("sustained rate %0.4f MS/s per channel", rate));

    expect_read(REG_DROP_COUNT, 32'h0);
    if (dropped_groups != 0) fail($sformatf("%0d groups missing from the stream", dropped_groups));
    for (int c = 0; c < N; c++)
      for (int p = 0; p < 8; p++)
        expect_read(weight_register(c, p), 32'(shadow_weight[c][p]));
  endtask

  task automatic run_reset_bb();
    int          gaps [5] = '{0, 1, 2, 4, 7};
    logic [31:0] data;
    int          status;
    int          armed_cycle;
    int          applied;
    bit          ok;

    wait_mod(200);
    link_write(REG_SCRATCH, 32'h1234_5678);
    arm_capture(0, armed_cycle, applied);
    wait_mod(400);

    // No request in flight; the last one was the arming write
    assert_bb_reset();
    wait_bb(3);
    void'(queue_read(channel_register(0, OFFSET_CAPTURE)));
    wait_bb(5);
    release_bb_reset();
    wait_response(4000, data, status, ok);
    if (data != 32'h2)
      fail($sformatf("CAPTURE of channel 0 reads %h after rst_bb_n, the arm ran again", data));
    expect_read(REG_CAPTURE_STATUS, 32'h0000_0100);
    check_capture(0, armed_cycle - 2, applied + 2, 8);
    expect_read(REG_SCRATCH, 32'h1234_5678);

    // Read in flight
    send_read(REG_SCRATCH, ok);
    wait_bb(1);
    assert_bb_reset();
    wait_bb(2);
    begin
      int target;
      target = queue_write(REG_SCRATCH, 32'hcafe_0001);
      release_bb_reset();
      wait_accepts(target, 2000, ok);
    end
    wait_ready(2000, ok);
    wait_bb(300);
    expect_read(REG_SCRATCH, 32'hcafe_0001);

    // Write in flight to a weight
    begin
      int index;
      index = open_unsure(1, current_cycle - 4);
      send_write(weight_register(1, 3), 32'd300, ok);
      wait_bb(1);
      assert_bb_reset();
      wait_bb(4);
      release_bb_reset();
      wait_bb(40);
      link_read(weight_register(1, 3), data, status);
      if (data != 32'd256 && data != 32'd300)
        fail($sformatf("weight 3 of channel 1 reads %0d after a reset during its write", data));
      shadow_weight[1][3] = int'(data);
      for (int p = 0; p < 8; p++)
        if (p != 3) expect_read(weight_register(1, p), 32'd256);
      close_unsure(1, index, current_cycle + 4);
    end

    // Output held by back-pressure across rst_bb_n
    ready_policy = READY_NEVER;
    wait_bb(30);
    if (bb_out_valid !== 1'b1) fail("no word presented under back-pressure");
    assert_bb_reset();
    wait_bb(4);
    release_bb_reset();
    wait_bb(20);
    ready_policy = READY_ALWAYS;
    wait_mod(300);

    // Resets in quick succession, each followed by a read
    foreach (gaps[i]) begin
      assert_bb_reset();
      wait_bb(3);
      release_bb_reset();
      wait_bb(gaps[i]);
      assert_bb_reset();
      wait_bb(2);
      release_bb_reset();
      expect_read(REG_SCRATCH, 32'hcafe_0001);
      wait_mod(100);
    end
    expect_read(REG_DROP_COUNT, 32'h0);
    expect_read(REG_ID, {16'h4744, 8'(N), 8'h01});
    if (groups_seen < 100) fail($sformatf("only %0d groups seen", groups_seen));
  endtask

  task automatic run_reset_mod();
    int          answered_before = 0;
    int          late_before;
    int          gaps [5] = '{0, 1, 2, 4, 7};
    real         pulse_offsets [4] = '{0.5, 1.0, 2.5, 0.5};
    real         pulse_widths [4] = '{1.5, 4.0, 2.0, 5.0};
    logic [31:0] data;
    int          status;
    int          armed_cycle;
    int          applied;
    bit          ok;

    wait_mod(200);
    link_write(REG_SCRATCH, 32'h55aa_1234);
    arm_capture(1, armed_cycle, applied);
    wait_mod(400);

    // No request in flight; the arm must not run again after the reset
    assert_mod_reset();
    wait_mod(3);
    void'(queue_read(channel_register(1, OFFSET_CAPTURE)));
    wait_mod(8);
    release_mod_reset();
    wait_response(4000, data, status, ok);
    if (data != 32'h0) fail($sformatf("CAPTURE of channel 1 reads %h after rst_mod_n", data));
    wait_mod(400);
    expect_read(channel_register(1, OFFSET_CAPTURE), 32'h0);
    expect_read(REG_CAPTURE_STATUS, 32'h0);
    expect_read(REG_SCRATCH, 32'h0);

    // Write in flight must not land after the reset
    send_write(REG_SCRATCH, 32'ha5a5_a5a5, ok);
    assert_mod_reset();
    wait_mod(6);
    release_mod_reset();
    wait_ready(2000, ok);
    wait_mod(200);
    expect_read(REG_SCRATCH, 32'h0);

    // Read in flight gets no response
    send_read(REG_ID, ok);
    wait_mod(1);
    assert_mod_reset();
    wait_mod(6);
    release_mod_reset();
    wait_ready(2000, ok);
    wait_bb(200);
    expect_read(REG_ID, {16'h4744, 8'(N), 8'h01});

    // Read in flight at each clk_bb edge of its life: before its hand-over, between the
    // acknowledge and the response, and with the response presented or taken
    late_before = late_responses;
    for (int k = 0; k < 24; k++) begin
      send_read(REG_CHANNEL_ENABLE, ok);
      wait_bb(k);
      if (read_answered) answered_before++;
      assert_mod_reset();
      wait_mod(6);
      release_mod_reset();
      wait_ready(2000, ok);
      wait_bb(100);
      expect_read(REG_CHANNEL_ENABLE, 32'(2 ** N - 1));
    end
    $display("reads across rst_mod_n: %0d answered before it, %0d at the first clk_bb edges after it, %0d not answered",
             answered_before, late_responses - late_before, 24 - answered_before - (late_responses - late_before));

    // Presented word across rst_mod_n
    ready_policy = READY_NEVER;
    wait_bb(40);
    if (bb_out_valid !== 1'b1) fail("no word presented under back-pressure");
    assert_mod_reset();
    wait_mod(10);
    release_mod_reset();
    wait_bb(80);
    if (bb_out_valid !== 1'b1) fail("presented word withdrawn across rst_mod_n");
    ready_policy = READY_ALWAYS;
    wait_mod(400);

    // Reset under full traffic cuts a capture short
    arm_capture(2, armed_cycle, applied);
    wait_mod(60);
    assert_mod_reset();
    wait_mod(5);
    release_mod_reset();
    wait_mod(400);
    expect_read(channel_register(2, OFFSET_CAPTURE), 32'h0);
    expect_read(REG_CAPTURE_STATUS, 32'h0);

    // Resets in quick succession, then rst_bb_n while the clk_mod flush runs
    foreach (gaps[i]) begin
      assert_mod_reset();
      wait_mod(7);
      release_mod_reset();
      wait_mod(gaps[i]);
      assert_mod_reset();
      wait_mod(7);
      release_mod_reset();
      expect_read(REG_ID, {16'h4744, 8'(N), 8'h01});
      wait_mod(100);
    end
    foreach (gaps[i]) begin
      assert_mod_reset();
      wait_mod(7);
      release_mod_reset();
      wait_bb(gaps[i]);
      assert_bb_reset();
      wait_bb(3);
      release_bb_reset();
      expect_read(REG_SCRATCH, 32'h0);
      wait_mod(100);
    end

    // Pulses shorter than a clk_mod cycle, one across a falling edge
    foreach (pulse_offsets[i]) begin
      pulse_mod_reset(pulse_offsets[i], pulse_widths[i]);
      expect_read(REG_SCRATCH, 32'h0);
      wait_mod(150);
    end

    // clk_mod stopped through the reset, after the delay registers held traffic
    unclocked_mod_reset();
    expect_read(REG_ID, {16'h4744, 8'(N), 8'h01});
    wait_mod(150);
    if (groups_seen < 100) fail($sformatf("only %0d groups seen", groups_seen));
  endtask

  task automatic run_reset_write();
    logic [31:0] data;
    int          status;
    logic [31:0] old_scratch;
    bit          ok;
    int          offsets [8] = '{-1, 0, 1, 2, 3, 4, 6, 9};

    old_scratch = 32'h0;
    wait_mod(100);
    foreach (offsets[i]) begin
      logic [31:0] value;
      int          index;
      int          phase;
      int          old_weight;

      // SCRATCH
      value = 32'h1000_0000 * (i + 1) + 32'h0001_0203 * (i + 5);
      if (offsets[i] < 0) begin
        int target;
        target = inbound_accepts + 1;
        inbound_queue.push_back(header(OP_WRITE, next_tag, REG_SCRATCH));
        inbound_last.push_back(1'b0);
        next_tag++;
        wait_accepts(target, 200, ok);
        assert_bb_reset();
      end else begin
        send_write(REG_SCRATCH, value, ok);
        wait_bb(offsets[i]);
        assert_bb_reset();
      end
      wait_bb(4);
      release_bb_reset();
      wait_ready(2000, ok);
      link_read(REG_SCRATCH, data, status);
      if (offsets[i] < 0) begin
        if (data != old_scratch)
          fail($sformatf("SCRATCH reads %h after a reset between header and data", data));
      end else if (data != old_scratch && data != value) begin
        fail($sformatf("SCRATCH reads %h after a reset %0d cycles into the write of %h", data,
                       offsets[i], value));
      end
      old_scratch = data;
      expect_read(REG_ID, {16'h4744, 8'(N), 8'h01});
      expect_read(REG_CHANNEL_ENABLE, 32'(2 ** N - 1));

      // A weight
      if (offsets[i] >= 0) begin
        phase = i % 8;
        old_weight = shadow_weight[2][phase];
        value = 32'(1000 + 37 * i);
        index = open_unsure(2, current_cycle - 4);
        send_write(weight_register(2, phase), value, ok);
        wait_bb(offsets[i]);
        assert_bb_reset();
        wait_bb(4);
        release_bb_reset();
        wait_ready(2000, ok);
        link_read(weight_register(2, phase), data, status);
        if (data != 32'(old_weight) && data != value)
          fail($sformatf("weight %0d of channel 2 reads %0d after a reset during its write of %0d",
                         phase, data, value));
        shadow_weight[2][phase] = int'(data);
        for (int p = 0; p < 8; p++)
          if (p != phase) expect_read(weight_register(2, p), 32'(shadow_weight[2][p]));
        close_unsure(2, index, current_cycle + 4);
      end
    end
    expect_read(channel_register(0, OFFSET_DELAY), 32'h0);
    expect_read(channel_register(2, OFFSET_CAL_CTRL), CAL_CTRL_RESET);
  endtask

  task automatic run_overflow();
    logic [31:0] data;
    int          status;
    int          drops_before;
    bit          ok;

    // Back-pressure within the link's spare capacity loses nothing
    ready_policy = READY_RANDOM;
    ready_percent = (1875 * N) / 100 + 4;
    wait_mod(3000);
    ready_policy = READY_ALWAYS;
    wait_bb(1500);
    expect_read(REG_DROP_COUNT, 32'h0);
    if (dropped_groups != 0)
      fail($sformatf("%0d groups lost at %0d%% ready", dropped_groups, ready_percent));

    // Long stall with a read waiting behind it
    link_write(REG_DROP_COUNT, 32'h0);
    drops_before = dropped_groups;
    ready_policy = READY_NEVER;
    wait_bb(200);
    send_read(REG_SCRATCH, ok);
    wait_bb(2800);
    ready_policy = READY_ALWAYS;
    wait_response(4000, data, status, ok);
    wait_bb(1500);
    link_read(REG_DROP_COUNT, data, status);
    $display("overflow: DROP_COUNT %0d, groups missing from the stream %0d", data,
             dropped_groups - drops_before);
    if (data == 0 || int'(data) != dropped_groups - drops_before)
      fail($sformatf("DROP_COUNT %0d against %0d groups missing", data,
                     dropped_groups - drops_before));

    // Slow reader: drops throughout
    link_write(REG_DROP_COUNT, 32'h0);
    drops_before = dropped_groups;
    ready_policy = READY_RANDOM;
    ready_percent = 30;
    wait_bb(3000);
    ready_policy = READY_ALWAYS;
    wait_bb(1500);
    link_read(REG_DROP_COUNT, data, status);
    $display("slow reader: DROP_COUNT %0d, groups missing from the stream %0d", data,
             dropped_groups - drops_before);
    if (data == 0 || int'(data) != dropped_groups - drops_before)
      fail($sformatf("DROP_COUNT %0d against %0d groups missing", data,
                     dropped_groups - drops_before));
    link_write(REG_DROP_COUNT, 32'hffff_ffff);
    expect_read(REG_DROP_COUNT, 32'h0);
  endtask

  task automatic run_delay();
    wait_mod(300);
    write_delay(1, 255);
    write_delay(2, 37);
    write_delay(3, 1);
    wait_mod(700);
    write_delay(2, 0);
    write_delay(1, 254);
    write_delay(0, 0);
    wait_mod(700);
    write_delay(3, 200);
    wait_mod(200);
    write_delay(3, 5);
    wait_mod(700);

    // A rewrite of the same value restarts the fill, other writes do not
    write_delay(3, 5);
    write_delay(N - 1, 100);
    wait_mod(300);
    link_write(channel_register(1, OFFSET_CAL_CTRL), CAL_CTRL_RESET);
    link_write(channel_register(3, OFFSET_CAL_CTRL), CAL_CTRL_RESET);
    link_write(REG_SCRATCH, 32'h0000_0001);
    wait_mod(400);
    expect_read(channel_register(0, OFFSET_DELAY), 32'd0);
    expect_read(channel_register(1, OFFSET_DELAY), 32'd254);
    expect_read(channel_register(2, OFFSET_DELAY), 32'd0);
    if (N - 1 != 3) expect_read(channel_register(3, OFFSET_DELAY), 32'd5);
    expect_read(channel_register(N - 1, OFFSET_DELAY), 32'd100);
    for (int c = 0; c < N; c++)
      if (delay_pending[c]) fail($sformatf("delay change of channel %0d never resolved", c));

    // Delays above 64 on every channel
    write_delay(0, 130);
    write_delay(2, 65);
    write_delay(3, 64);
    write_delay(1, 66);
    write_delay(N - 1, 191);
    wait_mod(400);
    write_delay(0, 200);
    wait_mod(900);
    expect_read(channel_register(0, OFFSET_DELAY), 32'd200);
    expect_read(channel_register(N - 1, OFFSET_DELAY), 32'd191);
    for (int c = 0; c < N; c++)
      if (delay_pending[c]) fail($sformatf("delay change of channel %0d never resolved", c));
  endtask

  task automatic run_capture();
    int          first_cycle [N];
    int          last_cycle [N];
    int          armed_cycle;
    int          applied;
    int          second_issued;
    int          second_applied;

    // Register map
    expect_read(REG_SCRATCH, 32'h0);
    expect_read(REG_CHANNEL_ENABLE, 32'(2 ** N - 1));
    expect_read(REG_DROP_COUNT, 32'h0);
    expect_read(REG_CAPTURE_STATUS, 32'h0);
    for (int c = 0; c < N; c++) begin
      expect_read(channel_register(c, OFFSET_CAL_CTRL), CAL_CTRL_RESET);
      expect_read(channel_register(c, OFFSET_DELAY), 32'h0);
      expect_read(channel_register(c, OFFSET_CAPTURE), 32'h0);
      for (int p = 0; p < 8; p++) expect_read(weight_register(c, p), 32'd256);
    end
    link_write(REG_SCRATCH, 32'hffff_ffff);
    expect_read(REG_SCRATCH, 32'hffff_ffff);
    link_write(REG_SCRATCH, 32'h8421_0f5a);
    expect_read(REG_SCRATCH, 32'h8421_0f5a);
    link_write(REG_ID, 32'h0);
    expect_read(REG_ID, {16'h4744, 8'(N), 8'h01});
    link_write(REG_CHANNEL_ENABLE, 32'hffff_ffff);
    expect_read(REG_CHANNEL_ENABLE, 32'(2 ** N - 1));
    link_write(REG_CAPTURE_STATUS, 32'hffff_ffff);
    expect_read(REG_CAPTURE_STATUS, 32'h0);
    link_write(channel_register(3, OFFSET_CAL_CTRL), 32'hffff_fffe);
    expect_read(channel_register(3, OFFSET_CAL_CTRL), 32'h0000_7ff2);
    link_write(channel_register(3, OFFSET_CAL_CTRL), CAL_CTRL_RESET);
    write_weight(3, 5, 32'hffff_ffff);
    expect_read(weight_register(3, 5), 32'h0000_0fff);
    write_weight(3, 5, 256);
    link_write(channel_register(2, OFFSET_DELAY), 32'h0000_0100);
    expect_read(channel_register(2, OFFSET_DELAY), 32'h0);
    link_write(channel_register(2, OFFSET_CAPTURE), 32'h0000_0002);
    expect_read(channel_register(2, OFFSET_CAPTURE), 32'h0);
    expect_read(16'h0005, 32'h0, STATUS_NO_SUCH_ADDRESS);
    expect_read(16'h0103, 32'h0, STATUS_NO_SUCH_ADDRESS);
    expect_read(16'h0110, 32'h0, STATUS_NO_SUCH_ADDRESS);
    expect_read(channel_register(N, OFFSET_CAL_CTRL), 32'h0, STATUS_NO_SUCH_ADDRESS);
    expect_read(16'h8200, 32'h0, STATUS_NO_SUCH_ADDRESS);
    expect_read(16'(16'h8000 + 16'h0400 * N), 32'h0, STATUS_NO_SUCH_ADDRESS);
    expect_read(16'hffff, 32'h0, STATUS_NO_SUCH_ADDRESS);
    link_write(16'h0005, 32'h1234_5678);

    // No-operation words start nothing
    inbound_queue.push_back(header(OP_NOP, 8'h11, REG_ID));
    inbound_last.push_back(1'b0);
    inbound_queue.push_back(header(2'b11, 8'h12, REG_SCRATCH));
    inbound_last.push_back(1'b0);
    wait_bb(20);
    expect_read(REG_SCRATCH, 32'h8421_0f5a);

    // Capture, with reads while it runs
    arm_capture(0, armed_cycle, applied);
    expect_read(capture_address(0, 3, 1), 32'h0, STATUS_BUSY);
    expect_read(channel_register(0, OFFSET_CAPTURE), 32'h1);
    expect_read(REG_CAPTURE_STATUS, 32'h0000_0001);
    wait_capture_done(0);
    expect_read(REG_CAPTURE_STATUS, 32'h0000_0100);
    check_capture(0, armed_cycle - 2, applied + 2, 256);

    // Arming while busy is ignored, arming while done starts again
    arm_capture(2, armed_cycle, applied);
    arm_capture(2, second_issued, second_applied);
    wait_capture_done(2);
    check_capture(2, armed_cycle - 2, applied + 2, 16);
    arm_capture(2, armed_cycle, applied);
    expect_read(channel_register(2, OFFSET_CAPTURE), 32'h1);
    wait_capture_done(2);
    check_capture(2, armed_cycle - 2, applied + 2, 16);

    // A disabled channel still captures
    begin
      int index;
      index = open_unsure(3, current_cycle - 4);
      link_write(REG_CHANNEL_ENABLE, 32'(2 ** N - 1 - 8));
      arm_capture(3, armed_cycle, applied);
      wait_capture_done(3);
      expect_read(REG_CAPTURE_STATUS, 32'h0000_0d00);
      check_capture(3, armed_cycle - 2, applied + 2, 16);
      link_write(REG_CHANNEL_ENABLE, 32'(2 ** N - 1));
      close_unsure(3, index, current_cycle + 40);
    end

    // Every channel, then every memory again after the others ran
    for (int c = 0; c < N; c++) begin
      arm_capture(c, first_cycle[c], last_cycle[c]);
      wait_capture_done(c);
    end
    expect_read(REG_CAPTURE_STATUS, 32'((2 ** N - 1) << 8));
    for (int c = 0; c < N; c++) check_capture(c, first_cycle[c] - 2, last_cycle[c] + 2, 16);
    wait_mod(200);
  endtask

  task automatic run_calibration();
    real         weight_true [N][8];
    int          index [N];
    int          previous [N][8];
    int          step;
    int          margin;
    logic [31:0] data;
    int          status;

    // Every channel starts from the nominal 512, below its true weights
    for (int c = 0; c < N; c++) begin
      for (int p = 0; p < 8; p++) weight_true[c][p] = 530.0 + 3.0 * p + 4.0 * c;
      modulator[c] = new(weight_true[c], 0.25);
    end
    modulated = '1;
    tone_amplitude = 0.2;
    tone_offset = 0.0;
    tone_step = 4;
    stimulus = STIMULUS_MODULATOR;

    // Within about six codes of the true weight the correlation sign is noisy
    step = 15;
    margin = 6;
    for (int c = 0; c < N; c++)
      for (int p = 0; p < 8; p++) begin
        write_weight(c, p, 512);
        previous[c][p] = 512;
      end
    for (int c = 0; c < N; c++) begin
      index[c] = open_unsure(c, current_cycle - 4);
      link_write(channel_register(c, OFFSET_CAL_CTRL),
                 cal_ctrl_word(1'b1, 1'b0, step, round_trip));
    end

    // Half a period in, nothing has stepped yet
    wait_mod(32768);
    for (int c = 0; c < N; c++)
      for (int p = 0; p < 8; p++) expect_read(weight_register(c, p), 32'd512);

    for (int period = 1; period <= 3; period++) begin
      wait_mod(65536 - 40 * N * 8);
      for (int c = 0; c < N; c++) begin
        for (int p = 0; p < 8; p++) begin
          int  error_before;
          int  expected;
          real distance;
          link_read(weight_register(c, p), data, status);
          error_before = int'(weight_true[c][p] + 0.5) - previous[c][p];
          if (error_before > step + margin) expected = previous[c][p] + step;
          else if (error_before < -step - margin) expected = previous[c][p] - step;
          else expected = -1;
          distance = real'(data) - weight_true[c][p];
          if (expected >= 0 && int'(data) != expected)
            fail($sformatf("period %0d channel %0d weight %0d: expected %0d (true %0.0f), seen %0d",
                           period, c, p, expected, weight_true[c][p], data));
          if (expected < 0 && (distance > step + margin || distance < -step - margin))
            fail($sformatf("period %0d channel %0d weight %0d: %0d left the true value %0.0f",
                           period, c, p, data, weight_true[c][p]));
          previous[c][p] = int'(data);
        end
        $display("calibration period %0d channel %0d: weights %0d %0d %0d %0d %0d %0d %0d %0d",
                 period, c, previous[c][0], previous[c][1], previous[c][2], previous[c][3],
                 previous[c][4], previous[c][5], previous[c][6], previous[c][7]);
      end
    end

    // Frozen for a whole period: no step
    for (int c = 0; c < N; c++)
      link_write(channel_register(c, OFFSET_CAL_CTRL),
                 cal_ctrl_word(1'b1, 1'b1, step, round_trip));
    wait_mod(65536);
    for (int c = 0; c < N; c++) begin
      for (int p = 0; p < 8; p++) expect_read(weight_register(c, p), 32'(previous[c][p]));
      link_write(channel_register(c, OFFSET_CAL_CTRL),
                 cal_ctrl_word(1'b0, 1'b0, step, round_trip));
      adopt_weights(c, index[c]);
    end

    // Dither of distinct channels is uncorrelated
    for (int a = 0; a < N; a++)
      for (int b = a + 1; b < N; b++) begin
        $display("dither agreement of channels %0d and %0d over %0d samples: %0d", a, b,
                 dither_pairs_counted, dither_agreement[a][b]);
        if (dither_agreement[a][b] > 2048 || dither_agreement[a][b] < -2048)
          fail($sformatf("dither of channels %0d and %0d correlated: %0d", a, b,
                         dither_agreement[a][b]));
      end
    wait_mod(200);
  endtask

  // Starts, realigns or stops a bank with the codes of its channel held at zero
  task automatic bank_control(int channel, bit enable, int align);
    bit starting;
    starting = enable && !bank_active[channel];
    bank_quiet[channel] = 1'b1;
    wait_mod(16);
    if (starting) begin
      bank_issued[channel] = current_cycle;
      bank_periods[channel] = 0;
      for (int p = 0; p < 8; p++) bank_sum[channel][p] = 0;
    end
    link_write(channel_register(channel, OFFSET_CAL_CTRL),
               cal_ctrl_word(enable, 1'b0, bank_step[channel], align));
    if (starting) bank_applied[channel] = current_cycle;
    bank_active[channel] = enable;
    bank_align[channel] = align;
    wait_mod(16);
    bank_quiet[channel] = 1'b0;
  endtask

  task automatic check_weights(int channel, string when);
    logic [31:0] data;
    int          status;
    int          seen [8];
    for (int p = 0; p < 8; p++) begin
      link_read(weight_register(channel, p), data, status);
      seen[p] = int'(data);
      if (status != STATUS_OK || data != 32'(shadow_weight[channel][p]))
        fail($sformatf("%s: channel %0d weight %0d expected %0d, seen %0d (status %0d)", when,
                       channel, p, shadow_weight[channel][p], data, status));
    end
    $display("%s: channel %0d weights %0d %0d %0d %0d %0d %0d %0d %0d", when, channel, seen[0],
             seen[1], seen[2], seen[3], seen[4], seen[5], seen[6], seen[7]);
  endtask

  typedef enum int {
    EVENT_ALIGN,
    EVENT_CHECK,
    EVENT_STOP,
    EVENT_HELD,
    EVENT_START,
    EVENT_IDLE
  } bank_event_t;

  // Every eighth ALIGN value and the ends of the range, each once per period
  localparam int SEGMENTS       = 20;
  localparam int SEGMENT_CYCLES = 3264;

  task automatic run_correlator();
    int  aligns [SEGMENTS] = '{0, 19, 63, 64, 100, 127, 8, 16, 24, 32, 40, 48, 56, 72, 80, 88,
                               96, 104, 112, 120};
    int  steps [5] = '{15, 13, 9, 7, 11};
    int  first_weights [8] = '{3, 4093, 517, 1029, 2001, 333, 3001, 77};
    int  spread [8] = '{1, -1, 8, 40, 3, 11, 5, 9};
    bit  early [N];
    int  segment [N];
    int  readbacks [N];
    bit  stopped [N];
    bit  held_checked [N];
    int  stopped_at [N];
    int  start;
    bit  idle_checked;
    bit  finished;

    // Weights near both limits and with low bits set, so steps saturate and every bit counts
    for (int c = 0; c < N; c++) begin
      bank_step[c] = steps[c];
      for (int p = 0; p < 8; p++) write_weight(c, p, first_weights[p] + spread[p] * c);
      early[c] = (c % 2 == 0);
      segment[c] = 0;
      readbacks[c] = 0;
      stopped[c] = 1'b0;
      held_checked[c] = !early[c];
      stopped_at[c] = 0;
    end

    // Idle banks get every field but enable
    for (int c = 0; c < N; c++)
      if (!early[c])
        link_write(channel_register(c, OFFSET_CAL_CTRL),
                   cal_ctrl_word(1'b0, 1'b0, bank_step[c], aligns[(5 * c) % SEGMENTS]));
    stimulus = STIMULUS_CORRELATOR;
    wait_mod(100);

    for (int c = 0; c < N; c++)
      if (early[c]) bank_control(c, 1'b1, aligns[(5 * c) % SEGMENTS]);
    start = bank_issued[0];
    idle_checked = 1'b0;

    // Events in the order of their nominal cycles: realignments, weight checks after each
    // period end, then the bank stops
    finished = 1'b0;
    while (!finished) begin
      int          due;
      int          chosen;
      bank_event_t kind;
      due = FOREVER;
      chosen = -1;
      kind = EVENT_ALIGN;
      for (int c = 0; c < N; c++) begin
        int at;
        if (bank_active[c]) begin
          at = bank_issued[c] + BANK_PERIOD * ((segment[c] + 1) / SEGMENTS) +
               SEGMENT_CYCLES * ((segment[c] + 1) % SEGMENTS);
          if (segment[c] < 2 * SEGMENTS - 1 && at < due) begin
            due = at;
            chosen = c;
            kind = EVENT_ALIGN;
          end
          at = bank_issued[c] + BANK_PERIOD * (readbacks[c] + 1) + 600;
          if (readbacks[c] < 2 && at < due) begin
            due = at;
            chosen = c;
            kind = EVENT_CHECK;
          end
          at = bank_issued[c] + 2 * BANK_PERIOD + 1200;
          if (readbacks[c] == 2 && at < due) begin
            due = at;
            chosen = c;
            kind = EVENT_STOP;
          end
        end else if (stopped[c] && !held_checked[c]) begin
          at = stopped_at[c] + BANK_PERIOD + 400;
          if (at < due) begin
            due = at;
            chosen = c;
            kind = EVENT_HELD;
          end
        end else if (!stopped[c] && !early[c]) begin
          at = start + BANK_PERIOD + (idle_checked ? 5000 : 2000);
          if (at < due) begin
            due = at;
            chosen = c;
            kind = idle_checked ? EVENT_START : EVENT_IDLE;
          end
        end
      end

      if (chosen < 0) begin
        finished = 1'b1;
      end else if (due > current_cycle) begin
        wait_mod(1);
      end else begin
        case (kind)
          EVENT_ALIGN: begin
            segment[chosen]++;
            bank_control(chosen, 1'b1, aligns[(segment[chosen] + 5 * chosen) % SEGMENTS]);
          end
          EVENT_CHECK: begin
            readbacks[chosen]++;
            check_weights(chosen, $sformatf("period %0d", readbacks[chosen]));
          end
          EVENT_STOP: begin
            bank_control(chosen, 1'b0, bank_align[chosen]);
            stopped[chosen] = 1'b1;
            stopped_at[chosen] = current_cycle;
          end
          EVENT_HELD: begin
            check_weights(chosen, "calibration stopped for a period");
            held_checked[chosen] = 1'b1;
          end
          EVENT_IDLE: begin
            for (int c = 0; c < N; c++)
              if (!early[c]) check_weights(c, "calibration idle for a period");
            idle_checked = 1'b1;
          end
          EVENT_START: begin
            bank_control(chosen, 1'b1, aligns[(5 * chosen) % SEGMENTS]);
          end
        endcase
      end
    end

    $display("weight steps: %0d down, %0d up, %0d to 0, %0d to 4095, %0d held at a zero sum",
             step_outcomes[0], step_outcomes[1], step_outcomes[2], step_outcomes[3],
             step_outcomes[4]);
    foreach (step_outcomes[i])
      if (step_outcomes[i] == 0) fail($sformatf("no weight step of kind %0d was checked", i));
    if (!idle_checked) fail("the idle channels were never read back");
  endtask

  task automatic run_scan();
    int edges;

    // A state reached in functional mode, which the scan clock carries on from
    wait_mod(600);
    if (bb_in_ready !== 1'b1) fail("bb_in_ready low before scan mode");

    // Stop both functional clocks low, then hand both trees to clk_scan while it is low
    bb_clock_run = 1'b0;
    mod_clock_run = 1'b0;
    #(bb_period + mod_period);
    bb_out_ready = 1'b0;
    bb_in_valid = 1'b0;
    @(negedge clk_scan);
    #(1.0);
    scan_mode = 1'b1;
    edges = dither_words_checked;

    // Resets at the pins change nothing while scan mode holds them inactive
    for (int i = 0; i < 240; i++) begin
      if (i == 60) begin
        rst_mod_n = 1'b0;
        rst_bb_n = 1'b0;
      end
      if (i == 140) begin
        rst_mod_n = 1'b1;
        rst_bb_n = 1'b1;
      end
      wait_mod(1);
      if (bb_in_ready !== 1'b1)
        fail($sformatf("bb_in_ready %b at clk_scan edge %0d", bb_in_ready, i));
    end
    edges = (dither_words_checked - edges) / N;
    $display("scan mode: %0d clk_scan edges, mod_dither and mod_level followed each", edges);
    if (edges < 240) fail($sformatf("only %0d dither words checked in scan mode", edges));
  endtask

  task automatic run_level();
    int clipped_before [N];
    play_vectors("level_sweep");
    play_vectors("dc_step");

    // Full scale with the largest weight, through the comb-integrator
    assert_mod_reset();
    wait_mod(3);
    release_mod_reset();
    wait_mod(40);
    for (int c = 0; c < N; c++)
      for (int p = 0; p < 8; p++) write_weight(c, p, 4095);
    stimulus = STIMULUS_TWO_STEP;
    quantizer_weight = 4095.0;
    tone_amplitude = 0.0;
    tone_offset = 26621.0;
    wait_mod(150);
    tone_offset = -32764.0;
    wait_mod(150);
    tone_offset = 0.0;
    wait_mod(60);
    tone_offset = -3000.0;
    tone_amplitude = 30000.0;
    tone_step = 10;
    wait_mod(800);
    tone_step = 102;
    wait_mod(300);

    // Full-scale pulses, 38 of every 54 samples, which drive the half-band output to
    // 34,851 before saturation, above the 26,621 that a steady input reaches
    for (int c = 0; c < N; c++) clipped_before[c] = reference[c].clipped_high;
    stimulus = STIMULUS_PULSES;
    wait_mod(300);
    stimulus = STIMULUS_TWO_STEP;
    for (int c = 0; c < N; c++)
      if (reference[c].clipped_high - clipped_before[c] < 10)
        fail($sformatf("channel %0d: %0d half-band outputs above 32,767 in the pulse phase", c,
                       reference[c].clipped_high - clipped_before[c]));

    // Level steps of 5 dB at the reset weight
    for (int c = 0; c < N; c++)
      for (int p = 0; p < 8; p++) write_weight(c, p, 256);
    quantizer_weight = 256.0;
    tone_offset = 0.0;
    tone_step = 14;
    for (int s = 0; s <= 8; s++) begin
      tone_amplitude = 15000.0 * 10.0 ** (-0.25 * s);
      wait_mod(120);
    end
  endtask

  task automatic run_gating();
    int waits [7] = '{0, 1, 2, 3, 55, 56, 300};
    play_vectors("random");
    stimulus = STIMULUS_SAME;
    wait_mod(300);
    foreach (waits[i]) begin
      int          index;
      int          off_cycle;
      int          on_cycle;
      logic [7:0]  held_level;
      bit          level_moved;

      index = open_unsure(2, current_cycle - 4);
      link_write(REG_CHANNEL_ENABLE, 32'(2 ** N - 1 - 4));
      off_cycle = current_cycle;
      if (waits[i] >= 100) begin
        wait_mod(30);
        held_level = mod_level[8 * 2 +: 8];
        level_moved = 1'b0;
        longest_zero_run[2] = 0;
        while (current_cycle < off_cycle + 2 * waits[i] - 20) begin
          @(bb_tick);
          if (mod_level[8 * 2 +: 8] != held_level) level_moved = 1'b1;
        end
        if (level_moved) fail("mod_level of a disabled channel kept changing");
        if (longest_zero_run[2] < (current_cycle - off_cycle) / 2 - 40)
          fail($sformatf("disabled channel gave only %0d zero samples in a row",
                         longest_zero_run[2]));
      end else begin
        wait_bb(waits[i]);
      end
      link_write(REG_CHANNEL_ENABLE, 32'(2 ** N - 1));
      on_cycle = current_cycle;
      close_unsure(2, index, current_cycle + 40);
      $display("channel 2 stopped for about %0d cycles (write applied between cycles %0d and %0d)",
               on_cycle - off_cycle, off_cycle, on_cycle);
      wait_mod(260);
    end

    // Channel 0 also gated, so the stream is located by the other lanes
    begin
      int index;
      index = open_unsure(0, current_cycle - 4);
      link_write(REG_CHANNEL_ENABLE, 32'(2 ** N - 1 - 1));
      wait_bb(67);
      link_write(REG_CHANNEL_ENABLE, 32'(2 ** N - 1));
      close_unsure(0, index, current_cycle + 40);
      wait_mod(300);
    end
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    random_state = 32'h9e37_79b9 ^ 32'(seed * 7919 + 1);
    for (int i = 0; i < 31; i++) halfband_taps[i] = 0;
    for (int i = 0; i < 8; i++) begin
      halfband_taps[2 * i] = dbe_pkg::HALFBAND_TAP[i];
      halfband_taps[30 - 2 * i] = dbe_pkg::HALFBAND_TAP[i];
    end
    halfband_taps[15] = 65536;
    begin
      int sum;
      sum = 0;
      for (int i = 0; i < 31; i++) sum += halfband_taps[i];
      if (sum != 131072) fail($sformatf("half-band taps sum to %0d", sum));
    end
    for (int c = 0; c < N; c++) begin
      real weight_true [8];
      for (int p = 0; p < 8; p++) weight_true[p] = 540.0;
      reference[c] = new(halfband_taps);
      modulator[c] = new(weight_true, 0.25);
    end
    for (int i = 0; i < 4096; i++) sine_table[i] = $sin(6.283185307179586 * i / 4096.0);
    for (int a = 0; a < N; a++)
      for (int b = 0; b < N; b++) dither_agreement[a][b] = 0;
    sample_count = '{0, 0};
    for (int c = 0; c < N; c++) begin
      zero_run[c] = 0;
      longest_zero_run[c] = 0;
      unsure_count[c] = 0;
      delay_pending[c] = 1'b0;
      first_dither[c] = '0;
      bank_active[c] = 1'b0;
      bank_quiet[c] = 1'b0;
      bank_align[c] = 0;
      bank_step[c] = 1;
      bank_issued[c] = 0;
      bank_applied[c] = 0;
      bank_periods[c] = 0;
      for (int p = 0; p < 8; p++) bank_sum[c][p] = 0;
    end
    step_outcomes = '{0, 0, 0, 0, 0};
    stream_epoch = 1;
    window_start = 1.0e18;
    window_end = 1.0e18;

    case (test_name)
      "workload":    watchdog_us = 400.0;
      "calibration": watchdog_us = 3000.0;
      "correlator":  watchdog_us = 2500.0;
      default:       watchdog_us = 300.0;
    endcase

    start_up();
    case (test_name)
      "workload":    run_workload();
      "reset_bb":    run_reset_bb();
      "reset_mod":   run_reset_mod();
      "reset_write": run_reset_write();
      "overflow":    run_overflow();
      "delay":       run_delay();
      "capture":     run_capture();
      "calibration": run_calibration();
      "level":       run_level();
      "gating":      run_gating();
      "correlator":  run_correlator();
      "scan":        run_scan();
      default:       fail($sformatf("unknown run %s", test_name));
    endcase
    wait_mod(100);
    $display("checked %0d level words, %0d lanes, %0d dither words, %0d groups, %0d responses",
             levels_checked, lanes_checked, dither_words_checked, groups_seen, next_tag - 8'h40);
    if (levels_checked == 0 || lanes_checked == 0 || dither_words_checked == 0)
      fail("a check saw nothing");
    finish_run();
  end

endmodule

// ----------------------------------------------------------------------------
// dbe_tb_pkg.sv  Testbench constants and datapath reference
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

package dbe_tb_pkg;

  // --------------------------------------------------------------------------
  // Link and register map
  // --------------------------------------------------------------------------

  localparam logic [1:0]  OP_NOP   = 2'b00;
  localparam logic [1:0]  OP_WRITE = 2'b01;
  localparam logic [1:0]  OP_READ  = 2'b10;

  localparam int          STATUS_OK              = 0;
  localparam int          STATUS_BUSY            = 1;
  localparam int          STATUS_NO_SUCH_ADDRESS = 2;

  localparam logic [15:0] REG_ID             = 16'h0000;
  localparam logic [15:0] REG_SCRATCH        = 16'h0001;
  localparam logic [15:0] REG_CHANNEL_ENABLE = 16'h0002;
  localparam logic [15:0] REG_DROP_COUNT     = 16'h0003;
  localparam logic [15:0] REG_CAPTURE_STATUS = 16'h0004;

  localparam int          OFFSET_CAL_CTRL = 'h00;
  localparam int          OFFSET_DELAY    = 'h01;
  localparam int          OFFSET_CAPTURE  = 'h02;
  localparam int          OFFSET_WEIGHT   = 'h08;

  localparam logic [31:0] CAL_CTRL_RESET  = 32'h0000_0010;
  localparam int          WEIGHT_RESET    = 256;

  function automatic logic [15:0] channel_register(int channel, int offset);
    return 16'(16'h0100 * (channel + 1) + offset);
  endfunction

  function automatic logic [15:0] weight_register(int channel, int phase);
    return channel_register(channel, OFFSET_WEIGHT + phase);
  endfunction

  function automatic logic [15:0] capture_address(int channel, int word, int half);
    return 16'(16'h8000 + 16'h0400 * channel + 2 * word + half);
  endfunction

  function automatic logic [31:0] cal_ctrl_word(bit enable, bit freeze, int step, int align);
    return {17'b0, 7'(align), 4'(step), 2'b0, freeze, enable};
  endfunction

  // --------------------------------------------------------------------------
  // Arithmetic functions
  // --------------------------------------------------------------------------

  function automatic int comb_integrator_tap(int index);
    int taps [29];
    int next [29];
    for (int i = 0; i < 29; i++) taps[i] = (i < 8) ? 1 : 0;
    for (int order = 1; order < 4; order++) begin
      for (int i = 0; i < 29; i++) begin
        next[i] = 0;
        for (int k = 0; k < 8; k++) if (i - k >= 0) next[i] += taps[i - k];
      end
      taps = next;
    end
    return taps[index];
  endfunction

  function automatic logic [7:0] level_of(longint u);
    longint magnitude;
    magnitude = (u < 0) ? -u : u;
    if (magnitude >= (longint'(1) << 27)) return 8'd255;
    return 8'((magnitude >> 19) & 255);
  endfunction

  function automatic int saturate16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  // Code of one phase from its pin fields
  function automatic int code1_value(logic [3:0] code);
    return int'(code) - 8;
  endfunction

  function automatic int code2_value(logic [2:0] code);
    return int'(code) - 4;
  endfunction

  function automatic int recombine(logic [3:0] code1, logic [2:0] code2, int weight);
    return code1_value(code1) * 2048 + weight * code2_value(code2);
  endfunction

  // PRBS-23 in Fibonacci form, eight steps: {eight bits, next state}
  function automatic logic [30:0] prbs_advance(logic [22:0] state);
    logic [7:0] bits;
    for (int step = 0; step < 8; step++) begin
      bits[step] = state[22] ^ state[17];
      state = {state[21:0], bits[step]};
    end
    return {bits, state};
  endfunction

  // --------------------------------------------------------------------------
  // Channel reference: recombined samples to level words and half-band samples
  // --------------------------------------------------------------------------

  class channel_reference;
    int      halfband [31];
    int      cic_taps [29];
    int      samples [32];
    longint  cic_outputs [32];
    int      cycle;
    // Half-band outputs beyond the 16-bit range before saturation, over the whole run
    int      clipped_high;
    int      clipped_low;

    function new(int taps [31]);
      halfband = taps;
      for (int i = 0; i < 29; i++) cic_taps[i] = comb_integrator_tap(i);
      clipped_high = 0;
      clipped_low = 0;
      clear();
    endfunction

    function void clear();
      for (int i = 0; i < 32; i++) begin
        samples[i] = 0;
        cic_outputs[i] = 0;
      end
      cycle = 0;
    endfunction

    // Push the eight recombined samples of the next input cycle
    function void push(int x [8], output longint cic_output, output bit has_sample,
                       output int sample);
      longint sum;
      for (int p = 0; p < 8; p++) samples[(8 * cycle + p) & 31] = x[p];

      sum = 0;
      for (int i = 0; i < 29; i++) sum += longint'(cic_taps[i]) * samples[(8 * cycle + 7 - i) & 31];
      cic_outputs[cycle & 31] = sum;
      cic_output = sum;

      has_sample = cycle[0];
      sample = 0;
      if (has_sample) begin
        longint accumulated;
        accumulated = 0;
        for (int i = 0; i < 31; i++)
          if (cycle - i >= 0) accumulated += longint'(halfband[i]) * cic_outputs[(cycle - i) & 31];
        accumulated = (accumulated + (longint'(1) << 28)) >>> 29;
        if (accumulated > 32767) clipped_high++;
        if (accumulated < -32768) clipped_low++;
        sample = saturate16(accumulated);
      end
      cycle++;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Behavioural SMASH modulator
  // --------------------------------------------------------------------------

  // Second-order error-feedback loop with a 4-bit first stage and a 3-bit second stage
  // that digitizes the first stage's residue. The dither moves only the first decision,
  // so it cancels in c1 + c2 * w / 2048 at the true weight w. It lowers the decision for
  // a 1, so that a weight above the true one correlates positively with the dither, as
  // the correlator's step rule expects.
  class smash_modulator;
    real second_step [8];
    real dither_size;
    real error1;
    real error2;

    function new(real true_weight [8], real dither_amplitude);
      for (int p = 0; p < 8; p++) second_step[p] = true_weight[p] / 2048.0;
      dither_size = dither_amplitude;
      error1 = 0.0;
      error2 = 0.0;
    endfunction

    function void step(real input_value, bit dither, int phase, output logic [3:0] code1,
                       output logic [2:0] code2);
      real loop_value;
      int  first;
      int  second;

      loop_value = input_value - 2.0 * error1 + error2;
      first = int'($floor(loop_value - (dither ? dither_size : -dither_size) + 0.5));
      if (first > 7) first = 7;
      if (first < -8) first = -8;

      second = int'($floor((loop_value - first) / second_step[phase] + 0.5));
      if (second > 3) second = 3;
      if (second < -4) second = -4;

      error2 = error1;
      error1 = first + second * second_step[phase] - loop_value;
      code1 = 4'(first + 8);
      code2 = 3'(second + 4);
    endfunction
  endclass

endpackage

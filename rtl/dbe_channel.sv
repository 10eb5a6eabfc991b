// ----------------------------------------------------------------------------
// dbe_channel.sv  One modulator channel, capture to half-band output
// ----------------------------------------------------------------------------

module dbe_channel #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        decim_phase,
  input  logic [31:0] code1,
  input  logic [23:0] code2,
  output logic [7:0]  dither,
  output logic [7:0]  level,
  input  logic        enable,
  input  logic        cal_enable,
  input  logic        cal_freeze,
  input  logic [3:0]  cal_step,
  input  logic [6:0]  cal_align,
  input  logic        weight_write,
  input  logic [2:0]  weight_index,
  input  logic [11:0] weight_data,
  output logic [95:0] weights,
  output logic [63:0] capture_word,
  output logic [15:0] sample,
  output logic        sample_valid
);

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic channel_clk;
  logic bank_clk;
  logic bank_enable;
  logic bank_gate_enable;

  assign bank_enable = enable & cal_enable;

  // The bank clock also runs while reset is asserted. A simulation from a
  // random start applies an asynchronous reset only at its falling edge, and
  // a bank that is gated off then keeps its power-up count.
  assign bank_gate_enable = bank_enable | ~rst_n;

  dbe_clock_gate u_channel_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (channel_clk)
  );

  dbe_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // --------------------------------------------------------------------------
  // Capture and dither, free running
  // --------------------------------------------------------------------------

  logic [134:0] history;

  dbe_prbs #(
    .SEED (dbe_pkg::PRBS_SEED[CHANNEL])
  ) u_prbs (
    .clk     (clk),
    .rst_n   (rst_n),
    .dither  (dither),
    .history (history)
  );

  dbe_phase_capture u_capture (
    .clk          (clk),
    .rst_n        (rst_n),
    .code1        (code1),
    .code2        (code2),
    .dither       (dither),
    .capture_word (capture_word)
  );

  // --------------------------------------------------------------------------
  // Recombination and calibration
  // --------------------------------------------------------------------------

  logic [127:0] samples;

  dbe_recombine u_recombine (
    .clk     (channel_clk),
    .rst_n   (rst_n),
    .codes   (capture_word[55:0]),
    .weights (weights),
    .samples (samples)
  );

  dbe_correlator u_correlator (
    .clk          (clk),
    .bank_clk     (bank_clk),
    .rst_n        (rst_n),
    .bank_enable  (bank_enable),
    .cal_freeze   (cal_freeze),
    .cal_step     (cal_step),
    .cal_align    (cal_align),
    .weight_write (weight_write),
    .weight_index (weight_index),
    .weight_data  (weight_data),
    .samples      (samples),
    .history      (history),
    .weights      (weights)
  );

  // --------------------------------------------------------------------------
  // Decimation and level
  // --------------------------------------------------------------------------

  logic [27:0] cic_out;
  logic [15:0] halfband_out;

  dbe_cic u_cic (
    .clk     (channel_clk),
    .rst_n   (rst_n),
    .samples (samples),
    .result  (cic_out)
  );

  dbe_level u_level (
    .clk     (clk),
    .rst_n   (rst_n),
    .cic_out (cic_out),
    .level   (level)
  );

  dbe_halfband u_halfband (
    .clk         (channel_clk),
    .rst_n       (rst_n),
    .decim_phase (decim_phase),
    .cic_out     (cic_out),
    .value       (halfband_out)
  );

  // --------------------------------------------------------------------------
  // Sample output
  // --------------------------------------------------------------------------

  // Free running, so that a disabled channel still clears its sample and
  // pulses sample_valid with the others.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample       <= '0;
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= decim_phase;
      if (!enable) begin
        sample <= '0;
      end else if (decim_phase) begin
        sample <= halfband_out;
      end
    end
  end

endmodule

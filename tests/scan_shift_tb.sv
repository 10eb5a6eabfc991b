// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift test of the stitched scan chains
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Cell name of the design under test, goldcrest_dbe4 for the derivative
`ifndef DUT
`define DUT goldcrest_dbe
`endif

module scan_shift_tb;

  parameter  int    NUM_CHANNELS = 5;
  localparam int    CHAINS       = 16;
  localparam int    MAX_LENGTH   = 4096;
  localparam int    TAIL_BITS    = 256;
  localparam real   BALANCE      = 0.10;
  localparam real   SCAN_PERIOD  = 20.0;
  localparam real   MOD_PERIOD   = 6.666;
  localparam real   BB_PERIOD    = 10.0;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic                       clk_mod = 1'b0;
  logic                       clk_bb = 1'b0;
  logic                       clk_scan = 1'b0;
  logic                       rst_mod_n;
  logic                       rst_bb_n;
  logic [32*NUM_CHANNELS-1:0] mod_code1;
  logic [24*NUM_CHANNELS-1:0] mod_code2;
  logic [8*NUM_CHANNELS-1:0]  mod_dither;
  logic [8*NUM_CHANNELS-1:0]  mod_level;
  logic [63:0]                bb_out_data;
  logic                       bb_out_valid;
  logic                       bb_out_ready;
  logic                       bb_out_first;
  logic                       bb_out_resp;
  logic [31:0]                bb_in_data;
  logic                       bb_in_valid;
  logic                       bb_in_ready;
  logic [CHAINS-1:0]          scan_in;
  logic [CHAINS-1:0]          scan_out;
  logic                       scan_en;
  logic                       scan_mode;

  `DUT dut (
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

  // A netlist of another channel count would connect without a word
  initial begin
    if ($bits(dut.mod_dither) != $bits(mod_dither) || $bits(dut.mod_code1) != $bits(mod_code1)) begin
      $fatal(1, "the design has %0d channels, the testbench %0d", $bits(dut.mod_dither) / 8, NUM_CHANNELS);
    end
  end

  // The functional clocks keep running, so a root multiplexer that fails to
  // select clk_scan shows up as a wrong chain.
  always #(MOD_PERIOD / 2) clk_mod = ~clk_mod;
  always #(BB_PERIOD / 2) clk_bb = ~clk_bb;
  always #(SCAN_PERIOD / 2) clk_scan = ~clk_scan;

  // --------------------------------------------------------------------------
  // Expected chain lengths
  // --------------------------------------------------------------------------

  int expected_length [CHAINS];
  bit have_lengths;

  initial begin
    string lengths_file;
    have_lengths = $value$plusargs("lengths=%s", lengths_file);
    foreach (expected_length[chain]) expected_length[chain] = -1;
    if (have_lengths) begin
      $readmemh(lengths_file, expected_length);
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus and record
  // --------------------------------------------------------------------------

  // One 16-bit Galois LFSR per chain, each with its own seed
  logic [15:0] lfsr [CHAINS];

  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return state[0] ? ((state >> 1) ^ 16'hb400) : (state >> 1);
  endfunction

  logic pattern [CHAINS][MAX_LENGTH + TAIL_BITS];
  logic observed [CHAINS][MAX_LENGTH + TAIL_BITS];
  int   shift_cycles;

  initial begin
    int longest;
    int errors;

    rst_mod_n    = 1'b1;
    rst_bb_n     = 1'b1;
    mod_code1    = '0;
    mod_code2    = '0;
    bb_out_ready = 1'b1;
    bb_in_data   = '0;
    bb_in_valid  = 1'b0;
    scan_in      = 'x;
    scan_mode    = 1'b1;
    scan_en      = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'h1000 + 16'(chain * 977 + 1);
    end

    // Long enough for the longest expected chain, or for any chain when
    // the lengths are to be found
    longest = 0;
    #1;
    if (have_lengths) begin
      foreach (expected_length[chain]) begin
        if (expected_length[chain] <= 0) begin
          $fatal(1, "no expected length for chain %0d", chain);
        end
        if (expected_length[chain] > longest) longest = expected_length[chain];
      end
      shift_cycles = longest + TAIL_BITS;
    end else begin
      shift_cycles = MAX_LENGTH + TAIL_BITS;
    end
    if (shift_cycles > MAX_LENGTH + TAIL_BITS) begin
      $fatal(1, "chains of %0d flops exceed the testbench limit of %0d", longest, MAX_LENGTH);
    end

    // Sampled and driven on the falling edge, half a period from the shift
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(negedge clk_scan);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        pattern[chain][cycle]  = lfsr[chain][0];
        scan_in[chain]         = lfsr[chain][0];
        lfsr[chain]            = lfsr_step(lfsr[chain]);
      end
    end

    // ------------------------------------------------------------------------
    // Lengths and content
    // ------------------------------------------------------------------------

    // The flops power up unknown, so the first known bit at scan_out marks
    // the length. Bit k shifted in appears after k + length rising edges.
    errors = 0;
    begin
      int found [CHAINS];
      int shortest;
      int maximum;

      shortest = MAX_LENGTH;
      maximum  = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        int mismatches;

        length = -1;
        for (int cycle = 0; cycle < shift_cycles; cycle++) begin
          if (!$isunknown(observed[chain][cycle])) begin
            length = cycle;
            break;
          end
        end
        found[chain] = length;
        if (length <= 0) begin
          $error("chain %0d: no known bit reached scan_out[%0d] in %0d shifts", chain, chain, shift_cycles);
          errors++;
          continue;
        end
        if (have_lengths && length != expected_length[chain]) begin
          $error("chain %0d: length %0d, expected %0d", chain, length, expected_length[chain]);
          errors++;
        end

        mismatches = 0;
        for (int cycle = length; cycle < shift_cycles; cycle++) begin
          if (observed[chain][cycle] !== pattern[chain][cycle - length]) begin
            if (mismatches < 4) begin
              $error("chain %0d: shift %0d gave %b, expected %b", chain, cycle,
                     observed[chain][cycle], pattern[chain][cycle - length]);
            end
            mismatches++;
          end
        end
        if (mismatches > 0) begin
          $error("chain %0d: %0d of %0d bits wrong", chain, mismatches, shift_cycles - length);
          errors++;
        end
        if (length < shortest) shortest = length;
        if (length > maximum) maximum = length;
        $display("chain %2d  length %5d  bits checked %5d  mismatches %0d", chain, length,
                 shift_cycles - length, mismatches);
      end

      if (maximum > 0 && real'(maximum - shortest) > BALANCE * real'(maximum)) begin
        $error("chains %0d to %0d long differ by more than %0.0f%%", shortest, maximum, 100.0 * BALANCE);
        errors++;
      end
      $display("chains %0d to %0d long, %0d shifts", shortest, maximum, shift_cycles);
    end

    if (errors > 0) begin
      $fatal(1, "scan shift FAILED: %0d chain errors", errors);
    end
    $display("scan shift PASSED: %0d chains", CHAINS);
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// four_state_tb.sv  Unknown states on control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Cell name of the design under test, goldcrest_dbe4 for the derivative
`ifndef DUT
`define DUT goldcrest_dbe
`endif

module four_state_tb;

  parameter  int    NUM_CHANNELS  = 5;
  localparam int    N             = NUM_CHANNELS;
  localparam real   MOD_PERIOD    = 6.666;
  localparam real   BB_PERIOD     = 10.0;
  localparam real   SCAN_PERIOD   = 20.0;
  localparam int    RESET_CYCLES  = 24;
  localparam int    ACT_CYCLES    = 4;
  localparam int    RUN_CYCLES    = 3000;
  localparam int    ERROR_LIMIT   = 20;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic              clk_mod = 1'b0;
  logic              clk_bb = 1'b0;
  logic              clk_scan = 1'b0;
  logic              rst_mod_n;
  logic              rst_bb_n;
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
  logic              scan_mode;

  // The layout netlist has no parameters
  `DUT
`ifndef NETLIST
    #(.NUM_CHANNELS(N))
`endif
    dut (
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

  always #(MOD_PERIOD / 2) clk_mod = ~clk_mod;
  always #(BB_PERIOD / 2) clk_bb = ~clk_bb;
  always #(SCAN_PERIOD / 2) clk_scan = ~clk_scan;

  // --------------------------------------------------------------------------
  // Checks on every falling edge once the reset has acted
  // --------------------------------------------------------------------------

  bit checking = 1'b0;
  int errors = 0;
  int mod_checks = 0;
  int bb_checks = 0;

  always @(negedge clk_mod) begin
    if (checking) begin
      mod_checks++;
      if ($isunknown(mod_dither) || $isunknown(mod_level)) begin
        errors++;
        if (errors <= ERROR_LIMIT) begin
          $error("clk_mod cycle %0d: mod_dither %h mod_level %h", mod_checks, mod_dither, mod_level);
        end
      end
    end
  end

  // Back pressure is drawn here too, so the words counted are those taken at
  // the next rising edge
  bit ready_known = 1'b0;
  int words = 0;
  int groups = 0;
  int responses = 0;

  always @(negedge clk_bb) begin
    if (ready_known) begin
      bb_out_ready = ($urandom_range(0, 3) != 0);
      if (bb_out_valid === 1'b1 && bb_out_ready) begin
        words++;
        if (bb_out_first === 1'b1) groups++;
        if (bb_out_resp === 1'b1) responses++;
      end
    end
    if (checking) begin
      bb_checks++;
      if ($isunknown({bb_out_valid, bb_in_ready, bb_out_first, bb_out_resp})) begin
        errors++;
        if (errors <= ERROR_LIMIT) begin
          $error("clk_bb cycle %0d: bb_out_valid %b bb_in_ready %b bb_out_first %b bb_out_resp %b",
                 bb_checks, bb_out_valid, bb_in_ready, bb_out_first, bb_out_resp);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Modulator codes change every clk_mod cycle after the release
  bit codes_known = 1'b0;

  always @(negedge clk_mod) begin
    if (codes_known) begin
      for (int word = 0; word < N; word++) begin
        mod_code1[32*word +: 32] = $urandom;
        mod_code2[24*word +: 24] = 24'($urandom);
      end
    end
  end

  // One inbound word, held until taken. bb_in_ready comes from a flop, so its
  // value at the falling edge holds at the next rising edge.
  task automatic send_word(logic [31:0] word);
    @(negedge clk_bb);
    bb_in_data  = word;
    bb_in_valid = 1'b1;
    while (bb_in_ready !== 1'b1) @(negedge clk_bb);
    @(negedge clk_bb);
    bb_in_valid = 1'b0;
    bb_in_data  = $urandom;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data, logic [7:0] tag);
    send_word({2'b01, 6'd0, tag, address});
    send_word(data);
  endtask

  int reads = 0;

  task automatic read_register(logic [15:0] address, logic [7:0] tag);
    send_word({2'b10, 6'd0, tag, address});
    reads++;
  endtask

  initial begin
    // Everything unknown at power-up but the resets and the mode pins
    rst_mod_n    = 1'b0;
    rst_bb_n     = 1'b0;
    scan_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = 'x;
    mod_code1    = 'x;
    mod_code2    = 'x;
    bb_in_data   = 'x;
    bb_in_valid  = 1'bx;
    bb_out_ready = 1'bx;

    repeat (ACT_CYCLES) @(posedge clk_bb);
    checking = 1'b1;

    // Inputs become known a few cycles before the resets let go
    repeat (RESET_CYCLES - ACT_CYCLES - 4) @(posedge clk_bb);
    @(negedge clk_bb);
    bb_in_valid = 1'b0;
    bb_in_data  = '0;
    ready_known = 1'b1;
    codes_known = 1'b1;
    scan_in     = '0;
    repeat (4) @(posedge clk_bb);

    // The two resets let go apart, clk_mod first
    #1.3 rst_mod_n = 1'b1;
    repeat (3) @(posedge clk_bb);
    #2.1 rst_bb_n = 1'b1;

    // Register traffic with responses on bb_out among the sample groups
    repeat (40) @(posedge clk_bb);
    read_register(16'h0000, 8'h11);
    write_register(16'h0001, 32'h5a5a_0ff0, 8'h12);
    read_register(16'h0001, 8'h13);
    write_register(16'h0100, 32'h0000_0011, 8'h14);
    write_register(16'h0102, 32'h0000_0001, 8'h15);
    read_register(16'h8000, 8'h16);
    read_register(16'h0102, 8'h17);
    read_register(16'h7fff, 8'h18);
    write_register(16'h0002, 32'h0000_0000, 8'h19);
    write_register(16'h0002, 32'hffff_ffff, 8'h1a);

    repeat (RUN_CYCLES) @(posedge clk_bb);
    checking = 1'b0;

    if (errors > 0) begin
      $fatal(1, "four-state FAILED: %0d cycles with unknown control outputs", errors);
    end
    if (mod_checks == 0 || bb_checks == 0) begin
      $fatal(1, "four-state FAILED: no cycle was checked");
    end
    if (groups == 0 || responses != reads) begin
      $fatal(1, "four-state FAILED: %0d groups and %0d of %0d read responses on bb_out", groups, responses, reads);
    end
    $display("bb_out words %0d, groups %0d, read responses %0d", words, groups, responses);
    $display("four-state PASSED: %0d clk_mod and %0d clk_bb cycles without X or Z", mod_checks, bb_checks);
    $finish;
  end

  // A request that never completes stalls the stimulus
  initial begin
    #(BB_PERIOD * (RESET_CYCLES + RUN_CYCLES + 4000));
    $fatal(1, "four-state FAILED: time-out, the link stopped taking requests");
  end

endmodule

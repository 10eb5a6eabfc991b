// ----------------------------------------------------------------------------
// dbe_phase_capture.sv  Modulator code input registers
// ----------------------------------------------------------------------------

module dbe_phase_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] code1,
  input  logic [23:0] code2,
  input  logic [7:0]  dither,
  output logic [63:0] capture_word
);

  // Raw word layout
  logic [63:0] word;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      word[7*p +: 4]     = code1[4*p +: 4];
      word[7*p + 4 +: 3] = code2[3*p +: 3];
    end
    word[63:56] = dither;
  end

  // Input registers
  // They reset to the offset-binary zero codes so that the recombined samples
  // before input cycle 0 are exactly zero.
  localparam logic [6:0] ZERO_CODES = 7'h48;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_word <= {8'h00, {8{ZERO_CODES}}};
    end else begin
      capture_word <= word;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// dbe_halfband.sv  31-tap half-band decimator by two
// ----------------------------------------------------------------------------

module dbe_halfband
  import dbe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        decim_phase,
  input  logic [27:0] cic_out,
  output logic [15:0] value
);

  localparam int ACC = 46;

  // --------------------------------------------------------------------------
  // Tap lines
  // --------------------------------------------------------------------------

  // While decim_phase is high the input holds an odd sample u[2m+1], and the
  // lines hold u[2m-1] .. u[2m-29] and u[2m] .. u[2m-14].
  logic [27:0] odd_line  [15];
  logic [27:0] even_line [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 15; i++) begin
        odd_line[i] <= '0;
      end
    end else if (decim_phase) begin
      odd_line[0] <= cic_out;
      for (int i = 1; i < 15; i++) begin
        odd_line[i] <= odd_line[i-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        even_line[i] <= '0;
      end
    end else if (!decim_phase) begin
      even_line[0] <= cic_out;
      for (int i = 1; i < 8; i++) begin
        even_line[i] <= even_line[i-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Symmetric pairs
  // --------------------------------------------------------------------------

  logic [27:0] tap [16];

  always_comb begin
    tap[0] = cic_out;
    for (int t = 1; t < 16; t++) begin
      tap[t] = odd_line[t-1];
    end
  end

  logic [28:0] pair   [8];
  logic [27:0] center;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < 8; t++) begin
        pair[t] <= '0;
      end
      center <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        pair[t] <= {tap[t][27], tap[t]} + {tap[15-t][27], tap[15-t]};
      end
      center <= even_line[7];
    end
  end

  // --------------------------------------------------------------------------
  // Products in two partial sums
  // --------------------------------------------------------------------------

  logic [ACC-1:0] partial      [2];
  logic [ACC-1:0] partial_next [2];

  // The rounding constant 2^28 rides in the first partial sum.
  always_comb begin
    partial_next[0] = ACC'(1) << 28;
    partial_next[0] = partial_next[0] + ({{(ACC-28){center[27]}}, center} << 16);
    partial_next[1] = '0;
    for (int t = 0; t < 8; t++) begin
      logic [ACC-1:0] extended;
      extended = {{(ACC-29){pair[t][28]}}, pair[t]};
      if (t < 4) begin
        partial_next[0] = partial_next[0] + extended * ACC'(HALFBAND_TAP[t]);
      end else begin
        partial_next[1] = partial_next[1] + extended * ACC'(HALFBAND_TAP[t]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial[0] <= '0;
      partial[1] <= '0;
    end else begin
      partial[0] <= partial_next[0];
      partial[1] <= partial_next[1];
    end
  end

  // --------------------------------------------------------------------------
  // Rounding and saturation
  // --------------------------------------------------------------------------

  logic [ACC-1:0] total;
  logic [16:0]    scaled;

  assign total  = partial[0] + partial[1];
  assign scaled = total[ACC-1:29];

  always_comb begin
    if (scaled[16] != scaled[15]) begin
      value = scaled[16] ? 16'h8000 : 16'h7fff;
    end else begin
      value = scaled[15:0];
    end
  end

endmodule

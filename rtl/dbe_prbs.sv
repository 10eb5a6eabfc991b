// ----------------------------------------------------------------------------
// dbe_prbs.sv  PRBS-23 dither generator and history
// ----------------------------------------------------------------------------

module dbe_prbs #(
  parameter logic [22:0] SEED = 23'h7fffff
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic [7:0]   dither,
  output logic [134:0] history
);

  logic [22:0]  state;
  logic [7:0]   bits;
  logic [134:0] window;

  // Eight steps of x^23 + x^18 + 1
  // Step k uses state bits 22-k and 17-k only, so no step waits for another.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      bits[k] = state[22-k] ^ state[17-k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state  <= SEED;
      dither <= '0;
    end else begin
      state  <= {state[14:0], bits[0], bits[1], bits[2], bits[3], bits[4], bits[5], bits[6], bits[7]};
      dither <= bits;
    end
  end

  // Dither history, newest word on top
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window <= {dither, window[134:8]};
    end
  end

  assign history = window;

  // State check
  prbs_nonzero : assert property (@(posedge clk) disable iff (!rst_n) state != '0);

endmodule

// ----------------------------------------------------------------------------
// dbe_level.sv  Level word from the comb-integrator output
// ----------------------------------------------------------------------------

module dbe_level (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [27:0] cic_out,
  output logic [7:0]  level
);

  logic [27:0] magnitude;

  assign magnitude = cic_out[27] ? -cic_out : cic_out;

  // Bits 26 to 19, with the single overflow magnitude 2^27 read as full scale
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
    end else if (magnitude[27]) begin
      level <= 8'hff;
    end else begin
      level <= magnitude[26:19];
    end
  end

endmodule

// ----------------------------------------------------------------------------
// dbe_csa_update.sv  Carry-save update of one integrator state
// ----------------------------------------------------------------------------

module dbe_csa_update #(
  parameter int WIDTH     = 28,
  parameter int LOWER     = 26,
  parameter int SHIFT     = 2,
  parameter bit ADD_LOWER = 1
) (
  input  logic [WIDTH-1:0] sum,
  input  logic [WIDTH-1:0] carry,
  input  logic [LOWER-1:0] lower_sum,
  input  logic [LOWER-1:0] lower_carry,
  input  logic [WIDTH-1:0] term,
  output logic [WIDTH-1:0] next_sum,
  output logic [WIDTH-1:0] next_carry
);

  function automatic logic [2*WIDTH-1:0] compress(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    logic [WIDTH-1:0] partial;
    logic [WIDTH-1:0] majority;
    partial  = a ^ b ^ c;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[WIDTH-2:0], 1'b0, partial};
  endfunction

  generate
    if (ADD_LOWER) begin : g_cascade
      // Five operands in three levels of full adders
      logic [WIDTH-1:0]   shifted_sum;
      logic [WIDTH-1:0]   shifted_carry;
      logic [2*WIDTH-1:0] level1;
      logic [2*WIDTH-1:0] level2;
      logic [2*WIDTH-1:0] level3;

      assign shifted_sum   = WIDTH'(lower_sum) << SHIFT;
      assign shifted_carry = WIDTH'(lower_carry) << SHIFT;
      assign level1        = compress(sum, carry, shifted_sum);
      assign level2        = compress(level1[WIDTH-1:0], level1[2*WIDTH-1:WIDTH], shifted_carry);
      assign level3        = compress(level2[WIDTH-1:0], level2[2*WIDTH-1:WIDTH], term);
      assign next_sum      = level3[WIDTH-1:0];
      assign next_carry    = level3[2*WIDTH-1:WIDTH];
    end else begin : g_first
      logic [2*WIDTH-1:0] level1;

      assign level1     = compress(sum, carry, term);
      assign next_sum   = level1[WIDTH-1:0];
      assign next_carry = level1[2*WIDTH-1:WIDTH];
    end
  endgenerate

endmodule

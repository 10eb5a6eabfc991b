// ----------------------------------------------------------------------------
// dbe_cic.sv  Fourth-order comb-integrator decimator by eight
// ----------------------------------------------------------------------------

module dbe_cic
  import dbe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] samples,
  output logic [27:0]  result
);

  // Scaled states
  // sigma1 = I1, sigma2 = I2 + 9 I1, sigma3 = 2 I3 + 9 I2 + 30 I1 and
  // sigma4 = I4, with I_r the sample-rate integrators at the cycle's last
  // phase. In these states each update adds only the state below it, shifted.
  // The widths follow from the factors 512, 64 and 4 that scale sigma1 to
  // sigma3 into the 28-bit arithmetic of sigma4.
  localparam int W1 = 19;
  localparam int W2 = 22;
  localparam int W3 = 26;
  localparam int W4 = 28;

  // --------------------------------------------------------------------------
  // Integrator input terms
  // --------------------------------------------------------------------------

  logic [W1-1:0] term1_half [2];
  logic [W2-1:0] term2_half [2];
  logic [W3-1:0] term3_half [2];
  logic [W4-1:0] term4_half [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      term1_half[h] = '0;
      term2_half[h] = '0;
      term3_half[h] = '0;
      term4_half[h] = '0;
      for (int q = 4*h; q < 4*h + 4; q++) begin
        logic [W4-1:0] sample;
        sample        = {{(W4-16){samples[16*q + 15]}}, samples[16*q +: 16]};
        term1_half[h] = term1_half[h] + sample[W1-1:0];
        term2_half[h] = term2_half[h] + sample[W2-1:0] * W2'(CIC_TERM2[q]);
        term3_half[h] = term3_half[h] + sample[W3-1:0] * W3'(CIC_TERM3[q]);
        term4_half[h] = term4_half[h] + sample * W4'(CIC_TERM4[q]);
      end
    end
  end

  logic [W1-1:0] term1_half_q [2];
  logic [W2-1:0] term2_half_q [2];
  logic [W3-1:0] term3_half_q [2];
  logic [W4-1:0] term4_half_q [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int h = 0; h < 2; h++) begin
        term1_half_q[h] <= '0;
        term2_half_q[h] <= '0;
        term3_half_q[h] <= '0;
        term4_half_q[h] <= '0;
      end
    end else begin
      for (int h = 0; h < 2; h++) begin
        term1_half_q[h] <= term1_half[h];
        term2_half_q[h] <= term2_half[h];
        term3_half_q[h] <= term3_half[h];
        term4_half_q[h] <= term4_half[h];
      end
    end
  end

  logic [W1-1:0] term1;
  logic [W2-1:0] term2;
  logic [W3-1:0] term3;
  logic [W4-1:0] term4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term1 <= '0;
      term2 <= '0;
      term3 <= '0;
      term4 <= '0;
    end else begin
      term1 <= term1_half_q[0] + term1_half_q[1];
      term2 <= term2_half_q[0] + term2_half_q[1];
      term3 <= term3_half_q[0] + term3_half_q[1];
      term4 <= term4_half_q[0] + term4_half_q[1];
    end
  end

  // --------------------------------------------------------------------------
  // State update
  // --------------------------------------------------------------------------

  // The states stay in carry-save form, so the loop holds only full adders
  // and the carry-propagate add moves to the output pipeline. A carry vector's
  // bit 0 is always zero and is not stored.
  logic [W1-1:0] sum1;
  logic [W1-1:1] carry1;
  logic [W2-1:0] sum2;
  logic [W2-1:1] carry2;
  logic [W3-1:0] sum3;
  logic [W3-1:1] carry3;
  logic [W4-1:0] sum4;
  logic [W4-1:1] carry4;

  logic [W1-1:0] next_sum1;
  logic [W1-1:0] next_carry1;
  logic [W2-1:0] next_sum2;
  logic [W2-1:0] next_carry2;
  logic [W3-1:0] next_sum3;
  logic [W3-1:0] next_carry3;
  logic [W4-1:0] next_sum4;
  logic [W4-1:0] next_carry4;

  dbe_csa_update #(.WIDTH(W1), .LOWER(W1), .SHIFT(0), .ADD_LOWER(0)) u_update1 (
    .sum         (sum1),
    .carry       ({carry1, 1'b0}),
    .lower_sum   ('0),
    .lower_carry ('0),
    .term        (term1),
    .next_sum    (next_sum1),
    .next_carry  (next_carry1)
  );

  dbe_csa_update #(.WIDTH(W2), .LOWER(W1), .SHIFT(3), .ADD_LOWER(1)) u_update2 (
    .sum         (sum2),
    .carry       ({carry2, 1'b0}),
    .lower_sum   (sum1),
    .lower_carry ({carry1, 1'b0}),
    .term        (term2),
    .next_sum    (next_sum2),
    .next_carry  (next_carry2)
  );

  dbe_csa_update #(.WIDTH(W3), .LOWER(W2), .SHIFT(4), .ADD_LOWER(1)) u_update3 (
    .sum         (sum3),
    .carry       ({carry3, 1'b0}),
    .lower_sum   (sum2),
    .lower_carry ({carry2, 1'b0}),
    .term        (term3),
    .next_sum    (next_sum3),
    .next_carry  (next_carry3)
  );

  dbe_csa_update #(.WIDTH(W4), .LOWER(W3), .SHIFT(2), .ADD_LOWER(1)) u_update4 (
    .sum         (sum4),
    .carry       ({carry4, 1'b0}),
    .lower_sum   (sum3),
    .lower_carry ({carry3, 1'b0}),
    .term        (term4),
    .next_sum    (next_sum4),
    .next_carry  (next_carry4)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum1   <= '0;
      carry1 <= '0;
      sum2   <= '0;
      carry2 <= '0;
      sum3   <= '0;
      carry3 <= '0;
      sum4   <= '0;
      carry4 <= '0;
    end else begin
      sum1   <= next_sum1;
      carry1 <= next_carry1[W1-1:1];
      sum2   <= next_sum2;
      carry2 <= next_carry2[W2-1:1];
      sum3   <= next_sum3;
      carry3 <= next_carry3[W3-1:1];
      sum4   <= next_sum4;
      carry4 <= next_carry4[W4-1:1];
    end
  end

  // --------------------------------------------------------------------------
  // Output pipeline
  // --------------------------------------------------------------------------

  // Integrator output and comb delays
  logic [W4-1:0] integral [5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 5; i++) begin
        integral[i] <= '0;
      end
    end else begin
      integral[0] <= sum4 + {carry4, 1'b0};
      for (int i = 1; i < 5; i++) begin
        integral[i] <= integral[i-1];
      end
    end
  end

  // Four combs in one difference
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= integral[0] - (integral[1] << 2) + (integral[2] << 2) + (integral[2] << 1)
                - (integral[3] << 2) + integral[4];
    end
  end

endmodule

// ----------------------------------------------------------------------------
// dbe_recombine.sv  Weighted sum of the two stage codes
// ----------------------------------------------------------------------------

module dbe_recombine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [55:0]  codes,
  input  logic [95:0]  weights,
  output logic [127:0] samples
);

  logic        [3:0]  stage1_code [8];
  logic signed [14:0] product     [8];
  logic signed [14:0] product_q   [8];
  logic        [3:0]  stage1_q    [8];

  // Code conversion and weight product
  // Inverting the MSB turns the offset-binary codes into two's complement.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic signed [2:0]  stage2_code;
      logic signed [12:0] weight;
      stage1_code[p] = {~codes[7*p + 3], codes[7*p +: 3]};
      stage2_code    = {~codes[7*p + 6], codes[7*p + 4 +: 2]};
      weight         = {1'b0, weights[12*p +: 12]};
      product[p]     = 15'(weight * stage2_code);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        stage1_q[p]  <= '0;
        product_q[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 8; p++) begin
        stage1_q[p]  <= stage1_code[p];
        product_q[p] <= product[p];
      end
    end
  end

  // Recombined samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        samples[16*p +: 16] <= {stage1_q[p][3], stage1_q[p], 11'b0} + {product_q[p][14], product_q[p]};
      end
    end
  end

endmodule

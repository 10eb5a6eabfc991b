// ----------------------------------------------------------------------------
// dbe_correlator.sv  Dither correlators and calibrated weights
// ----------------------------------------------------------------------------

module dbe_correlator (
  input  logic         clk,
  input  logic         bank_clk,
  input  logic         rst_n,
  input  logic         bank_enable,
  input  logic         cal_freeze,
  input  logic [3:0]   cal_step,
  input  logic [6:0]   cal_align,
  input  logic         weight_write,
  input  logic [2:0]   weight_index,
  input  logic [11:0]  weight_data,
  input  logic [127:0] samples,
  input  logic [134:0] history,
  output logic [95:0]  weights
);

  // --------------------------------------------------------------------------
  // Aligned dither
  // --------------------------------------------------------------------------

  // Phase p of cycle j takes history bit 127 - align + p at the edge that
  // registers cycle j's samples, so the eight bits form one window that a
  // shifter by ~align selects, largest shift first.
  logic [6:0]   offset;
  logic [70:0]  shift64;
  logic [38:0]  shift32;
  logic [22:0]  shift16;
  logic [14:0]  shift8;
  logic [10:0]  shift4;
  logic [8:0]   shift2;
  logic [7:0]   aligned;
  logic [7:0]   aligned_q;

  assign offset  = ~cal_align;
  assign shift64 = offset[6] ? history[134:64] : history[70:0];
  assign shift32 = offset[5] ? shift64[70:32]  : shift64[38:0];
  assign shift16 = offset[4] ? shift32[38:16]  : shift32[22:0];
  assign shift8  = offset[3] ? shift16[22:8]   : shift16[14:0];
  assign shift4  = offset[2] ? shift8[14:4]    : shift8[10:0];
  assign shift2  = offset[1] ? shift4[10:2]    : shift4[8:0];
  assign aligned = offset[0] ? shift2[8:1]     : shift2[7:0];

  // Registered to keep the shifter out of the accumulator path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_q <= '0;
    end else begin
      aligned_q <= aligned;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulators, on the bank clock
  // --------------------------------------------------------------------------

  logic        [15:0] count;
  logic signed [31:0] accumulator [8];

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 16'd1;
    end
  end

  // Period restart on a zero count
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        accumulator[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 8; p++) begin
        logic signed [31:0] sample;
        logic signed [31:0] term;
        logic signed [31:0] base;
        sample = {{16{samples[16*p + 15]}}, samples[16*p +: 16]};
        term   = aligned_q[p] ? sample : -sample;
        base   = (count == 16'd0) ? 32'sd0 : accumulator[p];
        accumulator[p] <= base + term;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Weights, on the free-running clock
  // --------------------------------------------------------------------------

  // The bank clock ticks at every edge where bank_enable is high, and the
  // tick with a zero count is the one that starts a new period.
  logic        period_end;
  logic [11:0] weight [8];

  assign period_end = bank_enable & (count == 16'd0) & ~cal_freeze;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        weight[p] <= 12'd256;
      end
    end else begin
      for (int p = 0; p < 8; p++) begin
        logic signed [13:0] stepped;
        logic               positive;
        logic               negative;
        negative = accumulator[p][31];
        positive = ~negative & (accumulator[p] != 32'sd0);
        stepped  = {2'b00, weight[p]};
        if (positive) begin
          stepped = stepped - {10'd0, cal_step};
        end else if (negative) begin
          stepped = stepped + {10'd0, cal_step};
        end
        if (weight_write && weight_index == 3'(p)) begin
          weight[p] <= weight_data;
        end else if (period_end) begin
          if (stepped < 0) begin
            weight[p] <= 12'd0;
          end else if (stepped > 14'sd4095) begin
            weight[p] <= 12'd4095;
          end else begin
            weight[p] <= stepped[11:0];
          end
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      weights[12*p +: 12] = weight[p];
    end
  end

endmodule

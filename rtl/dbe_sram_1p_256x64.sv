// ----------------------------------------------------------------------------
// dbe_sram_1p_256x64.sv  Capture memory, single port
// ----------------------------------------------------------------------------

module dbe_sram_1p_256x64 (
  input  logic        scan_mode,
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        memory_active;
  logic        write_active;
  logic        read_active;
  logic [63:0] macro_read_data;

  assign memory_active = enable & ~scan_mode;
  assign write_active  = write_enable & ~scan_mode;
  assign read_active   = enable & ~write_enable & ~scan_mode;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_active),
    .A_WEN       (write_active),
    .A_REN       (read_active),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Read data register beside the macro pins
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

endmodule

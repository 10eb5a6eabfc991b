// ----------------------------------------------------------------------------
// dbe_reset_sync.sv  Reset synchronizer, asynchronous assert, synchronous release
// ----------------------------------------------------------------------------

module dbe_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic clear_n;
  logic sync_first;
  logic sync_second;

  // Scan mode keeps the reset inactive so that the chains shift freely
  assign clear_n = rst_in_n | scan_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      sync_first  <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first  <= 1'b1;
      sync_second <= sync_first;
    end
  end

  assign rst_out_n = sync_second | scan_mode;

endmodule

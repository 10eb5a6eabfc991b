// ----------------------------------------------------------------------------
// dbe_capture.sv  Capture memory control and read port
// ----------------------------------------------------------------------------

module dbe_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        arm,
  input  logic [63:0] capture_word,
  input  logic        read_request,
  input  logic [7:0]  read_address,
  output logic        busy,
  output logic        done,
  output logic        read_valid,
  output logic [63:0] read_data
);

  // ---------------------------------------------------------------------------
  // Clock gate, open while capturing or reading
  // ---------------------------------------------------------------------------

  logic gated_clk;
  logic gate_enable;
  logic read_pending;

  assign gate_enable = arm | busy | read_request | read_pending | read_valid;

  dbe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Capture sequence
  // ---------------------------------------------------------------------------

  logic        start;
  logic [7:0]  write_address;
  logic [63:0] write_data;

  assign start = arm & ~busy;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      done          <= 1'b0;
      write_address <= 8'd0;
    end else if (start) begin
      busy          <= 1'b1;
      done          <= 1'b0;
      write_address <= 8'd0;
    end else if (busy) begin
      write_address <= write_address + 8'd1;
      if (write_address == 8'd255) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    write_data <= capture_word;
  end

  // ---------------------------------------------------------------------------
  // Read port, data two cycles after the request
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      read_pending <= read_request & ~busy;
      read_valid   <= read_pending;
    end
  end

  dbe_sram_1p_256x64 u_memory (
    .scan_mode    (scan_mode),
    .clk          (gated_clk),
    .enable       (busy | read_request),
    .write_enable (busy),
    .address      (busy ? write_address : read_address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

endmodule

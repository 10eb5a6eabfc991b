// ----------------------------------------------------------------------------
// dbe_delay_line.sv  Per-channel sample delay of 0 to 255
// ----------------------------------------------------------------------------

module dbe_delay_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        sample_valid,
  input  logic [15:0] sample,
  input  logic [7:0]  delay,
  input  logic        delay_write,
  output logic [15:0] delayed_sample,
  output logic        delayed_valid
);

  // ---------------------------------------------------------------------------
  // Fill count
  // ---------------------------------------------------------------------------

  logic [8:0] fill_count;
  logic [8:0] fill_count_next;
  logic       restart_pending;
  logic       restart;

  // A delay write restarts the count with the next sample
  assign restart = restart_pending | delay_write;

  always_comb begin
    if (restart) begin
      fill_count_next = 9'd1;
    end else if (fill_count[8]) begin
      fill_count_next = fill_count;
    end else begin
      fill_count_next = fill_count + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= 1'b0;
    end else if (sample_valid) begin
      restart_pending <= 1'b0;
    end else if (delay_write) begin
      restart_pending <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Write, read a cycle later, pin register
  // ---------------------------------------------------------------------------

  logic [7:0]  write_pointer;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [15:0] write_data;
  logic [4:1]  slot;
  logic [4:1]  hit;
  logic [7:0]  hit_address;
  logic [7:0]  read_address;
  logic [15:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      fill_count    <= 9'd0;
      write_enable  <= 1'b0;
      write_address <= 8'd0;
      hit_address   <= 8'd0;
      read_address  <= 8'd0;
      slot          <= '0;
      hit           <= '0;
    end else begin
      write_enable <= sample_valid;
      slot         <= {slot[3:1], sample_valid};
      // Output n = s[n - d] only once d + 1 samples are in, so no unwritten word is read
      hit          <= {hit[3:1], sample_valid & (fill_count_next > {1'b0, delay})};
      read_address <= hit_address;
      if (sample_valid) begin
        write_pointer <= write_pointer + 8'd1;
        fill_count    <= fill_count_next;
        write_address <= write_pointer;
        hit_address   <= write_pointer - delay;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      write_data <= sample;
    end
  end

  dbe_sram_2p_256x16 u_memory (
    .scan_mode     (scan_mode),
    .write_clk     (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (clk),
    .read_enable   (hit[2]),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_sample <= 16'd0;
      delayed_valid  <= 1'b0;
    end else begin
      delayed_valid <= slot[4];
      if (slot[4]) begin
        delayed_sample <= hit[4] ? read_data : 16'd0;
      end
    end
  end

endmodule

// ----------------------------------------------------------------------------
// dbe_async_fifo.sv  Output FIFO, 256 x 64, group admission
// ----------------------------------------------------------------------------

module dbe_async_fifo #(
  parameter int GROUP_WORDS = 4
) (
  input  logic        scan_mode,

  // Write side, clk_mod
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_valid,
  input  logic        write_first,
  input  logic [63:0] write_data,
  output logic        drop,

  // Read side, clk_bb
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_enable,
  input  logic        flush,
  input  logic        pop,
  output logic        head_valid,
  output logic [63:0] head_data
);

  localparam int QUEUE_DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  logic [8:0]  write_pointer;
  logic [8:0]  write_gray;
  logic [8:0]  read_gray_synced;
  logic [8:0]  read_pointer_decoded;
  logic [8:0]  read_pointer_seen;
  logic [8:0]  used_words;
  logic [8:0]  used_if_accepted;
  logic        room_if_idle;
  logic        room_if_accepted;
  logic        room;
  logic        group_keep;
  logic        accept;
  logic        memory_write;
  logic [7:0]  memory_write_address;
  logic [63:0] memory_write_data;
  logic [8:0]  read_gray;

  dbe_sync #(.WIDTH(9)) u_read_gray_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  // The decoded read pointer is registered to keep the admission check short.
  // Seeing the read side one cycle late only underestimates the free space.
  always_comb begin
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      read_pointer_decoded[bit_index] = ^(read_gray_synced >> bit_index);
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_pointer_seen <= 9'd0;
    end else begin
      read_pointer_seen <= read_pointer_decoded;
    end
  end

  // Room for a group is registered, chosen by whether a word goes in now
  assign used_words       = write_pointer - read_pointer_seen;
  assign used_if_accepted = used_words + 9'd1;
  assign room_if_idle     = (used_words <= 9'(256 - GROUP_WORDS));
  assign room_if_accepted = (used_if_accepted <= 9'(256 - GROUP_WORDS));
  assign accept           = write_valid & (write_first ? room : group_keep);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      room <= 1'b1;
    end else begin
      room <= accept ? room_if_accepted : room_if_idle;
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer        <= 9'd0;
      write_gray           <= 9'd0;
      group_keep           <= 1'b0;
      drop                 <= 1'b0;
      memory_write         <= 1'b0;
      memory_write_address <= 8'd0;
    end else begin
      drop         <= write_valid & write_first & ~room;
      memory_write <= accept;
      // The pointer is published at the edge that writes the macro
      write_gray   <= write_pointer ^ (write_pointer >> 1);
      if (write_valid & write_first) begin
        group_keep <= room;
      end
      if (accept) begin
        write_pointer        <= write_pointer + 9'd1;
        memory_write_address <= write_pointer[7:0];
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (accept) begin
      memory_write_data <= write_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  logic [8:0]  read_pointer;
  logic [8:0]  read_pointer_next;
  logic [8:0]  write_gray_synced;
  logic        empty;
  logic        launch;
  logic        launched_macro;
  logic        launched_pins;
  logic [2:0]  queue_count;
  logic [2:0]  outstanding;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [63:0] queue_data [QUEUE_DEPTH];
  logic [63:0] memory_read_data;
  logic        push;
  logic        take;

  dbe_sync #(.WIDTH(9)) u_write_gray_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  assign empty       = (read_gray == write_gray_synced);
  assign outstanding = queue_count + {2'b00, launched_macro} + {2'b00, launched_pins};
  assign launch       = read_enable & ~empty & (outstanding < 3'(QUEUE_DEPTH));
  assign push        = launched_pins;
  assign take        = pop & head_valid;
  assign read_pointer_next = read_pointer + 9'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= 9'd0;
      read_gray    <= 9'd0;
      launched_macro <= 1'b0;
      launched_pins  <= 1'b0;
      queue_count  <= 3'd0;
      queue_head   <= 2'd0;
      queue_tail   <= 2'd0;
    end else if (flush) begin
      read_pointer <= 9'd0;
      read_gray    <= 9'd0;
      launched_macro <= 1'b0;
      launched_pins  <= 1'b0;
      queue_count  <= 3'd0;
      queue_head   <= 2'd0;
      queue_tail   <= 2'd0;
    end else begin
      launched_macro <= launch;
      launched_pins  <= launched_macro;
      if (launch) begin
        read_pointer <= read_pointer_next;
        read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
      end
      if (push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (take) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'b00, push} - {2'b00, take};
    end
  end

  always_ff @(posedge read_clk) begin
    if (push) begin
      queue_data[queue_tail] <= memory_read_data;
    end
  end

  assign head_valid = (queue_count != 3'd0);
  assign head_data  = queue_data[queue_head];

  // ---------------------------------------------------------------------------
  // Memories, low half [31:0] and high half [63:32]
  // ---------------------------------------------------------------------------

  dbe_sram_2p_256x32 u_memory_low (
    .scan_mode     (scan_mode),
    .write_clk     (write_clk),
    .write_enable  (memory_write),
    .write_address (memory_write_address),
    .write_data    (memory_write_data[31:0]),
    .read_clk      (read_clk),
    .read_enable   (launch),
    .read_address  (read_pointer[7:0]),
    .read_data     (memory_read_data[31:0])
  );

  dbe_sram_2p_256x32 u_memory_high (
    .scan_mode     (scan_mode),
    .write_clk     (write_clk),
    .write_enable  (memory_write),
    .write_address (memory_write_address),
    .write_data    (memory_write_data[63:32]),
    .read_clk      (read_clk),
    .read_enable   (launch),
    .read_address  (read_pointer[7:0]),
    .read_data     (memory_read_data[63:32])
  );

endmodule

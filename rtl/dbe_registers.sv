// ----------------------------------------------------------------------------
// dbe_registers.sv  Configuration and status registers on clk_mod
// ----------------------------------------------------------------------------

module dbe_registers #(
  parameter int NUM_CHANNELS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // Access from the link
  input  logic                        access_valid,
  input  logic                        access_write,
  input  logic [15:0]                 access_address,
  input  logic [31:0]                 access_data,
  output logic                        access_done,
  output logic [7:0]                  access_status,
  output logic [31:0]                 access_read_data,

  // Channel controls
  output logic [NUM_CHANNELS-1:0]     channel_enable,
  output logic [NUM_CHANNELS-1:0]     cal_enable,
  output logic [NUM_CHANNELS-1:0]     cal_freeze,
  output logic [4*NUM_CHANNELS-1:0]   cal_step,
  output logic [7*NUM_CHANNELS-1:0]   cal_align,
  output logic [NUM_CHANNELS-1:0]     weight_write,
  output logic [2:0]                  weight_index,
  output logic [11:0]                 weight_data,
  input  logic [96*NUM_CHANNELS-1:0]  weights,

  // Delay lines
  output logic [8*NUM_CHANNELS-1:0]   delay,
  output logic [NUM_CHANNELS-1:0]     delay_write,

  // Capture memories
  output logic [NUM_CHANNELS-1:0]     capture_arm,
  input  logic [NUM_CHANNELS-1:0]     capture_busy,
  input  logic [NUM_CHANNELS-1:0]     capture_done,
  output logic [NUM_CHANNELS-1:0]     capture_read_request,
  output logic [7:0]                  capture_read_address,
  input  logic [NUM_CHANNELS-1:0]     capture_read_valid,
  input  logic [64*NUM_CHANNELS-1:0]  capture_read_data,

  // Output FIFO
  input  logic                        drop
);

  localparam int N = NUM_CHANNELS;

  localparam logic [7:0] STATUS_OK      = 8'd0;
  localparam logic [7:0] STATUS_BUSY    = 8'd1;
  localparam logic [7:0] STATUS_NO_SUCH = 8'd2;

  localparam logic [15:0] ADDRESS_ID             = 16'h0000;
  localparam logic [15:0] ADDRESS_SCRATCH        = 16'h0001;
  localparam logic [15:0] ADDRESS_CHANNEL_ENABLE = 16'h0002;
  localparam logic [15:0] ADDRESS_DROP_COUNT     = 16'h0003;
  localparam logic [15:0] ADDRESS_CAPTURE_STATUS = 16'h0004;

  localparam logic [7:0] OFFSET_CAL_CTRL = 8'h00;
  localparam logic [7:0] OFFSET_DELAY    = 8'h01;
  localparam logic [7:0] OFFSET_CAPTURE  = 8'h02;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic                 channel_space;
  logic [4:0]           channel_select;
  logic [7:0]           channel_offset;
  logic                 capture_space;
  logic [4:0]           capture_channel;
  logic                 weight_space;

  assign channel_select  = access_address[12:8] - 5'd1;
  assign channel_offset  = access_address[7:0];
  assign channel_space   = (access_address[15:13] == 3'd0)
                         & (access_address[12:8] >= 5'd1)
                         & (access_address[12:8] <= 5'(N));
  assign weight_space   = (channel_offset[7:3] == 5'b00001);
  assign capture_channel = access_address[14:10];
  assign capture_space   = access_address[15]
                         & ~access_address[9]
                         & (capture_channel < 5'(N));

  // ---------------------------------------------------------------------------
  // Global registers
  // ---------------------------------------------------------------------------

  logic [31:0] scratch;
  logic [15:0] drop_count;
  logic        write_strobe;

  assign write_strobe = access_valid & access_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch        <= 32'd0;
      channel_enable <= '1;
    end else if (write_strobe) begin
      if (access_address == ADDRESS_SCRATCH) begin
        scratch <= access_data;
      end
      if (access_address == ADDRESS_CHANNEL_ENABLE) begin
        channel_enable <= access_data[N-1:0];
      end
    end
  end

  // A clearing write wins over a drop in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
    end else if (write_strobe & (access_address == ADDRESS_DROP_COUNT)) begin
      drop_count <= 16'd0;
    end else if (drop & (drop_count != 16'hFFFF)) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Channel registers
  // ---------------------------------------------------------------------------

  for (genvar channel = 0; channel < N; channel++) begin : g_channel
    logic selected;

    assign selected = write_strobe & channel_space & (channel_select == 5'(channel));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cal_enable[channel]            <= 1'b0;
        cal_freeze[channel]            <= 1'b0;
        cal_step[4*channel +: 4]       <= 4'd1;
        cal_align[7*channel +: 7]      <= 7'd0;
        delay[8*channel +: 8]          <= 8'd0;
        delay_write[channel]           <= 1'b0;
        capture_arm[channel]           <= 1'b0;
        weight_write[channel]          <= 1'b0;
      end else begin
        delay_write[channel]  <= selected & (channel_offset == OFFSET_DELAY);
        capture_arm[channel]  <= selected & (channel_offset == OFFSET_CAPTURE) & access_data[0];
        weight_write[channel] <= selected & weight_space;
        if (selected & (channel_offset == OFFSET_CAL_CTRL)) begin
          cal_enable[channel]       <= access_data[0];
          cal_freeze[channel]       <= access_data[1];
          cal_step[4*channel +: 4]  <= access_data[7:4];
          cal_align[7*channel +: 7] <= access_data[14:8];
        end
        if (selected & (channel_offset == OFFSET_DELAY)) begin
          delay[8*channel +: 8] <= access_data[7:0];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_index <= 3'd0;
      weight_data  <= 12'd0;
    end else if (write_strobe & channel_space & weight_space) begin
      weight_index <= channel_offset[2:0];
      weight_data  <= access_data[11:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Read multiplexers, one per channel and one for the global registers
  // ---------------------------------------------------------------------------

  // Each group registers its own value, so the path across the die from the
  // channels ends in a register and the final select is a wide OR.
  logic [31:0]  global_value;
  logic         global_hit;
  logic [31:0]  global_value_held;
  logic         global_hit_held;
  logic [31:0]  channel_value_held [N];
  logic [N-1:0] channel_hit_held;
  logic         read_held;

  always_comb begin
    global_hit   = 1'b1;
    global_value = 32'd0;
    case (access_address)
      ADDRESS_ID: begin
        global_value = {16'h4744, 8'(N), 8'h01};
      end
      ADDRESS_SCRATCH: begin
        global_value = scratch;
      end
      ADDRESS_CHANNEL_ENABLE: begin
        global_value[N-1:0] = channel_enable;
      end
      ADDRESS_DROP_COUNT: begin
        global_value[15:0] = drop_count;
      end
      ADDRESS_CAPTURE_STATUS: begin
        global_value[N-1:0] = capture_busy;
        global_value[N+7:8] = capture_done;
      end
      default: begin
        global_hit = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    global_value_held <= global_value;
    global_hit_held   <= global_hit;
  end

  for (genvar channel = 0; channel < N; channel++) begin : g_read
    logic [31:0] value;
    logic        hit;

    always_comb begin
      hit   = channel_space & (channel_select == 5'(channel));
      value = 32'd0;
      if (channel_offset == OFFSET_CAL_CTRL) begin
        value[0]    = cal_enable[channel];
        value[1]    = cal_freeze[channel];
        value[7:4]  = cal_step[4*channel +: 4];
        value[14:8] = cal_align[7*channel +: 7];
      end else if (channel_offset == OFFSET_DELAY) begin
        value[7:0] = delay[8*channel +: 8];
      end else if (channel_offset == OFFSET_CAPTURE) begin
        value[0] = capture_busy[channel];
        value[1] = capture_done[channel];
      end else if (weight_space) begin
        value[11:0] = weights[96*channel + 12*channel_offset[2:0] +: 12];
      end else begin
        hit = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      channel_value_held[channel] <= hit ? value : 32'd0;
      channel_hit_held[channel]   <= hit;
    end
  end

  logic [31:0] held_value;

  always_comb begin
    held_value = global_value_held;
    for (int channel = 0; channel < N; channel++) begin
      held_value = held_value | channel_value_held[channel];
    end
  end

  // ---------------------------------------------------------------------------
  // Read response
  // ---------------------------------------------------------------------------

  logic        capture_busy_selected;
  logic        capture_waiting;
  logic        capture_half;
  logic [4:0]  capture_waiting_channel;
  logic        capture_returned;
  logic [63:0] capture_returned_data;

  always_comb begin
    capture_busy_selected = 1'b0;
    capture_returned      = 1'b0;
    capture_returned_data = 64'd0;
    for (int channel = 0; channel < N; channel++) begin
      if (capture_channel == 5'(channel)) begin
        capture_busy_selected = capture_busy[channel];
      end
      if (capture_waiting_channel == 5'(channel)) begin
        capture_returned      = capture_read_valid[channel];
        capture_returned_data = capture_read_data[64*channel +: 64];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_held               <= 1'b0;
      access_done             <= 1'b0;
      access_status           <= STATUS_OK;
      access_read_data        <= 32'd0;
      capture_read_request    <= '0;
      capture_read_address    <= 8'd0;
      capture_waiting         <= 1'b0;
      capture_half            <= 1'b0;
      capture_waiting_channel <= 5'd0;
    end else begin
      read_held            <= access_valid & ~access_write & ~capture_space;
      access_done          <= 1'b0;
      capture_read_request <= '0;
      if (read_held) begin
        access_done      <= 1'b1;
        access_status    <= (global_hit_held | (|channel_hit_held)) ? STATUS_OK : STATUS_NO_SUCH;
        access_read_data <= held_value;
      end else if (access_valid & ~access_write & capture_space) begin
        if (capture_busy_selected) begin
          access_done      <= 1'b1;
          access_status    <= STATUS_BUSY;
          access_read_data <= 32'd0;
        end else begin
          for (int channel = 0; channel < N; channel++) begin
            capture_read_request[channel] <= (capture_channel == 5'(channel));
          end
          capture_read_address    <= access_address[8:1];
          capture_waiting         <= 1'b1;
          capture_half            <= access_address[0];
          capture_waiting_channel <= capture_channel;
        end
      end else if (capture_waiting & capture_returned) begin
        access_done      <= 1'b1;
        access_status    <= STATUS_OK;
        access_read_data <= capture_half ? capture_returned_data[63:32] : capture_returned_data[31:0];
        capture_waiting  <= 1'b0;
      end
    end
  end

endmodule

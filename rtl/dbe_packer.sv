// ----------------------------------------------------------------------------
// dbe_packer.sv  Packs four sample times into N-word groups
// ----------------------------------------------------------------------------

module dbe_packer #(
  parameter int NUM_CHANNELS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         link_rst_n,
  input  logic                         run,
  input  logic                         sample_valid,
  input  logic [16*NUM_CHANNELS-1:0]   samples,
  output logic                         write_valid,
  output logic                         write_first,
  output logic [63:0]                  write_data
);

  localparam int N = NUM_CHANNELS;

  // Sample time of lane l of word w, and the words completed at sample time t
  function automatic int lane_time(int word, int lane);
    return (4 * word + lane) / N;
  endfunction

  function automatic int lane_channel(int word, int lane);
    return (4 * word + lane) % N;
  endfunction

  function automatic int words_done(int sample_time_index);
    int count;
    count = 0;
    for (int word = 0; word < N; word++) begin
      if (lane_time(word, 3) == sample_time_index) begin
        count++;
      end
    end
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Sample time, counted from s[0] and kept across link flushes
  // ---------------------------------------------------------------------------

  logic [1:0] sample_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_time <= 2'd0;
    end else if (sample_valid) begin
      sample_time <= sample_time + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Group start, only at sample time 0
  // ---------------------------------------------------------------------------

  logic active;
  logic taking;

  assign taking = run & (active | (sample_time == 2'd0));

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      active <= 1'b0;
    end else if (!run) begin
      active <= 1'b0;
    end else if (sample_valid & (sample_time == 2'd0)) begin
      active <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane registers
  // ---------------------------------------------------------------------------

  logic [63:0] words [N];

  for (genvar word = 0; word < N; word++) begin : g_word
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      localparam int LANE_TIME    = lane_time(word, lane);
      localparam int LANE_CHANNEL = lane_channel(word, lane);

      always_ff @(posedge clk) begin
        if (sample_valid & taking & (sample_time == 2'(LANE_TIME))) begin
          words[word][16*lane +: 16] <= samples[16*LANE_CHANNEL +: 16];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Word output, one per cycle in word order
  // ---------------------------------------------------------------------------

  logic [1:0] completed;
  logic [1:0] pending;
  logic [2:0] write_index;

  always_comb begin
    completed = 2'd0;
    for (int time_index = 0; time_index < 4; time_index++) begin
      if (sample_time == 2'(time_index)) begin
        completed = 2'(words_done(time_index));
      end
    end
  end

  assign write_valid = (pending != 2'd0);
  assign write_first = write_valid & (write_index == 3'd0);

  always_comb begin
    write_data = words[0];
    for (int word = 1; word < N; word++) begin
      if (write_index == 3'(word)) begin
        write_data = words[word];
      end
    end
  end

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      pending     <= 2'd0;
      write_index <= 3'd0;
    end else if (!run) begin
      pending     <= 2'd0;
      write_index <= 3'd0;
    end else begin
      pending <= pending + ((sample_valid & taking) ? completed : 2'd0) - {1'b0, write_valid};
      if (write_valid) begin
        write_index <= (write_index == 3'(N - 1)) ? 3'd0 : write_index + 3'd1;
      end
    end
  end

endmodule

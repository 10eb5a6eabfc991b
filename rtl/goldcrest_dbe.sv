// ----------------------------------------------------------------------------
// goldcrest_dbe.sv  Goldcrest-DBE digital back end, top level
// ----------------------------------------------------------------------------

module goldcrest_dbe #(
  parameter int NUM_CHANNELS = 5
) (
  input  logic                        clk_mod,
  input  logic                        rst_mod_n,
  input  logic                        clk_bb,
  input  logic                        rst_bb_n,
  input  logic                        clk_scan,

  input  logic [32*NUM_CHANNELS-1:0]  mod_code1,
  input  logic [24*NUM_CHANNELS-1:0]  mod_code2,
  output logic [8*NUM_CHANNELS-1:0]   mod_dither,
  output logic [8*NUM_CHANNELS-1:0]   mod_level,

  output logic [63:0]                 bb_out_data,
  output logic                        bb_out_valid,
  input  logic                        bb_out_ready,
  output logic                        bb_out_first,
  output logic                        bb_out_resp,
  input  logic [31:0]                 bb_in_data,
  input  logic                        bb_in_valid,
  output logic                        bb_in_ready,

  input  logic [15:0]                 scan_in,
  output logic [15:0]                 scan_out,
  input  logic                        scan_en,
  input  logic                        scan_mode
);

  localparam int N = NUM_CHANNELS;

  // Chains are stitched by the flow
  assign scan_out = 16'd0;

  // ---------------------------------------------------------------------------
  // Clock roots
  // ---------------------------------------------------------------------------

  logic clk_mod_root;
  logic clk_bb_root;

  dbe_clock_mux u_clk_mod_mux (
    .clk_func    (clk_mod),
    .clk_test    (clk_scan),
    .select_test (scan_mode),
    .clk_out     (clk_mod_root)
  );

  dbe_clock_mux u_clk_bb_mux (
    .clk_func    (clk_bb),
    .clk_test    (clk_scan),
    .select_test (scan_mode),
    .clk_out     (clk_bb_root)
  );

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  // Named by clock domain, then by the reset they follow
  logic rst_both_n;
  logic mod_rst_n;
  logic mod_bb_rst_n;
  logic mod_link_rst_n;
  logic bb_rst_n;
  logic bb_mod_rst_n;
  logic bb_link_rst_n;

  assign rst_both_n = rst_mod_n & rst_bb_n;

  dbe_reset_sync u_mod_rst_sync (
    .clk       (clk_mod_root),
    .rst_in_n  (rst_mod_n),
    .scan_mode (scan_mode),
    .rst_out_n (mod_rst_n)
  );

  dbe_reset_sync u_mod_bb_rst_sync (
    .clk       (clk_mod_root),
    .rst_in_n  (rst_bb_n),
    .scan_mode (scan_mode),
    .rst_out_n (mod_bb_rst_n)
  );

  dbe_reset_sync u_mod_link_rst_sync (
    .clk       (clk_mod_root),
    .rst_in_n  (rst_both_n),
    .scan_mode (scan_mode),
    .rst_out_n (mod_link_rst_n)
  );

  dbe_reset_sync u_bb_rst_sync (
    .clk       (clk_bb_root),
    .rst_in_n  (rst_bb_n),
    .scan_mode (scan_mode),
    .rst_out_n (bb_rst_n)
  );

  dbe_reset_sync u_bb_mod_rst_sync (
    .clk       (clk_bb_root),
    .rst_in_n  (rst_mod_n),
    .scan_mode (scan_mode),
    .rst_out_n (bb_mod_rst_n)
  );

  dbe_reset_sync u_bb_link_rst_sync (
    .clk       (clk_bb_root),
    .rst_in_n  (rst_both_n),
    .scan_mode (scan_mode),
    .rst_out_n (bb_link_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Half-band decimation phase, outside every channel clock gate
  // ---------------------------------------------------------------------------

  logic decim_phase;

  always_ff @(posedge clk_mod_root or negedge mod_rst_n) begin
    if (!mod_rst_n) begin
      decim_phase <= 1'b0;
    end else begin
      decim_phase <= ~decim_phase;
    end
  end

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------

  logic         access_valid;
  logic         access_write;
  logic [15:0]  access_address;
  logic [31:0]  access_data;
  logic         access_done;
  logic [7:0]   access_status;
  logic [31:0]  access_read_data;

  logic [N-1:0]    channel_enable;
  logic [N-1:0]    cal_enable;
  logic [N-1:0]    cal_freeze;
  logic [4*N-1:0]  cal_step;
  logic [7*N-1:0]  cal_align;
  logic [N-1:0]    weight_write;
  logic [2:0]      weight_index;
  logic [11:0]     weight_data;
  logic [96*N-1:0] weights;
  logic [8*N-1:0]  delay;
  logic [N-1:0]    delay_write;
  logic [N-1:0]    capture_arm;
  logic [N-1:0]    capture_busy;
  logic [N-1:0]    capture_done;
  logic [N-1:0]    capture_read_request;
  logic [7:0]      capture_read_address;
  logic [N-1:0]    capture_read_valid;
  logic [64*N-1:0] capture_read_data;
  logic            drop;

  dbe_registers #(.NUM_CHANNELS(N)) u_registers (
    .clk                  (clk_mod_root),
    .rst_n                (mod_rst_n),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_data          (access_data),
    .access_done          (access_done),
    .access_status        (access_status),
    .access_read_data     (access_read_data),
    .channel_enable       (channel_enable),
    .cal_enable           (cal_enable),
    .cal_freeze           (cal_freeze),
    .cal_step             (cal_step),
    .cal_align            (cal_align),
    .weight_write         (weight_write),
    .weight_index         (weight_index),
    .weight_data          (weight_data),
    .weights              (weights),
    .delay                (delay),
    .delay_write          (delay_write),
    .capture_arm          (capture_arm),
    .capture_busy         (capture_busy),
    .capture_done         (capture_done),
    .capture_read_request (capture_read_request),
    .capture_read_address (capture_read_address),
    .capture_read_valid   (capture_read_valid),
    .capture_read_data    (capture_read_data),
    .drop                 (drop)
  );

  // ---------------------------------------------------------------------------
  // Channels, delay lines and capture memories
  // ---------------------------------------------------------------------------

  logic [63:0]     capture_word [N];
  logic [15:0]     sample [N];
  logic [N-1:0]    sample_valid;
  logic [16*N-1:0] delayed_samples;
  logic [N-1:0]    delayed_valid;

  for (genvar channel = 0; channel < N; channel++) begin : g_channel
    dbe_channel #(.CHANNEL(channel)) u_channel (
      .clk          (clk_mod_root),
      .rst_n        (mod_rst_n),
      .scan_en      (scan_en),
      .decim_phase  (decim_phase),
      .code1        (mod_code1[32*channel +: 32]),
      .code2        (mod_code2[24*channel +: 24]),
      .dither       (mod_dither[8*channel +: 8]),
      .level        (mod_level[8*channel +: 8]),
      .enable       (channel_enable[channel]),
      .cal_enable   (cal_enable[channel]),
      .cal_freeze   (cal_freeze[channel]),
      .cal_step     (cal_step[4*channel +: 4]),
      .cal_align    (cal_align[7*channel +: 7]),
      .weight_write (weight_write[channel]),
      .weight_index (weight_index),
      .weight_data  (weight_data),
      .weights      (weights[96*channel +: 96]),
      .capture_word (capture_word[channel]),
      .sample       (sample[channel]),
      .sample_valid (sample_valid[channel])
    );
  end

  // The first sample_valid pulses after reset carry s[-5] .. s[-1], which are
  // zero. They are kept out of the delay lines so that sample time 0 is s[0].
  localparam int LEADING_SAMPLES = (dbe_pkg::SAMPLE_LATENCY - 4) / 2;

  logic [2:0] leading_count;
  logic       samples_started;

  assign samples_started = (leading_count == 3'(LEADING_SAMPLES));

  always_ff @(posedge clk_mod_root or negedge mod_rst_n) begin
    if (!mod_rst_n) begin
      leading_count <= 3'd0;
    end else if (sample_valid[0] & ~samples_started) begin
      leading_count <= leading_count + 3'd1;
    end
  end

  for (genvar channel = 0; channel < N; channel++) begin : u_channel_mem
    dbe_delay_line u_delay (
      .clk            (clk_mod_root),
      .rst_n          (mod_rst_n),
      .scan_mode      (scan_mode),
      .sample_valid   (sample_valid[channel] & samples_started),
      .sample         (sample[channel]),
      .delay          (delay[8*channel +: 8]),
      .delay_write    (delay_write[channel]),
      .delayed_sample (delayed_samples[16*channel +: 16]),
      .delayed_valid  (delayed_valid[channel])
    );

    dbe_capture u_capture (
      .clk          (clk_mod_root),
      .rst_n        (mod_rst_n),
      .scan_en      (scan_en),
      .scan_mode    (scan_mode),
      .arm          (capture_arm[channel]),
      .capture_word (capture_word[channel]),
      .read_request (capture_read_request[channel]),
      .read_address (capture_read_address),
      .busy         (capture_busy[channel]),
      .done         (capture_done[channel]),
      .read_valid   (capture_read_valid[channel]),
      .read_data    (capture_read_data[64*channel +: 64])
    );
  end

  // ---------------------------------------------------------------------------
  // Packer and output FIFO
  // ---------------------------------------------------------------------------

  logic        run;
  logic        fifo_write_valid;
  logic        fifo_write_first;
  logic [63:0] fifo_write_data;
  logic        fifo_read_enable;
  logic        fifo_flush;
  logic        fifo_pop;
  logic        fifo_head_valid;
  logic [63:0] fifo_head_data;

  dbe_packer #(.NUM_CHANNELS(N)) u_packer (
    .clk          (clk_mod_root),
    .rst_n        (mod_rst_n),
    .link_rst_n   (mod_link_rst_n),
    .run          (run),
    .sample_valid (delayed_valid[0]),
    .samples      (delayed_samples),
    .write_valid  (fifo_write_valid),
    .write_first  (fifo_write_first),
    .write_data   (fifo_write_data)
  );

  dbe_async_fifo #(.GROUP_WORDS(N)) u_fifo (
    .scan_mode   (scan_mode),
    .write_clk   (clk_mod_root),
    .write_rst_n (mod_link_rst_n),
    .write_valid (fifo_write_valid),
    .write_first (fifo_write_first),
    .write_data  (fifo_write_data),
    .drop        (drop),
    .read_clk    (clk_bb_root),
    .read_rst_n  (bb_rst_n),
    .read_enable (fifo_read_enable),
    .flush       (fifo_flush),
    .pop         (fifo_pop),
    .head_valid  (fifo_head_valid),
    .head_data   (fifo_head_data)
  );

  // ---------------------------------------------------------------------------
  // Link
  // ---------------------------------------------------------------------------

  logic        flush_request;
  logic        flush_ack;
  logic        request;
  logic        request_ack;
  logic        request_write;
  logic [7:0]  request_tag;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        response_request;
  logic        response_ack;
  logic [63:0] response_payload;

  dbe_link_mod u_link_mod (
    .clk              (clk_mod_root),
    .rst_n            (mod_rst_n),
    .link_rst_n       (mod_link_rst_n),
    .bb_rst_n         (mod_bb_rst_n),
    .flush_request    (flush_request),
    .flush_ack        (flush_ack),
    .run              (run),
    .request          (request),
    .request_ack      (request_ack),
    .request_write    (request_write),
    .request_tag      (request_tag),
    .request_address  (request_address),
    .request_data     (request_data),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_done      (access_done),
    .access_status    (access_status),
    .access_read_data (access_read_data),
    .response_request (response_request),
    .response_ack     (response_ack),
    .response_payload (response_payload)
  );

  dbe_link_bb #(.GROUP_WORDS(N)) u_link_bb (
    .clk              (clk_bb_root),
    .rst_n            (bb_rst_n),
    .link_rst_n       (bb_link_rst_n),
    .mod_rst_n        (bb_mod_rst_n),
    .bb_in_data       (bb_in_data),
    .bb_in_valid      (bb_in_valid),
    .bb_in_ready      (bb_in_ready),
    .bb_out_data      (bb_out_data),
    .bb_out_valid     (bb_out_valid),
    .bb_out_ready     (bb_out_ready),
    .bb_out_first     (bb_out_first),
    .bb_out_resp      (bb_out_resp),
    .flush_request    (flush_request),
    .flush_ack        (flush_ack),
    .request          (request),
    .request_ack      (request_ack),
    .request_write    (request_write),
    .request_tag      (request_tag),
    .request_address  (request_address),
    .request_data     (request_data),
    .response_request (response_request),
    .response_ack     (response_ack),
    .response_payload (response_payload),
    .fifo_read_enable (fifo_read_enable),
    .fifo_flush       (fifo_flush),
    .fifo_pop         (fifo_pop),
    .fifo_head_valid  (fifo_head_valid),
    .fifo_head_data   (fifo_head_data)
  );

endmodule

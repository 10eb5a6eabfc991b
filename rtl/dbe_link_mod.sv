// ----------------------------------------------------------------------------
// dbe_link_mod.sv  Link half on clk_mod: flush, requests, responses
// ----------------------------------------------------------------------------

module dbe_link_mod (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        bb_rst_n,

  // Flush handshake
  output logic        flush_request,
  input  logic        flush_ack,
  output logic        run,

  // Request from clk_bb, payload held stable there while the request is up
  input  logic        request,
  output logic        request_ack,
  input  logic        request_write,
  input  logic [7:0]  request_tag,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,

  // Register access
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_data,
  input  logic        access_done,
  input  logic [7:0]  access_status,
  input  logic [31:0] access_read_data,

  // Response to clk_bb
  output logic        response_request,
  input  logic        response_ack,
  output logic [63:0] response_payload
);

  // ---------------------------------------------------------------------------
  // Flush handshake
  // ---------------------------------------------------------------------------

  // This controller is reset by rst_bb_n alone and sees the clk_mod reset as a
  // synchronized level, so a clk_mod reset never truncates a handshake phase.
  typedef enum logic [1:0] {
    FLUSH_REQUEST,
    FLUSH_RELEASE,
    FLUSH_RUN
  } flush_state_t;

  flush_state_t flush_state;
  logic         flush_ack_synced;
  logic         mod_out_of_reset;
  logic         mod_in_reset;
  logic         flush_again;

  dbe_sync u_flush_ack_sync (
    .clk      (clk),
    .rst_n    (bb_rst_n),
    .data_in  (flush_ack),
    .data_out (flush_ack_synced)
  );

  dbe_sync u_mod_reset_sync (
    .clk      (clk),
    .rst_n    (bb_rst_n),
    .data_in  (rst_n),
    .data_out (mod_out_of_reset)
  );

  assign mod_in_reset = ~mod_out_of_reset;

  always_ff @(posedge clk or negedge bb_rst_n) begin
    if (!bb_rst_n) begin
      flush_state   <= FLUSH_REQUEST;
      flush_request <= 1'b1;
      flush_again   <= 1'b0;
    end else begin
      case (flush_state)
        FLUSH_REQUEST: begin
          if (flush_ack_synced & ~mod_in_reset) begin
            flush_state   <= FLUSH_RELEASE;
            flush_request <= 1'b0;
          end
        end
        FLUSH_RELEASE: begin
          if (!flush_ack_synced) begin
            if (flush_again | mod_in_reset) begin
              flush_state   <= FLUSH_REQUEST;
              flush_request <= 1'b1;
            end else begin
              flush_state   <= FLUSH_RUN;
            end
            flush_again <= 1'b0;
          end else if (mod_in_reset) begin
            flush_again <= 1'b1;
          end
        end
        default: begin
          if (mod_in_reset) begin
            flush_state   <= FLUSH_REQUEST;
            flush_request <= 1'b1;
          end
        end
      endcase
    end
  end

  assign run = (flush_state == FLUSH_RUN);

  // ---------------------------------------------------------------------------
  // Request receiver
  // ---------------------------------------------------------------------------

  // Reset by rst_mod_n only: a write already seen here when rst_bb_n asserts
  // completes with the held payload instead of being cut mid-cycle.
  typedef enum logic [1:0] {
    RECEIVE_IDLE,
    RECEIVE_ACCESS,
    RECEIVE_READ,
    RECEIVE_RELEASE
  } receive_state_t;

  receive_state_t receive_state;
  logic           request_synced;
  logic           run_synced;
  logic           request_start;
  logic [7:0]     access_tag;
  logic           response_load;

  dbe_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_synced)
  );

  // run is cleared asynchronously by rst_bb_n, so it is resynchronized before
  // it can gate a request start
  dbe_sync u_run_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (run),
    .data_out (run_synced)
  );

  assign request_start = (receive_state == RECEIVE_IDLE) & request_synced & ~request_ack & run_synced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_state <= RECEIVE_IDLE;
      request_ack   <= 1'b0;
    end else begin
      case (receive_state)
        RECEIVE_IDLE: begin
          if (request_start) begin
            receive_state <= RECEIVE_ACCESS;
          end
        end
        RECEIVE_ACCESS: begin
          if (access_write) begin
            receive_state <= RECEIVE_RELEASE;
            request_ack   <= 1'b1;
          end else begin
            receive_state <= RECEIVE_READ;
          end
        end
        RECEIVE_READ: begin
          if (access_done) begin
            receive_state <= RECEIVE_RELEASE;
            request_ack   <= 1'b1;
          end
        end
        default: begin
          if (!request_synced) begin
            receive_state <= RECEIVE_IDLE;
            request_ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (request_start) begin
      access_write   <= request_write;
      access_tag     <= request_tag;
      access_address <= request_address;
      access_data    <= request_data;
    end
  end

  assign access_valid  = (receive_state == RECEIVE_ACCESS);
  assign response_load = (receive_state == RECEIVE_READ) & access_done;

  // ---------------------------------------------------------------------------
  // Response sender
  // ---------------------------------------------------------------------------

  logic response_ack_synced;
  logic response_pending;

  dbe_sync u_response_ack_sync (
    .clk      (clk),
    .rst_n    (bb_rst_n),
    .data_in  (response_ack),
    .data_out (response_ack_synced)
  );

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      response_pending <= 1'b0;
      response_request <= 1'b0;
    end else begin
      if (response_load & run & ~response_pending) begin
        response_pending <= 1'b1;
      end else if (response_request & response_ack_synced) begin
        response_pending <= 1'b0;
      end
      if (response_request & response_ack_synced) begin
        response_request <= 1'b0;
      end else if (response_pending & ~response_ack_synced) begin
        response_request <= 1'b1;
      end
    end
  end

  // Payload is never reset; it changes only with a new response after the flush
  always_ff @(posedge clk) begin
    if (response_load & run & ~response_pending) begin
      response_payload <= {access_tag, access_status, access_address, access_read_data};
    end
  end

endmodule

// ----------------------------------------------------------------------------
// dbe_link_bb.sv  Link half on clk_bb: packets, output stream, flush
// ----------------------------------------------------------------------------

module dbe_link_bb #(
  parameter int GROUP_WORDS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        mod_rst_n,

  // Inbound packets
  input  logic [31:0] bb_in_data,
  input  logic        bb_in_valid,
  output logic        bb_in_ready,

  // Outbound stream
  output logic [63:0] bb_out_data,
  output logic        bb_out_valid,
  input  logic        bb_out_ready,
  output logic        bb_out_first,
  output logic        bb_out_resp,

  // Flush handshake
  input  logic        flush_request,
  output logic        flush_ack,

  // Request to clk_mod
  output logic        request,
  input  logic        request_ack,
  output logic        request_write,
  output logic [7:0]  request_tag,
  output logic [15:0] request_address,
  output logic [31:0] request_data,

  // Response from clk_mod, payload held stable there while the request is up
  input  logic        response_request,
  output logic        response_ack,
  input  logic [63:0] response_payload,

  // Output FIFO read side
  output logic        fifo_read_enable,
  output logic        fifo_flush,
  output logic        fifo_pop,
  input  logic        fifo_head_valid,
  input  logic [63:0] fifo_head_data
);

  // ---------------------------------------------------------------------------
  // Flush handshake
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    FLUSH_RUN,
    FLUSH_HOLD,
    FLUSH_ACKED
  } flush_state_t;

  flush_state_t flush_state;
  logic         flush_request_synced;
  logic         mod_out_of_reset;
  logic         mod_reset_seen;
  logic         flush_wanted;
  logic         running;
  logic         boundary;

  dbe_sync #(.RESET_VALUE(1'b1)) u_flush_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (flush_request),
    .data_out (flush_request_synced)
  );

  // The clk_mod reset seen here directly, so that no new word is loaded while
  // that side is in reset, before its flush request arrives
  dbe_sync #(.RESET_VALUE(1'b1)) u_mod_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (mod_rst_n),
    .data_out (mod_out_of_reset)
  );

  logic mod_reset_seen_late;
  logic mod_reset_started;
  logic mod_flush_pending;

  assign mod_reset_seen    = ~mod_out_of_reset;
  assign mod_reset_started = mod_reset_seen & ~mod_reset_seen_late;
  assign flush_wanted      = flush_request_synced | mod_reset_seen | mod_flush_pending;
  assign running           = (flush_state == FLUSH_RUN) & ~flush_wanted;
  assign boundary          = ~bb_out_valid | bb_out_ready;
  assign fifo_flush        = (flush_state == FLUSH_RUN)
                           & (flush_request_synced | mod_flush_pending) & boundary;

  // Only the start of a clk_mod reset flushes this side by itself. Its tail,
  // seen here after the clk_mod side has already finished the handshake,
  // just holds back new words.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mod_reset_seen_late <= 1'b0;
      mod_flush_pending   <= 1'b0;
    end else begin
      mod_reset_seen_late <= mod_reset_seen;
      if (fifo_flush | (flush_state != FLUSH_RUN)) begin
        mod_flush_pending <= 1'b0;
      end else if (mod_reset_started) begin
        mod_flush_pending <= 1'b1;
      end
    end
  end

  // rst_bb_n also resets the clk_mod controller, to FLUSH_REQUEST. Both
  // halves start in the middle of the handshake, with request and
  // acknowledge high, so the flush ends after the two release crossings.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_state <= FLUSH_ACKED;
      flush_ack   <= 1'b1;
    end else begin
      case (flush_state)
        FLUSH_RUN: begin
          if (fifo_flush) begin
            flush_state <= FLUSH_HOLD;
          end
        end
        FLUSH_HOLD: begin
          if (flush_request_synced & ~request) begin
            flush_state <= FLUSH_ACKED;
            flush_ack   <= 1'b1;
          end
        end
        default: begin
          if (!flush_request_synced) begin
            flush_state <= FLUSH_RUN;
            flush_ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  assign fifo_read_enable = running;

  // ---------------------------------------------------------------------------
  // Response slot
  // ---------------------------------------------------------------------------

  logic        response_request_synced;
  logic        slot_valid;
  logic [63:0] slot_data;
  logic        slot_load;
  logic        load_response;

  dbe_sync u_response_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (response_request),
    .data_out (response_request_synced)
  );

  // A response that arrives during a flush is acknowledged and discarded
  assign slot_load = response_request_synced & ~response_ack & running & ~slot_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_ack <= 1'b0;
      slot_valid   <= 1'b0;
    end else begin
      if (response_request_synced & ~response_ack) begin
        response_ack <= 1'b1;
      end else if (~response_request_synced & response_ack) begin
        response_ack <= 1'b0;
      end
      if (fifo_flush) begin
        slot_valid <= 1'b0;
      end else if (slot_load) begin
        slot_valid <= 1'b1;
      end else if (load_response) begin
        slot_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_load) begin
      slot_data <= response_payload;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic [2:0] word_count;
  logic       load_word;
  logic       response_taken;

  // Responses go out only between groups
  assign load_response  = running & boundary & slot_valid & (word_count == 3'd0);
  assign load_word      = running & boundary & ~load_response & fifo_head_valid;
  assign fifo_pop       = load_word;
  assign response_taken = bb_out_valid & bb_out_ready & bb_out_resp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bb_out_valid <= 1'b0;
      bb_out_first <= 1'b0;
      bb_out_resp  <= 1'b0;
      bb_out_data  <= 64'd0;
      word_count   <= 3'd0;
    end else begin
      if (load_response) begin
        bb_out_valid <= 1'b1;
        bb_out_first <= 1'b0;
        bb_out_resp  <= 1'b1;
        bb_out_data  <= slot_data;
      end else if (load_word) begin
        bb_out_valid <= 1'b1;
        bb_out_first <= (word_count == 3'd0);
        bb_out_resp  <= 1'b0;
        bb_out_data  <= fifo_head_data;
      end else if (boundary) begin
        bb_out_valid <= 1'b0;
      end
      if (fifo_flush) begin
        word_count <= 3'd0;
      end else if (load_word) begin
        word_count <= (word_count == 3'(GROUP_WORDS - 1)) ? 3'd0 : word_count + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Packet parser
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    PARSE_IDLE,
    PARSE_DATA,
    PARSE_REQUEST,
    PARSE_RELEASE
  } parse_state_t;

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ  = 2'b10;

  parse_state_t parse_state;
  parse_state_t parse_state_next;
  logic         request_ack_synced;
  logic         accept;
  logic         header_load;
  logic         data_load;
  logic         response_seen;

  dbe_sync u_request_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request_ack),
    .data_out (request_ack_synced)
  );

  assign accept      = bb_in_valid & bb_in_ready;
  assign header_load = accept & (parse_state == PARSE_IDLE)
                     & ((bb_in_data[31:30] == OP_WRITE) | (bb_in_data[31:30] == OP_READ));
  assign data_load   = accept & (parse_state == PARSE_DATA);

  always_comb begin
    parse_state_next = parse_state;
    case (parse_state)
      PARSE_IDLE: begin
        if (header_load) begin
          parse_state_next = (bb_in_data[31:30] == OP_WRITE) ? PARSE_DATA : PARSE_REQUEST;
        end
      end
      PARSE_DATA: begin
        if (data_load) begin
          parse_state_next = PARSE_REQUEST;
        end
      end
      PARSE_REQUEST: begin
        if (flush_wanted) begin
          parse_state_next = PARSE_IDLE;
        end else if (request_ack_synced) begin
          parse_state_next = PARSE_RELEASE;
        end
      end
      default: begin
        if (flush_wanted) begin
          parse_state_next = PARSE_IDLE;
        end else if (~request_ack_synced & (request_write | response_seen | response_taken)) begin
          parse_state_next = PARSE_IDLE;
        end
      end
    endcase
  end

  // The parser keeps its place in the packet stream across a clk_mod reset,
  // so a write header taken before that reset still pairs with its data word.
  // A request already handed over is dropped when the flush is seen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_state   <= PARSE_IDLE;
      request       <= 1'b0;
      response_seen <= 1'b0;
    end else begin
      parse_state   <= parse_state_next;
      request       <= (parse_state_next == PARSE_REQUEST);
      if (parse_state_next == PARSE_IDLE) begin
        response_seen <= 1'b0;
      end else if (response_taken) begin
        response_seen <= 1'b1;
      end
    end
  end

  // Either reset clears bb_in_ready at once, so no word is taken while the
  // clk_mod side is in reset. It rises again only after the flush.
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      bb_in_ready <= 1'b0;
    end else begin
      bb_in_ready <= ((parse_state_next == PARSE_IDLE) | (parse_state_next == PARSE_DATA))
                   & running & ~request_ack_synced;
    end
  end

  // Payload is never reset; it is loaded only from accepted request words
  always_ff @(posedge clk) begin
    if (header_load) begin
      request_write   <= (bb_in_data[31:30] == OP_WRITE);
      request_tag     <= bb_in_data[23:16];
      request_address <= bb_in_data[15:0];
    end
    if (data_load) begin
      request_data <= bb_in_data;
    end
  end

endmodule

// Record assembly, FIFO write port and the FIFO reservation.
// Lane results wait here until the association of their block starts, then
// the record goes into the FIFO in one burst: header, lane words, status
// words. The association's status words are ready before the burst reaches
// them. Responses go in between records. Every block and packet accepted
// reserves its words until they are written, and the input unit takes a new
// one only while the FIFO can hold one more record on top of that.
module trk_output
  import trk_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // lane results
  input  logic                        lane_valid,
  input  logic [2*LANES-1:0][31:0]    lane_words,

  // association
  input  logic                        rec_start,
  input  block_ctx_t                  rec_ctx,
  input  logic [LANES-1:0][31:0]      rec_status,

  // responses
  input  logic                        resp_valid,
  input  logic [31:0]                 resp_header,
  input  logic [31:0]                 resp_data,
  output logic                        resp_taken,

  // reservation
  input  logic                        ev_block,
  input  logic                        ev_packet,
  output logic                        room_ok,

  // FIFO write port
  output logic                        wr_valid,
  output logic [31:0]                 wr_data,
  output logic                        wr_first,
  output logic                        wr_last,
  input  logic [8:0]                  wr_free,
  input  logic                        wr_dropped,

  // dropped records
  output logic [15:0]                 dropped_count,
  input  logic                        clear_dropped
);

  localparam int RECORD_WORDS   = 1 + 3 * LANES;
  localparam int RESPONSE_WORDS = 2;
  localparam int WORD_W         = 5;

  localparam logic [3:0] TYPE_RECORD = 4'h1;
  localparam logic [3:0] TYPE_ERROR  = 4'h2;

  typedef enum logic [1:0] {
    IDLE,
    RECORD,
    RESPONSE
  } state_t;

  // The gate stays open while the unit is held in reset, so the gated flops
  // also see a clock edge during reset in simulation without a reset edge.
  logic wake;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake <= 1'b1;
    end else begin
      wake <= 1'b0;
    end
  end

  // clock gate for the lane result store
  logic store_clk;
  logic store_enable;
  logic store_pop;

  assign store_enable = wake | lane_valid | store_pop;

  trk_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (store_enable),
    .scan_en (scan_en),
    .gclk    (store_clk)
  );

  // lane results of up to two blocks
  logic [1:0][2*LANES-1:0][31:0] store_words;
  logic                          store_head;
  logic                          store_tail;

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_words <= '0;
      store_head  <= 1'b0;
      store_tail  <= 1'b0;
    end else begin
      if (lane_valid) begin
        store_words[store_tail] <= lane_words;
        store_tail              <= ~store_tail;
      end
      if (store_pop) begin
        store_head <= ~store_head;
      end
    end
  end

  // record waiting for the write port
  logic       record_pending;
  block_ctx_t record_ctx;
  logic       record_begin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_pending <= 1'b0;
      record_ctx     <= '0;
    end else begin
      if (rec_start) begin
        record_ctx <= rec_ctx;
      end
      if (rec_start && !record_begin) begin
        record_pending <= 1'b1;
      end else if (record_begin) begin
        record_pending <= 1'b0;
      end
    end
  end

  // write sequence
  state_t            state;
  logic [WORD_W-1:0] word;
  block_ctx_t        header_ctx;
  logic              emit;
  logic              emit_first;
  logic              emit_last;
  logic [31:0]       emit_data;
  logic              error_record;

  assign header_ctx   = rec_start ? rec_ctx : record_ctx;
  assign record_begin = (state == IDLE) & (rec_start | record_pending);

  always_comb begin
    emit         = 1'b0;
    emit_first   = 1'b0;
    emit_last    = 1'b0;
    emit_data    = '0;
    resp_taken   = 1'b0;
    store_pop    = 1'b0;
    error_record = 1'b0;
    case (state)
      IDLE: begin
        if (record_begin) begin
          emit       = 1'b1;
          emit_first = 1'b1;
          if (header_ctx.flagged) begin
            error_record = 1'b1;
            emit_last    = 1'b1;
            store_pop    = 1'b1;
            emit_data    = {TYPE_ERROR, header_ctx.signal, 5'd1, header_ctx.fault, header_ctx.block_number};
          end else begin
            emit_data = {TYPE_RECORD, header_ctx.signal, 5'(RECORD_WORDS), 3'b000, header_ctx.block_number};
          end
        end else if (resp_valid) begin
          emit       = 1'b1;
          emit_first = 1'b1;
          emit_data  = resp_header;
        end
      end
      RECORD: begin
        emit = 1'b1;
        for (int w = 0; w < 2 * LANES; w++) begin
          if (word == WORD_W'(w + 1)) begin
            emit_data = store_words[store_head][w];
          end
        end
        for (int r = 0; r < LANES; r++) begin
          if (word == WORD_W'(2 * LANES + 1 + r)) begin
            emit_data = rec_status[r];
          end
        end
        if (word == WORD_W'(RECORD_WORDS - 1)) begin
          emit_last = 1'b1;
          store_pop = 1'b1;
        end
      end
      RESPONSE: begin
        emit       = 1'b1;
        emit_last  = 1'b1;
        emit_data  = resp_data;
        resp_taken = 1'b1;
      end
      default: begin
        emit = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      word  <= '0;
    end else begin
      case (state)
        IDLE: begin
          word <= WORD_W'(1);
          if (record_begin && !header_ctx.flagged) begin
            state <= RECORD;
          end else if (!record_begin && resp_valid) begin
            state <= RESPONSE;
          end
        end
        RECORD: begin
          word <= word + WORD_W'(1);
          if (emit_last) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_first <= 1'b0;
      wr_last  <= 1'b0;
    end else begin
      wr_valid <= emit;
      wr_first <= emit_first;
      wr_last  <= emit_last;
    end
  end

  // The FIFO RAM registers its data input with no reset of its own. Left out of
  // the reset, a core reset that falls just before an edge can't change the word
  // written there while the chip select is still on.
  always_ff @(posedge clk) begin
    if (emit) begin
      wr_data <= emit_data;
    end
  end

  // reservation, counted down as words reach the FIFO so that it moves with
  // the FIFO's own free count
  logic [9:0]  reserved;
  logic [9:0]  reserved_next;
  logic [10:0] room_needed;

  always_comb begin
    reserved_next = reserved;
    if (ev_block) begin
      reserved_next = reserved_next + 10'(RECORD_WORDS);
    end
    if (ev_packet) begin
      reserved_next = reserved_next + 10'(RESPONSE_WORDS);
    end
    if (wr_valid) begin
      reserved_next = reserved_next - 10'd1;
    end
    if (error_record) begin
      reserved_next = reserved_next - 10'(RECORD_WORDS - 1);
    end
  end

  // wr_free still counts this cycle's word as free, because the write pointer
  // moves at the same edge, so that word is counted here.
  assign room_needed = {1'b0, reserved_next} + 11'(RECORD_WORDS) + 11'(wr_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
      room_ok  <= 1'b0;
    end else begin
      reserved <= reserved_next;
      room_ok  <= {2'b00, wr_free} >= room_needed;
    end
  end

  // dropped records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else if (clear_dropped) begin
      dropped_count <= '0;
    end else if (wr_dropped && (dropped_count != 16'hFFFF)) begin
      dropped_count <= dropped_count + 16'd1;
    end
  end

  // Records are at least 64 cycles apart and a burst takes at most 18.
  assert property (@(posedge clk) disable iff (!rst_n)
                   rec_start |-> !record_pending && (state != RECORD))
    else $error("record started while the previous one is still being written");

endmodule

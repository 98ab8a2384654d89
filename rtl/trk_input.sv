// Residual port, block framing, packet capture and block pacing.
// Every port input lands in a flip-flop and res_ready leaves from one. Beats
// are framed one cycle after they were taken, from the port registers, and
// go out on the sample stream one per cycle, with zero samples appended to a
// short block. A new block or packet is let in only after the pause, with the
// window free, room in the FIFO and no response waiting.
module trk_input
  import trk_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // residual port
  input  logic        res_valid,
  input  logic [7:0]  res_i,
  input  logic [7:0]  res_q,
  input  logic [3:0]  res_signal,
  input  logic        res_first,
  input  logic        res_last,
  input  logic        res_packet,
  output logic        res_ready,

  // conditions for a new block or packet
  input  logic        sweep_active,
  input  logic        wr_settled,
  input  logic        win_idle,
  input  logic        room_ok,
  input  logic        resp_taken,

  // settings and block number in force
  input  block_ctx_t  cfg_ctx,

  // events
  output logic        ev_block,
  output logic        ev_packet,
  output logic        ev_malformed,
  output logic        ev_stray,

  // complete packets
  output logic        pkt_valid,
  output logic [7:0]  pkt_opcode,
  output logic [7:0]  pkt_index,
  output logic [3:0]  pkt_signal,
  output logic [15:0] pkt_value,
  output logic        pkt_bad,

  // sample stream
  output logic        smp_valid,
  output logic [7:0]  smp_i,
  output logic [7:0]  smp_q,
  output logic [3:0]  smp_signal,
  output logic        smp_first,
  output logic        smp_last,
  output block_ctx_t  smp_ctx
);

  localparam int BLOCK_SAMPLES = 32;

  // Loaded when a block's last sample is sent, so that the next first beat
  // is taken 33 cycles after the last beat at the earliest.
  localparam logic [4:0] PAUSE_CYCLES = 5'd30;

  typedef enum logic [1:0] {
    IDLE,
    BLOCK,
    PACKET,
    FILL
  } state_t;

  // port registers
  logic       port_valid;
  logic [7:0] port_i;
  logic [7:0] port_q;
  logic [3:0] port_signal;
  logic       port_first;
  logic       port_last;
  logic       port_packet;
  logic       port_ready;
  logic       ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid  <= 1'b0;
      port_i      <= '0;
      port_q      <= '0;
      port_signal <= '0;
      port_first  <= 1'b0;
      port_last   <= 1'b0;
      port_packet <= 1'b0;
      port_ready  <= 1'b0;
    end else begin
      port_ready  <= ready_q;
      port_valid  <= res_valid;
      port_i      <= res_i;
      port_q      <= res_q;
      port_signal <= res_signal;
      port_first  <= res_first;
      port_last   <= res_last;
      port_packet <= res_packet;
    end
  end

  logic port_taken;

  assign port_taken = port_valid & port_ready;

  // state
  state_t      state;
  state_t      state_next;
  logic [4:0]  count;
  logic [4:0]  count_next;
  logic [3:0]  block_signal;
  logic [2:0]  block_fault;
  logic [2:0]  block_fault_next;
  logic [4:0]  pause;
  logic        resp_wait;
  logic        resp_wait_next;
  logic        open_ok;
  logic        open_ok_next;

  // beat decisions
  logic       ev_last_sample;
  logic       packet_close;
  logic       packet_bad_first;
  logic       packet_bad_second;
  logic       block_open;
  logic       emit;
  logic       emit_first;
  logic [7:0] emit_i;
  logic [7:0] emit_q;

  // A new block or packet needs the pause over, the window free, FIFO room
  // and no response waiting; stray beats wait for the same.
  assign open_ok = (pause == '0) & win_idle & room_ok & ~resp_wait & wr_settled & ~sweep_active;

  always_comb begin
    state_next        = state;
    count_next        = count;
    block_fault_next  = block_fault;
    ev_last_sample    = 1'b0;
    packet_close      = 1'b0;
    packet_bad_first  = 1'b0;
    packet_bad_second = 1'b0;
    block_open        = 1'b0;
    ev_stray          = 1'b0;
    ev_packet         = 1'b0;
    emit              = 1'b0;
    emit_first        = 1'b0;
    emit_i            = port_i;
    emit_q            = port_q;

    case (state)
      IDLE: begin
        if (port_taken) begin
          if (!port_first) begin
            ev_stray = 1'b1;
          end else if (port_packet) begin
            ev_packet = 1'b1;
            if (port_last) begin
              packet_close     = 1'b1;
              packet_bad_first = 1'b1;
            end else begin
              state_next = PACKET;
            end
          end else begin
            block_open       = 1'b1;
            emit             = 1'b1;
            emit_first       = 1'b1;
            block_fault_next = 3'b000;
            count_next       = 5'd1;
            if (port_last) begin
              block_fault_next = 3'b100;
              state_next       = FILL;
            end else begin
              state_next = BLOCK;
            end
          end
        end
      end

      BLOCK: begin
        if (port_taken) begin
          emit       = 1'b1;
          count_next = count + 5'd1;
          if (port_first || port_packet || (port_signal != block_signal)) begin
            block_fault_next[0] = 1'b1;
          end
          if (count == 5'(BLOCK_SAMPLES - 1)) begin
            ev_last_sample = 1'b1;
            state_next     = IDLE;
            if (!port_last) begin
              block_fault_next[1] = 1'b1;
            end
          end else if (port_last) begin
            block_fault_next[2] = 1'b1;
            state_next          = FILL;
          end
        end
      end

      PACKET: begin
        if (port_taken) begin
          packet_close      = 1'b1;
          packet_bad_second = ~port_last | ~port_packet | port_first;
          state_next        = IDLE;
        end
      end

      FILL: begin
        emit       = 1'b1;
        emit_i     = '0;
        emit_q     = '0;
        count_next = count + 5'd1;
        if (count == 5'(BLOCK_SAMPLES - 1)) begin
          ev_last_sample = 1'b1;
          state_next     = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign resp_wait_next = packet_close | (resp_wait & ~resp_taken);

  // A packet that closes now holds the port, and a block that ends now
  // starts its pause, so neither may open the port for the next cycle.
  assign open_ok_next = open_ok & ~packet_close & ~ev_last_sample;

  // Ready for the next cycle. The beat on the port now is the one after the
  // beat processed above. It must fall exactly when that beat ends a block
  // or packet, so that every beat of an open block is taken when offered and
  // none is taken after its last one. res_valid and res_last therefore reach
  // the ready flip-flop through two gates as well as their port registers.
  logic port_take_now;
  logic ready_next;

  assign port_take_now = res_valid & ready_q;

  always_comb begin
    case (state_next)
      IDLE: begin
        ready_next = port_take_now ? ~res_last : open_ok_next;
      end
      BLOCK: begin
        ready_next = ~(port_take_now & ((count_next == 5'(BLOCK_SAMPLES - 1)) | res_last));
      end
      PACKET: begin
        ready_next = ~port_take_now;
      end
      default: begin
        ready_next = 1'b0;
      end
    endcase
    if (sweep_active || !wr_settled) begin
      ready_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign res_ready = ready_q;

  // state registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      count        <= '0;
      block_fault  <= '0;
      block_signal <= '0;
      resp_wait    <= 1'b0;
    end else begin
      state       <= state_next;
      count       <= count_next;
      block_fault <= block_fault_next;
      resp_wait   <= resp_wait_next;
      if (block_open) begin
        block_signal <= port_signal;
      end
    end
  end

  // pause after a block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pause <= '0;
    end else if (ev_last_sample) begin
      pause <= PAUSE_CYCLES;
    end else if (pause != '0) begin
      pause <= pause - 5'd1;
    end
  end

  // events
  assign ev_block     = block_open;
  assign ev_malformed = ev_last_sample & (block_fault_next != 3'b000);

  // packet capture
  logic [7:0] packet_opcode;
  logic [7:0] packet_index;
  logic [3:0] packet_signal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_opcode <= '0;
      packet_index  <= '0;
      packet_signal <= '0;
    end else if (ev_packet) begin
      packet_opcode <= port_i;
      packet_index  <= port_q;
      packet_signal <= port_signal;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_valid  <= 1'b0;
      pkt_opcode <= '0;
      pkt_index  <= '0;
      pkt_signal <= '0;
      pkt_value  <= '0;
      pkt_bad    <= 1'b0;
    end else begin
      pkt_valid <= packet_close;
      if (packet_close) begin
        pkt_bad <= packet_bad_first | packet_bad_second;
        if (packet_bad_first) begin
          pkt_opcode <= port_i;
          pkt_index  <= port_q;
          pkt_signal <= port_signal;
          pkt_value  <= '0;
        end else begin
          pkt_opcode <= packet_opcode;
          pkt_index  <= packet_index;
          pkt_signal <= packet_signal;
          pkt_value  <= {port_i, port_q};
        end
      end
    end
  end

  // settings snapshot at the first beat
  block_ctx_t block_ctx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_ctx <= '0;
    end else if (block_open) begin
      block_ctx        <= cfg_ctx;
      block_ctx.signal <= port_signal;
    end
  end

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

  // sample stream
  logic stream_clk;
  logic stream_enable;

  assign stream_enable = wake | emit | smp_valid;

  trk_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (stream_enable),
    .scan_en (scan_en),
    .gclk    (stream_clk)
  );

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid  <= 1'b0;
      smp_i      <= '0;
      smp_q      <= '0;
      smp_signal <= '0;
      smp_first  <= 1'b0;
      smp_last   <= 1'b0;
      smp_ctx    <= '0;
    end else begin
      smp_valid <= emit;
      smp_first <= emit_first;
      smp_last  <= ev_last_sample;
      if (emit) begin
        smp_i      <= emit_i;
        smp_q      <= emit_q;
        smp_signal <= block_open ? port_signal : block_signal;
      end
      if (ev_last_sample) begin
        smp_ctx         <= block_ctx;
        smp_ctx.fault   <= block_fault_next;
        smp_ctx.flagged <= block_fault_next != 3'b000;
      end
    end
  end

endmodule

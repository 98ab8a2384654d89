// Settings, statistics counters and execution of configuration packets.
// A packet arrives whole from the input unit, is checked and carried out, and
// leaves as one response for the output unit. Track reads take the carrier
// RAM's read port when the lanes do not need it, and the status RAM's read
// port at any time.
module trk_config
  import trk_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // packets
  input  logic        pkt_valid,
  input  logic [7:0]  pkt_opcode,
  input  logic [7:0]  pkt_index,
  input  logic [3:0]  pkt_signal,
  input  logic [15:0] pkt_value,
  input  logic        pkt_bad,

  // events
  input  logic        ev_block,
  input  logic        ev_malformed,
  input  logic        ev_stray,
  input  logic [15:0] dropped_count,
  output logic        clear_dropped,

  // settings and block number in force
  output block_ctx_t  cfg_ctx,

  // carrier RAM read port, shared with the lanes
  output logic        carrier_rd_request,
  output logic [7:0]  carrier_rd_addr,
  input  logic        carrier_rd_grant,
  input  logic [31:0] carrier_rd_data,

  // status RAM read port
  output logic        status_rd_en,
  output logic [7:0]  status_rd_addr,
  input  logic        status_rd_grant,
  input  logic [31:0] status_rd_data,

  // response
  output logic        resp_valid,
  output logic [31:0] resp_header,
  output logic [31:0] resp_data,
  input  logic        resp_taken
);

  localparam logic [7:0] OP_WRITE      = 8'h01;
  localparam logic [7:0] OP_READ       = 8'h02;
  localparam logic [7:0] OP_READ_TRACK = 8'h03;
  localparam logic [7:0] OP_CLEAR      = 8'h04;

  localparam logic [3:0] TYPE_RESPONSE       = 4'h3;
  localparam logic [3:0] TYPE_ERROR_RESPONSE = 4'h4;

  localparam logic [15:0] COUNTER_MAX = 16'hFFFF;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    TRACK_REQUEST,
    TRACK_WAIT,
    RESPOND
  } state_t;

  // settings
  logic [2:0]  leak_shift;
  logic [15:0] peak_threshold;
  logic [15:0] birth_threshold;
  logic [2:0]  gate;
  logic [3:0]  death_limit;
  logic [3:0]  phase_shift;
  logic [3:0]  freq_shift;

  // counters
  logic [15:0] block_count;
  logic [15:0] malformed_count;
  logic [15:0] stray_count;
  logic [15:0] bad_packet_count;
  logic [15:0] block_number;
  logic        settings_changed;

  // packet being executed
  state_t      state;
  logic [7:0]  opcode;
  logic [7:0]  index;
  logic [3:0]  signal;
  logic [15:0] value;
  logic        bad;
  logic [1:0]  wait_count;

  // decode
  logic index_is_setting;
  logic index_is_counter;
  logic index_is_flag;
  logic index_is_track;
  logic opcode_ok;
  logic setting_write;
  logic counter_clear;
  logic bad_packet;

  assign index_is_setting = index <= 8'h06;
  assign index_is_counter = (index >= 8'h08) & (index <= 8'h0C);
  assign index_is_flag    = index == 8'h07;
  assign index_is_track   = (index[7:5] == 3'b000) & (32'(index[4:2]) < LANES);

  always_comb begin
    case (opcode)
      OP_WRITE:      opcode_ok = index_is_setting;
      OP_READ:       opcode_ok = index_is_setting | index_is_flag | index_is_counter;
      OP_READ_TRACK: opcode_ok = index_is_track;
      OP_CLEAR:      opcode_ok = 1'b1;
      default:       opcode_ok = 1'b0;
    endcase
  end

  assign bad_packet    = (state == EXECUTE) & (bad | ~opcode_ok);
  assign setting_write = (state == EXECUTE) & ~bad & opcode_ok & (opcode == OP_WRITE);
  assign counter_clear = (state == EXECUTE) & ~bad & opcode_ok & (opcode == OP_CLEAR);
  assign clear_dropped = counter_clear;

  // setting value as stored
  logic [15:0] stored_value;

  always_comb begin
    case (index[2:0])
      3'd0:    stored_value = {13'b0, value[2:0]};
      3'd1:    stored_value = value;
      3'd2:    stored_value = value;
      3'd3:    stored_value = {13'b0, value[2:0]};
      3'd4:    stored_value = {12'b0, value[3:0]};
      3'd5:    stored_value = {12'b0, value[3:0]};
      3'd6:    stored_value = {12'b0, value[3:0]};
      default: stored_value = '0;
    endcase
  end

  // read value
  logic [15:0] read_value;

  always_comb begin
    case (index)
      8'h00:   read_value = {13'b0, leak_shift};
      8'h01:   read_value = peak_threshold;
      8'h02:   read_value = birth_threshold;
      8'h03:   read_value = {13'b0, gate};
      8'h04:   read_value = {12'b0, death_limit};
      8'h05:   read_value = {12'b0, phase_shift};
      8'h06:   read_value = {12'b0, freq_shift};
      8'h07:   read_value = {15'b0, settings_changed};
      8'h08:   read_value = block_count;
      8'h09:   read_value = malformed_count;
      8'h0A:   read_value = stray_count;
      8'h0B:   read_value = bad_packet_count;
      8'h0C:   read_value = dropped_count;
      default: read_value = '0;
    endcase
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

  // clock gate
  logic unit_clk;
  logic unit_enable;

  assign unit_enable = wake | pkt_valid | (state != IDLE);

  trk_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // packet sequence
  logic status_word;

  assign status_word = index[1];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      opcode      <= '0;
      index       <= '0;
      signal      <= '0;
      value       <= '0;
      bad         <= 1'b0;
      wait_count  <= '0;
      resp_valid  <= 1'b0;
      resp_header <= '0;
      resp_data   <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (pkt_valid) begin
            opcode <= pkt_opcode;
            index  <= pkt_index;
            signal <= pkt_signal;
            value  <= pkt_value;
            bad    <= pkt_bad;
            state  <= EXECUTE;
          end
        end

        EXECUTE: begin
          resp_header <= {TYPE_RESPONSE, signal, 5'd2, 3'b000, opcode, index};
          resp_data   <= '0;
          if (bad_packet) begin
            resp_header[31:28] <= TYPE_ERROR_RESPONSE;
            resp_valid         <= 1'b1;
            state              <= RESPOND;
          end else if (opcode == OP_READ_TRACK) begin
            state <= TRACK_REQUEST;
          end else begin
            if (opcode == OP_WRITE) begin
              resp_data <= {16'b0, stored_value};
            end else if (opcode == OP_READ) begin
              resp_data <= {16'b0, read_value};
            end
            resp_valid <= 1'b1;
            state      <= RESPOND;
          end
        end

        TRACK_REQUEST: begin
          wait_count <= '0;
          if (status_word ? status_rd_grant : carrier_rd_grant) begin
            state <= TRACK_WAIT;
          end
        end

        // read data is registered in the RAM wrapper two cycles after the address
        TRACK_WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            resp_data  <= status_word ? status_rd_data : carrier_rd_data;
            resp_valid <= 1'b1;
            state      <= RESPOND;
          end
        end

        RESPOND: begin
          if (resp_taken) begin
            resp_valid <= 1'b0;
            state      <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // track reads
  logic [7:0] track_addr;

  assign track_addr         = {signal, index[4:2], index[0]};
  assign carrier_rd_request = (state == TRACK_REQUEST) & ~status_word;
  assign carrier_rd_addr    = track_addr;
  assign status_rd_en       = (state == TRACK_REQUEST) & status_word & status_rd_grant;
  assign status_rd_addr     = track_addr;

  // settings
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      leak_shift      <= 3'd2;
      peak_threshold  <= 16'h0040;
      birth_threshold <= 16'h0100;
      gate            <= 3'd2;
      death_limit     <= 4'd4;
      phase_shift     <= 4'd0;
      freq_shift      <= 4'd6;
    end else if (setting_write) begin
      case (index[2:0])
        3'd0:    leak_shift      <= value[2:0];
        3'd1:    peak_threshold  <= value;
        3'd2:    birth_threshold <= value;
        3'd3:    gate            <= value[2:0];
        3'd4:    death_limit     <= value[3:0];
        3'd5:    phase_shift     <= value[3:0];
        3'd6:    freq_shift      <= value[3:0];
        default: leak_shift      <= leak_shift;
      endcase
    end
  end

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_count      <= '0;
      malformed_count  <= '0;
      stray_count      <= '0;
      bad_packet_count <= '0;
      block_number     <= '0;
    end else if (counter_clear) begin
      block_count      <= '0;
      malformed_count  <= '0;
      stray_count      <= '0;
      bad_packet_count <= '0;
      block_number     <= '0;
    end else begin
      if (ev_block) begin
        block_number <= block_number + 16'd1;
      end
      if (ev_block && (block_count != COUNTER_MAX)) begin
        block_count <= block_count + 16'd1;
      end
      if (ev_malformed && (malformed_count != COUNTER_MAX)) begin
        malformed_count <= malformed_count + 16'd1;
      end
      if (ev_stray && (stray_count != COUNTER_MAX)) begin
        stray_count <= stray_count + 16'd1;
      end
      if (bad_packet && (bad_packet_count != COUNTER_MAX)) begin
        bad_packet_count <= bad_packet_count + 16'd1;
      end
    end
  end

  // settings written since the last clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_changed <= 1'b0;
    end else if (counter_clear) begin
      settings_changed <= 1'b0;
    end else if (setting_write) begin
      settings_changed <= 1'b1;
    end
  end

  // settings handed to each new block
  always_comb begin
    cfg_ctx                 = '0;
    cfg_ctx.block_number    = block_number;
    cfg_ctx.leak_shift      = leak_shift;
    cfg_ctx.peak_threshold  = peak_threshold;
    cfg_ctx.birth_threshold = birth_threshold;
    cfg_ctx.gate            = gate;
    cfg_ctx.death_limit     = death_limit;
    cfg_ctx.phase_shift     = phase_shift;
    cfg_ctx.freq_shift      = freq_shift;
  end

endmodule

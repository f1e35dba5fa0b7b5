// ============================================================================
// ring_client.sv : register ring client, settings and access forwarding
// ============================================================================

module ring_client
  import imc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // Ring
  input  logic [7:0]                ring_in_data,
  input  logic                      ring_in_frame,
  output logic [7:0]                ring_out_data,
  output logic                      ring_out_frame,

  // Settings to dp
  output logic                      settings_dp_req,
  output logic [DP_SETTINGS_W-1:0]  settings_dp_data,
  input  logic                      settings_dp_ack,
  input  logic                      settings_dp_aborted,
  input  logic                      settings_dp_want,

  // Settings to cal
  output logic                      settings_cal_req,
  output logic [CAL_SETTINGS_W-1:0] settings_cal_data,
  input  logic                      settings_cal_ack,
  input  logic                      settings_cal_aborted,
  input  logic                      settings_cal_want,

  // Accesses to dp
  output logic                      access_dp_req,
  output logic [ACCESS_DP_W-1:0]    access_dp_data,
  input  logic                      access_dp_ack,
  input  logic                      access_dp_aborted,
  input  logic [RESPONSE_W-1:0]     access_dp_response,

  // Accesses to cal
  output logic                      access_cal_req,
  output logic [ACCESS_W-1:0]       access_cal_data,
  input  logic                      access_cal_ack,
  input  logic                      access_cal_aborted,
  input  logic [RESPONSE_W-1:0]     access_cal_response
);

  localparam logic [7:0]  HOP_RESPONSE  = 8'hFF;
  localparam logic [7:0]  COMMAND_READ  = 8'h01;
  localparam logic [7:0]  COMMAND_WRITE = 8'h02;
  localparam logic [31:0] IDENTITY      = 32'h494D4300 | TAPS;
  localparam int          TIMEOUT       = 64;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    FORWARD,
    WAIT,
    REPLY,
    EMIT
  } state_t;

  state_t      state;

  // ==========================================================================
  // Receive and forward
  // ==========================================================================

  logic        in_ready;
  logic        in_frame;
  logic [2:0]  in_index;
  logic        taking;
  logic        take_byte;
  logic        take_last;
  logic [7:0]  command;
  logic [15:0] address;
  logic [31:0] write_data;
  logic [63:0] reply_bytes;
  logic [2:0]  emit_index;

  // A packet already under way when the reset ends is neither taken nor
  // forwarded, because its first bytes were lost. Input counts from the
  // first cycle with the frame low.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else if (!ring_in_frame) begin
      in_ready <= 1'b1;
    end
  end

  assign in_frame = ring_in_frame & in_ready;

  // A request with hop count 0 is taken, and none of its bytes go out
  assign take_byte = in_frame & ((in_index == 3'd0) ? (ring_in_data == 8'h00) : taking);
  assign take_last = take_byte & (in_index == 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_index <= 3'd0;
      taking   <= 1'b0;
    end else if (in_frame) begin
      in_index <= in_index + 3'd1;
      taking   <= take_byte & (in_index != 3'd7);
    end else begin
      in_index <= 3'd0;
      taking   <= 1'b0;
    end
  end

  // Request fields
  always_ff @(posedge clk) begin
    if (take_byte && state == IDLE) begin
      case (in_index)
        3'd1: command <= ring_in_data;
        3'd2: address[15:8] <= ring_in_data;
        3'd3: address[7:0] <= ring_in_data;
        3'd4: write_data[31:24] <= ring_in_data;
        3'd5: write_data[23:16] <= ring_in_data;
        3'd6: write_data[15:8] <= ring_in_data;
        3'd7: write_data[7:0] <= ring_in_data;
        default: ;
      endcase
    end
  end

  // Output bytes
  // The master keeps one request outstanding, so no packet arrives while the
  // response is sent. One that did would be lost rather than interleaved.
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_frame <= 1'b0;
      ring_out_data  <= 8'h00;
    end else if (state == EMIT) begin
      ring_out_frame <= 1'b1;
      ring_out_data  <= reply_bytes[63:56];
    end else if (in_frame && !take_byte) begin
      ring_out_frame <= 1'b1;
      if (in_index == 3'd0 && ring_in_data != HOP_RESPONSE) begin
        ring_out_data <= ring_in_data - 8'd1;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end else begin
      ring_out_frame <= 1'b0;
      ring_out_data  <= 8'h00;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  settings_t   staged;
  settings_t   committed;
  logic [15:0] commit_count;
  logic [95:0] word_stage;
  logic        commit;

  logic        is_read;
  logic        is_write;
  logic        local_hit;
  logic [31:0] local_data;
  logic        window_pair;
  logic        window_taps;
  logic        to_cal;
  logic        to_dp;
  logic        stage_word;

  assign is_read     = (command == COMMAND_READ);
  assign is_write    = (command == COMMAND_WRITE);
  assign window_pair = (address[15:13] == 3'b010);
  assign window_taps = (address[15:13] == 3'b100);

  // Words 0 to 2 of a memory write wait here for word 3
  assign stage_word  = is_write & (window_pair | window_taps) & (address[1:0] != 2'd3);
  assign to_cal      = (address[15:8] == 8'h01) | (window_pair & ~stage_word) | (window_taps & is_write & ~stage_word);
  assign to_dp       = (address[15:8] == 8'h02) | (window_taps & is_read);

  // Local read
  always_comb begin
    local_hit  = 1'b1;
    local_data = 32'd0;
    case (address)
      16'h0000: local_data = IDENTITY;
      16'h0001: local_data = {30'd0, staged.cal.write_enable, staged.cal.collect_enable};
      16'h0002: local_data = {25'd0, staged.dp.point};
      16'h0003: local_data = {24'd0, staged.dp.ref_period};
      16'h0004: local_data = {25'd0, staged.dp.ref_latency};
      16'h0005: local_data = {20'd0, staged.dp.input_offset[0]};
      16'h0006: local_data = {20'd0, staged.dp.input_offset[1]};
      16'h0007: local_data = {20'd0, staged.dp.input_offset[2]};
      16'h0008: local_data = {20'd0, staged.dp.input_offset[3]};
      16'h0009: local_data = {24'd0, staged.dp.hf_limit};
      16'h000A: local_data = {23'd0, staged.cal.count_floor};
      16'h000B: local_data = {16'd0, staged.cal.var_floor};
      16'h000C: local_data = {28'd0, staged.cal.pivot_shift};
      16'h000D: local_data = {28'd0, staged.cal.ridge_shift};
      16'h0010: local_data = {16'd0, commit_count};
      default:  local_hit = 1'b0;
    endcase
  end

  // Local write
  assign commit = (state == DECODE) & is_write & (address == 16'h0010);

  always_ff @(posedge clk) begin
    if (rst) begin
      staged       <= SETTINGS_DEFAULT;
      committed    <= SETTINGS_DEFAULT;
      commit_count <= 16'd0;
    end else if (state == DECODE && is_write) begin
      case (address)
        16'h0001: begin
          staged.cal.collect_enable <= write_data[0];
          staged.cal.write_enable   <= write_data[1];
        end
        16'h0002: staged.dp.point <= write_data[6:0];
        16'h0003: staged.dp.ref_period <= write_data[7:0];
        16'h0004: staged.dp.ref_latency <= write_data[6:0];
        16'h0005: staged.dp.input_offset[0] <= write_data[ADC_W-1:0];
        16'h0006: staged.dp.input_offset[1] <= write_data[ADC_W-1:0];
        16'h0007: staged.dp.input_offset[2] <= write_data[ADC_W-1:0];
        16'h0008: staged.dp.input_offset[3] <= write_data[ADC_W-1:0];
        16'h0009: staged.dp.hf_limit <= write_data[7:0];
        16'h000A: staged.cal.count_floor <= write_data[8:0];
        16'h000B: staged.cal.var_floor <= write_data[15:0];
        16'h000C: staged.cal.pivot_shift <= write_data[3:0];
        16'h000D: staged.cal.ridge_shift <= write_data[3:0];
        16'h0010: begin
          committed    <= staged;
          commit_count <= commit_count + 16'd1;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE && stage_word) begin
      case (address[1:0])
        2'd0: word_stage[31:0] <= write_data;
        2'd1: word_stage[63:32] <= write_data;
        default: word_stage[95:64] <= write_data;
      endcase
    end
  end

  // ==========================================================================
  // Settings hand-over
  // ==========================================================================

  logic dp_want;
  logic dp_stale;
  logic dp_send;
  logic dp_busy;
  logic dp_failed;
  logic cal_want;
  logic cal_stale;
  logic cal_send;
  logic cal_busy;
  logic cal_failed;

  sync_bit u_dp_want_sync (
    .clk (clk),
    .rst (rst),
    .d   (settings_dp_want),
    .q   (dp_want)
  );

  sync_bit u_cal_want_sync (
    .clk (clk),
    .rst (rst),
    .d   (settings_cal_want),
    .q   (cal_want)
  );

  // A commit or an aborted transfer marks the copy stale until it is sent
  assign dp_send  = ~dp_busy & (dp_stale | dp_want);
  assign cal_send = ~cal_busy & (cal_stale | cal_want);

  always_ff @(posedge clk) begin
    if (rst) begin
      dp_stale  <= 1'b0;
      cal_stale <= 1'b0;
    end else begin
      if (commit || dp_failed) begin
        dp_stale <= 1'b1;
      end else if (dp_send) begin
        dp_stale <= 1'b0;
      end
      if (commit || cal_failed) begin
        cal_stale <= 1'b1;
      end else if (cal_send) begin
        cal_stale <= 1'b0;
      end
    end
  end

  // Neither settings copy has a response, only the aborted flag comes back
  hs_sender #(
    .W (DP_SETTINGS_W),
    .R (1)
  ) u_settings_dp (
    .clk         (clk),
    .rst         (rst),
    .send        (dp_send),
    .send_data   (committed.dp),
    .keep        (1'b0),
    .busy        (dp_busy),
    .done        (),
    .failed      (dp_failed),
    .response    (),
    .req         (settings_dp_req),
    .req_data    (settings_dp_data),
    .ack         (settings_dp_ack),
    .ack_aborted (settings_dp_aborted),
    .ack_data    (1'b0)
  );

  hs_sender #(
    .W (CAL_SETTINGS_W),
    .R (1)
  ) u_settings_cal (
    .clk         (clk),
    .rst         (rst),
    .send        (cal_send),
    .send_data   (committed.cal),
    .keep        (1'b0),
    .busy        (cal_busy),
    .done        (),
    .failed      (cal_failed),
    .response    (),
    .req         (settings_cal_req),
    .req_data    (settings_cal_data),
    .ack         (settings_cal_ack),
    .ack_aborted (settings_cal_aborted),
    .ack_data    (1'b0)
  );

  // ==========================================================================
  // Access forwarding
  // ==========================================================================

  access_t     access;
  logic        target_dp;
  logic [6:0]  timer;
  logic        timed_out;
  logic        access_dp_send;
  logic        access_dp_busy;
  logic        access_dp_done;
  logic        access_dp_failed;
  response_t   dp_response;
  logic        access_cal_send;
  logic        access_cal_busy;
  logic        access_cal_done;
  logic        access_cal_failed;
  response_t   cal_response;
  logic        target_busy;
  logic        target_done;
  logic        target_failed;
  response_t   target_response;

  // A word-3 write carries the whole memory word, a register write bits 31:0
  always_comb begin
    access.write   = is_write;
    access.address = address;
    access.data    = 128'd0;
    if (is_write && (window_pair || window_taps)) begin
      access.data = {write_data, word_stage};
    end else if (is_write) begin
      access.data[31:0] = write_data;
    end
  end

  assign target_busy     = target_dp ? access_dp_busy : access_cal_busy;
  assign target_done     = target_dp ? access_dp_done : access_cal_done;
  assign target_failed   = target_dp ? access_dp_failed : access_cal_failed;
  assign target_response = target_dp ? dp_response : cal_response;
  assign access_dp_send  = (state == FORWARD) & target_dp & ~access_dp_busy;
  assign access_cal_send = (state == FORWARD) & ~target_dp & ~access_cal_busy;
  assign timed_out       = (timer == 7'(TIMEOUT - 1));

  hs_sender #(
    .W (ACCESS_DP_W),
    .R (RESPONSE_W)
  ) u_access_dp (
    .clk         (clk),
    .rst         (rst),
    .send        (access_dp_send),
    .send_data   ({access.write, access.address}),
    .keep        (1'b0),
    .busy        (access_dp_busy),
    .done        (access_dp_done),
    .failed      (access_dp_failed),
    .response    (dp_response),
    .req         (access_dp_req),
    .req_data    (access_dp_data),
    .ack         (access_dp_ack),
    .ack_aborted (access_dp_aborted),
    .ack_data    (access_dp_response)
  );

  hs_sender #(
    .W (ACCESS_W),
    .R (RESPONSE_W)
  ) u_access_cal (
    .clk         (clk),
    .rst         (rst),
    .send        (access_cal_send),
    .send_data   (access),
    .keep        (1'b0),
    .busy        (access_cal_busy),
    .done        (access_cal_done),
    .failed      (access_cal_failed),
    .response    (cal_response),
    .req         (access_cal_req),
    .req_data    (access_cal_data),
    .ack         (access_cal_ack),
    .ack_aborted (access_cal_aborted),
    .ack_data    (access_cal_response)
  );

  // ==========================================================================
  // Request sequence
  // ==========================================================================

  logic [7:0]  status_ok;
  logic [7:0]  status_error;

  assign status_ok    = 8'h80 + command;
  assign status_error = {2'b11, command[5:0]};

  // An access abandoned at the time-out may still finish later. Its done or
  // failed pulse comes while the sender is busy and is not waited for, so it
  // never answers a later request.
  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      target_dp  <= 1'b0;
      timer      <= 7'd0;
      emit_index <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (take_last) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          timer     <= 7'd0;
          target_dp <= to_dp;
          if (!is_read && !is_write) begin
            reply_bytes <= {HOP_RESPONSE, status_error, address, 32'd0};
            state       <= REPLY;
          end else if (to_dp || to_cal) begin
            state <= FORWARD;
          end else if (stage_word || (local_hit && is_write)) begin
            reply_bytes <= {HOP_RESPONSE, status_ok, address, 32'd0};
            state       <= REPLY;
          end else if (local_hit) begin
            reply_bytes <= {HOP_RESPONSE, status_ok, address, local_data};
            state       <= REPLY;
          end else begin
            reply_bytes <= {HOP_RESPONSE, status_error, address, 32'd0};
            state       <= REPLY;
          end
        end

        FORWARD: begin
          timer <= timer + 7'd1;
          if (timed_out) begin
            reply_bytes <= {HOP_RESPONSE, status_error, address, 32'd0};
            state       <= REPLY;
          end else if (!target_busy) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          timer <= timer + 7'd1;
          if (target_done && !target_response.error) begin
            reply_bytes <= {HOP_RESPONSE, status_ok, address, is_read ? target_response.data : 32'd0};
            state       <= REPLY;
          end else if (target_done || target_failed || timed_out) begin
            reply_bytes <= {HOP_RESPONSE, status_error, address, 32'd0};
            state       <= REPLY;
          end
        end

        // Wait for a gap on both sides so the response never abuts a packet
        REPLY: begin
          emit_index <= 3'd0;
          if (!ring_in_frame && !ring_out_frame) begin
            state <= EMIT;
          end
        end

        default: begin
          emit_index  <= emit_index + 3'd1;
          reply_bytes <= {reply_bytes[55:0], 8'h00};
          if (emit_index == 3'd7) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule

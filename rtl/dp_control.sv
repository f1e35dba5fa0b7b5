// ============================================================================
// dp_control.sv : dp service, tap loads and crossing ends
// ============================================================================

module dp_control
  import imc_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,

  // Resampler
  output logic                                      enable,
  input  logic                                      group_valid,
  input  logic                                      group_formed,
  input  logic                                      group_pending,
  input  logic [PHASES-1:0][PAIR_SAMPLE_W*TAPS-1:0] group_samples,
  input  logic [REF_W-1:0]                          group_word,
  input  logic                                      group_ovr,
  input  logic [29:0]                               group_h2,
  input  logic [25:0]                               group_x2,
  input  logic                                      locked,
  input  logic                                      lock_lost,

  // Equalizer
  output logic                                      run,
  output logic [PHASES-1:0][SET_W-1:0]              load_sets,
  output logic                                      load_shadow,
  output logic                                      load_active,
  output logic                                      boundary,
  input  logic [PHASES-1:0][SET_W-1:0]              active_sets,

  // Settings for the input stage and resampler
  output logic [PHASES-1:0][ADC_W-1:0]              input_offset,
  output logic [7:0]                                ref_period,
  output logic [6:0]                                ref_latency,

  // Tap store read port
  output logic                                      tap_re,
  output logic [6:0]                                tap_raddr,
  input  logic [2*PHASES-1:0][63:0]                 tap_rdata,

  // Pair group crossing
  output logic                                      group_req,
  output logic [GROUP_W-1:0]                        group_data,
  input  logic                                      group_ack,

  // Tap read lock crossing
  output logic                                      lock_req,
  output logic [POINT_W-1:0]                        lock_data,
  input  logic                                      lock_ack,
  input  logic                                      lock_aborted,
  input  logic [PHASES-1:0]                         lock_response,

  // Tap announce crossing
  input  logic                                      announce_req,
  output logic                                      announce_ack,

  // Settings crossing
  input  logic                                      settings_dp_req,
  input  logic [DP_SETTINGS_W-1:0]                  settings_dp_data,
  output logic                                      settings_dp_ack,
  output logic                                      settings_dp_aborted,
  output logic                                      settings_dp_want,

  // Ring access crossing
  input  logic                                      access_dp_req,
  input  logic [ACCESS_DP_W-1:0]                    access_dp_data,
  output logic                                      access_dp_ack,
  output logic                                      access_dp_aborted,
  output logic [RESPONSE_W-1:0]                     access_dp_response
);

  // ==========================================================================
  // Crossing ends
  // ==========================================================================

  logic                  settings_pending;
  dp_settings_t          settings_event;
  logic                  settings_respond;

  logic                  announce_pending;
  logic                  announce_respond;

  logic                  access_pending;
  access_dp_t            access_event;
  logic                  access_respond;
  response_t             access_result;

  logic                  lock_send;
  logic                  lock_keep;
  logic                  lock_busy;
  logic                  lock_done;
  logic                  lock_failed;
  logic [PHASES-1:0]     lock_flags;

  hs_receiver #(
    .W (DP_SETTINGS_W),
    .R (1)
  ) u_settings_receiver (
    .clk          (clk),
    .rst          (rst),
    .req          (settings_dp_req),
    .req_data     (settings_dp_data),
    .pending      (settings_pending),
    .event_data   (settings_event),
    .respond      (settings_respond),
    .respond_data (1'b0),
    .held         (),
    .ack          (settings_dp_ack),
    .ack_aborted  (settings_dp_aborted),
    .ack_data     ()
  );

  // Announcements carry no point, because dp rereads its own
  hs_receiver #(
    .W (1),
    .R (1)
  ) u_announce_receiver (
    .clk          (clk),
    .rst          (rst),
    .req          (announce_req),
    .req_data     (1'b0),
    .pending      (announce_pending),
    .event_data   (),
    .respond      (announce_respond),
    .respond_data (1'b0),
    .held         (),
    .ack          (announce_ack),
    .ack_aborted  (),
    .ack_data     ()
  );

  hs_receiver #(
    .W (ACCESS_DP_W),
    .R (RESPONSE_W)
  ) u_access_receiver (
    .clk          (clk),
    .rst          (rst),
    .req          (access_dp_req),
    .req_data     (access_dp_data),
    .pending      (access_pending),
    .event_data   (access_event),
    .respond      (access_respond),
    .respond_data (access_result),
    .held         (),
    .ack          (access_dp_ack),
    .ack_aborted  (access_dp_aborted),
    .ack_data     (access_dp_response)
  );

  hs_sender #(
    .W (POINT_W),
    .R (PHASES)
  ) u_lock_sender (
    .clk         (clk),
    .rst         (rst),
    .send        (lock_send),
    .send_data   (tap_raddr),
    .keep        (lock_keep),
    .busy        (lock_busy),
    .done        (lock_done),
    .failed      (lock_failed),
    .response    (lock_flags),
    .req         (lock_req),
    .req_data    (lock_data),
    .ack         (lock_ack),
    .ack_aborted (lock_aborted),
    .ack_data    (lock_response)
  );

  // ==========================================================================
  // Requests
  // ==========================================================================

  typedef enum logic [2:0] {
    WAIT_SETTINGS,
    READY,
    LOCK_REQUEST,
    LOCK_WAIT,
    READ,
    TAKE
  } state_t;

  typedef enum logic [1:0] {
    JOB_ACTIVE,
    JOB_SHADOW,
    JOB_WORD
  } job_t;

  state_t             state;
  job_t               job;
  logic               in_service;
  logic               loading;
  logic               idle;
  logic [PHASES-1:0]  valid_flags;
  logic [3:0]         word_select;
  dp_settings_t       settings;

  logic               take_settings;
  logic               point_change;

  logic               announce_early;
  logic               start_shadow;

  logic               access_tap;
  logic               access_status;
  logic               access_sent;
  logic               access_dropped;
  logic               access_decoded;
  logic               access_now;
  logic               start_word;

  assign idle           = (state == WAIT_SETTINGS) | (state == READY);
  assign take_settings  = settings_pending & idle;
  assign point_change   = take_settings & ((state == WAIT_SETTINGS) | (settings_event.point != settings.point));

  // Every announcement in service rereads dp's own point, so a set written
  // for another point never reaches the equalizer.
  // One that arrives before service needs no read, because the load that
  // puts dp in service takes the lock after the write.
  assign announce_early = announce_pending & ~in_service;
  assign start_shadow   = announce_pending & in_service & (state == READY) & ~settings_pending;

  // Register reads and every error are answered at once. A tap-store read
  // waits for the sequencer, since it needs the read lock.
  assign access_tap     = (access_event.address[15:13] == 3'b100);
  assign access_status  = (access_event.address == 16'h0200);
  assign access_sent    = (access_event.address == 16'h0201);
  assign access_dropped = (access_event.address == 16'h0202);
  assign access_decoded = access_status | access_sent | access_dropped;

  assign access_now     = access_pending & (~in_service | ~access_tap | access_event.write);
  assign start_word     = access_pending & in_service & access_tap & ~access_event.write
                        & (state == READY) & ~settings_pending & ~announce_pending;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= WAIT_SETTINGS;
      job         <= JOB_ACTIVE;
      in_service  <= 1'b0;
      loading     <= 1'b0;
      settings    <= DP_SETTINGS_DEFAULT;
      tap_raddr   <= '0;
      word_select <= '0;
      valid_flags <= '0;
    end else begin
      if (take_settings) begin
        settings <= settings_event;
      end

      case (state)
        WAIT_SETTINGS,
        READY: begin
          if (point_change) begin
            job       <= JOB_ACTIVE;
            loading   <= 1'b1;
            tap_raddr <= settings_event.point;
            state     <= LOCK_REQUEST;
          end else if (start_shadow) begin
            job       <= JOB_SHADOW;
            tap_raddr <= settings.point;
            state     <= LOCK_REQUEST;
          end else if (start_word) begin
            job         <= JOB_WORD;
            tap_raddr   <= access_event.address[8:2];
            word_select <= {access_event.address[10:9], access_event.address[1:0]};
            state       <= LOCK_REQUEST;
          end
        end

        LOCK_REQUEST: begin
          if (~lock_busy) begin
            state <= LOCK_WAIT;
          end
        end

        // A lock acknowledged as aborted went to a cal that had just left
        // reset, so the request is raised again once the sender is free.
        LOCK_WAIT: begin
          if (lock_done) begin
            valid_flags <= lock_flags;
            state       <= READ;
          end else if (lock_failed) begin
            state <= LOCK_REQUEST;
          end
        end

        READ: begin
          state <= TAKE;
        end

        default: begin
          if (job == JOB_ACTIVE) begin
            in_service <= 1'b1;
            loading    <= 1'b0;
          end
          state <= READY;
        end
      endcase
    end
  end

  assign lock_send = (state == LOCK_REQUEST) & ~lock_busy;
  assign lock_keep = (state == LOCK_WAIT) | (state == READ);
  assign tap_re    = (state == READ);

  // ==========================================================================
  // Tap loads
  // ==========================================================================

  localparam logic [SET_W-1:0] IDENTITY_SET = SET_W'(UNITY_TAP) << (COEF_W * CENTER);

  // Outside TAKE the read port may hold a word never written, so load_sets
  // shows identity there to keep it known.
  logic [PHASES-1:0][WORD_W-1:0] stored_sets;
  logic [PHASES-1:0]             stored_valid;

  assign stored_sets  = tap_rdata;
  assign stored_valid = valid_flags & {PHASES{state == TAKE}};

  for (genvar phase = 0; phase < PHASES; phase++) begin : g_load
    assign load_sets[phase] = stored_valid[phase] ? stored_sets[phase][SET_W-1:0] : IDENTITY_SET;
  end

  assign load_active = (state == TAKE) & (job == JOB_ACTIVE);
  assign load_shadow = (state == TAKE) & (job == JOB_SHADOW);

  assign enable      = in_service;
  assign run         = in_service;

  assign input_offset = settings.input_offset;
  assign ref_period   = settings.ref_period;
  assign ref_latency  = settings.ref_latency;

  // ==========================================================================
  // Responses
  // ==========================================================================

  logic [7:0]  block_groups;
  logic [15:0] groups_sent;
  logic [15:0] groups_dropped;
  logic [31:0] register_data;
  logic [63:0] tap_half;
  logic [31:0] tap_word;

  always_comb begin
    register_data = '0;
    if (access_status) begin
      register_data[9:0] = {block_groups, locked, in_service};
    end
    if (access_sent) begin
      register_data[15:0] = groups_sent;
    end
    if (access_dropped) begin
      register_data[15:0] = groups_dropped;
    end
  end

  assign tap_half = tap_rdata[{word_select[3:2], word_select[1]}];
  assign tap_word = word_select[0] ? tap_half[63:32] : tap_half[31:0];

  // Registers are read only, so a write to one is ignored and answered.
  always_comb begin
    access_result = '0;
    if ((state == TAKE) & (job == JOB_WORD)) begin
      access_result.data = tap_word;
    end else if (in_service & access_decoded) begin
      access_result.data = access_event.write ? 32'd0 : register_data;
    end else begin
      access_result.error = 1'b1;
    end
  end

  assign settings_respond = take_settings;
  assign announce_respond = announce_early | load_shadow;
  assign access_respond   = access_now | ((state == TAKE) & (job == JOB_WORD));

  // Registered, because the level is synchronized in clk_ring
  always_ff @(posedge clk) begin
    if (rst) begin
      settings_dp_want <= 1'b1;
    end else begin
      settings_dp_want <= (state == WAIT_SETTINGS);
    end
  end

  // ==========================================================================
  // Block controller
  // ==========================================================================

  block_controller u_block_controller (
    .clk            (clk),
    .rst            (rst),
    .capture_enable (in_service & ~loading),
    .point          (settings.point),
    .hf_limit       (settings.hf_limit),
    .group_valid    (group_valid),
    .group_formed   (group_formed),
    .group_pending  (group_pending),
    .group_samples  (group_samples),
    .group_word     (group_word),
    .group_ovr      (group_ovr),
    .group_h2       (group_h2),
    .group_x2       (group_x2),
    .lock_lost      (lock_lost),
    .active_sets    (active_sets),
    .boundary       (boundary),
    .group_req      (group_req),
    .group_data     (group_data),
    .group_ack      (group_ack),
    .block_groups   (block_groups),
    .groups_sent    (groups_sent),
    .groups_dropped (groups_dropped)
  );

endmodule

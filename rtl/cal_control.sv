// ============================================================================
// cal_control.sv : pair store, block solve and tap-store writes
// ============================================================================

module cal_control
  import imc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  // Pair store, index 2p is block A of phase p
  output logic [2*PHASES-1:0]               pair_ce,
  output logic [2*PHASES-1:0]               pair_we,
  output logic [2*PHASES-1:0][7:0]          pair_addr,
  output logic [2*PHASES-1:0][127:0]        pair_wdata,
  input  logic [2*PHASES-1:0][127:0]        pair_rdata,

  // Tap store write port, index 2p holds bits 63:0 of phase p
  output logic [2*PHASES-1:0]               tap_we,
  output logic [6:0]                        tap_waddr,
  output logic [2*PHASES-1:0][63:0]         tap_wdata,

  // Accumulator
  output logic                              acc_clear,
  output logic                              acc_pair_valid,
  output logic [PAIR_POINT_LSB-1:0]         acc_pair,
  output logic                              acc_over_range,
  output logic                              acc_finish,
  input  logic                              acc_ready,

  // Solver
  output logic                              solver_start,
  output logic [WORD_W-1:0]                 solver_current_set,
  output logic                              solver_reject,
  output logic [8:0]                        solver_count_floor,
  output logic [15:0]                       solver_var_floor,
  output logic [3:0]                        solver_pivot_shift,
  output logic [3:0]                        solver_ridge_shift,
  input  logic                              solver_done,
  input  logic                              solver_write,
  input  logic                              solver_floor_hit,
  input  logic [WORD_W-1:0]                 solver_solved_set,

  // Pair group crossing
  input  logic                              group_req,
  input  logic [GROUP_W-1:0]                group_data,
  output logic                              group_ack,

  // Tap read lock crossing
  input  logic                              lock_req,
  input  logic [POINT_W-1:0]                lock_data,
  output logic                              lock_ack,
  output logic                              lock_aborted,
  output logic [PHASES-1:0]                 lock_response,

  // Tap announce crossing
  output logic                              announce_req,
  input  logic                              announce_ack,

  // Settings crossing
  input  logic                              settings_cal_req,
  input  logic [CAL_SETTINGS_W-1:0]         settings_cal_data,
  output logic                              settings_cal_ack,
  output logic                              settings_cal_aborted,
  output logic                              settings_cal_want,

  // Ring access crossing
  input  logic                              access_cal_req,
  input  logic [ACCESS_W-1:0]               access_cal_data,
  output logic                              access_cal_ack,
  output logic                              access_cal_aborted,
  output logic [RESPONSE_W-1:0]             access_cal_response
);

  // ==========================================================================
  // Crossing ends
  // ==========================================================================

  logic                  settings_pending;
  cal_settings_t         settings_event;

  logic                  group_pending;
  logic [GROUP_W-1:0]    group_event;

  logic                  lock_pending;
  logic [POINT_W-1:0]    lock_point;
  logic                  lock_held;
  logic [PHASES-1:0]     lock_flags;

  logic                  access_pending;
  access_t               access_event;
  logic                  access_respond;
  response_t             access_result;

  logic                  announce_send;
  logic                  announce_busy;
  logic                  announce_due;

  hs_receiver #(
    .W (CAL_SETTINGS_W),
    .R (1)
  ) u_settings_receiver (
    .clk          (clk),
    .rst          (rst),
    .req          (settings_cal_req),
    .req_data     (settings_cal_data),
    .pending      (settings_pending),
    .event_data   (settings_event),
    .respond      (settings_pending),
    .respond_data (1'b0),
    .held         (),
    .ack          (settings_cal_ack),
    .ack_aborted  (settings_cal_aborted),
    .ack_data     ()
  );

  hs_receiver #(
    .W (GROUP_W),
    .R (1)
  ) u_group_receiver (
    .clk          (clk),
    .rst          (rst),
    .req          (group_req),
    .req_data     (group_data),
    .pending      (group_pending),
    .event_data   (group_event),
    .respond      (group_pending),
    .respond_data (1'b0),
    .held         (),
    .ack          (group_ack),
    .ack_aborted  (),
    .ack_data     ()
  );

  // The lock is granted in the cycle it is seen. No tap write can start in
  // that cycle, because a pending lock already blocks the write port.
  hs_receiver #(
    .W (POINT_W),
    .R (PHASES)
  ) u_lock_receiver (
    .clk          (clk),
    .rst          (rst),
    .req          (lock_req),
    .req_data     (lock_data),
    .pending      (lock_pending),
    .event_data   (lock_point),
    .respond      (lock_pending),
    .respond_data (lock_flags),
    .held         (lock_held),
    .ack          (lock_ack),
    .ack_aborted  (lock_aborted),
    .ack_data     (lock_response)
  );

  hs_receiver #(
    .W (ACCESS_W),
    .R (RESPONSE_W)
  ) u_access_receiver (
    .clk          (clk),
    .rst          (rst),
    .req          (access_cal_req),
    .req_data     (access_cal_data),
    .pending      (access_pending),
    .event_data   (access_event),
    .respond      (access_respond),
    .respond_data (access_result),
    .held         (),
    .ack          (access_cal_ack),
    .ack_aborted  (access_cal_aborted),
    .ack_data     (access_cal_response)
  );

  // Announcements carry no point, because dp rereads its own. An aborted one
  // is never repeated, so dp keeps its aborted flag.
  hs_sender #(
    .W (1),
    .R (1)
  ) u_announce_sender (
    .clk         (clk),
    .rst         (rst),
    .send        (announce_send),
    .send_data   (1'b0),
    .keep        (1'b0),
    .busy        (announce_busy),
    .done        (),
    .failed      (),
    .response    (),
    .req         (announce_req),
    .req_data    (),
    .ack         (announce_ack),
    .ack_aborted (1'b0),
    .ack_data    (1'b0)
  );

  // ==========================================================================
  // Settings copy
  // ==========================================================================

  cal_settings_t settings;
  logic          have_settings;

  always_ff @(posedge clk) begin
    if (rst) begin
      settings      <= CAL_SETTINGS_DEFAULT;
      have_settings <= 1'b0;
    end else if (settings_pending) begin
      settings      <= settings_event;
      have_settings <= 1'b1;
    end
  end

  assign settings_cal_want = ~have_settings;

  // ==========================================================================
  // Group collection
  // ==========================================================================

  logic [PHASES-1:0][GROUP_WORD_W-1:0] payload;
  logic                                group_kind;
  logic                                group_first;
  logic                                group_last;
  logic                                group_pairs;
  logic                                group_sets;

  logic                                capture_block;
  logic                                collecting;
  logic                                sets_taken;
  logic [8:0]                          pair_count;
  logic                                solve_busy;

  logic                                start_block;
  logic                                continue_block;
  logic                                write_group;
  logic                                overflow;
  logic                                complete;
  logic                                dropped;
  logic [PAIR_ADDR_W-1:0]              write_address;

  logic [PHASES-1:0][PAIR_W-1:0]       pairs;
  logic [PHASES-1:0][SET_W-1:0]        group_set;
  logic [PHASES-1:0]                   pair_reject;

  assign payload        = group_event[PHASES*GROUP_WORD_W-1:0];
  assign group_kind     = group_event[GROUP_W-1];

  for (genvar phase = 0; phase < PHASES; phase++) begin : g_phase
    assign pairs[phase]       = payload[phase][PAIR_W-1:0];
    assign group_set[phase]   = payload[phase][SET_W-1:0];
    assign pair_reject[phase] = payload[phase][PAIR_REJECT_BIT];
  end

  assign group_first    = payload[0][PAIR_FIRST_BIT];
  assign group_last     = payload[0][PAIR_LAST_BIT];

  // Groups that arrive before the settings copy are answered and dropped
  assign group_pairs    = group_pending & have_settings & ~group_kind;
  assign group_sets     = group_pending & have_settings & group_kind;

  assign start_block    = group_pairs & settings.collect_enable & group_first;
  assign continue_block = group_pairs & settings.collect_enable & ~group_first & collecting
                        & (pair_count != 9'(BLOCK_PAIRS));
  assign overflow       = group_pairs & settings.collect_enable & ~group_first & collecting
                        & (pair_count == 9'(BLOCK_PAIRS));
  assign write_group    = start_block | continue_block;
  assign write_address  = start_block ? '0 : pair_count[PAIR_ADDR_W-1:0];

  // A block is solved only with all 256 pairs and the current sets that
  // followed its first group. Only a block that ends with last counts as
  // dropped. One that dp aborts is restarted by the next first instead.
  assign complete       = continue_block & group_last & sets_taken & ~solve_busy
                        & (pair_count == 9'(BLOCK_PAIRS - 1));
  assign dropped        = write_group & group_last & ~complete;

  logic [15:0]                     groups_received;
  logic [15:0]                     blocks_dropped;
  logic [PHASES-1:0][SET_W-1:0]    capture_sets;
  logic [PHASES-1:0][SET_W-1:0]    solve_sets;
  logic [PHASES-1:0]               solve_reject;
  logic [POINT_W-1:0]              solve_point;
  logic [8:0]                      count_floor;
  logic [15:0]                     var_floor;
  logic [3:0]                      pivot_shift;
  logic [3:0]                      ridge_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_block   <= 1'b0;
      collecting      <= 1'b0;
      sets_taken      <= 1'b0;
      pair_count      <= '0;
      groups_received <= '0;
      blocks_dropped  <= '0;
      solve_reject    <= '0;
      solve_point     <= '0;
      count_floor     <= '0;
      var_floor       <= '0;
      pivot_shift     <= '0;
      ridge_shift     <= '0;
    end else begin
      if (group_pairs) begin
        groups_received <= groups_received + 16'd1;
      end

      if (group_pairs & ~settings.collect_enable) begin
        collecting <= 1'b0;
      end

      if (start_block) begin
        collecting <= 1'b1;
        sets_taken <= 1'b0;
        pair_count <= 9'd1;
      end

      if (continue_block) begin
        pair_count <= pair_count + 9'd1;
      end

      if (overflow | (write_group & group_last)) begin
        collecting <= 1'b0;
      end

      if (group_sets & collecting & ~sets_taken & (pair_count == 9'd1)) begin
        sets_taken <= 1'b1;
      end

      if (dropped) begin
        blocks_dropped <= blocks_dropped + 16'd1;
      end

      if (complete) begin
        capture_block <= ~capture_block;
        solve_point   <= payload[0][PAIR_POINT_LSB +: POINT_W];
        count_floor   <= settings.count_floor;
        var_floor     <= settings.var_floor;
        pivot_shift   <= settings.pivot_shift;
        ridge_shift   <= settings.ridge_shift;
        solve_reject  <= pair_reject;
      end
    end
  end

  // Current sets of the block under capture and of the block being solved
  always_ff @(posedge clk) begin
    if (group_sets & collecting & ~sets_taken & (pair_count == 9'd1)) begin
      capture_sets <= group_set;
    end
    if (complete) begin
      solve_sets <= capture_sets;
    end
  end

  // ==========================================================================
  // Block solve
  // ==========================================================================

  logic                   read_active;
  logic [PAIR_ADDR_W:0]   read_step;
  logic [1:0]             solve_phase;
  logic [PAIR_ADDR_W-1:0] read_address;
  logic                   solver_write_request;
  logic                   solver_write_grant;
  logic [PHASES-1:0]      floor_hit;
  logic [PHASES-1:0]      written;
  logic [15:0]            solve_cycles;
  logic [15:0]            blocks_solved;

  solve_sequencer u_solve_sequencer (
    .clk              (clk),
    .rst              (rst),
    .start            (complete),
    .write_enable     (settings.write_enable),
    .read_active      (),
    .phase            (solve_phase),
    .read_address     (),
    .acc_clear        (acc_clear),
    .acc_pair_valid   (),
    .acc_finish       (),
    .acc_ready        (acc_ready),
    .solver_start     (solver_start),
    .solver_done      (solver_done),
    .solver_write     (solver_write),
    .solver_floor_hit (solver_floor_hit),
    .write_request    (solver_write_request),
    .write_grant      (solver_write_grant),
    .busy             (solve_busy),
    .floor_hit        (floor_hit),
    .written          (written),
    .solve_cycles     (solve_cycles),
    .blocks_solved    (blocks_solved)
  );

  // Pair reads, each pair twice in a row
  // The accumulator forms half its products from each copy. Its ready holds
  // the sequencer until the 512 reads are done, so the sequencer's own read
  // window, valid and finish go unused.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_active    <= 1'b0;
      read_step      <= '0;
      acc_pair_valid <= 1'b0;
      acc_finish     <= 1'b0;
    end else begin
      if (acc_clear) begin
        read_active <= 1'b1;
      end else if (&read_step) begin
        read_active <= 1'b0;
      end
      read_step      <= read_active ? read_step + 1'b1 : '0;
      acc_pair_valid <= read_active;
      acc_finish     <= acc_pair_valid & ~read_active;
    end
  end

  assign read_address = read_step[PAIR_ADDR_W:1];

  logic [WORD_W-1:0] solve_word;

  assign solve_word         = pair_rdata[{solve_phase, ~capture_block}];
  assign acc_pair           = solve_word[PAIR_POINT_LSB-1:0];
  assign acc_over_range     = solve_word[PAIR_OVR_BIT];
  assign solver_current_set = WORD_W'(solve_sets[solve_phase]);
  assign solver_reject      = solve_reject[solve_phase];
  assign solver_count_floor = count_floor;
  assign solver_var_floor   = var_floor;
  assign solver_pivot_shift = pivot_shift;
  assign solver_ridge_shift = ridge_shift;

  // ==========================================================================
  // Ring access decode
  // ==========================================================================

  logic [2:0]             pair_sram;
  logic [PAIR_ADDR_W-1:0] pair_index;
  logic [1:0]             access_word;
  logic [1:0]             tap_phase;
  logic [POINT_W-1:0]     tap_point;

  logic                   access_taken;
  logic                   access_live;
  logic                   access_open;
  logic                   access_counter;
  logic                   access_valid_flags;
  logic                   access_pair;
  logic                   access_tap_write;
  logic                   access_register;

  assign pair_sram          = access_event.address[12:10];
  assign pair_index         = access_event.address[9:2];
  assign access_word        = access_event.address[1:0];
  assign tap_phase          = access_event.address[10:9];
  assign tap_point          = access_event.address[8:2];

  assign access_live        = access_pending & ~access_taken;
  assign access_open        = access_live & have_settings;
  assign access_counter     = (access_event.address >= 16'h0100) & (access_event.address <= 16'h0104);
  assign access_valid_flags = (access_event.address[15:7] == 9'h003);
  assign access_pair        = (access_event.address[15:13] == 3'b010);
  assign access_tap_write   = (access_event.address[15:13] == 3'b100) & access_event.write;
  assign access_register    = access_counter | access_valid_flags;

  // ==========================================================================
  // Pair store ports
  // ==========================================================================

  // Capture writes and solve reads take a pair SRAM first. A ring access
  // waits for a cycle in which its SRAM is free.
  logic                   ring_pair_request;
  logic                   ring_pair_issue;
  logic                   ring_pair_wait;
  logic [2*PHASES-1:0]    capture_hit;
  logic [2*PHASES-1:0]    read_hit;
  logic [2*PHASES-1:0]    ring_hit;

  assign ring_pair_request = access_open & access_pair;

  always_comb begin
    for (int sram = 0; sram < 2*PHASES; sram++) begin
      capture_hit[sram] = write_group & ((sram % 2) == int'(capture_block));
      read_hit[sram]    = read_active & ((sram / 2) == int'(solve_phase))
                        & ((sram % 2) != int'(capture_block));
      ring_hit[sram]    = ring_pair_request & (int'(pair_sram) == sram)
                        & ~capture_hit[sram] & ~read_hit[sram];

      pair_ce[sram]     = capture_hit[sram] | read_hit[sram] | ring_hit[sram];
      pair_we[sram]     = capture_hit[sram] | (ring_hit[sram] & access_event.write);

      if (capture_hit[sram]) begin
        pair_addr[sram]  = write_address;
        pair_wdata[sram] = 128'(pairs[sram/2]);
      end else if (read_hit[sram]) begin
        pair_addr[sram]  = read_address;
        pair_wdata[sram] = access_event.data;
      end else if (ring_hit[sram]) begin
        pair_addr[sram]  = pair_index;
        pair_wdata[sram] = access_event.data;
      end else begin
        pair_addr[sram]  = '0;
        pair_wdata[sram] = access_event.data;
      end
    end
  end

  assign ring_pair_issue = |ring_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_pair_wait <= 1'b0;
    end else begin
      ring_pair_wait <= ring_pair_issue & ~access_event.write;
    end
  end

  // ==========================================================================
  // Tap store writes
  // ==========================================================================

  // No write starts while dp asks for or holds the read lock. Writes never
  // wait for their announcement, so a dp in reset cannot stall the ring.
  logic               tap_free;
  logic               ring_tap_grant;
  logic               tap_write;
  logic [1:0]         write_phase;
  logic [POINT_W-1:0] write_point;
  logic [WORD_W-1:0]  write_set;

  assign tap_free           = ~lock_pending & ~lock_held;
  assign solver_write_grant = solver_write_request & tap_free;
  assign ring_tap_grant     = access_open & access_tap_write & tap_free & ~solver_write_request;
  assign tap_write          = solver_write_grant | ring_tap_grant;

  // Data and address follow the solver's request, not its grant, so the
  // lock gating reaches only the write enables. A ring write never goes
  // while the solver asks.
  assign write_phase        = solver_write_request ? solve_phase       : tap_phase;
  assign write_point        = solver_write_request ? solve_point       : tap_point;
  assign write_set          = solver_write_request ? solver_solved_set : access_event.data;

  always_comb begin
    for (int sram = 0; sram < 2*PHASES; sram++) begin
      tap_we[sram]    = tap_write & ((sram / 2) == int'(write_phase));
      tap_wdata[sram] = write_set[64*(sram%2) +: 64];
    end
  end

  assign tap_waddr = tap_write ? write_point : '0;

  // ==========================================================================
  // Valid flags and announce
  // ==========================================================================

  logic [PHASES-1:0] read_flags;

  tap_valid_flags u_tap_valid_flags (
    .clk        (clk),
    .rst        (rst),
    .set        (tap_write),
    .set_point  (write_point),
    .set_phase  (write_phase),
    .lock_point (lock_point),
    .lock_flags (lock_flags),
    .read_point (access_event.address[6:0]),
    .read_flags (read_flags)
  );

  // One announcement waits behind the one in flight and a later write
  // overwrites it. An aborted announcement is not sent again, because dp
  // reads its own point when it enters service.
  always_ff @(posedge clk) begin
    if (rst) begin
      announce_due <= 1'b0;
    end else if (tap_write) begin
      announce_due <= 1'b1;
    end else if (announce_send) begin
      announce_due <= 1'b0;
    end
  end

  assign announce_send = announce_due & ~announce_busy;

  // ==========================================================================
  // Ring access responses
  // ==========================================================================

  // The response passes two registers, a word per column of pair SRAMs and
  // then the column, so that the read mux and the wire across the north band
  // fall in different cycles. An access stays taken from its action until it
  // is answered, so that it acts only once.
  logic                    access_served;
  logic                    access_error;
  logic [31:0]             register_data;
  logic [PHASES-1:0][31:0] column_word;
  logic [31:0]             register_word;
  logic                    word_served;
  logic                    word_pair;
  logic                    word_error;

  always_comb begin
    register_data = '0;
    case (access_event.address)
      16'h0100: register_data[8:0]  = {solve_busy, written, floor_hit};
      16'h0101: register_data[15:0] = blocks_solved;
      16'h0102: register_data[15:0] = blocks_dropped;
      16'h0103: register_data[15:0] = solve_cycles;
      16'h0104: register_data[15:0] = groups_received;
      default:  register_data[3:0]  = read_flags;
    endcase
  end

  // Registers are read only, so a write to one is ignored and answered.
  assign access_error  = access_live
                       & ~(have_settings & (access_register | access_pair | access_tap_write));

  assign access_served = ring_pair_wait
                       | (ring_pair_issue & access_event.write)
                       | ring_tap_grant
                       | (access_open & access_register)
                       | access_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_taken   <= 1'b0;
      word_served    <= 1'b0;
      access_respond <= 1'b0;
    end else begin
      if (access_respond) begin
        access_taken <= 1'b0;
      end else if (ring_pair_issue | access_served) begin
        access_taken <= 1'b1;
      end
      word_served    <= access_served;
      access_respond <= word_served;
    end
  end

  // Column stage: each column first picks the addressed SRAM of its pair,
  // then the addressed 32-bit word of that SRAM's 128-bit read data
  logic [PHASES-1:0][127:0] column_rdata;

  always_comb begin
    for (int column = 0; column < PHASES; column++) begin
      column_rdata[column] = pair_sram[0] ? pair_rdata[2*column + 1] : pair_rdata[2*column];
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < PHASES; column++) begin
      column_word[column] <= 32'(column_rdata[column] >> (32*access_word));
    end
    register_word <= (access_open & access_register & ~access_event.write) ? register_data : '0;
    word_pair     <= ring_pair_wait;
    word_error    <= access_error;
  end

  // Response stage
  always_ff @(posedge clk) begin
    access_result.error <= word_error;
    access_result.data  <= word_pair ? column_word[pair_sram[2:1]] : register_word;
  end

endmodule

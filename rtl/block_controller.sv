// ============================================================================
// block_controller.sv : dp pair groups, block marks and rejection
// ============================================================================

module block_controller
  import imc_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,

  // Service state and settings
  input  logic                                      capture_enable,
  input  logic [POINT_W-1:0]                        point,
  input  logic [7:0]                                hf_limit,

  // Resampler
  input  logic                                      group_valid,
  input  logic                                      group_formed,
  input  logic                                      group_pending,
  input  logic [PHASES-1:0][PAIR_SAMPLE_W*TAPS-1:0] group_samples,
  input  logic [REF_W-1:0]                          group_word,
  input  logic                                      group_ovr,
  input  logic [29:0]                               group_h2,
  input  logic [25:0]                               group_x2,
  input  logic                                      lock_lost,

  // Equalizer
  input  logic [PHASES-1:0][SET_W-1:0]              active_sets,
  output logic                                      boundary,

  // Pair group crossing
  output logic                                      group_req,
  output logic [GROUP_W-1:0]                        group_data,
  input  logic                                      group_ack,

  // Status
  output logic [7:0]                                block_groups,
  output logic [15:0]                               groups_sent,
  output logic [15:0]                               groups_dropped
);

  // ==========================================================================
  // Group intake
  // ==========================================================================

  logic [3:0]                                stage;
  logic                                      sets_due;
  logic                                      sender_busy;
  logic                                      send_group;
  logic                                      send_sets;
  logic                                      send_missed;
  logic                                      overrun;
  logic                                      abort;
  logic                                      abort_waiting;
  logic                                      restart;
  logic                                      accept;
  logic                                      formed_capture;
  logic [POINT_W-1:0]                        formed_point;

  logic [PHASES-1:0][PAIR_SAMPLE_W*TAPS-1:0] samples;
  logic [REF_W-1:0]                          word;
  logic [POINT_W-1:0]                        group_point;
  logic                                      over_range;
  logic [29:0]                               h2;
  logic [25:0]                               x2;
  logic                                      first;
  logic                                      last;

  // Capture state and point are taken when the resampler takes the strobe's
  // word, so a group keeps them however long it is in flight.
  always_ff @(posedge clk) begin
    if (group_formed) begin
      formed_capture <= capture_enable;
      formed_point   <= point;
    end
  end

  // An abort restarts the count once the group of a locked strobe that is
  // still in the resampler has taken its place, so that group is sent with
  // the block it was formed in. Groups already accepted are sent as well.
  assign abort       = lock_lost | ~capture_enable;
  assign restart     = (abort | abort_waiting) & (~group_pending | group_valid);
  assign overrun     = group_valid & formed_capture & (|stage);
  assign accept      = group_valid & formed_capture & ~overrun;

  assign send_sets   = sets_due & ~sender_busy;
  assign send_group  = stage[3] & ~sender_busy & ~sets_due;
  assign send_missed = stage[3] & (sender_busy | sets_due);

  always_ff @(posedge clk) begin
    if (accept) begin
      samples     <= group_samples;
      word        <= group_word;
      group_point <= formed_point;
      over_range  <= group_ovr;
      h2          <= group_h2;
      x2          <= group_x2;
      first       <= (block_groups == 8'd0);
      last        <= (block_groups == 8'd255);
    end
  end

  // ==========================================================================
  // Block count and pipeline
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      stage          <= '0;
      sets_due       <= 1'b0;
      abort_waiting  <= 1'b0;
      block_groups   <= '0;
      groups_sent    <= '0;
      groups_dropped <= '0;
    end else begin
      abort_waiting <= (abort | abort_waiting) & group_pending & ~group_valid;

      if (overrun | send_missed) begin
        stage        <= '0;
        sets_due     <= 1'b0;
        block_groups <= '0;
      end else begin
        stage <= {stage[2:0], accept};

        if (restart) begin
          block_groups <= '0;
        end else if (accept) begin
          block_groups <= block_groups + 8'd1;
        end

        if (send_group & first) begin
          sets_due <= 1'b1;
        end else if (send_sets) begin
          sets_due <= 1'b0;
        end
      end

      if (send_group) begin
        groups_sent <= groups_sent + 16'd1;
      end

      if (overrun | send_missed) begin
        groups_dropped <= groups_dropped + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Out-of-band energy
  // ==========================================================================

  // The block sum H * 256 - E * hf_limit is kept as one signed total. Each
  // group's product is formed from the two halves of hf_limit, and the total
  // takes h2 and the product in separate cycles, so that no path carries more
  // than a 26 x 4 product or one add at 1 GHz. The total of the last group is
  // complete in stage 3, when its pairs are packed.
  logic        [29:0] product_low;
  logic        [29:0] product_high;
  logic        [33:0] product;
  logic signed [47:0] energy;
  logic               reject;

  // Each half is summed from four shifted rows. The Booth mapping of a
  // 26 x 4 product is hardly faster than that of the whole 26 x 8 one.
  function automatic logic [29:0] times_half(input logic [25:0] value, input logic [3:0] half);
    times_half = '0;
    for (int row = 0; row < 4; row++) begin
      times_half = times_half + (half[row] ? 30'(value) << row : 30'd0);
    end
  endfunction

  always_ff @(posedge clk) begin
    if (stage[0]) begin
      product_low  <= times_half(x2, hf_limit[3:0]);
      product_high <= times_half(x2, hf_limit[7:4]);
    end
    if (stage[1]) begin
      product <= {product_high, 4'd0} + 34'(product_low);
      energy  <= first ? $signed({10'd0, h2, 8'd0}) : energy + $signed({10'd0, h2, 8'd0});
    end
    if (stage[2]) begin
      energy <= energy - $signed({14'd0, product});
    end
  end

  assign reject = last & (energy > 48'sd0);

  // ==========================================================================
  // Pair packing and crossing
  // ==========================================================================

  logic [PHASES-1:0][GROUP_WORD_W-1:0] payload;
  logic [PHASES-1:0][GROUP_WORD_W-1:0] sets;
  logic [GROUP_W-1:0]                  send_data;

  always_comb begin
    for (int phase = 0; phase < PHASES; phase++) begin
      payload[phase] = GROUP_WORD_W'({reject, last, first, over_range, group_point, word, samples[phase]});
      sets[phase]    = GROUP_WORD_W'(active_sets[phase]);
    end
  end

  assign send_data = send_sets ? {1'b1, sets} : {1'b0, payload};
  assign boundary  = send_group & last;

  // A group acknowledged as aborted is lost and cal's block count catches it,
  // so the aborted flag and the empty response stay in cal.
  hs_sender #(
    .W (GROUP_W),
    .R (1)
  ) u_group_sender (
    .clk         (clk),
    .rst         (rst),
    .send        (send_group | send_sets),
    .send_data   (send_data),
    .keep        (1'b0),
    .busy        (sender_busy),
    .done        (),
    .failed      (),
    .response    (),
    .req         (group_req),
    .req_data    (group_data),
    .ack         (group_ack),
    .ack_aborted (1'b0),
    .ack_data    (1'b0)
  );

endmodule

// ============================================================================
// read_address.sv : shadow of the sequencer read address, bit 7 inverted
// ============================================================================

module read_address_check
  import imc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic [3:0]             state,
  input  logic [PAIR_ADDR_W-1:0] read_address
);

  localparam logic [3:0] CLEAR = 4'd1;
  localparam logic [3:0] READ  = 4'd2;

  logic                   started = 1'b0;
  logic [PAIR_ADDR_W-1:0] stored;
  logic [PAIR_ADDR_W-1:0] seen;

  // Every reader of the mutant register, its own hold path included, sees
  // the stored value with bit 7 inverted.
  assign seen = stored ^ 8'h80;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (rst | (state == CLEAR)) begin
      stored <= '0;
    end else if (state == READ) begin
      stored <= seen + 1'b1;
    end else begin
      stored <= seen;
    end
  end

  always_comb begin
    if (!started) assume (rst);
  end

  // Same end of READ, and the stored values it rests on
  always_comb begin
    if (!rst && state == READ) begin
`ifdef CONTROL
      assert ((seen == 8'hff) != (read_address == 8'hff));
`else
      assert ((seen == 8'hff) == (read_address == 8'hff));
      assert (stored == (read_address[0] ? read_address ^ 8'h80 : read_address));
`endif
    end
  end

endmodule

bind solve_sequencer read_address_check u_read_address_check (
  .clk          (clk),
  .rst          (rst),
  .state        (state),
  .read_address (read_address)
);

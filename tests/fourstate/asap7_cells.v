// ============================================================================
// asap7_cells.v : behavioural models of the instantiated ASAP7 cells
// ============================================================================

`timescale 1ns / 1ps

// ============================================================================
// Combinational cells
// ============================================================================

module INVx1_ASAP7_75t_SL (
  A,
  Y
);

  input  A;
  output Y;

  assign Y = ~A;

endmodule

module AO22x1_ASAP7_75t_SL (
  A1,
  A2,
  B1,
  B2,
  Y
);

  input  A1;
  input  A2;
  input  B1;
  input  B2;
  output Y;

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

// ============================================================================
// Clock gate
// ============================================================================

module ICGx1_ASAP7_75t_SL (
  CLK,
  ENA,
  SE,
  GCLK
);

  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;

  reg    IQ;

  // Latch open while CLK is low
  // An unknown CLK makes IQ unknown unless the latch input already matches,
  // because the Liberty table defines only the two known clock levels.
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      IQ <= ENA | SE;
    end else if (CLK !== 1'b1 && IQ !== (ENA | SE)) begin
      IQ <= 1'bx;
    end
  end

  assign GCLK = CLK & IQ;

endmodule

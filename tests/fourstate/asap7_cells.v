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

module AO32x1_ASAP7_75t_SL (
  A1,
  A2,
  A3,
  B1,
  B2,
  Y
);

  input  A1;
  input  A2;
  input  A3;
  input  B1;
  input  B2;
  output Y;

  assign Y = (A1 & A2 & A3) | (B1 & B2);

endmodule

// ============================================================================
// Enable latch
// ============================================================================

module DLLx1_ASAP7_75t_SL (
  CLK,
  D,
  Q
);

  input  CLK;
  input  D;
  output Q;

  reg    IQ;

  // Open while CLK is low
  // An unknown CLK makes IQ unknown unless it already matches D, because the
  // Liberty table defines only the two known clock levels.
  always @(CLK or D) begin
    if (CLK === 1'b0) begin
      IQ <= D;
    end else if (CLK !== 1'b1 && IQ !== D) begin
      IQ <= 1'bx;
    end
  end

  assign Q = IQ;

endmodule

// ============================================================================
// Clock gate
// ============================================================================

module ICGx8DC_ASAP7_75t_L (
  CLK,
  ENA,
  SE,
  GCLK
);

  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;

  reg    enable;

  always @(*) begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

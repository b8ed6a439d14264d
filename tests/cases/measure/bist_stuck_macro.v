// ============================================================================
// bist_stuck_macro.v : 256x64 SRAM model with bit 37 stuck at 0
// ============================================================================

// Replaces the kit's model of this macro in the BIST run, so that the
// four instances of it (acc0, acc1, acc2, hst) must be reported as failing.

`timescale 1ns/1ps

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output reg  [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  localparam [63:0] STUCK_LOW = 64'd1 << 37;

  reg  [63:0] words [0:255];

  wire        clock  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read   = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [7:0]  where  = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data   = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [63:0] mask   = A_BIST_EN ? A_BIST_BM   : A_BM;

  wire [63:0] merged = ((words[where] & ~mask) | (data & mask)) & ~STUCK_LOW;

  always @(posedge clock) begin
    if (enable && write) begin
      words[where] <= merged;
      if (read)
        A_DOUT <= merged;
    end else if (enable && read) begin
      A_DOUT <= words[where];
    end
  end

endmodule

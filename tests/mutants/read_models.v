// ============================================================================
// read_models.v    Single-port macro read registers for mutant proofs
// ============================================================================

// The array is left out. array_word is undriven here and becomes an input
// that the proof shares between both designs, so a read returns any value,
// the same in both. The proof also compares the macro pins, so both arrays
// see the same writes and the shared value stays sound.

module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [15:0] A_DIN,
  input         A_DLY,
  output [15:0] A_DOUT,
  input  [15:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [15:0] A_BIST_DIN,
  input  [15:0] A_BIST_BM
);

  wire [15:0] array_word;
  reg  [15:0] read_register;

  // Write-through when read and write enables are both high, as in the kit model
  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      if (A_REN)
        read_register <= (array_word & ~A_BM) | (A_DIN & A_BM);
    end else if (A_MEN && A_REN) begin
      read_register <= array_word;
    end
  end

  assign A_DOUT = read_register;

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  wire [31:0] array_word;
  reg  [31:0] read_register;

  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      if (A_REN)
        read_register <= (array_word & ~A_BM) | (A_DIN & A_BM);
    end else if (A_MEN && A_REN) begin
      read_register <= array_word;
    end
  end

  assign A_DOUT = read_register;

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [5:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [5:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  wire [63:0] array_word;
  reg  [63:0] read_register;

  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      if (A_REN)
        read_register <= (array_word & ~A_BM) | (A_DIN & A_BM);
    end else if (A_MEN && A_REN) begin
      read_register <= array_word;
    end
  end

  assign A_DOUT = read_register;

endmodule

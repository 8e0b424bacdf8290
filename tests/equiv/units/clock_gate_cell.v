// ============================================================================
// clock_gate_cell.v    Kit clock gate as a black box
// ============================================================================

(* blackbox *)
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);
endmodule

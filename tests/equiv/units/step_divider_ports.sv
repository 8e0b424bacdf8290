// ============================================================================
// step_divider_ports.sv    Release 2.0 divider behind the 1.4 divider's ports
// ============================================================================

// The rate sweep of release 2.0 registers increment_large with the best
// increment, and its own proof shows that the two agree
// (increment_large_check).

module step_divider_ports (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [23:0]  increment,
  output logic         busy,
  output logic [18:0]  step
);

  step_divider u_divider (
    .scan_en         (1'b0),
    .increment_large (increment > 24'(1) << 20),
    .*
  );

endmodule

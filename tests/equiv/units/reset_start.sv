// ============================================================================
// reset_start.sv    Reset held until the first clock edge
// ============================================================================

// Bound into the 1.4 unit of a proof. Both designs share the reset input,
// so both start from reset.

module reset_start (
  input  logic clk,
  input  logic rst_n
);

  logic before_edge = 1'b1;

  always_ff @(posedge clk) begin
    before_edge <= 1'b0;
  end

  always_comb begin
    if (before_edge) begin
      power_on_reset : assume (!rst_n);
    end
  end

endmodule

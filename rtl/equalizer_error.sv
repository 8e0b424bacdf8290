// ============================================================================
// equalizer_error.sv    Output, CMA and decision-directed error
// ============================================================================

module equalizer_error #(
  parameter int LANES     = 2,
  parameter int SUM_WIDTH = 32
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            start,
  input  logic [LANES-1:0][SUM_WIDTH-1:0] sum_i,
  input  logic [LANES-1:0][SUM_WIDTH-1:0] sum_q,
  input  logic                            mode_dd,
  input  logic [2:0]                      order,

  // Rotations on the multipliers of lane 0
  output logic                            rotate_load,
  output logic signed [15:0]              rotate_i,
  output logic signed [15:0]              rotate_q,
  input  logic signed [27:0]              rotate_ic,
  input  logic signed [27:0]              rotate_qs,
  input  logic signed [27:0]              rotate_is,
  input  logic signed [27:0]              rotate_qc,

  // Error, loaded into the lanes' operand registers for the update slots
  output logic                            error_load,
  output logic signed [15:0]              error_i,
  output logic signed [15:0]              error_q,

  // Output symbol
  output logic                            output_valid,
  output logic signed [15:0]              output_i,
  output logic signed [15:0]              output_q,
  output logic [18:0]                     radius_r2,
  output logic [1:0]                      decision_quadrant,
  output logic [5:0]                      decision_label,

  // Phase detector and error energy
  output logic                            phase_error_valid,
  output logic signed [17:0]              phase_error,
  output logic                            energy_valid,
  output logic [18:0]                     energy_term,

  output logic                            busy
);

  localparam int TOTAL_WIDTH = SUM_WIDTH + $clog2(LANES);

  // dcma = 3277 - (S >>> 13) is formed as (3277 * 8192 + 8191 - S) >>> 13
  localparam logic signed [35:0] CMA_OFFSET = 36'sd26853375;

  function automatic logic signed [15:0] saturate_16(input logic signed [39:0] value);
    if (value > 40'sd32767) begin
      return 16'sd32767;
    end
    if (value < -40'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // --------------------------------------------------------------------------
  // Stage flags
  // --------------------------------------------------------------------------

  logic [6:1] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], start};
    end
  end

  assign busy = |stage_valid;

  // --------------------------------------------------------------------------
  // Stage 1: lane sum and output y
  // --------------------------------------------------------------------------

  logic signed [TOTAL_WIDTH-1:0] total_i;
  logic signed [TOTAL_WIDTH-1:0] total_q;
  logic signed [15:0]            y_next_i;
  logic signed [15:0]            y_next_q;
  logic signed [15:0]            y_i;
  logic signed [15:0]            y_q;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int l = 0; l < LANES; l++) begin
      total_i = total_i + TOTAL_WIDTH'(signed'(sum_i[l]));
      total_q = total_q + TOTAL_WIDTH'(signed'(sum_q[l]));
    end
  end

  assign y_next_i = saturate_16(40'(total_i >>> 12));
  assign y_next_q = saturate_16(40'(total_q >>> 12));

  always_ff @(posedge clk) begin
    if (start) begin
      y_i <= y_next_i;
      y_q <= y_next_q;
    end
  end

  assign output_i = y_i;
  assign output_q = y_q;

  // --------------------------------------------------------------------------
  // Rotation operands
  // --------------------------------------------------------------------------

  // y is derotated in stage 2 and ed rotated back in stage 6, both by the lane's multipliers
  logic signed [15:0] distance_next_i;
  logic signed [15:0] distance_next_q;

  assign rotate_load = start || stage_valid[4];
  assign rotate_i    = start ? y_next_i : distance_next_i;
  assign rotate_q    = start ? y_next_q : distance_next_q;

  // --------------------------------------------------------------------------
  // General multipliers
  // --------------------------------------------------------------------------

  // Squares of y (stage 2), y times dcma (stage 4), the phase detector (stage 5)
  // and the squares of ed (stage 6)
  logic signed [15:0] general_a0;
  logic signed [15:0] general_a1;
  logic signed [18:0] general_b0;
  logic signed [18:0] general_b1;
  logic signed [34:0] general_p0;
  logic signed [34:0] general_p1;
  logic signed [18:0] dcma_next;
  logic signed [15:0] z_i;
  logic signed [15:0] z_q;
  logic signed [15:0] decision_next_i;
  logic signed [15:0] decision_next_q;

  always_ff @(posedge clk) begin
    if (start) begin
      general_a0 <= y_next_i;
      general_a1 <= y_next_q;
      general_b0 <= 19'(y_next_i);
      general_b1 <= 19'(y_next_q);
    end else if (stage_valid[2]) begin
      general_a0 <= y_i;
      general_a1 <= y_q;
      general_b0 <= dcma_next;
      general_b1 <= dcma_next;
    end else if (stage_valid[3]) begin
      general_a0 <= z_q;
      general_a1 <= z_i;
      general_b0 <= 19'(decision_next_i);
      general_b1 <= 19'(decision_next_q);
    end else if (stage_valid[4]) begin
      general_a0 <= distance_next_i;
      general_a1 <= distance_next_q;
      general_b0 <= 19'(distance_next_i);
      general_b1 <= 19'(distance_next_q);
    end
    general_p0 <= general_a0 * general_b0;
    general_p1 <= general_a1 * general_b1;
  end

  logic [31:0] square_sum;

  assign square_sum = 32'(general_p0) + 32'(general_p1);

  // --------------------------------------------------------------------------
  // Stage 3: derotated z, squared radius and CMA distance
  // --------------------------------------------------------------------------

  logic signed [28:0] derotate_i;
  logic signed [28:0] derotate_q;
  logic [18:0]        r2;

  // z = y rotated by the negative carrier phase
  assign derotate_i = 29'(rotate_ic) + 29'(rotate_qs);
  assign derotate_q = 29'(rotate_qc) - 29'(rotate_is);
  assign dcma_next  = 19'((CMA_OFFSET - 36'(general_p0) - 36'(general_p1)) >>> 13);

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      z_i <= saturate_16(40'(derotate_i >>> 11));
      z_q <= saturate_16(40'(derotate_q >>> 11));
      r2  <= square_sum[31:13];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: decision
  // --------------------------------------------------------------------------

  logic [1:0]         quadrant_next;
  logic [5:0]         label_next;
  logic signed [15:0] decision_i;
  logic signed [15:0] decision_q;
  logic signed [15:0] z_hold_i;
  logic signed [15:0] z_hold_q;

  slicer u_slicer (
    .order      (order),
    .z_i        (z_i),
    .z_q        (z_q),
    .decision_i (decision_next_i),
    .decision_q (decision_next_q),
    .quadrant   (quadrant_next),
    .label      (label_next)
  );

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      decision_i <= decision_next_i;
      decision_q <= decision_next_q;
      z_hold_i   <= z_i;
      z_hold_q   <= z_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid      <= 1'b0;
      radius_r2         <= '0;
      decision_quadrant <= '0;
      decision_label    <= '0;
    end else begin
      output_valid <= stage_valid[3];
      if (stage_valid[3]) begin
        radius_r2         <= r2;
        decision_quadrant <= quadrant_next;
        decision_label    <= label_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: decision-directed distance and CMA error
  // --------------------------------------------------------------------------

  logic signed [16:0] distance_i;
  logic signed [16:0] distance_q;
  logic signed [15:0] error_cma_i;
  logic signed [15:0] error_cma_q;

  // ed = d - z
  assign distance_i      = 17'(decision_i) - 17'(z_hold_i);
  assign distance_q      = 17'(decision_q) - 17'(z_hold_q);
  assign distance_next_i = saturate_16(40'(distance_i));
  assign distance_next_q = saturate_16(40'(distance_q));

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      error_cma_i <= saturate_16(40'(general_p0 >>> 13));
      error_cma_q <= saturate_16(40'(general_p1 >>> 13));
    end
  end

  // --------------------------------------------------------------------------
  // Stage 6: phase detector
  // --------------------------------------------------------------------------

  logic signed [35:0] cross_difference;

  // Im(z conj(d)) from the products of stage 5
  assign cross_difference = 36'(general_p0) - 36'(general_p1);

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      phase_error <= 18'(cross_difference >>> 13);
    end
    if (stage_valid[6]) begin
      energy_term <= square_sum[31:13];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 7: error select
  // --------------------------------------------------------------------------

  logic signed [28:0] rotate_back_i;
  logic signed [28:0] rotate_back_q;

  // ed rotated back by the carrier phase
  assign rotate_back_i = 29'(rotate_ic) - 29'(rotate_qs);
  assign rotate_back_q = 29'(rotate_qc) + 29'(rotate_is);

  assign error_load = stage_valid[6];
  assign error_i    = mode_dd ? saturate_16(40'(rotate_back_i >>> 11)) : error_cma_i;
  assign error_q    = mode_dd ? saturate_16(40'(rotate_back_q >>> 11)) : error_cma_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_error_valid <= 1'b0;
      energy_valid      <= 1'b0;
    end else begin
      phase_error_valid <= stage_valid[5] && mode_dd;
      energy_valid      <= stage_valid[6] && mode_dd;
    end
  end

endmodule

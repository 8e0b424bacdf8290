// ============================================================================
// equalizer_lane.sv    Complex MAC lane with its working taps
// ============================================================================

module equalizer_lane #(
  parameter int TAPS       = 12,
  parameter int SLOT_WIDTH = $clog2(TAPS),
  parameter int SUM_WIDTH  = 28 + $clog2(TAPS)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Issue of the next cycle, one operand pair per cycle
  input  logic                        next_filter,
  input  logic                        next_update,
  input  logic                        next_read,
  input  logic [SLOT_WIDTH-1:0]       next_slot,
  input  logic [TAPS-1:0][11:0]       sample_i,
  input  logic [TAPS-1:0][11:0]       sample_q,
  input  logic                        error_load,
  input  logic signed [15:0]          error_i,
  input  logic signed [15:0]          error_q,
  input  logic [3:0]                  update_shift,
  input  logic [TAPS-1:0]             update_enable,

  // Filter result
  output logic                        sum_valid,
  output logic signed [SUM_WIDTH-1:0] sum_i,
  output logic signed [SUM_WIDTH-1:0] sum_q,

  // Rotation operands of the error unit
  input  logic                        rotate_load,
  input  logic signed [15:0]          rotate_i,
  input  logic signed [15:0]          rotate_q,
  input  logic signed [11:0]          cosine,
  input  logic signed [11:0]          sine,
  output logic signed [27:0]          product_ii,
  output logic signed [27:0]          product_qq,
  output logic signed [27:0]          product_iq,
  output logic signed [27:0]          product_qi,

  // Tap load and read
  input  logic [TAPS-1:0]             load_select,
  input  logic [31:0]                 load_word,
  output logic [31:0]                 tap_word,

  output logic                        busy
);

  logic signed [23:0] tap_i [TAPS];
  logic signed [23:0] tap_q [TAPS];

  // --------------------------------------------------------------------------
  // Issue register
  // --------------------------------------------------------------------------

  // The slot arrives a cycle early and is kept one-hot, so the operand multiplexers select from flops
  logic            issue_filter;
  logic            issue_update;
  logic            issue_read;
  logic            issue_first;
  logic            issue_last;
  logic [TAPS-1:0] issue_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_filter <= 1'b0;
      issue_update <= 1'b0;
      issue_read   <= 1'b0;
      issue_first  <= 1'b0;
      issue_last   <= 1'b0;
      issue_select <= '0;
    end else begin
      issue_filter <= next_filter;
      issue_update <= next_update;
      issue_read   <= next_read;
      issue_first  <= next_filter && (next_slot == '0);
      issue_last   <= next_filter && (next_slot == SLOT_WIDTH'(TAPS - 1));
      for (int s = 0; s < TAPS; s++) begin
        issue_select[s] <= (next_filter || next_update || next_read) && (next_slot == SLOT_WIDTH'(s));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Operand select
  // --------------------------------------------------------------------------

  logic signed [15:0] filter_tap_i;
  logic signed [15:0] filter_tap_q;
  logic signed [11:0] selected_i;
  logic signed [11:0] selected_q;

  always_comb begin
    filter_tap_i = '0;
    filter_tap_q = '0;
    selected_i   = '0;
    selected_q   = '0;
    for (int s = 0; s < TAPS; s++) begin
      filter_tap_i = filter_tap_i | ({16{issue_select[s]}} & tap_i[s][23:8]);
      filter_tap_q = filter_tap_q | ({16{issue_select[s]}} & tap_q[s][23:8]);
      selected_i   = selected_i | ({12{issue_select[s]}} & sample_i[s]);
      selected_q   = selected_q | ({12{issue_select[s]}} & sample_q[s]);
    end
  end

  logic signed [15:0] operand_a_i;
  logic signed [15:0] operand_a_q;
  logic signed [11:0] operand_b_i;
  logic signed [11:0] operand_b_q;
  logic               multiply_valid;
  logic               multiply_update;
  logic               multiply_first;
  logic               multiply_last;
  logic [TAPS-1:0]    multiply_select;

  // The error is loaded once and held through the update slots. Between the filter and
  // update slots the multipliers rotate y and ed for the error unit.
  always_ff @(posedge clk) begin
    if (error_load) begin
      operand_a_i <= error_i;
      operand_a_q <= error_q;
    end else if (rotate_load) begin
      operand_a_i <= rotate_i;
      operand_a_q <= rotate_q;
    end else if (issue_filter || issue_read) begin
      operand_a_i <= filter_tap_i;
      operand_a_q <= filter_tap_q;
    end
    if (rotate_load) begin
      operand_b_i <= cosine;
      operand_b_q <= sine;
    end else if (issue_filter || issue_update) begin
      operand_b_i <= selected_i;
      operand_b_q <= selected_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid  <= 1'b0;
      multiply_update <= 1'b0;
      multiply_first  <= 1'b0;
      multiply_last   <= 1'b0;
      multiply_select <= '0;
    end else begin
      multiply_valid  <= issue_filter || issue_update;
      multiply_update <= issue_update;
      multiply_first  <= issue_first;
      multiply_last   <= issue_last;
      multiply_select <= issue_update ? issue_select : '0;
    end
  end

  assign tap_word = {operand_a_i, operand_a_q};

  // --------------------------------------------------------------------------
  // Multiply
  // --------------------------------------------------------------------------

  logic            add_valid;
  logic            add_update;
  logic            add_first;
  logic            add_last;
  logic [TAPS-1:0] add_select;

  always_ff @(posedge clk) begin
    product_ii <= operand_a_i * operand_b_i;
    product_qq <= operand_a_q * operand_b_q;
    product_iq <= operand_a_i * operand_b_q;
    product_qi <= operand_a_q * operand_b_i;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid  <= 1'b0;
      add_update <= 1'b0;
      add_first  <= 1'b0;
      add_last   <= 1'b0;
      add_select <= '0;
    end else begin
      add_valid  <= multiply_valid;
      add_update <= multiply_update;
      add_first  <= multiply_first;
      add_last   <= multiply_last;
      add_select <= multiply_select;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulate or form the tap gradient
  // --------------------------------------------------------------------------

  logic signed [SUM_WIDTH-1:0] accumulator_i;
  logic signed [SUM_WIDTH-1:0] accumulator_q;
  logic signed [28:0]          gradient_i;
  logic signed [28:0]          gradient_q;
  logic                        scale_valid;
  logic [TAPS-1:0]             scale_select;

  always_ff @(posedge clk) begin
    if (add_valid && !add_update) begin
      if (add_first) begin
        accumulator_i <= SUM_WIDTH'(product_ii) - SUM_WIDTH'(product_qq);
        accumulator_q <= SUM_WIDTH'(product_iq) + SUM_WIDTH'(product_qi);
      end else begin
        accumulator_i <= accumulator_i + SUM_WIDTH'(product_ii) - SUM_WIDTH'(product_qq);
        accumulator_q <= accumulator_q + SUM_WIDTH'(product_iq) + SUM_WIDTH'(product_qi);
      end
    end
    // gI = eI XI + eQ XQ and gQ = eQ XI - eI XQ
    if (add_valid && add_update) begin
      gradient_i <= 29'(product_ii) + 29'(product_qq);
      gradient_q <= 29'(product_qi) - 29'(product_iq);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid    <= 1'b0;
      scale_valid  <= 1'b0;
      scale_select <= '0;
    end else begin
      sum_valid    <= add_valid && add_last;
      scale_valid  <= add_valid && add_update;
      scale_select <= add_select;
    end
  end

  assign sum_i = accumulator_i;
  assign sum_q = accumulator_q;

  // --------------------------------------------------------------------------
  // Scale the gradient and read the tap
  // --------------------------------------------------------------------------

  // The step is clipped to 25 bits, which leaves sat_24(W24 + step) unchanged because |W24| < 2^23
  function automatic logic signed [24:0] clip_25(input logic signed [28:0] value);
    if (value > 29'sd16777215) begin
      return 25'sd16777215;
    end
    if (value < -29'sd16777216) begin
      return -25'sd16777216;
    end
    return value[24:0];
  endfunction

  logic signed [28:0] shifted_i;
  logic signed [28:0] shifted_q;
  logic signed [23:0] update_tap_i;
  logic signed [23:0] update_tap_q;
  logic signed [24:0] step_i;
  logic signed [24:0] step_q;
  logic signed [23:0] old_tap_i;
  logic signed [23:0] old_tap_q;
  logic               write_valid;
  logic [TAPS-1:0]    write_select;

  assign shifted_i = gradient_i >>> update_shift;
  assign shifted_q = gradient_q >>> update_shift;

  always_comb begin
    update_tap_i = '0;
    update_tap_q = '0;
    for (int s = 0; s < TAPS; s++) begin
      update_tap_i = update_tap_i | ({24{scale_select[s]}} & tap_i[s]);
      update_tap_q = update_tap_q | ({24{scale_select[s]}} & tap_q[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (scale_valid) begin
      step_i    <= clip_25(shifted_i);
      step_q    <= clip_25(shifted_q);
      old_tap_i <= update_tap_i;
      old_tap_q <= update_tap_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid  <= 1'b0;
      write_select <= '0;
    end else begin
      write_valid  <= scale_valid;
      write_select <= scale_select;
    end
  end

  // --------------------------------------------------------------------------
  // Tap write-back
  // --------------------------------------------------------------------------

  function automatic logic signed [23:0] saturate_24(input logic signed [25:0] value);
    if (value > 26'sd8388607) begin
      return 24'sd8388607;
    end
    if (value < -26'sd8388608) begin
      return -24'sd8388608;
    end
    return value[23:0];
  endfunction

  logic signed [23:0] new_tap_i;
  logic signed [23:0] new_tap_q;

  assign new_tap_i = saturate_24(26'(old_tap_i) + 26'(step_i));
  assign new_tap_q = saturate_24(26'(old_tap_q) + 26'(step_q));

  // The centre window acts on the tap write alone, after the error and the
  // update multipliers, so a windowed pass keeps its slots and cycles. Each
  // tap's leaf gate opens only for its load or its write, and its flops have
  // no hold path.
  logic [TAPS-1:0] tap_load;
  logic [TAPS-1:0] tap_clock;

  for (genvar s = 0; s < TAPS; s++) begin : g_tap
    assign tap_load[s] = load_select[s] || (write_select[s] && update_enable[s]);

    leaf_clock_gate u_tap_gate (
      .clk       (clk),
      .enable    (tap_load[s]),
      .scan_en   (scan_en),
      .gated_clk (tap_clock[s])
    );

    // Each tap is a register of its own, since one array on several gated
    // clocks would be taken for a memory
    logic signed [23:0] value_i;
    logic signed [23:0] value_q;

    always_ff @(posedge tap_clock[s]) begin
      if (load_select[s]) begin
        value_i <= {load_word[31:16], 8'h00};
        value_q <= {load_word[15:0], 8'h00};
      end else begin
        value_i <= new_tap_i;
        value_q <= new_tap_q;
      end
    end

    assign tap_i[s] = value_i;
    assign tap_q[s] = value_q;
  end

  assign busy = multiply_valid || add_valid || sum_valid || scale_valid || write_valid;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A filter read of a tap with its update still in flight would use a stale tap
  stale_tap_check: assert property (@(posedge clk)
    !(issue_filter && ((issue_select & (add_select | scale_select | write_select)) != '0)));

  // Rotations use only the empty slots of the frame, and the error arrives with the first update slot
  rotate_slot_check: assert property (@(posedge clk)
    !(rotate_load && (issue_filter || issue_update || issue_read)));

  error_slot_check: assert property (@(posedge clk)
    !(error_load && (issue_filter || issue_read || rotate_load)));

endmodule

// ============================================================================
// cordic_atan.sv    Sequential vectoring CORDIC for the timing phase
// ============================================================================

module cordic_atan (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Operand hold, as magnitude and sign
  input  logic         clear,
  input  logic         load,
  input  logic [23:0]  x_magnitude,
  input  logic         x_negative,
  input  logic [23:0]  y_magnitude,
  input  logic         y_negative,

  // Run
  input  logic         start,
  output logic         busy,
  output logic [15:0]  angle
);

  // --------------------------------------------------------------------------
  // Angle table
  // --------------------------------------------------------------------------

  localparam int ITERATIONS = 14;

  logic [3:0]  iteration;
  logic [15:0] atan_entry;

  always_comb begin
    case (iteration)
      4'd0:    atan_entry = 16'd8192;
      4'd1:    atan_entry = 16'd4836;
      4'd2:    atan_entry = 16'd2555;
      4'd3:    atan_entry = 16'd1297;
      4'd4:    atan_entry = 16'd651;
      4'd5:    atan_entry = 16'd326;
      4'd6:    atan_entry = 16'd163;
      4'd7:    atan_entry = 16'd81;
      4'd8:    atan_entry = 16'd41;
      4'd9:    atan_entry = 16'd20;
      4'd10:   atan_entry = 16'd10;
      4'd11:   atan_entry = 16'd5;
      4'd12:   atan_entry = 16'd3;
      default: atan_entry = 16'd1;
    endcase
  end

  // --------------------------------------------------------------------------
  // Vector registers
  // --------------------------------------------------------------------------

  // The operands wait here between load and start, so these registers also
  // keep the best candidate's correlator values during the sweep. An
  // iteration takes three cycles around one shifted register. Y >>> i is
  // registered first, then X is updated while the old X >>> i is
  // registered, and then Y is updated.
  typedef enum logic [1:0] {
    SHIFT_Y,
    UPDATE_X,
    UPDATE_Y
  } cordic_step_t;

  // Add or subtract in three segments of nine bits with carry select, so
  // that no carry runs through more than nine bits and two multiplexers
  function automatic logic signed [26:0] add_or_subtract(
    input logic signed [26:0] base,
    input logic signed [26:0] offset,
    input logic               subtract
  );
    logic [26:0] operand;
    logic [9:0]  low_sum;
    logic [9:0]  middle_sum;
    logic [9:0]  middle_sum_carry;
    logic [8:0]  high_sum;
    logic [8:0]  high_sum_carry;
    logic        middle_carry;
    operand          = subtract ? ~offset : offset;
    low_sum          = {1'b0, base[8:0]} + {1'b0, operand[8:0]} + 10'(subtract);
    middle_sum       = {1'b0, base[17:9]} + {1'b0, operand[17:9]};
    middle_sum_carry = {1'b0, base[17:9]} + {1'b0, operand[17:9]} + 10'd1;
    high_sum         = base[26:18] + operand[26:18];
    high_sum_carry   = base[26:18] + operand[26:18] + 9'd1;
    middle_carry     = low_sum[9] ? middle_sum_carry[9] : middle_sum[9];
    return {middle_carry ? high_sum_carry : high_sum,
            low_sum[9] ? middle_sum_carry[8:0] : middle_sum[8:0],
            low_sum[8:0]};
  endfunction

  cordic_step_t       cordic_step;
  logic signed [26:0] x;
  logic signed [26:0] y;
  logic signed [26:0] shifted;
  logic signed [26:0] shift_source;
  logic               left_half;
  logic               y_flipped;
  logic               clockwise;
  logic               x_update;

  assign shift_source = (cordic_step == SHIFT_Y) ? y : x;

  // x_update is high exactly in the UPDATE_X steps of a run, so the X and
  // angle gates need no decode of the step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_step <= SHIFT_Y;
      left_half   <= 1'b0;
      y_flipped   <= 1'b0;
      clockwise   <= 1'b0;
      x_update    <= 1'b0;
      iteration   <= '0;
      busy        <= 1'b0;
    end else if (clear) begin
      left_half <= 1'b0;
      y_flipped <= 1'b0;
    end else if (load) begin
      left_half <= x_negative;
      y_flipped <= x_negative ^ y_negative;
    end else if (start && !busy) begin
      busy        <= 1'b1;
      cordic_step <= SHIFT_Y;
      iteration   <= '0;
    end else if (busy) begin
      case (cordic_step)
        SHIFT_Y: begin
          clockwise   <= (y >= 0);
          cordic_step <= UPDATE_X;
          x_update    <= 1'b1;
        end

        UPDATE_X: begin
          cordic_step <= UPDATE_Y;
          x_update    <= 1'b0;
        end

        // Y update
        default: begin
          iteration   <= iteration + 4'd1;
          cordic_step <= SHIFT_Y;
          if (iteration == 4'(ITERATIONS - 1)) begin
            busy <= 1'b0;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Vector gates
  // --------------------------------------------------------------------------

  // A clear or a load takes priority over a step of a run, which then waits
  logic x_load;
  logic y_load;
  logic shifted_load;
  logic angle_load;
  logic x_clock;
  logic y_clock;
  logic shifted_clock;
  logic angle_clock;

  assign x_load       = clear || load || x_update;
  assign y_load       = clear || load || (start && !busy && y_flipped) ||
                        (busy && cordic_step == UPDATE_Y);
  assign shifted_load = !clear && !load && busy && (cordic_step != UPDATE_Y);
  assign angle_load   = !clear && !load && ((start && !busy) || x_update);

  leaf_clock_gate u_x_gate (
    .clk       (clk),
    .enable    (x_load),
    .scan_en   (scan_en),
    .gated_clk (x_clock)
  );

  leaf_clock_gate u_y_gate (
    .clk       (clk),
    .enable    (y_load),
    .scan_en   (scan_en),
    .gated_clk (y_clock)
  );

  leaf_clock_gate u_shifted_gate (
    .clk       (clk),
    .enable    (shifted_load),
    .scan_en   (scan_en),
    .gated_clk (shifted_clock)
  );

  leaf_clock_gate u_angle_gate (
    .clk       (clk),
    .enable    (angle_load),
    .scan_en   (scan_en),
    .gated_clk (angle_clock)
  );

  always_ff @(posedge x_clock or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
    end else if (clear) begin
      x <= '0;
    end else if (load) begin
      x <= 27'(x_magnitude);
    end else begin
      x <= add_or_subtract(x, shifted, !clockwise);
    end
  end

  // Half a turn for X < 0 leaves X at its magnitude and negates Y, as 0 - Y
  // through the segmented adder
  always_ff @(posedge y_clock or negedge rst_n) begin
    if (!rst_n) begin
      y <= '0;
    end else if (clear) begin
      y <= '0;
    end else if (load) begin
      y <= 27'(y_magnitude);
    end else if (busy) begin
      y <= add_or_subtract(y, shifted, clockwise);
    end else begin
      y <= add_or_subtract('0, y, 1'b1);
    end
  end

  always_ff @(posedge shifted_clock or negedge rst_n) begin
    if (!rst_n) begin
      shifted <= '0;
    end else begin
      shifted <= shift_source >>> iteration;
    end
  end

  always_ff @(posedge angle_clock or negedge rst_n) begin
    if (!rst_n) begin
      angle <= '0;
    end else if (!busy) begin
      angle <= left_half ? 16'd32768 : 16'd0;
    end else if (clockwise) begin
      angle <= angle + atan_entry;
    end else begin
      angle <= angle - atan_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Gate enable checks
  // --------------------------------------------------------------------------

  x_update_check: assert property (@(posedge clk) x_update == (busy && cordic_step == UPDATE_X));

endmodule

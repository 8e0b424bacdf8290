// ============================================================================
// cordic_atan.sv    Sequential vectoring CORDIC for the timing phase
// ============================================================================

module cordic_atan (
  input  logic         clk,
  input  logic         rst_n,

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

  assign shift_source = (cordic_step == SHIFT_Y) ? y : x;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_step <= SHIFT_Y;
      x           <= '0;
      y           <= '0;
      shifted     <= '0;
      left_half   <= 1'b0;
      y_flipped   <= 1'b0;
      clockwise   <= 1'b0;
      iteration   <= '0;
      angle       <= '0;
      busy        <= 1'b0;
    end else if (clear) begin
      x         <= '0;
      y         <= '0;
      left_half <= 1'b0;
      y_flipped <= 1'b0;
    end else if (load) begin
      x         <= 27'(x_magnitude);
      y         <= 27'(y_magnitude);
      left_half <= x_negative;
      y_flipped <= x_negative ^ y_negative;
    end else if (start && !busy) begin
      // Half a turn for X < 0 leaves X at its magnitude and negates Y
      busy        <= 1'b1;
      cordic_step <= SHIFT_Y;
      iteration   <= '0;
      angle       <= left_half ? 16'd32768 : 16'd0;
      // Negated as 0 - Y through the segmented adder
      if (y_flipped) begin
        y <= add_or_subtract('0, y, 1'b1);
      end
    end else if (busy) begin
      case (cordic_step)
        SHIFT_Y: begin
          shifted     <= shift_source >>> iteration;
          clockwise   <= (y >= 0);
          cordic_step <= UPDATE_X;
        end

        UPDATE_X: begin
          shifted     <= shift_source >>> iteration;
          cordic_step <= UPDATE_Y;
          x           <= add_or_subtract(x, shifted, !clockwise);
          if (clockwise) begin
            angle <= angle + atan_entry;
          end else begin
            angle <= angle - atan_entry;
          end
        end

        // Y update
        default: begin
          y           <= add_or_subtract(y, shifted, clockwise);
          iteration   <= iteration + 4'd1;
          cordic_step <= SHIFT_Y;
          if (iteration == 4'(ITERATIONS - 1)) begin
            busy <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule

// ============================================================================
// rate_sweep.sv    Symbol-rate sweep, peak search, timing phase and step
// ============================================================================

module rate_sweep (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Registers
  input  logic [13:0]         sweep_control,
  input  logic [23:0]         rate_b0,
  input  logic [23:0]         rate_b1,
  input  logic [23:0]         rate_c,
  input  logic [23:0]         rate_a_start,
  input  logic [23:0]         rate_a_step,
  input  logic [31:0]         power_min,

  // Sequencer
  input  logic                sweep_start,
  output logic                sweep_done,
  output logic                signal_found,
  output logic [5:0]          best_candidate,
  output logic [23:0]         best_increment,
  output logic [47:0]         best_power,
  output logic [15:0]         theta,
  output logic [18:0]         step,
  output logic [1:0]          annex,

  // Interpolator start, ((theta * step) >> 15)
  output logic [19:0]         start_offset,

  // Datapath control
  output logic                sweep_active,
  output logic                phase_load,
  output logic [23:0]         current_increment,
  input  logic                product_valid,
  input  logic signed [27:0]  product_cosine,
  input  logic signed [27:0]  product_sine,

  // Capture read port
  output logic                read_request,
  output logic [10:0]         read_index
);

  // --------------------------------------------------------------------------
  // Candidate list
  // --------------------------------------------------------------------------

  localparam logic [1:0] ANNEX_A = 2'd0;
  localparam logic [1:0] ANNEX_B = 2'd1;
  localparam logic [1:0] ANNEX_C = 2'd2;

  logic       annex_b_enable;
  logic       annex_c_enable;
  logic [5:0] annex_a_count;

  assign annex_b_enable = sweep_control[0];
  assign annex_c_enable = sweep_control[1];
  assign annex_a_count  = sweep_control[13:8];

  // Candidates from 3 on are Annex A, so the index reaches 65 with 63 of them
  logic [6:0]  candidate;
  logic [6:0]  annex_a_position;
  logic        in_annex_a;
  logic        candidate_enabled;
  logic [1:0]  candidate_annex;
  logic [23:0] annex_a_increment;

  assign in_annex_a       = (candidate >= 7'd3);
  assign annex_a_position = candidate - 7'd3;

  always_comb begin
    case (candidate)
      7'd0: begin
        candidate_enabled = annex_b_enable;
        candidate_annex   = ANNEX_B;
        current_increment = rate_b0;
      end
      7'd1: begin
        candidate_enabled = annex_b_enable;
        candidate_annex   = ANNEX_B;
        current_increment = rate_b1;
      end
      7'd2: begin
        candidate_enabled = annex_c_enable;
        candidate_annex   = ANNEX_C;
        current_increment = rate_c;
      end
      default: begin
        candidate_enabled = (annex_a_position < {1'b0, annex_a_count});
        candidate_annex   = ANNEX_A;
        current_increment = annex_a_increment;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Correlators
  // --------------------------------------------------------------------------

  // Each 40-bit sum is kept as two 20-bit halves. The high half adds the
  // upper product bits and the low half's carry one cycle later, so no carry
  // runs through all 40 bits in one cycle.
  logic        [19:0] cosine_low;
  logic        [19:0] cosine_high;
  logic        [19:0] sine_low;
  logic        [19:0] sine_high;
  logic        [20:0] cosine_low_sum;
  logic        [20:0] sine_low_sum;
  logic               cosine_carry;
  logic               sine_carry;
  logic signed [7:0]  cosine_upper;
  logic signed [7:0]  sine_upper;
  logic               upper_valid;
  logic signed [39:0] correlation_cosine;
  logic signed [39:0] correlation_sine;
  logic signed [23:0] line_cosine;
  logic signed [23:0] line_sine;
  logic        [23:0] cosine_magnitude;
  logic        [23:0] sine_magnitude;
  logic               cosine_negative;
  logic               sine_negative;
  logic               convert;
  logic               low_load;
  logic               high_load;
  logic               upper_load;
  logic               low_clock;
  logic               high_clock;
  logic               upper_clock;

  assign cosine_low_sum = {1'b0, cosine_low} + {1'b0, product_cosine[19:0]};
  assign sine_low_sum   = {1'b0, sine_low} + {1'b0, product_sine[19:0]};

  assign correlation_cosine = {cosine_high, cosine_low};
  assign correlation_sine   = {sine_high, sine_low};

  // C >>> 16 and S >>> 16, at most 2^21 in magnitude
  assign line_cosine      = correlation_cosine[39:16];
  assign line_sine        = correlation_sine[39:16];
  assign cosine_magnitude = line_cosine[23] ? 24'(-line_cosine) : 24'(line_cosine);
  assign sine_magnitude   = line_sine[23]   ? 24'(-line_sine)   : 24'(line_sine);

  // After the last product both sums are turned into magnitudes in place,
  // which the power multiplier and the CORDIC load then read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine_carry    <= 1'b0;
      sine_carry      <= 1'b0;
      upper_valid     <= 1'b0;
      cosine_negative <= 1'b0;
      sine_negative   <= 1'b0;
    end else if (phase_load) begin
      cosine_carry <= 1'b0;
      sine_carry   <= 1'b0;
      upper_valid  <= 1'b0;
    end else if (convert) begin
      cosine_negative <= line_cosine[23];
      sine_negative   <= line_sine[23];
    end else begin
      upper_valid <= product_valid;
      if (product_valid) begin
        cosine_carry <= cosine_low_sum[20];
        sine_carry   <= sine_low_sum[20];
      end
    end
  end

  // Correlator gates
  assign low_load   = phase_load || convert || product_valid;
  assign high_load  = phase_load || convert || upper_valid;
  assign upper_load = !phase_load && !convert && product_valid;

  leaf_clock_gate u_correlator_low_gate (
    .clk       (clk),
    .enable    (low_load),
    .scan_en   (scan_en),
    .gated_clk (low_clock)
  );

  leaf_clock_gate u_correlator_high_gate (
    .clk       (clk),
    .enable    (high_load),
    .scan_en   (scan_en),
    .gated_clk (high_clock)
  );

  leaf_clock_gate u_correlator_upper_gate (
    .clk       (clk),
    .enable    (upper_load),
    .scan_en   (scan_en),
    .gated_clk (upper_clock)
  );

  always_ff @(posedge low_clock or negedge rst_n) begin
    if (!rst_n) begin
      cosine_low <= '0;
      sine_low   <= '0;
    end else if (phase_load) begin
      cosine_low <= '0;
      sine_low   <= '0;
    end else if (convert) begin
      cosine_low <= cosine_magnitude[19:0];
      sine_low   <= sine_magnitude[19:0];
    end else begin
      cosine_low <= cosine_low_sum[19:0];
      sine_low   <= sine_low_sum[19:0];
    end
  end

  always_ff @(posedge high_clock or negedge rst_n) begin
    if (!rst_n) begin
      cosine_high <= '0;
      sine_high   <= '0;
    end else if (phase_load) begin
      cosine_high <= '0;
      sine_high   <= '0;
    end else if (convert) begin
      cosine_high <= 20'(cosine_magnitude[23:20]);
      sine_high   <= 20'(sine_magnitude[23:20]);
    end else begin
      cosine_high <= cosine_high + 20'(cosine_upper) + 20'(cosine_carry);
      sine_high   <= sine_high + 20'(sine_upper) + 20'(sine_carry);
    end
  end

  always_ff @(posedge upper_clock or negedge rst_n) begin
    if (!rst_n) begin
      cosine_upper <= '0;
      sine_upper   <= '0;
    end else begin
      cosine_upper <= product_cosine[27:20];
      sine_upper   <= product_sine[27:20];
    end
  end

  // --------------------------------------------------------------------------
  // Sequential units
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    IDLE,
    SELECT,
    RUN,
    DRAIN,
    POWER,
    COMPARE,
    UPDATE,
    ANGLE,
    OFFSET
  } sweep_state_t;

  sweep_state_t state;

  logic        multiply_start;
  logic        multiply_done;
  logic [47:0] multiply_product;
  logic        offset_product;
  logic        angle_start;
  logic        cordic_busy;
  logic        divider_busy;
  logic        cordic_clear;
  logic        cordic_load;
  logic        better;
  logic        sweep_begin;
  logic        updating;
  logic        best_increment_large;

  // Power |C'|^2 + |S'|^2 per candidate, then theta * step for the pass start
  assign offset_product = (state == OFFSET);

  serial_multiplier u_serial_multiplier (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (multiply_start),
    .multiplicand_0 (offset_product ? 24'(theta) : correlation_cosine[23:0]),
    .multiplier_0   (offset_product ? 24'(step)  : correlation_cosine[23:0]),
    .multiplicand_1 (offset_product ? 24'd0      : correlation_sine[23:0]),
    .multiplier_1   (offset_product ? 24'd0      : correlation_sine[23:0]),
    .done           (multiply_done),
    .product        (multiply_product)
  );

  cordic_atan u_cordic_atan (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (cordic_clear),
    .load        (cordic_load),
    .x_magnitude (correlation_cosine[23:0]),
    .x_negative  (cosine_negative),
    .y_magnitude (correlation_sine[23:0]),
    .y_negative  (sine_negative),
    .start       (angle_start),
    .busy        (cordic_busy),
    .angle       (theta)
  );

  step_divider u_step_divider (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (angle_start),
    .increment       (best_increment),
    .increment_large (best_increment_large),
    .busy            (divider_busy),
    .step            (step)
  );

  // sweep_active is low exactly in IDLE, and updating is high exactly in
  // UPDATE, so both terms come straight from flops.
  assign sweep_begin  = sweep_start && !sweep_active;
  assign cordic_clear = sweep_begin;
  assign cordic_load  = updating && better;

  // --------------------------------------------------------------------------
  // Sweep control
  // --------------------------------------------------------------------------

  logic        have_best;
  logic        annex_a_advance;
  logic        last_request;
  logic        convert_next;
  logic [3:0]  in_flight;
  logic [3:0]  in_flight_next;

  // convert is registered from its value in the next cycle, so that the
  // correlator gates see it straight from a flop
  assign last_request   = (state == RUN) && (read_index == 11'd2047);
  assign in_flight_next = in_flight + 4'(read_request) - 4'(upper_valid);
  assign convert_next   = (last_request || (state == DRAIN && !convert && !read_request)) &&
                          (in_flight_next == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      sweep_active    <= 1'b0;
      sweep_done      <= 1'b0;
      signal_found    <= 1'b0;
      candidate       <= '0;
      better          <= 1'b0;
      updating        <= 1'b0;
      annex_a_advance <= 1'b0;
      convert         <= 1'b0;
      read_request    <= 1'b0;
      read_index      <= '0;
      phase_load      <= 1'b0;
      multiply_start  <= 1'b0;
      angle_start     <= 1'b0;
    end else begin
      sweep_done      <= 1'b0;
      phase_load      <= 1'b0;
      multiply_start  <= 1'b0;
      angle_start     <= 1'b0;
      updating        <= (state == COMPARE);
      annex_a_advance <= (state == COMPARE) && in_annex_a;
      convert         <= convert_next;

      case (state)
        IDLE: begin
          if (sweep_start) begin
            state        <= SELECT;
            sweep_active <= 1'b1;
            signal_found <= 1'b0;
            candidate    <= '0;
          end
        end

        SELECT: begin
          if (candidate_enabled) begin
            state        <= RUN;
            phase_load   <= 1'b1;
            read_request <= 1'b1;
            read_index   <= '0;
          end else if (in_annex_a) begin
            state       <= ANGLE;
            angle_start <= 1'b1;
          end else begin
            candidate <= candidate + 7'd1;
          end
        end

        // One request per cycle, samples 0 to 2047 in order
        RUN: begin
          read_index <= read_index + 11'd1;
          if (read_index == 11'd2047) begin
            state        <= DRAIN;
            read_request <= 1'b0;
          end
        end

        DRAIN: begin
          if (convert) begin
            state          <= POWER;
            multiply_start <= 1'b1;
          end
        end

        POWER: begin
          if (multiply_done) begin
            state <= COMPARE;
          end
        end

        // The first candidate always leads, and a tie keeps the earlier one
        COMPARE: begin
          state  <= UPDATE;
          better <= !have_best || (multiply_product > best_power);
        end

        UPDATE: begin
          candidate <= candidate + 7'd1;
          state     <= SELECT;
        end

        // Theta and step of the best candidate, both at once
        ANGLE: begin
          if (!angle_start && !cordic_busy && !divider_busy) begin
            state          <= OFFSET;
            multiply_start <= 1'b1;
          end
        end

        OFFSET: begin
          if (multiply_done) begin
            state        <= IDLE;
            sweep_active <= 1'b0;
            sweep_done   <= 1'b1;
            signal_found <= have_best && (best_power[47:16] >= power_min);
          end
        end

        default: begin
          state        <= IDLE;
          sweep_active <= 1'b0;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Best candidate, Annex A rate and start offset
  // --------------------------------------------------------------------------

  // The step divider limits the step for an increment of 2^20 or less
  localparam logic [23:0] STEP_LIMIT = 24'(1) << 20;

  logic best_load;
  logic annex_a_load;
  logic offset_load;
  logic best_clock;
  logic annex_a_clock;
  logic offset_clock;

  assign best_load    = sweep_begin || (updating && better);
  assign annex_a_load = sweep_begin || annex_a_advance;
  assign offset_load  = offset_product && multiply_done;

  leaf_clock_gate u_best_gate (
    .clk       (clk),
    .enable    (best_load),
    .scan_en   (scan_en),
    .gated_clk (best_clock)
  );

  // best_power has a gate of its own on the same enable, because a gate's
  // buffer and one level of leaf buffers serve at most 64 flops
  logic best_power_clock;

  leaf_clock_gate u_best_power_gate (
    .clk       (clk),
    .enable    (best_load),
    .scan_en   (scan_en),
    .gated_clk (best_power_clock)
  );

  leaf_clock_gate u_annex_a_increment_gate (
    .clk       (clk),
    .enable    (annex_a_load),
    .scan_en   (scan_en),
    .gated_clk (annex_a_clock)
  );

  leaf_clock_gate u_start_offset_gate (
    .clk       (clk),
    .enable    (offset_load),
    .scan_en   (scan_en),
    .gated_clk (offset_clock)
  );

  always_ff @(posedge best_clock or negedge rst_n) begin
    if (!rst_n) begin
      have_best            <= 1'b0;
      best_candidate       <= '0;
      best_increment       <= '0;
      best_increment_large <= 1'b0;
      annex                <= ANNEX_A;
    end else if (updating) begin
      have_best            <= 1'b1;
      best_candidate       <= candidate[5:0];
      best_increment       <= current_increment;
      best_increment_large <= (current_increment > STEP_LIMIT);
      annex                <= candidate_annex;
    end else begin
      have_best            <= 1'b0;
      best_candidate       <= '0;
      best_increment       <= '0;
      best_increment_large <= 1'b0;
      annex                <= ANNEX_A;
    end
  end

  always_ff @(posedge best_power_clock or negedge rst_n) begin
    if (!rst_n) begin
      best_power <= '0;
    end else if (updating) begin
      best_power <= multiply_product;
    end else begin
      best_power <= '0;
    end
  end

  always_ff @(posedge annex_a_clock or negedge rst_n) begin
    if (!rst_n) begin
      annex_a_increment <= '0;
    end else if (annex_a_advance) begin
      annex_a_increment <= annex_a_increment + rate_a_step;
    end else begin
      annex_a_increment <= rate_a_start;
    end
  end

  always_ff @(posedge offset_clock or negedge rst_n) begin
    if (!rst_n) begin
      start_offset <= '0;
    end else begin
      start_offset <= multiply_product[34:15];
    end
  end

  // --------------------------------------------------------------------------
  // Samples in flight
  // --------------------------------------------------------------------------

  // A request stays counted until its product has reached the high halves of
  // the correlators.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight_next;
    end
  end

  // --------------------------------------------------------------------------
  // Sweep rules
  // --------------------------------------------------------------------------

  pipeline_bounded : assert property (
    @(posedge clk)
    in_flight <= 4'd10
  );

  start_when_idle : assert property (
    @(posedge clk)
    !sweep_start || state == IDLE
  );

  // --------------------------------------------------------------------------
  // Gate enable checks
  // --------------------------------------------------------------------------

  // Each registered term equals the condition that it replaces
  active_check : assert property (
    @(posedge clk)
    sweep_active == (state != IDLE)
  );

  updating_check : assert property (
    @(posedge clk)
    updating == (state == UPDATE)
  );

  annex_a_advance_check : assert property (
    @(posedge clk)
    annex_a_advance == (state == UPDATE && in_annex_a)
  );

  convert_check : assert property (
    @(posedge clk)
    convert == (state == DRAIN && !read_request && in_flight == 4'd0)
  );

  increment_large_check : assert property (
    @(posedge clk)
    best_increment_large == (best_increment > STEP_LIMIT)
  );

endmodule

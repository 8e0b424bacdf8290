// ============================================================================
// timing_datapath.sv    Shared multiplier pipeline for sweep and interpolator
// ============================================================================

module timing_datapath (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                sweep_mode,

  // Samples m - 1 to m + 2 (sweep: sample n in sample_0)
  input  logic                sample_valid,
  input  logic [23:0]         sample_0,
  input  logic [23:0]         sample_1,
  input  logic [23:0]         sample_2,
  input  logic [23:0]         sample_3,

  // Candidate phase or position fraction
  input  logic                phase_load,
  input  logic [23:0]         phase_start,
  input  logic [23:0]         phase_step,

  // Correlator products
  output logic                product_valid,
  output logic signed [27:0]  product_cosine,
  output logic signed [27:0]  product_sine,

  // Interpolated sample
  output logic                interpolated_valid,
  output logic signed [11:0]  interpolated_i,
  output logic signed [11:0]  interpolated_q
);

  // Part 0 is I (bits 23:12), part 1 is Q (bits 11:0)
  localparam int PARTS = 2;

  // --------------------------------------------------------------------------
  // Stage 0, Farrow differences and multiplier operands
  // --------------------------------------------------------------------------

  // The accumulator advances once per sample as it enters the pipeline. The
  // sweep uses bits 23:14 as the sine table index, the interpolator bits
  // 15:4 as mu.
  logic [23:0] phase;
  logic [11:0] mu;
  logic        phase_clock;

  assign mu = phase[15:4];

  leaf_clock_gate u_phase_gate (
    .clk       (clk),
    .enable    (phase_load || sample_valid),
    .scan_en   (scan_en),
    .gated_clk (phase_clock)
  );

  always_ff @(posedge phase_clock or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (phase_load) begin
      phase <= phase_start;
    end else begin
      phase <= phase + phase_step;
    end
  end

  logic signed [12:0] multiplicand  [PARTS];
  logic signed [12:0] multiplier    [PARTS];
  logic signed [13:0] linear_term   [PARTS];
  logic signed [11:0] center_sample [PARTS];

  for (genvar part = 0; part < PARTS; part++) begin : g_differences
    localparam int LOW = 12 * (PARTS - 1 - part);

    logic signed [11:0] x_before;
    logic signed [11:0] x_after;
    logic signed [11:0] x_after_next;
    logic signed [13:0] parabolic_sum;
    logic signed [14:0] linear_sum;

    assign x_before            = sample_0[LOW +: 12];
    assign center_sample[part] = sample_1[LOW +: 12];
    assign x_after             = sample_2[LOW +: 12];
    assign x_after_next        = sample_3[LOW +: 12];

    assign parabolic_sum = 14'(x_after_next) - 14'(x_after) - 14'(center_sample[part]) + 14'(x_before);
    assign linear_sum    = 15'sd3 * 15'(x_after) - 15'(x_after_next) - 15'(center_sample[part]) - 15'(x_before);

    // The sweep squares the sample
    assign multiplicand[part] = sweep_mode ? 13'(x_before) : 13'(parabolic_sum >>> 1);
    assign multiplier[part]   = sweep_mode ? 13'(x_before) : signed'({1'b0, mu});
    assign linear_term[part]  = 14'(linear_sum >>> 1);
  end

  logic               stage_1_valid;
  logic signed [12:0] stage_1_multiplicand [PARTS];
  logic signed [12:0] stage_1_multiplier   [PARTS];
  logic signed [13:0] stage_1_linear       [PARTS];
  logic signed [11:0] stage_1_center       [PARTS];
  logic        [11:0] stage_1_angle;
  logic [PARTS-1:0]   stage_1_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1_valid <= 1'b0;
    end else begin
      stage_1_valid <= sample_valid;
    end
  end

  // Each stage has one gate per part, because a gate's buffer and one level
  // of leaf buffers serve at most 64 flops. sample_valid comes from the
  // capture read region, whose gate is open with these ones.
  for (genvar part = 0; part < PARTS; part++) begin : g_stage_1
    logic signed [12:0] multiplicand_value;
    logic signed [12:0] multiplier_value;
    logic signed [13:0] linear_value;
    logic signed [11:0] center_value;

    leaf_clock_gate u_stage_1_part_gate (
      .clk       (clk),
      .enable    (sample_valid),
      .scan_en   (scan_en),
      .gated_clk (stage_1_clock[part])
    );

    always_ff @(posedge stage_1_clock[part]) begin
      multiplicand_value <= multiplicand[part];
      multiplier_value   <= multiplier[part];
      linear_value       <= linear_term[part];
      center_value       <= center_sample[part];
    end

    assign stage_1_multiplicand[part] = multiplicand_value;
    assign stage_1_multiplier[part]   = multiplier_value;
    assign stage_1_linear[part]       = linear_value;
    assign stage_1_center[part]       = center_value;
  end

  // Angle with part 0
  always_ff @(posedge stage_1_clock[0]) begin
    stage_1_angle <= sweep_mode ? {2'b00, phase[23:14]} : mu;
  end

  // --------------------------------------------------------------------------
  // Stage 1, first multiplier pair (I^2 and Q^2, or v2 * mu)
  // --------------------------------------------------------------------------

  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  sine_table u_sine_table (
    .clk    (clk),
    .index  (stage_1_angle[9:0]),
    .cosine (cosine),
    .sine   (sine)
  );

  logic               stage_2_valid;
  logic signed [25:0] stage_2_product [PARTS];
  logic signed [13:0] stage_2_linear  [PARTS];
  logic signed [11:0] stage_2_center  [PARTS];
  logic        [11:0] stage_2_mu;
  logic [PARTS-1:0]   stage_2_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_2_valid <= 1'b0;
    end else begin
      stage_2_valid <= stage_1_valid;
    end
  end

  for (genvar part = 0; part < PARTS; part++) begin : g_stage_2
    logic signed [25:0] product_value;
    logic signed [13:0] linear_value;
    logic signed [11:0] center_value;

    leaf_clock_gate u_stage_2_part_gate (
      .clk       (clk),
      .enable    (stage_1_valid),
      .scan_en   (scan_en),
      .gated_clk (stage_2_clock[part])
    );

    always_ff @(posedge stage_2_clock[part]) begin
      product_value <= 26'(stage_1_multiplicand[part] * stage_1_multiplier[part]);
      linear_value  <= stage_1_linear[part];
      center_value  <= stage_1_center[part];
    end

    assign stage_2_product[part] = product_value;
    assign stage_2_linear[part]  = linear_value;
    assign stage_2_center[part]  = center_value;
  end

  // mu with part 0
  always_ff @(posedge stage_2_clock[0]) begin
    stage_2_mu <= stage_1_angle;
  end

  // --------------------------------------------------------------------------
  // Stage 2, squared magnitude or t + v1
  // --------------------------------------------------------------------------

  logic [26:0]        magnitude_sum;
  logic [15:0]        power;
  logic signed [14:0] fraction_sum [PARTS];

  // Both squares are positive and their sum is at most 2^23
  assign magnitude_sum = 27'(unsigned'(stage_2_product[0])) + 27'(unsigned'(stage_2_product[1]));
  assign power         = magnitude_sum[23:8];

  for (genvar part = 0; part < PARTS; part++) begin : g_fraction_sum
    assign fraction_sum[part] = 15'(stage_2_product[part] >>> 12) + 15'(stage_2_linear[part]);
  end

  logic               stage_3_valid;
  logic signed [16:0] stage_3_sum        [PARTS];
  logic signed [12:0] stage_3_multiplier [PARTS];
  logic signed [11:0] stage_3_center     [PARTS];
  logic signed [11:0] table_value        [PARTS];
  logic [PARTS-1:0]   stage_3_clock;

  assign table_value[0] = cosine;
  assign table_value[1] = sine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_3_valid <= 1'b0;
    end else begin
      stage_3_valid <= stage_2_valid;
    end
  end

  for (genvar part = 0; part < PARTS; part++) begin : g_stage_3
    logic signed [16:0] sum_value;
    logic signed [12:0] multiplier_value;
    logic signed [11:0] center_value;

    leaf_clock_gate u_stage_3_part_gate (
      .clk       (clk),
      .enable    (stage_2_valid),
      .scan_en   (scan_en),
      .gated_clk (stage_3_clock[part])
    );

    always_ff @(posedge stage_3_clock[part]) begin
      sum_value        <= sweep_mode ? signed'({1'b0, power}) : 17'(fraction_sum[part]);
      multiplier_value <= sweep_mode ? 13'(table_value[part]) : signed'({1'b0, stage_2_mu});
      center_value     <= stage_2_center[part];
    end

    assign stage_3_sum[part]        = sum_value;
    assign stage_3_multiplier[part] = multiplier_value;
    assign stage_3_center[part]     = center_value;
  end

  // --------------------------------------------------------------------------
  // Stage 3, second multiplier pair (p * COS and p * SIN, or u)
  // --------------------------------------------------------------------------

  // Products stay below 2^27 in magnitude, because p <= 2^15 with
  // |COS| <= 2047, and |t + v1| <= 10238 with mu <= 4095.
  logic               stage_4_valid;
  logic signed [27:0] stage_4_product [PARTS];
  logic signed [11:0] stage_4_center  [PARTS];
  logic [PARTS-1:0]   stage_4_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_4_valid <= 1'b0;
    end else begin
      stage_4_valid <= stage_3_valid;
    end
  end

  for (genvar part = 0; part < PARTS; part++) begin : g_stage_4
    logic signed [27:0] product_value;
    logic signed [11:0] center_value;

    leaf_clock_gate u_stage_4_part_gate (
      .clk       (clk),
      .enable    (stage_3_valid),
      .scan_en   (scan_en),
      .gated_clk (stage_4_clock[part])
    );

    always_ff @(posedge stage_4_clock[part]) begin
      product_value <= 28'(stage_3_sum[part] * stage_3_multiplier[part]);
      center_value  <= stage_3_center[part];
    end

    assign stage_4_product[part] = product_value;
    assign stage_4_center[part]  = center_value;
  end

  // --------------------------------------------------------------------------
  // Stage 4, outputs
  // --------------------------------------------------------------------------

  assign product_valid  = stage_4_valid && sweep_mode;
  assign product_cosine = stage_4_product[0];
  assign product_sine   = stage_4_product[1];

  logic signed [16:0] interpolated_sum [PARTS];
  logic signed [11:0] interpolated     [PARTS];

  for (genvar part = 0; part < PARTS; part++) begin : g_saturate
    assign interpolated_sum[part] = 17'(stage_4_product[part] >>> 12) + 17'(stage_4_center[part]);
    assign interpolated[part]     = (interpolated_sum[part] > 17'sd2047)  ? 12'sd2047  :
                                    (interpolated_sum[part] < -17'sd2048) ? -12'sd2048 :
                                    interpolated_sum[part][11:0];
  end

  assign interpolated_valid = stage_4_valid && !sweep_mode;
  assign interpolated_i     = interpolated[0];
  assign interpolated_q     = interpolated[1];

endmodule

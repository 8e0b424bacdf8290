// ============================================================================
// template_match.sv    Histogram scores and QAM order decision
// ============================================================================

module template_match (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         annex_b,
  output logic         read_enable,
  output logic [7:0]   read_address,
  input  logic [15:0]  read_data,
  output logic         done,
  output logic [2:0]   order,
  output logic [31:0]  score_16,
  output logic [31:0]  score_32,
  output logic [31:0]  score_64,
  output logic [31:0]  score_128,
  output logic [31:0]  score_256
);

  import classifier_weights_pkg::WEIGHT;

  localparam int ORDERS = 5;

  // A score is at most 256 bins x 65535 x 8 in magnitude, which fits a 28-bit
  // signed accumulator. The outputs are sign-extended to the 32-bit score.
  localparam int SCORE_BITS = 28;

  // --------------------------------------------------------------------------
  // Sweep over bins, five orders per bin
  // --------------------------------------------------------------------------

  // Each bin is read once and its count is weighted for the five orders in
  // five consecutive cycles. The wrapper holds the read data until the next
  // read returns, which covers all five.

  logic         sweeping;
  logic [7:0]   sweep_bin;
  logic [2:0]   sweep_order;
  logic         sweep_last;

  assign sweep_last = (sweep_bin == 8'd255) & (sweep_order == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping    <= 1'b0;
      sweep_bin   <= 8'd0;
      sweep_order <= 3'd0;
    end else if (start) begin
      sweeping    <= 1'b1;
      sweep_bin   <= 8'd0;
      sweep_order <= 3'd0;
    end else if (sweeping) begin
      sweeping    <= ~sweep_last;
      sweep_order <= (sweep_order == 3'd4) ? 3'd0 : sweep_order + 3'd1;
      if (sweep_order == 3'd4) begin
        sweep_bin <= sweep_bin + 8'd1;
      end
    end
  end

  assign read_enable  = sweeping & (sweep_order == 3'd0);
  assign read_address = sweep_bin;

  // --------------------------------------------------------------------------
  // Weight lookup, aligned with the read data
  // --------------------------------------------------------------------------

  logic                lookup_valid;
  logic                lookup_last;
  logic [7:0]          lookup_bin;
  logic [2:0]          lookup_order;
  logic                weight_valid;
  logic                weight_last;
  logic signed [3:0]   bin_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_last  <= 1'b0;
      weight_valid <= 1'b0;
      weight_last  <= 1'b0;
    end else begin
      lookup_valid <= sweeping;
      lookup_last  <= sweeping & sweep_last;
      weight_valid <= lookup_valid;
      weight_last  <= lookup_last;
    end
  end

  always_ff @(posedge clk) begin
    lookup_bin   <= sweep_bin;
    lookup_order <= sweep_order;
    bin_weight   <= WEIGHT[{lookup_order, lookup_bin, 2'b00} +: 4];
  end

  // --------------------------------------------------------------------------
  // Weighted count
  // --------------------------------------------------------------------------

  logic                 product_valid;
  logic                 product_last;
  logic signed [19:0]   product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      product_valid <= weight_valid;
      product_last  <= weight_last;
    end
  end

  always_ff @(posedge clk) begin
    product <= 20'(bin_weight * $signed({1'b0, read_data}));
  end

  // --------------------------------------------------------------------------
  // Score ring
  // --------------------------------------------------------------------------

  // The five scores rotate through the adder, one order per cycle. After
  // 256 x 5 products, and again after the five decision steps, every score
  // is back in its own place.

  logic                         selecting;
  logic [2:0]                   candidate;
  logic signed [SCORE_BITS-1:0] score [ORDERS];
  logic signed [SCORE_BITS-1:0] score_next [ORDERS];
  logic                         score_load;

  always_comb begin
    for (int index = 0; index < ORDERS - 1; index++) begin
      score_next[index] = score[index+1];
    end
    score_next[ORDERS-1] = product_valid ? score[0] + SCORE_BITS'(product) : score[0];
  end

  // Score gates
  // One gate drives a root buffer and one level of eight leaf buffers, which
  // clock at most 64 flops, so the 140 score flops take three gates on the
  // one enable, two scores on each of the first two and one on the last.
  // The ring's shifts from score 2 to 1 and from 4 to 3 cross gates with no
  // logic between, so their hold at the fast corner spans two subtrees.
  localparam int SCORE_GATES     = 3;
  localparam int SCORES_PER_GATE = 2;

  logic [SCORE_GATES-1:0] score_clock;

  assign score_load = start | product_valid | selecting;

  leaf_clock_gate u_score_low_gate (
    .clk       (clk),
    .enable    (score_load),
    .scan_en   (scan_en),
    .gated_clk (score_clock[0])
  );

  leaf_clock_gate u_score_middle_gate (
    .clk       (clk),
    .enable    (score_load),
    .scan_en   (scan_en),
    .gated_clk (score_clock[1])
  );

  leaf_clock_gate u_score_high_gate (
    .clk       (clk),
    .enable    (score_load),
    .scan_en   (scan_en),
    .gated_clk (score_clock[2])
  );

  // Score registers
  for (genvar order_index = 0; order_index < ORDERS; order_index++) begin : g_score
    // Each score is a register of its own, since one array on several gated
    // clocks would be taken for a memory
    logic signed [SCORE_BITS-1:0] value;

    always_ff @(posedge score_clock[order_index / SCORES_PER_GATE] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (start) begin
        value <= '0;
      end else begin
        value <= score_next[order_index];
      end
    end

    assign score[order_index] = value;
  end

  assign score_16  = 32'(score[0]);
  assign score_32  = 32'(score[1]);
  assign score_64  = 32'(score[2]);
  assign score_128 = 32'(score[3]);
  assign score_256 = 32'(score[4]);

  // --------------------------------------------------------------------------
  // Order decision
  // --------------------------------------------------------------------------

  // The candidates pass the head of the ring in rising order. The best score
  // starts below every possible score, and only a strictly higher score
  // replaces it, so a tie keeps the lower order. With Annex B only 64 and
  // 256-QAM are eligible.

  logic signed [SCORE_BITS-1:0] best_score;
  logic                         eligible;

  assign eligible = ~annex_b | (candidate == 3'd2) | (candidate == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selecting <= 1'b0;
      candidate <= 3'd0;
      order     <= 3'd0;
      done      <= 1'b0;
    end else begin
      done <= selecting & (candidate == 3'd4);
      if (product_last) begin
        selecting <= 1'b1;
        candidate <= 3'd0;
      end else if (selecting) begin
        selecting <= (candidate != 3'd4);
        candidate <= candidate + 3'd1;
        if (eligible & (score[0] > best_score)) begin
          order <= candidate;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (product_last) begin
      best_score <= {1'b1, {(SCORE_BITS-1){1'b0}}};
    end else if (selecting & eligible & (score[0] > best_score)) begin
      best_score <= score[0];
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  start_only_when_idle : assert property (
    @(posedge clk) disable iff (!rst_n)
    !start || !(sweeping || lookup_valid || weight_valid || product_valid || selecting)
  );

endmodule

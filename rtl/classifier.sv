// ============================================================================
// classifier.sv    Radius histogram and QAM order classifier
// ============================================================================

module classifier (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear_start,
  output logic         clear_done,
  input  logic         record_enable,
  input  logic         output_valid,
  input  logic [18:0]  radius_r2,
  input  logic         classify_start,
  input  logic         annex_b,
  output logic         classify_done,
  output logic [2:0]   order,
  output logic [31:0]  score_16,
  output logic [31:0]  score_32,
  output logic [31:0]  score_64,
  output logic [31:0]  score_128,
  output logic [31:0]  score_256
);

  // --------------------------------------------------------------------------
  // Radius bin
  // --------------------------------------------------------------------------

  logic         symbol_valid;
  logic         symbol_large;
  logic [12:0]  symbol_r2;
  logic [15:0]  radicand;
  logic         bin_valid;
  logic [7:0]   bin;
  logic         bin_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
    end else begin
      symbol_valid <= output_valid & record_enable;
    end
  end

  // From r2 = 8192 on, isqrt(8 r2) is at least 256 and the bin saturates at
  // 255, which is also the root of the all-ones radicand.
  always_ff @(posedge clk) begin
    if (output_valid) begin
      symbol_large <= (radius_r2[18:13] != 6'd0);
      symbol_r2    <= radius_r2[12:0];
    end
  end

  assign radicand = symbol_large ? 16'hFFFF : {symbol_r2, 3'b000};

  isqrt #(
    .WIDTH           (16),
    .STEPS_PER_STAGE (2)
  ) u_isqrt (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (symbol_valid),
    .radicand  (radicand),
    .out_valid (bin_valid),
    .root      (bin),
    .busy      (bin_busy)
  );

  // --------------------------------------------------------------------------
  // Classification sequence
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DRAIN,
    STATE_FLUSH,
    STATE_MATCH
  } state_t;

  state_t       state;
  logic         flush;
  logic         update_idle;
  logic         match_start;

  // The update's idle flag is a register, so match_start is one gate from
  // flops. It also opens the score ring's leaf gate.
  assign flush       = (state == STATE_DRAIN) & ~symbol_valid & ~bin_busy;
  assign match_start = (state == STATE_FLUSH) & update_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (classify_start) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (flush) begin
            state <= STATE_FLUSH;
          end
        end
        STATE_FLUSH: begin
          if (match_start) begin
            state <= STATE_MATCH;
          end
        end
        STATE_MATCH: begin
          if (classify_done) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Histogram memory and its users
  // --------------------------------------------------------------------------

  logic         write_enable;
  logic [7:0]   write_address;
  logic [15:0]  write_data;
  logic         update_read_enable;
  logic [7:0]   update_read_address;
  logic         match_read_enable;
  logic [7:0]   match_read_address;
  logic [15:0]  read_data;

  histogram_update u_histogram_update (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear_start   (clear_start),
    .clear_done    (clear_done),
    .update_valid  (bin_valid),
    .update_bin    (bin),
    .flush         (flush),
    .idle          (update_idle),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (update_read_enable),
    .read_address  (update_read_address),
    .read_data     (read_data)
  );

  template_match u_template_match (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (match_start),
    .annex_b      (annex_b),
    .read_enable  (match_read_enable),
    .read_address (match_read_address),
    .read_data    (read_data),
    .done         (classify_done),
    .order        (order),
    .score_16     (score_16),
    .score_32     (score_32),
    .score_64     (score_64),
    .score_128    (score_128),
    .score_256    (score_256)
  );

  sram_2p_256x16 u_histogram (
    .write_clk     (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (16'hFFFF),
    .read_clk      (clk),
    .read_enable   (update_read_enable | match_read_enable),
    .read_address  (match_read_enable ? match_read_address : update_read_address),
    .read_data     (read_data)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  classify_only_when_idle : assert property (
    @(posedge clk) disable iff (!rst_n)
    !classify_start || (state == STATE_IDLE)
  );

  no_record_while_classifying : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(output_valid && record_enable) || (state == STATE_IDLE) || (state == STATE_DRAIN)
  );

  single_read_user : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(update_read_enable && match_read_enable)
  );

endmodule

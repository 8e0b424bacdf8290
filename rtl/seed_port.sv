// ============================================================================
// seed_port.sv    Seed packet from the tap banks
// ============================================================================

module seed_port #(
  parameter int LANES     = 2,
  parameter int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Sequencer
  input  logic        seed_start,
  input  logic [2:0]  channel,
  input  logic [2:0]  order,
  input  logic [1:0]  annex,
  output logic        seed_done,
  output logic        seed_busy,

  // Tap bank slave port
  output logic        seed_tap_request,
  output logic [LANE_BITS+7:0] seed_tap_address,
  input  logic        seed_tap_grant,
  input  logic        seed_tap_read_valid,
  input  logic [31:0] tap_read_data,

  // Seed port
  output logic [31:0] seed_data,
  output logic        seed_valid,
  input  logic        seed_ready
);

  localparam int         TAPS          = 24;
  localparam int         TAPS_PER_LANE = (TAPS + LANES - 1) / LANES;
  localparam logic [3:0] PACKET_TYPE   = 4'h5;

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    TAPS_READ,
    DRAIN
  } state_t;

  state_t               state;
  logic [2:0]           packet_channel;
  logic [2:0]           packet_order;
  logic [1:0]           packet_annex;
  logic [LANE_BITS-1:0] lane;
  logic [4:0]           slot;
  logic                 final_read;
  logic                 reading;
  logic                 returned;
  logic                 issue;
  logic                 granted;
  logic                 stage_valid;
  logic [31:0]          stage_data;
  logic                 stage_last;
  logic                 stage_ready;
  logic [31:0]          header;

  assign header = {PACKET_TYPE, 4'(LANES), packet_channel, 1'b0, 1'b0, packet_order,
                   6'd0, packet_annex, 8'(TAPS)};

  // ==========================================================================
  // Packet control
  // ==========================================================================

  assign seed_busy = state != IDLE;
  assign returned  = reading & seed_tap_read_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      packet_channel <= '0;
      packet_order   <= '0;
      packet_annex   <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (seed_start) begin
            packet_channel <= channel;
            packet_order   <= order;
            packet_annex   <= annex;
            state          <= HEADER;
          end
        end
        HEADER: begin
          if (stage_ready) begin
            state <= TAPS_READ;
          end
        end
        TAPS_READ: begin
          if (returned && final_read) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (seed_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Tap reads
  // ==========================================================================

  // One read is in flight at a time, issued only while the output stage has a
  // free entry. Nothing else enters the stage before the word returns, and the
  // word goes straight in without a holding register.
  assign issue   = (state == TAPS_READ) & stage_ready & ~seed_tap_request & ~reading & ~final_read;
  assign granted = seed_tap_request & seed_tap_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_tap_request <= 1'b0;
      seed_tap_address <= '0;
      lane             <= '0;
      slot             <= '0;
      final_read       <= 1'b0;
      reading          <= 1'b0;
    end else begin
      if (state == HEADER) begin
        lane       <= '0;
        slot       <= '0;
        final_read <= 1'b0;
      end else if (granted) begin
        if (slot == 5'(TAPS_PER_LANE - 1)) begin
          lane <= lane + 1'b1;
          slot <= '0;
        end else begin
          slot <= slot + 5'd1;
        end
        final_read <= (lane == LANE_BITS'(LANES - 1)) & (slot == 5'(TAPS_PER_LANE - 1));
      end
      if (issue) begin
        seed_tap_request <= 1'b1;
        seed_tap_address <= {lane, packet_channel, slot};
      end else if (seed_tap_grant) begin
        seed_tap_request <= 1'b0;
      end
      if (granted) begin
        reading <= 1'b1;
      end else if (seed_tap_read_valid) begin
        reading <= 1'b0;
      end

      // Handshake rules
      assert (!(seed_tap_read_valid && !reading));
      assert (!(returned && !stage_ready));
      assert (!(seed_start && state != IDLE));
    end
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================

  assign stage_valid = (state == HEADER) | returned;
  assign stage_data  = (state == HEADER) ? header : tap_read_data;
  assign stage_last  = (state == TAPS_READ) & final_read;

  skid_buffer #(
    .WIDTH (32)
  ) u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (stage_valid),
    .in_data    (stage_data),
    .in_last    (stage_last),
    .in_ready   (stage_ready),
    .out_valid  (seed_valid),
    .out_data   (seed_data),
    .out_ready  (seed_ready),
    .last_taken (seed_done)
  );

endmodule

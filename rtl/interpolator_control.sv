// ============================================================================
// interpolator_control.sv    Interpolator positions, pass control, output FIFO
// ============================================================================

module interpolator_control #(
  parameter int DEPTH = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Pass
  input  logic                pass_start,
  input  logic [19:0]         start_offset,
  input  logic [18:0]         step,
  output logic                phase_load,
  output logic                pass_active,
  output logic                pass_samples_done,

  // Capture read port
  output logic                read_request,
  output logic [10:0]         read_index,

  // Datapath result
  input  logic                interpolated_valid,
  input  logic signed [11:0]  interpolated_i,
  input  logic signed [11:0]  interpolated_q,

  // Sample stream
  output logic                sample_valid,
  output logic [11:0]         sample_i,
  output logic [11:0]         sample_q,
  input  logic                sample_ready
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  // --------------------------------------------------------------------------
  // Position
  // --------------------------------------------------------------------------

  // The position is held less 65536, so bits 26:16 are m - 1, the index of
  // the first of the four samples. The pass ends before the first position
  // with m > 2045, and an unpaired last position is never issued, so the
  // even position of a pair is issued only when the odd one also fits. The
  // position one step ahead is kept in its own register, primed one cycle
  // after the pass start, to take its adder out of the issue path. Whether
  // that position lies past the last base is registered with it, so that
  // the issue and the gate of position_ahead need no comparator.
  localparam logic [11:0] LAST_BASE = 12'd2044;

  logic        running;
  logic        priming;
  logic        generating;
  logic        second_of_pair;
  logic [27:0] position;
  logic [27:0] position_ahead;
  logic        ahead_past_last;
  logic [27:0] advanced;
  logic [27:0] ahead_next;
  logic        ahead_load;
  logic        ahead_clock;
  logic        pair_fits;
  logic        room;
  logic        issue;
  logic        pop;
  logic [COUNT_BITS-1:0] outstanding;

  assign advanced     = position_ahead + 28'(step);
  assign pair_fits    = !ahead_past_last;
  assign room         = (outstanding < COUNT_BITS'(DEPTH));
  assign issue        = generating && room && (second_of_pair || pair_fits);
  assign pop          = sample_valid && sample_ready;
  assign phase_load   = pass_start && !running;
  assign pass_active  = running;
  assign ahead_next   = phase_load ? 28'(start_offset) : advanced;
  assign ahead_load   = phase_load || priming || issue;

  leaf_clock_gate u_position_ahead_gate (
    .clk       (clk),
    .enable    (ahead_load),
    .scan_en   (scan_en),
    .gated_clk (ahead_clock)
  );

  always_ff @(posedge ahead_clock or negedge rst_n) begin
    if (!rst_n) begin
      position_ahead  <= '0;
      ahead_past_last <= 1'b0;
    end else begin
      position_ahead  <= ahead_next;
      ahead_past_last <= (ahead_next[27:16] > LAST_BASE);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running           <= 1'b0;
      priming           <= 1'b0;
      generating        <= 1'b0;
      second_of_pair    <= 1'b0;
      position          <= '0;
      read_request      <= 1'b0;
      read_index        <= '0;
      outstanding       <= '0;
      pass_samples_done <= 1'b0;
    end else begin
      read_request      <= issue;
      pass_samples_done <= 1'b0;
      outstanding       <= outstanding + COUNT_BITS'(issue) - COUNT_BITS'(pop);

      if (phase_load) begin
        running        <= 1'b1;
        priming        <= 1'b1;
        second_of_pair <= 1'b0;
        position       <= 28'(start_offset);
      end else if (priming) begin
        priming        <= 1'b0;
        generating     <= 1'b1;
      end else if (issue) begin
        read_index     <= position[26:16];
        position       <= position_ahead;
        second_of_pair <= !second_of_pair;
      end else if (generating && !second_of_pair && !pair_fits) begin
        generating <= 1'b0;
      end else if (running && !priming && !generating && outstanding == '0) begin
        running           <= 1'b0;
        pass_samples_done <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output FIFO
  // --------------------------------------------------------------------------

  // Requests are issued only while the FIFO has room for every sample in
  // flight, so the fixed-latency datapath never needs to stall. DEPTH must
  // be a power of two, because the pointers wrap.
  logic [23:0]             entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   filled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      filled        <= '0;
    end else begin
      if (interpolated_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      filled <= filled + COUNT_BITS'(interpolated_valid) - COUNT_BITS'(pop);
    end
  end

  // Each entry has a gate of its own, which opens for a write to it
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic        entry_clock;
    logic [23:0] word;

    leaf_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (interpolated_valid && write_pointer == POINTER_BITS'(slot)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= {interpolated_i, interpolated_q};
      end
    end

    assign entry[slot] = word;
  end

  assign sample_valid = (filled != '0);
  assign sample_i     = entry[read_pointer][23:12];
  assign sample_q     = entry[read_pointer][11:0];

  // --------------------------------------------------------------------------
  // Stream rules
  // --------------------------------------------------------------------------

  fifo_never_overflows : assert property (
    @(posedge clk)
    !interpolated_valid || filled < COUNT_BITS'(DEPTH)
  );

  credits_cover_fifo : assert property (
    @(posedge clk)
    filled <= outstanding && outstanding <= COUNT_BITS'(DEPTH)
  );

  start_when_idle : assert property (
    @(posedge clk)
    !pass_start || !running
  );

  ahead_past_last_check : assert property (
    @(posedge clk)
    ahead_past_last == (position_ahead[27:16] > LAST_BASE)
  );

endmodule

// ============================================================================
// sync_detect.sv    Transport sync detector with byte-phase counters
// ============================================================================

module sync_detect (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear_start,
  output logic         clear_done,
  input  logic         pass_enable,
  input  logic [2:0]   offset_index,
  input  logic [2:0]   order,
  input  logic [3:0]   sync_hits,
  input  logic         output_valid,
  input  logic [1:0]   decision_quadrant,
  input  logic [5:0]   decision_label,
  output logic         confirmed,
  output logic [7:0]   confirm_phase,
  output logic [2:0]   confirm_offset
);

  localparam logic [7:0] PHASES = 8'd204;

  // --------------------------------------------------------------------------
  // Decision input
  // --------------------------------------------------------------------------

  logic         pass_active;
  logic         symbol_valid;
  logic [1:0]   symbol_quadrant;
  logic [5:0]   symbol_label;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active  <= 1'b0;
      symbol_valid <= 1'b0;
    end else begin
      pass_active  <= pass_enable;
      symbol_valid <= output_valid & pass_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (output_valid) begin
      symbol_quadrant <= decision_quadrant;
      symbol_label    <= decision_label;
    end
  end

  // --------------------------------------------------------------------------
  // Bytes and byte phase
  // --------------------------------------------------------------------------

  logic         byte_valid;
  logic [7:0]   byte_value;
  logic [7:0]   byte_phase;

  byte_packer u_byte_packer (
    .clk          (clk),
    .rst_n        (rst_n),
    .restart      (~pass_active),
    .order        (order),
    .offset_index (offset_index),
    .symbol_valid (symbol_valid),
    .quadrant     (symbol_quadrant),
    .label        (symbol_label),
    .byte_valid   (byte_valid),
    .byte_value   (byte_value)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_phase <= 8'd0;
    end else if (~pass_active) begin
      byte_phase <= 8'd0;
    end else if (byte_valid) begin
      byte_phase <= (byte_phase == PHASES - 8'd1) ? 8'd0 : byte_phase + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Counter read-modify-write
  // --------------------------------------------------------------------------

  // A sync byte takes five cycles: read, macro access, output register, add
  // one and write. Output symbols are at least 32 cycles apart, so a second
  // sync byte never meets a read-modify-write in progress.

  logic         sync_byte;
  logic         clearing;
  logic         memory_enable;
  logic         memory_write;
  logic [7:0]   memory_address;
  logic [15:0]  memory_write_data;
  logic [15:0]  memory_read_data;
  logic         count_read;
  logic         count_wait;
  logic         count_add;
  logic [3:0]   count_next;

  assign sync_byte = byte_valid & ~confirmed & ((byte_value == 8'h47) | (byte_value == 8'hB8));

  // Counting stops when a counter reaches SYNC_HITS, at most 15, so only the
  // low four bits of a counter word are ever set.
  assign count_next = memory_read_data[3:0] + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing          <= 1'b0;
      clear_done        <= 1'b0;
      count_read        <= 1'b0;
      count_wait        <= 1'b0;
      count_add         <= 1'b0;
      memory_enable     <= 1'b0;
      memory_write      <= 1'b0;
      memory_address    <= 8'd0;
      memory_write_data <= 16'd0;
      confirmed         <= 1'b0;
      confirm_phase     <= 8'd0;
      confirm_offset    <= 3'd0;
    end else begin
      clear_done    <= clearing & (memory_address == PHASES - 8'd2);
      count_read    <= sync_byte;
      count_wait    <= count_read;
      count_add     <= count_wait;
      memory_enable <= 1'b0;
      memory_write  <= 1'b0;
      if (clear_start) begin
        clearing          <= 1'b1;
        confirmed         <= 1'b0;
        memory_enable     <= 1'b1;
        memory_write      <= 1'b1;
        memory_address    <= 8'd0;
        memory_write_data <= 16'd0;
      end else if (clearing) begin
        clearing       <= (memory_address != PHASES - 8'd2);
        memory_enable  <= 1'b1;
        memory_write   <= 1'b1;
        memory_address <= memory_address + 8'd1;
      end else if (sync_byte) begin
        memory_enable  <= 1'b1;
        memory_address <= byte_phase;
      end else if (count_add) begin
        memory_enable     <= 1'b1;
        memory_write      <= 1'b1;
        memory_write_data <= {12'd0, count_next};
        if (count_next >= sync_hits) begin
          confirmed      <= 1'b1;
          confirm_phase  <= memory_address;
          confirm_offset <= offset_index;
        end
      end
    end
  end

  sram_1p_256x16 u_sync_counters (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  sync_byte_spacing : assert property (
    @(posedge clk) disable iff (!rst_n)
    !sync_byte || !(clearing || count_read || count_wait || count_add || memory_enable)
  );

  clear_outside_pass : assert property (
    @(posedge clk) disable iff (!rst_n)
    !clear_start || !(pass_enable || pass_active || count_read || count_wait || count_add)
  );

endmodule

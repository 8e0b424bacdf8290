// ============================================================================
// request_queue.sv    Configuration input register and request queue
// ============================================================================

module request_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Port
  input  logic [31:0] cfg_in_data,
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,

  // Queue head
  output logic        head_valid,
  output logic [31:0] head_data,
  input  logic        pop
);

  logic [31:0] pin_data;
  logic        pin_valid_raw;
  logic        ready_presented;
  logic        pin_valid;
  logic [31:0] entry [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        bypass;
  logic        push;
  logic        pop_entry;

  // Pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_data        <= '0;
      pin_valid_raw   <= 1'b0;
      ready_presented <= 1'b0;
    end else begin
      pin_data        <= cfg_in_data;
      pin_valid_raw   <= cfg_in_valid;
      ready_presented <= cfg_in_ready;
    end
  end

  assign pin_valid = pin_valid_raw & ready_presented;

  // Head selection
  // An empty queue passes the pin register straight to the parser. A stream
  // of words that is consumed at once then never stalls.
  assign head_valid = (count != 2'd0) | pin_valid;
  assign head_data  = (count != 2'd0) ? entry[read_pointer] : pin_data;
  assign bypass     = pop & (count == 2'd0);
  assign pop_entry  = pop & (count != 2'd0);
  assign push       = pin_valid & ~bypass;
  assign count_next = count + {1'b0, push} - {1'b0, pop_entry};

  // Queue entries
  // Every arriving word is written at the write pointer, which moves only
  // when the word is kept. The entry enables then do not wait for the parser.
  logic [1:0] entry_load;
  logic [1:0] entry_clock;

  assign entry_load[0] = pin_valid & ~write_pointer;
  assign entry_load[1] = pin_valid & write_pointer;

  for (genvar k = 0; k < 2; k++) begin : g_entry
    leaf_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load[k]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[k])
    );

    // Each entry is a register of its own, since one array on two gated
    // clocks would be taken for a memory
    logic [31:0] value;

    always_ff @(posedge entry_clock[k]) begin
      value <= pin_data;
    end

    assign entry[k] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop_entry;
    end
  end

  // Occupancy and ready
  // Ready is a register, and one more word can arrive after it falls. It
  // rises only while the queue can take the word in the pin register and the
  // next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count        <= 2'd0;
      cfg_in_ready <= 1'b0;
    end else begin
      count        <= count_next;
      cfg_in_ready <= (count_next == 2'd0) | ((count_next == 2'd1) & ~cfg_in_ready);

      // Queue rules
      assert (!(push && count == 2'd2 && !pop_entry));
      assert (!(pop && !head_valid));
    end
  end

endmodule

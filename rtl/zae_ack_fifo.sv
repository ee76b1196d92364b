// Acknowledgment FIFO

module zae_ack_fifo (
  input  logic        ch_clk,
  input  logic        ch_rst_n,
  input  logic        scan_en,
  input  logic        write_hold,
  input  logic        write_clear,
  input  logic [1:0]  generation,

  input  logic        ack_tvalid,
  output logic        ack_tready,
  input  logic [31:0] ack_tdata,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        read_flush,

  output logic        ack_valid,
  output logic [31:0] ack_data
);

  localparam int DEPTH = 4;
  localparam int PW    = 3;

  typedef logic [PW-1:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(pointer_t code);
    pointer_t value;
    value[PW-1] = code[PW-1];
    for (int i = PW - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ code[i];
    end
    return value;
  endfunction

  logic [31:0] entry [DEPTH];

  // Write side

  pointer_t write_pointer;
  pointer_t write_gray;
  pointer_t read_gray;
  pointer_t read_seen_gray;
  pointer_t read_seen;
  pointer_t full_pointer;
  logic     full_now;
  logic     full_after;
  logic     ready;
  logic     keep;

  zae_sync #(
    .WIDTH (PW)
  ) u_read_sync (
    .clk   (ch_clk),
    .rst_n (ch_rst_n),
    .d     (read_gray),
    .q     (read_seen_gray)
  );

  assign read_seen    = from_gray(read_seen_gray);
  assign full_pointer = {~read_seen[PW-1], read_seen[PW-2:0]};
  assign full_now     = write_pointer == full_pointer;
  assign full_after   = write_pointer + 1'b1 == full_pointer;
  assign ack_tready   = ready;

  // Drop acknowledgments of an earlier generation after accepting them. The
  // one accepted in the first cycle of a hold is dropped too, since a hold
  // only starts with a reset that discards it anyway.
  assign keep = ack_tvalid && ready && !write_hold && ack_tdata[29:28] == generation;

  // Register the ready output as if this cycle wrote an entry, so that no
  // port reaches it. The fourth entry then only takes a write that directly
  // follows the third, which slows a long burst of acknowledgments slightly.
  always_ff @(posedge ch_clk or negedge ch_rst_n) begin
    if (!ch_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= !write_hold && !full_now && !full_after;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [31:0] word;

    zae_clock_gate u_gate (
      .clk     (ch_clk),
      .enable  (keep && write_pointer[PW-2:0] == (PW-1)'(i)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= ack_tdata;
    end

    assign entry[i] = word;
  end

  // Rebuild the Gray copy from the pointer in every hold, so that the two
  // agree after power-up whatever the order of the resets
  always_ff @(posedge ch_clk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_hold) begin
      write_gray <= to_gray(write_pointer);
    end else if (keep) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray    <= to_gray(write_pointer + 1'b1);
    end
  end

  // Read side

  pointer_t read_pointer;
  pointer_t write_seen_gray;
  pointer_t write_seen;

  zae_sync #(
    .WIDTH (PW)
  ) u_write_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (write_seen_gray)
  );

  assign write_seen = from_gray(write_seen_gray);
  assign ack_valid  = !read_flush && read_pointer != write_seen;
  assign ack_data   = entry[read_pointer[PW-2:0]];

  always_ff @(posedge core_clk) begin
    if (read_flush) begin
      read_pointer <= write_seen;
      read_gray    <= write_seen_gray;
    end else if (ack_valid) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray    <= to_gray(read_pointer + 1'b1);
    end
  end

endmodule

// Channel staging FIFO

module zae_stage_fifo #(
  parameter int DEPTH = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         write_hold,
  input  logic         write_clear,

  input  logic         fw_valid,
  output logic         fw_ready,
  input  logic [127:0] fw_data,
  input  logic         fw_last,
  input  logic [31:0]  fw_user,

  input  logic         ch_clk,
  input  logic         ch_rst_n,
  input  logic         read_flush,
  input  logic         core_reset,
  input  logic [1:0]   generation,
  input  logic         start_ok,
  output logic         unit_sent,

  output logic         ch_tvalid,
  input  logic         ch_tready,
  output logic [127:0] ch_tdata,
  output logic         ch_tlast,
  output logic [31:0]  ch_tuser
);

  // Pointers run over 2 x DEPTH values. Their Gray codes are taken from the
  // middle of the next power of two, so the wrap also changes a single bit.
  localparam int CODES   = 2 * DEPTH;
  localparam int PW      = $clog2(CODES);
  localparam int SW      = $clog2(DEPTH);
  localparam int OFFSET  = (1 << (PW - 1)) - DEPTH;
  localparam int ENTRY_W = 289;
  localparam int USER_LO = 256;
  localparam int LAST    = 288;

  typedef logic [PW-1:0] pointer_t;

  localparam pointer_t GRAY_ZERO = pointer_t'(OFFSET ^ (OFFSET >> 1));

  function automatic pointer_t next_pointer(pointer_t value);
    return (value == pointer_t'(CODES - 1)) ? '0 : value + 1'b1;
  endfunction

  function automatic pointer_t to_gray(pointer_t value);
    pointer_t biased;
    biased = value + pointer_t'(OFFSET);
    return biased ^ (biased >> 1);
  endfunction

  function automatic pointer_t from_gray(pointer_t code);
    pointer_t biased;
    biased[PW-1] = code[PW-1];
    for (int i = PW - 2; i >= 0; i--) begin
      biased[i] = biased[i+1] ^ code[i];
    end
    return biased - pointer_t'(OFFSET);
  endfunction

  function automatic pointer_t opposite(pointer_t value);
    return (value < pointer_t'(DEPTH)) ? value + pointer_t'(DEPTH) : value - pointer_t'(DEPTH);
  endfunction

  function automatic pointer_t bounded(pointer_t value);
    return (int'(value) < CODES) ? value : '0;
  endfunction

  function automatic logic [SW-1:0] slot_of(pointer_t value);
    return (value < pointer_t'(DEPTH)) ? value[SW-1:0] : SW'(value - pointer_t'(DEPTH));
  endfunction

  logic [ENTRY_W-1:0] entry [DEPTH];

  // Write side

  logic          pair_valid;
  logic          pair_clk;
  logic [127:0]  pair_data;
  logic [31:0]   pair_user;
  pointer_t      write_pointer;
  pointer_t      write_gray;
  pointer_t      read_gray;
  pointer_t      read_seen_gray;
  pointer_t      read_seen;
  logic [SW-1:0] write_slot;
  logic          full;
  logic          accept;
  logic          write_entry;

  zae_sync #(
    .WIDTH       (PW),
    .RESET_VALUE (GRAY_ZERO)
  ) u_read_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (read_gray),
    .q     (read_seen_gray)
  );

  assign read_seen   = from_gray(read_seen_gray);
  assign full        = write_pointer == opposite(read_seen);
  assign write_slot  = slot_of(write_pointer);
  assign fw_ready    = !write_hold && (!pair_valid || !full);
  assign accept      = fw_valid && fw_ready;
  assign write_entry = accept && pair_valid;

  // Pair the even beat with the odd one
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pair_valid <= 1'b0;
    end else if (write_hold) begin
      pair_valid <= 1'b0;
    end else if (accept) begin
      pair_valid <= !pair_valid;
    end
  end

  zae_clock_gate u_pair_gate (
    .clk     (core_clk),
    .enable  (accept && !pair_valid),
    .test_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_data <= fw_data;
    pair_user <= fw_user;
  end

  // Write both beats into one entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] word;

    zae_clock_gate u_gate (
      .clk     (core_clk),
      .enable  (write_entry && write_slot == SW'(i)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {fw_last, pair_user, fw_data, pair_data};
    end

    assign entry[i] = word;
  end

  // The write pointer has no asynchronous reset, because clearing it while
  // the channel side runs could show that side a false pointer. Each hold
  // rebuilds the Gray copy from the pointer instead, which makes the two
  // agree after power-up whatever the order of the resets. The reading side
  // flushes over the whole hold, so it never acts on that change.
  always_ff @(posedge core_clk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray    <= GRAY_ZERO;
    end else if (write_hold) begin
      write_pointer <= bounded(write_pointer);
      write_gray    <= to_gray(bounded(write_pointer));
    end else if (write_entry) begin
      write_pointer <= next_pointer(write_pointer);
      write_gray    <= to_gray(next_pointer(write_pointer));
    end
  end

  // Read side

  pointer_t           read_pointer;
  pointer_t           write_seen_gray;
  pointer_t           write_seen;
  logic [SW-1:0]      read_slot;
  logic               read_half;
  logic               empty;
  logic [ENTRY_W-1:0] head;
  logic [127:0]       beat_data;
  logic [31:0]        beat_user;
  logic               beat_present;
  logic               take;
  logic               load_beat;
  logic               pop;
  logic               in_unit;
  logic               abort_owed;
  logic               out_valid;
  logic [127:0]       out_data;
  logic               out_last;
  logic [31:0]        out_user;

  // Keep these nets through synthesis, which would otherwise merge ch_tready
  // into the head mux logic. Each depends on registers and the head mux
  // only, so ch_tready, which arrives late in the cycle, meets them in the
  // last gate before the output register and the pointers.
  (* keep *) logic         beat_first;
  (* keep *) logic         beat_last;
  (* keep *) logic         stray;
  (* keep *) logic         can_load;
  (* keep *) logic         can_abort;
  (* keep *) logic [127:0] load_data;

  zae_sync #(
    .WIDTH       (PW),
    .RESET_VALUE (GRAY_ZERO)
  ) u_write_sync (
    .clk   (ch_clk),
    .rst_n (ch_rst_n),
    .d     (write_gray),
    .q     (write_seen_gray)
  );

  // Compare the pointers as Gray codes, which needs no conversion. The head
  // entry is chosen by read_slot, a register kept in step with read_pointer.
  assign write_seen   = from_gray(write_seen_gray);
  assign empty        = read_gray == write_seen_gray;
  assign head         = entry[read_slot];
  assign beat_data    = read_half ? head[255:128] : head[127:0];
  assign beat_first   = !read_half && head[USER_LO+31];
  assign beat_last    = read_half && head[LAST];
  assign beat_user    = {beat_first, 1'b0, generation, head[USER_LO+27:USER_LO]};
  assign beat_present = !read_flush && !empty;

  // Drop any beat that arrives outside a unit. A unit cut by a core reset
  // owes its abort beat until the channel takes it, and nothing is loaded
  // ahead of that beat, however long after the reset the channel is ready.
  assign stray     = beat_present && !in_unit && !beat_first;
  assign can_abort = in_unit && (core_reset || abort_owed);
  assign can_load  = beat_present && !can_abort && (in_unit || (beat_first && start_ok));
  assign load_data = can_abort ? '0 : beat_data;
  assign take      = !out_valid || ch_tready;
  assign load_beat = take && can_load;
  assign pop       = load_beat || stray;

  always_ff @(posedge ch_clk) begin
    if (read_flush) begin
      read_pointer <= write_seen;
      read_gray    <= write_seen_gray;
      read_slot    <= slot_of(write_seen);
      read_half    <= 1'b0;
    end else if (pop) begin
      read_half <= !read_half;
      if (read_half) begin
        read_pointer <= next_pointer(read_pointer);
        read_gray    <= to_gray(next_pointer(read_pointer));
        read_slot    <= (read_slot == SW'(DEPTH - 1)) ? '0 : read_slot + 1'b1;
      end
    end
  end

  // Output register, reset by the channel reset alone so that an offered
  // beat is never withdrawn during a core reset
  always_ff @(posedge ch_clk or negedge ch_rst_n) begin
    if (!ch_rst_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
      out_user  <= '0;
      in_unit   <= 1'b0;
    end else if (take) begin
      if (can_abort) begin
        out_valid <= 1'b1;
        out_last  <= 1'b1;
        out_user  <= {2'b01, out_user[29:0]};
        in_unit   <= 1'b0;
      end else if (can_load) begin
        out_valid <= 1'b1;
        out_last  <= beat_last;
        out_user  <= beat_user;
        in_unit   <= !beat_last;
      end else begin
        out_valid <= 1'b0;
      end
    end
  end

  // Remember an abort owed to a unit in progress
  always_ff @(posedge ch_clk or negedge ch_rst_n) begin
    if (!ch_rst_n) begin
      abort_owed <= 1'b0;
    end else if (take && can_abort) begin
      abort_owed <= 1'b0;
    end else if (in_unit && core_reset) begin
      abort_owed <= 1'b1;
    end
  end

  always_ff @(posedge ch_clk) begin
    if (take && (can_abort || can_load)) begin
      out_data <= load_data;
    end
  end

  // Report each unit sent a cycle late, from a register next to the port
  always_ff @(posedge ch_clk or negedge ch_rst_n) begin
    if (!ch_rst_n) begin
      unit_sent <= 1'b0;
    end else begin
      unit_sent <= load_beat && beat_last;
    end
  end

  assign ch_tvalid = out_valid;
  assign ch_tdata  = out_data;
  assign ch_tlast  = out_last;
  assign ch_tuser  = out_user;

endmodule

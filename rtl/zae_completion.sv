// Langen-ZAE completion tracker

module zae_completion
  import zae_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // slot binding and completions without a slot
  input  logic                      bind_valid,
  input  logic                      bind_release,
  input  logic [1:0]                bind_slot,
  input  logic [3:0]                bind_zone,
  input  logic [LBA_W-1:0]          bind_base,
  input  logic                      imm_valid,
  output logic                      imm_ready,
  input  logic [63:0]               imm_cpl,
  output logic [SLOTS-1:0]          ring_free,
  output logic [SLOTS-1:0]          slot_idle,

  // stripe openings and ring entries
  input  logic                      open_valid,
  input  logic [1:0]                open_slot,
  input  logic [STRIPE_W-1:0]       open_stripe,
  input  logic [OFFSET_W-1:0]       open_end,
  output logic [SLOTS*WINDOW-1:0]   window_free,
  input  logic                      ring_wr_valid,
  input  logic [1:0]                ring_wr_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]               ring_wr_entry,
  /* verilator lint_on UNUSEDSIGNAL */

  // sent reports and acknowledgments
  input  logic [1:0]                sent_valid,
  input  logic [55:0]               sent_desc,
  input  logic                      chrst_mark,
  input  logic [CHANNELS-1:0]       ack_valid,
  input  logic [32*CHANNELS-1:0]    ack_data,

  // completion port
  output logic [63:0]               cpl_tdata,
  output logic                      cpl_tvalid,
  input  logic                      cpl_tready
);

  localparam int ENTRIES      = SLOTS * WINDOW;
  localparam int REPORTS      = 2;
  localparam int REQUESTERS   = SLOTS + 1;
  localparam int CLOSE_BUDGET = 6;

  // slot binding
  logic [SLOTS-1:0]              slot_bound;
  logic [3:0]                    slot_zone [SLOTS];
  logic [LBA_W-1:0]              slot_base [SLOTS];

  // The stripes of a slot's window are consecutive from the oldest one,
  // so only the oldest stripe number is kept. Sent and done masks are
  // indexed by die, so that channel c only touches bits c, c+4, c+8, c+12.
  // Keep the masks packed, since synthesis widened them as a memory into two
  // words of eight entries, whose flops entry_done[word][bit] took the names
  // of other RTL bits and failed the netlist-to-RTL check
  logic [ENTRIES-1:0]            entry_valid;
  logic [OFFSET_W-1:0]           entry_end [ENTRIES];
  logic [ENTRIES-1:0][15:0]      entry_sent;
  logic [ENTRIES-1:0][15:0]      entry_done;
  logic [ENTRIES-1:0]            entry_sealed;
  logic [ENTRIES-1:0]            entry_failed;

  // committed pointers and the failed offset range of each slot
  logic [STRIPE_W-1:0]           oldest_stripe [SLOTS];
  logic [STRIPE_W-3:0]           oldest_next [SLOTS];
  logic [1:0]                    oldest [SLOTS];
  logic [OFFSET_W-1:0]           committed [SLOTS];
  logic [SLOTS-1:0]              range_valid;
  logic [OFFSET_W-1:0]           range_start [SLOTS];
  logic [OFFSET_W-1:0]           range_end [SLOTS];
  logic [OFFSET_W-1:0]           released_end [SLOTS];

  // ring pointers, fetch and head registers
  logic [6:0]                    ring_wr_ptr [SLOTS];
  logic [6:0]                    ring_rd_ptr [SLOTS];
  logic [SLOTS-1:0]              fetch_busy;
  logic [SLOTS-1:0]              head_valid;
  logic [2:0]                    head_op [SLOTS];
  logic [TAG_W-1:0]              head_tag [SLOTS];
  logic [LBA_W-1:0]              head_lba [SLOTS];
  logic [OFFSET_W-1:0]           head_start [SLOTS];
  logic [OFFSET_W-1:0]           head_end [SLOTS];
  logic [SLOTS-1:0]              head_append;
  logic [SLOTS-1:0]              head_framing;
  logic [SLOTS-1:0]              head_failed;

  // release and output
  logic [SLOTS-1:0]              ready_q;
  logic [3:0]                    status_q [SLOTS];
  logic [REQUESTERS-1:0]         priority_mask;
  logic [1:0]                    imm_count;
  logic                          imm_wr_ptr;
  logic                          imm_rd_ptr;
  logic [63:0]                   imm_fifo [2];

  // bind and release slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_bound <= '0;
    end else if (bind_valid) begin
      slot_bound[bind_slot] <= !bind_release;
    end
  end

  always_ff @(posedge clk) begin
    if (bind_valid && !bind_release) begin
      slot_zone[bind_slot] <= bind_zone;
      slot_base[bind_slot] <= bind_base;
    end
  end

  // register the reports
  logic [CHANNELS-1:0]           ack_live;
  logic [SLOTS-1:0]              ack_zone_hit [CHANNELS];
  logic [3:0]                    ack_die [CHANNELS];
  logic [STRIPE_W-1:0]           ack_stripe [CHANNELS];
  logic [ENTRIES-1:0]            ack_entry [CHANNELS];
  logic [SLOTS-1:0]              sent_zone_hit [REPORTS];
  logic [3:0]                    sent_die [REPORTS];
  logic [STRIPE_W-1:0]           sent_stripe [REPORTS];
  logic [ENTRIES-1:0]            sent_entry [REPORTS];
  logic [ENTRIES-1:0]            ack_in_entry [CHANNELS];
  logic [1:0]                    ack_in_row [CHANNELS];
  logic [CHANNELS-1:0]           ack_in_fail;
  logic [ENTRIES-1:0]            sent_in_entry [REPORTS];
  logic [3:0]                    sent_in_die [REPORTS];
  logic [REPORTS-1:0]            sent_in_parity;
  logic                          mark_in;

  // Return the window position that a stripe takes in one slot, as a
  // one-hot vector, or zero when it is outside that window. The window holds
  // the oldest stripe and the three after it. Stripe bits 19:2 are compared
  // against the oldest stripe's and the next group's, so that no subtractor
  // sits in this path.
  function automatic logic [WINDOW-1:0] window_match(
    input logic [STRIPE_W-1:0] stripe,
    input logic [STRIPE_W-1:0] base,
    input logic [STRIPE_W-3:0] base_next
  );
    logic                          wrapped;
    logic                          in_window;
    logic [WINDOW-1:0]             match;

    wrapped   = stripe[1:0] < base[1:0];
    in_window = wrapped ? (stripe[STRIPE_W-1:2] == base_next) : (stripe[STRIPE_W-1:2] == base[STRIPE_W-1:2]);

    for (int w = 0; w < WINDOW; w++) begin
      match[w] = in_window && (stripe[1:0] == 2'(w));
    end
    return match;
  endfunction

  // Map every report to a window entry on the way in. Each slot's window is
  // compared at once, so that the zone match only gates the result. An
  // acknowledgment for a die of another channel is dropped.
  // The window can move on before the report is applied. That is safe
  // because a commit only retires an entry whose units are all done, a window
  // is rebased only when it is empty, and the entry is checked again for
  // validity when the report is applied.
  always_comb begin
    for (int a = 0; a < CHANNELS; a++) begin
      ack_die[a]    = ack_data[32*a+4 +: 4] + ack_data[32*a+24 +: 4] + 4'd1;
      ack_stripe[a] = ack_data[32*a+4 +: STRIPE_W];
      ack_live[a]   = ack_valid[a] && (ack_die[a][1:0] == 2'(a));
      for (int k = 0; k < SLOTS; k++) begin
        ack_zone_hit[a][k] = slot_bound[k] && (slot_zone[k] == ack_data[32*a +: 4]);
        ack_entry[a][WINDOW*k +: WINDOW] = {WINDOW{ack_live[a] && ack_zone_hit[a][k]}}
                                           & window_match(ack_stripe[a], oldest_stripe[k], oldest_next[k]);
      end
    end
    for (int r = 0; r < REPORTS; r++) begin
      sent_die[r]    = sent_desc[28*r+4 +: 4] + sent_desc[28*r+24 +: 4] + 4'd1;
      sent_stripe[r] = sent_desc[28*r+4 +: STRIPE_W];
      for (int k = 0; k < SLOTS; k++) begin
        sent_zone_hit[r][k] = slot_bound[k] && (slot_zone[k] == sent_desc[28*r +: 4]);
        sent_entry[r][WINDOW*k +: WINDOW] = {WINDOW{sent_valid[r] && sent_zone_hit[r][k]}}
                                            & window_match(sent_stripe[r], oldest_stripe[k], oldest_next[k]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int a = 0; a < CHANNELS; a++) begin
        ack_in_entry[a] <= '0;
      end
      for (int r = 0; r < REPORTS; r++) begin
        sent_in_entry[r] <= '0;
      end
      mark_in <= 1'b0;
    end else begin
      for (int a = 0; a < CHANNELS; a++) begin
        ack_in_entry[a] <= ack_entry[a];
      end
      for (int r = 0; r < REPORTS; r++) begin
        sent_in_entry[r] <= sent_entry[r];
      end
      mark_in <= chrst_mark;
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < CHANNELS; a++) begin
      ack_in_row[a]  <= ack_die[a][3:2];
      ack_in_fail[a] <= ack_data[32*a+30];
    end
    for (int r = 0; r < REPORTS; r++) begin
      sent_in_die[r]    <= sent_die[r];
      sent_in_parity[r] <= (sent_desc[28*r+24 +: 4] == PARITY_UNIT);
    end
  end

  logic [15:0]                   ack_set [ENTRIES];
  logic [15:0]                   fail_set [ENTRIES];
  logic [15:0]                   sent_next [ENTRIES];
  logic [15:0]                   done_acked [ENTRIES];
  logic [15:0]                   lost [ENTRIES];
  logic [15:0]                   done_next [ENTRIES];
  logic [ENTRIES-1:0]            sealed_next;
  logic [ENTRIES-1:0]            failed_next;

  // Apply sent reports first, then acknowledgments, then a channel reset
  // mark. A report in the cycle of the mark is older than the mark.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      sealed_next[e] = entry_sealed[e];
      for (int r = 0; r < REPORTS; r++) begin
        sealed_next[e] = sealed_next[e] | (sent_in_entry[r][e] & entry_valid[e] & sent_in_parity[r]);
      end

      for (int b = 0; b < 16; b++) begin
        sent_next[e][b] = entry_sent[e][b];
        for (int r = 0; r < REPORTS; r++) begin
          sent_next[e][b] = sent_next[e][b] | (sent_in_entry[r][e] & entry_valid[e] & (sent_in_die[r] == 4'(b)));
        end
        ack_set[e][b]  = ack_in_entry[b % CHANNELS][e] & entry_valid[e] & (ack_in_row[b % CHANNELS] == 2'(b / CHANNELS));
        fail_set[e][b] = ack_set[e][b] & ack_in_fail[b % CHANNELS];
      end

      // drop acknowledgments of units not sent or already done
      done_acked[e] = entry_done[e] | (ack_set[e] & entry_sent[e]);

      lost[e]        = mark_in ? (sent_next[e] & ~done_acked[e]) : '0;
      done_next[e]   = done_acked[e] | lost[e];
      failed_next[e] = entry_failed[e] || (|lost[e]) || (|(fail_set[e] & entry_sent[e] & ~entry_done[e]));
    end
  end

  // close and commit stripes
  logic [ENTRIES-1:0]            closed;
  logic [SLOTS-1:0]              oldest_closed;
  logic [SLOTS-1:0]              oldest_failed;
  logic [OFFSET_W-1:0]           oldest_end [SLOTS];
  logic [SLOTS-1:0]              range_mergeable;
  logic [SLOTS-1:0]              commit_stall;
  logic [SLOTS-1:0]              commit;
  logic [SLOTS-1:0]              range_write;
  logic [SLOTS-1:0]              range_drop;
  logic [SLOTS-1:0]              range_marks_head;
  logic [OFFSET_W-1:0]           range_limit [SLOTS];
  logic [ENTRIES-1:0]            open_hit;
  logic [ENTRIES-1:0]            commit_hit;
  logic [SLOTS-1:0]              window_empty;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      oldest[k] = oldest_stripe[k][1:0];
    end
    for (int e = 0; e < ENTRIES; e++) begin
      closed[e] = entry_valid[e] && entry_sealed[e] && (entry_done[e] == entry_sent[e]);
    end

    for (int k = 0; k < SLOTS; k++) begin
      oldest_closed[k] = closed[WINDOW*k + 32'(oldest[k])];
      oldest_failed[k] = entry_failed[WINDOW*k + 32'(oldest[k])];
      oldest_end[k]    = entry_end[WINDOW*k + 32'(oldest[k])];
      window_empty[k]  = !(|entry_valid[WINDOW*k +: WINDOW]);

      // A failed stripe that starts where the held range ends extends it.
      // Any other failed stripe waits until the held range is dropped.
      range_mergeable[k] = range_valid[k] && (range_end[k] == committed[k]);
      commit_stall[k]    = oldest_failed[k] && range_valid[k] && !range_mergeable[k];
      commit[k]          = oldest_closed[k] && !commit_stall[k];
      range_write[k]     = commit[k] && oldest_failed[k];

      // Drop the range once it ends inside the head, or before the next
      // entry when there is no head, and mark a head that it touches.
      // Without this a stalled commit could wait on its own head.
      range_limit[k]      = head_valid[k] ? head_end[k] : released_end[k];
      range_drop[k]       = range_valid[k] && !range_write[k] && (range_end[k] <= range_limit[k]);
      range_marks_head[k] = range_drop[k] && head_valid[k] && (range_end[k] > head_start[k]);
    end

    for (int e = 0; e < ENTRIES; e++) begin
      open_hit[e]   = open_valid && (open_slot == 2'(e / WINDOW)) && (open_stripe[1:0] == 2'(e % WINDOW));
      commit_hit[e] = commit[e / WINDOW] && (oldest[e / WINDOW] == 2'(e % WINDOW));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (open_hit[e]) begin
          entry_valid[e] <= 1'b1;
        end else if (commit_hit[e]) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (open_hit[e]) begin
        entry_end[e]    <= open_end;
        entry_sent[e]   <= '0;
        entry_done[e]   <= '0;
        entry_sealed[e] <= 1'b0;
        entry_failed[e] <= 1'b0;
      end else begin
        entry_sent[e]   <= sent_next[e];
        entry_done[e]   <= done_next[e];
        entry_sealed[e] <= sealed_next[e];
        entry_failed[e] <= failed_next[e];
      end
    end
  end

  // Rebase a slot whose window is empty on the stripe that opens in it. The
  // stripe number is taken at once, but the committed pointer (15 x stripe)
  // and the next stripe group follow two cycles later to keep the multiply
  // off the open path. Nothing reads them in between, because the slot holds
  // no other stripe and the new one cannot close that soon.
  logic                          rebase_valid_d1;
  logic                          rebase_valid_d2;
  logic [1:0]                    rebase_slot_d1;
  logic [1:0]                    rebase_slot_d2;
  logic [STRIPE_W-1:0]           rebase_stripe;
  logic [OFFSET_W-1:0]           rebase_start;
  logic [STRIPE_W-3:0]           rebase_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rebase_valid_d1 <= 1'b0;
      rebase_valid_d2 <= 1'b0;
    end else begin
      rebase_valid_d1 <= open_valid && window_empty[open_slot];
      rebase_valid_d2 <= rebase_valid_d1;
    end
  end

  always_ff @(posedge clk) begin
    if (open_valid) begin
      rebase_slot_d1 <= open_slot;
      rebase_stripe  <= open_stripe;
    end
    rebase_slot_d2 <= rebase_slot_d1;
    rebase_start   <= OFFSET_W'({rebase_stripe, 4'd0}) - OFFSET_W'(rebase_stripe);
    rebase_next    <= rebase_stripe[STRIPE_W-1:2] + 1'b1;
  end

  // Step the oldest stripe on a commit. Bits 19:2 take the next group, which
  // is kept ready, so that no wide incrementer sits behind the commit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < SLOTS; k++) begin
        oldest_stripe[k] <= '0;
        oldest_next[k]   <= '0;
        committed[k]     <= '0;
      end
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        if (open_valid && (open_slot == 2'(k)) && window_empty[k]) begin
          oldest_stripe[k] <= open_stripe;
        end else if (commit[k]) begin
          oldest_stripe[k][1:0] <= oldest[k] + 2'd1;
          if (oldest[k] == 2'd3) begin
            oldest_stripe[k][STRIPE_W-1:2] <= oldest_next[k];
          end
        end

        if (rebase_valid_d2 && (rebase_slot_d2 == 2'(k))) begin
          oldest_next[k] <= rebase_next;
        end else if (commit[k] && (oldest[k] == 2'd3)) begin
          oldest_next[k] <= oldest_next[k] + 1'b1;
        end

        if (rebase_valid_d2 && (rebase_slot_d2 == 2'(k))) begin
          committed[k] <= rebase_start;
        end else if (commit[k]) begin
          committed[k] <= oldest_end[k];
        end
      end
    end
  end

  // track the failed range
  logic [SLOTS-1:0]              release_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_valid <= '0;
      for (int k = 0; k < SLOTS; k++) begin
        released_end[k] <= '0;
      end
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        if (bind_valid && (bind_slot == 2'(k))) begin
          range_valid[k]  <= 1'b0;
          released_end[k] <= '0;
        end else begin
          if (range_write[k]) begin
            range_valid[k] <= 1'b1;
          end else if (range_drop[k]) begin
            range_valid[k] <= 1'b0;
          end
          if (release_slot[k]) begin
            released_end[k] <= head_end[k];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (range_write[k] && !range_mergeable[k]) begin
        range_start[k] <= committed[k];
      end
      if (range_write[k]) begin
        range_end[k] <= oldest_end[k];
      end
    end
  end

  // write and fetch ring entries
  logic                          ring_wr_valid_d1;
  logic                          ring_wr_valid_d2;
  logic [1:0]                    ring_wr_slot_d1;
  logic [1:0]                    ring_wr_slot_d2;
  logic [48:0]                   ring_wr_entry_d1;
  logic [63:0]                   ring_wr_word;
  logic [SLOTS-1:0]              fetch_request;
  logic [1:0]                    fetch_slot;
  logic                          fetch_en;
  logic [7:0]                    ring_wr_addr;
  logic [7:0]                    ring_rd_addr;
  logic [63:0]                   ring_rd_data;
  logic                          fetch_valid_d1;
  logic                          fetch_valid_d2;
  logic                          fetch_valid_d3;
  logic [1:0]                    fetch_slot_d1;
  logic [1:0]                    fetch_slot_d2;
  logic [1:0]                    fetch_slot_d3;
  logic [OFFSET_W-1:0]           load_start;
  logic [OFFSET_W-1:0]           load_end;
  logic [2:0]                    load_op;
  logic                          load_append;
  logic [16:0]                   lba_low;
  logic [15:0]                   lba_base_high;
  logic [5:0]                    lba_start_high;
  logic                          lba_append;

  // Store the end offset in place of the unit count, so that a head loads
  // without an adder. The zone is dropped because it is always the slot's
  // own, and opcode bit 3 because only APPEND, CLOSE and FINISH reach the
  // ring. The stored word is {op[2:0], framing, tag, end, start}.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_wr_valid_d1 <= 1'b0;
      ring_wr_valid_d2 <= 1'b0;
    end else begin
      ring_wr_valid_d1 <= ring_wr_valid;
      ring_wr_valid_d2 <= ring_wr_valid_d1;
    end
  end

  // register the entry, then form its end offset
  always_ff @(posedge clk) begin
    if (ring_wr_valid) begin
      ring_wr_slot_d1  <= ring_wr_slot;
      ring_wr_entry_d1 <= ring_wr_entry[48:0];
    end
    if (ring_wr_valid_d1) begin
      ring_wr_slot_d2 <= ring_wr_slot_d1;
      ring_wr_word    <= {ring_wr_entry_d1[48:29],
                          ring_wr_entry_d1[21:0] + OFFSET_W'(ring_wr_entry_d1[28:22]),
                          ring_wr_entry_d1[21:0]};
    end
  end

  assign ring_wr_addr = {ring_wr_slot_d2, ring_wr_ptr[ring_wr_slot_d2][5:0]};

  // pick the lowest slot whose head register is empty
  always_comb begin
    fetch_slot = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      fetch_request[k] = !head_valid[k] && !fetch_busy[k] && (ring_wr_ptr[k] != ring_rd_ptr[k]);
      if (fetch_request[k]) begin
        fetch_slot = 2'(k);
      end
    end
    fetch_en     = |fetch_request;
    ring_rd_addr = {fetch_slot, ring_rd_ptr[fetch_slot][5:0]};
  end

  zae_sram_256x32 u_ring_lo (
    .clk     (clk),
    .wr_en   (ring_wr_valid_d2),
    .wr_addr (ring_wr_addr),
    .wr_data (ring_wr_word[31:0]),
    .rd_en   (fetch_en),
    .rd_addr (ring_rd_addr),
    .rd_data (ring_rd_data[31:0])
  );

  zae_sram_256x32 u_ring_hi (
    .clk     (clk),
    .wr_en   (ring_wr_valid_d2),
    .wr_addr (ring_wr_addr),
    .wr_data (ring_wr_word[63:32]),
    .rd_en   (fetch_en),
    .rd_addr (ring_rd_addr),
    .rd_data (ring_rd_data[63:32])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < SLOTS; k++) begin
        ring_wr_ptr[k] <= '0;
        ring_rd_ptr[k] <= '0;
      end
      fetch_busy     <= '0;
      fetch_valid_d1 <= 1'b0;
      fetch_valid_d2 <= 1'b0;
      fetch_valid_d3 <= 1'b0;
      fetch_slot_d1  <= '0;
      fetch_slot_d2  <= '0;
      fetch_slot_d3  <= '0;
      head_valid     <= '0;
      head_failed    <= '0;
    end else begin
      if (ring_wr_valid_d2) begin
        ring_wr_ptr[ring_wr_slot_d2] <= ring_wr_ptr[ring_wr_slot_d2] + 7'd1;
      end

      // Read the entry in one cycle, capture it in the wrapper in the next
      // and load the head register in the one after.
      fetch_valid_d1 <= fetch_en;
      fetch_slot_d1  <= fetch_slot;
      fetch_valid_d2 <= fetch_valid_d1;
      fetch_slot_d2  <= fetch_slot_d1;
      fetch_valid_d3 <= fetch_valid_d2;
      fetch_slot_d3  <= fetch_slot_d2;
      if (fetch_en) begin
        ring_rd_ptr[fetch_slot] <= ring_rd_ptr[fetch_slot] + 7'd1;
        fetch_busy[fetch_slot]  <= 1'b1;
      end
      if (fetch_valid_d2) begin
        fetch_busy[fetch_slot_d2] <= 1'b0;
        head_valid[fetch_slot_d2] <= 1'b1;
      end
      for (int k = 0; k < SLOTS; k++) begin
        if (range_marks_head[k]) begin
          head_failed[k] <= 1'b1;
        end
      end
      if (fetch_valid_d2) begin
        head_failed[fetch_slot_d2] <= 1'b0;
      end

      for (int k = 0; k < SLOTS; k++) begin
        if (release_slot[k]) begin
          head_valid[k] <= 1'b0;
        end
      end
    end
  end

  // split the stored word
  assign load_start  = ring_rd_data[21:0];
  assign load_end    = ring_rd_data[43:22];
  assign load_op     = ring_rd_data[63:61];
  assign load_append = (load_op == OP_APPEND[2:0]);

  always_ff @(posedge clk) begin
    if (fetch_valid_d2) begin
      head_op[fetch_slot_d2]      <= load_op;
      head_tag[fetch_slot_d2]     <= ring_rd_data[59:44];
      head_framing[fetch_slot_d2] <= ring_rd_data[60];
      head_append[fetch_slot_d2]  <= load_append;
      head_start[fetch_slot_d2]   <= load_start;
      head_end[fetch_slot_d2]     <= load_end;
    end
  end

  // Add the base LBA in two halves, the low one as the head loads and the
  // high one in the next cycle. A head is granted two cycles after it loads
  // at the earliest, so head_lba is ready in time.
  always_ff @(posedge clk) begin
    if (fetch_valid_d2) begin
      lba_low        <= {1'b0, slot_base[fetch_slot_d2][15:0]} + {1'b0, load_start[15:0]};
      lba_base_high  <= slot_base[fetch_slot_d2][31:16];
      lba_start_high <= load_start[21:16];
      lba_append     <= load_append;
    end
    if (fetch_valid_d3) begin
      head_lba[fetch_slot_d3] <= lba_append ? {lba_base_high + 16'(lba_start_high) + 16'(lba_low[16]), lba_low[15:0]} : '0;
    end
  end

  // release ring heads
  logic [SLOTS-1:0]              head_hits_range;
  logic [SLOTS-1:0]              releasable;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      head_hits_range[k] = range_valid[k] && (range_start[k] < head_end[k]) && (range_end[k] > head_start[k]);
      releasable[k]      = head_valid[k] && (committed[k] >= head_end[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= releasable & ~release_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (head_append[k] && (head_failed[k] || head_hits_range[k])) begin
        status_q[k] <= ST_PROG_FAIL;
      end else if (head_framing[k]) begin
        status_q[k] <= ST_FRAMING;
      end else begin
        status_q[k] <= ST_OK;
      end
    end
  end

  // queue completions without a slot
  logic imm_push;
  logic imm_pop;

  assign imm_ready = (imm_count != 2'd2);
  assign imm_push  = imm_valid && imm_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      imm_count  <= '0;
      imm_wr_ptr <= 1'b0;
      imm_rd_ptr <= 1'b0;
    end else begin
      if (imm_push) begin
        imm_wr_ptr <= !imm_wr_ptr;
      end
      if (imm_pop) begin
        imm_rd_ptr <= !imm_rd_ptr;
      end
      imm_count <= imm_count + 2'(imm_push) - 2'(imm_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (imm_push) begin
      imm_fifo[imm_wr_ptr] <= imm_cpl;
    end
  end

  // arbitrate and drive the completion port
  logic [REQUESTERS-1:0]         requests;
  logic [REQUESTERS-1:0]         masked_requests;
  logic [REQUESTERS-1:0]         candidates;
  logic [REQUESTERS-1:0]         pick;
  logic [REQUESTERS-1:0]         grant;
  logic                          out_free;
  logic [3:0]                    pick_op;
  logic [3:0]                    pick_zone;
  logic [3:0]                    pick_status;
  logic [TAG_W-1:0]              pick_tag;
  logic [LBA_W-1:0]              pick_lba;
  logic [63:0]                   pick_word;

  // Slots and the immediate FIFO take turns, starting after the last grant.
  always_comb begin
    requests        = {imm_count != 2'd0, ready_q};
    masked_requests = requests & priority_mask;
    candidates      = (|masked_requests) ? masked_requests : requests;
    out_free        = !cpl_tvalid || cpl_tready;
    pick            = candidates & (~candidates + 1'b1);
    grant           = out_free ? pick : '0;
    release_slot    = grant[SLOTS-1:0];
    imm_pop         = grant[SLOTS];

    // Only the load enable of the output waits for cpl_tready.
    pick_op     = '0;
    pick_zone   = '0;
    pick_status = '0;
    pick_tag    = '0;
    pick_lba    = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (pick[k]) begin
        pick_op     = {1'b0, head_op[k]};
        pick_zone   = slot_zone[k];
        pick_status = status_q[k];
        pick_tag    = head_tag[k];
        pick_lba    = head_lba[k];
      end
    end
    pick_word = pick[SLOTS] ? imm_fifo[imm_rd_ptr] : {pick_op, pick_zone, pick_status, 4'd0, pick_lba, pick_tag};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priority_mask <= '1;
      cpl_tvalid    <= 1'b0;
      ring_free     <= '0;
    end else begin
      if (|grant) begin
        priority_mask <= ~((grant << 1) - 1'b1);
        cpl_tvalid    <= 1'b1;
      end else if (cpl_tready) begin
        cpl_tvalid <= 1'b0;
      end
      ring_free <= release_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (|grant) begin
      cpl_tdata <= pick_word;
    end
  end

  // report slot and window state
  logic [SLOTS-1:0]              ring_empty;

  always_comb begin
    window_free = ~entry_valid;
    for (int k = 0; k < SLOTS; k++) begin
      ring_empty[k] = !head_valid[k] && !fetch_busy[k] && (ring_wr_ptr[k] == ring_rd_ptr[k])
                      && !(ring_wr_valid_d1 && (ring_wr_slot_d1 == 2'(k)))
                      && !(ring_wr_valid_d2 && (ring_wr_slot_d2 == 2'(k)));
      slot_idle[k]  = window_empty[k] && ring_empty[k];
    end
  end

  // A watch starts two cycles after the closing acknowledgment reached the
  // input, when every older stripe of the slot has closed, the stripe
  // commits and no other completion is waiting. It ends when the slot's head
  // is granted, which puts it on cpl_tvalid in the next cycle.
  logic [ENTRIES-1:0]            closed_seen;
  logic [ENTRIES-1:0]            acked_seen;
  logic [ENTRIES-1:0]            newly_closed;
  logic [1:0]                    grant_seen;
  logic                          cpl_stalled;
  logic                          others_waiting;
  logic [SLOTS-1:0]              watch_start;
  logic [1:0]                    watch_distance [SLOTS];
  logic [SLOTS-1:0]              watch_cancel;
  logic [SLOTS-1:0]              watch_valid;
  logic [2:0]                    watch_age [SLOTS];
  logic [1:0]                    watch_wait [SLOTS];
  logic                          chain;
  logic                          found;
  logic [1:0]                    index;

  always_comb begin
    cpl_stalled    = cpl_tvalid && !cpl_tready;
    others_waiting = (|ready_q) || (imm_count != 2'd0) || (|grant_seen) || cpl_stalled;

    for (int e = 0; e < ENTRIES; e++) begin
      newly_closed[e] = closed[e] && !closed_seen[e] && acked_seen[e];
    end

    for (int k = 0; k < SLOTS; k++) begin
      chain = 1'b1;
      found = 1'b0;
      watch_distance[k] = '0;
      for (int d = 0; d < WINDOW; d++) begin
        index = oldest[k] + 2'(d);
        chain = chain && closed[WINDOW*k + 32'(index)];
        if (chain && newly_closed[WINDOW*k + 32'(index)]) begin
          found             = 1'b1;
          watch_distance[k] = 2'(d);
        end
      end
      watch_start[k] = found && commit[k] && !others_waiting && !watch_valid[k]
                       && !(head_valid[k] && (committed[k] >= head_end[k]));

      watch_cancel[k] = cpl_stalled
                        || (|(grant & ~(REQUESTERS'(1) << k)))
                        || ((watch_wait[k] != 2'd0) && !commit[k])
                        || ((watch_wait[k] == 2'd0) && head_valid[k] && (committed[k] < head_end[k]))
                        || ring_empty[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_seen <= '0;
      acked_seen  <= '0;
      grant_seen  <= '0;
      watch_valid <= '0;
      for (int k = 0; k < SLOTS; k++) begin
        watch_age[k]  <= '0;
        watch_wait[k] <= '0;
      end
    end else begin
      closed_seen <= closed;
      for (int e = 0; e < ENTRIES; e++) begin
        acked_seen[e] <= |(ack_set[e] & entry_sent[e]);
      end
      grant_seen <= {grant_seen[0], |grant};

      for (int k = 0; k < SLOTS; k++) begin
        if (watch_start[k]) begin
          watch_valid[k] <= 1'b1;
          watch_age[k]   <= 3'd3;
          watch_wait[k]  <= watch_distance[k];
        end else if (watch_valid[k]) begin
          if (grant[k] || watch_cancel[k]) begin
            watch_valid[k] <= 1'b0;
          end
          if (watch_age[k] != 3'd7) begin
            watch_age[k] <= watch_age[k] + 3'd1;
          end
          if (commit[k] && (watch_wait[k] != 2'd0)) begin
            watch_wait[k] <= watch_wait[k] - 2'd1;
          end
        end
      end
    end
  end

  // Check the bound only outside reset, since the watch registers start
  // from whatever state they power up in.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      assert ((rst_n !== 1'b1) || (watch_valid[k] !== 1'b1) || (watch_age[k] < 3'(CLOSE_BUDGET)))
        else $error("zae_completion: stripe close to completion over budget");
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule

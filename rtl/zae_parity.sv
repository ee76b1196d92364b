// Stripe parity engine

module zae_parity
  import zae_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                tb_valid,
  output logic                tb_ready,
  input  logic                tb_seal,
  input  logic [127:0]        tb_data,
  input  logic [1:0]          tb_slot,
  input  logic [3:0]          tb_zone,
  input  logic [STRIPE_W-1:0] tb_stripe,
  input  logic [3:0]          tb_unit,
  input  logic [7:0]          tb_beat,
  input  logic [1:0]          tb_channel,
  input  logic                tb_stripe_end,

  output logic                db_valid,
  input  logic                db_ready,
  output logic [127:0]        db_data,
  output logic [1:0]          db_channel,
  output logic [27:0]         db_desc,
  output logic                db_first,
  output logic                db_last,

  output logic                pb_valid,
  input  logic                pb_ready,
  output logic [127:0]        pb_data,
  output logic [1:0]          pb_channel,
  output logic [27:0]         pb_desc,
  output logic                pb_first,
  output logic                pb_last,

  output logic [SLOTS-1:0]    seal_done
);

  // One output register and three entries cover the three drain reads in
  // flight, so the drain keeps one beat per cycle while pb_ready is high.
  localparam int PB_ENTRIES = 3;
  localparam logic [2:0] PB_CREDITS = 3'd4;

  typedef struct packed {
    logic                seal;
    logic [127:0]        data;
    logic [1:0]          slot;
    logic [3:0]          zone;
    logic [STRIPE_W-1:0] stripe;
    logic [3:0]          unit;
    logic [7:0]          beat;
    logic [1:0]          channel;
    logic                stripe_end;
  } tagged_t;

  typedef struct packed {
    logic [3:0]          zone;
    logic [STRIPE_W-1:0] stripe;
    logic                seal;
  } drain_t;

  // Input skid
  tagged_t incoming;
  tagged_t head;
  tagged_t skid;
  logic    head_valid;
  logic    skid_valid;
  logic    head_load;
  logic    accept;

  // Issue
  logic    head_unit0;
  logic    unit0_clear;
  logic    db_space;
  logic    beat_issue;
  logic    seal_issue;
  logic    seal_clash;
  logic    push;
  drain_t  push_entry;
  logic    data_open;
  logic [1:0] data_channel;

  // Pending drains, one a slot, and the drain being read
  drain_t     pending [SLOTS];
  logic [SLOTS-1:0] drain_pending;
  logic [SLOTS-1:0] drain_older [SLOTS];
  logic [SLOTS-1:0] candidate;
  logic [SLOTS-1:0] eligible;
  logic [SLOTS-1:0] oldest;
  logic [SLOTS-1:0] pick;
  logic       head_waits;
  logic       pick_open;
  logic       push_direct;
  logic [1:0] pick_slot;
  drain_t     drain;
  logic [1:0] drain_slot;
  logic       drain_valid;
  logic       drain_fresh;
  logic       drain_blocked;
  logic       drain_yield;
  logic       drain_release;
  logic [7:0] drain_beat;
  logic       drain_group;
  logic       group_busy;
  logic       drain_go;
  logic       drain_finish;
  logic [SLOTS-1:0] seal_done_next;

  // Macro ports of the even (0) and odd (1) groups
  logic [1:0]   intake_read;
  logic [1:0]   drain_read;
  logic [8:0]   port1_row [2];
  logic [1:0]   rd_en_q;
  logic [8:0]   rd_addr_q [2];
  logic [1:0]   wr_en_q;
  logic [8:0]   wr_addr_q [2];
  logic [1:0]   read_mask_q;
  logic [1:0]   beat_mask_q;
  logic [31:0]  rd_data [2][4];
  logic [127:0] sum_q [2];

  // Pipeline stages
  logic         read_beat_valid;
  logic         read_group;
  logic [8:0]   read_beat_row;
  logic [127:0] read_beat_data;
  logic         read_drain_valid;
  logic         read_drain_group;
  logic         read_drain_first;
  logic         read_drain_last;
  logic         merge_beat_valid;
  logic         merge_group;
  logic [8:0]   merge_beat_row;
  logic [127:0] merge_beat_data;
  logic         merge_drain_valid;
  logic         merge_drain_group;
  logic         merge_drain_first;
  logic         merge_drain_last;
  logic         write_drain_valid;
  logic         write_drain_group;
  logic         write_drain_first;
  logic         write_drain_last;

  // Parity output queue
  logic [127:0] pb_entry_data [PB_ENTRIES];
  logic         pb_entry_first [PB_ENTRIES];
  logic         pb_entry_last [PB_ENTRIES];
  logic [1:0]   pb_entry_wr;
  logic [1:0]   pb_entry_rd;
  logic [1:0]   pb_entry_count;
  logic [2:0]   pb_used;
  logic         pb_pop;
  logic         pb_space;
  logic         pb_out_free;
  logic         pb_take_entry;
  logic         pb_take_arrival;
  logic         pb_write_entry;
  logic [127:0] arrival_data;

  // Parity descriptors, in drain order
  // The credit limit keeps at most two drains between their reads and pb,
  // so two entries are enough.
  logic [3:0]          send_zone [2];
  logic [STRIPE_W-1:0] send_stripe [2];
  logic                send_wr;
  logic                send_rd;

  // Take tagged beats and seal tokens
  always_comb begin
    incoming.seal       = tb_seal;
    incoming.data       = tb_data;
    incoming.slot       = tb_slot;
    incoming.zone       = tb_zone;
    incoming.stripe     = tb_stripe;
    incoming.unit       = tb_unit;
    incoming.beat       = tb_beat;
    incoming.channel    = tb_channel;
    incoming.stripe_end = tb_stripe_end;
  end

  assign accept    = tb_valid && tb_ready;
  assign head_load = !head_valid || beat_issue || seal_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      tb_ready   <= 1'b0;
    end else if (head_load) begin
      head_valid <= skid_valid || accept;
      skid_valid <= 1'b0;
      tb_ready   <= 1'b1;
    end else if (accept) begin
      skid_valid <= 1'b1;
      tb_ready   <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tb_ready) begin
      skid <= incoming;
    end
    if (head_load) begin
      head <= skid_valid ? skid : incoming;
    end
  end

  // Hold unit 0 behind its own slot's drain
  // A unit 0 beat overwrites its row without reading it, so it may go only
  // once the pending drain of the slot has issued the read of that beat.
  assign head_unit0   = head.unit == 4'd0;
  assign unit0_clear  = !drain_pending[head.slot]
                     || (drain_valid && drain_slot == head.slot && head.beat < drain_beat);
  assign db_space     = !db_valid || db_ready;
  assign beat_issue   = head_valid && !head.seal && db_space && (!head_unit0 || unit0_clear);

  // Let the drain use the group that intake leaves idle
  // Intake goes first. Unit 0 counts as busy too, since its beat and a drain
  // read would both land in the sum register of that group.
  assign pb_pop       = pb_valid && pb_ready;
  assign pb_used      = {2'b00, pb_valid} + {1'b0, pb_entry_count}
                      + {2'b00, read_drain_valid} + {2'b00, merge_drain_valid} + {2'b00, write_drain_valid};
  assign pb_space     = pb_used < PB_CREDITS || pb_pop;
  assign drain_group  = drain_beat[0];
  assign group_busy   = beat_issue && head.beat[0] == drain_group;
  assign drain_go     = drain_valid && !drain_blocked && !drain_yield && pb_space && !group_busy;
  assign drain_finish = drain_go && drain_beat == 8'hff;

  // Track the data unit that holds its channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_open <= 1'b0;
    end else if (beat_issue) begin
      data_open <= head.beat != 8'hff;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_issue) begin
      data_channel <= head.channel;
    end
  end

  // Start a drain only where no data unit takes its channel first
  // Data beats reach the dispatch a few cycles ahead of drain beats, so a
  // drain started while a data unit of its channel is open or next would
  // wait for that whole unit and hold back every drain behind it. Across the
  // last beat of a unit or a seal the next unit is not yet seen, so a new
  // drain waits one cycle there.
  assign drain_fresh   = drain_beat == 8'd0;
  assign drain_blocked = drain_fresh
                      && ((head_valid && (head.seal || head.beat == 8'hff || head.channel == drain.stripe[1:0]))
                       || (data_open && data_channel == drain.stripe[1:0]));

  // Give way to the drain that unit 0 at the head waits for
  assign head_waits    = head_valid && !head.seal && head_unit0 && drain_pending[head.slot];
  assign drain_yield   = drain_fresh && head_waits && drain_slot != head.slot;
  assign drain_release = drain_valid && drain_fresh
                      && (drain_yield
                       || (head_valid && !head.seal && head.channel == drain.stripe[1:0])
                       || (data_open && data_channel == drain.stripe[1:0]));

  // Choose the next drain
  // The slot whose unit 0 waits at the head goes first, then the oldest
  // pending drain whose channel no data unit holds.
  assign pick_open = !drain_valid || drain_release;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      candidate[k] = drain_pending[k] && !(drain_valid && drain_slot == 2'(k));
      eligible[k]  = candidate[k]
                  && !(head_valid && !head.seal && head.channel == pending[k].stripe[1:0])
                  && !(data_open && data_channel == pending[k].stripe[1:0]);
    end
    for (int k = 0; k < SLOTS; k++) begin
      oldest[k] = eligible[k] && (drain_older[k] & eligible) == '0;
    end
    if (head_waits && eligible[head.slot]) begin
      pick = '0;
      pick[head.slot] = 1'b1;
    end else begin
      pick = oldest;
    end
    pick_slot = 2'd0;
    for (int k = 0; k < SLOTS; k++) begin
      if (pick[k]) begin
        pick_slot = 2'(k);
      end
    end
  end

  assign drain = pending[drain_slot];

  // Send a drain straight to the read side when nothing else is pending
  assign push_direct = push && candidate == '0;

  // Hold a zero seal one cycle when the slot's seal drain ends, so that two
  // seal_done pulses of one slot never merge.
  assign seal_clash = drain_finish && drain.seal && drain_slot == head.slot;
  assign seal_issue = head_valid && head.seal && !(head_unit0 && seal_clash);

  // Queue a drain at the stripe end or at a seal with data
  assign push = (beat_issue && head.stripe_end) || (seal_issue && !head_unit0);

  always_comb begin
    push_entry.zone   = head.zone;
    push_entry.stripe = head.stripe;
    push_entry.seal   = head.seal;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_pending <= '0;
      drain_valid   <= 1'b0;
      drain_beat    <= 8'd0;
      for (int k = 0; k < SLOTS; k++) begin
        drain_older[k] <= '0;
      end
    end else begin
      if (drain_finish) begin
        drain_pending[drain_slot] <= 1'b0;
      end
      if (push) begin
        drain_pending[head.slot] <= 1'b1;
        for (int k = 0; k < SLOTS; k++) begin
          drain_older[k][head.slot] <= 1'b0;
        end
        drain_older[head.slot] <= drain_pending;
      end
      if (drain_finish) begin
        drain_valid <= 1'b0;
      end else if (pick_open) begin
        drain_valid <= pick != '0 || push_direct;
      end
      if (drain_go) begin
        drain_beat <= drain_beat + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      pending[head.slot] <= push_entry;
    end
    if (pick_open) begin
      drain_slot <= pick != '0 ? pick_slot : head.slot;
    end
  end

  // Report finished seals
  always_comb begin
    seal_done_next = '0;
    if (drain_finish && drain.seal) begin
      seal_done_next[drain_slot] = 1'b1;
    end
    if (seal_issue && head_unit0) begin
      seal_done_next[head.slot] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seal_done <= '0;
    end else begin
      seal_done <= seal_done_next;
    end
  end

  // Pass data beats on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      db_valid <= 1'b0;
    end else if (beat_issue) begin
      db_valid <= 1'b1;
    end else if (db_ready) begin
      db_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_issue) begin
      db_data    <= head.data;
      db_channel <= head.channel;
      db_desc    <= {head.unit, head.stripe, head.zone};
      db_first   <= head.beat == 8'd0;
      db_last    <= head.beat == 8'hff;
    end
  end

  // Select the read row of each group
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      intake_read[g] = beat_issue && !head_unit0 && head.beat[0] == g[0];
      drain_read[g]  = drain_go && drain_group == g[0];
      port1_row[g]   = intake_read[g] ? {head.slot, head.beat[7:1]} : {drain_slot, drain_beat[7:1]};
    end
  end

  // Register macro controls with no logic behind them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_q     <= '0;
      wr_en_q     <= '0;
      read_mask_q <= '0;
      beat_mask_q <= '0;
    end else begin
      for (int g = 0; g < 2; g++) begin
        rd_en_q[g]     <= intake_read[g] || drain_read[g];
        read_mask_q[g] <= rd_en_q[g];
        beat_mask_q[g] <= read_beat_valid && read_group == g[0];
        wr_en_q[g]     <= merge_beat_valid && merge_group == g[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      rd_addr_q[g] <= port1_row[g];
      wr_addr_q[g] <= merge_beat_row;
    end
  end

  // Track reads through the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_beat_valid   <= 1'b0;
      read_drain_valid  <= 1'b0;
      merge_beat_valid  <= 1'b0;
      merge_drain_valid <= 1'b0;
      write_drain_valid <= 1'b0;
    end else begin
      read_beat_valid   <= beat_issue;
      read_drain_valid  <= drain_go;
      merge_beat_valid  <= read_beat_valid;
      merge_drain_valid <= read_drain_valid;
      write_drain_valid <= merge_drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_group        <= head.beat[0];
    read_beat_row     <= {head.slot, head.beat[7:1]};
    read_beat_data    <= head.data;
    read_drain_group  <= drain_group;
    read_drain_first  <= drain_beat == 8'd0;
    read_drain_last   <= drain_beat == 8'hff;
    merge_group       <= read_group;
    merge_beat_row    <= read_beat_row;
    merge_beat_data   <= read_beat_data;
    merge_drain_group <= read_drain_group;
    merge_drain_first <= read_drain_first;
    merge_drain_last  <= read_drain_last;
    write_drain_group <= merge_drain_group;
    write_drain_first <= merge_drain_first;
    write_drain_last  <= merge_drain_last;
  end

  // Merge dout1 with the beat
  // Keep this stage to a mask and an XOR, because dout1 arrives late in the
  // cycle. The masks zero the operand of unit 0 and the beat of a drain read.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      for (int b = 0; b < 4; b++) begin
        sum_q[g][32*b +: 32] <= (rd_data[g][b] & {32{read_mask_q[g]}})
                              ^ (merge_beat_data[32*b +: 32] & {32{beat_mask_q[g]}});
      end
    end
  end

  // Even group
  zae_sram_512x32 u_even_b0 (
    .clk     (clk),
    .wr_en   (wr_en_q[0]),
    .wr_addr (wr_addr_q[0]),
    .wr_data (sum_q[0][31:0]),
    .rd_en   (rd_en_q[0]),
    .rd_addr (rd_addr_q[0]),
    .rd_data (rd_data[0][0])
  );

  zae_sram_512x32 u_even_b1 (
    .clk     (clk),
    .wr_en   (wr_en_q[0]),
    .wr_addr (wr_addr_q[0]),
    .wr_data (sum_q[0][63:32]),
    .rd_en   (rd_en_q[0]),
    .rd_addr (rd_addr_q[0]),
    .rd_data (rd_data[0][1])
  );

  zae_sram_512x32 u_even_b2 (
    .clk     (clk),
    .wr_en   (wr_en_q[0]),
    .wr_addr (wr_addr_q[0]),
    .wr_data (sum_q[0][95:64]),
    .rd_en   (rd_en_q[0]),
    .rd_addr (rd_addr_q[0]),
    .rd_data (rd_data[0][2])
  );

  zae_sram_512x32 u_even_b3 (
    .clk     (clk),
    .wr_en   (wr_en_q[0]),
    .wr_addr (wr_addr_q[0]),
    .wr_data (sum_q[0][127:96]),
    .rd_en   (rd_en_q[0]),
    .rd_addr (rd_addr_q[0]),
    .rd_data (rd_data[0][3])
  );

  // Odd group
  zae_sram_512x32 u_odd_b0 (
    .clk     (clk),
    .wr_en   (wr_en_q[1]),
    .wr_addr (wr_addr_q[1]),
    .wr_data (sum_q[1][31:0]),
    .rd_en   (rd_en_q[1]),
    .rd_addr (rd_addr_q[1]),
    .rd_data (rd_data[1][0])
  );

  zae_sram_512x32 u_odd_b1 (
    .clk     (clk),
    .wr_en   (wr_en_q[1]),
    .wr_addr (wr_addr_q[1]),
    .wr_data (sum_q[1][63:32]),
    .rd_en   (rd_en_q[1]),
    .rd_addr (rd_addr_q[1]),
    .rd_data (rd_data[1][1])
  );

  zae_sram_512x32 u_odd_b2 (
    .clk     (clk),
    .wr_en   (wr_en_q[1]),
    .wr_addr (wr_addr_q[1]),
    .wr_data (sum_q[1][95:64]),
    .rd_en   (rd_en_q[1]),
    .rd_addr (rd_addr_q[1]),
    .rd_data (rd_data[1][2])
  );

  zae_sram_512x32 u_odd_b3 (
    .clk     (clk),
    .wr_en   (wr_en_q[1]),
    .wr_addr (wr_addr_q[1]),
    .wr_data (sum_q[1][127:96]),
    .rd_en   (rd_en_q[1]),
    .rd_addr (rd_addr_q[1]),
    .rd_data (rd_data[1][3])
  );

  // Queue drain beats for pb
  // An arrival goes straight to the output register when nothing waits.
  assign arrival_data    = write_drain_group ? sum_q[1] : sum_q[0];
  assign pb_out_free     = !pb_valid || pb_pop;
  assign pb_take_entry   = pb_out_free && pb_entry_count != 2'd0;
  assign pb_take_arrival = pb_out_free && pb_entry_count == 2'd0 && write_drain_valid;
  assign pb_write_entry  = write_drain_valid && !pb_take_arrival;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pb_valid       <= 1'b0;
      pb_entry_wr    <= 2'd0;
      pb_entry_rd    <= 2'd0;
      pb_entry_count <= 2'd0;
      send_wr        <= 1'b0;
      send_rd        <= 1'b0;
    end else begin
      if (pb_out_free) begin
        pb_valid <= pb_take_entry || pb_take_arrival;
      end
      if (pb_write_entry) begin
        pb_entry_wr <= pb_entry_wr == 2'(PB_ENTRIES - 1) ? 2'd0 : pb_entry_wr + 2'd1;
      end
      if (pb_take_entry) begin
        pb_entry_rd <= pb_entry_rd == 2'(PB_ENTRIES - 1) ? 2'd0 : pb_entry_rd + 2'd1;
      end
      pb_entry_count <= pb_entry_count + {1'b0, pb_write_entry} - {1'b0, pb_take_entry};
      if (drain_go && drain_beat == 8'd0) begin
        send_wr <= !send_wr;
      end
      if (pb_pop && pb_last) begin
        send_rd <= !send_rd;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pb_write_entry) begin
      pb_entry_data[pb_entry_wr]  <= arrival_data;
      pb_entry_first[pb_entry_wr] <= write_drain_first;
      pb_entry_last[pb_entry_wr]  <= write_drain_last;
    end
    if (pb_take_entry) begin
      pb_data  <= pb_entry_data[pb_entry_rd];
      pb_first <= pb_entry_first[pb_entry_rd];
      pb_last  <= pb_entry_last[pb_entry_rd];
    end else if (pb_take_arrival) begin
      pb_data  <= arrival_data;
      pb_first <= write_drain_first;
      pb_last  <= write_drain_last;
    end
    if (drain_go && drain_beat == 8'd0) begin
      send_zone[send_wr]   <= drain.zone;
      send_stripe[send_wr] <= drain.stripe;
    end
  end

  assign pb_desc    = {PARITY_UNIT, send_stripe[send_rd], send_zone[send_rd]};
  assign pb_channel = send_stripe[send_rd][1:0];

endmodule

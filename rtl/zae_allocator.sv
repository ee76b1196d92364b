// Offset allocator

module zae_allocator
  import zae_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                req_valid,
  output logic                req_ready,
  input  logic [3:0]          req_op,
  input  logic [3:0]          req_zone,
  input  logic [6:0]          req_units,
  input  logic [TAG_W-1:0]    req_tag,
  input  logic [OFFSET_W-1:0] req_capacity,
  input  logic [LBA_W-1:0]    req_base,
  input  logic                req_malformed,

  output logic                job_valid,
  input  logic                job_ready,
  output logic [1:0]          job_kind,
  output logic [3:0]          job_zone,
  output logic [1:0]          job_slot,
  output logic [OFFSET_W-1:0] job_start,
  output logic [STRIPE_W-1:0] job_stripe,
  output logic [3:0]          job_unit,
  output logic [6:0]          job_units,
  output logic [TAG_W-1:0]    job_tag,
  output logic [3:0]          job_op,
  output logic [OFFSET_W-1:0] job_capacity,
  output logic                job_ring,

  output logic                imm_valid,
  input  logic                imm_ready,
  output logic [63:0]         imm_cpl,

  output logic                bind_valid,
  output logic                bind_release,
  output logic [1:0]          bind_slot,
  output logic [3:0]          bind_zone,
  output logic [LBA_W-1:0]    bind_base,

  input  logic [SLOTS-1:0]    ring_free,
  input  logic [SLOTS-1:0]    slot_idle,
  input  logic [SLOTS-1:0]    seal_done
);

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_DROP  = 2'd1;
  localparam logic [1:0] KIND_SEAL  = 2'd2;

  // Keep the write pointer as the units left to the capacity, which turns the
  // overrun test into a short compare. Read the base only at a bind, by the
  // zone of the deciding command.
  typedef struct packed {
    logic [2:0]          state;
    logic [OFFSET_W-1:0] capacity;
    logic [OFFSET_W-1:0] remaining;
    logic [STRIPE_W-1:0] stripe;
    logic [3:0]          position;
  } zone_entry_t;

  // Store zone entries

  zone_entry_t         zone_entry    [ZONES];
  logic [LBA_W-1:0]    zone_base     [ZONES];
  zone_entry_t         read_entry;
  zone_entry_t         next_entry;
  logic [ZONES-1:0]    dynamic_write;
  logic [ZONES-1:0]    config_write;

  logic                cmd_valid;
  logic [3:0]          cmd_op;
  logic [3:0]          cmd_zone;
  logic [6:0]          cmd_units;
  logic [2:0]          cmd_units_div;
  logic [3:0]          cmd_units_mod;
  logic [TAG_W-1:0]    cmd_tag;
  logic [OFFSET_W-1:0] cmd_capacity;
  logic [LBA_W-1:0]    cmd_base;
  logic                cmd_malformed;

  for (genvar z = 0; z < ZONES; z++) begin : g_zone
    logic                dynamic_clk;
    logic                config_clk;
    logic [2:0]          state;
    logic [LBA_W-1:0]    base;
    logic [OFFSET_W-1:0] capacity;
    logic [OFFSET_W-1:0] remaining;
    logic [STRIPE_W-1:0] stripe;
    logic [3:0]          position;

    zae_clock_gate dynamic_gate (
      .clk     (clk),
      .enable  (dynamic_write[z]),
      .test_en (scan_en),
      .gclk    (dynamic_clk)
    );

    zae_clock_gate config_gate (
      .clk     (clk),
      .enable  (config_write[z]),
      .test_en (scan_en),
      .gclk    (config_clk)
    );

    always_ff @(posedge dynamic_clk or negedge rst_n) begin
      if (!rst_n)
        state <= ZS_UNCONF;
      else
        state <= next_entry.state;
    end

    always_ff @(posedge dynamic_clk) begin
      remaining <= next_entry.remaining;
      stripe    <= next_entry.stripe;
      position  <= next_entry.position;
    end

    always_ff @(posedge config_clk) begin
      base     <= cmd_base;
      capacity <= cmd_capacity;
    end

    assign zone_entry[z] = '{state, capacity, remaining, stripe, position};
    assign zone_base[z]  = base;
  end

  // Read the next command's zone
  assign read_entry = zone_entry[req_zone];

  // Register the command

  zone_entry_t         cmd_entry;
  logic                cmd_clk;
  logic                fire;
  logic                advance;
  logic                forward;
  logic [2:0]          units_div;
  logic [3:0]          units_mod;

  assign advance   = !cmd_valid || fire;
  assign req_ready = advance;

  // Split the unit count into whole stripes and a remainder ahead of the
  // decision, so that the stripe update needs only a 4-bit add and a carry.
  always_comb begin
    if (req_units >= 7'd60)
      units_div = 3'd4;
    else if (req_units >= 7'd45)
      units_div = 3'd3;
    else if (req_units >= 7'd30)
      units_div = 3'd2;
    else if (req_units >= 7'd15)
      units_div = 3'd1;
    else
      units_div = 3'd0;
  end

  always_comb begin
    unique case (units_div)
      3'd4:    units_mod = 4'(req_units - 7'd60);
      3'd3:    units_mod = 4'(req_units - 7'd45);
      3'd2:    units_mod = 4'(req_units - 7'd30);
      3'd1:    units_mod = 4'(req_units - 7'd15);
      default: units_mod = req_units[3:0];
    endcase
  end

  // Take the entry from the decision in progress when both commands name
  // the same zone, because the table is written only at the end of that cycle.
  assign forward = cmd_valid && cmd_zone == req_zone;

  zae_clock_gate cmd_gate (
    .clk     (clk),
    .enable  (advance && req_valid),
    .test_en (scan_en),
    .gclk    (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_op        <= req_op;
    cmd_zone      <= req_zone;
    cmd_units     <= req_units;
    cmd_units_div <= req_op == OP_APPEND ? units_div : 3'd0;
    cmd_units_mod <= units_mod;
    cmd_tag       <= req_tag;
    cmd_capacity  <= req_capacity;
    cmd_base      <= req_base;
    cmd_malformed <= req_malformed;
    cmd_entry     <= forward ? next_entry : read_entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cmd_valid <= 1'b0;
    else if (advance)
      cmd_valid <= req_valid;
  end

  // Look up slots

  logic [SLOTS-1:0] slot_bound;
  logic [SLOTS-1:0] slot_open;
  logic [3:0]       slot_zone  [SLOTS];
  logic [6:0]       ring_count [SLOTS];
  logic [6:0]       seal_count [SLOTS];
  logic [SLOTS-1:0] reserve_late;
  logic [SLOTS-1:0] seal_late;
  logic [SLOTS-1:0] held;
  logic [SLOTS-1:0] ring_full;
  logic             held_full;
  logic             has_slot;
  logic [1:0]       held_slot;
  logic             any_free;
  logic [1:0]       free_slot;
  logic             any_draining;

  always_comb begin
    has_slot  = 1'b0;
    held_slot = '0;
    any_free  = 1'b0;
    free_slot = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      held[k]      = slot_bound[k] && slot_zone[k] == cmd_zone;
      ring_full[k] = ring_count[k][6] || (ring_count[k] == 7'd63 && reserve_late[k]);
      if (held[k]) begin
        has_slot  = 1'b1;
        held_slot = 2'(k);
      end
      if (!slot_bound[k]) begin
        any_free  = 1'b1;
        free_slot = 2'(k);
      end
    end
    any_draining = |(slot_bound & ~slot_open);
    held_full    = |(held & ring_full);
  end

  // Advance the write pointer

  logic                is_close;
  logic [3:0]          pad;
  logic [6:0]          delta;
  logic                beyond;
  logic                exact;
  logic [OFFSET_W-1:0] sum_remaining;
  logic [4:0]          position_sum;
  logic                position_wrap;
  logic [3:0]          next_position;
  logic                stripe_carry;
  logic [STRIPE_W-1:0] stripe_low;
  logic [STRIPE_W-1:0] stripe_high;
  logic [STRIPE_W-1:0] next_stripe;
  logic                remaining_small;
  logic                beyond_units;
  logic                exact_units;
  logic                beyond_pad;
  logic                exact_pad;

  assign is_close = cmd_op == OP_CLOSE;
  assign pad      = cmd_entry.position == 4'd0 ? 4'd0 : 4'(DATA_UNITS) - cmd_entry.position;
  assign delta    = is_close ? {3'd0, pad} : cmd_units;

  // Compare against the low bits only, since a delta is at most 64. Both
  // deltas are compared at once to keep the pad out of the decision path.
  assign remaining_small = cmd_entry.remaining[OFFSET_W-1:7] == '0;
  assign beyond_units    = remaining_small && cmd_units > cmd_entry.remaining[6:0];
  assign exact_units     = remaining_small && cmd_units == cmd_entry.remaining[6:0];
  assign beyond_pad      = remaining_small && {3'd0, pad} > cmd_entry.remaining[6:0];
  assign exact_pad       = remaining_small && {3'd0, pad} == cmd_entry.remaining[6:0];
  assign beyond          = is_close ? beyond_pad : beyond_units;
  assign exact           = is_close ? exact_pad : exact_units;

  assign sum_remaining = cmd_entry.remaining - OFFSET_W'(delta);

  // Step the unit position
  assign position_sum  = {1'b0, cmd_entry.position} + {1'b0, cmd_units_mod};
  assign position_wrap = position_sum >= 5'(DATA_UNITS);

  always_comb begin
    if (is_close) begin
      next_position = 4'd0;
      stripe_carry  = pad != 4'd0;
    end else begin
      next_position = position_wrap ? 4'(position_sum - 5'(DATA_UNITS)) : position_sum[3:0];
      stripe_carry  = position_wrap;
    end
  end

  // Add both stripe sums in parallel with the position and pick one by its
  // carry. The whole-stripe count is zero for anything but APPEND.
  assign stripe_low  = cmd_entry.stripe + STRIPE_W'(cmd_units_div);
  assign stripe_high = cmd_entry.stripe + STRIPE_W'(cmd_units_div) + STRIPE_W'(1);
  assign next_stripe = stripe_carry ? stripe_high : stripe_low;

  // Decide the outcome

  logic       state_unconf;
  logic       state_empty;
  logic       state_open;
  logic       state_closed;
  logic       state_full;
  logic       need_imm;
  logic       need_job;
  logic       stall;
  logic       accept;
  logic       seal_ring;
  logic       bind_new;
  logic       write_table;
  logic       write_config;
  logic       to_full;
  logic [3:0] status;
  logic [1:0] kind;
  logic [1:0] use_slot;
  logic       fill_seal;

  assign state_unconf = cmd_entry.state == ZS_UNCONF;
  assign state_empty  = cmd_entry.state == ZS_EMPTY;
  assign state_open   = cmd_entry.state == ZS_OPEN;
  assign state_closed = cmd_entry.state == ZS_CLOSED;
  assign state_full   = cmd_entry.state == ZS_FULL;

  always_comb begin
    need_imm     = 1'b0;
    need_job     = 1'b0;
    stall        = 1'b0;
    accept       = 1'b0;
    seal_ring    = 1'b0;
    bind_new     = 1'b0;
    write_table  = 1'b0;
    write_config = 1'b0;
    to_full      = 1'b0;
    status       = ST_OK;
    kind         = KIND_DROP;
    use_slot     = held_slot;

    if (cmd_malformed) begin
      need_imm = 1'b1;
      status   = ST_MALFORMED;
    end else begin
      case (cmd_op)
        OP_APPEND: begin
          need_job = 1'b1;
          if (state_unconf || state_full) begin
            need_imm = 1'b1;
            status   = ST_ZONE_STATE;
          end else if (beyond) begin
            need_imm = 1'b1;
            status   = ST_OVERRUN;
          end else if (has_slot) begin
            accept = 1'b1;
            stall  = held_full;
          end else if (any_free) begin
            accept   = 1'b1;
            bind_new = 1'b1;
            use_slot = free_slot;
          end else if (any_draining) begin
            stall = 1'b1;
          end else begin
            need_imm = 1'b1;
            status   = ST_NO_SLOT;
          end
          if (accept) begin
            kind        = KIND_WRITE;
            write_table = 1'b1;
            to_full     = exact;
          end
        end

        OP_CONFIG: begin
          need_imm = 1'b1;
          if (has_slot) begin
            status = ST_ZONE_BUSY;
          end else begin
            write_table  = 1'b1;
            write_config = 1'b1;
          end
        end

        OP_CLOSE: begin
          if (state_open) begin
            need_job    = 1'b1;
            seal_ring   = 1'b1;
            write_table = 1'b1;
            to_full     = beyond || exact;
            stall       = held_full;
            kind        = KIND_SEAL;
          end else begin
            need_imm = 1'b1;
            if (state_unconf)
              status = ST_ZONE_STATE;
          end
        end

        OP_FINISH: begin
          if (state_open) begin
            need_job    = 1'b1;
            seal_ring   = 1'b1;
            write_table = 1'b1;
            to_full     = 1'b1;
            stall       = held_full;
            kind        = KIND_SEAL;
          end else begin
            need_imm    = 1'b1;
            write_table = state_empty || state_closed;
            to_full     = 1'b1;
            if (state_unconf)
              status = ST_ZONE_STATE;
          end
        end

        default: begin
          need_imm = 1'b1;
          status   = ST_MALFORMED;
        end
      endcase
    end
  end

  assign fill_seal = accept && exact;

  // Form the next entry

  always_comb begin
    next_entry = cmd_entry;
    if (write_config) begin
      next_entry.state     = ZS_EMPTY;
      next_entry.capacity  = cmd_capacity;
      next_entry.remaining = cmd_capacity;
      next_entry.stripe    = '0;
      next_entry.position  = '0;
    end else if (accept || (seal_ring && is_close && !to_full)) begin
      next_entry.state     = to_full ? ZS_FULL : (accept ? ZS_OPEN : ZS_CLOSED);
      next_entry.remaining = sum_remaining;
      next_entry.stripe    = next_stripe;
      next_entry.position  = next_position;
    end else if (write_table) begin
      next_entry.state     = ZS_FULL;
      next_entry.remaining = '0;
    end
  end

  // Issue the command

  logic job_space;
  logic imm_space;
  logic pending_valid;
  logic pending_move;

  assign job_space    = (!job_valid || job_ready) && !pending_valid;
  assign imm_space    = !imm_valid || imm_ready;
  assign pending_move = pending_valid && (!job_valid || job_ready);

  assign fire = cmd_valid && !stall && (!need_job || job_space) && (!need_imm || imm_space);

  // Enable table writes
  for (genvar z = 0; z < ZONES; z++) begin : g_write
    assign dynamic_write[z] = fire && write_table && cmd_zone == 4'(z);
    assign config_write[z]  = fire && write_config && cmd_zone == 4'(z);
  end

  // Update slots

  logic             bind_fire;
  logic [SLOTS-1:0] releasable;
  logic             release_any;
  logic [1:0]       release_slot;

  assign bind_fire = fire && bind_new;

  // Hold back the release of a slot whose zone is being decided, so that a
  // reopen and a release of one slot never happen in the same cycle.
  always_comb begin
    release_slot = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      releasable[k] = slot_bound[k] && !slot_open[k] && seal_count[k] == '0 && !seal_late[k]
                      && ring_count[k] == '0 && !reserve_late[k] && slot_idle[k]
                      && !(cmd_valid && slot_zone[k] == cmd_zone);
      if (releasable[k])
        release_slot = 2'(k);
    end
    release_any = |releasable && !bind_fire;
  end

  // Count reservations and seals one cycle after the decision to keep the
  // counters off the decision path. The full test adds the reservation still
  // in flight.
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic used;

    assign used = fire && use_slot == 2'(k);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_bound[k]   <= 1'b0;
        slot_open[k]    <= 1'b0;
        slot_zone[k]    <= '0;
        ring_count[k]   <= '0;
        seal_count[k]   <= '0;
        reserve_late[k] <= 1'b0;
        seal_late[k]    <= 1'b0;
      end else begin
        reserve_late[k] <= used && (accept || seal_ring);
        seal_late[k]    <= used && (seal_ring || fill_seal);

        if (used && bind_new) begin
          slot_bound[k] <= 1'b1;
          slot_zone[k]  <= cmd_zone;
        end else if (release_any && release_slot == 2'(k)) begin
          slot_bound[k] <= 1'b0;
        end

        if (used && accept)
          slot_open[k] <= !exact;
        else if (used && seal_ring)
          slot_open[k] <= 1'b0;

        ring_count[k] <= ring_count[k] + 7'(reserve_late[k]) - 7'(ring_free[k]);
        seal_count[k] <= seal_count[k] + 7'(seal_late[k]) - 7'(seal_done[k]);
      end
    end
  end

  // Register the job

  logic                job_clk;
  logic                job_tail_clk;
  logic                pending_clk;
  logic [STRIPE_W-1:0] pending_stripe;
  logic [3:0]          pending_unit;

  zae_clock_gate job_gate (
    .clk     (clk),
    .enable  (fire && need_job),
    .test_en (scan_en),
    .gclk    (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_zone     <= cmd_zone;
    job_slot     <= use_slot;
    job_start    <= cmd_entry.capacity - cmd_entry.remaining;
    job_units    <= cmd_units;
    job_tag      <= cmd_tag;
    job_op       <= cmd_op;
    job_capacity <= cmd_entry.capacity;
  end

  // Build the seal behind a WRITE that reaches the capacity from the fields of
  // that WRITE, replacing only kind, stripe and unit count.
  zae_clock_gate job_tail_gate (
    .clk     (clk),
    .enable  ((fire && need_job) || pending_move),
    .test_en (scan_en),
    .gclk    (job_tail_clk)
  );

  always_ff @(posedge job_tail_clk) begin
    if (pending_move) begin
      job_kind   <= KIND_SEAL;
      job_stripe <= pending_stripe;
      job_unit   <= pending_unit;
      job_ring   <= 1'b0;
    end else begin
      job_kind   <= kind;
      job_stripe <= cmd_entry.stripe;
      job_unit   <= cmd_entry.position;
      job_ring   <= seal_ring;
    end
  end

  // Hold the seal behind a filling WRITE
  zae_clock_gate pending_gate (
    .clk     (clk),
    .enable  (fire && fill_seal),
    .test_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_stripe <= next_stripe;
    pending_unit   <= next_position;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid     <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      if ((fire && need_job) || pending_move)
        job_valid <= 1'b1;
      else if (job_ready)
        job_valid <= 1'b0;

      if (fire && fill_seal)
        pending_valid <= 1'b1;
      else if (pending_move)
        pending_valid <= 1'b0;
    end
  end

  // Register immediate completions

  logic             imm_clk;
  logic [3:0]       imm_op;
  logic [3:0]       imm_zone;
  logic [3:0]       imm_status;
  logic [TAG_W-1:0] imm_tag;

  zae_clock_gate imm_gate (
    .clk     (clk),
    .enable  (fire && need_imm),
    .test_en (scan_en),
    .gclk    (imm_clk)
  );

  always_ff @(posedge imm_clk) begin
    if (cmd_op >= OP_APPEND && cmd_op <= OP_FINISH)
      imm_op <= cmd_op;
    else
      imm_op <= 4'd0;
    imm_zone   <= cmd_zone;
    imm_status <= status;
    imm_tag    <= cmd_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      imm_valid <= 1'b0;
    else if (fire && need_imm)
      imm_valid <= 1'b1;
    else if (imm_ready)
      imm_valid <= 1'b0;
  end

  assign imm_cpl = {imm_op, imm_zone, imm_status, 4'd0, 32'd0, imm_tag};

  // Report binds and releases

  logic bind_clk;

  zae_clock_gate bind_gate (
    .clk     (clk),
    .enable  (bind_fire || release_any),
    .test_en (scan_en),
    .gclk    (bind_clk)
  );

  always_ff @(posedge bind_clk) begin
    if (bind_fire) begin
      bind_release <= 1'b0;
      bind_slot    <= use_slot;
      bind_zone    <= cmd_zone;
      bind_base    <= zone_base[cmd_zone];
    end else begin
      bind_release <= 1'b1;
      bind_slot    <= release_slot;
      bind_zone    <= slot_zone[release_slot];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bind_valid <= 1'b0;
    else
      bind_valid <= bind_fire || release_any;
  end

endmodule

// Stripe mapper

module zae_stripe_mapper
  import zae_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                job_valid,
  output logic                job_ready,
  input  logic [1:0]          job_kind,
  input  logic [3:0]          job_zone,
  input  logic [1:0]          job_slot,
  input  logic [OFFSET_W-1:0] job_start,
  input  logic [STRIPE_W-1:0] job_stripe,
  input  logic [3:0]          job_unit,
  input  logic [6:0]          job_units,
  input  logic [TAG_W-1:0]    job_tag,
  input  logic [3:0]          job_op,
  input  logic [OFFSET_W-1:0] job_capacity,
  input  logic                job_ring,

  input  logic                beat_valid,
  output logic                beat_ready,
  input  logic [127:0]        beat_data,
  input  logic                beat_last,

  output logic                tb_valid,
  input  logic                tb_ready,
  output logic                tb_seal,
  output logic [127:0]        tb_data,
  output logic [1:0]          tb_slot,
  output logic [3:0]          tb_zone,
  output logic [STRIPE_W-1:0] tb_stripe,
  output logic [3:0]          tb_unit,
  output logic [7:0]          tb_beat,
  output logic [1:0]          tb_channel,
  output logic                tb_stripe_end,

  output logic                open_valid,
  output logic [1:0]          open_slot,
  output logic [STRIPE_W-1:0] open_stripe,
  output logic [OFFSET_W-1:0] open_end,

  output logic                ring_wr_valid,
  output logic [1:0]          ring_wr_slot,
  output logic [63:0]         ring_wr_entry,

  input  logic [4*SLOTS-1:0]  window_free
);

  localparam logic [1:0] KIND_DROP = 2'd1;

  typedef struct packed {
    logic                seal;
    logic                drop;
    logic [3:0]          zone;
    logic [1:0]          slot;
    logic [OFFSET_W-1:0] start;
    logic [STRIPE_W-1:0] stripe;
    logic [3:0]          unit;
    logic [6:0]          units;
    logic [TAG_W-1:0]    tag;
    logic [3:0]          op;
    logic [OFFSET_W-1:0] capacity;
    logic                ring;
    logic [OFFSET_W:0]   stripe_end;
  } job_entry_t;

  // Queue jobs

  job_entry_t incoming;
  job_entry_t queue_entry [2];
  job_entry_t head;
  logic [1:0] queue_count;
  logic       queue_head;
  logic       queue_tail;
  logic       push;
  logic       pop;

  // Hold two jobs so that job_ready comes from a register and a seal between
  // two WRITEs still costs only one cycle.
  assign job_ready = queue_count != 2'd2;
  assign push      = job_valid && job_ready;

  // Work out the end offset of the first stripe on entry, so that the
  // capacity clamp is the only step left when the job starts.
  always_comb begin
    incoming.seal       = job_kind[1];
    incoming.drop       = job_kind == KIND_DROP;
    incoming.zone       = job_zone;
    incoming.slot       = job_slot;
    incoming.start      = job_start;
    incoming.stripe     = job_stripe;
    incoming.unit       = job_unit;
    incoming.units      = job_units;
    incoming.tag        = job_tag;
    incoming.op         = job_op;
    incoming.capacity   = job_capacity;
    incoming.ring       = job_ring;
    incoming.stripe_end = {1'b0, job_start} + (OFFSET_W + 1)'(4'(DATA_UNITS) - job_unit);
  end

  for (genvar i = 0; i < 2; i++) begin : g_queue
    logic       entry_clk;
    job_entry_t entry;

    zae_clock_gate entry_gate (
      .clk     (clk),
      .enable  (push && queue_tail == 1'(i)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= incoming;
    end

    assign queue_entry[i] = entry;
  end

  assign head = queue_entry[queue_head];

  // Step the queue pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(pop);
      if (push)
        queue_tail <= !queue_tail;
      if (pop)
        queue_head <= !queue_head;
    end
  end

  // Load the current job

  logic                current_valid;
  logic                current_seal;
  logic                current_drop;
  logic [3:0]          current_zone;
  logic [1:0]          current_slot;
  logic [OFFSET_W-1:0] current_start;
  logic [6:0]          current_units;
  logic [TAG_W-1:0]    current_tag;
  logic [3:0]          current_op;
  logic [OFFSET_W-1:0] current_capacity;
  logic                current_ring;
  logic                job_clk;

  zae_clock_gate job_gate (
    .clk     (clk),
    .enable  (pop),
    .test_en (scan_en),
    .gclk    (job_clk)
  );

  always_ff @(posedge job_clk) begin
    current_seal     <= head.seal;
    current_drop     <= head.drop;
    current_zone     <= head.zone;
    current_slot     <= head.slot;
    current_start    <= head.start;
    current_units    <= head.units;
    current_tag      <= head.tag;
    current_op       <= head.op;
    current_capacity <= head.capacity;
    current_ring     <= head.ring;
  end

  // Accept beats

  logic                tb_space;
  logic                window_open;
  logic                window_hold;
  logic                beat_take;
  logic                beat_fire;
  logic                stripe_step;
  logic                tb_load_beat;
  logic                tb_load_seal;
  logic                last_beat;
  logic                unit_end;
  logic                current_done;
  logic [STRIPE_W-1:0] current_stripe;
  logic [3:0]          current_unit;
  logic [7:0]          current_beat;
  logic [6:0]          current_left;
  logic                current_last_unit;
  logic                current_framing;

  assign tb_space    = !tb_valid || tb_ready;
  assign window_hold = current_unit == 4'd0 && current_beat == 8'd0 && !window_open;

  assign beat_ready = current_valid && !current_seal && (current_drop || (tb_space && !window_hold));
  assign beat_fire  = beat_valid && beat_ready;

  assign tb_load_beat = beat_fire && !current_drop;
  assign tb_load_seal = current_valid && current_seal && tb_space;

  // Take the last beat of a unit without the window check. The check holds
  // only beat 0, so beat_take equals beat_fire wherever unit_end is set, and
  // the job and stripe steps stay off the window lookup.
  assign beat_take    = beat_valid && current_valid && !current_seal && (current_drop || tb_space);
  assign unit_end     = current_beat == 8'hFF;
  assign last_beat    = current_last_unit && unit_end;
  assign stripe_step  = beat_take && unit_end && current_unit == 4'(DATA_UNITS - 1);
  assign current_done = tb_load_seal || (beat_take && last_beat);
  assign pop          = queue_count != 2'd0 && (!current_valid || current_done);

  // Look up the window of the next cycle's stripe a cycle ahead. A window
  // entry is taken only by this unit's own opening, after its check has
  // passed, so the registered copy can lag only on a release, which then
  // holds the first beat one more cycle.
  logic window_open_head;
  logic window_open_step;
  logic window_open_same;

  assign window_open_head = window_free[{head.slot, head.stripe[1:0]}];
  assign window_open_step = window_free[{current_slot, current_stripe[1:0] + 2'd1}];
  assign window_open_same = window_free[{current_slot, current_stripe[1:0]}];

  always_ff @(posedge clk) begin
    if (pop)
      window_open <= window_open_head;
    else if (stripe_step)
      window_open <= window_open_step;
    else
      window_open <= window_open_same;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      current_valid <= 1'b0;
    else if (pop)
      current_valid <= 1'b1;
    else if (current_done)
      current_valid <= 1'b0;
  end

  // Track stripe end offsets

  // Prepare the clamped end of the following stripe two cycles ahead. A stripe
  // lasts at least 256 cycles, so these registers have settled before use.
  logic [OFFSET_W:0]   stripe_end;
  logic [OFFSET_W:0]   end_plus;
  logic [OFFSET_W-1:0] end_next;
  logic [OFFSET_W-1:0] open_end_now;
  logic [OFFSET_W-1:0] head_end;

  always_ff @(posedge clk) begin
    end_plus <= stripe_end + (OFFSET_W + 1)'(DATA_UNITS);
    end_next <= end_plus > {1'b0, current_capacity} ? current_capacity : end_plus[OFFSET_W-1:0];
  end

  // Clamp the first stripe end
  assign head_end = head.stripe_end > {1'b0, head.capacity} ? head.capacity : head.stripe_end[OFFSET_W-1:0];

  // Count beats, units and stripes

  logic count_clk;

  zae_clock_gate count_gate (
    .clk     (clk),
    .enable  (pop || beat_fire),
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (pop) begin
      current_stripe    <= head.stripe;
      current_unit      <= head.unit;
      current_beat      <= '0;
      current_left      <= head.units;
      current_last_unit <= head.units == 7'd1;
      current_framing   <= 1'b0;
      stripe_end        <= head.stripe_end;
      open_end_now      <= head_end;
    end else begin
      current_beat    <= current_beat + 8'd1;
      current_framing <= current_framing || (beat_last != last_beat);
      if (unit_end) begin
        current_left      <= current_left - 7'd1;
        current_last_unit <= current_left == 7'd2;
        if (current_unit == 4'(DATA_UNITS - 1)) begin
          current_unit   <= 4'd0;
          current_stripe <= current_stripe + STRIPE_W'(1);
          stripe_end     <= end_plus;
          open_end_now   <= end_next;
        end else begin
          current_unit <= current_unit + 4'd1;
        end
      end
    end
  end

  // Register tagged beats

  logic tb_clk;
  logic tb_data_clk;

  zae_clock_gate tb_gate (
    .clk     (clk),
    .enable  (tb_load_beat || tb_load_seal),
    .test_en (scan_en),
    .gclk    (tb_clk)
  );

  zae_clock_gate tb_data_gate (
    .clk     (clk),
    .enable  (tb_load_beat),
    .test_en (scan_en),
    .gclk    (tb_data_clk)
  );

  // Give a seal token the parity channel of its stripe, and its count of
  // data units in tb_unit.
  always_ff @(posedge tb_clk) begin
    tb_seal   <= current_seal;
    tb_slot   <= current_slot;
    tb_zone   <= current_zone;
    tb_stripe <= current_stripe;
    tb_unit   <= current_unit;
    if (current_seal) begin
      tb_beat       <= '0;
      tb_channel    <= current_stripe[1:0];
      tb_stripe_end <= 1'b0;
    end else begin
      tb_beat       <= current_beat;
      tb_channel    <= current_stripe[1:0] + current_unit[1:0] + 2'd1;
      tb_stripe_end <= current_unit == 4'(DATA_UNITS - 1) && unit_end;
    end
  end

  always_ff @(posedge tb_data_clk) begin
    tb_data <= beat_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tb_valid <= 1'b0;
    else if (tb_load_beat || tb_load_seal)
      tb_valid <= 1'b1;
    else if (tb_ready)
      tb_valid <= 1'b0;
  end

  // Announce stripe openings

  logic open_fire;
  logic open_clk;

  assign open_fire = tb_load_beat && current_unit == 4'd0 && current_beat == 8'd0;

  zae_clock_gate open_gate (
    .clk     (clk),
    .enable  (open_fire),
    .test_en (scan_en),
    .gclk    (open_clk)
  );

  always_ff @(posedge open_clk) begin
    open_slot   <= current_slot;
    open_stripe <= current_stripe;
    open_end    <= open_end_now;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      open_valid <= 1'b0;
    else
      open_valid <= open_fire;
  end

  // Write ring entries

  logic ring_fire;
  logic ring_clk;

  assign ring_fire = (tb_load_beat && last_beat) || (tb_load_seal && current_ring);

  zae_clock_gate ring_gate (
    .clk     (clk),
    .enable  (ring_fire),
    .test_en (scan_en),
    .gclk    (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    ring_wr_slot <= current_slot;
    if (current_seal)
      ring_wr_entry <= {10'd0, current_zone, current_op, 1'b0, current_tag, 7'd0, current_start};
    else
      ring_wr_entry <= {10'd0, current_zone, current_op, current_framing || !beat_last, current_tag,
                        current_units, current_start};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ring_wr_valid <= 1'b0;
    else
      ring_wr_valid <= ring_fire;
  end

endmodule

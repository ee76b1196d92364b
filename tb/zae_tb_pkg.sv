// Langen-ZAE testbench scoreboard

`timescale 1ns/1ps

package zae_tb_pkg;

  typedef bit [27:0] unit_key_t;
  typedef bit [23:0] stripe_key_t;

  localparam int UNIT_BEATS = 256;
  localparam int DATA_UNITS = 15;
  localparam int PARITY_UNIT = 15;
  localparam int MAX_ERRORS = 20;

  // channel drive delay after the rising edge, and ch_clk high time
  localparam realtime CHANNEL_DRIVE_DELAY = 5.5;
  localparam real CH_CLK_HIGH_FRACTION = 0.45;

  // errors
  int unsigned error_count = 0;

  function automatic void bench_error(string message);
    error_count++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (error_count >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // random numbers
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // data pattern of a unit
  function automatic logic [31:0] data_word(logic [31:0] lba, int beat, int word);
    return lba * 32'h9E37_79B1 + 32'(beat) * 32'h85EB_CA77 + 32'(word) * 32'hC2B2_AE3D + 32'h27D4_EB2F;
  endfunction

  function automatic logic [127:0] data_beat(logic [31:0] lba, int beat);
    logic [127:0] value;
    for (int k = 0; k < 4; k++) value[32*k +: 32] = data_word(lba, beat, k);
    return value;
  endfunction

  // die and channel of a unit
  function automatic int unit_die(int stripe, int unit);
    int parity_die;
    parity_die = stripe % 16;
    if (unit == PARITY_UNIT) return parity_die;
    return (parity_die + 1 + unit) % 16;
  endfunction

  function automatic int unit_channel(int stripe, int unit);
    return unit_die(stripe, unit) % 4;
  endfunction

  function automatic unit_key_t unit_key(int zone, int stripe, int unit);
    return {4'(zone), 20'(stripe), 4'(unit)};
  endfunction

  function automatic stripe_key_t stripe_key(int zone, int stripe);
    return {4'(zone), 20'(stripe)};
  endfunction

  function automatic string describe(bit [29:0] descriptor);
    return $sformatf("zone %0d stripe %0d unit %0d gen %0d",
                     descriptor[3:0], descriptor[23:4], descriptor[27:24], descriptor[29:28]);
  endfunction

  // what was appended and what came back
  logic [31:0] unit_lba [unit_key_t];
  bit unit_seen [unit_key_t];
  bit unit_acked [unit_key_t];
  int unit_arrival [unit_key_t];
  bit unit_must_ack [unit_key_t];
  byte stripe_state [stripe_key_t];
  realtime stripe_ack_time [stripe_key_t];

  localparam byte STRIPE_FAILED = 8'h01;
  localparam byte STRIPE_MAY_FAIL = 8'h02;

  // channel controller behaviour
  bit unit_fail [unit_key_t];
  bit unit_hold [unit_key_t];
  bit unit_hold_current [unit_key_t];
  bit hold_every_ack = 0;
  bit hold_old_acks = 0;
  bit hold_old_channel [4] = '{0, 0, 0, 0};
  bit hold_new_acks = 0;
  bit channel_stall [4] = '{0, 0, 0, 0};
  int stall_at_beat [4] = '{-1, -1, -1, -1};
  int channel_ready_percent = 100;
  int ack_delay_min = 1;
  int ack_delay_max = 16;
  bit [31:0] stray_ack [4][$];
  int channel_beat [4] = '{-1, -1, -1, -1};
  bit channel_busy [4] = '{0, 0, 0, 0};
  int channel_owed [4] = '{0, 0, 0, 0};
  int units_received = 0;
  int acks_taken = 0;
  int stray_taken = 0;

  // generation as the channels should stamp it
  bit [1:0] current_gen = 0;
  bit [1:0] previous_gen = 0;
  bit core_reset_active = 0;
  int core_reset_count = 0;
  bit core_started = 0;

  // ready cycles that a unit cut by a core reset may wait for its abort beat
  localparam int ABORT_WAIT_CYCLES = 64;

  // units and parity folds of a replayed case
  bit log_units = 0;
  bit [31:0] logged_tuser [$];
  int logged_channel [$];
  logic [31:0] parity_fold [stripe_key_t];

  function automatic void clear_zone(int zone);
    unit_key_t units [$];
    stripe_key_t stripes [$];
    foreach (unit_lba[key]) if (key[27:24] == 4'(zone)) units.push_back(key);
    foreach (unit_seen[key]) if (key[27:24] == 4'(zone)) units.push_back(key);
    foreach (unit_acked[key]) if (key[27:24] == 4'(zone)) units.push_back(key);
    foreach (unit_arrival[key]) if (key[27:24] == 4'(zone)) units.push_back(key);
    foreach (unit_must_ack[key]) if (key[27:24] == 4'(zone)) units.push_back(key);
    foreach (units[i]) begin
      unit_lba.delete(units[i]);
      unit_seen.delete(units[i]);
      unit_acked.delete(units[i]);
      unit_arrival.delete(units[i]);
      unit_must_ack.delete(units[i]);
    end
    foreach (stripe_state[key]) if (key[23:20] == 4'(zone)) stripes.push_back(key);
    foreach (stripe_ack_time[key]) if (key[23:20] == 4'(zone)) stripes.push_back(key);
    foreach (stripes[i]) begin
      stripe_state.delete(stripes[i]);
      stripe_ack_time.delete(stripes[i]);
    end
  endfunction

  function automatic void clear_all();
    unit_lba.delete();
    unit_seen.delete();
    unit_acked.delete();
    unit_arrival.delete();
    unit_must_ack.delete();
    stripe_state.delete();
    stripe_ack_time.delete();
  endfunction

  function automatic void mark_stripe(int zone, int stripe, byte flag);
    stripe_key_t key;
    key = stripe_key(zone, stripe);
    if (stripe_state.exists(key)) stripe_state[key] |= flag;
    else stripe_state[key] = flag;
  endfunction

  function automatic byte stripe_flags(int zone, int stripe);
    stripe_key_t key;
    key = stripe_key(zone, stripe);
    if (stripe_state.exists(key)) return stripe_state[key];
    return 0;
  endfunction

  // a stripe is acknowledged when its parity and every appended unit are
  function automatic bit stripe_acked(int zone, int stripe);
    if (!unit_acked.exists(unit_key(zone, stripe, PARITY_UNIT))) return 0;
    for (int u = 0; u < DATA_UNITS; u++) begin
      if (unit_lba.exists(unit_key(zone, stripe, u)) && !unit_acked.exists(unit_key(zone, stripe, u)))
        return 0;
    end
    return 1;
  endfunction

endpackage

// Langen-ZAE channel controller model

`timescale 1ns/1ps

module zae_tb_channel
  import zae_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic         ch_clk,
  input  logic         ch_rst_n,
  input  logic [127:0] tdata,
  input  logic         tvalid,
  output logic         tready,
  input  logic         tlast,
  input  logic [31:0]  tuser,
  output logic [31:0]  ack_tdata,
  output logic         ack_tvalid,
  input  logic         ack_tready
);

  typedef struct {
    bit [29:0] descriptor;
    bit        fail;
    longint    due;
    int        epoch;
  } owed_t;

  owed_t owed [$];
  owed_t offered;
  bit offered_stray;

  longint cycle = 0;
  bit in_reset = 0;
  bit started = 0;

  // outputs as registered, before the drive delay
  logic tready_q = 0;
  logic ack_tvalid_q = 0;
  logic [31:0] ack_tdata_q = 0;
  logic [31:0] ack_word;
  bit offering = 0;

  // unit in progress
  bit in_unit = 0;
  bit [29:0] unit_descriptor;
  int unit_beat;
  int unit_epoch;
  int unit_reset_count;
  int offer_reset_count;
  longint offer_cycle;
  int reset_seen_count = 0;
  longint reset_cycle = -100;
  int abort_wait;
  bit unit_stale;
  bit unit_known;
  bit unit_judged;
  bit offer_judged;
  longint judge_cycle = 0;
  bit unit_parity;
  logic [31:0] unit_lba_now;
  logic [31:0] parity_lba [$];
  logic [31:0] fold;

  // last offered beat, for the withdrawal check
  bit last_offered = 0;
  logic [127:0] last_data;
  logic [31:0] last_user;
  bit last_last;

  function automatic logic [127:0] expected_beat(int beat);
    logic [127:0] value;
    if (!unit_parity) return data_beat(unit_lba_now, beat);
    value = '0;
    foreach (parity_lba[i]) value ^= data_beat(parity_lba[i], beat);
    return value;
  endfunction

  function automatic bit held(owed_t entry);
    unit_key_t key;
    key = unit_key(entry.descriptor[3:0], entry.descriptor[23:4], entry.descriptor[27:24]);
    if (hold_every_ack) return 1;
    if (unit_hold.exists(key)) return 1;
    if (entry.epoch == core_reset_count && unit_hold_current.exists(key)) return 1;
    if (entry.epoch == core_reset_count) return hold_new_acks;
    return hold_old_acks || hold_old_channel[CHANNEL];
  endfunction

  // fail what a channel reset cuts or leaves unacknowledged
  function automatic void fail_on_reset();
    foreach (owed[i]) begin
      if (owed[i].epoch == core_reset_count) mark_stripe(owed[i].descriptor[3:0], owed[i].descriptor[23:4], STRIPE_FAILED);
    end
    if (offering && !offered_stray && offered.epoch == core_reset_count)
      mark_stripe(offered.descriptor[3:0], offered.descriptor[23:4], STRIPE_FAILED);
    if (in_unit && unit_epoch == core_reset_count)
      mark_stripe(unit_descriptor[3:0], unit_descriptor[23:4], STRIPE_FAILED);
  endfunction

  function automatic void start_unit();
    int zone;
    int stripe;
    int unit;
    bit [1:0] gen;
    unit_key_t key;

    unit_descriptor = tuser[29:0];
    zone = tuser[3:0];
    stripe = tuser[23:4];
    unit = tuser[27:24];
    gen = tuser[29:28];
    in_unit = 1;
    unit_beat = 0;
    unit_reset_count = core_reset_count;
    unit_stale = 0;
    unit_parity = (unit == PARITY_UNIT);
    unit_known = 1;
    unit_judged = offer_judged;
    abort_wait = 0;
    fold = 0;

    // frame a unit from the core side's power-on state, and judge nothing else
    if (!unit_judged) begin
      unit_epoch = -1;
      unit_known = 0;
      return;
    end

    // check generation
    // A first beat offered before a core reset cannot be withdrawn, so it can
    // still be taken after the reset with the old generation.
    if (gen == current_gen) unit_epoch = core_reset_count;
    else if (core_reset_active && gen == previous_gen) begin
      unit_epoch = -1;
      unit_reset_count = core_reset_count - 1;
    end
    else if (offer_reset_count != core_reset_count && gen == previous_gen) begin
      unit_epoch = -1;
      unit_reset_count = offer_reset_count;
      unit_stale = 1;
    end
    else begin
      bench_error($sformatf("ch%0d: unit %s has generation %0d, expected %0d",
                            CHANNEL, describe(unit_descriptor), gen, current_gen));
      unit_epoch = -1;
    end

    // check no unit of this generation is still owed from before a core reset
    foreach (owed[i]) begin
      if (unit_epoch >= 0 && owed[i].descriptor[29:28] == gen && owed[i].epoch != unit_epoch)
        bench_error($sformatf("ch%0d: unit %s started while %s of an earlier reset is unacknowledged",
                              CHANNEL, describe(unit_descriptor), describe(owed[i].descriptor)));
    end

    // an acknowledgment offered but not yet taken is still owed
    if (unit_epoch >= 0 && offering && !offered_stray && offered.descriptor[29:28] == gen && offered.epoch != unit_epoch)
      bench_error($sformatf("ch%0d: unit %s started while %s of an earlier reset is offered and not taken",
                            CHANNEL, describe(unit_descriptor), describe(offered.descriptor)));

    // check die mapping
    if (unit_channel(stripe, unit) != CHANNEL)
      bench_error($sformatf("ch%0d: unit %s belongs on channel %0d (die %0d)",
                            CHANNEL, describe(unit_descriptor), unit_channel(stripe, unit), unit_die(stripe, unit)));

    // find what was appended, which a core reset has cleared for a stale unit
    if (unit_stale) unit_known = 0;
    else if (unit_parity) begin
      parity_lba.delete();
      for (int u = 0; u < DATA_UNITS; u++) begin
        key = unit_key(zone, stripe, u);
        if (unit_lba.exists(key)) parity_lba.push_back(unit_lba[key]);
      end
      if (parity_lba.size() == 0) begin
        bench_error($sformatf("ch%0d: parity %s of a stripe with no appended data", CHANNEL, describe(unit_descriptor)));
        unit_known = 0;
      end
    end else begin
      key = unit_key(zone, stripe, unit);
      if (unit_lba.exists(key)) unit_lba_now = unit_lba[key];
      else begin
        bench_error($sformatf("ch%0d: unit %s was never appended", CHANNEL, describe(unit_descriptor)));
        unit_known = 0;
      end
    end

    if (unit_epoch == core_reset_count) unit_arrival[unit_key(zone, stripe, unit)] = CHANNEL;

    if (log_units) begin
      logged_tuser.push_back(tuser);
      logged_channel.push_back(CHANNEL);
    end
  endfunction

  function automatic void take_beat();
    logic [127:0] expected;

    // first beat opens a unit
    if (!in_unit) begin
      if (!tuser[31]) begin
        if (offer_judged) bench_error($sformatf("ch%0d: beat of %s without a first beat", CHANNEL, describe(tuser[29:0])));
        return;
      end
      if (tuser[30]) bench_error($sformatf("ch%0d: abort beat opens %s", CHANNEL, describe(tuser[29:0])));
      start_unit();
    end else begin
      unit_beat++;
      if (tuser[31] && unit_judged)
        bench_error($sformatf("ch%0d: first beat of %s inside %s at beat %0d",
                              CHANNEL, describe(tuser[29:0]), describe(unit_descriptor), unit_beat));
      if (tuser[29:0] != unit_descriptor && unit_judged)
        bench_error($sformatf("ch%0d: descriptor changed from %s to %s at beat %0d",
                              CHANNEL, describe(unit_descriptor), describe(tuser[29:0]), unit_beat));
      if (unit_stale && !tuser[30])
        bench_error($sformatf("ch%0d: %s offered before a core reset goes on past its first beat",
                              CHANNEL, describe(unit_descriptor)));

      // Only a beat offered before the reset reached the channel side may
      // follow a core reset, and the abort beat after it.
      if (!unit_stale && !tuser[30] && unit_reset_count != core_reset_count && offer_cycle > reset_cycle + 4)
        bench_error($sformatf("ch%0d: %s goes on at beat %0d after a core reset",
                              CHANNEL, describe(unit_descriptor), unit_beat));
    end
    channel_beat[CHANNEL] = unit_beat;
    channel_busy[CHANNEL] = 1;

    // abort beat ends a unit cut by a core reset
    if (tuser[30]) begin
      if (!tlast) bench_error($sformatf("ch%0d: abort beat of %s without tlast", CHANNEL, describe(unit_descriptor)));
      if (tdata != 0) bench_error($sformatf("ch%0d: abort beat of %s carries data", CHANNEL, describe(unit_descriptor)));
      if (!core_reset_active && unit_reset_count == core_reset_count)
        bench_error($sformatf("ch%0d: abort beat of %s without a core reset", CHANNEL, describe(unit_descriptor)));
      $display("ch%0d: %s aborted at beat %0d", CHANNEL, describe(unit_descriptor), unit_beat);
      in_unit = 0;
      channel_beat[CHANNEL] = -1;
      channel_busy[CHANNEL] = 0;
      return;
    end

    // check data and framing
    if (unit_known) begin
      expected = expected_beat(unit_beat);
      if (tdata != expected)
        bench_error($sformatf("ch%0d: %s beat %0d data %h, expected %h",
                              CHANNEL, describe(unit_descriptor), unit_beat, tdata, expected));
    end
    for (int k = 0; k < 4; k++) fold += tdata[32*k +: 32] * 32'(4 * unit_beat + k + 1);
    if (tlast != (unit_beat == UNIT_BEATS - 1) && unit_judged)
      bench_error($sformatf("ch%0d: %s tlast %0d at beat %0d", CHANNEL, describe(unit_descriptor), tlast, unit_beat));

    // complete unit is owed an acknowledgment
    if (unit_judged ? unit_beat == UNIT_BEATS - 1 : tlast) begin
      unit_key_t key;
      owed_t entry;
      key = unit_key(unit_descriptor[3:0], unit_descriptor[23:4], unit_descriptor[27:24]);
      if (unit_epoch == core_reset_count) begin
        if (unit_seen.exists(key)) bench_error($sformatf("ch%0d: %s received twice", CHANNEL, describe(unit_descriptor)));
        unit_seen[key] = 1;
      end
      if (unit_parity && log_units) parity_fold[stripe_key(unit_descriptor[3:0], unit_descriptor[23:4])] = fold;
      entry.descriptor = unit_descriptor;
      entry.fail = unit_fail.exists(key);
      entry.due = cycle + longint'(random_range(ack_delay_min, ack_delay_max));
      entry.epoch = unit_epoch;
      owed.push_back(entry);
      units_received++;
      in_unit = 0;
      channel_beat[CHANNEL] = -1;
      channel_busy[CHANNEL] = 0;
    end
  endfunction

  function automatic void take_ack();
    unit_key_t key;
    stripe_key_t stripe_id;
    acks_taken++;
    if (offered_stray) begin
      stray_taken++;
      return;
    end
    key = unit_key(offered.descriptor[3:0], offered.descriptor[23:4], offered.descriptor[27:24]);
    stripe_id = stripe_key(offered.descriptor[3:0], offered.descriptor[23:4]);
    if (offered.epoch != core_reset_count) return;
    unit_acked[key] = 1;
    stripe_ack_time[stripe_id] = $realtime;
    if (offered.fail) mark_stripe(offered.descriptor[3:0], offered.descriptor[23:4], STRIPE_FAILED);
  endfunction

  // pick the next acknowledgment that is due and not held
  function automatic bit next_ack(output logic [31:0] word);
    if (stray_ack[CHANNEL].size() > 0) begin
      offered_stray = 1;
      word = stray_ack[CHANNEL].pop_front();
      return 1;
    end
    foreach (owed[i]) begin
      if (owed[i].due <= cycle && !held(owed[i])) begin
        offered = owed[i];
        offered_stray = 0;
        owed.delete(i);
        word = {1'b0, offered.fail, offered.descriptor};
        return 1;
      end
    end
    word = 0;
    return 0;
  endfunction

  always @(posedge ch_clk or negedge ch_rst_n) begin
    if (!ch_rst_n) begin
      if (!in_reset) begin
        fail_on_reset();
        if (in_unit) $display("ch%0d: %s cut by channel reset at beat %0d", CHANNEL, describe(unit_descriptor), unit_beat);
        owed.delete();
        in_unit = 0;
        in_reset = 1;
        channel_beat[CHANNEL] = -1;
        channel_busy[CHANNEL] = 0;
        channel_owed[CHANNEL] = 0;
      end
      tready_q <= 0;
      offering = 0;
      ack_tvalid_q <= 0;
      ack_tdata_q <= 0;
      last_offered = 0;
      started = 1;
    end else if (!started) begin
      // Judge nothing before the first channel reset, since the channel
      // side holds its power-on state until then
      tready_q <= 0;
      ack_tvalid_q <= 0;
    end else begin
      in_reset = 0;
      cycle++;
      if (reset_seen_count != core_reset_count) begin
        reset_seen_count = core_reset_count;
        reset_cycle = cycle;
      end

      // check no beat is withdrawn
      if (last_offered) begin
        if (!tvalid)
          bench_error($sformatf("ch%0d: beat withdrawn", CHANNEL));
        else if (tdata != last_data || tuser != last_user || tlast != last_last)
          bench_error($sformatf("ch%0d: beat changed while stalled", CHANNEL));
      end

      // Judge beats from a few cycles after the core side's first reset
      // has reached the channel side.
      if (!core_started) judge_cycle = cycle + 4;
      if (tvalid && !last_offered) begin
        offer_reset_count = core_reset_count;
        offer_cycle = cycle;
        offer_judged = core_started && cycle > judge_cycle;
      end
      if (tvalid && tready_q) begin
        take_beat();

        // stall once the unit has the asked number of beats
        if (in_unit && stall_at_beat[CHANNEL] == unit_beat + 1) begin
          channel_stall[CHANNEL] = 1;
          stall_at_beat[CHANNEL] = -1;
        end
      end

      // check a unit cut by a core reset gets its abort beat once ready
      if (in_unit && unit_reset_count != core_reset_count && cycle > reset_cycle + 4 && tready_q) begin
        abort_wait++;
        if (abort_wait == ABORT_WAIT_CYCLES)
          bench_error($sformatf("ch%0d: %s cut by a core reset at beat %0d has no abort beat after %0d ready cycles",
                                CHANNEL, describe(unit_descriptor), unit_beat, ABORT_WAIT_CYCLES));
      end

      last_offered = tvalid && !tready_q;
      last_data = tdata;
      last_user = tuser;
      last_last = tlast;

      // acknowledgments
      if (ack_tvalid_q && ack_tready) begin
        take_ack();
        offering = 0;
      end
      if (!offering) begin
        offering = next_ack(ack_word);
        ack_tvalid_q <= offering;
        ack_tdata_q <= ack_word;
      end
      channel_owed[CHANNEL] = owed.size() + (offering ? 1 : 0);

      // ready for the next beat
      if (channel_stall[CHANNEL]) tready_q <= 0;
      else if (channel_ready_percent >= 100) tready_q <= 1;
      else tready_q <= random_percent(channel_ready_percent);
    end
  end

  // Drive the outputs at the end of the east input budget, later than the
  // falling edge of ch_clk. A reset clears them at once.
  always @(posedge ch_clk) begin
    #(CHANNEL_DRIVE_DELAY);
    tready <= tready_q && ch_rst_n;
    ack_tvalid <= ack_tvalid_q && ch_rst_n;
    ack_tdata <= ack_tdata_q;
  end

  always @(negedge ch_rst_n) begin
    tready <= 0;
    ack_tvalid <= 0;
    ack_tdata <= 0;
  end

endmodule

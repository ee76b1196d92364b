// Langen-ZAE top-level testbench

`timescale 1ns/1ps

module zae_tb;

  import zae_pkg::*;
  import zae_tb_pkg::*;
  import zae_tb_host_pkg::*;

  // clocks and resets
  real core_period = 12.5;
  real ch_period = 11.764;
  real ch_phase = 0.0;
  real reset_length = 200.0;
  logic core_clk = 0;
  logic ch_clk = 0;
  logic core_rst_n = 0;
  logic ch_rst_n = 0;
  string test_name = "workload";
  string scenario = "";
  int unsigned seed = 1;
  string case_dir = "tests/cases";
  zae_tb_host host = new();

  // west ports
  logic [63:0]  cmd_tdata = 0;
  logic         cmd_tvalid = 0;
  logic         cmd_tready;
  logic [127:0] wdata_tdata = 0;
  logic         wdata_tvalid = 0;
  logic         wdata_tready;
  logic         wdata_tlast = 0;
  logic [63:0]  cpl_tdata;
  logic         cpl_tvalid;
  logic         cpl_tready = 0;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;

  // east ports
  logic [3:0][127:0] ch_tdata;
  logic [3:0]        ch_tvalid;
  logic [3:0]        ch_tready;
  logic [3:0]        ch_tlast;
  logic [3:0][31:0]  ch_tuser;
  logic [3:0][31:0]  ch_ack_tdata;
  logic [3:0]        ch_ack_tvalid;
  logic [3:0]        ch_ack_tready;

  zae dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cmd_tdata      (cmd_tdata),
    .cmd_tvalid     (cmd_tvalid),
    .cmd_tready     (cmd_tready),
    .wdata_tdata    (wdata_tdata),
    .wdata_tvalid   (wdata_tvalid),
    .wdata_tready   (wdata_tready),
    .wdata_tlast    (wdata_tlast),
    .cpl_tdata      (cpl_tdata),
    .cpl_tvalid     (cpl_tvalid),
    .cpl_tready     (cpl_tready),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ch_clk         (ch_clk),
    .ch_rst_n       (ch_rst_n),
    .ch0_tdata      (ch_tdata[0]),
    .ch0_tvalid     (ch_tvalid[0]),
    .ch0_tready     (ch_tready[0]),
    .ch0_tlast      (ch_tlast[0]),
    .ch0_tuser      (ch_tuser[0]),
    .ch0_ack_tdata  (ch_ack_tdata[0]),
    .ch0_ack_tvalid (ch_ack_tvalid[0]),
    .ch0_ack_tready (ch_ack_tready[0]),
    .ch1_tdata      (ch_tdata[1]),
    .ch1_tvalid     (ch_tvalid[1]),
    .ch1_tready     (ch_tready[1]),
    .ch1_tlast      (ch_tlast[1]),
    .ch1_tuser      (ch_tuser[1]),
    .ch1_ack_tdata  (ch_ack_tdata[1]),
    .ch1_ack_tvalid (ch_ack_tvalid[1]),
    .ch1_ack_tready (ch_ack_tready[1]),
    .ch2_tdata      (ch_tdata[2]),
    .ch2_tvalid     (ch_tvalid[2]),
    .ch2_tready     (ch_tready[2]),
    .ch2_tlast      (ch_tlast[2]),
    .ch2_tuser      (ch_tuser[2]),
    .ch2_ack_tdata  (ch_ack_tdata[2]),
    .ch2_ack_tvalid (ch_ack_tvalid[2]),
    .ch2_ack_tready (ch_ack_tready[2]),
    .ch3_tdata      (ch_tdata[3]),
    .ch3_tvalid     (ch_tvalid[3]),
    .ch3_tready     (ch_tready[3]),
    .ch3_tlast      (ch_tlast[3]),
    .ch3_tuser      (ch_tuser[3]),
    .ch3_ack_tdata  (ch_ack_tdata[3]),
    .ch3_ack_tvalid (ch_ack_tvalid[3]),
    .ch3_ack_tready (ch_ack_tready[3])
  );

  for (genvar c = 0; c < 4; c++) begin : channel
    zae_tb_channel #(.CHANNEL(c)) model (
      .ch_clk     (ch_clk),
      .ch_rst_n   (ch_rst_n),
      .tdata      (ch_tdata[c]),
      .tvalid     (ch_tvalid[c]),
      .tready     (ch_tready[c]),
      .tlast      (ch_tlast[c]),
      .tuser      (ch_tuser[c]),
      .ack_tdata  (ch_ack_tdata[c]),
      .ack_tvalid (ch_ack_tvalid[c]),
      .ack_tready (ch_ack_tready[c])
    );
  end

  // run setup and clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("period_ns=%f", core_period));
    random_seed(seed ^ test_name.len() * 32'h01000193);
    host.seed = seed;

    // release at once the reset that a power-up order asserts second
    if (test_name == "reset_core" || test_name == "reset_both") ch_rst_n = 1;
    else if (test_name == "reset_ch") core_rst_n = 1;

    ch_phase = real'(random_range(0, 11763)) / 1000.0;
    reset_length = 16.0 * ((core_period > ch_period) ? core_period : ch_period);
    $display("test %s seed %0d core period %0.3f ns ch phase %0.3f ns", test_name, seed, core_period, ch_phase);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // Keep ch_clk high for less than the channel drive delay, so that every
  // channel input changes while the clock is low.
  initial begin
    #(0.001);
    #(ch_phase);
    forever begin
      #(ch_period * (1.0 - CH_CLK_HIGH_FRACTION));
      ch_clk = 1;
      #(ch_period * CH_CLK_HIGH_FRACTION);
      ch_clk = 0;
    end
  end

  // host port behaviour
  int  cmd_gap_percent = 0;
  int  data_gap_percent = 0;
  int  cpl_ready_percent = 100;
  bit  cpl_block = 0;

  // counters
  longint core_cycle = 0;
  longint beats_accepted = 0;
  longint cmds_accepted = 0;
  longint cpls_taken = 0;
  longint mark_beats [$];
  longint mark_cycles [$];
  longint mark_beats_window [$];
  longint accept_cycle [logic [15:0]];
  longint complete_cycle [logic [15:0]];
  logic [63:0] complete_word [logic [15:0]];
  realtime complete_time [logic [15:0]];

  // command driver
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      host.cmd_queue.delete();
      cmd_tvalid <= 0;
    end else begin
      if (cmd_tvalid && cmd_tready) begin
        void'(host.cmd_queue.pop_front());
        cmds_accepted++;
        if (cmd_tdata[63:60] != 0) accept_cycle[cmd_tdata[15:0]] = core_cycle;
      end
      if (!cmd_tvalid || cmd_tready) begin
        if (host.cmd_queue.size() > 0 && !random_percent(cmd_gap_percent)) begin
          cmd_tvalid <= 1;
          cmd_tdata <= host.cmd_queue[0];
        end else begin
          cmd_tvalid <= 0;
        end
      end
    end
  end

  // data driver
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      host.data_queue.delete();
      host.data_beat_index = 0;
      wdata_tvalid <= 0;
      wdata_tlast <= 0;
    end else begin
      if (wdata_tvalid && wdata_tready) begin
        if (mark_beats.size() > 0 && beats_accepted == mark_beats[0]) begin
          mark_cycles.push_back(core_cycle);
          void'(mark_beats.pop_front());
        end
        beats_accepted++;
        host.data_beat_index++;
        if (host.data_beat_index == host.data_queue[0].units * UNIT_BEATS) begin
          void'(host.data_queue.pop_front());
          host.data_beat_index = 0;
        end
      end
      if (!wdata_tvalid || wdata_tready) begin
        if (host.data_queue.size() > 0 && !random_percent(data_gap_percent)) begin
          int total;
          total = host.data_queue[0].units * UNIT_BEATS;
          wdata_tvalid <= 1;
          wdata_tdata <= data_beat(host.data_queue[0].lba + 32'(host.data_beat_index / UNIT_BEATS), host.data_beat_index % UNIT_BEATS);
          case (host.data_queue[0].tlast_mode)
            TLAST_EARLY: wdata_tlast <= (host.data_beat_index == total - 2);
            TLAST_MISSING: wdata_tlast <= 0;
            default: wdata_tlast <= (host.data_beat_index == total - 1);
          endcase
        end else begin
          wdata_tvalid <= 0;
        end
      end
    end
  end

  // port monitors

  int core_reset_cycles = 0;
  bit cpl_offered = 0;
  logic [63:0] cpl_offered_word;

  always @(posedge core_clk) begin
    core_cycle++;

    // check nothing is taken or offered in reset
    if (!core_rst_n) begin
      core_started = 1;
      core_reset_cycles++;
      if (core_reset_cycles > 2 && (cmd_tready || wdata_tready || cpl_tvalid))
        bench_error($sformatf("core reset: cmd_tready %0d wdata_tready %0d cpl_tvalid %0d",
                              cmd_tready, wdata_tready, cpl_tvalid));
      cpl_offered = 0;
    end else if (core_started) begin
      core_reset_cycles = 0;
      if (cpl_offered && (!cpl_tvalid || cpl_tdata != cpl_offered_word))
        bench_error("completion withdrawn or changed while stalled");
      if (cpl_tvalid && cpl_tready) begin
        cpls_taken++;
        complete_cycle[cpl_tdata[15:0]] = core_cycle;
        complete_word[cpl_tdata[15:0]] = cpl_tdata;
        complete_time[cpl_tdata[15:0]] = $realtime;
        host.check_completion(cpl_tdata);
      end
      cpl_offered = cpl_tvalid && !cpl_tready;
      cpl_offered_word = cpl_tdata;
    end

    cpl_tready <= core_started && !cpl_block && random_percent(cpl_ready_percent);
  end

  int ch_reset_cycles = 0;
  int core_reset_ch_cycles = 0;
  bit ch_started = 0;

  // The channel side keeps its power-on state until its first reset, so the
  // core reset check waits for that reset.
  always @(posedge ch_clk) begin
    if (!ch_rst_n) ch_started = 1;
    if (!ch_rst_n) ch_reset_cycles++;
    else ch_reset_cycles = 0;
    if (!core_rst_n && ch_started) core_reset_ch_cycles++;
    else core_reset_ch_cycles = 0;

    if (ch_reset_cycles > 2 && (ch_tvalid != 0 || ch_ack_tready != 0))
      bench_error($sformatf("channel reset: tvalid %b ack_tready %b", ch_tvalid, ch_ack_tready));
    if (core_reset_ch_cycles > 4 && ch_ack_tready != 0)
      bench_error($sformatf("core reset: ack_tready %b", ch_ack_tready));
  end

  // generation and scoreboard across resets
  always @(negedge core_rst_n) begin
    core_started = 1;
    if (ch_rst_n) begin
      previous_gen = current_gen;
      current_gen = current_gen + 1;
    end
    core_reset_count++;
    core_reset_active = 1;
    host.clear_expectations();
    host.reset_zone_model();
  end

  always @(posedge core_rst_n) begin
    core_reset_active = 0;
    clear_all();
  end

  // stripes not yet safely acknowledged may fail at a channel reset
  always @(negedge ch_rst_n) begin
    if (core_rst_n) begin
      stripe_key_t stripes [$];
      foreach (unit_lba[key]) stripes.push_back(key[27:4]);
      foreach (stripes[i]) begin
        int zone;
        int stripe;
        zone = stripes[i][23:20];
        stripe = stripes[i][19:0];
        if (!stripe_acked(zone, stripe) || $realtime - stripe_ack_time[stripes[i]] < 40.0 * core_period)
          mark_stripe(zone, stripe, STRIPE_MAY_FAIL);
      end
    end
    current_gen = 0;
    previous_gen = 0;
  end

  // scenario helpers

  task automatic stop_fail(string message);
    if (scenario.len() > 0) message = {message, " in case ", scenario};
    bench_error(message);
    $display("state: cmd_tvalid %0d cmd_tready %0d wdata_tvalid %0d wdata_tready %0d cpl_tvalid %0d cpl_tready %0d",
             cmd_tvalid, cmd_tready, wdata_tvalid, wdata_tready, cpl_tvalid, cpl_tready);
    $display("state: ch_tvalid %b ch_tready %b", ch_tvalid, ch_tready);
    host.report(core_cycle);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ch_cycles(int count);
    repeat (count) @(posedge ch_clk);
  endtask

  task automatic wait_sent(int limit = 200000);
    int waited;
    waited = 0;
    while (host.cmd_queue.size() > 0 || host.data_queue.size() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) stop_fail("commands or data not taken");
    end
  endtask

  task automatic wait_idle(int limit = 200000);
    int waited;
    wait_sent(limit);
    waited = 0;
    while (host.expected_left() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) stop_fail("completions missing");
    end
  endtask

  task automatic wait_immediate(int limit);
    int waited;
    waited = 0;
    while (host.immediate_expect.size() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) stop_fail("immediate completions missing");
    end
  endtask

  task automatic wait_channels_quiet(int limit = 100000);
    int waited;
    waited = 0;
    while (channel_busy[0] || channel_busy[1] || channel_busy[2] || channel_busy[3] ||
           channel_owed[0] + channel_owed[1] + channel_owed[2] + channel_owed[3] > 0) begin
      @(posedge ch_clk);
      waited++;
      if (waited > limit) stop_fail("channels never went quiet");
    end
  endtask

  task automatic wait_unit_seen(int zone, int stripe, int unit, int limit = 100000);
    int waited;
    waited = 0;
    while (!unit_seen.exists(unit_key(zone, stripe, unit))) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) stop_fail($sformatf("zone %0d stripe %0d unit %0d never arrived", zone, stripe, unit));
    end
  endtask

  function automatic int rate_of(int first_mark);
    longint beats;
    longint cycles;
    beats = mark_beats_window[first_mark + 1] - mark_beats_window[first_mark] + 1;
    cycles = mark_cycles[first_mark + 1] - mark_cycles[first_mark] + 1;
    return int'(beats * 1000 / cycles);
  endfunction

  function automatic void add_window(longint first_beat, longint last_beat);
    mark_beats.push_back(first_beat);
    mark_beats.push_back(last_beat);
    mark_beats_window.push_back(first_beat);
    mark_beats_window.push_back(last_beat);
  endfunction

  function automatic void check_rate(string figure, int rate, int limit);
    $display("FIGURE %s %0d", figure, rate);
    if (rate < limit) bench_error($sformatf("%s is %0d, below %0d", figure, rate, limit));
  endfunction

  // commands may follow at once, after the reset bookkeeping has run
  task automatic core_reset_pulse();
    core_rst_n = 0;
    #(reset_length);
    core_rst_n = 1;
    #(0.01);
  endtask

  task automatic ch_reset_pulse();
    ch_rst_n = 0;
    #(reset_length);
    ch_rst_n = 1;
  endtask

  task automatic configure_zones(int first, int count);
    for (int z = first; z < first + count; z++) host.configure(z, host.zone_base_of(z), 22'h3F_FFFF);
  endtask

  task automatic random_appends(int first_zone, int zones, int count, int min_units, int max_units);
    for (int i = 0; i < count; i++) host.append(first_zone + random_range(0, zones - 1), random_range(min_units, max_units));
  endtask

  task automatic close_zones(int first, int count);
    for (int z = first; z < first + count; z++) host.close_zone(z);
  endtask

  // throughput runs

  task automatic run_rate(int zones, int window_stripes, string figure, int limit);
    longint zone_units [16];
    longint reach_start [16];
    longint reach_end [16];
    longint total_beats;
    longint first_beat;
    longint last_beat;
    int target_start;
    int target_end;
    bit more;
    int appends;

    appends = 0;
    $display("rate: %0d zones, window of %0d stripes per zone after the first", zones, window_stripes);
    configure_zones(0, zones);
    target_start = DATA_UNITS;
    target_end = DATA_UNITS * (1 + window_stripes);
    total_beats = beats_accepted;
    for (int z = 0; z < zones; z++) zone_units[z] = 0;

    // draw appends in random zone order, keeping the zones within 32 units of each other
    more = 1;
    while (more) begin
      int zone;
      int units;
      zone = random_range(0, zones - 1);
      while (zone_units[zone] > least_units(zone_units, zones) + 32) zone = (zone + 1) % zones;
      units = random_range(1, 64);
      for (int i = 0; i < units; i++) begin
        if (zone_units[zone] + i == target_start) reach_start[zone] = total_beats + i * UNIT_BEATS;
        if (zone_units[zone] + i == target_end) reach_end[zone] = total_beats + i * UNIT_BEATS;
      end
      host.append(zone, units);
      appends++;
      zone_units[zone] += units;
      total_beats += units * UNIT_BEATS;
      more = 0;
      for (int z = 0; z < zones; z++) if (zone_units[z] <= target_end + DATA_UNITS) more = 1;
    end
    first_beat = 0;
    last_beat = 0;
    for (int z = 0; z < zones; z++) begin
      if (reach_start[z] > first_beat) first_beat = reach_start[z];
      if (reach_end[z] > last_beat) last_beat = reach_end[z];
    end
    add_window(first_beat, last_beat);
    close_zones(0, zones);

    $display("rate: %0d appends queued, window from beat %0d to %0d", appends, first_beat, last_beat);
    wait_idle();
    check_rate(figure, rate_of(mark_beats_window.size() - 2), limit);
  endtask

  function automatic longint least_units(longint zone_units [16], int zones);
    longint least;
    least = zone_units[0];
    for (int z = 1; z < zones; z++) if (zone_units[z] < least) least = zone_units[z];
    return least;
  endfunction

  // Zone 0 ends each stripe just as zone 1's unit 14 wants the channel of
  // zone 0's parity. Commands and data are always offered.
  task automatic run_drain_channel_rate();
    longint first_count;
    longint window_start;
    longint window_beats;

    wait_idle();
    wait_channels_quiet();
    wait_cycles(200);
    $display("rate: zone 1 at offset 19, then 5-unit appends alternating zones 0 and 1");
    ack_delay_min = 2;
    ack_delay_max = 12;
    configure_zones(0, 2);
    host.append(1, 19);
    for (int i = 0; i < 14; i++) host.append(i % 2, 5);

    // count 16,000 cycles after a warm-up of 4,000 from the first beat
    first_count = beats_accepted;
    while (beats_accepted == first_count) @(posedge core_clk);
    wait_cycles(4000);
    window_start = beats_accepted;
    wait_cycles(16000);
    window_beats = beats_accepted - window_start;
    if (host.data_queue.size() == 0) bench_error("data ran out inside the rate window");
    $display("rate: %0d beats in 16,000 cycles", window_beats);
    check_rate("two_zone_drain_beats_per_kcycle", int'(window_beats * 1000 / 16000), 995);
    close_zones(0, 2);
    wait_idle();
  endtask

  task automatic run_lengths();
    int lengths [5] = '{1, 2, 4, 16, 64};
    for (int k = 0; k < 4; k++) begin
      int zone_a;
      int zone_b;
      int window_first;
      zone_a = 2 * k;
      zone_b = 2 * k + 1;
      window_first = mark_beats_window.size();
      host.configure(zone_a, host.zone_base_of(zone_a), 22'h3F_FFFF);
      host.configure(zone_b, host.zone_base_of(zone_b), 22'h3F_FFFF);

      // move zone B by k stripes and k units, using short closes to save data
      for (int i = 0; i < k; i++) begin
        host.append(zone_b, 1);
        host.close_zone(zone_b);
      end
      if (k > 0) host.append(zone_b, k);

      foreach (lengths[l]) begin
        int appends;
        longint first_beat;
        appends = (DATA_UNITS + lengths[l] - 1) / lengths[l];
        first_beat = beats_accepted + host.queued_beats();
        for (int i = 0; i < appends; i++) begin
          host.append(zone_a, lengths[l]);
          host.append(zone_b, lengths[l]);
        end
        add_window(first_beat, first_beat + 2 * appends * lengths[l] * UNIT_BEATS - 1);
      end
      host.close_zone(zone_a);
      host.close_zone(zone_b);
      $display("lengths: offset %0d queued", k);
      wait_idle();
      foreach (lengths[l])
        check_rate($sformatf("len%0d_off%0d_beats_per_kcycle", lengths[l], k), rate_of(window_first + 2 * l), 995);
    end
  endtask


  // checking runs

  task automatic run_backpressure();
    channel_ready_percent = 70;
    cpl_ready_percent = 60;
    cmd_gap_percent = 20;
    data_gap_percent = 15;
    ack_delay_min = 10;
    ack_delay_max = 600;
    configure_zones(0, 3);
    $display("backpressure: random appends on three zones");
    random_appends(0, 3, 12, 1, 16);
    host.close_zone(1);
    random_appends(0, 3, 6, 1, 12);
    host.finish_zone(2);
    random_appends(0, 2, 4, 1, 8);
    close_zones(0, 2);
    wait_idle();
    $display("backpressure: %0d beats, %0d completions", beats_accepted, cpls_taken);
  endtask

  // unit after a short close (S1)
  task automatic zone_ops_short_close();
    logic [31:0] base;
    logic [15:0] tag;
    logic [15:0] single_tags [6];
    unit_key_t key;

    scenario = "S1 short close";
    $display("zone_ops: seven units, close, one more unit");
    base = host.zone_base_of(6);
    host.configure(6, base, 1000);
    host.append(6, 7);
    host.close_zone(6);
    host.append(6, 1);
    tag = host.last_tag;
    host.close_zone(6);
    wait_idle();

    // check offset 15, stripe 1 unit 0, die 2
    key = unit_key(6, 1, 0);
    if (!complete_word.exists(tag) || complete_word[tag][47:16] != base + 32'd15)
      bench_error($sformatf("append after a short close has LBA %h, expected %h",
                            complete_word[tag][47:16], base + 32'd15));
    if (!unit_arrival.exists(key) || unit_arrival[key] != unit_channel(1, 0))
      bench_error($sformatf("append after a short close did not arrive as stripe 1 unit 0 on die %0d",
                            unit_die(1, 0)));
    for (int u = 7; u < DATA_UNITS; u++)
      if (unit_arrival.exists(unit_key(6, 0, u))) bench_error($sformatf("unit %0d of the short stripe 0 was sent", u));

    // close after every unit
    $display("zone_ops: close after every single unit");
    base = host.zone_base_of(7);
    host.configure(7, base, 1000);
    foreach (single_tags[i]) begin
      host.append(7, 1);
      single_tags[i] = host.last_tag;
      host.close_zone(7);
    end
    wait_idle();

    // check one stripe per unit
    foreach (single_tags[i]) begin
      key = unit_key(7, i, 0);
      if (!complete_word.exists(single_tags[i]) || complete_word[single_tags[i]][47:16] != base + 32'(DATA_UNITS * i))
        bench_error($sformatf("single-unit append %0d has LBA %h, expected %h",
                              i, complete_word[single_tags[i]][47:16], base + 32'(DATA_UNITS * i)));
      if (!unit_arrival.exists(key) || unit_arrival[key] != unit_channel(i, 0))
        bench_error($sformatf("single-unit append %0d did not arrive as stripe %0d unit 0 on die %0d",
                              i, i, unit_die(i, 0)));
      if (!unit_seen.exists(unit_key(7, i, PARITY_UNIT)))
        bench_error($sformatf("stripe %0d of zone 7 has no parity unit", i));
    end
    scenario = "";
  endtask

  // close of zones whose windows have drained while another zone opens a stripe
  task automatic zone_ops_drained_windows();
    logic [15:0] close_tags [3];

    scenario = "close after a drained window";
    wait_idle();
    wait_cycles(200);
    $display("zone_ops: zones 9 to 11 at offset 15, every stripe committed");
    for (int z = 8; z < 12; z++) host.configure(z, host.zone_base_of(z), 1000);
    for (int z = 9; z < 12; z++) host.append(z, 15);
    wait_idle();
    wait_cycles(50);

    // open zone 8 at stripe 0, then close the others on their stripe boundary
    $display("zone_ops: zone 8 opens stripe 0, zones 9 to 11 close at offset 15");
    host.append(8, 1);
    for (int z = 9; z < 12; z++) begin
      host.close_zone(z);
      close_tags[z - 9] = host.last_tag;
    end
    wait_sent();

    // check each close completes while zone 8 holds its open stripe
    foreach (close_tags[i]) begin
      int waited;
      waited = 0;
      while (!complete_cycle.exists(close_tags[i])) begin
        @(posedge core_clk);
        waited++;
        if (waited > 5000) stop_fail($sformatf("close of zone %0d never completed", 9 + i));
      end
      $display("zone_ops: close of zone %0d completed %0d cycles after it was taken",
               9 + i, complete_cycle[close_tags[i]] - accept_cycle[close_tags[i]]);
    end
    host.append(9, 2);
    host.close_zone(9);
    close_zones(10, 2);
    host.close_zone(8);
    wait_idle();
    scenario = "";
  endtask

  // two appends that fill their zones, queued behind appends still in flight
  task automatic zone_ops_fill_back_to_back();
    scenario = "two filling appends back to back";
    $display("zone_ops: zone 13 filled by 5 units and zone 14 by 22 units, one after the other");
    host.configure(12, host.zone_base_of(12), 1000);
    host.configure(13, host.zone_base_of(13), 5);
    host.configure(14, host.zone_base_of(14), 22);
    for (int i = 0; i < 3; i++) host.append(12, 2);
    host.append(13, 5);
    host.append(14, 22);
    host.append(13, 1);
    host.close_zone(14);
    host.close_zone(12);
    wait_idle();
    if (!unit_seen.exists(unit_key(13, 0, PARITY_UNIT))) bench_error("stripe 0 of zone 13 has no parity unit");
    if (!unit_seen.exists(unit_key(14, 1, PARITY_UNIT))) bench_error("stripe 1 of zone 14 has no parity unit");
    scenario = "";
  endtask

  task automatic run_zone_ops();
    configure_zones(0, 5);

    // implicit open, close with a partial stripe, reopen
    $display("zone_ops: close and reopen");
    host.append(0, 7);
    host.append(0, 3);
    host.close_zone(0);
    host.append(0, 5);
    host.append(0, 10);
    wait_idle();

    // finish with a partial stripe, then appends are refused
    $display("zone_ops: finish");
    host.append(1, 20);
    host.finish_zone(1);
    host.append(1, 1);
    host.finish_zone(1);
    host.close_zone(1);
    wait_idle();
    wait_cycles(200);

    // reconfigure zone 1 and configure zone 4 while zone 0 streams
    $display("zone_ops: configure during traffic");
    host.append(0, 40);
    host.configure(4, host.zone_base_of(4), 200);
    host.configure(1, host.zone_base_of(1) + 32'h10_0000, 300);
    host.append(1, 4);
    host.append(0, 5);
    host.close_zone(4);
    host.finish_zone(4);
    host.close_zone(1);
    host.close_zone(0);
    wait_idle();

    // capacity 4 mod 15 filled without a close
    $display("zone_ops: case capacity_4mod15, a zone of 19 units filled without a close");
    host.configure(2, host.zone_base_of(2), 19);
    host.append(2, 8);
    host.append(2, 7);
    host.append(2, 4);
    host.append(2, 1);
    wait_idle();

    // append after a close, close on a stripe boundary, reach the capacity by a close
    $display("zone_ops: close on a boundary and at the capacity");
    host.append(3, 3);
    host.close_zone(3);
    host.append(3, 2);
    host.append(3, 13);
    host.close_zone(3);
    host.close_zone(3);
    host.configure(5, host.zone_base_of(5), 30);
    host.append(5, 28);
    host.close_zone(5);
    host.append(5, 1);
    wait_idle();

    // zone 1 again, then finish an open zone
    host.append(1, 16);
    host.finish_zone(1);
    host.close_zone(0);
    wait_idle();

    zone_ops_short_close();
    zone_ops_drained_windows();
    zone_ops_fill_back_to_back();
  endtask

  task automatic wait_commands_stalled(int quiet_cycles, int limit);
    longint last_count;
    int quiet;
    int waited;
    last_count = cmds_accepted;
    quiet = 0;
    waited = 0;
    while (quiet < quiet_cycles) begin
      @(posedge core_clk);
      waited++;
      if (cmds_accepted != last_count || host.cmd_queue.size() == 0) quiet = 0;
      else quiet++;
      last_count = cmds_accepted;
      if (waited > limit) stop_fail("commands never stalled with cpl_tready held low");
    end
  endtask

  // close queued behind an append that finds no slot (S4)
  task automatic errors_close_behind_refused();
    logic [15:0] refused_tag;
    logic [15:0] close_tag;

    scenario = "S4 close behind a refused append";
    $display("errors: append to a fifth zone ahead of a close, four zones open");
    for (int z = 0; z < 3; z++) host.configure(z, host.zone_base_of(z) + 32'h0080_0000, 1000);
    hold_new_acks = 1;
    for (int z = 0; z < 4; z++) host.append(z, 3);
    host.append(4, 2);
    refused_tag = host.last_tag;
    host.close_zone(0);
    close_tag = host.last_tag;
    host.append(4, 2);
    close_zones(1, 4);

    // NO_SLOT must come while no slot can be returned
    wait_immediate(20000);
    $display("errors: NO_SLOT %0d cycles after its command was taken, every acknowledgment held",
             complete_cycle[refused_tag] - accept_cycle[refused_tag]);
    wait_cycles(200);
    if (complete_cycle.exists(close_tag)) bench_error("close of zone 0 completed before its stripe was acknowledged");
    hold_new_acks = 0;
    wait_idle(100000);
    if (complete_cycle[refused_tag] > complete_cycle[close_tag])
      bench_error("NO_SLOT completion came after the close behind it");
    scenario = "";
  endtask

  // errors queued behind a stalled completion port
  task automatic errors_blocked_port();
    logic [15:0] first_tag;
    int queued;

    scenario = "errors behind a stalled completion port";
    wait_idle();
    $display("errors: twelve zone state errors on zone 15 with cpl_tready low");
    cpl_block = 1;
    for (int i = 0; i < 6; i++) begin
      host.close_zone(15);
      if (i == 0) first_tag = host.last_tag;
      host.finish_zone(15);
    end
    queued = host.cmd_queue.size();
    wait_commands_stalled(300, 20000);
    $display("errors: %0d of %0d commands taken before cmd_tready stayed low", queued - host.cmd_queue.size(), queued);

    // check the first error is the one offered
    if (!cpl_tvalid || cpl_tdata[15:0] != first_tag)
      bench_error($sformatf("completion port offers %s with tvalid %0d, expected tag %h",
                            host.show_cpl(cpl_tdata), cpl_tvalid, first_tag));

    // release the port, the errors must follow in command order
    cpl_block = 0;
    wait_idle();
    scenario = "";
  endtask

  // a failed stripe in every slot, then new zones in the same slots
  task automatic errors_failed_slots();
    scenario = "failed stripes in every slot";
    wait_idle();
    wait_cycles(200);
    $display("errors: one failed unit in zones 0 to 3, each in its own slot");
    for (int z = 0; z < 4; z++) begin
      host.configure(z, host.zone_base_of(z) + 32'h0040_0000, 1000);
      unit_fail[unit_key(z, 0, 0)] = 1;
    end
    for (int z = 0; z < 4; z++) host.append(z, 1);
    close_zones(0, 4);
    wait_idle();
    wait_cycles(200);
    for (int z = 0; z < 4; z++) unit_fail.delete(unit_key(z, 0, 0));

    // the same slots and offsets must complete without a failure
    $display("errors: zones 4 to 7 write offsets 0 to 14 in the same slots");
    for (int z = 4; z < 8; z++) host.configure(z, host.zone_base_of(z) + 32'h0040_0000, 1000);
    for (int z = 4; z < 8; z++) host.append(z, 15);
    close_zones(4, 4);
    wait_idle();
    scenario = "";
  endtask

  task automatic run_errors();
    configure_zones(0, 6);

    // malformed commands
    $display("errors: malformed commands");
    host.host_command({4'h0, 4'h1, 40'b0, host.new_tag()}, 0, TLAST_NORMAL);
    host.host_command({4'h5, 4'h2, 40'b0, host.new_tag()}, 0, TLAST_NORMAL);
    host.host_command({4'hF, 4'h3, 40'b0, host.new_tag()}, 0, TLAST_NORMAL);
    host.host_command({OP_APPEND, 4'h0, 2'b01, 6'd0, 32'b0, host.new_tag()}, 0, TLAST_NORMAL);
    host.host_command({OP_APPEND, 4'h0, 2'b00, 6'd0, 32'h0000_0010, host.new_tag()}, 0, TLAST_NORMAL);
    host.host_command({OP_CONFIG, 4'h7, 2'b00, 22'd0, 16'b0, host.new_tag()}, {32'b0, 32'h1000}, TLAST_NORMAL);
    host.host_command({OP_CONFIG, 4'h7, 2'b00, 22'd50, 16'h0100, host.new_tag()}, {32'b0, 32'h1000}, TLAST_NORMAL);
    host.host_command({OP_CONFIG, 4'h7, 2'b00, 22'd50, 16'b0, host.new_tag()}, {32'h0000_0001, 32'h1000}, TLAST_NORMAL);
    host.host_command({OP_CLOSE, 4'h0, 40'h80_0000_0000, host.new_tag()}, 0, TLAST_NORMAL);
    host.host_command({OP_FINISH, 4'h0, 40'h00_0001_0000, host.new_tag()}, 0, TLAST_NORMAL);
    host.append(0, 2);
    host.close_zone(0);
    wait_idle();

    // zone state, overrun, busy
    $display("errors: unconfigured, full, overrun, busy");
    host.append(9, 3);
    host.close_zone(9);
    host.finish_zone(9);
    host.configure(6, host.zone_base_of(6), 20);
    host.append(6, 10);
    host.append(6, 11);
    host.configure(6, host.zone_base_of(6), 40);
    host.append(6, 10);
    host.append(6, 1);
    host.close_zone(6);
    wait_idle();

    // framing
    $display("errors: framing");
    host.append(1, 2, TLAST_EARLY);
    host.append(1, 1);
    host.append(1, 3, TLAST_MISSING);
    host.append(1, 1);
    host.close_zone(1);
    wait_idle();

    // failed programs
    $display("errors: failed programs");
    unit_fail[unit_key(2, 1, 3)] = 1;
    unit_fail[unit_key(2, 3, PARITY_UNIT)] = 1;
    for (int i = 0; i < 16; i++) host.append(2, 4);
    host.close_zone(2);
    wait_idle();

    // no free slot
    $display("errors: no free slot");
    for (int z = 7; z <= 11; z++) host.configure(z, host.zone_base_of(z), 1000);
    for (int z = 7; z <= 10; z++) host.append(z, 2);
    host.append(11, 3);
    wait_immediate(50000);
    host.close_zone(7);
    host.append(11, 3);
    close_zones(8, 4);
    wait_idle();
    errors_close_behind_refused();

    errors_blocked_port();

    // full completion ring
    $display("errors: full completion ring");
    host.configure(12, host.zone_base_of(12), 1000);
    wait_idle();
    cpl_block = 1;
    for (int i = 0; i < 70; i++) host.append(12, 1);
    host.close_zone(12);
    wait_commands_stalled(3000, 200000);
    $display("errors: commands wait with %0d queued, releasing cpl_tready", host.cmd_queue.size());
    cpl_block = 0;
    wait_idle();

    errors_failed_slots();
  endtask

  // drains queued behind a held channel (S2)
  task automatic review_drain_queue();
    int zone_c;
    int zone_b;
    int zone_a;
    unit_key_t next_unit;

    zone_c = 12;
    zone_b = 13;
    zone_a = 14;
    scenario = "S2 drains behind a held channel";
    $display("review: drains of stripes 0, 2 and 0 queued behind channel 0");
    for (int z = zone_c; z <= zone_a; z++) host.configure(z, host.zone_base_of(z), 1000);

    // bring every zone to unit 14 of its stripe while channel 0 runs
    host.append(zone_c, 14);
    host.append(zone_b, 44);
    host.append(zone_a, 14);
    wait_sent();
    wait_unit_seen(zone_b, 1, PARITY_UNIT);
    wait_unit_seen(zone_a, 0, DATA_UNITS - 2);
    wait_channels_quiet();

    // hold channel 0, finish the three stripes, then ask for zone A's next unit 0
    channel_stall[0] = 1;
    wait_ch_cycles(4);
    host.append(zone_c, 1);
    host.append(zone_b, 1);
    host.append(zone_a, 1);
    host.append(zone_a, 1);
    wait_unit_seen(zone_b, 2, DATA_UNITS - 1);
    wait_unit_seen(zone_a, 0, DATA_UNITS - 1);
    wait_cycles(3000);

    // check zone C's drain waits on channel 0 and zone A's unit 0 holds no channel
    if (!(ch_tvalid[0] && ch_tuser[0][31] && ch_tuser[0][27:24] == 4'(PARITY_UNIT) && ch_tuser[0][3:0] == 4'(zone_c)))
      bench_error($sformatf("zone %0d parity is not waiting on channel 0 (tvalid %0d, %s)",
                            zone_c, ch_tvalid[0], describe(ch_tuser[0][29:0])));
    next_unit = unit_key(zone_a, 1, 0);
    if (unit_arrival.exists(next_unit))
      bench_error($sformatf("zone %0d stripe 1 unit 0 took channel %0d before its own drain took channel 0",
                            zone_a, unit_channel(1, 0)));
    $display("review: channel 0 offers %s, zone %0d stripe 1 unit 0 not started, releasing at cycle %0d",
             describe(ch_tuser[0][29:0]), zone_a, core_cycle);
    channel_stall[0] = 0;
    host.close_zone(zone_c);
    host.close_zone(zone_b);
    host.close_zone(zone_a);
    wait_idle(100000);
    if (!unit_arrival.exists(next_unit)) bench_error($sformatf("zone %0d stripe 1 unit 0 never arrived", zone_a));
    scenario = "";
  endtask

  // stripe close to first completion at the ports (R4)
  function automatic void check_close_bound(logic [15:0] tag, int zone, int waiting, int stripe = 0);
    realtime latency;
    realtime bound;

    // Allow one channel period for the acknowledgment port register and three core periods
    // for its synchronizer, because the 7-cycle bound counts from the core side of the FIFO.
    latency = complete_time[tag] - stripe_ack_time[stripe_key(zone, stripe)];
    bound = (7 + 3 + waiting) * core_period + ch_period;
    $display("review: zone %0d stripe %0d completion %0.1f ns after its last acknowledgment, limit %0.1f ns",
             zone, stripe, latency, bound);
    if (latency > bound)
      bench_error($sformatf("zone %0d completion %0.1f ns after its stripe closed, limit %0.1f ns", zone, latency, bound));
  endfunction

  // four zones of single-unit stripes, with the window held full and then wrapped
  task automatic review_short_stripe_windows();
    scenario = "short stripes in full windows";
    wait_idle();
    wait_cycles(200);
    $display("review: five single-unit stripes in zones 0 to 3, parity of stripes 0 and 1 held");
    for (int z = 0; z < 4; z++) begin
      host.configure(z, host.zone_base_of(z) + 32'h0080_0000, 1000);
      unit_hold[unit_key(z, 0, PARITY_UNIT)] = 1;
      unit_hold[unit_key(z, 1, PARITY_UNIT)] = 1;
      unit_hold[unit_key(z, 4, 0)] = 1;
    end
    for (int s = 0; s < 5; s++) begin
      for (int z = 0; z < 4; z++) begin
        host.append(z, 1);
        host.close_zone(z);
      end
    end
    for (int z = 0; z < 4; z++) wait_unit_seen(z, 3, PARITY_UNIT);
    wait_cycles(300);

    // commit stripe 0, so that stripe 4 is sent while stripe 1 is the oldest
    $display("review: releasing the parity of stripe 0");
    for (int z = 0; z < 4; z++) unit_hold.delete(unit_key(z, 0, PARITY_UNIT));
    for (int z = 0; z < 4; z++) wait_unit_seen(z, 4, PARITY_UNIT);
    wait_cycles(300);

    // stripe 4 must wait for its held unit 0 once stripes 1 to 3 commit
    $display("review: releasing the parity of stripe 1, unit 0 of stripe 4 still held");
    for (int z = 0; z < 4; z++) unit_hold.delete(unit_key(z, 1, PARITY_UNIT));
    wait_cycles(600);
    for (int z = 0; z < 4; z++)
      if (host.ring_expect[z].size() != 2)
        bench_error($sformatf("zone %0d has %0d completions left while unit 0 of stripe 4 is held, expected 2",
                              z, host.ring_expect[z].size()));
    for (int z = 0; z < 4; z++) unit_hold.delete(unit_key(z, 4, 0));
    wait_idle();
    scenario = "";
  endtask

  task automatic run_review();
    logic [15:0] first_tag;
    logic [15:0] second_tag;

    // four acknowledgments of one stripe in one cycle
    $display("review: four acknowledgments of one stripe together");
    configure_zones(0, 4);
    hold_every_ack = 1;
    host.append(0, 15);
    first_tag = host.last_tag;
    wait_sent();
    wait_unit_seen(0, 0, PARITY_UNIT);
    wait_ch_cycles(20);
    @(negedge ch_clk);
    hold_every_ack = 0;
    wait_idle();
    check_close_bound(first_tag, 0, 0);

    // two zones whose stripes close one cycle apart
    $display("review: two stripes closing one cycle apart");
    for (int u = 0; u <= PARITY_UNIT; u++) unit_hold[unit_key(1, 0, u)] = 1;
    for (int u = 0; u <= PARITY_UNIT; u++) unit_hold[unit_key(2, 0, u)] = 1;
    host.append(1, 15);
    first_tag = host.last_tag;
    host.append(2, 15);
    second_tag = host.last_tag;
    wait_sent();
    wait_unit_seen(1, 0, PARITY_UNIT);
    wait_unit_seen(2, 0, PARITY_UNIT);
    for (int u = 0; u < PARITY_UNIT; u++) unit_hold.delete(unit_key(1, 0, u));
    for (int u = 0; u < DATA_UNITS - 1; u++) unit_hold.delete(unit_key(2, 0, u));
    unit_hold.delete(unit_key(2, 0, PARITY_UNIT));
    wait_ch_cycles(200);
    @(negedge ch_clk);
    unit_hold.delete(unit_key(1, 0, PARITY_UNIT));
    @(negedge ch_clk);
    unit_hold.delete(unit_key(2, 0, DATA_UNITS - 1));
    close_zones(0, 3);
    wait_idle();
    check_close_bound(first_tag, 1, 1);
    check_close_bound(second_tag, 2, 1);

    // two stripes of one zone closing in one cycle, parity of each held on its own channel
    $display("review: stripes 0 and 1 of one zone closing together");
    unit_hold[unit_key(3, 0, PARITY_UNIT)] = 1;
    unit_hold[unit_key(3, 1, PARITY_UNIT)] = 1;
    host.append(3, 2 * DATA_UNITS);
    first_tag = host.last_tag;
    host.close_zone(3);
    wait_sent();
    wait_unit_seen(3, 0, PARITY_UNIT);
    wait_unit_seen(3, 1, PARITY_UNIT);
    wait_ch_cycles(200);
    @(negedge ch_clk);
    unit_hold.delete(unit_key(3, 0, PARITY_UNIT));
    unit_hold.delete(unit_key(3, 1, PARITY_UNIT));
    wait_idle();
    if (stripe_ack_time[stripe_key(3, 0)] != stripe_ack_time[stripe_key(3, 1)])
      bench_error($sformatf("parity acknowledgments of zone 3 taken at %0.1f ns and %0.1f ns, expected together",
                            stripe_ack_time[stripe_key(3, 0)], stripe_ack_time[stripe_key(3, 1)]));
    check_close_bound(first_tag, 3, 0, 1);

    // slot reused by another zone at the same stripe number, old acknowledgments late
    $display("review: slot reuse with late acknowledgments");
    configure_zones(5, 5);
    for (int u = 0; u <= PARITY_UNIT; u++) unit_hold[unit_key(5, 0, u)] = 1;
    for (int u = 0; u <= PARITY_UNIT; u++) unit_hold[unit_key(9, 0, u)] = 1;
    host.append(5, 3);
    host.append(6, 1);
    host.append(7, 1);
    host.append(8, 1);
    host.close_zone(5);
    host.append(9, 3);
    wait_unit_seen(5, 0, PARITY_UNIT);
    wait_cycles(500);
    if (unit_seen.exists(unit_key(9, 0, 0))) bench_error("zone 9 started before a slot was free");
    for (int u = 0; u <= PARITY_UNIT; u++) unit_hold.delete(unit_key(5, 0, u));
    wait_unit_seen(9, 0, 2);
    for (int u = 0; u < 3; u++) stray_ack[unit_channel(0, u)].push_back({2'b00, 2'b00, 4'(u), 20'd0, 4'd5});
    stray_ack[unit_channel(0, PARITY_UNIT)].push_back({2'b00, 2'b00, 4'(PARITY_UNIT), 20'd0, 4'd5});
    host.close_zone(9);
    wait_unit_seen(9, 0, PARITY_UNIT);
    wait_cycles(400);
    for (int u = 0; u <= PARITY_UNIT; u++) unit_hold.delete(unit_key(9, 0, u));
    close_zones(6, 3);
    wait_idle();

    // a drain and another zone's unit on one channel
    $display("review: drain and data unit on one channel");
    host.configure(10, host.zone_base_of(10), 1000);
    host.configure(11, host.zone_base_of(11), 1000);
    host.append(10, 14);
    host.append(11, 3);
    host.append(10, 1);
    host.append(11, 4);
    wait_unit_seen(11, 0, 2);
    channel_stall[0] = 1;
    wait_cycles(600);
    channel_stall[0] = 0;
    host.append(10, 16);
    host.append(11, 13);
    host.close_zone(10);
    host.close_zone(11);
    wait_idle();

    review_drain_queue();
    review_short_stripe_windows();
  endtask

  // reset runs

  task automatic wait_ch_beat(int number, int beat, int limit = 100000);
    int waited;
    waited = 0;
    while (!(channel_beat[number] >= beat && channel_beat[number] < beat + 8)) begin
      @(posedge ch_clk);
      waited++;
      if (waited > limit) stop_fail($sformatf("channel %0d never reached beat %0d", number, beat));
    end
  endtask

  task automatic short_sequence(int zone, int units);
    host.configure(zone, host.zone_base_of(zone), 1000);
    host.append(zone, units);
    host.close_zone(zone);
    wait_idle();
  endtask

  function automatic int owed_count();
    return channel_owed[0] + channel_owed[1] + channel_owed[2] + channel_owed[3];
  endfunction

  // four core resets with units of one generation unacknowledged (S3)
  task automatic reset_core_generation_wrap(int generation);
    logic [31:0] base;
    longint received;

    scenario = $sformatf("S3 four core resets at generation %0d", generation);
    wait_idle();
    wait_channels_quiet();

    // step the generation to the one under test
    if (current_gen != generation) ch_reset_pulse();
    while (current_gen != generation) begin
      wait_cycles(20);
      core_reset_pulse();
    end
    $display("reset_core: six generation %0d units held over four core resets", generation);
    base = host.zone_base_of(4);
    hold_new_acks = 1;
    host.configure(4, base, 1000);
    host.append(4, 6);
    wait_sent();
    for (int u = 0; u < 6; u++) wait_unit_seen(4, 0, u);
    wait_ch_cycles(20);
    hold_old_acks = 1;
    for (int i = 0; i < 3; i++) begin
      wait_cycles(20);
      core_reset_pulse();
    end
    hold_new_acks = 0;

    // three resets on, the held generation is not in use and every channel starts at once
    $display("reset_core: generation %0d after three resets, units on every channel", current_gen);
    host.configure(9, host.zone_base_of(9), 1000);
    host.append(9, 4);
    host.close_zone(9);
    wait_idle(20000);
    if (owed_count() != 6) bench_error($sformatf("%0d of the six old units are unacknowledged, expected all", owed_count()));

    // fourth reset brings the held generation back
    wait_cycles(20);
    core_reset_pulse();
    if (current_gen != generation)
      bench_error($sformatf("generation is %0d after four core resets, expected %0d", current_gen, generation));
    if (owed_count() != 6) bench_error($sformatf("%0d of the six old units are unacknowledged, expected all", owed_count()));

    // same zone and stripe again, data acknowledgments held and parity free
    host.configure(4, base, 1000);
    host.append(4, 6);
    host.close_zone(4);
    for (int u = 0; u < 6; u++) unit_hold_current[unit_key(4, 0, u)] = 1;
    received = units_received;
    wait_cycles(1500);
    $display("reset_core: %0d units started while the old acknowledgments were held", units_received - received);
    if (units_received != received)
      bench_error($sformatf("%0d units started while generation %0d units of an earlier reset were unacknowledged",
                            units_received - received, generation));

    // return the old acknowledgments late, channel 2 last, they must close nothing
    $display("reset_core: releasing the old acknowledgments of channels 0, 1 and 3");
    hold_old_channel[2] = 1;
    hold_old_acks = 0;
    wait_unit_seen(4, 0, 0);
    wait_cycles(1000);
    if (unit_arrival.exists(unit_key(4, 0, 1)))
      bench_error("unit 1 started on channel 2 while its old acknowledgments were held");
    $display("reset_core: unit 0 sent on channel 1, releasing channel 2");
    hold_old_channel[2] = 0;
    for (int u = 0; u < 6; u++) wait_unit_seen(4, 0, u);
    wait_unit_seen(4, 0, PARITY_UNIT);
    wait_cycles(800);
    if (host.ring_expect[4].size() != 2)
      bench_error("zone 4 completed while its new data units were unacknowledged");
    for (int u = 0; u < 6; u++) unit_hold_current.delete(unit_key(4, 0, u));
    wait_idle();
    wait_channels_quiet();
    scenario = "";
  endtask

  // core reset then channel reset, old acknowledgments dropped by the controllers (S3)
  task automatic reset_core_then_channel();
    logic [31:0] base;

    scenario = "S3 core reset then channel reset";
    $display("reset_core: core reset then channel reset with generation 0 units unacknowledged");
    base = host.zone_base_of(6);
    hold_new_acks = 1;
    host.configure(6, base, 1000);
    host.append(6, 4);
    wait_sent();
    for (int u = 0; u < 4; u++) wait_unit_seen(6, 0, u);
    wait_ch_cycles(20);
    hold_old_acks = 1;
    core_reset_pulse();
    hold_new_acks = 0;
    wait_cycles(20);
    if (owed_count() != 4) bench_error($sformatf("%0d of the four old units are unacknowledged, expected all", owed_count()));
    ch_reset_pulse();
    hold_old_acks = 0;

    // generation 0 again, none of the old units may block or close anything
    host.configure(6, base, 1000);
    host.append(6, 4);
    host.close_zone(6);
    for (int u = 0; u < 4; u++) unit_hold_current[unit_key(6, 0, u)] = 1;
    for (int u = 0; u < 4; u++) wait_unit_seen(6, 0, u, 20000);
    wait_unit_seen(6, 0, PARITY_UNIT, 20000);
    wait_cycles(800);
    if (host.ring_expect[6].size() != 2)
      bench_error("zone 6 completed while its new data units were unacknowledged");
    for (int u = 0; u < 4; u++) unit_hold_current.delete(unit_key(6, 0, u));
    wait_idle();
    wait_channels_quiet();
    scenario = "";
  endtask

  // core reset with the whole pipeline backed up behind a stalled channel
  task automatic reset_core_pipeline_full();
    int low;
    int waited;

    scenario = "core reset behind a stalled channel";
    wait_idle();
    wait_channels_quiet();
    $display("reset_core: channel 1 stalled until wdata_tready stays low, then a reset");
    channel_stall[1] = 1;
    host.configure(0, host.zone_base_of(0), 1000);
    host.append(0, 8);

    // wait for wdata_tready to stay low with data offered
    low = 0;
    waited = 0;
    while (low < 50) begin
      @(posedge core_clk);
      waited++;
      if (wdata_tvalid && !wdata_tready) low++;
      else low = 0;
      if (waited > 20000) stop_fail("wdata_tready never fell behind the stalled channel");
    end
    $display("reset_core: wdata_tready low since cycle %0d, %0d beats taken", core_cycle - low, beats_accepted);
    core_reset_pulse();
    channel_stall[1] = 0;

    // the same stripes in the first cycle after the reset
    host.configure(0, host.zone_base_of(0) + 32'h0020_0000, 1000);
    host.append(0, 3);
    host.close_zone(0);
    wait_idle();
    wait_channels_quiet();
    scenario = "";
  endtask

  // core reset while a unit waits on a stalled beat, with tready low until
  // after the reset
  task automatic reset_core_stalled_beat(int channel, int beats, real ready_delay);
    int unit;
    int waited;

    unit = (channel + 3) % 4;
    scenario = $sformatf("beat %0d of unit %0d stalled on channel %0d over a core reset", beats, unit, channel);
    $display("reset_core: unit %0d stalls at beat %0d on channel %0d, ready %0.1f ns after the reset",
             unit, beats, channel, ready_delay);
    if (beats == 0) channel_stall[channel] = 1;
    else stall_at_beat[channel] = beats;
    host.configure(0, 32'h1000, 100000);
    host.append(0, (unit < 2) ? 2 : unit + 1);

    // wait for the stall, then reset 20 cycles into it
    waited = 0;
    while (!(channel_stall[channel] && ch_tvalid[channel])) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20000) stop_fail($sformatf("no beat stalled on channel %0d", channel));
    end
    wait_cycles(20);
    core_reset_pulse();
    #(ready_delay);
    channel_stall[channel] = 0;

    // units on every channel after the abort
    host.configure(0, 32'h1000, 100000);
    host.append(0, 6);
    host.close_zone(0);
    wait_idle(20000);
    wait_channels_quiet(20000);
    scenario = "";
  endtask

  task automatic run_reset_core();
    int stalled;
    int received;

    power_up_traffic();

    // acknowledgments outstanding and a beat stalled on a channel
    $display("reset_core: reset with a stalled beat and acknowledgments outstanding");
    ack_delay_min = 300;
    ack_delay_max = 900;
    configure_zones(0, 2);
    random_appends(0, 2, 8, 2, 10);
    received = units_received;
    while (units_received < received + 4) @(posedge core_clk);
    stalled = -1;
    while (stalled < 0) begin
      @(posedge ch_clk);
      for (int c = 0; c < 4; c++) if (stalled < 0 && channel_beat[c] >= 40 && channel_beat[c] < 200) stalled = c;
    end
    channel_stall[stalled] = 1;
    wait_ch_cycles(4);
    if (!ch_tvalid[stalled]) bench_error("no beat stalled on the channel");
    hold_old_acks = 1;
    hold_new_acks = 1;
    #(core_period * 0.3);
    core_rst_n = 0;
    #(reset_length / 2);
    channel_stall[stalled] = 0;
    #(reset_length / 2);
    core_rst_n = 1;
    #(0.01);

    // a new zone in the first cycle after the reset, at the same stripes
    host.configure(0, host.zone_base_of(0) + 32'h0040_0000, 1000);
    host.append(0, 3);
    host.close_zone(0);
    wait_unit_seen(0, 0, PARITY_UNIT);
    $display("reset_core: new stripe sent, releasing old acknowledgments");
    hold_old_acks = 0;
    wait_cycles(400);
    hold_new_acks = 0;
    ack_delay_min = 1;
    ack_delay_max = 30;
    wait_idle();
    wait_channels_quiet();

    // The stalled beat is taken after the reset. The channel side still sees
    // the reset for up to about 60 ns, so 100 ns and more need the owed abort
    // beat to be kept.
    reset_core_stalled_beat(1, 11, 25.0);
    reset_core_stalled_beat(1, 11, 100.0);
    reset_core_stalled_beat(2, 0, 100.0);
    reset_core_stalled_beat(3, 100, 500.0);
    reset_core_stalled_beat(0, 0, 2500.0);
    reset_core_pipeline_full();

    // reset at other phases in traffic
    for (int i = 0; i < 3; i++) begin
      $display("reset_core: reset %0d at phase %0.1f ns", i + 2, i * core_period / 3.0);
      configure_zones(0, 2);
      random_appends(0, 2, 4, 1, 6);
      wait_cycles(random_range(300, 1500));
      @(posedge core_clk);
      #(i * core_period / 3.0 + 0.2);
      core_reset_pulse();
      short_sequence(1, 2);
    end
    wait_channels_quiet();

    // generation wraps with acknowledgments of its earlier use still owed
    $display("reset_core: generation %0d units held over four resets", current_gen);
    hold_new_acks = 1;
    host.configure(3, host.zone_base_of(3), 1000);
    host.append(3, 2);
    wait_unit_seen(3, 0, 1);
    hold_old_acks = 1;
    for (int i = 0; i < 4; i++) begin
      wait_cycles(20);
      core_reset_pulse();
    end
    hold_new_acks = 0;
    $display("reset_core: %0d old units unacknowledged after the resets", owed_count());
    host.configure(3, host.zone_base_of(3), 1000);
    host.append(3, 2);
    host.close_zone(3);
    wait_cycles(1500);
    $display("reset_core: releasing generation %0d acknowledgments", current_gen);
    hold_old_acks = 0;
    wait_idle();
    wait_channels_quiet();

    for (int g = 0; g < 4; g++) reset_core_generation_wrap(g);
    reset_core_then_channel();
  endtask

  // channel reset inside a stripe that is still filling (S5)
  task automatic reset_ch_open_stripe();
    int failed_before;

    scenario = "S5 channel reset in an open stripe";
    $display("reset_ch: reset with units 4 to 7 unacknowledged, then units 8 to 14");
    wait_idle();
    wait_channels_quiet();
    ack_delay_min = 1;
    ack_delay_max = 16;
    failed_before = host.status_count[ST_PROG_FAIL];
    host.configure(5, host.zone_base_of(5) + 32'h0080_0000, 1000);
    host.append(5, 4);
    wait_sent();
    for (int u = 0; u < 4; u++) wait_unit_seen(5, 0, u);
    wait_channels_quiet();
    for (int u = 4; u < 8; u++) unit_hold[unit_key(5, 0, u)] = 1;
    host.append(5, 4);
    wait_sent();
    for (int u = 4; u < 8; u++) wait_unit_seen(5, 0, u);
    wait_ch_cycles(20);
    if (owed_count() != 4) bench_error($sformatf("%0d of units 4 to 7 are unacknowledged, expected all", owed_count()));
    ch_reset_pulse();
    for (int u = 4; u < 8; u++) unit_hold.delete(unit_key(5, 0, u));

    // fill the stripe with every later acknowledgment held
    for (int u = 8; u <= PARITY_UNIT; u++) begin
      unit_hold_current[unit_key(5, 0, u)] = 1;
      unit_must_ack[unit_key(5, 0, u)] = 1;
    end
    host.append(5, 3);
    host.append(5, 2);
    host.append(5, 2);
    wait_sent();
    for (int u = 8; u <= PARITY_UNIT; u++) wait_unit_seen(5, 0, u);
    wait_cycles(1000);
    if (host.ring_expect[5].size() != 5) bench_error("zone 5 completed while units 8 to 15 were unacknowledged");

    // data first, parity last
    for (int u = 8; u < DATA_UNITS; u++) unit_hold_current.delete(unit_key(5, 0, u));
    wait_cycles(600);
    if (host.ring_expect[5].size() != 5) bench_error("zone 5 completed while its parity was unacknowledged");
    unit_hold_current.delete(unit_key(5, 0, PARITY_UNIT));
    wait_idle();
    if (host.status_count[ST_PROG_FAIL] - failed_before != 5)
      bench_error($sformatf("%0d of 5 appends of the failed stripe completed with PROGRAM_FAIL",
                            host.status_count[ST_PROG_FAIL] - failed_before));
    host.close_zone(5);
    wait_idle();
    scenario = "";
  endtask

  task automatic run_reset_ch();
    int strays;
    power_up_traffic();
    ack_delay_min = 20;
    ack_delay_max = 300;
    configure_zones(0, 3);
    for (int c = 0; c < 4; c++) begin
      $display("reset_ch: reset at beat 100 of a unit on channel %0d", c);
      random_appends(0, 3, 6, 1, 8);
      wait_ch_beat(c, 100);
      #(c * ch_period / 4.0 + 0.1);
      for (int k = 0; k < 4; k++) stray_ack[k].push_back({2'b00, 2'b00, 4'd3, 20'h12345, 4'd15});
      strays = stray_taken;
      ch_reset_pulse();
      wait_ch_cycles(60);
      if (stray_taken != strays + 4)
        bench_error($sformatf("%0d of 4 acknowledgments offered after the reset were taken", stray_taken - strays));
    end

    // parity unit cut
    $display("reset_ch: reset during a parity unit");
    random_appends(0, 3, 4, 1, 8);
    host.close_zone(0);
    begin
      int waited;
      waited = 0;
      while (!channel_busy_parity()) begin
        @(posedge ch_clk);
        waited++;
        if (waited > 200000) stop_fail("no parity unit reached beat 100");
      end
    end
    ch_reset_pulse();

    // zones keep working
    $display("reset_ch: traffic after the resets");
    random_appends(0, 3, 6, 1, 20);
    close_zones(0, 3);
    wait_idle();
    wait_channels_quiet();
    if (host.status_count[ST_PROG_FAIL] == 0) bench_error("no append completed with PROGRAM_FAIL after channel resets");

    reset_ch_open_stripe();
  endtask

  function automatic bit channel_busy_parity();
    for (int c = 0; c < 4; c++)
      if (channel_beat[c] >= 100 && channel_beat[c] < 108 && ch_tuser[c][27:24] == 4'd15) return 1;
    return 0;
  endfunction

  // assertion on consecutive core cycles of a unit transfer, both orders (S6)
  task automatic reset_both_cycle_sweep();
    string first;

    ack_delay_min = 40;
    ack_delay_max = 40;
    for (int order = 0; order < 2; order++) begin
      for (int k = 0; k < 10; k++) begin
        longint target;
        first = (order == 0) ? "core" : "channel";
        scenario = $sformatf("S6 cycle %0d, %s reset first", k, first);
        $display("reset_both: assertion %0d cycles after beat 300, %s reset first", k, first);
        host.configure(0, host.zone_base_of(0), 1000);
        target = beats_accepted + host.queued_beats() + 300;
        host.append(0, 2);
        while (beats_accepted < target) @(posedge core_clk);
        wait_cycles(k);
        #(1.0);

        // assert half a channel period apart, release together
        if (order == 0) core_rst_n = 0;
        else ch_rst_n = 0;
        #(ch_period / 2.0);
        if (order == 0) ch_rst_n = 0;
        else core_rst_n = 0;
        #(reset_length);
        core_rst_n = 1;
        ch_rst_n = 1;
        #(0.01);
        short_sequence(2, 1);
        wait_channels_quiet();
      end
    end
    scenario = "";
  endtask

  task automatic run_reset_both();
    power_up_traffic();
    ack_delay_min = 1;
    ack_delay_max = 200;
    for (int i = 0; i < 8; i++) begin
      real core_offset;
      real ch_offset;
      core_offset = i * core_period / 8.0 + 0.05;
      ch_offset = (i - 4) * ch_period / 2.0;
      $display("reset_both: sweep %0d, core at %0.2f ns after an edge, channel %0.2f ns later", i, core_offset, ch_offset);
      configure_zones(0, 2);
      random_appends(0, 2, 4, 1, 6);
      wait_cycles(random_range(200, 1800));
      @(posedge core_clk);
      #(core_offset);
      if (ch_offset < 0) begin
        ch_rst_n = 0;
        #(-ch_offset);
        core_rst_n = 0;
      end else begin
        core_rst_n = 0;
        #(ch_offset);
        ch_rst_n = 0;
      end
      #(reset_length);
      core_rst_n = 1;
      ch_rst_n = 1;
      #(0.01);
      short_sequence(2, 3);
      wait_channels_quiet();
    end

    reset_both_cycle_sweep();
  endtask

  // Power-up. The reset runs start from one order each of the two resets,
  // with the registers in their power-on state, and the other runs from
  // both resets together.
  task automatic power_on_reset();
    int gap;
    int overlap;

    case (test_name)
      "reset_core": begin
        gap = random_range(1, 20);
        $display("power-up: core reset, then channel reset %0d core cycles after its end", gap);
        #(reset_length);
        core_rst_n = 1;
        #(gap * core_period);
        ch_reset_pulse();
      end
      "reset_ch": begin
        gap = random_range(1, 20);
        $display("power-up: channel reset, then core reset %0d core cycles after its end", gap);
        #(reset_length);
        ch_rst_n = 1;
        #(gap * core_period);
        core_reset_pulse();
      end
      "reset_both": begin
        overlap = random_range(1, 4);
        $display("power-up: core reset, channel reset from %0d core cycles before its end", overlap);
        #(reset_length - overlap * core_period);
        ch_rst_n = 0;
        #(overlap * core_period);
        core_rst_n = 1;
        #(reset_length - overlap * core_period);
        ch_rst_n = 1;
      end
      default: begin
        #(reset_length);
        core_rst_n = 1;
        ch_rst_n = 1;
      end
    endcase
    wait_cycles(4);
  endtask

  // zones 0 to 3 right after the power-up resets
  task automatic power_up_traffic();
    scenario = "traffic after the power-up resets";
    $display("power-up: one append of 1 to 20 units to each of zones 0 to 3");
    configure_zones(0, 4);
    for (int z = 0; z < 4; z++) host.append(z, random_range(1, 20));
    close_zones(0, 4);
    wait_idle(60000);
    wait_channels_quiet(60000);
    wait_cycles(100);
    scenario = "";
  endtask

  // case replay

  typedef struct {
    int          channel;
    logic [31:0] tuser;
  } unit_expect_t;

  task automatic replay_case(string name, output bit ran);
    int fd;
    string line;
    string record;
    logic [63:0] word;
    logic [63:0] config_word;
    bit config_pending;
    int zone;
    int stripe;
    int unit;
    logic [31:0] value;
    unit_expect_t units [$];
    logic [31:0] folds [stripe_key_t];
    string lines [$];

    ran = 0;
    // Take case names with or without their extension
    if (name.len() < 4 || name.substr(name.len() - 4, name.len() - 1) != ".vec") begin
      name = {name, ".vec"};
    end
    fd = $fopen({case_dir, "/", name}, "r");
    if (fd == 0) begin
      bench_error($sformatf("case %s cannot be opened", name));
      return;
    end
    $display("case %s", name);

    // start from both resets
    ch_rst_n = 0;
    core_rst_n = 0;
    #(reset_length);
    core_rst_n = 1;
    ch_rst_n = 1;
    wait_cycles(4);
    unit_fail.delete();
    unit_hold.delete();
    logged_tuser.delete();
    logged_channel.delete();
    parity_fold.delete();
    log_units = 1;
    host.vector_mode = 1;
    config_pending = 0;

    // read the case, then take the expectations and channel behaviour first
    while ($fgets(line, fd)) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      if ($sscanf(line, "%s", record) != 1) continue;
      lines.push_back(line);
      if (record == "END") break;
    end
    $fclose(fd);

    foreach (lines[i]) begin
      void'($sscanf(lines[i], "%s", record));
      case (record)
        "F": begin
          void'($sscanf(lines[i], "%s %h %h %h", record, zone, stripe, unit));
          unit_fail[unit_key(zone, stripe, unit)] = 1;
        end
        "H": begin
          void'($sscanf(lines[i], "%s %h %h %h", record, zone, stripe, unit));
          unit_hold[unit_key(zone, stripe, unit)] = 1;
        end
        "U": begin
          unit_expect_t entry;
          void'($sscanf(lines[i], "%s %h %h", record, unit, value));
          entry.channel = unit;
          entry.tuser = value;
          units.push_back(entry);
        end
        "P": begin
          void'($sscanf(lines[i], "%s %h %h %h", record, zone, stripe, value));
          folds[stripe_key(zone, stripe)] = value;
        end
        "E": begin
          void'($sscanf(lines[i], "%s %h", record, word));
          if (word[55:52] <= ST_FRAMING) host.case_zone_expect[word[59:56]].push_back(word);
          else host.case_other_expect.push_back(word);
        end
        "C", "T", "G", "Q", "END": ;
        default: bench_error($sformatf("case %s: unknown record %s", name, record));
      endcase
    end

    // send commands in order, waiting where the case says
    foreach (lines[i]) begin
      void'($sscanf(lines[i], "%s", record));
      case (record)
        "C", "T": begin
          void'($sscanf(lines[i], "%s %h", record, word));
          if (config_pending) begin
            host.host_command(config_word, word, TLAST_NORMAL);
            config_pending = 0;
          end else if (word[63:60] == OP_CONFIG) begin
            config_word = word;
            config_pending = 1;
          end else begin
            host.host_command(word, 0, (record == "T") ? TLAST_EARLY : TLAST_NORMAL);
          end
        end
        "G": begin
          void'($sscanf(lines[i], "%s %h %h %h", record, zone, stripe, unit));
          wait_sent();
          wait_unit_seen(zone, stripe, unit);
          wait_ch_cycles(8);
          unit_hold.delete(unit_key(zone, stripe, unit));
        end
        "Q": wait_sent();
        default: ;
      endcase
    end

    // wait for completions and units, then compare
    wait_idle(60000);
    begin
      int waited;
      waited = 0;
      while (logged_tuser.size() < units.size() && waited < 20000) begin
        @(posedge core_clk);
        waited++;
      end
    end
    wait_cycles(100);
    foreach (units[i]) begin
      int found;
      found = -1;
      foreach (logged_tuser[j]) if (found < 0 && logged_tuser[j] == units[i].tuser && logged_channel[j] == units[i].channel) found = j;
      if (found < 0) bench_error($sformatf("case %s: unit %h on channel %0d missing", name, units[i].tuser, units[i].channel));
      else begin
        logged_tuser.delete(found);
        logged_channel.delete(found);
      end
    end
    foreach (logged_tuser[j])
      bench_error($sformatf("case %s: unexpected unit %h on channel %0d", name, logged_tuser[j], logged_channel[j]));
    foreach (folds[key]) begin
      if (!parity_fold.exists(key))
        bench_error($sformatf("case %s: parity of zone %0d stripe %0d missing", name, key[23:20], key[19:0]));
      else if (parity_fold[key] != folds[key])
        bench_error($sformatf("case %s: parity fold of zone %0d stripe %0d is %h, expected %h",
                              name, key[23:20], key[19:0], parity_fold[key], folds[key]));
    end
    log_units = 0;
    host.vector_mode = 0;
    host.clear_expectations();
    unit_fail.delete();
    unit_hold.delete();
    ran = 1;
  endtask

  task automatic replay_index(string prefix, output int count);
    int fd;
    string line;
    string name;
    bit ran;
    count = 0;
    fd = $fopen({case_dir, "/index.txt"}, "r");
    if (fd == 0) begin
      $display("no case list %s/index.txt", case_dir);
      return;
    end
    while ($fgets(line, fd)) begin
      if ($sscanf(line, "%s", name) != 1) continue;
      if (name.len() == 0 || name[0] == "#") continue;
      if (prefix.len() > 0 && (name.len() < prefix.len() || name.substr(0, prefix.len() - 1) != prefix)) continue;
      replay_case(name, ran);
      if (ran) count++;
    end
    $fclose(fd);
  endtask

  task automatic run_vectors();
    int count;
    replay_index("", count);
    $display("vectors: %0d cases replayed", count);
    if (count == 0) bench_error("no cases replayed");
  endtask

  // main sequence

  initial begin
    real limit_ns;
    int count;

    host.reset_zone_model();
    #(1.0);
    limit_ns = 4.0e6;
    if (test_name == "lengths") limit_ns = 12.0e6;
    fork
      begin
        #(limit_ns);
        $display("watchdog: run %s still going at %0.0f ns%s", test_name, limit_ns,
                 (scenario.len() > 0) ? {" in case ", scenario} : "");
        host.report(core_cycle);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    power_on_reset();

    case (test_name)
      "workload": run_rate(2, 3, "beats_per_kcycle", 995);
      "one_zone": run_rate(1, 3, "one_zone_beats_per_kcycle", 930);
      "four_zones": begin
        run_rate(4, 2, "four_zone_beats_per_kcycle", 995);
        run_drain_channel_rate();
      end
      "lengths": run_lengths();
      "backpressure": run_backpressure();
      "zone_ops": run_zone_ops();
      "errors": run_errors();
      "review": begin
        run_review();
        replay_index("cex_", count);
        $display("review: %0d counterexample cases replayed", count);
      end
      "reset_core": run_reset_core();
      "reset_ch": run_reset_ch();
      "reset_both": run_reset_both();
      "vectors": run_vectors();
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    wait_channels_quiet();
    host.report_statuses();
    $display("run %s: %0d commands, %0d beats, %0d completions, %0d units",
             test_name, cmds_accepted, beats_accepted, cpls_taken, units_received);
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule

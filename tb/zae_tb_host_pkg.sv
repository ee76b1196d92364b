// Langen-ZAE testbench host model

`timescale 1ns/1ps

package zae_tb_host_pkg;

  import zae_pkg::*;
  import zae_tb_pkg::*;

  typedef struct {
    logic [63:0] word;
    int          op;
    int          zone;
    longint      start;
    int          units;
  } expect_t;

  typedef struct {
    int          units;
    logic [31:0] lba;
    int          tlast_mode;
  } data_job_t;

  localparam int TLAST_NORMAL = 0;
  localparam int TLAST_EARLY = 1;
  localparam int TLAST_MISSING = 2;

  class zae_tb_host;

    logic [63:0] cmd_queue [$];
    data_job_t data_queue [$];
    int data_beat_index = 0;
    logic [31:0] dropped_lba = 32'hD000_0000;

    expect_t immediate_expect [$];
    expect_t ring_expect [16][$];
    logic [15:0] tag_next = 16'h0001;
    logic [15:0] last_tag = 16'h0000;

    // expected completions of a replayed case
    bit vector_mode = 0;
    logic [63:0] case_zone_expect [16][$];
    logic [63:0] case_other_expect [$];

    // zone model
    int     zone_state [16];
    longint zone_base [16];
    longint zone_capacity [16];
    longint zone_wp [16];
    int     open_count = 0;

    int unsigned seed = 1;
    int status_count [16];

    function new();
      reset_zone_model();
    endfunction

    function void reset_zone_model();
      for (int z = 0; z < 16; z++) begin
        zone_state[z] = ZS_UNCONF;
        zone_base[z] = 0;
        zone_capacity[z] = 0;
        zone_wp[z] = 0;
      end
      open_count = 0;
    endfunction

    function logic [63:0] cpl_word(int op, int zone, int status, logic [31:0] lba, logic [15:0] tag);
      return {4'(op), 4'(zone), 4'(status), 4'b0, lba, tag};
    endfunction

    function void expect_immediate(int op, int zone, int status, logic [15:0] tag);
      expect_t entry;
      entry.word = cpl_word(op, zone, status, 0, tag);
      entry.op = op;
      entry.zone = zone;
      entry.start = 0;
      entry.units = 0;
      immediate_expect.push_back(entry);
    endfunction

    function void expect_ring(int op, int zone, int status, logic [31:0] lba, logic [15:0] tag,
                                        longint start, int units);
      expect_t entry;
      entry.word = cpl_word(op, zone, status, lba, tag);
      entry.op = op;
      entry.zone = zone;
      entry.start = start;
      entry.units = units;
      ring_expect[zone].push_back(entry);
    endfunction

    function void push_data(int units, logic [31:0] lba, int tlast_mode);
      data_job_t job;
      job.units = units;
      job.lba = lba;
      job.tlast_mode = tlast_mode;
      data_queue.push_back(job);
    endfunction

    // decide an append as the block must, and record its units
    function void model_append(int zone, int units, logic [15:0] tag, int tlast_mode);
      longint start;
      logic [31:0] lba;
      int status;

      if (zone_state[zone] == ZS_UNCONF || zone_state[zone] == ZS_FULL) status = ST_ZONE_STATE;
      else if (zone_wp[zone] + units > zone_capacity[zone]) status = ST_OVERRUN;
      else if (zone_state[zone] != ZS_OPEN && open_count >= SLOTS) status = ST_NO_SLOT;
      else status = ST_OK;

      if (status != ST_OK) begin
        expect_immediate(OP_APPEND, zone, status, tag);
        push_data(units, dropped_lba, tlast_mode);
        dropped_lba += 32'h0001_0000;
        return;
      end

      start = zone_wp[zone];
      lba = 32'(zone_base[zone] + start);
      if (zone_state[zone] != ZS_OPEN) begin
        zone_state[zone] = ZS_OPEN;
        open_count++;
      end
      for (int i = 0; i < units; i++)
        unit_lba[unit_key(zone, int'((start + i) / DATA_UNITS), int'((start + i) % DATA_UNITS))] = lba + 32'(i);
      expect_ring(OP_APPEND, zone, (tlast_mode != TLAST_NORMAL) ? ST_FRAMING : ST_OK, lba, tag, start, units);
      push_data(units, lba, tlast_mode);
      zone_wp[zone] = start + units;
      if (zone_wp[zone] == zone_capacity[zone]) begin
        zone_state[zone] = ZS_FULL;
        open_count--;
      end
    endfunction

    function void model_config(int zone, longint capacity, logic [31:0] base, logic [15:0] tag);
      if (zone_state[zone] == ZS_OPEN) begin
        expect_immediate(OP_CONFIG, zone, ST_ZONE_BUSY, tag);
        return;
      end
      zone_state[zone] = ZS_EMPTY;
      zone_base[zone] = base;
      zone_capacity[zone] = capacity;
      zone_wp[zone] = 0;
      clear_zone(zone);
      expect_immediate(OP_CONFIG, zone, ST_OK, tag);
    endfunction

    function void model_close(int op, int zone, logic [15:0] tag);
      longint rounded;
      if (zone_state[zone] == ZS_UNCONF) begin
        expect_immediate(op, zone, ST_ZONE_STATE, tag);
        return;
      end
      if (zone_state[zone] == ZS_OPEN) begin
        expect_ring(op, zone, ST_OK, 0, tag, zone_wp[zone], 0);
        open_count--;
        rounded = ((zone_wp[zone] + DATA_UNITS - 1) / DATA_UNITS) * DATA_UNITS;
        if (op == OP_FINISH || rounded >= zone_capacity[zone]) begin
          zone_wp[zone] = zone_capacity[zone];
          zone_state[zone] = ZS_FULL;
        end else begin
          zone_wp[zone] = rounded;
          zone_state[zone] = ZS_CLOSED;
        end
        return;
      end
      expect_immediate(op, zone, ST_OK, tag);
      if (op == OP_FINISH) begin
        zone_wp[zone] = zone_capacity[zone];
        zone_state[zone] = ZS_FULL;
      end
    endfunction

    // send one command with its data and record what must come back
    function void host_command(logic [63:0] word0, logic [63:0] word1, int tlast_mode);
      int op;
      int zone;
      logic [15:0] tag;
      bit malformed;

      op = word0[63:60];
      zone = word0[59:56];
      tag = word0[15:0];
      last_tag = tag;
      cmd_queue.push_back(word0);
      case (op)
        OP_APPEND: malformed = (word0[55:54] != 0) || (word0[47:16] != 0);
        OP_CONFIG: begin
          cmd_queue.push_back(word1);
          malformed = (word0[55:54] != 0) || (word0[31:16] != 0) || (word1[63:32] != 0) || (word0[53:32] == 0);
        end
        OP_CLOSE, OP_FINISH: malformed = (word0[55:16] != 0);
        default: malformed = 1;
      endcase

      if (malformed) begin
        expect_immediate((op >= OP_APPEND && op <= OP_FINISH) ? op : 0, zone, ST_MALFORMED, tag);
        return;
      end
      case (op)
        OP_APPEND: model_append(zone, int'(word0[53:48]) + 1, tag, tlast_mode);
        OP_CONFIG: model_config(zone, longint'(word0[53:32]), word1[31:0], tag);
        default: model_close(op, zone, tag);
      endcase
    endfunction

    function logic [15:0] new_tag();
      logic [15:0] tag;
      tag = tag_next;
      tag_next = (tag_next == 16'hFFFF) ? 16'h0001 : tag_next + 1;
      return tag;
    endfunction

    function void append(int zone, int units, int tlast_mode = TLAST_NORMAL);
      host_command({OP_APPEND, 4'(zone), 2'b00, 6'(units - 1), 32'b0, new_tag()}, 0, tlast_mode);
    endfunction

    function void configure(int zone, logic [31:0] base, int capacity);
      host_command({OP_CONFIG, 4'(zone), 2'b00, 22'(capacity), 16'b0, new_tag()}, {32'b0, base}, TLAST_NORMAL);
    endfunction

    function void close_zone(int zone);
      host_command({OP_CLOSE, 4'(zone), 40'b0, new_tag()}, 0, TLAST_NORMAL);
    endfunction

    function void finish_zone(int zone);
      host_command({OP_FINISH, 4'(zone), 40'b0, new_tag()}, 0, TLAST_NORMAL);
    endfunction

    function logic [31:0] zone_base_of(int zone);
      return 32'h0100_0000 * 32'(zone + 1) + 32'(seed % 4096) * 32'h100;
    endfunction

    function string show_cpl(logic [63:0] word);
      return $sformatf("op %0d zone %0d status %0d lba %h tag %h",
                       word[63:60], word[59:56], word[55:52], word[47:16], word[15:0]);
    endfunction

    function void check_ring_completion(logic [63:0] word, expect_t entry);
      int status;
      int base_status;
      longint first_stripe;
      longint last_stripe;
      bit failed;
      bit may_fail;
      bit good;

      if ({word[63:56], word[51:0]} != {entry.word[63:56], entry.word[51:0]}) begin
        bench_error($sformatf("completion %s, expected %s", show_cpl(word), show_cpl(entry.word)));
        return;
      end

      if (entry.op == OP_APPEND) begin
        first_stripe = entry.start / DATA_UNITS;
        last_stripe = (entry.start + entry.units - 1) / DATA_UNITS;
      end else begin
        first_stripe = (entry.start - 1) / DATA_UNITS;
        last_stripe = first_stripe;
      end

      // every stripe holding the data must be acknowledged
      failed = 0;
      may_fail = 0;
      for (longint s = first_stripe; s <= last_stripe; s++) begin
        byte flags;
        flags = stripe_flags(entry.zone, int'(s));
        failed |= flags[0];
        may_fail |= flags[1];
        if (flags == 0 && !stripe_acked(entry.zone, int'(s)))
          bench_error($sformatf("completion %s before stripe %0d of zone %0d was acknowledged",
                                show_cpl(word), s, entry.zone));
        for (int u = 0; u <= PARITY_UNIT; u++) begin
          unit_key_t key;
          key = unit_key(entry.zone, int'(s), u);
          if (unit_must_ack.exists(key) && !unit_acked.exists(key))
            bench_error($sformatf("completion %s before unit %0d of stripe %0d of zone %0d was acknowledged",
                                  show_cpl(word), u, s, entry.zone));
        end
      end

      status = word[55:52];
      base_status = entry.word[55:52];
      if (entry.op != OP_APPEND) good = (status == ST_OK) || ((failed || may_fail) && status == ST_PROG_FAIL);
      else if (failed) good = (status == ST_PROG_FAIL);
      else if (may_fail) good = (status == ST_PROG_FAIL) || (status == base_status);
      else good = (status == base_status);
      if (!good)
        bench_error($sformatf("completion %s has status %0d, expected %0d (stripes %0d to %0d%s)",
                              show_cpl(word), status, failed ? ST_PROG_FAIL : base_status,
                              first_stripe, last_stripe, may_fail ? ", may fail" : ""));
    endfunction

    function bit find_tag(logic [15:0] tag, output string where);
      foreach (immediate_expect[i]) if (immediate_expect[i].word[15:0] == tag) begin
        where = $sformatf("immediate position %0d", i);
        return 1;
      end
      for (int z = 0; z < 16; z++) foreach (ring_expect[z][i]) if (ring_expect[z][i].word[15:0] == tag) begin
        where = $sformatf("zone %0d ring position %0d", z, i);
        return 1;
      end
      return 0;
    endfunction

    function void check_case_completion(logic [63:0] word);
      int zone;
      zone = word[59:56];
      if (word[55:52] <= ST_FRAMING) begin
        if (case_zone_expect[zone].size() > 0 && case_zone_expect[zone][0] == word) begin
          void'(case_zone_expect[zone].pop_front());
          return;
        end
        foreach (case_zone_expect[zone][i]) if (case_zone_expect[zone][i] == word) begin
          if (word[63:60] == OP_APPEND)
            bench_error($sformatf("completion %s out of order in zone %0d", show_cpl(word), zone));
          case_zone_expect[zone].delete(i);
          return;
        end
      end else begin
        if (case_other_expect.size() > 0 && case_other_expect[0] == word) begin
          void'(case_other_expect.pop_front());
          return;
        end
        foreach (case_other_expect[i]) if (case_other_expect[i] == word) begin
          bench_error($sformatf("completion %s out of order", show_cpl(word)));
          case_other_expect.delete(i);
          return;
        end
      end
      bench_error($sformatf("unexpected completion %s", show_cpl(word)));
    endfunction

    function void check_completion(logic [63:0] word);
      logic [15:0] tag;
      int zone;
      string where;

      status_count[word[55:52]]++;
      if (vector_mode) begin
        check_case_completion(word);
        return;
      end
      tag = word[15:0];
      zone = word[59:56];
      if (immediate_expect.size() > 0 && immediate_expect[0].word[15:0] == tag) begin
        if (word != immediate_expect[0].word)
          bench_error($sformatf("completion %s, expected %s", show_cpl(word), show_cpl(immediate_expect[0].word)));
        void'(immediate_expect.pop_front());
        return;
      end
      if (ring_expect[zone].size() > 0 && ring_expect[zone][0].word[15:0] == tag) begin
        check_ring_completion(word, ring_expect[zone][0]);
        void'(ring_expect[zone].pop_front());
        return;
      end
      if (find_tag(tag, where)) bench_error($sformatf("completion %s out of order, expected at %s", show_cpl(word), where));
      else bench_error($sformatf("unexpected completion %s", show_cpl(word)));
    endfunction

    function int expected_left();
      int count;
      if (vector_mode) begin
        count = case_other_expect.size();
        for (int z = 0; z < 16; z++) count += case_zone_expect[z].size();
        return count;
      end
      count = immediate_expect.size();
      for (int z = 0; z < 16; z++) count += ring_expect[z].size();
      return count;
    endfunction

    function longint queued_beats();
      longint beats;
      beats = 0;
      foreach (data_queue[i]) beats += data_queue[i].units * UNIT_BEATS;
      return beats - data_beat_index;
    endfunction

    function void clear_expectations();
      immediate_expect.delete();
      case_other_expect.delete();
      for (int z = 0; z < 16; z++) begin
        ring_expect[z].delete();
        case_zone_expect[z].delete();
      end
    endfunction

    function void report_statuses();
      string names [8] = '{"OK", "PROGRAM_FAIL", "FRAMING", "MALFORMED", "ZONE_STATE", "OVERRUN", "NO_SLOT", "ZONE_BUSY"};
      string line;
      line = "completions by status:";
      for (int s = 0; s < 8; s++) if (status_count[s] > 0) line = {line, $sformatf(" %s %0d", names[s], status_count[s])};
      $display("%s", line);
    endfunction

    function void report(longint cycle);
      $display("state: cycle %0d, %0d command words and %0d data jobs queued, %0d completions expected",
               cycle, cmd_queue.size(), data_queue.size(), expected_left());
      for (int c = 0; c < 4; c++)
        $display("state: ch%0d at beat %0d, %0d acknowledgments owed", c, channel_beat[c], channel_owed[c]);
      foreach (immediate_expect[i]) if (i < 4) $display("state: waiting for %s", show_cpl(immediate_expect[i].word));
      for (int z = 0; z < 16; z++)
        if (ring_expect[z].size() > 0)
          $display("state: zone %0d waits for %s, %0d in all", z, show_cpl(ring_expect[z][0].word), ring_expect[z].size());
    endfunction

  endclass

endpackage

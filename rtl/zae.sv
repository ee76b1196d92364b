// Langen-ZAE top

module zae
  import zae_pkg::*;
#(
  parameter int STAGE_DEPTH = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic [63:0]  cmd_tdata,
  input  logic         cmd_tvalid,
  output logic         cmd_tready,

  input  logic [127:0] wdata_tdata,
  input  logic         wdata_tvalid,
  output logic         wdata_tready,
  input  logic         wdata_tlast,

  output logic [63:0]  cpl_tdata,
  output logic         cpl_tvalid,
  input  logic         cpl_tready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         ch_clk,
  input  logic         ch_rst_n,

  output logic [127:0] ch0_tdata,
  output logic         ch0_tvalid,
  input  logic         ch0_tready,
  output logic         ch0_tlast,
  output logic [31:0]  ch0_tuser,
  input  logic [31:0]  ch0_ack_tdata,
  input  logic         ch0_ack_tvalid,
  output logic         ch0_ack_tready,

  output logic [127:0] ch1_tdata,
  output logic         ch1_tvalid,
  input  logic         ch1_tready,
  output logic         ch1_tlast,
  output logic [31:0]  ch1_tuser,
  input  logic [31:0]  ch1_ack_tdata,
  input  logic         ch1_ack_tvalid,
  output logic         ch1_ack_tready,

  output logic [127:0] ch2_tdata,
  output logic         ch2_tvalid,
  input  logic         ch2_tready,
  output logic         ch2_tlast,
  output logic [31:0]  ch2_tuser,
  input  logic [31:0]  ch2_ack_tdata,
  input  logic         ch2_ack_tvalid,
  output logic         ch2_ack_tready,

  output logic [127:0] ch3_tdata,
  output logic         ch3_tvalid,
  input  logic         ch3_tready,
  output logic         ch3_tlast,
  output logic [31:0]  ch3_tuser,
  input  logic [31:0]  ch3_ack_tdata,
  input  logic         ch3_ack_tvalid,
  output logic         ch3_ack_tready
);

  // Reject unsupported staging depths
  if (STAGE_DEPTH < 4 || STAGE_DEPTH > 12) begin : g_bad_stage_depth
    $error("zae: STAGE_DEPTH must be 4 to 12");
  end

  // Scan chains are stitched in the layout
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = '0;

  // Synchronize the resets

  logic core_reset_n;
  logic ch_reset_n;

  zae_reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  zae_reset_sync u_ch_rst (
    .clk       (ch_clk),
    .rst_in_n  (ch_rst_n),
    .test_mode (test_mode),
    .rst_n     (ch_reset_n)
  );

  // Keep each reset as a register for use as data, high from the assertion
  // to the first clock edge after the release

  logic core_in_reset;
  logic ch_in_reset;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  always_ff @(posedge ch_clk or negedge ch_reset_n) begin
    if (!ch_reset_n) begin
      ch_in_reset <= 1'b1;
    end else begin
      ch_in_reset <= 1'b0;
    end
  end

  // Show each reset in the other domain. These synchronizers are never
  // reset, because a domain in reset must still see whether the other is.

  logic core_reset_seen;
  logic ch_reset_seen;

  zae_sync u_sync_core_rst (
    .clk   (ch_clk),
    .rst_n (1'b1),
    .d     (core_in_reset),
    .q     (core_reset_seen)
  );

  zae_sync u_sync_ch_rst (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (ch_in_reset),
    .q     (ch_reset_seen)
  );

  // Flush the reading sides while a reset is seen and for four cycles after,
  // which lets the pointer synchronizers settle before reading resumes

  logic [3:0] stage_flush_tail;
  logic [3:0] ack_flush_tail;
  logic       stage_flush;
  logic       ack_flush;
  logic       stage_flush_seen;
  logic       ack_flush_seen;

  always_ff @(posedge ch_clk or negedge ch_reset_n) begin
    if (!ch_reset_n) begin
      stage_flush_tail <= '1;
    end else begin
      stage_flush_tail <= {stage_flush_tail[2:0], core_reset_seen};
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      ack_flush_tail <= '1;
    end else begin
      ack_flush_tail <= {ack_flush_tail[2:0], ch_reset_seen};
    end
  end

  assign stage_flush = core_reset_seen || |stage_flush_tail;
  assign ack_flush   = ch_reset_seen || |ack_flush_tail;

  zae_sync u_sync_stage_flush (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (stage_flush_tail[3]),
    .q     (stage_flush_seen)
  );

  zae_sync u_sync_ack_flush (
    .clk   (ch_clk),
    .rst_n (1'b1),
    .d     (ack_flush_tail[3]),
    .q     (ack_flush_seen)
  );

  // Clear the write pointers only after eight cycles of own reset with the
  // other reset seen. By then a reading side up to 2.5 times slower is
  // already flushing, so it never acts on a pointer caught mid-clear.

  logic [7:0] core_reset_age;
  logic [7:0] ch_reset_age;
  logic       stage_write_hold;
  logic       stage_write_clear;
  logic       ack_write_hold;
  logic       ack_write_clear;

  always_ff @(posedge core_clk) begin
    core_reset_age <= {core_reset_age[6:0], core_in_reset};
  end

  always_ff @(posedge ch_clk) begin
    ch_reset_age <= {ch_reset_age[6:0], ch_in_reset};
  end

  assign stage_write_hold  = core_in_reset || ch_reset_seen || stage_flush_seen;
  assign stage_write_clear = core_in_reset && &core_reset_age && ch_reset_seen;
  assign ack_write_hold    = ch_in_reset || core_reset_seen || ack_flush_seen;
  assign ack_write_clear   = ch_in_reset && &ch_reset_age && core_reset_seen;

  // Intake

  logic                req_valid;
  logic                req_ready;
  logic [3:0]          req_op;
  logic [3:0]          req_zone;
  logic [6:0]          req_units;
  logic [TAG_W-1:0]    req_tag;
  logic [OFFSET_W-1:0] req_capacity;
  logic [LBA_W-1:0]    req_base;
  logic                req_malformed;
  logic                beat_valid;
  logic                beat_ready;
  logic [127:0]        beat_data;
  logic                beat_last;

  zae_intake u_intake (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .cmd_tdata     (cmd_tdata),
    .cmd_tvalid    (cmd_tvalid),
    .cmd_tready    (cmd_tready),
    .wdata_tdata   (wdata_tdata),
    .wdata_tvalid  (wdata_tvalid),
    .wdata_tready  (wdata_tready),
    .wdata_tlast   (wdata_tlast),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_op        (req_op),
    .req_zone      (req_zone),
    .req_units     (req_units),
    .req_tag       (req_tag),
    .req_capacity  (req_capacity),
    .req_base      (req_base),
    .req_malformed (req_malformed),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_last     (beat_last)
  );

  // Allocator

  logic                job_valid;
  logic                job_ready;
  logic [1:0]          job_kind;
  logic [3:0]          job_zone;
  logic [1:0]          job_slot;
  logic [OFFSET_W-1:0] job_start;
  logic [STRIPE_W-1:0] job_stripe;
  logic [3:0]          job_unit;
  logic [6:0]          job_units;
  logic [TAG_W-1:0]    job_tag;
  logic [3:0]          job_op;
  logic [OFFSET_W-1:0] job_capacity;
  logic                job_ring;
  logic                imm_valid;
  logic                imm_ready;
  logic [63:0]         imm_cpl;
  logic                bind_valid;
  logic                bind_release;
  logic [1:0]          bind_slot;
  logic [3:0]          bind_zone;
  logic [LBA_W-1:0]    bind_base;
  logic [SLOTS-1:0]    ring_free;
  logic [SLOTS-1:0]    slot_idle;
  logic [SLOTS-1:0]    seal_done;

  zae_allocator u_alloc (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_op        (req_op),
    .req_zone      (req_zone),
    .req_units     (req_units),
    .req_tag       (req_tag),
    .req_capacity  (req_capacity),
    .req_base      (req_base),
    .req_malformed (req_malformed),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_kind      (job_kind),
    .job_zone      (job_zone),
    .job_slot      (job_slot),
    .job_start     (job_start),
    .job_stripe    (job_stripe),
    .job_unit      (job_unit),
    .job_units     (job_units),
    .job_tag       (job_tag),
    .job_op        (job_op),
    .job_capacity  (job_capacity),
    .job_ring      (job_ring),
    .imm_valid     (imm_valid),
    .imm_ready     (imm_ready),
    .imm_cpl       (imm_cpl),
    .bind_valid    (bind_valid),
    .bind_release  (bind_release),
    .bind_slot     (bind_slot),
    .bind_zone     (bind_zone),
    .bind_base     (bind_base),
    .ring_free     (ring_free),
    .slot_idle     (slot_idle),
    .seal_done     (seal_done)
  );

  // Stripe mapper

  logic                tb_valid;
  logic                tb_ready;
  logic                tb_seal;
  logic [127:0]        tb_data;
  logic [1:0]          tb_slot;
  logic [3:0]          tb_zone;
  logic [STRIPE_W-1:0] tb_stripe;
  logic [3:0]          tb_unit;
  logic [7:0]          tb_beat;
  logic [1:0]          tb_channel;
  logic                tb_stripe_end;
  logic                open_valid;
  logic [1:0]          open_slot;
  logic [STRIPE_W-1:0] open_stripe;
  logic [OFFSET_W-1:0] open_end;
  logic                ring_wr_valid;
  logic [1:0]          ring_wr_slot;
  logic [63:0]         ring_wr_entry;
  logic [4*SLOTS-1:0]  window_free;

  zae_stripe_mapper u_mapper (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_kind      (job_kind),
    .job_zone      (job_zone),
    .job_slot      (job_slot),
    .job_start     (job_start),
    .job_stripe    (job_stripe),
    .job_unit      (job_unit),
    .job_units     (job_units),
    .job_tag       (job_tag),
    .job_op        (job_op),
    .job_capacity  (job_capacity),
    .job_ring      (job_ring),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .tb_valid      (tb_valid),
    .tb_ready      (tb_ready),
    .tb_seal       (tb_seal),
    .tb_data       (tb_data),
    .tb_slot       (tb_slot),
    .tb_zone       (tb_zone),
    .tb_stripe     (tb_stripe),
    .tb_unit       (tb_unit),
    .tb_beat       (tb_beat),
    .tb_channel    (tb_channel),
    .tb_stripe_end (tb_stripe_end),
    .open_valid    (open_valid),
    .open_slot     (open_slot),
    .open_stripe   (open_stripe),
    .open_end      (open_end),
    .ring_wr_valid (ring_wr_valid),
    .ring_wr_slot  (ring_wr_slot),
    .ring_wr_entry (ring_wr_entry),
    .window_free   (window_free)
  );

  // Parity engine

  logic         db_valid;
  logic         db_ready;
  logic [127:0] db_data;
  logic [1:0]   db_channel;
  logic [27:0]  db_desc;
  logic         db_first;
  logic         db_last;
  logic         pb_valid;
  logic         pb_ready;
  logic [127:0] pb_data;
  logic [1:0]   pb_channel;
  logic [27:0]  pb_desc;
  logic         pb_first;
  logic         pb_last;

  zae_parity u_parity (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .tb_valid      (tb_valid),
    .tb_ready      (tb_ready),
    .tb_seal       (tb_seal),
    .tb_data       (tb_data),
    .tb_slot       (tb_slot),
    .tb_zone       (tb_zone),
    .tb_stripe     (tb_stripe),
    .tb_unit       (tb_unit),
    .tb_beat       (tb_beat),
    .tb_channel    (tb_channel),
    .tb_stripe_end (tb_stripe_end),
    .db_valid      (db_valid),
    .db_ready      (db_ready),
    .db_data       (db_data),
    .db_channel    (db_channel),
    .db_desc       (db_desc),
    .db_first      (db_first),
    .db_last       (db_last),
    .pb_valid      (pb_valid),
    .pb_ready      (pb_ready),
    .pb_data       (pb_data),
    .pb_channel    (pb_channel),
    .pb_desc       (pb_desc),
    .pb_first      (pb_first),
    .pb_last       (pb_last),
    .seal_done     (seal_done)
  );

  // Relay the beats to the east end

  localparam int BEAT_W = 128 + 2 + 28 + 2;

  logic              db_far_valid;
  logic              db_far_ready;
  logic [BEAT_W-1:0] db_far;
  logic              pb_far_valid;
  logic              pb_far_ready;
  logic [BEAT_W-1:0] pb_far;

  zae_relay #(
    .WIDTH (BEAT_W)
  ) u_relay_data (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_valid  (db_valid),
    .in_ready  (db_ready),
    .in_data   ({db_data, db_channel, db_desc, db_first, db_last}),
    .out_valid (db_far_valid),
    .out_ready (db_far_ready),
    .out_data  (db_far)
  );

  zae_relay #(
    .WIDTH (BEAT_W)
  ) u_relay_drain (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_valid  (pb_valid),
    .in_ready  (pb_ready),
    .in_data   ({pb_data, pb_channel, pb_desc, pb_first, pb_last}),
    .out_valid (pb_far_valid),
    .out_ready (pb_far_ready),
    .out_data  (pb_far)
  );

  // Dispatch

  logic [CHANNELS-1:0]     fw_valid;
  logic [CHANNELS-1:0]     fw_ready;
  logic [CHANNELS*128-1:0] fw_data;
  logic [CHANNELS-1:0]     fw_last;
  logic [CHANNELS*32-1:0]  fw_user;
  logic [1:0]              sent_valid;
  logic [55:0]             sent_desc;
  logic                    chrst_mark;

  zae_dispatch u_dispatch (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .db_valid   (db_far_valid),
    .db_ready   (db_far_ready),
    .db_data    (db_far[159:32]),
    .db_channel (db_far[31:30]),
    .db_desc    (db_far[29:2]),
    .db_first   (db_far[1]),
    .db_last    (db_far[0]),
    .pb_valid   (pb_far_valid),
    .pb_ready   (pb_far_ready),
    .pb_data    (pb_far[159:32]),
    .pb_channel (pb_far[31:30]),
    .pb_desc    (pb_far[29:2]),
    .pb_first   (pb_far[1]),
    .pb_last    (pb_far[0]),
    .fw_valid   (fw_valid),
    .fw_ready   (fw_ready),
    .fw_data    (fw_data),
    .fw_last    (fw_last),
    .fw_user    (fw_user),
    .ch_reset   (ch_reset_seen),
    .sent_valid (sent_valid),
    .sent_desc  (sent_desc),
    .chrst_mark (chrst_mark)
  );

  // Count generations and outstanding units

  logic [1:0]            generation;
  logic [CHANNELS-1:0]   start_ok;
  logic [CHANNELS-1:0]   unit_sent;
  logic [CHANNELS-1:0]   ack_accept;
  logic [2*CHANNELS-1:0] ack_generation;

  assign ack_accept     = {ch3_ack_tvalid && ch3_ack_tready,
                           ch2_ack_tvalid && ch2_ack_tready,
                           ch1_ack_tvalid && ch1_ack_tready,
                           ch0_ack_tvalid && ch0_ack_tready};
  assign ack_generation = {ch3_ack_tdata[29:28], ch2_ack_tdata[29:28],
                           ch1_ack_tdata[29:28], ch0_ack_tdata[29:28]};

  zae_generation u_generation (
    .clk            (ch_clk),
    .rst_n          (ch_reset_n),
    .core_reset     (core_reset_seen),
    .unit_sent      (unit_sent),
    .ack_accept     (ack_accept),
    .ack_generation (ack_generation),
    .generation     (generation),
    .start_ok       (start_ok)
  );

  // Staging FIFOs

  zae_stage_fifo #(
    .DEPTH (STAGE_DEPTH)
  ) u_stage0 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .scan_en     (scan_en),
    .write_hold  (stage_write_hold),
    .write_clear (stage_write_clear),
    .fw_valid    (fw_valid[0]),
    .fw_ready    (fw_ready[0]),
    .fw_data     (fw_data[0*128 +: 128]),
    .fw_last     (fw_last[0]),
    .fw_user     (fw_user[0*32 +: 32]),
    .ch_clk      (ch_clk),
    .ch_rst_n    (ch_reset_n),
    .read_flush  (stage_flush),
    .core_reset  (core_reset_seen),
    .generation  (generation),
    .start_ok    (start_ok[0]),
    .unit_sent   (unit_sent[0]),
    .ch_tvalid   (ch0_tvalid),
    .ch_tready   (ch0_tready),
    .ch_tdata    (ch0_tdata),
    .ch_tlast    (ch0_tlast),
    .ch_tuser    (ch0_tuser)
  );

  zae_stage_fifo #(
    .DEPTH (STAGE_DEPTH)
  ) u_stage1 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .scan_en     (scan_en),
    .write_hold  (stage_write_hold),
    .write_clear (stage_write_clear),
    .fw_valid    (fw_valid[1]),
    .fw_ready    (fw_ready[1]),
    .fw_data     (fw_data[1*128 +: 128]),
    .fw_last     (fw_last[1]),
    .fw_user     (fw_user[1*32 +: 32]),
    .ch_clk      (ch_clk),
    .ch_rst_n    (ch_reset_n),
    .read_flush  (stage_flush),
    .core_reset  (core_reset_seen),
    .generation  (generation),
    .start_ok    (start_ok[1]),
    .unit_sent   (unit_sent[1]),
    .ch_tvalid   (ch1_tvalid),
    .ch_tready   (ch1_tready),
    .ch_tdata    (ch1_tdata),
    .ch_tlast    (ch1_tlast),
    .ch_tuser    (ch1_tuser)
  );

  zae_stage_fifo #(
    .DEPTH (STAGE_DEPTH)
  ) u_stage2 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .scan_en     (scan_en),
    .write_hold  (stage_write_hold),
    .write_clear (stage_write_clear),
    .fw_valid    (fw_valid[2]),
    .fw_ready    (fw_ready[2]),
    .fw_data     (fw_data[2*128 +: 128]),
    .fw_last     (fw_last[2]),
    .fw_user     (fw_user[2*32 +: 32]),
    .ch_clk      (ch_clk),
    .ch_rst_n    (ch_reset_n),
    .read_flush  (stage_flush),
    .core_reset  (core_reset_seen),
    .generation  (generation),
    .start_ok    (start_ok[2]),
    .unit_sent   (unit_sent[2]),
    .ch_tvalid   (ch2_tvalid),
    .ch_tready   (ch2_tready),
    .ch_tdata    (ch2_tdata),
    .ch_tlast    (ch2_tlast),
    .ch_tuser    (ch2_tuser)
  );

  zae_stage_fifo #(
    .DEPTH (STAGE_DEPTH)
  ) u_stage3 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .scan_en     (scan_en),
    .write_hold  (stage_write_hold),
    .write_clear (stage_write_clear),
    .fw_valid    (fw_valid[3]),
    .fw_ready    (fw_ready[3]),
    .fw_data     (fw_data[3*128 +: 128]),
    .fw_last     (fw_last[3]),
    .fw_user     (fw_user[3*32 +: 32]),
    .ch_clk      (ch_clk),
    .ch_rst_n    (ch_reset_n),
    .read_flush  (stage_flush),
    .core_reset  (core_reset_seen),
    .generation  (generation),
    .start_ok    (start_ok[3]),
    .unit_sent   (unit_sent[3]),
    .ch_tvalid   (ch3_tvalid),
    .ch_tready   (ch3_tready),
    .ch_tdata    (ch3_tdata),
    .ch_tlast    (ch3_tlast),
    .ch_tuser    (ch3_tuser)
  );

  // Acknowledgment FIFOs

  logic [CHANNELS-1:0]    ack_valid;
  logic [CHANNELS*32-1:0] ack_data;

  zae_ack_fifo u_ack0 (
    .ch_clk      (ch_clk),
    .ch_rst_n    (ch_reset_n),
    .scan_en     (scan_en),
    .write_hold  (ack_write_hold),
    .write_clear (ack_write_clear),
    .generation  (generation),
    .ack_tvalid  (ch0_ack_tvalid),
    .ack_tready  (ch0_ack_tready),
    .ack_tdata   (ch0_ack_tdata),
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .read_flush  (ack_flush),
    .ack_valid   (ack_valid[0]),
    .ack_data    (ack_data[0*32 +: 32])
  );

  zae_ack_fifo u_ack1 (
    .ch_clk      (ch_clk),
    .ch_rst_n    (ch_reset_n),
    .scan_en     (scan_en),
    .write_hold  (ack_write_hold),
    .write_clear (ack_write_clear),
    .generation  (generation),
    .ack_tvalid  (ch1_ack_tvalid),
    .ack_tready  (ch1_ack_tready),
    .ack_tdata   (ch1_ack_tdata),
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .read_flush  (ack_flush),
    .ack_valid   (ack_valid[1]),
    .ack_data    (ack_data[1*32 +: 32])
  );

  zae_ack_fifo u_ack2 (
    .ch_clk      (ch_clk),
    .ch_rst_n    (ch_reset_n),
    .scan_en     (scan_en),
    .write_hold  (ack_write_hold),
    .write_clear (ack_write_clear),
    .generation  (generation),
    .ack_tvalid  (ch2_ack_tvalid),
    .ack_tready  (ch2_ack_tready),
    .ack_tdata   (ch2_ack_tdata),
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .read_flush  (ack_flush),
    .ack_valid   (ack_valid[2]),
    .ack_data    (ack_data[2*32 +: 32])
  );

  zae_ack_fifo u_ack3 (
    .ch_clk      (ch_clk),
    .ch_rst_n    (ch_reset_n),
    .scan_en     (scan_en),
    .write_hold  (ack_write_hold),
    .write_clear (ack_write_clear),
    .generation  (generation),
    .ack_tvalid  (ch3_ack_tvalid),
    .ack_tready  (ch3_ack_tready),
    .ack_tdata   (ch3_ack_tdata),
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .read_flush  (ack_flush),
    .ack_valid   (ack_valid[3]),
    .ack_data    (ack_data[3*32 +: 32])
  );

  // Relay acknowledgments and reports west

  localparam int REPORT_W = CHANNELS + CHANNELS * 32 + 2 + 56 + 1;

  logic                report_valid;
  logic [REPORT_W-1:0] report;
  logic [CHANNELS-1:0] ack_far_valid;
  logic [1:0]          sent_far_valid;
  logic                chrst_far_mark;

  // The relay is never stalled, so its ready output is left open
  /* verilator lint_off PINCONNECTEMPTY */
  zae_relay #(
    .WIDTH (REPORT_W)
  ) u_relay_ack (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_valid  (|ack_valid || |sent_valid || chrst_mark),
    .in_ready  (),
    .in_data   ({ack_valid, ack_data, sent_valid, sent_desc, chrst_mark}),
    .out_valid (report_valid),
    .out_ready (1'b1),
    .out_data  (report)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign ack_far_valid  = report[REPORT_W-1 -: CHANNELS] & {CHANNELS{report_valid}};
  assign sent_far_valid = report[58:57] & {2{report_valid}};
  assign chrst_far_mark = report[0] && report_valid;

  // Completion tracker

  zae_completion u_completion (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .imm_valid     (imm_valid),
    .imm_ready     (imm_ready),
    .imm_cpl       (imm_cpl),
    .bind_valid    (bind_valid),
    .bind_release  (bind_release),
    .bind_slot     (bind_slot),
    .bind_zone     (bind_zone),
    .bind_base     (bind_base),
    .open_valid    (open_valid),
    .open_slot     (open_slot),
    .open_stripe   (open_stripe),
    .open_end      (open_end),
    .ring_wr_valid (ring_wr_valid),
    .ring_wr_slot  (ring_wr_slot),
    .ring_wr_entry (ring_wr_entry),
    .sent_valid    (sent_far_valid),
    .sent_desc     (report[56:1]),
    .chrst_mark    (chrst_far_mark),
    .ack_valid     (ack_far_valid),
    .ack_data      (report[REPORT_W-CHANNELS-1 -: CHANNELS*32]),
    .ring_free     (ring_free),
    .slot_idle     (slot_idle),
    .window_free   (window_free),
    .cpl_tdata     (cpl_tdata),
    .cpl_tvalid    (cpl_tvalid),
    .cpl_tready    (cpl_tready)
  );

endmodule

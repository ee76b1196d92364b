// Staging FIFO burst test

`timescale 1ns/1ps

module stage_fifo_tb;

  localparam int UNITS = 2;
  localparam int BURSTS = 3;
  localparam int BURST_BEATS = 256 * UNITS;
  localparam int BEATS = BURST_BEATS * BURSTS;
  localparam int GAPS [BURSTS] = '{0, 37, 61};
  localparam int DEPTHS [3] = '{4, 8, 12};

  real core_period = 12.5;
  real ch_period = 11.764;
  real ch_phase = 3.1;
  logic core_clk = 0;
  logic ch_clk = 0;
  logic core_rst_n = 0;
  logic ch_rst_n = 0;
  bit check_no_stall;
  int errors = 0;
  int done = 0;
  bit go = 0;
  bit clearing = 1;

  function automatic logic [127:0] beat_data(int depth, int beat);
    logic [127:0] value;
    for (int k = 0; k < 4; k++) value[32*k +: 32] = 32'(depth) * 32'h0100_0193 + 32'(beat) * 32'h9E37_79B1 + 32'(k) * 32'h85EB_CA77;
    return value;
  endfunction

  function automatic logic [31:0] beat_user(int beat);
    return {(beat % 256) == 0, 3'b000, 4'd7, 20'(beat / 256 + 5), 4'd9};
  endfunction

  initial begin
    void'($value$plusargs("ch_period_ns=%f", ch_period));
    check_no_stall = (ch_period < core_period);
    if (check_no_stall) $display("stage FIFO bursts: core %0.3f ns, channel %0.3f ns, no write stall allowed", core_period, ch_period);
    else $display("stage FIFO bursts: core %0.3f ns, channel %0.3f ns, write stalls allowed", core_period, ch_period);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    void'($value$plusargs("ch_phase_ns=%f", ch_phase));
    #(ch_phase);
    forever #(ch_period / 2.0) ch_clk = ~ch_clk;
  end

  for (genvar d = 0; d < 3; d++) begin : depth
    localparam int DEPTH = DEPTHS[d];

    logic         fw_valid = 0;
    logic         fw_ready;
    logic [127:0] fw_data = 0;
    logic         fw_last = 0;
    logic [31:0]  fw_user = 0;
    logic         unit_sent;
    logic         ch_tvalid;
    logic         ch_tready = 0;
    logic [127:0] ch_tdata;
    logic         ch_tlast;
    logic [31:0]  ch_tuser;
    int written = 0;
    int read = 0;
    int idle = 0;
    int stalls = 0;
    int mismatches = 0;

    zae_stage_fifo #(.DEPTH(DEPTH)) fifo (
      .core_clk    (core_clk),
      .core_rst_n  (core_rst_n),
      .scan_en     (1'b0),
      .write_hold  (clearing),
      .write_clear (clearing),
      .fw_valid    (fw_valid),
      .fw_ready    (fw_ready),
      .fw_data     (fw_data),
      .fw_last     (fw_last),
      .fw_user     (fw_user),
      .ch_clk      (ch_clk),
      .ch_rst_n    (ch_rst_n),
      .read_flush  (clearing),
      .core_reset  (1'b0),
      .generation  (2'b00),
      .start_ok    (1'b1),
      .unit_sent   (unit_sent),
      .ch_tvalid   (ch_tvalid),
      .ch_tready   (ch_tready),
      .ch_tdata    (ch_tdata),
      .ch_tlast    (ch_tlast),
      .ch_tuser    (ch_tuser)
    );

    // write bursts of one beat per core cycle, with idle gaps between them
    always @(posedge core_clk) begin
      if (core_rst_n && go) begin
        if (fw_valid && fw_ready) begin
          written++;
          if (written % BURST_BEATS == 0 && written < BEATS) idle = GAPS[written / BURST_BEATS];
        end else if (!fw_valid && idle > 0) begin
          idle--;
        end
        if (fw_valid && !fw_ready) begin
          stalls++;
          if (check_no_stall) begin
            if (stalls <= 5) $display("ERROR depth %0d: write stalled at beat %0d", DEPTH, written);
            errors++;
          end
        end
        if (written < BEATS && idle == 0) begin
          fw_valid <= 1;
          fw_data <= beat_data(DEPTH, written);
          fw_last <= (written % 256) == 255;
          fw_user <= beat_user(written);
        end else begin
          fw_valid <= 0;
        end
      end
    end

    // read and compare every beat
    always @(posedge ch_clk) begin
      if (ch_rst_n) begin
        ch_tready <= 1;
        if (ch_tvalid && ch_tready) begin
          if (read >= BEATS) begin
            $display("ERROR depth %0d: extra beat", DEPTH);
            errors++;
          end else begin
            if (ch_tdata != beat_data(DEPTH, read)) begin
              mismatches++;
              if (mismatches <= 5) $display("ERROR depth %0d: beat %0d data %h, expected %h", DEPTH, read, ch_tdata, beat_data(DEPTH, read));
              errors++;
            end
            if (ch_tlast != ((read % 256) == 255)) begin
              $display("ERROR depth %0d: beat %0d tlast %0d", DEPTH, read, ch_tlast);
              errors++;
            end
            if (ch_tuser[31] != beat_user(read)[31] || ch_tuser[27:0] != beat_user(read)[27:0]) begin
              $display("ERROR depth %0d: beat %0d tuser %h, expected %h", DEPTH, read, ch_tuser, beat_user(read));
              errors++;
            end
          end
          read++;
          if (read == BEATS) begin
            $display("depth %0d: %0d beats read, %0d write stalls", DEPTH, read, stalls);
            done++;
          end
        end
      end
    end
  end

  initial begin
    int waited;

    // Clear the pointers as the top does while both domains are in reset.
    // They have no reset of their own, so the test must not start from
    // whatever values they power up with.
    #(20 * ch_period);
    core_rst_n = 1;
    ch_rst_n = 1;
    repeat (16) @(posedge core_clk);
    @(negedge core_clk);
    clearing = 0;
    repeat (20) @(posedge core_clk);
    @(negedge core_clk);
    go = 1;
    $display("%0d bursts of %0d beats started", BURSTS, BURST_BEATS);

    waited = 0;
    while (done < 3 && waited < 4 * BEATS + 1000) begin
      @(posedge core_clk);
      waited++;
    end
    if (done < 3) begin
      $display("ERROR: only %0d of 3 FIFOs delivered the burst", done);
      errors++;
    end
    if (errors == 0) $display("FIFO PASS");
    else $display("FIFO FAIL");
    $finish;
  end

endmodule

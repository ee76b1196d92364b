// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CHAINS = 8;
  localparam integer CORE_CHAINS = 6;
  localparam integer MAX_CYCLES = 32768;
  localparam integer MIN_WINDOW = 32;

  reg core_clk = 1'b0;
  reg ch_clk = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  reg [31:0] lengths [0:CHAINS-1];
  reg [31:0] lfsr [0:CHAINS-1];
  reg sent [0:CHAINS*MAX_CYCLES-1];
  reg seen [0:CHAINS*MAX_CYCLES-1];

  reg [1023:0] lengths_file;
  integer cycles;
  integer core_cycle = 0;
  integer ch_cycle = 0;
  integer longest;
  integer chain;
  integer errors;
  integer failed;
  integer t;
  integer lag;
  integer found;
  integer matched;
  reg running = 1'b0;

  always #20 core_clk = ~core_clk;

  initial begin
    #13;
    forever #20 ch_clk = ~ch_clk;
  end

  zae dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .cmd_tdata      (64'd0),
    .cmd_tvalid     (1'b0),
    .cmd_tready     (),
    .wdata_tdata    (128'd0),
    .wdata_tvalid   (1'b0),
    .wdata_tready   (),
    .wdata_tlast    (1'b0),
    .cpl_tdata      (),
    .cpl_tvalid     (),
    .cpl_tready     (1'b0),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ch_clk         (ch_clk),
    .ch_rst_n       (1'b1),
    .ch0_tdata      (),
    .ch0_tvalid     (),
    .ch0_tready     (1'b0),
    .ch0_tlast      (),
    .ch0_tuser      (),
    .ch0_ack_tdata  (32'd0),
    .ch0_ack_tvalid (1'b0),
    .ch0_ack_tready (),
    .ch1_tdata      (),
    .ch1_tvalid     (),
    .ch1_tready     (1'b0),
    .ch1_tlast      (),
    .ch1_tuser      (),
    .ch1_ack_tdata  (32'd0),
    .ch1_ack_tvalid (1'b0),
    .ch1_ack_tready (),
    .ch2_tdata      (),
    .ch2_tvalid     (),
    .ch2_tready     (1'b0),
    .ch2_tlast      (),
    .ch2_tuser      (),
    .ch2_ack_tdata  (32'd0),
    .ch2_ack_tvalid (1'b0),
    .ch2_ack_tready (),
    .ch3_tdata      (),
    .ch3_tvalid     (),
    .ch3_tready     (1'b0),
    .ch3_tlast      (),
    .ch3_tuser      (),
    .ch3_ack_tdata  (32'd0),
    .ch3_ack_tvalid (1'b0),
    .ch3_ack_tready ()
  );

  // Step a 32-bit Galois LFSR
  function [31:0] step;
    input [31:0] value;
    begin
      step = {1'b0, value[31:1]} ^ (value[0] ? 32'h80200003 : 32'd0);
    end
  endfunction

  // Sample scan_out, then drive the next bit, on the falling edge of each chain's clock
  task shift_edge;
    input integer first;
    input integer last;
    input integer cycle;
    integer c;
    begin
      for (c = first; c <= last; c = c + 1) begin
        seen[c*MAX_CYCLES + cycle] = scan_out[c];
        lfsr[c] = step(lfsr[c]);
        sent[c*MAX_CYCLES + cycle] = lfsr[c][0];
        scan_in[c] = lfsr[c][0];
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (running && core_cycle < cycles) begin
      shift_edge(0, CORE_CHAINS - 1, core_cycle);
      core_cycle = core_cycle + 1;
      if (core_cycle % 1000 == 0) begin
        $display("scan: shifted %0d of %0d cycles", core_cycle, cycles);
      end
    end
  end

  always @(negedge ch_clk) begin
    if (running && ch_cycle < cycles) begin
      shift_edge(CORE_CHAINS, CHAINS - 1, ch_cycle);
      ch_cycle = ch_cycle + 1;
    end
  end

  // Count mismatches of a chain at one length, from the first bit that has passed through
  function integer mismatches;
    input integer c;
    input integer length;
    input integer stop_early;
    integer i;
    begin
      mismatches = 0;
      for (i = length; i < cycles && !(stop_early && mismatches > 0); i = i + 1) begin
        if (seen[c*MAX_CYCLES + i] !== sent[c*MAX_CYCLES + i - length]) begin
          mismatches = mismatches + 1;
        end
      end
    end
  endfunction

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("scan: FAIL no +lengths= file given");
      $finish;
    end
    $readmemh(lengths_file, lengths);

    // Load each chain and shift it out again
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (^lengths[chain] === 1'bx || lengths[chain] == 0) begin
        $display("scan: FAIL no length for chain %0d", chain);
        $finish;
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
      lfsr[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
    end
    cycles = 2 * longest + MIN_WINDOW;
    if (cycles > MAX_CYCLES) begin
      $display("scan: FAIL chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
      $finish;
    end
    $display("scan: longest chain %0d flops, shifting %0d cycles", longest, cycles);

    @(posedge core_clk);
    running = 1'b1;
    wait (core_cycle == cycles && ch_cycle == cycles);

    // Compare each scan_out with scan_in one chain length earlier
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors = mismatches(chain, lengths[chain], 0);
      if (errors == 0) begin
        $display("scan: chain %0d length %0d PASS", chain, lengths[chain]);
      end else begin
        failed = failed + 1;
        found = 0;
        for (lag = 1; lag <= cycles - MIN_WINDOW && found == 0; lag = lag + 1) begin
          matched = mismatches(chain, lag, 1);
          if (matched == 0) begin
            found = lag;
          end
        end
        if (found != 0) begin
          $display("scan: chain %0d length %0d FAIL, %0d mismatches, but it shifts through %0d flops",
                   chain, lengths[chain], errors, found);
        end else begin
          $display("scan: chain %0d length %0d FAIL, %0d mismatches, no length fits",
                   chain, lengths[chain], errors);
        end
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule

// Langen-ZAE unknowns after reset

`timescale 1ns/1ps

module xprop_tb;

  reg core_clk = 1'b0;
  reg ch_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg ch_rst_n = 1'b0;

  reg  [63:0]  cmd_tdata = 64'd0;
  reg          cmd_tvalid = 1'b0;
  wire         cmd_tready;
  reg  [127:0] wdata_tdata = 128'd0;
  reg          wdata_tvalid = 1'b0;
  wire         wdata_tready;
  reg          wdata_tlast = 1'b0;
  wire [63:0]  cpl_tdata;
  wire         cpl_tvalid;
  reg          cpl_tready = 1'b1;
  reg  [7:0]   scan_in = 8'd0;
  wire [7:0]   scan_out;

  wire [127:0] ch0_tdata, ch1_tdata, ch2_tdata, ch3_tdata;
  wire         ch0_tvalid, ch1_tvalid, ch2_tvalid, ch3_tvalid;
  wire         ch0_tlast, ch1_tlast, ch2_tlast, ch3_tlast;
  wire [31:0]  ch0_tuser, ch1_tuser, ch2_tuser, ch3_tuser;
  wire         ch0_ack_tready, ch1_ack_tready, ch2_ack_tready, ch3_ack_tready;

  integer errors = 0;
  integer cycle;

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
    .ch0_tdata      (ch0_tdata),
    .ch0_tvalid     (ch0_tvalid),
    .ch0_tready     (1'b1),
    .ch0_tlast      (ch0_tlast),
    .ch0_tuser      (ch0_tuser),
    .ch0_ack_tdata  (32'd0),
    .ch0_ack_tvalid (1'b0),
    .ch0_ack_tready (ch0_ack_tready),
    .ch1_tdata      (ch1_tdata),
    .ch1_tvalid     (ch1_tvalid),
    .ch1_tready     (1'b1),
    .ch1_tlast      (ch1_tlast),
    .ch1_tuser      (ch1_tuser),
    .ch1_ack_tdata  (32'd0),
    .ch1_ack_tvalid (1'b0),
    .ch1_ack_tready (ch1_ack_tready),
    .ch2_tdata      (ch2_tdata),
    .ch2_tvalid     (ch2_tvalid),
    .ch2_tready     (1'b1),
    .ch2_tlast      (ch2_tlast),
    .ch2_tuser      (ch2_tuser),
    .ch2_ack_tdata  (32'd0),
    .ch2_ack_tvalid (1'b0),
    .ch2_ack_tready (ch2_ack_tready),
    .ch3_tdata      (ch3_tdata),
    .ch3_tvalid     (ch3_tvalid),
    .ch3_tready     (1'b1),
    .ch3_tlast      (ch3_tlast),
    .ch3_tuser      (ch3_tuser),
    .ch3_ack_tdata  (32'd0),
    .ch3_ack_tvalid (1'b0),
    .ch3_ack_tready (ch3_ack_tready)
  );

  always #6.25 core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #5.882 ch_clk = ~ch_clk;
  end

  task check;
    input [255:0] name;
    input [31:0] value;
    begin
      if (^value === 1'bx) begin
        errors = errors + 1;
        if (errors <= 20) $display("ERROR cycle %0d: %0s is %b", cycle, name, value);
      end
    end
  endtask

  // check every control output on the core clock
  task check_outputs;
    begin
      check("cmd_tready", {31'd0, cmd_tready});
      check("wdata_tready", {31'd0, wdata_tready});
      check("cpl_tvalid", {31'd0, cpl_tvalid});
      check("scan_out", {24'd0, scan_out});
      check("ch0_tvalid", {31'd0, ch0_tvalid});
      check("ch1_tvalid", {31'd0, ch1_tvalid});
      check("ch2_tvalid", {31'd0, ch2_tvalid});
      check("ch3_tvalid", {31'd0, ch3_tvalid});
      check("ch0_tlast", {31'd0, ch0_tlast});
      check("ch1_tlast", {31'd0, ch1_tlast});
      check("ch2_tlast", {31'd0, ch2_tlast});
      check("ch3_tlast", {31'd0, ch3_tlast});
      check("ch0_tuser", ch0_tuser);
      check("ch1_tuser", ch1_tuser);
      check("ch2_tuser", ch2_tuser);
      check("ch3_tuser", ch3_tuser);
      check("ch0_ack_tready", {31'd0, ch0_ack_tready});
      check("ch1_ack_tready", {31'd0, ch1_ack_tready});
      check("ch2_ack_tready", {31'd0, ch2_ack_tready});
      check("ch3_ack_tready", {31'd0, ch3_ack_tready});
    end
  endtask

  initial begin
    $display("holding both resets for 400 ns");
    #400;
    core_rst_n = 1'b1;
    ch_rst_n = 1'b1;
    $display("resets released, settling for 20 core cycles");
    repeat (20) @(posedge core_clk);

    $display("checking control outputs for 200 core cycles");
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge core_clk);
      check_outputs;
    end

    if (errors == 0) $display("XPROP PASS");
    else $display("XPROP FAIL: %0d unknown values", errors);
    $finish;
  end

endmodule

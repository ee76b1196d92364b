// Append intake

module zae_intake
  import zae_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [63:0]         cmd_tdata,
  input  logic                cmd_tvalid,
  output logic                cmd_tready,

  input  logic [127:0]        wdata_tdata,
  input  logic                wdata_tvalid,
  output logic                wdata_tready,
  input  logic                wdata_tlast,

  output logic                req_valid,
  input  logic                req_ready,
  output logic [3:0]          req_op,
  output logic [3:0]          req_zone,
  output logic [6:0]          req_units,
  output logic [TAG_W-1:0]    req_tag,
  output logic [OFFSET_W-1:0] req_capacity,
  output logic [LBA_W-1:0]    req_base,
  output logic                req_malformed,

  output logic                beat_valid,
  input  logic                beat_ready,
  output logic [127:0]        beat_data,
  output logic                beat_last
);

  // Buffer command words

  logic        cmd_fire;
  logic        cmd_skid_valid;
  logic [63:0] cmd_skid;
  logic        cmd_skid_clk;
  logic        word_valid;
  logic        word_ready;
  logic [63:0] word;
  logic        word_load;
  logic        word_clk;

  assign cmd_fire  = cmd_tvalid && cmd_tready;
  assign word_load = !word_valid || word_ready;

  // Load the skid register in every cycle with cmd_tready high, since it is
  // empty then.
  zae_clock_gate cmd_skid_gate (
    .clk     (clk),
    .enable  (cmd_tready),
    .test_en (scan_en),
    .gclk    (cmd_skid_clk)
  );

  always_ff @(posedge cmd_skid_clk) begin
    cmd_skid <= cmd_tdata;
  end

  zae_clock_gate word_gate (
    .clk     (clk),
    .enable  (word_load && (cmd_skid_valid || cmd_fire)),
    .test_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (cmd_skid_valid)
      word <= cmd_skid;
    else
      word <= cmd_tdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_tready     <= 1'b0;
      cmd_skid_valid <= 1'b0;
      word_valid     <= 1'b0;
    end else if (word_load) begin
      cmd_tready     <= 1'b1;
      cmd_skid_valid <= 1'b0;
      word_valid     <= cmd_skid_valid || cmd_fire;
    end else begin
      cmd_tready     <= !(cmd_skid_valid || cmd_fire);
      cmd_skid_valid <= cmd_skid_valid || cmd_fire;
    end
  end

  // Check command words

  logic [3:0] word_op;
  logic       word_bad;
  logic       word_fire;
  logic       config_wait;
  logic       head_clk;
  logic       base_clk;

  assign word_op   = word[63:60];
  assign word_fire = word_valid && word_ready;

  always_comb begin
    unique case (word_op)
      OP_APPEND: word_bad = (|word[55:54]) || (|word[47:16]);
      OP_CONFIG: word_bad = (|word[55:54]) || (|word[31:16]) || (word[53:32] == '0);
      OP_CLOSE:  word_bad = |word[55:16];
      OP_FINISH: word_bad = |word[55:16];
      default:   word_bad = 1'b1;
    endcase
  end

  // Assemble requests

  // Hold word 0 of a CONFIG in the request register with req_valid low until
  // word 1 arrives. word_ready is then just the space in that register.
  assign word_ready = !req_valid || req_ready;

  zae_clock_gate head_gate (
    .clk     (clk),
    .enable  (word_fire && !config_wait),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    req_op       <= word_op;
    req_zone     <= word[59:56];
    req_units    <= {1'b0, word[53:48]} + 7'd1;
    req_tag      <= word[15:0];
    req_capacity <= word[53:32];
  end

  zae_clock_gate base_gate (
    .clk     (clk),
    .enable  (word_fire && config_wait),
    .test_en (scan_en),
    .gclk    (base_clk)
  );

  always_ff @(posedge base_clk) begin
    req_base <= word[31:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid     <= 1'b0;
      config_wait   <= 1'b0;
      req_malformed <= 1'b0;
    end else if (word_fire && config_wait) begin
      req_valid     <= 1'b1;
      config_wait   <= 1'b0;
      req_malformed <= req_malformed || (|word[63:32]);
    end else if (word_fire) begin
      req_valid     <= word_op != OP_CONFIG;
      config_wait   <= word_op == OP_CONFIG;
      req_malformed <= word_bad;
    end else if (req_ready) begin
      req_valid     <= 1'b0;
    end
  end

  // Buffer data beats

  logic         data_fire;
  logic         data_skid_valid;
  logic [128:0] data_skid;
  logic         data_skid_clk;
  logic         beat_load;
  logic         beat_clk;

  assign data_fire = wdata_tvalid && wdata_tready;
  assign beat_load = !beat_valid || beat_ready;

  zae_clock_gate data_skid_gate (
    .clk     (clk),
    .enable  (wdata_tready),
    .test_en (scan_en),
    .gclk    (data_skid_clk)
  );

  always_ff @(posedge data_skid_clk) begin
    data_skid <= {wdata_tlast, wdata_tdata};
  end

  zae_clock_gate beat_gate (
    .clk     (clk),
    .enable  (beat_load && (data_skid_valid || data_fire)),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (data_skid_valid)
      {beat_last, beat_data} <= data_skid;
    else
      {beat_last, beat_data} <= {wdata_tlast, wdata_tdata};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wdata_tready    <= 1'b0;
      data_skid_valid <= 1'b0;
      beat_valid      <= 1'b0;
    end else if (beat_load) begin
      wdata_tready    <= 1'b1;
      data_skid_valid <= 1'b0;
      beat_valid      <= data_skid_valid || data_fire;
    end else begin
      wdata_tready    <= !(data_skid_valid || data_fire);
      data_skid_valid <= data_skid_valid || data_fire;
    end
  end

endmodule

// Channel generation and outstanding units

module zae_generation
  import zae_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_reset,

  input  logic [CHANNELS-1:0]   unit_sent,
  input  logic [CHANNELS-1:0]   ack_accept,
  input  logic [2*CHANNELS-1:0] ack_generation,

  output logic [1:0]            generation,
  output logic [CHANNELS-1:0]   start_ok
);

  // A count may only start a unit below this value. At most one send of the
  // channel is still on its way into the count when start_ok is used, and the
  // starting unit adds one more, so the count stays within eight bits.
  localparam logic [7:0] START_LIMIT = 8'd254;

  logic       core_reset_q;
  logic       step;
  logic [1:0] sent_generation;

  // Step the generation once for every core reset seen. The previous value
  // resets to 1, so a core reset that outlasts a channel reset is not counted.
  // sent_generation trails by one cycle, because the staging FIFOs report a
  // sent unit one cycle after its last beat took the generation.
  assign step = core_reset && !core_reset_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_q    <= 1'b1;
      generation      <= 2'd0;
      sent_generation <= 2'd0;
    end else begin
      core_reset_q    <= core_reset;
      sent_generation <= generation;
      if (step) begin
        generation <= generation + 2'd1;
      end
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [1:0] acked_generation;
    logic [3:0] acked_event;
    logic [7:0] outstanding [4];
    logic       waiting;

    assign acked_generation = ack_generation[2*c +: 2];

    // Register each acknowledgment with the generation it carries
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acked_event <= '0;
      end else begin
        for (int g = 0; g < 4; g++) begin
          acked_event[g] <= ack_accept[c] && acked_generation == 2'(g);
        end
      end
    end

    // Count units sent and not yet acknowledged, per generation
    for (genvar g = 0; g < 4; g++) begin : g_generation
      logic       up;
      logic       down;
      logic [7:0] count_up;
      logic [7:0] count_down;

      assign up         = unit_sent[c] && sent_generation == 2'(g);
      assign down       = acked_event[g] && outstanding[g] != 8'd0;
      assign count_up   = outstanding[g] + 8'd1;
      assign count_down = outstanding[g] - 8'd1;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          outstanding[g] <= 8'd0;
        end else if (up && !down) begin
          outstanding[g] <= count_up;
        end else if (down && !up) begin
          outstanding[g] <= count_down;
        end
      end
    end

    // Hold new units after a step until the units of four resets ago are acknowledged
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        waiting <= 1'b0;
      end else if (step) begin
        waiting <= 1'b1;
      end else if (outstanding[generation] == 8'd0) begin
        waiting <= 1'b0;
      end
    end

    // Register the start permission. Sends and acknowledgments reach the
    // counts one cycle late and start_ok is one cycle older still, and that
    // lag cannot start a unit early. After a step the only events still due
    // for the new generation value are acknowledgments, because no unit has
    // carried that value for three steps and none can until waiting falls. A
    // late count is therefore never below the true one, and a zero seen in it
    // is final. Gating with step clears start_ok in the cycle in which waiting
    // rises, which the registered waiting alone would miss.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        start_ok[c] <= 1'b0;
      end else begin
        start_ok[c] <= !step && !waiting && outstanding[generation] < START_LIMIT;
      end
    end
  end

endmodule

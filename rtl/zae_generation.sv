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

  logic                core_reset_q;
  logic                step;
  logic [7:0]          outstanding [CHANNELS][4];
  logic [CHANNELS-1:0] waiting;

  // Step the generation once for every core reset seen. The previous value
  // resets to 1, so a core reset that outlasts a channel reset is not counted.
  assign step = core_reset && !core_reset_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_q <= 1'b1;
      generation   <= 2'd0;
    end else begin
      core_reset_q <= core_reset;
      if (step) begin
        generation <= generation + 2'd1;
      end
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [1:0] acked_generation;

    assign acked_generation = ack_generation[2*c +: 2];

    // Count units sent and not yet acknowledged, per generation
    for (genvar g = 0; g < 4; g++) begin : g_generation
      logic sent;
      logic acked;

      assign sent  = unit_sent[c] && generation == 2'(g);
      assign acked = ack_accept[c] && acked_generation == 2'(g) && outstanding[c][g] != 8'd0;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          outstanding[c][g] <= 8'd0;
        end else if (sent && !acked) begin
          outstanding[c][g] <= outstanding[c][g] + 8'd1;
        end else if (acked && !sent) begin
          outstanding[c][g] <= outstanding[c][g] - 8'd1;
        end
      end
    end

    // Hold new units after a step until the units of four resets ago are acknowledged
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        waiting[c] <= 1'b0;
      end else if (step) begin
        waiting[c] <= 1'b1;
      end else if (outstanding[c][generation] == 8'd0) begin
        waiting[c] <= 1'b0;
      end
    end

    assign start_ok[c] = !waiting[c] && outstanding[c][generation] != 8'hff;
  end

endmodule

// Channel dispatch crossbar

module zae_dispatch
  import zae_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      db_valid,
  output logic                      db_ready,
  input  logic [127:0]              db_data,
  input  logic [1:0]                db_channel,
  input  logic [27:0]               db_desc,
  input  logic                      db_first,
  input  logic                      db_last,

  input  logic                      pb_valid,
  output logic                      pb_ready,
  input  logic [127:0]              pb_data,
  input  logic [1:0]                pb_channel,
  input  logic [27:0]               pb_desc,
  input  logic                      pb_first,
  input  logic                      pb_last,

  output logic [CHANNELS-1:0]       fw_valid,
  input  logic [CHANNELS-1:0]       fw_ready,
  output logic [CHANNELS*128-1:0]   fw_data,
  output logic [CHANNELS-1:0]       fw_last,
  output logic [CHANNELS*32-1:0]    fw_user,

  input  logic                      ch_reset,

  output logic [1:0]                sent_valid,
  output logic [55:0]               sent_desc,
  output logic                      chrst_mark
);

  // Source 0 carries data units and source 1 parity units
  localparam int DATA   = 0;
  localparam int PARITY = 1;

  typedef struct packed {
    logic [127:0] data;
    logic [1:0]   channel;
    logic [27:0]  desc;
    logic         first;
    logic         last;
  } beat_t;

  // Input skids
  logic       in_valid [2];
  logic       in_ready [2];
  beat_t      incoming [2];
  beat_t      head [2];
  beat_t      skid [2];
  logic [1:0] head_valid;
  logic [1:0] skid_valid;
  logic [1:0] head_load;

  // Source state
  logic [1:0] active;
  logic [1:0] active_channel [2];
  logic [1:0] cut;
  logic [1:0] drop;
  logic [1:0] move;
  logic [1:0] start;
  logic [1:0] consume;
  logic [1:0] cut_now;

  // Channel state
  logic [CHANNELS-1:0] out_valid;
  logic [127:0]        out_data [CHANNELS];
  logic [27:0]         out_desc [CHANNELS];
  logic [CHANNELS-1:0] out_first;
  logic [CHANNELS-1:0] out_last;
  logic [CHANNELS-1:0] out_parity;
  logic [CHANNELS-1:0] started;
  logic [CHANNELS-1:0] pop;
  logic [CHANNELS-1:0] out_free;
  logic [CHANNELS-1:0] held;
  logic [CHANNELS-1:0] load;
  logic [CHANNELS-1:0] load_parity;

  // Reports
  logic [1:0]  sent_next;
  logic [27:0] sent_desc_next [2];
  logic        ch_reset_q;

  // Take beats from both sources
  always_comb begin
    in_valid[DATA]         = db_valid;
    incoming[DATA].data    = db_data;
    incoming[DATA].channel = db_channel;
    incoming[DATA].desc    = db_desc;
    incoming[DATA].first   = db_first;
    incoming[DATA].last    = db_last;

    in_valid[PARITY]         = pb_valid;
    incoming[PARITY].data    = pb_data;
    incoming[PARITY].channel = pb_channel;
    incoming[PARITY].desc    = pb_desc;
    incoming[PARITY].first   = pb_first;
    incoming[PARITY].last    = pb_last;
  end

  assign db_ready = in_ready[DATA];
  assign pb_ready = in_ready[PARITY];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      head_load[s] = !head_valid[s] || consume[s];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= '0;
      skid_valid <= '0;
      for (int s = 0; s < 2; s++) begin
        in_ready[s] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (head_load[s]) begin
          head_valid[s] <= skid_valid[s] || (in_valid[s] && in_ready[s]);
          skid_valid[s] <= 1'b0;
          in_ready[s]   <= 1'b1;
        end else if (in_valid[s] && in_ready[s]) begin
          skid_valid[s] <= 1'b1;
          in_ready[s]   <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (in_ready[s]) begin
        skid[s] <= incoming[s];
      end
      if (head_load[s]) begin
        head[s] <= skid_valid[s] ? skid[s] : incoming[s];
      end
    end
  end

  // Find free channels
  // Nothing is written while ch_reset is high, whatever fw_ready says.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      pop[c]      = out_valid[c] && fw_ready[c] && !ch_reset;
      out_free[c] = !out_valid[c] || pop[c];
      held[c]     = (active[DATA] && active_channel[DATA] == 2'(c))
                 || (active[PARITY] && active_channel[PARITY] == 2'(c));
    end
  end

  // Move, start or drop the head beat of each source
  // A parity unit starts first when both want the same free channel.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      drop[s]  = cut[s] && head_valid[s];
      move[s]  = !cut[s] && active[s] && head_valid[s] && !ch_reset
              && out_free[active_channel[s]];
      start[s] = !cut[s] && !active[s] && head_valid[s] && head[s].first && !ch_reset
              && !held[head[s].channel] && out_free[head[s].channel];
    end
    if (start[PARITY] && head[PARITY].channel == head[DATA].channel) begin
      start[DATA] = 1'b0;
    end
    for (int s = 0; s < 2; s++) begin
      consume[s] = drop[s] || move[s] || start[s];
      cut_now[s] = ch_reset && active[s] && started[active_channel[s]];
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      load_parity[c] = (move[PARITY] && active_channel[PARITY] == 2'(c))
                    || (start[PARITY] && head[PARITY].channel == 2'(c));
      load[c]        = load_parity[c]
                    || (move[DATA] && active_channel[DATA] == 2'(c))
                    || (start[DATA] && head[DATA].channel == 2'(c));
    end
  end

  // Track the unit of each source
  // A cut unit gives up its channel at once, and its remaining beats are
  // dropped at the source up to its last beat, even after ch_reset falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
      cut    <= '0;
      for (int s = 0; s < 2; s++) begin
        active_channel[s] <= 2'd0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (cut_now[s]) begin
          active[s] <= 1'b0;
          cut[s]    <= 1'b1;
        end else if (start[s]) begin
          active[s]         <= !head[s].last;
          active_channel[s] <= head[s].channel;
        end else if (move[s] && head[s].last) begin
          active[s] <= 1'b0;
        end else if (drop[s] && head[s].last) begin
          cut[s] <= 1'b0;
        end
      end
    end
  end

  // Fill the channel registers
  // A channel reset empties the register of every channel whose unit has
  // written its first beat. A first beat that has not been written stays and
  // goes once ch_reset falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= '0;
      started   <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (ch_reset && started[c]) begin
          out_valid[c] <= 1'b0;
        end else if (load[c]) begin
          out_valid[c] <= 1'b1;
        end else if (pop[c]) begin
          out_valid[c] <= 1'b0;
        end

        if (ch_reset) begin
          started[c] <= 1'b0;
        end else if (pop[c] && out_first[c]) begin
          started[c] <= 1'b1;
        end else if (pop[c] && out_last[c]) begin
          started[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (load[c]) begin
        out_data[c]   <= load_parity[c] ? head[PARITY].data : head[DATA].data;
        out_desc[c]   <= load_parity[c] ? head[PARITY].desc : head[DATA].desc;
        out_first[c]  <= load_parity[c] ? head[PARITY].first : head[DATA].first;
        out_last[c]   <= load_parity[c] ? head[PARITY].last : head[DATA].last;
        out_parity[c] <= load_parity[c];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      fw_valid[c]             = out_valid[c] && !ch_reset;
      fw_data[128*c +: 128]   = out_data[c];
      fw_last[c]              = out_last[c];
      fw_user[32*c +: 32]     = {out_first[c], 3'b000, out_desc[c]};
    end
  end

  // Report units as their first beats are written
  // At most one unit of each source can be waiting on its first beat, so
  // the reports never collide.
  always_comb begin
    sent_next      = '0;
    for (int s = 0; s < 2; s++) begin
      sent_desc_next[s] = '0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (pop[c] && out_first[c]) begin
        sent_next[out_parity[c]]      = 1'b1;
        sent_desc_next[out_parity[c]] = sent_desc_next[out_parity[c]] | out_desc[c];
      end
    end
  end

  // Mark a channel reset
  // The mark is registered one cycle after the rise of ch_reset is seen, and
  // no first beat is written while ch_reset is high, so every report of a
  // unit sent before the reset leaves at least one cycle ahead of the mark.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_valid <= '0;
      chrst_mark <= 1'b0;
      ch_reset_q <= 1'b1;
    end else begin
      sent_valid <= sent_next;
      chrst_mark <= ch_reset && !ch_reset_q;
      ch_reset_q <= ch_reset;
    end
  end

  always_ff @(posedge clk) begin
    sent_desc <= {sent_desc_next[PARITY], sent_desc_next[DATA]};
  end

endmodule

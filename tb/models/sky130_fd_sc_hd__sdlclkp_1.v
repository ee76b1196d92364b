// Behavioural model of sky130_fd_sc_hd__sdlclkp_1, for simulation only

module sky130_fd_sc_hd__sdlclkp_1 (
  output GCLK,
  input  SCE,
  input  GATE,
  input  CLK
);

  reg enable_latched;

  /* verilator lint_off LATCH */
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule

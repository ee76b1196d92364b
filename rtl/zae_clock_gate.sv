// Clock gate wrapper

module zae_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

  sky130_fd_sc_hd__sdlclkp_1 u_cell (
    .GCLK (gclk),
    .SCE  (test_en),
    .GATE (enable),
    .CLK  (clk)
  );

endmodule

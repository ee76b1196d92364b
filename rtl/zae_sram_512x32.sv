// Parity SRAM, 512 x 32

module zae_sram_512x32 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  // Port 0 only writes and port 1 only reads. The macro drives dout1 after
  // the falling edge and lets it go unknown just after the next rising edge,
  // so rd_data must be captured at exactly that rising edge.
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (!wr_en),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (!rd_en),
    .addr1  (rd_addr),
    .dout1  (rd_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule

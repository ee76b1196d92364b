// Completion ring SRAM, 256 x 32

module zae_sram_256x32 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] macro_dout;

  // port 0 writes only, port 1 reads only
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (!wr_en),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (wr_addr),
    .din0   (wr_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .dout0  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .clk1   (clk),
    .csb1   (!rd_en),
    .addr1  (rd_addr),
    .dout1  (macro_dout)
  );

  // Capture dout1 at the rising edge after the read cycle. It settles 3 to
  // 4 ns after the falling edge and is not held past the next rising edge.
  always_ff @(posedge clk) begin
    rd_data <= macro_dout;
  end

endmodule

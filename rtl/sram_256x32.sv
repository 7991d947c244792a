// 256x32 context memory, port 0 only
module sram_256x32 (
  input  logic        clk,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0
);

  // The read port is held deselected, so its output is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule

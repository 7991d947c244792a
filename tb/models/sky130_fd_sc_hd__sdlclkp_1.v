// Simulation model of the kit's clock gating cell: the enable latch is open while CLK is low
module sky130_fd_sc_hd__sdlclkp_1 (
  output GCLK,
  input  SCE,
  input  GATE,
  input  CLK
);

  reg enable_latch;

  /* verilator lint_off LATCH */
  always @(CLK or GATE or SCE) begin
    if (!CLK)
      enable_latch = GATE | SCE;
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule

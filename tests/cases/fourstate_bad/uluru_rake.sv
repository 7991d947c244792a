// Stand-in top whose srch_ready register has no reset, for the four-state check's own test
module uluru_rake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sl_clk,
  input  logic        sl_rst_n,
  input  logic [7:0]  sl_data,
  input  logic        sl_frame,
  input  logic        srch_valid,
  input  logic [31:0] srch_data,
  output logic        srch_ready,
  output logic        sym_valid,
  output logic [31:0] sym_data,
  input  logic        sym_ready,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic ready_hold;

  // The fault: no reset, and the register only ever reloads itself.
  always_ff @(posedge clk)
    ready_hold <= ready_hold & ~srch_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      sym_valid <= 1'b0;
    else
      sym_valid <= 1'b0;

  always_ff @(posedge reg_clk or negedge reg_rst_n)
    if (!reg_rst_n)
      reg_ack <= 1'b0;
    else
      reg_ack <= reg_req;

  assign srch_ready = ready_hold;
  assign sym_data = '0;
  assign reg_rdata = '0;
  assign scan_out = '0;

endmodule

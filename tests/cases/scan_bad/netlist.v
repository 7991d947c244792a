// Sixteen two-flop scan chains with two faults that only shifting shows, for the scan check's own test:
// the second flop of chain 3 has its scan enable tied low, and chain 9 sits behind a clock gate
// that scan_mode does not open.
module uluru_rake (clk, rst_n, sl_clk, sl_rst_n, sl_data, sl_frame, srch_valid, srch_data, srch_ready,
    sym_valid, sym_data, sym_ready, reg_clk, reg_rst_n, reg_req, reg_write, reg_addr, reg_wdata, reg_ack,
    reg_rdata, scan_mode, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input sl_clk;
  input sl_rst_n;
  input [7:0] sl_data;
  input sl_frame;
  input srch_valid;
  input [31:0] srch_data;
  output srch_ready;
  output sym_valid;
  output [31:0] sym_data;
  input sym_ready;
  input reg_clk;
  input reg_rst_n;
  input reg_req;
  input reg_write;
  input [11:0] reg_addr;
  input [31:0] reg_wdata;
  output reg_ack;
  output [31:0] reg_rdata;
  input scan_mode;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;

  wire low;
  wire sl_clk_n;
  wire gated_clk;
  wire chain0_middle;
  wire chain1_middle;
  wire chain2_middle;
  wire chain3_middle;
  wire chain4_middle;
  wire chain5_middle;
  wire chain6_middle;
  wire chain7_middle;
  wire chain8_middle;
  wire chain9_middle;
  wire chain10_middle;
  wire chain11_middle;
  wire chain12_middle;
  wire chain13_middle;
  wire chain14_middle;
  wire chain15_middle;

  sky130_fd_sc_hd__conb_1 tie (.HI(), .LO(low));
  sky130_fd_sc_hd__clkinv_1 link_clock_invert (.A(sl_clk), .Y(sl_clk_n));
  sky130_fd_sc_hd__sdlclkp_1 closed_gate (.CLK(clk), .GATE(low), .SCE(low), .GCLK(gated_clk));
  sky130_fd_sc_hd__sdfxtp_1 chain0_first (.CLK(clk), .D(low), .SCD(scan_in[0]), .SCE(scan_en), .Q(chain0_middle));
  sky130_fd_sc_hd__sdfxtp_1 chain0_last (.CLK(clk), .D(low), .SCD(chain0_middle), .SCE(scan_en), .Q(scan_out[0]));
  sky130_fd_sc_hd__sdfxtp_1 chain1_first (.CLK(clk), .D(low), .SCD(scan_in[1]), .SCE(scan_en), .Q(chain1_middle));
  sky130_fd_sc_hd__sdfxtp_1 chain1_last (.CLK(clk), .D(low), .SCD(chain1_middle), .SCE(scan_en), .Q(scan_out[1]));
  sky130_fd_sc_hd__sdfxtp_1 chain2_first (.CLK(clk), .D(low), .SCD(scan_in[2]), .SCE(scan_en), .Q(chain2_middle));
  sky130_fd_sc_hd__sdfxtp_1 chain2_last (.CLK(clk), .D(low), .SCD(chain2_middle), .SCE(scan_en), .Q(scan_out[2]));
  sky130_fd_sc_hd__sdfxtp_1 chain3_first (.CLK(clk), .D(low), .SCD(scan_in[3]), .SCE(scan_en), .Q(chain3_middle));
  sky130_fd_sc_hd__sdfxtp_1 chain3_last (.CLK(clk), .D(low), .SCD(chain3_middle), .SCE(low), .Q(scan_out[3]));
  sky130_fd_sc_hd__sdfxtp_1 chain4_first (.CLK(clk), .D(low), .SCD(scan_in[4]), .SCE(scan_en), .Q(chain4_middle));
  sky130_fd_sc_hd__sdfxtp_1 chain4_last (.CLK(clk), .D(low), .SCD(chain4_middle), .SCE(scan_en), .Q(scan_out[4]));
  sky130_fd_sc_hd__sdfxtp_1 chain5_first (.CLK(clk), .D(low), .SCD(scan_in[5]), .SCE(scan_en), .Q(chain5_middle));
  sky130_fd_sc_hd__sdfxtp_1 chain5_last (.CLK(clk), .D(low), .SCD(chain5_middle), .SCE(scan_en), .Q(scan_out[5]));
  sky130_fd_sc_hd__sdfxtp_1 chain6_first (.CLK(clk), .D(low), .SCD(scan_in[6]), .SCE(scan_en), .Q(chain6_middle));
  sky130_fd_sc_hd__sdfxtp_1 chain6_last (.CLK(clk), .D(low), .SCD(chain6_middle), .SCE(scan_en), .Q(scan_out[6]));
  sky130_fd_sc_hd__sdfxtp_1 chain7_first (.CLK(clk), .D(low), .SCD(scan_in[7]), .SCE(scan_en), .Q(chain7_middle));
  sky130_fd_sc_hd__sdfxtp_1 chain7_last (.CLK(clk), .D(low), .SCD(chain7_middle), .SCE(scan_en), .Q(scan_out[7]));
  sky130_fd_sc_hd__sdfxtp_1 chain8_first (.CLK(clk), .D(low), .SCD(scan_in[8]), .SCE(scan_en), .Q(chain8_middle));
  sky130_fd_sc_hd__sdfxtp_1 chain8_last (.CLK(clk), .D(low), .SCD(chain8_middle), .SCE(scan_en), .Q(scan_out[8]));
  sky130_fd_sc_hd__sdfxtp_1 chain9_first (.CLK(gated_clk), .D(low), .SCD(scan_in[9]), .SCE(scan_en), .Q(chain9_middle));
  sky130_fd_sc_hd__sdfxtp_1 chain9_last (.CLK(gated_clk), .D(low), .SCD(chain9_middle), .SCE(scan_en), .Q(scan_out[9]));
  sky130_fd_sc_hd__sdfxtp_1 chain10_first (.CLK(clk), .D(low), .SCD(scan_in[10]), .SCE(scan_en), .Q(chain10_middle));
  sky130_fd_sc_hd__sdfxtp_1 chain10_last (.CLK(clk), .D(low), .SCD(chain10_middle), .SCE(scan_en), .Q(scan_out[10]));
  sky130_fd_sc_hd__sdfxtp_1 chain11_first (.CLK(clk), .D(low), .SCD(scan_in[11]), .SCE(scan_en), .Q(chain11_middle));
  sky130_fd_sc_hd__sdfxtp_1 chain11_last (.CLK(clk), .D(low), .SCD(chain11_middle), .SCE(scan_en), .Q(scan_out[11]));
  sky130_fd_sc_hd__sdfxtp_1 chain12_first (.CLK(clk), .D(low), .SCD(scan_in[12]), .SCE(scan_en), .Q(chain12_middle));
  sky130_fd_sc_hd__sdfxtp_1 chain12_last (.CLK(clk), .D(low), .SCD(chain12_middle), .SCE(scan_en), .Q(scan_out[12]));
  sky130_fd_sc_hd__sdfxtp_1 chain13_first (.CLK(sl_clk), .D(low), .SCD(scan_in[13]), .SCE(scan_en), .Q(chain13_middle));
  sky130_fd_sc_hd__sdfxtp_1 chain13_last (.CLK(sl_clk), .D(low), .SCD(chain13_middle), .SCE(scan_en), .Q(scan_out[13]));
  sky130_fd_sc_hd__sdfxtp_1 chain14_first (.CLK(sl_clk_n), .D(low), .SCD(scan_in[14]), .SCE(scan_en), .Q(chain14_middle));
  sky130_fd_sc_hd__sdfxtp_1 chain14_last (.CLK(sl_clk_n), .D(low), .SCD(chain14_middle), .SCE(scan_en), .Q(scan_out[14]));
  sky130_fd_sc_hd__sdfxtp_1 chain15_first (.CLK(reg_clk), .D(low), .SCD(scan_in[15]), .SCE(scan_en), .Q(chain15_middle));
  sky130_fd_sc_hd__sdfxtp_1 chain15_last (.CLK(reg_clk), .D(low), .SCD(chain15_middle), .SCE(scan_en), .Q(scan_out[15]));
endmodule

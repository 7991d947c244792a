// uluru_rake from an unknown state through all three resets, in four states
`timescale 1ns/1ps

module fourstate_tb;

  localparam real CLK_PERIOD = 9.042;
  localparam real SL_PERIOD = 50.862;
  localparam real REG_PERIOD = 40.0;

  // Every reset is held for its minimum of 4 cycles of its own clock, counted on the
  // slowest clock, and then one cycle more while the outputs are already judged.
  localparam real RESET_ACTED = 4 * SL_PERIOD;
  localparam real RESET_LENGTH = 5 * SL_PERIOD;
  localparam int CYCLES_AFTER_RESET = 2000;

  logic clk = 1'b0;
  logic sl_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic sl_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [7:0] sl_data = '0;
  logic sl_frame = 1'b0;
  logic srch_valid = 1'b0;
  logic [31:0] srch_data = '0;
  logic srch_ready;
  logic sym_valid;
  logic [31:0] sym_data;
  logic sym_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  uluru_rake dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .sl_clk     (sl_clk),
    .sl_rst_n   (sl_rst_n),
    .sl_data    (sl_data),
    .sl_frame   (sl_frame),
    .srch_valid (srch_valid),
    .srch_data  (srch_data),
    .srch_ready (srch_ready),
    .sym_valid  (sym_valid),
    .sym_data   (sym_data),
    .sym_ready  (sym_ready),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks, with the two slow ones started off the core clock's edges
  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #(SL_PERIOD / 3);
    forever #(SL_PERIOD / 2) sl_clk = ~sl_clk;
  end
  initial begin
    #(REG_PERIOD / 7);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // Unknown samples of each control output, counted once the resets have acted
  bit checking = 1'b0;
  int samples = 0;
  int unknown [string];
  real first_unknown [string];

  function automatic void note(string name, logic [15:0] value);
    if (!checking)
      return;
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        first_unknown[name] = $realtime;
      end
      unknown[name]++;
    end
  endfunction

  always @(negedge clk) begin
    if (checking)
      samples++;
    note("srch_ready", 16'(srch_ready));
    note("sym_valid", 16'(sym_valid));
    note("scan_out", scan_out);
  end

  always @(negedge reg_clk)
    note("reg_ack", 16'(reg_ack));

  initial begin
    #(RESET_ACTED);
    checking = 1'b1;
    #(RESET_LENGTH - RESET_ACTED);
    rst_n = 1'b1;
    sl_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (CYCLES_AFTER_RESET) @(posedge clk);

    if (unknown.size() == 0) begin
      $display("FOURSTATE PASS: srch_ready, sym_valid, reg_ack and scan_out known in all %0d samples from %0.1f ns to %0.1f ns, resets released at %0.1f ns",
               samples, RESET_ACTED, $realtime, RESET_LENGTH);
    end else begin
      foreach (unknown[name])
        $display("unknown: %s in %0d samples, first at %0.1f ns", name, unknown[name], first_unknown[name]);
      $display("FOURSTATE FAIL: %0d control outputs unknown after reset", unknown.size());
    end
    $finish;
  end

endmodule

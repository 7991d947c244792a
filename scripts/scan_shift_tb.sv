// Shift of a random pattern through all 16 scan chains of the uluru_rake netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;
  localparam int CHAINS = 16;
  localparam int FALLING_CHAIN = 14;
  localparam int EXTRA_SHIFTS = 64;

  logic clk = 1'b0;
  logic sl_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Shift mode: both test controls high, every reset held inactive, all else at 0
  uluru_rake dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .sl_clk     (sl_clk),
    .sl_rst_n   (1'b1),
    .sl_data    (8'h00),
    .sl_frame   (1'b0),
    .srch_valid (1'b0),
    .srch_data  (32'h0),
    .srch_ready (),
    .sym_valid  (),
    .sym_data   (),
    .sym_ready  (1'b0),
    .reg_clk    (reg_clk),
    .reg_rst_n  (1'b1),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (12'h0),
    .reg_wdata  (32'h0),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // All three clocks at the tester's period and in phase: rising edges at 20 + 40k ns,
  // falling edges at 40 + 40k ns.
  initial begin
    forever begin
      #(PERIOD / 2);
      {clk, sl_clk, reg_clk} = 3'b111;
      #(PERIOD / 2);
      {clk, sl_clk, reg_clk} = 3'b000;
    end
  end

  // Chain lengths and polarity, as traced from the layout
  int length [CHAINS];
  bit inverted [CHAINS];
  bit listed [CHAINS];

  task automatic read_chains();
    string path;
    string line;
    int file;
    int chain;
    int flops;
    int flipped;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: no +chains= file given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot read %s", path);
      $finish;
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %d %d", chain, flops, flipped) == 3 && chain >= 0 && chain < CHAINS) begin
        length[chain] = flops;
        inverted[chain] = flipped[0];
        listed[chain] = 1'b1;
      end
    end
    $fclose(file);
  endtask

  // Pattern: one xorshift stream a chain
  int unsigned state [CHAINS];

  function automatic logic next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  logic driven [CHAINS][$];
  logic seen [CHAINS][$];

  // A chain of n flops shifts bit k out just before its edge k + n.
  function automatic bit shifts_as(int chain, int flops);
    for (int k = flops; k < seen[chain].size(); k++)
      if (seen[chain][k] !== (driven[chain][k - flops] ^ inverted[chain]))
        return 0;
    return 1;
  endfunction

  initial begin
    int shifts;
    int failures;
    int longest;
    int shortest;

    read_chains();
    shortest = 1 << 30;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 * (chain + 1);
      if (listed[chain]) begin
        longest = (length[chain] > longest) ? length[chain] : longest;
        shortest = (length[chain] < shortest) ? length[chain] : shortest;
      end
    end
    shifts = longest + EXTRA_SHIFTS;

    // Each cycle: drive the rising-edge chains after the last rising edge, sample them
    // before the next, then the same for the falling-edge chain.
    for (int k = 0; k < shifts; k++) begin
      #5;
      for (int chain = 0; chain < CHAINS; chain++)
        if (chain != FALLING_CHAIN) begin
          driven[chain].push_back(next_bit(chain));
          scan_in[chain] = driven[chain][k];
        end
      #10;
      for (int chain = 0; chain < CHAINS; chain++)
        if (chain != FALLING_CHAIN)
          seen[chain].push_back(scan_out[chain]);
      #10;
      driven[FALLING_CHAIN].push_back(next_bit(FALLING_CHAIN));
      scan_in[FALLING_CHAIN] = driven[FALLING_CHAIN][k];
      #10;
      seen[FALLING_CHAIN].push_back(scan_out[FALLING_CHAIN]);
      #5;
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      if (!listed[chain]) begin
        $display("chain %0d: not in the layout's chain list", chain);
        failures++;
        continue;
      end
      if (shifts_as(chain, length[chain])) begin
        $display("chain %0d: %0d flops%s, %0d bits out as shifted in", chain, length[chain],
                 inverted[chain] ? ", inverted" : "", shifts - length[chain]);
        continue;
      end
      failures++;
      found = -1;
      for (int flops = 0; flops < shifts - EXTRA_SHIFTS / 2 && found < 0; flops++)
        if (shifts_as(chain, flops))
          found = flops;
      if (found >= 0)
        $display("chain %0d: broken, shifts as %0d flops where the layout has %0d", chain, found, length[chain]);
      else
        $display("chain %0d: broken, scan_out[%0d] does not follow scan_in[%0d] at any length (layout %0d flops)",
                 chain, chain, chain, length[chain]);
    end

    if (failures == 0)
      $display("SCAN PASS: all %0d chains shift %0d cycles, %0d to %0d flops, every bit out as it went in",
               CHAINS, shifts, shortest, longest);
    else
      $display("SCAN FAIL: %0d of %0d chains broken or missing", failures, CHAINS);
    $finish;
  end

endmodule

// Sample buffer: four 512x32 macros hold the last 512 words of each antenna
// path, word k of path p in macro (k + p) mod 4 at address 128 p + k / 4. A
// word from the link FIFO waits in one register for port 0 of its macro and
// takes it by force in its fourth cycle. Each cycle the grant gives the two
// ports of every macro to at most two requesting engines and steers their
// addresses to the macro. Read data passes a port register beside the macro
// and the crossbar register, and reaches the engine three cycles after the
// grant.
module sample_buffer #(
  parameter int NUM_ENGINES = 7
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        crossbar_clk,
  input  logic                        fifo_valid,
  input  logic [33:0]                 fifo_word,
  output logic                        fifo_pop,
  input  logic                        fifo_new,
  input  logic                        link_restart,
  output logic [3:0][10:0]            word_count,
  input  logic [NUM_ENGINES-1:0]      rd_valid,
  input  logic [NUM_ENGINES-1:0][1:0] rd_path,
  input  logic [NUM_ENGINES-1:0][10:0] rd_word,
  output logic [NUM_ENGINES-1:0]      rd_grant,
  output logic [NUM_ENGINES-1:0]      rd_data_valid,
  output logic [NUM_ENGINES-1:0][31:0] rd_data,
  output logic [NUM_ENGINES-1:0]      rd_fault,
  output logic                        fault,
  output logic [15:0]                 link_wait_max,
  input  logic                        link_wait_clear
);

  localparam int NE = NUM_ENGINES;

  // ------------------------------------------------------------ link words

  logic        write_pending;
  logic [1:0]  write_path;
  logic [1:0]  write_macro;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic [1:0]  write_wait;
  logic [7:0]  write_age;
  logic        write_go;

  logic [1:0]  pop_path;
  logic [8:0]  pop_count;

  assign fifo_pop = fifo_valid && !write_pending;
  assign pop_path = fifo_word[33:32];
  assign pop_count = word_count[pop_path][8:0];

  // Age of the word at the head of the FIFO, 1 in the cycle it comes into
  // view. A word behind a popped one is given the popped word's age, which
  // can only overstate the wait.
  logic       head_seen;
  logic [7:0] head_age;
  logic [7:0] head_age_now;

  assign head_age_now = fifo_new && !head_seen ? 8'd1 : head_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_seen <= 1'b0;
      head_age <= 8'd1;
    end else begin
      head_seen <= fifo_valid;
      if (fifo_valid && head_age_now != 8'hFF)
        head_age <= head_age_now + 8'd1;
    end
  end

  // pending write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_wait <= 2'd0;
      write_age <= 8'd0;
    end else if (link_restart) begin
      write_pending <= 1'b0;
    end else if (fifo_pop) begin
      write_pending <= 1'b1;
      write_wait <= 2'd0;
      write_age <= head_age_now == 8'hFF ? 8'hFF : head_age_now + 8'd1;
    end else if (write_go) begin
      write_pending <= 1'b0;
    end else if (write_pending) begin
      write_wait <= write_wait + 2'd1;
      if (write_age != 8'hFF)
        write_age <= write_age + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      write_path <= pop_path;
      write_macro <= pop_count[1:0] + pop_path;
      write_address <= {pop_path, pop_count[8:2]};
      write_data <= fifo_word[31:0];
    end
  end

  // word counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (link_restart) begin
      word_count <= '0;
    end else if (write_go) begin
      word_count[write_path] <= word_count[write_path] + 11'd1;
    end
  end

  // longest wait from view to write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      link_wait_max <= 16'd0;
    else if (link_wait_clear)
      link_wait_max <= 16'd0;
    else if (write_go && {8'd0, write_age} > link_wait_max)
      link_wait_max <= {8'd0, write_age};
  end

  // ------------------------------------------------------------ read grant

  // Rotating priority: higher[e][j] is set when engine j goes before engine
  // e in this cycle. The matrix turns by one engine every cycle.
  logic [NE-1:0][NE-1:0] higher;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < NE; e++)
        for (int j = 0; j < NE; j++)
          higher[e][j] <= j < e;
    end else begin
      for (int e = 0; e < NE; e++)
        for (int j = 0; j < NE; j++)
          higher[e][j] <= higher[(e + NE - 1) % NE][(j + NE - 1) % NE];
    end
  end

  // requests by macro
  logic [NE-1:0][1:0] target_macro;
  logic [NE-1:0][8:0] target_address;
  logic [3:0][NE-1:0] request;

  always_comb begin
    for (int e = 0; e < NE; e++) begin
      target_macro[e] = rd_word[e][1:0] + rd_path[e];
      target_address[e] = {rd_path[e], rd_word[e][8:2]};
    end
    for (int m = 0; m < 4; m++)
      for (int e = 0; e < NE; e++)
        request[m][e] = rd_valid[e] && target_macro[e] == 2'(m);
  end

  // first and second requester of each macro
  logic [3:0][NE-1:0] first;
  logic [3:0][NE-1:0] second;
  logic [3:0]         crowded;

  logic [NE-1:0] ahead;

  always_comb begin
    ahead = '0;
    for (int m = 0; m < 4; m++) begin
      for (int e = 0; e < NE; e++) begin
        ahead = request[m] & higher[e];
        first[m][e] = request[m][e] && ahead == '0;
        second[m][e] = request[m][e] && ahead != '0 && (ahead & (ahead - 1'b1)) == '0;
      end
      crowded[m] = (request[m] & (request[m] - 1'b1)) != '0;
    end
  end

  // The link word takes port 0 when at most one engine wants its macro, so
  // that the engine can have port 1, and by force after three cycles.
  logic [3:0] write_port;
  logic [3:0][NE-1:0] grant_port0;
  logic [3:0][NE-1:0] grant_port1;

  assign write_go = write_pending && !link_restart && (!crowded[write_macro] || write_wait == 2'd3);

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      write_port[m] = write_go && write_macro == 2'(m);
      grant_port1[m] = first[m];
      grant_port0[m] = write_port[m] ? '0 : second[m];
    end
    for (int e = 0; e < NE; e++) begin
      rd_grant[e] = 1'b0;
      for (int m = 0; m < 4; m++)
        rd_grant[e] = rd_grant[e] || grant_port0[m][e] || grant_port1[m][e];
    end
  end

  // ------------------------------------------------------------ macros

  logic [3:0]       macro_csb0;
  logic [3:0]       macro_web0;
  logic [3:0][8:0]  macro_addr0;
  logic [3:0]       macro_csb1;
  logic [3:0][8:0]  macro_addr1;
  logic [3:0][31:0] macro_dout0;
  logic [3:0][31:0] macro_dout1;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_addr0[m] = write_port[m] ? write_address : 9'd0;
      macro_addr1[m] = 9'd0;
      for (int e = 0; e < NE; e++) begin
        if (grant_port0[m][e])
          macro_addr0[m] = macro_addr0[m] | target_address[e];
        if (grant_port1[m][e])
          macro_addr1[m] = macro_addr1[m] | target_address[e];
      end
      macro_csb0[m] = !(write_port[m] || grant_port0[m] != '0);
      macro_web0[m] = !write_port[m];
      macro_csb1[m] = grant_port1[m] == '0;
    end
  end

  sram_512x32 u_sbuf0 (
    .clk    (clk),
    .csb0   (macro_csb0[0]),
    .web0   (macro_web0[0]),
    .wmask0 (4'hF),
    .addr0  (macro_addr0[0]),
    .din0   (write_data),
    .dout0  (macro_dout0[0]),
    .csb1   (macro_csb1[0]),
    .addr1  (macro_addr1[0]),
    .dout1  (macro_dout1[0])
  );

  sram_512x32 u_sbuf1 (
    .clk    (clk),
    .csb0   (macro_csb0[1]),
    .web0   (macro_web0[1]),
    .wmask0 (4'hF),
    .addr0  (macro_addr0[1]),
    .din0   (write_data),
    .dout0  (macro_dout0[1]),
    .csb1   (macro_csb1[1]),
    .addr1  (macro_addr1[1]),
    .dout1  (macro_dout1[1])
  );

  sram_512x32 u_sbuf2 (
    .clk    (clk),
    .csb0   (macro_csb0[2]),
    .web0   (macro_web0[2]),
    .wmask0 (4'hF),
    .addr0  (macro_addr0[2]),
    .din0   (write_data),
    .dout0  (macro_dout0[2]),
    .csb1   (macro_csb1[2]),
    .addr1  (macro_addr1[2]),
    .dout1  (macro_dout1[2])
  );

  sram_512x32 u_sbuf3 (
    .clk    (clk),
    .csb0   (macro_csb0[3]),
    .web0   (macro_web0[3]),
    .wmask0 (4'hF),
    .addr0  (macro_addr0[3]),
    .din0   (write_data),
    .dout0  (macro_dout0[3]),
    .csb1   (macro_csb1[3]),
    .addr1  (macro_addr1[3]),
    .dout1  (macro_dout1[3])
  );

  // ------------------------------------------------------------ read data

  // Ports are numbered 2 m + q for port q of macro m.
  logic [NE-1:0][2:0] grant_source;
  logic [7:0]         port_read;

  always_comb begin
    for (int e = 0; e < NE; e++) begin
      grant_source[e] = {target_macro[e], 1'b0};
      for (int m = 0; m < 4; m++)
        if (grant_port1[m][e])
          grant_source[e][0] = 1'b1;
    end
    for (int m = 0; m < 4; m++) begin
      port_read[2 * m] = grant_port0[m] != '0;
      port_read[2 * m + 1] = grant_port1[m] != '0;
    end
  end

  // grant cycle to macro cycle
  logic [NE-1:0]      read_valid_macro;
  logic [NE-1:0][2:0] read_source_macro;
  logic [7:0]         port_read_macro;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_valid_macro <= '0;
    else
      read_valid_macro <= rd_grant;
  end

  always_ff @(posedge crossbar_clk) begin
    read_source_macro <= grant_source;
    port_read_macro <= port_read;
  end

  // port registers
  logic [7:0][31:0]   port_data;
  logic [NE-1:0]      read_valid_port;
  logic [NE-1:0][2:0] read_source_port;

  always_ff @(posedge crossbar_clk) begin
    for (int m = 0; m < 4; m++) begin
      if (port_read_macro[2 * m])
        port_data[2 * m] <= macro_dout0[m];
      if (port_read_macro[2 * m + 1])
        port_data[2 * m + 1] <= macro_dout1[m];
    end
    read_source_port <= read_source_macro;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_valid_port <= '0;
    else
      read_valid_port <= read_valid_macro;
  end

  // crossbar
  always_ff @(posedge crossbar_clk) begin
    for (int e = 0; e < NE; e++)
      if (read_valid_port[e])
        rd_data[e] <= port_data[read_source_port[e]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rd_data_valid <= '0;
    else
      rd_data_valid <= read_valid_port;
  end

  // ------------------------------------------------------------ faults

  // A read is checked in its grant cycle against the counts before that
  // cycle's write. Reading the address that the write overwrites in the same
  // cycle counts as a fault, because the macro gives no defined data.
  logic [NE-1:0] fault_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_hit <= '0;
    end else begin
      for (int e = 0; e < NE; e++) begin
        logic [10:0] distance;
        logic        overwritten;
        distance = word_count[rd_path[e]] - rd_word[e];
        overwritten = write_go && write_path == rd_path[e] && distance == 11'd512;
        fault_hit[e] <= rd_grant[e] && (distance == 11'd0 || distance > 11'd512 || overwritten);
      end
    end
  end

  // Each engine also gets its own fault flag beside the read data, so that it
  // can void the finger-symbol that the word belongs to.
  logic [NE-1:0] fault_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_port <= '0;
      rd_fault <= '0;
    end else begin
      fault_port <= fault_hit;
      rd_fault <= fault_port;
    end
  end

  // Several engines can fault in one cycle, so faults queue and leave one a
  // cycle. The queue covers every engine faulting for a whole symbol, as
  // after a link restart.
  logic [9:0] fault_backlog;
  logic [9:0] fault_total;

  always_comb begin
    fault_total = fault_backlog;
    for (int e = 0; e < NE; e++)
      if (fault_hit[e] && fault_total != 10'h3FF)
        fault_total = fault_total + 10'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault <= 1'b0;
      fault_backlog <= 10'd0;
    end else begin
      fault <= fault_total != 10'd0;
      fault_backlog <= fault_total == 10'd0 ? 10'd0 : fault_total - 10'd1;
    end
  end

endmodule

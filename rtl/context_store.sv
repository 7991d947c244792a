// Context store of the 256 finger slots.
//
// Word w of slot f sits at address f of macro u_ctxw, and every access reads or
// writes one slot across all eight macros in one cycle. Each engine row passes
// its stores through a holding register of its own, round-robin, and the
// engine's store_grant follows the arbiter's grant of its held store. Requests
// are captured beside the arbiter and granted round-robin one per cycle. The granted access is
// registered once more beside each macro row and reaches the macros one cycle
// after its grant, so accesses still happen in grant order. A load returns on the
// shared context bus four cycles after its grant, through a port register beside
// each macro and the bus register. Port 1 of u_ctx0 and u_ctx6 reads the
// scheduler's scan address one edge after taking it into a register, and the read
// is held off whenever port 0 writes the same address at that edge.

module context_store #(
  parameter int NE = 7
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [NE-1:0]        load_req,
  input  logic [NE-1:0][7:0]   load_slot,
  output logic [NE-1:0]        load_grant,
  output logic [NE-1:0]        ctx_valid,
  output logic [255:0]         ctx_data,

  input  logic [NE-1:0]        store_req,
  input  logic [NE-1:0][7:0]   store_slot,
  input  logic [NE-1:0][127:0] store_data,
  output logic [NE-1:0]        store_grant,

  input  logic                 loop_req,
  input  logic [7:0]           loop_slot,
  input  logic [63:0]          loop_data,
  output logic                 loop_grant,

  input  logic                 start_req,
  input  logic [7:0]           start_slot,
  input  logic [255:0]         start_data,
  output logic                 start_grant,

  input  logic [7:0]           scan_slot,
  output logic [11:0]          scan_pos,
  output logic [1:0]           scan_path,

  output logic                 write_valid,
  output logic [7:0]           write_slot
);

  // Requesters: loads 0..NE-1, south and north store rows NE and NE+1, loop
  // NE+2, start NE+3
  localparam int SOUTH = NE / 2;
  localparam int REQUESTERS = NE + 4;
  localparam int STORE_INDEX = NE;
  localparam int LOOP_INDEX = NE + 2;
  localparam int START_INDEX = NE + 3;

  logic [REQUESTERS-1:0] request;
  logic [REQUESTERS-1:0] pending;
  logic [REQUESTERS-1:0] priority_mask;
  logic [REQUESTERS-1:0] upper_pending;
  logic [REQUESTERS-1:0] candidates;
  logic [REQUESTERS-1:0] grant;

  logic [1:0]            row_store_held;
  logic [1:0][7:0]       row_store_slot;
  logic [1:0][127:0]     row_store_data;
  logic [1:0]            row_store_grant;

  logic                  access;
  logic                  load_access;
  logic                  store_access;
  logic [7:0]            address;
  logic [7:0][31:0]      write_word;
  logic [7:0]            select;
  logic [7:0]            write;

  logic [1:0][7:0]       row_address;
  logic [7:0]            row_select;
  logic [7:0]            row_write;
  logic [7:0][31:0]      row_write_word;

  logic [7:0][7:0]       macro_address;
  logic [7:0]            macro_csb;
  logic [7:0]            macro_web;
  logic [7:0][3:0]       macro_wmask;
  logic [7:0][31:0]      macro_din;
  logic [7:0][31:0]      macro_dout;
  logic [7:0][31:0]      port_data;

  logic [1:0][7:0]       scan_address;
  logic [1:0]            scan_select_n;
  logic                  report_valid;
  logic [7:0]            report_slot;

  logic [NE-1:0]         load_stage1;
  logic [NE-1:0]         load_stage2;
  logic [NE-1:0]         load_stage3;

  // the scan keeps only pos and path
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]           scan_word0;
  logic [31:0]           scan_word6;
  /* verilator lint_on UNUSEDSIGNAL */

  // Store rows
  // A row takes one engine's store at a time while its register is empty and
  // returns store_grant to that engine the cycle after the arbiter grants the
  // held store. The engine holds store_req until then, so its own request is
  // masked while held and in the grant cycle. With an odd NE the north row has
  // the extra engine.
  for (genvar row = 0; row < 2; row++) begin : gen_store_row
    localparam int FIRST = (row == 0) ? 0 : SOUTH;
    localparam int COUNT = (row == 0) ? SOUTH : NE - SOUTH;

    logic [COUNT-1:0] valid;
    logic [COUNT-1:0] owner;
    logic [COUNT-1:0] released;
    logic [COUNT-1:0] row_mask;
    logic [COUNT-1:0] upper_valid;
    logic [COUNT-1:0] row_candidates;
    logic [COUNT-1:0] row_choice;
    logic             take;
    logic [7:0]       steered_slot;
    logic [127:0]     steered_data;

    assign valid = store_req[FIRST +: COUNT] & ~(owner & {COUNT{row_store_held[row]}}) & ~released;
    assign take = !row_store_held[row] && valid != '0;
    assign store_grant[FIRST +: COUNT] = released;

    always_comb begin
      upper_valid = valid & row_mask;
      row_candidates = (upper_valid != '0) ? upper_valid : valid;
      row_choice = row_candidates & (~row_candidates + 1'b1);
    end

    always_comb begin
      steered_slot = '0;
      steered_data = '0;
      for (int k = 0; k < COUNT; k++) begin
        steered_slot = steered_slot | (store_slot[FIRST + k] & {8{row_choice[k]}});
        steered_data = steered_data | (store_data[FIRST + k] & {128{row_choice[k]}});
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        row_store_held[row] <= 1'b0;
        owner <= '0;
        released <= '0;
        row_mask <= '1;
      end else begin
        if (take) begin
          row_store_held[row] <= 1'b1;
          owner <= row_choice;
          row_mask <= ~((row_choice << 1) - 1'b1);
        end else if (row_store_grant[row]) begin
          row_store_held[row] <= 1'b0;
        end
        released <= row_store_grant[row] ? owner : '0;
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        row_store_slot[row] <= steered_slot;
        row_store_data[row] <= steered_data;
      end
    end
  end

  assign request = {start_req, loop_req, row_store_held, load_req};

  // Request capture
  // A requester holds its request until granted, so the captured bit drops
  // the cycle after its grant and a new request shows one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= request & ~grant;
    end
  end

  // Round-robin grant
  always_comb begin
    upper_pending = pending & priority_mask;
    candidates = (upper_pending != '0) ? upper_pending : pending;
    grant = candidates & (~candidates + 1'b1);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (grant != '0) begin
      priority_mask <= ~((grant << 1) - 1'b1);
    end
  end

  assign load_grant = grant[NE-1:0];
  assign row_store_grant = grant[STORE_INDEX +: 2];
  assign loop_grant = grant[LOOP_INDEX];
  assign start_grant = grant[START_INDEX];

  assign access = (grant != '0);
  assign load_access = (load_grant != '0);
  assign store_access = (row_store_grant != '0);

  // Address and write data steering
  always_comb begin
    address = '0;
    for (int e = 0; e < NE; e++) begin
      address = address | (load_slot[e] & {8{load_grant[e]}});
    end
    for (int row = 0; row < 2; row++) begin
      address = address | (row_store_slot[row] & {8{row_store_grant[row]}});
    end
    address = address | (loop_slot & {8{loop_grant}});
    address = address | (start_slot & {8{start_grant}});
  end

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      write_word[w] = start_data[32*w +: 32] & {32{start_grant}};
    end
    for (int w = 0; w < 4; w++) begin
      for (int row = 0; row < 2; row++) begin
        write_word[w] = write_word[w] | (row_store_data[row][32*w +: 32] & {32{row_store_grant[row]}});
      end
    end
    write_word[4] = write_word[4] | (loop_data[31:0] & {32{loop_grant}});
    write_word[5] = write_word[5] | (loop_data[63:32] & {32{loop_grant}});
  end

  // Macro selects
  // A load reads all eight words. A write selects only the macros of its own
  // words and enables all four byte lanes there.
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      select[w] = load_access | start_grant;
    end
    for (int w = 0; w < 4; w++) begin
      select[w] = select[w] | store_access;
    end
    select[4] = select[4] | loop_grant;
    select[5] = select[5] | loop_grant;
    write = select & {8{access & ~load_access}};
  end

  // Access registers beside the macro rows
  // One group stands beside the south row (words 0 to 3) and one beside the
  // north row (words 4 to 7), so the arbiter's wires end in a register and each
  // row's pins are driven from beside it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_select <= '0;
      row_write <= '0;
    end else begin
      row_select <= select;
      row_write <= write;
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 2; row++) begin
      if (select[4*row +: 4] != '0) begin
        row_address[row] <= address;
      end
    end
    for (int w = 0; w < 8; w++) begin
      if (write[w]) begin
        row_write_word[w] <= write_word[w];
      end
    end
  end

  // Macro pins
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      macro_address[w] = row_address[w / 4];
      macro_csb[w] = ~row_select[w];
      macro_web[w] = ~row_write[w];
      macro_wmask[w] = {4{row_write[w]}};
      macro_din[w] = row_write_word[w];
    end
  end

  // Macros
  // Only u_ctx0 and u_ctx6 serve the scan on port 1, so the other read ports
  // are held deselected and left open.
  /* verilator lint_off PINCONNECTEMPTY */
  sram_256x32 u_ctx0 (
    .clk    (clk),
    .csb0   (macro_csb[0]),
    .web0   (macro_web[0]),
    .wmask0 (macro_wmask[0]),
    .addr0  (macro_address[0]),
    .din0   (macro_din[0]),
    .dout0  (macro_dout[0]),
    .csb1   (scan_select_n[0]),
    .addr1  (scan_address[0]),
    .dout1  (scan_word0)
  );

  sram_256x32 u_ctx1 (
    .clk    (clk),
    .csb0   (macro_csb[1]),
    .web0   (macro_web[1]),
    .wmask0 (macro_wmask[1]),
    .addr0  (macro_address[1]),
    .din0   (macro_din[1]),
    .dout0  (macro_dout[1]),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

  sram_256x32 u_ctx2 (
    .clk    (clk),
    .csb0   (macro_csb[2]),
    .web0   (macro_web[2]),
    .wmask0 (macro_wmask[2]),
    .addr0  (macro_address[2]),
    .din0   (macro_din[2]),
    .dout0  (macro_dout[2]),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

  sram_256x32 u_ctx3 (
    .clk    (clk),
    .csb0   (macro_csb[3]),
    .web0   (macro_web[3]),
    .wmask0 (macro_wmask[3]),
    .addr0  (macro_address[3]),
    .din0   (macro_din[3]),
    .dout0  (macro_dout[3]),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

  sram_256x32 u_ctx4 (
    .clk    (clk),
    .csb0   (macro_csb[4]),
    .web0   (macro_web[4]),
    .wmask0 (macro_wmask[4]),
    .addr0  (macro_address[4]),
    .din0   (macro_din[4]),
    .dout0  (macro_dout[4]),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

  sram_256x32 u_ctx5 (
    .clk    (clk),
    .csb0   (macro_csb[5]),
    .web0   (macro_web[5]),
    .wmask0 (macro_wmask[5]),
    .addr0  (macro_address[5]),
    .din0   (macro_din[5]),
    .dout0  (macro_dout[5]),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

  sram_256x32 u_ctx6 (
    .clk    (clk),
    .csb0   (macro_csb[6]),
    .web0   (macro_web[6]),
    .wmask0 (macro_wmask[6]),
    .addr0  (macro_address[6]),
    .din0   (macro_din[6]),
    .dout0  (macro_dout[6]),
    .csb1   (scan_select_n[1]),
    .addr1  (scan_address[1]),
    .dout1  (scan_word6)
  );

  sram_256x32 u_ctx7 (
    .clk    (clk),
    .csb0   (macro_csb[7]),
    .web0   (macro_web[7]),
    .wmask0 (macro_wmask[7]),
    .addr0  (macro_address[7]),
    .din0   (macro_din[7]),
    .dout0  (macro_dout[7]),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Load pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_stage1 <= '0;
      load_stage2 <= '0;
      load_stage3 <= '0;
      ctx_valid <= '0;
    end else begin
      load_stage1 <= load_grant;
      load_stage2 <= load_stage1;
      load_stage3 <= load_stage2;
      ctx_valid <= load_stage3;
    end
  end

  // Port registers beside the macros
  always_ff @(posedge clk) begin
    if (load_stage2 != '0) begin
      port_data <= macro_dout;
    end
  end

  // Context bus
  always_ff @(posedge clk) begin
    if (load_stage3 != '0) begin
      ctx_data <= port_data;
    end
  end

  // Scan read port
  // Each macro row keeps its own copy of the scan address and of the read
  // select, so port 1 is driven from registers beside the macro. The address is
  // taken on every edge and read on the next. The read is held off when the
  // access going to the pins on the same edge writes that address in the
  // macro, because the macro must never see a read and a write of one address
  // in one cycle. The scheduler drops every result whose slot is written at its
  // read edge, so a held read needs no flag of its own.
  always_ff @(posedge clk) begin
    for (int row = 0; row < 2; row++) begin
      scan_address[row] <= scan_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_select_n <= '1;
    end else begin
      scan_select_n[0] <= write[0] && address == scan_slot;
      scan_select_n[1] <= write[6] && address == scan_slot;
    end
  end

  always_ff @(posedge clk) begin
    scan_pos <= scan_word0[23:12];
    scan_path <= scan_word6[9:8];
  end

  // Write report
  // A copy of the access registers, loaded on the same edge, so write_valid is
  // high in the cycle before the edge at which a macro writes. It is meant to be
  // placed beside the scheduler, which then sees it straight from a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= (write != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (write != '0) begin
      report_slot <= address;
    end
  end

  assign write_valid = report_valid;
  assign write_slot = report_slot;

  // checks
  // An engine hands its result to the loop unit only after its store is
  // granted, so no other access may reach a slot whose store still waits in a
  // row register. Port 1 of u_ctx0 and u_ctx6 must never read the address that
  // port 0 writes at the same edge. The reset only qualifies the assertions, so
  // sampling it here is harmless.
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk) begin
    if (rst_n) begin
      for (int row = 0; row < 2; row++) begin
        assert (!(row_store_held[row] && access && !row_store_grant[row] && address == row_store_slot[row]))
          else $error("context store: slot %0d accessed while its store waits in row register %0d",
                      row_store_slot[row], row);
      end
      assert (!(!macro_csb[0] && !macro_web[0] && !scan_select_n[0] && macro_address[0] == scan_address[0]))
        else $error("context store: u_ctx0 read on port 1 at address %0d while port 0 writes it", scan_address[0]);
      assert (!(!macro_csb[6] && !macro_web[6] && !scan_select_n[1] && macro_address[6] == scan_address[1]))
        else $error("context store: u_ctx6 read on port 1 at address %0d while port 0 writes it", scan_address[1]);
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule

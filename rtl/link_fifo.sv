// Link FIFO from the sl_clk domain into the core. Eight words sit in sl_clk
// flops, and the Gray write and read pointers cross through two flops each.
// Each side has an up flag and uses the other side's pointer only while both
// flags are up. The restart handshake on the flags lets either side be reset
// alone without moving a pointer that the other side is sampling.
module link_fifo #(
  // Cycles a side keeps its flag down after its own reset or framing error.
  // They must cover the other side's answer to the fall (four of its cycles)
  // and our view of that answer (four of ours). 64 core cycles allow sl_clk
  // periods of up to 15 core cycles, 8 link cycles allow any faster core.
  parameter int CORE_GUARD = 64,
  parameter int LINK_GUARD = 8
) (
  input  logic        sl_clk,
  input  logic        sl_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_valid,
  input  logic [33:0] wr_word,
  output logic        wr_up,
  output logic        rd_valid,
  output logic [33:0] rd_word,
  input  logic        rd_pop,
  output logic        rd_up,
  output logic        restart,
  input  logic        frame_error,
  output logic        rd_new,
  output logic [15:0] wait_unused
);

  localparam int CORE_GUARD_WIDTH = $clog2(CORE_GUARD + 2);
  localparam int LINK_GUARD_WIDTH = $clog2(LINK_GUARD + 2);

  logic       link_flag;
  logic       core_flag;
  logic [3:0] write_gray;
  logic [3:0] read_gray;

  // ---------------------------------------------------------------- link side

  logic       core_flag_seen;
  logic [3:0] read_gray_seen;

  sync_2ff #(.WIDTH(1)) u_sync_core_flag (
    .clk (sl_clk),
    .d   (core_flag),
    .q   (core_flag_seen)
  );

  sync_2ff #(.WIDTH(4)) u_sync_read_pointer (
    .clk (sl_clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  // Restart handshake, the same on both sides. A side that is reset or sees a
  // framing error drops its flag and waits out its guard, by which time the
  // other side has followed it down. It then clears its pointer and raises
  // the flag one cycle later. A side that sees the other flag fall while both
  // were up drops its own flag and clears its pointer at once, and raises the
  // flag again when it sees the other flag back up. A side whose flag is up
  // but has not yet seen the other side up does not count the other flag's
  // low level as a fall.
  logic                        link_running;
  logic                        link_follow;
  logic [LINK_GUARD_WIDTH-1:0] link_guard;
  logic                        link_active;
  logic                        link_drop;
  logic                        link_clear;
  logic                        link_raise;

  assign link_active = link_running && core_flag_seen;
  assign link_drop = link_running && !core_flag_seen;
  assign link_clear = link_drop || (!link_flag && (link_follow ? !core_flag_seen : link_guard >= LINK_GUARD_WIDTH'(LINK_GUARD)));
  assign link_raise = !link_flag && (link_follow ? core_flag_seen : link_guard == LINK_GUARD_WIDTH'(LINK_GUARD + 1));

  // A framing error restarts the handshake exactly as a reset of this side does.
  always_ff @(posedge sl_clk or negedge sl_rst_n) begin
    if (!sl_rst_n) begin
      link_flag <= 1'b0;
      link_running <= 1'b0;
      link_follow <= 1'b0;
      link_guard <= '0;
    end else if (frame_error) begin
      link_flag <= 1'b0;
      link_running <= 1'b0;
      link_follow <= 1'b0;
      link_guard <= '0;
    end else if (!link_flag) begin
      if (!link_follow && link_guard != LINK_GUARD_WIDTH'(LINK_GUARD + 1))
        link_guard <= link_guard + 1'b1;
      if (link_raise) begin
        link_flag <= 1'b1;
        link_running <= link_follow;
      end
    end else if (!link_running) begin
      link_running <= core_flag_seen;
    end else if (link_drop) begin
      link_flag <= 1'b0;
      link_running <= 1'b0;
      link_follow <= 1'b1;
    end
  end

  assign wr_up = link_active;

  // write pointer, no reset
  logic [3:0] write_binary;
  logic [3:0] write_binary_next;
  logic       full;
  logic       write;

  assign full = write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]};
  assign write = link_active && wr_valid && !full;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge sl_clk) begin
    if (link_clear) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end else if (write) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // word store, no reset
  logic [33:0] words [8];

  always_ff @(posedge sl_clk) begin
    if (write)
      words[write_binary[2:0]] <= wr_word;
  end

  // ---------------------------------------------------------------- core side

  logic       link_flag_seen;
  logic [3:0] write_gray_seen;

  sync_2ff #(.WIDTH(1)) u_sync_link_flag (
    .clk (clk),
    .d   (link_flag),
    .q   (link_flag_seen)
  );

  sync_2ff #(.WIDTH(4)) u_sync_write_pointer (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  // core handshake, as on the link side
  logic                        core_running;
  logic                        core_follow;
  logic [CORE_GUARD_WIDTH-1:0] core_guard;
  logic                        core_active;
  logic                        core_drop;
  logic                        core_clear;
  logic                        core_raise;

  assign core_active = core_running && link_flag_seen;
  assign core_drop = core_running && !link_flag_seen;
  assign core_clear = core_drop || (!core_flag && (core_follow ? !link_flag_seen : core_guard >= CORE_GUARD_WIDTH'(CORE_GUARD)));
  assign core_raise = !core_flag && (core_follow ? link_flag_seen : core_guard == CORE_GUARD_WIDTH'(CORE_GUARD + 1));

  // A restart pulses when the core follows the link side down. A core reset
  // gives no pulse, because it clears everything that the pulse would.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_flag <= 1'b0;
      core_running <= 1'b0;
      core_follow <= 1'b0;
      core_guard <= '0;
      restart <= 1'b0;
    end else begin
      restart <= core_drop;
      if (!core_flag) begin
        if (!core_follow && core_guard != CORE_GUARD_WIDTH'(CORE_GUARD + 1))
          core_guard <= core_guard + 1'b1;
        if (core_raise) begin
          core_flag <= 1'b1;
          core_running <= core_follow;
        end
      end else if (!core_running) begin
        core_running <= link_flag_seen;
      end else if (core_drop) begin
        core_flag <= 1'b0;
        core_running <= 1'b0;
        core_follow <= 1'b1;
      end
    end
  end

  assign rd_up = core_flag;

  // read pointer, no reset
  logic [3:0] read_binary;
  logic [3:0] read_binary_next;
  logic       read;

  assign rd_valid = core_active && read_gray != write_gray_seen;
  assign read = rd_pop && rd_valid;
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge clk) begin
    if (core_clear) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
    end else if (read) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // The word is read straight from the link side's flops. It has been stable
  // since before the pointer that shows it entered the synchronizer.
  assign rd_word = words[read_binary[2:0]];

  // new words in view
  logic       rd_valid_last;
  logic [3:0] write_gray_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rd_valid_last <= 1'b0;
    else
      rd_valid_last <= rd_valid;
  end

  always_ff @(posedge clk) begin
    write_gray_last <= write_gray_seen;
  end

  assign rd_new = rd_valid && (!rd_valid_last || write_gray_seen != write_gray_last);

  assign wait_unused = 16'd0;

endmodule

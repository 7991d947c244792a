// Finger scheduler: readiness of every slot, the ready queue and the hand-over.
//
// A scan reads one slot a cycle from the context store, its position from word
// 0 and its path from word 6, and compares the ready position with the write
// position of the path. An active slot whose symbol is complete joins the tail
// of a 256-entry queue, at most once. The head goes to an engine that asks for
// a finger, or is dropped if the slot is no longer active. A slot that is
// started again while its old entry waits is marked stale, and that entry is
// dropped too, because its readiness was judged on the old position.

module finger_scheduler #(
  parameter int NE = 7
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               dispatch_enable,
  input  logic [3:0][10:0]   word_count,

  input  logic               clock_ran,
  output logic [7:0]         scan_slot,
  input  logic [11:0]        scan_pos,
  input  logic [1:0]         scan_path,

  input  logic               write_valid,
  input  logic [7:0]         write_slot,

  output logic [7:0]         check_slot,
  input  logic               check_active,
  output logic [7:0]         head_slot,
  input  logic               head_active,

  input  logic [NE-1:0]      need_finger,
  output logic [NE-1:0]      assign_valid,
  output logic [7:0]         assign_slot,

  output logic               pick_valid,
  output logic [7:0]         pick_slot
);

  // Scan pipeline
  logic [7:0]     address_slot;
  logic           address_void;
  logic [7:0]     read_slot;
  logic           read_void;
  logic [7:0]     data_slot;
  logic           data_void;
  logic [7:0]     position_slot;
  logic           position_void;
  logic [11:0]    position;
  logic [1:0]     path;
  logic [11:0]    ready_position;
  logic [11:0]    write_position;
  logic [11:0]    distance;
  logic           check_valid;
  logic           check_ready;
  logic           enqueue;

  // Context writes
  logic           seen_valid;
  logic [7:0]     seen_slot;
  logic           check_written;
  logic           head_written;

  // Queue
  logic [7:0]     queue_slot [256];
  logic [7:0]     write_pointer;
  logic [7:0]     read_pointer;
  logic [8:0]     memory_count;
  logic           head_valid;
  logic           head_live;
  logic           head_free;
  logic           from_memory;
  logic           bypass;
  logic           pop;
  logic           drop;
  logic [255:0]   queued;
  logic [255:0]   stale;

  // Hand-over
  logic [NE-1:0]  need_seen;
  logic [NE-1:0]  handed;
  logic [NE-1:0]  eligible;
  logic [NE-1:0]  chosen;
  logic           hand_over;

  // Context writes
  // The top opens this clock with write_valid, so every write edge is one of
  // its edges. seen_valid and seen_slot hold the write of the last edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_valid <= 1'b0;
      seen_slot <= '0;
    end else begin
      seen_valid <= write_valid;
      seen_slot <= write_slot;
    end
  end

  // Scan
  // The context store takes scan_slot into its address registers at edge k,
  // the macros read it at k+1, the port registers take the words at k+2, the
  // position comes in at k+3, readiness is registered at k+4 and the slot is
  // queued at k+5. A result is void if its slot is written at any edge from
  // k+1 to k+5, because its words may be old or, at k+1 itself, not read at
  // all. The port registers load on every clk edge, so a result is also void
  // if this clock skipped an edge between k and k+3 (clock_ran low), and after
  // reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_slot <= '0;
      address_slot <= '0;
      address_void <= 1'b1;
      read_slot <= '0;
      read_void <= 1'b1;
      data_slot <= '0;
      data_void <= 1'b1;
      position_slot <= '0;
      position_void <= 1'b1;
    end else begin
      scan_slot <= scan_slot + 1'b1;
      address_slot <= scan_slot;
      address_void <= 1'b0;
      read_slot <= address_slot;
      read_void <= address_void || !clock_ran;
      data_slot <= read_slot;
      data_void <= read_void || (seen_valid && seen_slot == read_slot) || !clock_ran;
      position_slot <= data_slot;
      position_void <= data_void || (seen_valid && seen_slot == data_slot) || !clock_ran;
    end
  end

  always_ff @(posedge clk) begin
    position <= scan_pos;
    path <= scan_path;
  end

  // Readiness
  assign ready_position = (position + 12'd257) & ~12'd1;
  assign write_position = {word_count[path], 1'b0};
  assign distance = write_position - ready_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_slot <= '0;
      check_ready <= 1'b0;
    end else begin
      check_valid <= !position_void && !(seen_valid && seen_slot == position_slot);
      check_slot <= position_slot;
      check_ready <= (distance < 12'd2048);
    end
  end

  // Writes at k+4 and at k+5, the decision edge itself
  // The second term is needed because a started slot becomes active one edge
  // before its start write, while its access waits in the access registers.
  assign check_written = (seen_valid && seen_slot == check_slot)
                       || (write_valid && write_slot == check_slot);

  assign enqueue = check_valid
                 & ~check_written
                 & check_ready
                 & dispatch_enable
                 & check_active
                 & ~queued[check_slot];

  // Head of the queue
  // A start write to a queued slot marks its entry stale one edge later. The
  // write terms cover that edge and the one before it.
  assign head_written = (seen_valid && seen_slot == head_slot)
                      || (write_valid && write_slot == head_slot);
  assign head_live = head_active & ~stale[head_slot] & ~head_written;
  assign drop = head_valid & ~head_live;

  assign eligible = need_seen & ~handed & ~assign_valid;
  assign chosen = eligible & (~eligible + 1'b1);
  assign hand_over = head_valid & head_live & dispatch_enable & (eligible != '0);

  assign pop = hand_over | drop;
  assign head_free = ~head_valid | pop;
  assign from_memory = head_free & (memory_count != '0);
  assign bypass = head_free & (memory_count == '0) & enqueue;

  assign pick_valid = hand_over;
  assign pick_slot = head_slot;

  // Queue memory
  always_ff @(posedge clk) begin
    if (enqueue && !bypass) begin
      queue_slot[write_pointer] <= check_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      memory_count <= '0;
    end else begin
      if (enqueue && !bypass) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (from_memory) begin
        read_pointer <= read_pointer + 1'b1;
      end
      memory_count <= memory_count + {8'd0, enqueue & ~bypass} - {8'd0, from_memory};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_slot <= '0;
    end else if (head_free) begin
      head_valid <= from_memory | bypass;
      if (from_memory) begin
        head_slot <= queue_slot[read_pointer];
      end else if (bypass) begin
        head_slot <= check_slot;
      end
    end
  end

  // Queued and stale flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= '0;
      stale <= '0;
    end else begin
      for (int f = 0; f < 256; f++) begin
        if (pop && head_slot == 8'(f)) begin
          queued[f] <= 1'b0;
          stale[f] <= 1'b0;
        end else begin
          if (enqueue && check_slot == 8'(f)) begin
            queued[f] <= 1'b1;
          end
          if (seen_valid && seen_slot == 8'(f) && queued[f]) begin
            stale[f] <= 1'b1;
          end
        end
      end
    end
  end

  // Hand-over to the engines
  // need_finger comes from far away and is registered here, so it shows an
  // assignment three cycles after the decision. The engine is held off for
  // the two cycles in between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      need_seen <= '0;
      handed <= '0;
      assign_valid <= '0;
      assign_slot <= '0;
    end else begin
      need_seen <= need_finger;
      handed <= assign_valid;
      assign_valid <= chosen & {NE{hand_over}};
      if (hand_over) begin
        assign_slot <= head_slot;
      end
    end
  end

  // checks
  // The result of a queued slot was read four edges before the decision, so
  // no write from that edge to this one may name the slot. The reset only
  // qualifies the assertion, so sampling it here is harmless.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
                   enqueue |-> !((write_valid && write_slot == check_slot)
                              || ($past(write_valid, 1) && $past(write_slot, 1) == check_slot)
                              || ($past(write_valid, 2) && $past(write_slot, 2) == check_slot)
                              || ($past(write_valid, 3) && $past(write_slot, 3) == check_slot)
                              || ($past(write_valid, 4) && $past(write_slot, 4) == check_slot)))
    else $error("scheduler: slot %0d queued on a read that a write to it overtook", check_slot);
  /* verilator lint_on SYNCASYNCNET */

endmodule

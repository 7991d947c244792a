// Finger scheduler: readiness of every slot, the ready queue and the hand-over.
//
// A scan visits one slot a cycle and compares its ready position with the
// write position of its path. An active slot whose symbol is complete joins the
// tail of a 256-entry queue, at most once. The head goes to an engine that asks
// for a finger, or is dropped if the slot is no longer active. A slot that is
// started again while its old entry waits is marked stale, and that entry is
// dropped too, because its readiness was judged on the old position.

module finger_scheduler #(
  parameter int NE = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               dispatch_enable,
  input  logic [3:0][10:0]   word_count,

  input  logic               set_valid,
  input  logic [7:0]         set_slot,
  input  logic [1:0]         set_path,
  input  logic [11:0]        set_ready,

  input  logic               update_valid,
  input  logic [7:0]         update_slot,
  input  logic [11:0]        update_ready,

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

  // Slot tables
  logic [11:0]    ready_position [256];
  logic [1:0]     slot_path [256];

  // Scan pipeline
  logic [7:0]     scan_slot;
  logic [7:0]     read_slot;
  logic [11:0]    read_ready;
  logic [1:0]     read_path;
  logic [11:0]    write_position;
  logic [11:0]    distance;
  logic           check_valid;
  logic           check_ready;
  logic           enqueue;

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

  // Table writes
  always_ff @(posedge clk) begin
    if (set_valid) begin
      ready_position[set_slot] <= set_ready;
      slot_path[set_slot] <= set_path;
    end
    if (update_valid) begin
      ready_position[update_slot] <= update_ready;
    end
  end

  // Scan read, with the table write of the same cycle passed through
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_slot <= '0;
      read_slot <= '0;
      read_ready <= '0;
      read_path <= '0;
    end else begin
      scan_slot <= scan_slot + 1'b1;
      read_slot <= scan_slot;
      read_ready <= ready_position[scan_slot];
      read_path <= slot_path[scan_slot];
      if (set_valid && set_slot == scan_slot) begin
        read_ready <= set_ready;
        read_path <= set_path;
      end
      if (update_valid && update_slot == scan_slot) begin
        read_ready <= update_ready;
      end
    end
  end

  // Readiness
  // A write to the slot while its entry sits here would make the result stale,
  // so the entry is dropped and the slot waits for the next scan.
  assign write_position = {word_count[read_path], 1'b0};
  assign distance = write_position - read_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_slot <= '0;
      check_ready <= 1'b0;
    end else begin
      check_valid <= ~(set_valid && set_slot == read_slot) & ~(update_valid && update_slot == read_slot);
      check_slot <= read_slot;
      check_ready <= (distance < 12'd2048);
    end
  end

  assign enqueue = check_valid
                 & check_ready
                 & dispatch_enable
                 & check_active
                 & ~queued[check_slot];

  // Head of the queue
  assign head_live = head_active & ~stale[head_slot];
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
          if (set_valid && set_slot == 8'(f) && queued[f]) begin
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

endmodule

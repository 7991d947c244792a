// Path manager: the slot table, searcher hits, finger starts and commands.
//
// Each slot is free, active, in flight or parked, with retire and park pending
// flags, and every event of a cycle is applied in a fixed order: hit, pick,
// write-back, command, link restart. A slot in flight at a link restart is
// also marked stale until its write-back frees it, because it belongs to a
// session that has ended. A hit is judged in the cycle after it is
// taken, started in the next (its start position and the user's reference),
// and its eight context words go out in the third. A started slot stays hidden
// from the scheduler until its start write has been granted, so no engine can
// load it before the context store holds its words.

module path_manager (
  input  logic               clk,
  input  logic               free_clk,
  input  logic               rst_n,
  input  logic               link_restart,

  input  logic               srch_valid,
  input  logic [31:0]        srch_data,
  output logic               srch_ready,
  output logic               hit_in_progress,
  input  logic               core_up,

  input  logic               hit_enable,
  input  logic [8:0]         finger_limit,
  input  logic [14:0]        pn_i_seed,
  input  logic [14:0]        pn_q_seed,
  input  logic [41:0]        long_seed,
  input  logic [9:0]         long_mask_hi,
  input  logic [3:0]         lock_initial,
  output logic [5:0]         user_read_id,
  input  logic [5:0]         user_read_walsh,
  input  logic [31:0]        user_read_mask,
  input  logic [3:0][10:0]   word_count,

  output logic               start_req,
  output logic [7:0]         start_slot,
  output logic [255:0]       start_data,
  input  logic               start_grant,

  input  logic               pick_valid,
  input  logic [7:0]         pick_slot,

  input  logic               writeback_valid,
  input  logic [7:0]         writeback_slot,
  input  logic               writeback_lock_lost,

  input  logic [7:0]         stale_slot,
  output logic               stale_read,

  input  logic               command_valid,
  input  logic [7:0]         command_slot,
  input  logic [1:0]         command,

  input  logic [7:0]         check_slot,
  output logic               check_active,
  input  logic [7:0]         head_slot,
  output logic               head_active,
  output logic               any_active,

  output logic               user_start,
  output logic [5:0]         user_start_id,
  output logic [11:0]        user_start_reference,
  output logic [63:0]        user_active,

  output logic [8:0]         active_fingers,

  output logic [2:0]         state_read,
  input  logic [7:0]         state_read_slot,
  output logic               state_read_retire,
  output logic               state_read_park,

  output logic               hit_accepted,
  output logic               hit_refused_limit,
  output logic               hit_refused_busy,
  output logic               lock_loss
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] ACTIVE = 2'd1;
  localparam logic [1:0] IN_FLIGHT = 2'd2;
  localparam logic [1:0] PARKED = 2'd3;

  localparam logic [1:0] RETIRE = 2'd1;
  localparam logic [1:0] PARK = 2'd2;
  localparam logic [1:0] UNPARK = 2'd3;

  // Slot table
  logic [1:0]       slot_state [256];
  logic [255:0]     retire_pending;
  logic [255:0]     park_pending;
  logic [255:0]     stale;
  logic [255:0]     written;
  logic [255:0]     slot_active;
  logic [1:0]       next_state [256];
  logic [255:0]     next_retire;
  logic [255:0]     next_park;
  logic [255:0]     next_stale;
  logic [255:0]     freed_by_writeback;
  logic [255:0]     freed_by_command;

  // Hit steps
  logic             transfer;
  logic [31:0]      hit;
  logic             step_judge;
  logic             step_place;
  logic             step_start;
  logic             accepted;
  logic             start_stall;
  logic             hit_start;
  logic             start_superseded;

  logic [7:0]       hit_slot;
  logic [5:0]       hit_user;
  logic [1:0]       hit_finger;
  logic [1:0]       hit_path;
  logic [9:0]       hit_phase;
  logic [3:0]       hit_fraction;
  logic [7:0]       hit_doppler;

  logic             slot_is_free;
  logic             over_limit;
  logic [11:0]      write_position;
  logic [11:0]      position;
  logic [9:0]       offset;
  logic [11:0]      reference;
  logic [11:0]      first_position;
  logic [1:0]       frame;
  logic [3:0]       user_slot_busy;
  logic             first_finger;
  logic             user_first;
  logic [11:0]      start_position;
  logic [1:0]       start_frame;
  logic             start_first;
  logic [1:0]       start_symbol_frame;
  logic [11:0]      start_code_position;
  logic [3:0]       start_fraction;
  logic [14:0]      start_pn_i;
  logic [14:0]      start_pn_q;
  logic [41:0]      start_long;
  logic [7:0]       start_doppler;
  logic [3:0]       start_lock;
  logic [9:0]       start_mask_hi;
  logic [5:0]       start_walsh;
  logic [31:0]      start_mask;
  logic [1:0]       start_path;

  // User references
  logic [11:0]      user_reference [64];

  // Counts
  logic [8:0]       nonfree_count;
  logic [8:0]       flight_count;
  logic [8:0]       next_flight_count;
  logic             writeback_freed;
  logic             command_freed;
  logic             late_writeback_free;
  logic             late_command_free;

  // Per-slot next state
  // The rules apply one after another, which gives the order of events that
  // meet on one slot in one cycle.
  always_comb begin
    for (int f = 0; f < 256; f++) begin
      logic [1:0] state;
      logic       retire;
      logic       park;
      logic       ended;
      state = slot_state[f];
      retire = retire_pending[f];
      park = park_pending[f];
      ended = stale[f];
      freed_by_writeback[f] = 1'b0;
      freed_by_command[f] = 1'b0;

      if (hit_start && hit_slot == 8'(f)) begin
        state = ACTIVE;
      end

      if (pick_valid && pick_slot == 8'(f)) begin
        state = IN_FLIGHT;
      end

      if (writeback_valid && writeback_slot == 8'(f)) begin
        if (retire || writeback_lock_lost) begin
          state = FREE;
          freed_by_writeback[f] = 1'b1;
        end else if (park) begin
          state = PARKED;
        end else begin
          state = ACTIVE;
        end
        retire = 1'b0;
        park = 1'b0;
      end

      if (command_valid && command_slot == 8'(f)) begin
        case (command)
          RETIRE: begin
            if (state == ACTIVE || state == PARKED) begin
              state = FREE;
              freed_by_command[f] = 1'b1;
            end else if (state == IN_FLIGHT) begin
              retire = 1'b1;
            end
          end
          PARK: begin
            if (state == ACTIVE) begin
              state = PARKED;
            end else if (state == IN_FLIGHT) begin
              park = 1'b1;
            end
          end
          UNPARK: begin
            if (state == PARKED) begin
              state = ACTIVE;
            end else if (state == IN_FLIGHT) begin
              park = 1'b0;
            end
          end
          default: begin
          end
        endcase
      end

      if (link_restart) begin
        if (state == ACTIVE || state == PARKED) begin
          state = FREE;
        end else if (state == IN_FLIGHT) begin
          retire = 1'b1;
          ended = 1'b1;
        end
      end

      next_state[f] = state;
      next_retire[f] = retire;
      next_park[f] = park;
      next_stale[f] = ended && state != FREE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int f = 0; f < 256; f++) begin
        slot_state[f] <= FREE;
      end
      retire_pending <= '0;
      park_pending <= '0;
      stale <= '0;
    end else begin
      for (int f = 0; f < 256; f++) begin
        slot_state[f] <= next_state[f];
      end
      retire_pending <= next_retire;
      park_pending <= next_park;
      stale <= next_stale;
    end
  end

  // Stale read for the loop unit
  // On the free clock, because the loop unit asks while no event may be
  // holding this unit's gate open.
  always_ff @(posedge free_clk) begin
    stale_read <= stale[stale_slot];
  end

  // Start write tracking
  // A slot counts as written once its start has been granted, unless a newer
  // hit for the same slot is already on its way, which will write it again.
  assign start_superseded = accepted & step_start & (hit_slot == start_slot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      for (int f = 0; f < 256; f++) begin
        if (hit_start && hit_slot == 8'(f)) begin
          written[f] <= 1'b0;
        end else if (start_grant && start_slot == 8'(f) && !start_superseded) begin
          written[f] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int f = 0; f < 256; f++) begin
      slot_active[f] = (slot_state[f] == ACTIVE) & written[f];
    end
  end

  // Active reads for the scheduler
  assign check_active = slot_active[check_slot];
  assign head_active = slot_active[head_slot];
  assign any_active = (slot_active != '0);

  // Users with a slot that is neither free nor stale. Loaded from the next
  // slot states, so it changes on the edge at which the slot table does: a
  // session ends for the combiner on the edge that frees its last slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      user_active <= '0;
    end else begin
      for (int u = 0; u < 64; u++) begin
        user_active[u] <= ((next_state[4*u] != FREE) & ~next_stale[4*u])
                        | ((next_state[4*u+1] != FREE) & ~next_stale[4*u+1])
                        | ((next_state[4*u+2] != FREE) & ~next_stale[4*u+2])
                        | ((next_state[4*u+3] != FREE) & ~next_stale[4*u+3]);
      end
    end
  end

  // Searcher port
  // These registers take the free core clock, ahead of the unit gate, so that
  // srch_valid from the pins reaches registers only and not the gate's enable.
  // A transfer drops srch_ready, and srch_ready stays low until the hit has
  // been started, which holds the gate open for the judging, placing and
  // starting edges. The top level asserts that the gate passes every edge
  // at which a step is under way (hit_in_progress).
  assign transfer = srch_valid & srch_ready;

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      srch_ready <= 1'b0;
      hit <= '0;
      step_judge <= 1'b0;
      step_place <= 1'b0;
      step_start <= 1'b0;
    end else begin
      srch_ready <= core_up & ~transfer & ~step_judge & ~step_place & ~(step_start & start_stall);
      if (transfer) begin
        hit <= srch_data;
      end
      step_judge <= transfer;
      step_place <= step_judge;
      step_start <= step_place | (step_start & start_stall);
    end
  end

  assign hit_in_progress = step_judge | step_place | step_start;

  assign hit_user = hit[31:26];
  assign hit_finger = hit[25:24];
  assign hit_slot = hit[31:24];
  assign hit_path = hit[23:22];
  assign hit_phase = hit[21:12];
  assign hit_fraction = hit[11:8];
  assign hit_doppler = hit[7:0];

  // Judge the hit
  // The start position is the write position moved forward to the next sample
  // with the hit's phase modulo 1024.
  assign slot_is_free = (slot_state[hit_slot] == FREE);
  assign over_limit = (nonfree_count >= finger_limit) | ~hit_enable;
  assign write_position = {word_count[hit_path], 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      hit_accepted <= 1'b0;
      hit_refused_busy <= 1'b0;
      hit_refused_limit <= 1'b0;
    end else begin
      if (link_restart) begin
        accepted <= 1'b0;
      end else if (step_judge) begin
        accepted <= slot_is_free & ~over_limit;
      end
      hit_accepted <= step_judge & slot_is_free & ~over_limit;
      hit_refused_busy <= step_judge & ~slot_is_free;
      hit_refused_limit <= step_judge & slot_is_free & over_limit;
    end
  end

  always_ff @(posedge clk) begin
    if (step_judge) begin
      position <= write_position;
      offset <= hit_phase - write_position[9:0];
      reference <= user_reference[hit_user];
    end
  end

  // Place the finger
  // The slot stays free between judging and placing, because only a hit can
  // take a free slot and hits are handled one at a time. A link restart in
  // the judging or placing cycle cancels the hit, because its start position
  // counts from the old write position.
  assign hit_start = step_place & accepted;
  assign first_position = position + {2'b00, offset};
  assign frame = 2'((first_position - reference + 12'd512) >> 10);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      user_slot_busy[k] = (slot_state[{hit_user, k[1:0]}] != FREE) && !stale[{hit_user, k[1:0]}] && (k[1:0] != hit_finger);
    end
  end

  assign first_finger = (user_slot_busy == 4'b0000);

  always_ff @(posedge clk) begin
    if (step_place) begin
      start_position <= first_position;
      start_frame <= frame;
      start_first <= first_finger;
    end
  end

  // The pulse reaches the combiner two edges after the hit starts the slot.
  // A contribution of the user's old session that the combiner judges before
  // then is dropped all the same: a first finger starts only when every slot
  // of the user is free or stale, so user_active showed no session in the
  // cycle before the start: a result waiting then has result_live loaded from
  // that cycle, and one that arrives later meets the pulse.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      user_first <= 1'b0;
      user_start <= 1'b0;
      user_start_id <= '0;
      user_start_reference <= '0;
    end else begin
      user_first <= hit_start & first_finger & ~link_restart;
      user_start <= user_first & ~link_restart;
      if (hit_start && first_finger) begin
        user_start_id <= hit_user;
        user_start_reference <= first_position;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_start && accepted && start_first) begin
      user_reference[hit_user] <= start_position;
    end
  end

  // Start words
  // Only the fields are held, so that no register holds a constant or a copy.
  assign start_stall = accepted & start_req & ~start_grant;

  // The user's Walsh index and mask come from the register file's tables
  // through a combinational select there, in the same cycle as the index.
  assign user_read_id = hit_user;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_req <= 1'b0;
      start_slot <= '0;
      start_path <= '0;
    end else begin
      if (start_grant) begin
        start_req <= 1'b0;
      end
      if (step_start && accepted && !start_stall) begin
        start_req <= 1'b1;
        start_slot <= hit_slot;
        start_path <= hit_path;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_start && accepted && !start_stall) begin
      start_symbol_frame <= start_first ? 2'd0 : start_frame;
      start_code_position <= start_position;
      start_fraction <= hit_fraction;
      start_pn_i <= pn_i_seed;
      start_pn_q <= pn_q_seed;
      start_long <= long_seed;
      start_doppler <= hit_doppler;
      start_lock <= lock_initial;
      start_mask_hi <= long_mask_hi;
      start_walsh <= user_read_walsh;
      start_mask <= user_read_mask;
    end
  end

  assign start_data[31:0] = {4'd0, start_symbol_frame, 2'd0, start_code_position, start_fraction, 8'd0};
  assign start_data[63:32] = {1'b0, start_pn_i, 16'd0};
  assign start_data[95:64] = {7'd0, start_long[41:32], start_pn_q};
  assign start_data[127:96] = start_long[31:0];
  assign start_data[159:128] = {16'd0, {2{start_doppler[7]}}, start_doppler, 6'd0};
  assign start_data[191:160] = {12'd0, start_lock, 16'd0};
  assign start_data[223:192] = {6'd0, start_mask_hi, start_walsh, start_path, start_slot[1:0], start_slot[7:2]};
  assign start_data[255:224] = start_mask;

  // Slot counts
  // Frees reach the count one cycle late, which only errs towards refusing a
  // hit. After a link restart only the slots in flight are left.
  assign writeback_freed = (freed_by_writeback != '0);
  assign command_freed = (freed_by_command != '0);
  assign next_flight_count = flight_count + {8'd0, pick_valid} - {8'd0, writeback_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_count <= '0;
      nonfree_count <= '0;
      late_writeback_free <= 1'b0;
      late_command_free <= 1'b0;
      lock_loss <= 1'b0;
    end else begin
      flight_count <= next_flight_count;
      late_writeback_free <= writeback_freed & ~link_restart;
      late_command_free <= command_freed & ~link_restart;
      if (link_restart) begin
        nonfree_count <= next_flight_count;
      end else begin
        nonfree_count <= nonfree_count
                       + {8'd0, hit_start}
                       - {8'd0, late_writeback_free}
                       - {8'd0, late_command_free};
      end
      lock_loss <= writeback_valid & writeback_lock_lost;
    end
  end

  assign active_fingers = nonfree_count;

  // Finger state read-out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_read <= '0;
      state_read_retire <= 1'b0;
      state_read_park <= 1'b0;
    end else begin
      state_read <= {1'b0, slot_state[state_read_slot]};
      state_read_retire <= retire_pending[state_read_slot];
      state_read_park <= park_pending[state_read_slot];
    end
  end

endmodule

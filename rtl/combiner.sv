// Maximal-ratio combiner. Each finger-symbol from the loop unit is turned into
// a contribution by a radix-4 Booth multiplier that takes one digit a cycle,
// and a single sequencer then adds it into the user's deskew slot with a
// read-modify-write, so that no two updates of one slot can overlap. A scanner
// visits one user a cycle and asks the same sequencer to clear a new user's
// slots or to release a due symbol into the output queue. The scanner runs on
// the free clock, so the unit's gated clock only runs while there is work.
// A contribution carries only its user and symbol number, so one that is
// still on its way when its user starts again, or at a link restart, is
// voided there and then.
module combiner
  import uluru_pkg::*;
(
  input  logic        clk,
  input  logic        free_clk,
  input  logic        rst_n,
  output logic        busy,

  input  logic        contrib_valid,
  output logic        contrib_ready,
  input  logic [5:0]  contrib_user,
  // only the symbol number modulo 16 is needed, to pick the deskew slot
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  contrib_symbol,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] contrib_traffic_i,
  input  logic [15:0] contrib_traffic_q,
  input  logic [15:0] contrib_prompt_i,
  input  logic [15:0] contrib_prompt_q,

  input  logic        user_start,
  input  logic [5:0]  user_start_id,
  input  logic [11:0] user_start_reference,
  input  logic [63:0] user_active,
  input  logic        link_restart,

  input  logic [10:0] path0_word_count,

  output logic        sym_valid,
  output logic [31:0] sym_data,
  input  logic        sym_ready,

  output logic        symbol_sent,
  output logic        symbol_dropped,
  output logic        late_contribution
);

  localparam int QUEUE_ENTRIES = 31;
  localparam logic [11:0] RELEASE_OFFSET = 12'd1088;

  // digit times value, for one radix-4 Booth digit
  function automatic logic [17:0] booth_product(input logic [15:0] value, input logic [2:0] digit, input logic negate);
    logic [17:0] single;
    logic [17:0] double;
    logic [17:0] magnitude;
    single = {{2{value[15]}}, value};
    double = {value[15], value, 1'b0};
    case (digit)
      3'b001, 3'b010, 3'b101, 3'b110: magnitude = single;
      3'b011, 3'b100: magnitude = double;
      default: magnitude = 18'd0;
    endcase
    if (digit[2] ^ negate) begin
      return 18'd0 - magnitude;
    end
    return magnitude;
  endfunction

  // true once position has reached target, modulo 4096
  // The window is a quarter of the range because a send position can lie up
  // to 2112 samples ahead of path 0 when a user starts.
  function automatic logic position_reached(input logic [11:0] position, input logic [11:0] target);
    logic [11:0] distance;
    distance = position - target;
    return distance < 12'd1024;
  endfunction

  // true if a contribution for slot comes too late for next, modulo 16
  function automatic logic symbol_late(input logic [3:0] slot, input logic [3:0] next);
    logic [3:0] distance;
    distance = slot - next;
    return distance >= 4'd8;
  endfunction

  function automatic logic [15:0] saturate_contribution(input logic [20:0] value);
    if (value[20:15] == 6'b000000 || value[20:15] == 6'b111111) begin
      return value[15:0];
    end
    return value[20] ? 16'h8000 : 16'h7FFF;
  endfunction

  function automatic logic [15:0] saturating_add(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] sum;
    sum = a + b;
    if (a[15] == b[15] && sum[15] != a[15]) begin
      return a[15] ? 16'h8000 : 16'h7FFF;
    end
    return sum;
  endfunction

  // ---------------------------------------------------------------------------
  // Contribution multiplier
  // c_i = T_i*P_i + T_q*P_q and c_q = T_q*P_i - T_i*P_q, both >>> 12. The
  // digits of P_i and P_q are taken two bits a cycle, lowest first, and the sum
  // is shifted right two bits a step; only the last four bits shifted out are
  // needed for the >>> 12.
  // ---------------------------------------------------------------------------

  logic        multiply_busy;
  logic [3:0]  multiply_step;
  logic [5:0]  multiply_user;
  logic [3:0]  multiply_slot;
  logic [15:0] traffic_i;
  logic [15:0] traffic_q;
  logic [15:0] prompt_i_bits;
  logic [15:0] prompt_q_bits;
  logic        prompt_i_previous;
  logic        prompt_q_previous;
  logic [17:0] partial_i_from_i;
  logic [17:0] partial_i_from_q;
  logic [17:0] partial_q_from_i;
  logic [17:0] partial_q_from_q;
  logic [18:0] high_i;
  logic [18:0] high_q;
  logic [3:0]  low_i;
  logic [3:0]  low_q;

  logic        result_valid;
  logic [5:0]  result_user;
  logic [3:0]  result_slot;
  logic [15:0] result_i;
  logic [15:0] result_q;

  logic [2:0]  digit_i;
  logic [2:0]  digit_q;
  logic [18:0] step_sum_i;
  logic [17:0] step_carry_i;
  logic [18:0] step_total_i;
  logic [18:0] step_sum_q;
  logic [17:0] step_carry_q;
  logic [18:0] step_total_q;
  logic        contrib_accept;
  logic        result_load;
  logic        result_take;
  logic        result_void;
  logic        contrib_discard;
  logic        multiply_discard;
  logic        result_discard;

  assign contrib_ready = !multiply_busy;
  assign contrib_accept = contrib_valid && !multiply_busy;
  assign result_load = multiply_busy && multiply_step == 4'd9 && !result_valid;

  // contributions of an ended session
  assign contrib_discard = link_restart || (user_start && contrib_user == user_start_id);
  assign multiply_discard = link_restart || (user_start && multiply_user == user_start_id);
  assign result_discard = link_restart || (user_start && result_user == user_start_id);

  assign digit_i = {prompt_i_bits[1:0], prompt_i_previous};
  assign digit_q = {prompt_q_bits[1:0], prompt_q_previous};

  // carry-save step, then one carry-propagate add
  always_comb begin
    step_sum_i = high_i ^ {partial_i_from_i[17], partial_i_from_i} ^ {partial_i_from_q[17], partial_i_from_q};
    step_carry_i = (high_i[17:0] & partial_i_from_i) | (high_i[17:0] & partial_i_from_q) | (partial_i_from_i & partial_i_from_q);
    step_total_i = step_sum_i + {step_carry_i, 1'b0};
    step_sum_q = high_q ^ {partial_q_from_i[17], partial_q_from_i} ^ {partial_q_from_q[17], partial_q_from_q};
    step_carry_q = (high_q[17:0] & partial_q_from_i) | (high_q[17:0] & partial_q_from_q) | (partial_q_from_i & partial_q_from_q);
    step_total_q = step_sum_q + {step_carry_q, 1'b0};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_busy <= 1'b0;
      multiply_step <= 4'd0;
    end else if (contrib_accept) begin
      multiply_busy <= !contrib_discard;
      multiply_step <= 4'd0;
    end else if (result_load || (multiply_busy && multiply_discard)) begin
      multiply_busy <= 1'b0;
    end else if (multiply_busy && multiply_step != 4'd9) begin
      multiply_step <= multiply_step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (contrib_accept) begin
      multiply_user <= contrib_user;
      multiply_slot <= contrib_symbol[3:0];
      traffic_i <= contrib_traffic_i;
      traffic_q <= contrib_traffic_q;
      prompt_i_bits <= contrib_prompt_i;
      prompt_q_bits <= contrib_prompt_q;
      prompt_i_previous <= 1'b0;
      prompt_q_previous <= 1'b0;
      high_i <= 19'd0;
      high_q <= 19'd0;
      low_i <= 4'd0;
      low_q <= 4'd0;
    end else if (multiply_busy) begin
      if (multiply_step <= 4'd7) begin
        partial_i_from_i <= booth_product(traffic_i, digit_i, 1'b0);
        partial_i_from_q <= booth_product(traffic_q, digit_q, 1'b0);
        partial_q_from_i <= booth_product(traffic_q, digit_i, 1'b0);
        partial_q_from_q <= booth_product(traffic_i, digit_q, 1'b1);
        prompt_i_bits <= {2'b00, prompt_i_bits[15:2]};
        prompt_q_bits <= {2'b00, prompt_q_bits[15:2]};
        prompt_i_previous <= prompt_i_bits[1];
        prompt_q_previous <= prompt_q_bits[1];
      end
      if (multiply_step >= 4'd1 && multiply_step <= 4'd8) begin
        high_i <= {{2{step_total_i[18]}}, step_total_i[18:2]};
        high_q <= {{2{step_total_q[18]}}, step_total_q[18:2]};
        low_i <= {step_total_i[1:0], low_i[3:2]};
        low_q <= {step_total_q[1:0], low_q[3:2]};
      end
    end
  end

  // Finished contribution, waiting for the sequencer
  // A waiting result is only marked void, not removed, because the sequencer
  // may already be adding it. That add is harmless, because the slot clear of
  // the user's new session comes after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_void <= 1'b0;
    end else if (result_load) begin
      result_valid <= !multiply_discard;
      result_void <= 1'b0;
    end else begin
      if (result_take) begin
        result_valid <= 1'b0;
      end
      if (result_valid && result_discard) begin
        result_void <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_load) begin
      result_user <= multiply_user;
      result_slot <= multiply_slot;
      result_i <= saturate_contribution({high_i[16:0], low_i});
      result_q <= saturate_contribution({high_q[16:0], low_q});
    end
  end

  // ---------------------------------------------------------------------------
  // User table
  // The release position R + 1088 + 256 * next is kept ready, so the scanner
  // compares it with S[0] without an adder.
  // ---------------------------------------------------------------------------

  logic [63:0]       active;
  logic [63:0]       clear_pending;
  logic [63:0][11:0] release_position;
  logic [63:0][3:0]  next_symbol;

  logic [11:0] path0_position;
  assign path0_position = {path0_word_count, 1'b0};

  // Scanner, in two register stages: the entry of one user is fetched, then
  // its flags are checked, so that the sequencer starts from registers alone.
  // A user start or a link restart flushes both stages, because they may hold
  // an entry from before it.
  // These registers are on free_clk and move on every cycle while the table
  // is held by the gated clock. A step that hands work to the sequencer is
  // taken as done (scan_taken), so busy must open the gate in that cycle.
  logic [5:0]  scan_user;
  logic        fetch_valid;
  logic [5:0]  fetch_user;
  logic [11:0] fetch_position;
  logic [3:0]  fetch_next;
  logic        fetch_active;
  logic        fetch_clear;
  logic        check_valid;
  logic [5:0]  check_user;
  logic [3:0]  check_position_high;
  logic [3:0]  check_next;
  logic        check_active;
  logic        check_clear;
  logic        check_present;
  logic        check_due;
  logic        scan_clear;
  logic        scan_release;
  logic        scan_deactivate;
  logic        scan_taken;
  logic        scan_advance;
  logic        scan_flush;

  assign scan_flush = user_start || link_restart;

  assign scan_clear = check_valid && check_clear;
  assign scan_release = check_valid && !check_clear && check_active && check_present && check_due;
  assign scan_deactivate = check_valid && !check_clear && check_active && !check_present;
  assign scan_advance = !(scan_clear || scan_release) || scan_taken;

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_user <= 6'd0;
      fetch_valid <= 1'b0;
      check_valid <= 1'b0;
    end else if (scan_flush) begin
      fetch_valid <= 1'b0;
      check_valid <= 1'b0;
    end else if (scan_advance) begin
      scan_user <= scan_user + 6'd1;
      fetch_valid <= 1'b1;
      check_valid <= fetch_valid;
    end
  end

  always_ff @(posedge free_clk) begin
    if (!scan_flush && scan_advance) begin
      fetch_user <= scan_user;
      fetch_position <= release_position[scan_user];
      fetch_next <= next_symbol[scan_user];
      fetch_active <= active[scan_user];
      fetch_clear <= clear_pending[scan_user];
      check_user <= fetch_user;
      check_position_high <= fetch_position[11:8];
      check_next <= fetch_next;
      check_active <= fetch_active;
      check_clear <= fetch_clear;
      check_present <= user_active[fetch_user];
      check_due <= position_reached(path0_position, fetch_position);
    end
  end

  // ---------------------------------------------------------------------------
  // Deskew sequencer
  // Read on port 1, write on port 0, one operation at a time. The next read is
  // issued while the write of the previous operation is on the pins, so it
  // reaches the macro one edge after the write.
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    SEQUENCE_IDLE,
    SEQUENCE_READ,
    SEQUENCE_CAPTURE,
    SEQUENCE_MODIFY,
    SEQUENCE_CLEAR
  } sequence_state_t;

  sequence_state_t sequence_state;
  logic        operation_release;
  logic [5:0]  operation_user;
  logic [3:0]  operation_slot;
  logic [3:0]  clear_count;

  logic [1:0]  read_select_n;
  logic [8:0]  read_address;
  logic [1:0]  write_select_n;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic [31:0] read_data;
  logic [31:0] deskew0_dout;
  logic [31:0] deskew1_dout;

  // contribution checks, registered one cycle ahead of use
  logic        table_write;
  logic        result_checked;
  logic        result_late;
  logic        result_live;

  logic        choose;
  logic        start_clear;
  logic        start_release;
  logic        start_contribution;
  logic        drop_late;
  logic        drop_inactive;
  logic        queue_full;
  logic        queue_push;
  logic [31:0] queue_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_checked <= 1'b0;
    end else begin
      result_checked <= result_valid && !result_take && !table_write;
    end
  end

  // Load these only while a result waits. Otherwise a table write before the
  // gate closes would change them on an edge that the gated clock never gives.
  // A user whose last finger is gone takes no more contributions, even before
  // the scanner finds it inactive. result_live holds user_active as it was a
  // cycle ago, so the decision also takes user_active itself, which follows
  // the slot table with no lag: a contribution that reaches the decision in
  // any cycle after its session's last slot was freed is dropped uncounted.
  always_ff @(posedge clk) begin
    if (result_valid) begin
      result_late <= symbol_late(result_slot, next_symbol[result_user]);
      result_live <= active[result_user] && user_active[result_user];
    end
  end

  logic result_present;
  assign result_present = result_live && user_active[result_user];

  // scanner work first, then contributions; nothing from the scanner in the
  // cycle of a user start or a link restart, whose table write the fetched
  // entry has not seen
  assign choose = sequence_state == SEQUENCE_IDLE;
  assign start_clear = choose && !scan_flush && scan_clear;
  assign start_release = choose && !scan_flush && scan_release;
  assign scan_taken = start_clear || start_release;
  assign start_contribution = choose && !scan_taken && result_valid && result_checked && !result_void && !result_discard && result_present && !result_late;
  assign drop_late = choose && !scan_taken && result_valid && result_checked && !result_void && !result_discard && result_present && result_late;
  assign drop_inactive = choose && !scan_taken && result_valid && result_checked && (result_void || !result_present);
  assign result_take = drop_late || drop_inactive || (sequence_state == SEQUENCE_MODIFY && !operation_release);

  assign table_write = user_start || start_clear || start_release || scan_deactivate || (sequence_state == SEQUENCE_CLEAR && clear_count == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_state <= SEQUENCE_IDLE;
      clear_count <= 4'd0;
    end else begin
      case (sequence_state)
        SEQUENCE_IDLE: begin
          if (start_clear) begin
            sequence_state <= SEQUENCE_CLEAR;
            clear_count <= 4'd1;
          end else if (start_release || start_contribution) begin
            sequence_state <= SEQUENCE_READ;
          end
        end
        SEQUENCE_READ: begin
          sequence_state <= SEQUENCE_CAPTURE;
        end
        SEQUENCE_CAPTURE: begin
          sequence_state <= SEQUENCE_MODIFY;
        end
        SEQUENCE_MODIFY: begin
          sequence_state <= SEQUENCE_IDLE;
        end
        SEQUENCE_CLEAR: begin
          clear_count <= clear_count + 4'd1;
          if (clear_count == 4'd15) begin
            sequence_state <= SEQUENCE_IDLE;
          end
        end
        default: begin
          sequence_state <= SEQUENCE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_clear || start_release) begin
      operation_release <= start_release;
      operation_user <= check_user;
      operation_slot <= check_next;
    end else if (start_contribution) begin
      operation_release <= 1'b0;
      operation_user <= result_user;
      operation_slot <= result_slot;
    end
  end

  // table updates
  // Sample positions start again from 0 at a link restart, so every user stops
  // sending, including one whose slot clear is still under way.
  logic clear_void;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
      clear_pending <= '0;
      clear_void <= 1'b0;
    end else begin
      if (scan_deactivate) begin
        active[check_user] <= 1'b0;
      end
      if (sequence_state == SEQUENCE_CLEAR && clear_count == 4'd15 && !clear_pending[operation_user] && !clear_void) begin
        active[operation_user] <= 1'b1;
      end
      if (start_clear) begin
        clear_pending[check_user] <= 1'b0;
        clear_void <= 1'b0;
      end
      if (user_start) begin
        active[user_start_id] <= 1'b0;
        clear_pending[user_start_id] <= 1'b1;
      end
      if (link_restart) begin
        active <= '0;
        clear_pending <= '0;
        clear_void <= 1'b1;
      end
    end
  end

  for (genvar user = 0; user < USERS; user++) begin : gen_user
    always_ff @(posedge clk) begin
      if (user_start && user_start_id == 6'(user)) begin
        release_position[user] <= user_start_reference + RELEASE_OFFSET;
        next_symbol[user] <= 4'd0;
      end else if (start_release && check_user == 6'(user)) begin
        release_position[user][11:8] <= check_position_high + 4'd1;
        next_symbol[user] <= check_next + 4'd1;
      end
    end
  end

  // macro pins, all from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select_n <= 2'b11;
      write_select_n <= 2'b11;
    end else begin
      read_select_n <= 2'b11;
      write_select_n <= 2'b11;
      if (start_release) begin
        read_select_n[check_user[5]] <= 1'b0;
      end else if (start_contribution) begin
        read_select_n[result_user[5]] <= 1'b0;
      end
      if (start_clear) begin
        write_select_n[check_user[5]] <= 1'b0;
      end else if (sequence_state == SEQUENCE_CLEAR || sequence_state == SEQUENCE_MODIFY) begin
        write_select_n[operation_user[5]] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_release) begin
      read_address <= {check_user[4:0], check_next};
    end else if (start_contribution) begin
      read_address <= {result_user[4:0], result_slot};
    end
    if (start_clear) begin
      write_address <= {check_user[4:0], 4'd0};
      write_data <= 32'd0;
    end else if (sequence_state == SEQUENCE_CLEAR) begin
      write_address <= {operation_user[4:0], clear_count};
      write_data <= 32'd0;
    end else if (sequence_state == SEQUENCE_MODIFY) begin
      write_address <= {operation_user[4:0], operation_slot};
      if (operation_release) begin
        write_data <= 32'd0;
      end else begin
        write_data <= {saturating_add(read_data[31:16], result_q), saturating_add(read_data[15:0], result_i)};
      end
    end
  end

  // read data comes out after the falling edge and is taken at the next rising edge
  always_ff @(posedge clk) begin
    if (sequence_state == SEQUENCE_CAPTURE) begin
      read_data <= operation_user[5] ? deskew1_dout : deskew0_dout;
    end
  end

  // port 0 only writes, so its read data is left open
  /* verilator lint_off PINCONNECTEMPTY */
  sram_512x32 u_dsk0 (
    .clk    (clk),
    .csb0   (write_select_n[0]),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .csb1   (read_select_n[0]),
    .addr1  (read_address),
    .dout1  (deskew0_dout)
  );

  sram_512x32 u_dsk1 (
    .clk    (clk),
    .csb0   (write_select_n[1]),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .csb1   (read_select_n[1]),
    .addr1  (read_address),
    .dout1  (deskew1_dout)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ---------------------------------------------------------------------------
  // Output queue
  // 31 entries behind the pin register make the 32 that the queue holds.
  // ---------------------------------------------------------------------------

  logic [31:0] queue_data [QUEUE_ENTRIES];
  logic [4:0]  queue_write_pointer;
  logic [4:0]  queue_read_pointer;
  logic [4:0]  queue_count;
  logic        queue_pop;

  // a 16-bit slot shifted right by 4 always fits 12 bits, so sat12 is a no-op
  assign queue_word = {operation_user, operation_slot[1:0], read_data[15:4], read_data[31:20]};
  assign queue_full = queue_count == 5'(QUEUE_ENTRIES);
  assign queue_push = sequence_state == SEQUENCE_MODIFY && operation_release && !queue_full;
  assign queue_pop = queue_count != 5'd0 && (!sym_valid || sym_ready);

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_data[queue_write_pointer] <= queue_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_pointer <= 5'd0;
      queue_read_pointer <= 5'd0;
      queue_count <= 5'd0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= (queue_write_pointer == 5'(QUEUE_ENTRIES - 1)) ? 5'd0 : queue_write_pointer + 5'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= (queue_read_pointer == 5'(QUEUE_ENTRIES - 1)) ? 5'd0 : queue_read_pointer + 5'd1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 5'd1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 5'd1;
      end
    end
  end

  // pin register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_data <= 32'd0;
    end else if (queue_pop) begin
      sym_valid <= 1'b1;
      sym_data <= queue_data[queue_read_pointer];
    end else if (sym_ready) begin
      sym_valid <= 1'b0;
    end
  end

  // status pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_sent <= 1'b0;
      symbol_dropped <= 1'b0;
      late_contribution <= 1'b0;
    end else begin
      symbol_sent <= queue_push;
      symbol_dropped <= sequence_state == SEQUENCE_MODIFY && operation_release && queue_full;
      late_contribution <= drop_late;
    end
  end

  // Clock enable for the unit gate. It covers the wake-up inputs and every
  // register that must still change, pulses and macro selects included, so
  // that no pulse or select is left standing when the clock stops. The
  // scanner asks for the clock only when its checked entry changes the table
  // or starts the sequencer.
  logic scan_work;
  assign scan_work = scan_clear || scan_release || scan_deactivate;

  assign busy = contrib_valid
             || user_start
             || link_restart
             || scan_work
             || (|clear_pending)
             || multiply_busy
             || result_valid
             || sequence_state != SEQUENCE_IDLE
             || read_select_n != 2'b11
             || write_select_n != 2'b11
             || queue_count != 5'd0
             || sym_valid
             || symbol_sent
             || symbol_dropped
             || late_contribution;

endmodule

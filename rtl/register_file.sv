// Core side of the register port and the register file. A request whose flag
// has crossed is copied from the front end's held registers, a write takes
// effect, and the read value and the acknowledge flag go back together. After
// a core reset the up flag stays low until the front end has seen it low, so a
// request that was pending through the reset is served once more afterwards.
module register_file
  import uluru_pkg::*;
#(
  parameter int NE = 7
) (
  input  logic              clk,
  input  logic              rst_n,

  // crossing
  input  logic              request_flag,
  input  logic              front_up,
  input  logic              hold_write,
  input  logic [11:0]       hold_address,
  input  logic [31:0]       hold_data,
  output logic              acknowledge_flag,
  output logic              core_up,
  output logic [31:0]       read_hold,

  // configuration
  output logic              dispatch_enable,
  output logic              hit_enable,
  output logic [8:0]        finger_limit,
  output logic [3:0]        kf,
  output logic [3:0]        kr,
  output logic [3:0]        kcp,
  output logic [3:0]        kci,
  output logic [15:0]       lock_threshold,
  output logic [3:0]        lock_initial,
  output logic [14:0]       pn_i_seed,
  output logic [14:0]       pn_q_seed,
  output logic [41:0]       long_seed,
  output logic [9:0]        long_mask_hi,
  output logic              command_valid,
  output logic [7:0]        command_slot,
  output logic [1:0]        command,

  // user table read
  input  logic [5:0]        user_read_id,
  output logic [5:0]        user_read_walsh,
  output logic [31:0]       user_read_mask,

  // status
  input  logic              hit_accepted,
  input  logic              hit_refused_limit,
  input  logic              hit_refused_busy,
  input  logic [NE-1:0]     symbol_done,
  input  logic              lock_loss,
  input  logic              late_contribution,
  input  logic              symbol_sent,
  input  logic              symbol_dropped,
  input  logic              link_restart,
  input  logic              buffer_fault,
  input  logic [15:0]       link_wait_max,
  output logic              link_wait_clear,
  input  logic [8:0]        active_fingers,
  output logic [7:0]        state_read_slot,
  output logic              state_read_enable,
  input  logic [2:0]        state_read,
  input  logic              state_read_retire,
  input  logic              state_read_park
);

  localparam int HARDWARE_LIMIT = hardware_finger_limit(NE);
  localparam int COUNTERS = 10;

  // ---------------------------------------------------------------------------
  // Crossing
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    CORE_DOWN,
    CORE_RAISED,
    CORE_LINKED
  } link_state_t;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_SELECT,
    ACCESS_WAIT
  } access_state_t;

  link_state_t   link_state;
  access_state_t access_state;
  logic          request_sync;
  logic          front_up_sync;
  logic          linked;
  logic          request_write;
  logic [11:0]   request_address;
  logic [31:0]   request_data;
  logic          write_strobe;

  sync_2ff #(.WIDTH(2)) u_front_sync (
    .clk (clk),
    .d   ({front_up, request_flag}),
    .q   ({front_up_sync, request_sync})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_state <= CORE_DOWN;
    end else begin
      case (link_state)
        CORE_DOWN: begin
          if (!front_up_sync) begin
            link_state <= CORE_RAISED;
          end
        end
        CORE_RAISED: begin
          if (front_up_sync) begin
            link_state <= CORE_LINKED;
          end
        end
        CORE_LINKED: begin
          if (!front_up_sync) begin
            link_state <= CORE_RAISED;
          end
        end
        default: begin
          link_state <= CORE_DOWN;
        end
      endcase
    end
  end

  // The up flag crosses to the front end, so it comes from a flop of its own
  // rather than from a decode of the two state bits, which could glitch.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= (link_state != CORE_DOWN) || !front_up_sync;
    end
  end

  assign linked = link_state == CORE_LINKED;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      acknowledge_flag <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (linked && request_sync) begin
            access_state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          access_state <= ACCESS_SELECT;
        end
        ACCESS_SELECT: begin
          acknowledge_flag <= 1'b1;
          access_state <= ACCESS_WAIT;
        end
        ACCESS_WAIT: begin
          if (!request_sync || !linked) begin
            acknowledge_flag <= 1'b0;
            access_state <= ACCESS_IDLE;
          end
        end
        default: begin
          acknowledge_flag <= 1'b0;
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // copy of the held request, taken while its flag says it is stable
  always_ff @(posedge clk) begin
    if (access_state == ACCESS_IDLE && linked && request_sync) begin
      request_write <= hold_write;
      request_address <= hold_address;
      request_data <= hold_data;
    end
  end

  assign write_strobe = access_state == ACCESS_DECODE && request_write;
  assign state_read_slot = request_address[7:0];

  // keeps the path manager's clock running while it reads a slot state for us
  assign state_read_enable = (access_state == ACCESS_DECODE || access_state == ACCESS_SELECT) && request_address[11:8] == ADDRESS_FINGER_STATE[11:8];

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  logic write_control;
  logic write_finger_limit;
  logic write_loop_gains;
  logic write_lock_config;
  logic write_pn_i_seed;
  logic write_pn_q_seed;
  logic write_long_seed_lo;
  logic write_long_seed_hi;
  logic write_long_mask_hi;
  logic write_user_walsh;
  logic write_user_mask;

  assign write_control = write_strobe && request_address == ADDRESS_CONTROL;
  assign write_finger_limit = write_strobe && request_address == ADDRESS_FINGER_LIMIT;
  assign write_loop_gains = write_strobe && request_address == ADDRESS_LOOP_GAINS;
  assign write_lock_config = write_strobe && request_address == ADDRESS_LOCK_CONFIG;
  assign write_pn_i_seed = write_strobe && request_address == ADDRESS_PN_I_SEED;
  assign write_pn_q_seed = write_strobe && request_address == ADDRESS_PN_Q_SEED;
  assign write_long_seed_lo = write_strobe && request_address == ADDRESS_LONG_SEED_LO;
  assign write_long_seed_hi = write_strobe && request_address == ADDRESS_LONG_SEED_HI;
  assign write_long_mask_hi = write_strobe && request_address == ADDRESS_LONG_MASK_HI;
  assign write_user_walsh = write_strobe && request_address[11:6] == ADDRESS_USER_WALSH[11:6];
  assign write_user_mask = write_strobe && request_address[11:6] == ADDRESS_USER_MASK[11:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_enable <= CONTROL_RESET[0];
      hit_enable <= CONTROL_RESET[1];
      finger_limit <= 9'(HARDWARE_LIMIT);
      kf <= LOOP_GAINS_RESET[3:0];
      kr <= LOOP_GAINS_RESET[7:4];
      kcp <= LOOP_GAINS_RESET[11:8];
      kci <= LOOP_GAINS_RESET[15:12];
      lock_threshold <= LOCK_THRESHOLD_RESET;
      lock_initial <= LOCK_INITIAL_RESET;
      pn_i_seed <= PN_I_SEED_RESET;
      pn_q_seed <= PN_Q_SEED_RESET;
      long_seed <= LONG_SEED_RESET;
      long_mask_hi <= LONG_MASK_HI_RESET;
    end else begin
      if (write_control) begin
        dispatch_enable <= request_data[0];
        hit_enable <= request_data[1];
      end
      if (write_finger_limit) begin
        if (request_data > 32'(HARDWARE_LIMIT)) begin
          finger_limit <= 9'(HARDWARE_LIMIT);
        end else begin
          finger_limit <= request_data[8:0];
        end
      end
      if (write_loop_gains) begin
        kf <= request_data[3:0];
        kr <= request_data[7:4];
        kcp <= request_data[11:8];
        kci <= request_data[15:12];
      end
      if (write_lock_config) begin
        lock_threshold <= request_data[15:0];
        lock_initial <= request_data[19:16];
      end
      if (write_pn_i_seed) begin
        pn_i_seed <= request_data[14:0];
      end
      if (write_pn_q_seed) begin
        pn_q_seed <= request_data[14:0];
      end
      if (write_long_seed_lo) begin
        long_seed[31:0] <= request_data;
      end
      if (write_long_seed_hi) begin
        long_seed[41:32] <= request_data[9:0];
      end
      if (write_long_mask_hi) begin
        long_mask_hi <= request_data[9:0];
      end
    end
  end

  // user tables
  logic [63:0][5:0]  user_walsh;
  logic [63:0][31:0] user_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int user = 0; user < USERS; user++) begin
        user_walsh[user] <= 6'(user);
        user_mask[user] <= USER_MASK_RESET ^ 32'(user);
      end
    end else begin
      if (write_user_walsh) begin
        user_walsh[request_address[5:0]] <= request_data[5:0];
      end
      if (write_user_mask) begin
        user_mask[request_address[5:0]] <= request_data;
      end
    end
  end

  // Start read of the path manager. The select is combinational and its result
  // is registered there, so only one entry leaves this unit.
  assign user_read_walsh = user_walsh[user_read_id];
  assign user_read_mask = user_mask[user_read_id];

  // finger command pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_slot <= 8'd0;
      command <= COMMAND_NONE;
      link_wait_clear <= 1'b0;
    end else begin
      command_valid <= write_strobe && request_address == ADDRESS_FINGER_COMMAND && request_data[9:8] != COMMAND_NONE;
      link_wait_clear <= write_strobe && request_address == ADDRESS_LINK_WAIT_MAX;
      if (write_strobe && request_address == ADDRESS_FINGER_COMMAND) begin
        command_slot <= request_data[7:0];
        command <= request_data[9:8];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // Events are registered first, because they come from far units. A clearing
  // write wins over an event in the same cycle.
  // ---------------------------------------------------------------------------

  localparam int FINGER_SYMBOLS_INDEX = 3;
  localparam int DONE_WIDTH = $clog2(NE + 1);

  logic [COUNTERS-2:0]       event_pulse;
  logic [DONE_WIDTH-1:0]     symbols_done;
  logic [DONE_WIDTH-1:0]     symbols_done_count;
  logic [COUNTERS-1:0][31:0] counter;

  always_comb begin
    symbols_done_count = '0;
    for (int engine = 0; engine < NE; engine++) begin
      symbols_done_count = symbols_done_count + DONE_WIDTH'(symbol_done[engine]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_pulse <= '0;
      symbols_done <= '0;
    end else begin
      event_pulse <= {buffer_fault, link_restart, symbol_dropped, symbol_sent, late_contribution, lock_loss, hit_refused_busy, hit_refused_limit, hit_accepted};
      symbols_done <= symbols_done_count;
    end
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : gen_counter
    logic                  clear;
    logic [DONE_WIDTH-1:0] increment;
    logic [32:0]           sum;

    assign clear = write_strobe && request_address == ADDRESS_HITS_ACCEPTED + 12'(index);
    if (index == FINGER_SYMBOLS_INDEX) begin : gen_finger_symbols
      assign increment = symbols_done;
    end else if (index < FINGER_SYMBOLS_INDEX) begin : gen_low
      assign increment = DONE_WIDTH'(event_pulse[index]);
    end else begin : gen_high
      assign increment = DONE_WIDTH'(event_pulse[index - 1]);
    end
    assign sum = {1'b0, counter[index]} + 33'(increment);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[index] <= 32'd0;
      end else if (clear) begin
        counter[index] <= 32'd0;
      end else if (increment != '0) begin
        counter[index] <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read
  // The address is decoded into groups in the first access cycle, and the
  // value is selected from them in the second.
  // ---------------------------------------------------------------------------

  logic        select_register;
  logic        select_counter;
  logic        select_state;
  logic        select_walsh;
  logic        select_mask;
  logic [31:0] register_value;
  logic [31:0] counter_value;
  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_DECODE) begin
      select_register <= request_address[11:4] == 8'h00;
      select_counter <= request_address[11:4] == 8'h02 && request_address[3:0] <= 4'hB;
      select_state <= request_address[11:8] == 4'h1;
      select_walsh <= request_address[11:6] == ADDRESS_USER_WALSH[11:6];
      select_mask <= request_address[11:6] == ADDRESS_USER_MASK[11:6];
    end
  end

  always_comb begin
    case (request_address[3:0])
      ADDRESS_ID[3:0]: register_value = ID_VALUE;
      ADDRESS_CONFIG[3:0]: register_value = {15'd0, 9'(HARDWARE_LIMIT), 8'(NE)};
      ADDRESS_CONTROL[3:0]: register_value = {30'd0, hit_enable, dispatch_enable};
      ADDRESS_FINGER_LIMIT[3:0]: register_value = {23'd0, finger_limit};
      ADDRESS_LOOP_GAINS[3:0]: register_value = {16'd0, kci, kcp, kr, kf};
      ADDRESS_LOCK_CONFIG[3:0]: register_value = {12'd0, lock_initial, lock_threshold};
      ADDRESS_PN_I_SEED[3:0]: register_value = {17'd0, pn_i_seed};
      ADDRESS_PN_Q_SEED[3:0]: register_value = {17'd0, pn_q_seed};
      ADDRESS_LONG_SEED_LO[3:0]: register_value = long_seed[31:0];
      ADDRESS_LONG_SEED_HI[3:0]: register_value = {22'd0, long_seed[41:32]};
      ADDRESS_LONG_MASK_HI[3:0]: register_value = {22'd0, long_mask_hi};
      default: register_value = 32'd0;
    endcase
  end

  always_comb begin
    counter_value = 32'd0;
    for (int index = 0; index < COUNTERS; index++) begin
      if (request_address[3:0] == 4'(index)) begin
        counter_value = counter[index];
      end
    end
    if (request_address[3:0] == ADDRESS_LINK_WAIT_MAX[3:0]) begin
      counter_value = {16'd0, link_wait_max};
    end
    if (request_address[3:0] == ADDRESS_ACTIVE_FINGERS[3:0]) begin
      counter_value = {23'd0, active_fingers};
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (select_register) begin
      read_value = read_value | register_value;
    end
    if (select_counter) begin
      read_value = read_value | counter_value;
    end
    if (select_state) begin
      read_value = read_value | {27'd0, state_read_park, state_read_retire, state_read};
    end
    if (select_walsh) begin
      read_value = read_value | {26'd0, user_walsh[request_address[5:0]]};
    end
    if (select_mask) begin
      read_value = read_value | user_mask[request_address[5:0]];
    end
  end

  // no reset: the front end reads it only while the acknowledge flag is up
  always_ff @(posedge clk) begin
    if (access_state == ACCESS_SELECT) begin
      read_hold <= read_value;
    end
  end

  // checks
  // The path from request_address to read_hold is timed over two cycles. That
  // holds only while the address stays put over the edge into ACCESS_SELECT,
  // between its load on leaving ACCESS_IDLE and the read_hold load. The reset
  // only qualifies the assertion, so sampling it here is harmless.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
                   access_state == ACCESS_SELECT |-> $stable(request_address))
    else $error("register file: request_address changed on the edge into ACCESS_SELECT");
  /* verilator lint_on SYNCASYNCNET */

endmodule

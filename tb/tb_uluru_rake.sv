// Self-checking top-level testbench of uluru_rake
`timescale 1ns/1ps

// register map, reset values and case-file limits
package tb_uluru_pkg;

  // register addresses
  localparam logic [11:0] ID_ADDRESS                 = 12'h000;
  localparam logic [11:0] CONFIG_ADDRESS             = 12'h001;
  localparam logic [11:0] CONTROL_ADDRESS            = 12'h002;
  localparam logic [11:0] FINGER_LIMIT_ADDRESS       = 12'h003;
  localparam logic [11:0] LOOP_GAINS_ADDRESS         = 12'h004;
  localparam logic [11:0] LOCK_CONFIG_ADDRESS        = 12'h005;
  localparam logic [11:0] PN_I_SEED_ADDRESS          = 12'h006;
  localparam logic [11:0] PN_Q_SEED_ADDRESS          = 12'h007;
  localparam logic [11:0] LONG_SEED_LO_ADDRESS       = 12'h008;
  localparam logic [11:0] LONG_SEED_HI_ADDRESS       = 12'h009;
  localparam logic [11:0] LONG_MASK_HI_ADDRESS       = 12'h00A;
  localparam logic [11:0] FINGER_COMMAND_ADDRESS     = 12'h010;
  localparam logic [11:0] HITS_ACCEPTED_ADDRESS      = 12'h020;
  localparam logic [11:0] HITS_REFUSED_LIMIT_ADDRESS = 12'h021;
  localparam logic [11:0] HITS_REFUSED_BUSY_ADDRESS  = 12'h022;
  localparam logic [11:0] FINGER_SYMBOLS_ADDRESS     = 12'h023;
  localparam logic [11:0] LOCK_LOSSES_ADDRESS        = 12'h024;
  localparam logic [11:0] LATE_CONTRIBUTIONS_ADDRESS = 12'h025;
  localparam logic [11:0] SYMBOLS_SENT_ADDRESS       = 12'h026;
  localparam logic [11:0] SYMBOLS_DROPPED_ADDRESS    = 12'h027;
  localparam logic [11:0] LINK_RESTARTS_ADDRESS      = 12'h028;
  localparam logic [11:0] BUFFER_FAULTS_ADDRESS      = 12'h029;
  localparam logic [11:0] LINK_WAIT_MAX_ADDRESS      = 12'h02A;
  localparam logic [11:0] ACTIVE_FINGERS_ADDRESS     = 12'h02B;
  localparam logic [11:0] FINGER_STATE_BASE          = 12'h100;
  localparam logic [11:0] USER_WALSH_BASE            = 12'h200;
  localparam logic [11:0] USER_MASK_BASE             = 12'h240;

  localparam logic [31:0] ID_VALUE = 32'h5241_4B45;
  localparam int NUM_ENGINES = 7;
  localparam int HARDWARE_FINGER_LIMIT = 256;
  localparam logic [31:0] CONFIG_VALUE = {15'd0, 9'(HARDWARE_FINGER_LIMIT), 8'(NUM_ENGINES)};

  // finger commands and states
  localparam logic [1:0] COMMAND_RETIRE = 2'd1;
  localparam logic [1:0] COMMAND_PARK   = 2'd2;
  localparam logic [1:0] COMMAND_UNPARK = 2'd3;
  localparam logic [2:0] STATE_FREE      = 3'd0;
  localparam logic [2:0] STATE_ACTIVE    = 3'd1;
  localparam logic [2:0] STATE_IN_FLIGHT = 3'd2;
  localparam logic [2:0] STATE_PARKED    = 3'd3;

  // case files
  localparam int LINK_LINES_MAX    = 1 << 18;
  localparam int HITS_MAX          = 4096;
  localparam int REGISTER_WRITES_MAX = 1024;
  localparam int COMMANDS_MAX      = 4096;
  localparam int SYMBOLS_PER_USER_MAX = 1024;
  localparam int EXPECTED_MAX      = 64 * SYMBOLS_PER_USER_MAX;
  localparam int COUNTERS_MAX      = 1024;
  localparam int SWEEP_MAX         = 1024;
  localparam int EVENTS_MAX        = 256;
  localparam int USERS = 64;
  localparam int SLOTS = 256;

  // link timing
  localparam int SL_CYCLES_PER_SYMBOL = 1024;
  localparam int SL_CYCLES_PER_EPOCH  = 4096;

  // Bits a RW register keeps. Zero for every other address.
  function automatic logic [31:0] writable_mask(logic [11:0] address);
    if (address >= USER_MASK_BASE && address < USER_MASK_BASE + 12'd64)
      return 32'hFFFF_FFFF;
    if (address >= USER_WALSH_BASE && address < USER_WALSH_BASE + 12'd64)
      return 32'h0000_003F;
    case (address)
      CONTROL_ADDRESS:      return 32'h0000_0003;
      FINGER_LIMIT_ADDRESS: return 32'h0000_01FF;
      LOOP_GAINS_ADDRESS:   return 32'h0000_FFFF;
      LOCK_CONFIG_ADDRESS:  return 32'h000F_FFFF;
      PN_I_SEED_ADDRESS:    return 32'h0000_7FFF;
      PN_Q_SEED_ADDRESS:    return 32'h0000_7FFF;
      LONG_SEED_LO_ADDRESS: return 32'hFFFF_FFFF;
      LONG_SEED_HI_ADDRESS: return 32'h0000_03FF;
      LONG_MASK_HI_ADDRESS: return 32'h0000_03FF;
      default:              return 32'h0;
    endcase
  endfunction

  // What a RW register reads after a write of value.
  function automatic logic [31:0] written_value(logic [11:0] address, logic [31:0] value);
    logic [31:0] kept;
    kept = value & writable_mask(address);
    if (address == FINGER_LIMIT_ADDRESS && kept > HARDWARE_FINGER_LIMIT)
      kept = HARDWARE_FINGER_LIMIT;
    return kept;
  endfunction

  function automatic logic [31:0] reset_value(logic [11:0] address);
    if (address >= USER_MASK_BASE && address < USER_MASK_BASE + 12'd64)
      return 32'h2AAA_AAAA ^ 32'(address - USER_MASK_BASE);
    if (address >= USER_WALSH_BASE && address < USER_WALSH_BASE + 12'd64)
      return 32'(address - USER_WALSH_BASE);
    case (address)
      ID_ADDRESS:           return ID_VALUE;
      CONFIG_ADDRESS:       return CONFIG_VALUE;
      CONTROL_ADDRESS:      return 32'h0000_0003;
      FINGER_LIMIT_ADDRESS: return HARDWARE_FINGER_LIMIT;
      LOOP_GAINS_ADDRESS:   return 32'h0000_C8EA;
      LOCK_CONFIG_ADDRESS:  return 32'h0008_0100;
      PN_I_SEED_ADDRESS:    return 32'h0000_0001;
      PN_Q_SEED_ADDRESS:    return 32'h0000_0001;
      LONG_SEED_LO_ADDRESS: return 32'h0000_0001;
      LONG_SEED_HI_ADDRESS: return 32'h0000_0000;
      LONG_MASK_HI_ADDRESS: return 32'h0000_0318;
      default:              return 32'h0;
    endcase
  endfunction

  function automatic string register_name(logic [11:0] address);
    if (address >= FINGER_STATE_BASE && address < FINGER_STATE_BASE + 12'd256)
      return $sformatf("FINGER_STATE[%0d]", address - FINGER_STATE_BASE);
    if (address >= USER_WALSH_BASE && address < USER_WALSH_BASE + 12'd64)
      return $sformatf("USER_WALSH[%0d]", address - USER_WALSH_BASE);
    if (address >= USER_MASK_BASE && address < USER_MASK_BASE + 12'd64)
      return $sformatf("USER_MASK[%0d]", address - USER_MASK_BASE);
    case (address)
      ID_ADDRESS:                 return "ID";
      CONFIG_ADDRESS:             return "CONFIG";
      CONTROL_ADDRESS:            return "CONTROL";
      FINGER_LIMIT_ADDRESS:       return "FINGER_LIMIT";
      LOOP_GAINS_ADDRESS:         return "LOOP_GAINS";
      LOCK_CONFIG_ADDRESS:        return "LOCK_CONFIG";
      PN_I_SEED_ADDRESS:          return "PN_I_SEED";
      PN_Q_SEED_ADDRESS:          return "PN_Q_SEED";
      LONG_SEED_LO_ADDRESS:       return "LONG_SEED_LO";
      LONG_SEED_HI_ADDRESS:       return "LONG_SEED_HI";
      LONG_MASK_HI_ADDRESS:       return "LONG_MASK_HI";
      FINGER_COMMAND_ADDRESS:     return "FINGER_COMMAND";
      HITS_ACCEPTED_ADDRESS:      return "HITS_ACCEPTED";
      HITS_REFUSED_LIMIT_ADDRESS: return "HITS_REFUSED_LIMIT";
      HITS_REFUSED_BUSY_ADDRESS:  return "HITS_REFUSED_BUSY";
      FINGER_SYMBOLS_ADDRESS:     return "FINGER_SYMBOLS";
      LOCK_LOSSES_ADDRESS:        return "LOCK_LOSSES";
      LATE_CONTRIBUTIONS_ADDRESS: return "LATE_CONTRIBUTIONS";
      SYMBOLS_SENT_ADDRESS:       return "SYMBOLS_SENT";
      SYMBOLS_DROPPED_ADDRESS:    return "SYMBOLS_DROPPED";
      LINK_RESTARTS_ADDRESS:      return "LINK_RESTARTS";
      BUFFER_FAULTS_ADDRESS:      return "BUFFER_FAULTS";
      LINK_WAIT_MAX_ADDRESS:      return "LINK_WAIT_MAX";
      ACTIVE_FINGERS_ADDRESS:     return "ACTIVE_FINGERS";
      default:                    return $sformatf("0x%03h", address);
    endcase
  endfunction

  // hit word
  function automatic logic [31:0] hit_word(int user, int finger, int path, int phase, int fraction, int doppler);
    return {6'(user), 2'(finger), 2'(path), 10'(phase), 4'(fraction), 8'(doppler)};
  endfunction

  // combiner gate activity, counted by the checker bound into the design
  longint combiner_cycles = 0;
  longint combiner_edges = 0;
  longint window_cycles = 0;
  longint window_combiner_edges = 0;
  bit gate_window = 0;

  // idle run's window with every finger parked, for the unit gate checker
  bit parked_window = 0;

endpackage

module tb_uluru_rake;
  import tb_uluru_pkg::*;

  localparam real SL_PERIOD = 50.862;
  localparam real SL_QUARTER_A = 12.715;
  localparam real SL_QUARTER_B = 12.716;
  localparam real REG_PERIOD = 40.0;
  localparam int ERROR_LIMIT = 10;
  localparam int ACK_TIMEOUT = 100;
  localparam int HIT_WAIT_MAX = 4;
  localparam int HIT_TIMEOUT = 2000;
  localparam int DRAIN_CYCLES = 7000;
  localparam int LINK_SETTLE = 64;
  localparam int RESTART_SETTLE = 160;
  localparam int FRAME_HOLDOFF = 32;
  localparam int SLOT_PROBES_MAX = 8;
  localparam int STALL_BURST_WINDOW = 48;
  localparam int QUEUE_DEPTH = 32;
  localparam int PARK_BEFORE_READY = 1000;

  // A symbol sent this many sl_clk cycles after the last park (1088 samples to
  // its send position, one symbol and a margin, four cycles a sample) can hold
  // no contribution of a finger parked since.
  localparam int PARKED_SILENCE = 4 * 1408;
  localparam real LINK_LATENCY_MAX = 14.0;

  // A link word reaches the core about 11 clk cycles after the one before, so it
  // finds the write register free. It is popped in the cycle it comes into view
  // (count 1), waits at most three cycles for port 0 and takes the port in the
  // fourth, which LINK_WAIT_MAX counts as 5.
  localparam int LINK_WAIT_LIMIT = 5;

  // A park is read back only when the next command is at least this many sl_clk
  // cycles away, which skips the closely spaced parks of the idle run.
  localparam int PARK_READ_ROOM = 16;

  // A slot whose parks are read back this often is one of the park series of the
  // retire run, which must each meet the finger in flight at least once.
  localparam int PARK_SERIES_MIN = 4;

  // The resets case keeps these sl_clk cycles free of symbols, hits and
  // commands, and the link locks again only at the epoch mark after them. Each
  // epoch in the window gets one reset while words flow, at the same cycle of
  // the epoch as the first.
  localparam int RESET_WINDOW_FIRST = 2256;
  localparam int RESET_WINDOW_LAST = 16144;
  localparam int RESET_EVENT_SPACING = 256;
  localparam int RESET_EPOCHS = 4;

  // Inputs change this long after the rising edge of their clock and are
  // never written on the edge itself, because Verilator runs '<=' in an
  // initial block as a blocking assignment.
  localparam real DRIVE_DELAY = 1.0;

  // design ports
  logic clk;
  logic rst_n;
  logic sl_clk;
  logic sl_rst_n;
  logic [7:0] sl_data;
  logic sl_frame;
  logic srch_valid;
  logic [31:0] srch_data;
  logic srch_ready;
  logic sym_valid;
  logic [31:0] sym_data;
  logic sym_ready;
  logic reg_clk;
  logic reg_rst_n;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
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

  // run setup
  string test_name = "";
  int unsigned seed = 1;
  int unsigned random_state = 1;
  real clk_period = 9.042;
  real sl_offset = 0.0;
  real reg_offset = 0.0;
  real watchdog_ns = 2.0e6;
  bit configured = 0;
  bit monitors_armed = 0;
  bit ready_random = 1;
  longint core_cycles = 0;

  // Small xorshift generator, so that a run depends on +seed alone
  function automatic int unsigned draw(int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (range == 0) ? random_state : random_state % range;
  endfunction

  // sl_clk cycle of link.mem whose rising edge came last
  int link_rise_index = -1;

  // errors and the verdict, with +error_limit=N to see more than the first few
  int error_count = 0;
  int error_limit = ERROR_LIMIT;
  bit run_finished = 0;

  function automatic void finish_run();
    if (run_finished)
      return;
    run_finished = 1;
    if (combiner_cycles > 0)
      $display("combiner gate open in %s", share(combiner_edges, combiner_cycles));
    if (window_cycles > 0)
      $display("combiner gate open in %s of the %s window", share(window_combiner_edges, window_cycles), test_name);
    $display("FIGURE cycles %0d", core_cycles);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endfunction

  function automatic void report_error(string check, string message);
    if (run_finished)
      return;
    error_count++;
    $display("ERROR at %0.3f ns, sl_clk cycle %0d [%s] %s", $realtime, link_rise_index, check, message);
    if (error_count >= error_limit) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  endfunction

  // case data
  logic [31:0] count_words [8];
  logic [19:0] link_lines [LINK_LINES_MAX];
  logic [63:0] hit_words [HITS_MAX];
  logic [63:0] register_words [REGISTER_WRITES_MAX];
  logic [63:0] command_words [COMMANDS_MAX];
  logic [63:0] expected_words [EXPECTED_MAX];
  logic [63:0] counter_words [COUNTERS_MAX];
  logic [31:0] minimum_words [USERS];
  logic [63:0] sweep_words [SWEEP_MAX];
  logic [95:0] event_words [EVENTS_MAX];
  int link_count = 0;
  int hit_count = 0;
  int register_count = 0;
  int command_count = 0;
  int expected_total = 0;
  int counter_count = 0;
  int sweep_count = 0;
  int event_count = 0;

  // expected symbols per user
  logic [31:0] expected_symbol [USERS][SYMBOLS_PER_USER_MAX];
  int expected_count [USERS];
  int received_count [USERS];
  int minimum_count [USERS];
  int last_receive_cycle [USERS];
  int symbols_received = 0;

  // slot bookkeeping
  int slot_hit_cycle [SLOTS];
  real slot_hit_ns [SLOTS];
  real slot_command_ack_ns [SLOTS];
  int slot_command_cycle [SLOTS];
  int slot_command_done [SLOTS];
  int slot_park_done [SLOTS];
  logic [1:0] slot_command [SLOTS];
  int last_restart_cycle = -1;
  int spare_user = -1;
  int framing_error_cycles [$];
  int last_command_done = -1;

  // clocks
  initial begin : core_clock
    clk = 1'b0;
    wait (configured);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin : register_clock
    reg_clk = 1'b0;
    wait (configured);
    #(reg_offset);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge clk)
    core_cycles <= core_cycles + 1;

  function automatic string share(longint part, longint whole);
    return $sformatf("%0d of %0d clk cycles (%0.2f%%)", part, whole,
                     (whole == 0) ? 0.0 : 100.0 * real'(part) / real'(whole));
  endfunction

  // framing rule of the sample link, as the interface gives it
  typedef struct packed {
    logic       counting;
    logic [1:0] path;
    logic [9:0] sample;
    logic [7:0] holdoff;
  } frame_state_t;

  function automatic bit frame_step(inout frame_state_t state, input logic group_mark,
                                    input logic epoch_mark, output bit word_done);
    logic expected_group;
    logic expected_epoch;
    word_done = 0;
    if (!state.counting) begin
      if (state.holdoff != 0) begin
        state.holdoff = state.holdoff - 8'd1;
        return 0;
      end
      if (group_mark && epoch_mark) begin
        state.counting = 1'b1;
        state.path = 2'd0;
        state.sample = 10'd0;
      end
      return 0;
    end
    state.path = state.path + 2'd1;
    if (state.path == 2'd0)
      state.sample = state.sample + 10'd1;
    expected_group = (state.path == 2'd0);
    expected_epoch = (state.path == 2'd0) && (state.sample == 10'd0);
    if (group_mark != expected_group || epoch_mark != expected_epoch) begin
      state.counting = 1'b0;
      state.holdoff = 8'(FRAME_HOLDOFF);
      return 1;
    end
    word_done = state.sample[0];
    return 0;
  endfunction

  // sample link driver
  // The same process makes sl_clk and the data, so that every lane changes
  // exactly midway between two edges and each value is centred on its edge.
  // sl_clk stops low after the last line of link.mem, because any further
  // cycle would break the framing.
  bit link_go = 0;
  bit link_done = 0;
  int words_completed = 0;
  real word_fall_time = 0.0;
  bit word_pending = 0;
  frame_state_t frame = '0;
  bit frame_suspended = 0;
  bit frame_restart = 0;
  int framing_errors_seen = 0;

  initial begin : link_driver
    logic [19:0] line;
    int index;
    bit playing;
    bit framing_error;
    bit word_done;
    sl_clk = 1'b0;
    sl_data = '0;
    sl_frame = 1'b0;
    index = 0;
    playing = 0;
    wait (configured);
    #(sl_offset);
    forever begin
      if (!playing && link_go)
        playing = 1;
      if (playing && index >= link_count)
        break;
      line = playing ? link_lines[index] : '0;

      word_done = 0;
      framing_error = 0;
      // rst_n alone can be shorter than an sl_clk cycle, so a reset is also
      // remembered until this cycle has seen it.
      if (frame_suspended || frame_restart) begin
        frame.counting = 1'b0;
        frame.holdoff = 8'(FRAME_HOLDOFF);
        frame_restart = 0;
      end else begin
        framing_error = frame_step(frame, line[16], line[17], word_done);
      end
      if (framing_error) begin
        framing_errors_seen++;
        last_restart_cycle = index;
      end

      sl_data = line[7:0];
      sl_frame = line[16];
      #(SL_QUARTER_A);
      if (playing)
        link_rise_index = index;
      sl_clk = 1'b1;
      #(SL_QUARTER_B);
      sl_data = line[15:8];
      sl_frame = line[17];
      #(SL_QUARTER_A);
      if (word_done) begin
        word_fall_time = $realtime;
        word_pending = 1;
        words_completed++;
      end
      sl_clk = 1'b0;
      #(SL_QUARTER_B);
      if (playing)
        index++;
    end
    sl_data = '0;
    sl_frame = 1'b0;
    link_done = 1;
  end

  task automatic wait_link_cycle(input int cycle);
    while (link_rise_index < cycle)
      @(posedge sl_clk);
  endtask

  // link latency, front part
  // From the falling edge that presents a word's second Q to the second clk
  // edge after the sl_clk edge that puts the word into the FIFO, which is where
  // its write pointer can first be seen in the core. The back part, from there
  // to the buffer write, is the design's own count in LINK_WAIT_MAX.
  real link_front_max = 0.0;
  int link_front_words = 0;

  initial begin : link_latency
    real fall_time;
    real front;
    wait (configured);
    forever begin
      @(posedge sl_clk);
      if (word_pending) begin
        word_pending = 0;
        fall_time = word_fall_time;
        @(posedge clk);
        @(posedge clk);
        front = ($realtime - fall_time) / clk_period;
        link_front_words++;
        if (front > link_front_max)
          link_front_max = front;
      end
    end
  end

  // register host
  bit host_busy = 0;
  bit host_read = 0;

  task automatic host_acquire();
    while (host_busy)
      @(posedge reg_clk);
    host_busy = 1;
  endtask

  function automatic void host_release();
    host_busy = 0;
  endfunction

  task automatic host_raise(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    #(DRIVE_DELAY);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    host_read = !write;
  endtask

  real last_ack_ns = 0.0;

  // completed stays 0 when reg_rst_n cuts the access short
  task automatic host_wait_ack(output logic [31:0] read_data, output bit completed);
    int waited;
    waited = 0;
    completed = 0;
    read_data = '0;
    forever begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1)
        break;
      if (reg_ack === 1'b1) begin
        completed = 1;
        read_data = reg_rdata;
        last_ack_ns = $realtime;
        break;
      end
      waited++;
      if (waited > ACK_TIMEOUT) begin
        report_error("register port", $sformatf("no reg_ack within %0d reg_clk cycles, %s of %s",
                     ACK_TIMEOUT, host_read ? "read" : "write", register_name(reg_addr)));
        break;
      end
    end
  endtask

  // The bus carries junk once the access is acknowledged, which the port must ignore.
  task automatic host_drop(input bit completed);
    int waited;
    waited = 0;
    @(posedge reg_clk);
    #(DRIVE_DELAY);
    reg_req = 1'b0;
    reg_write = 1'(draw(2));
    reg_addr = 12'(draw(4096));
    reg_wdata = draw(0);
    if (completed) begin
      forever begin
        @(negedge reg_clk);
        if (reg_ack !== 1'b1 || reg_rst_n !== 1'b1)
          break;
        waited++;
        if (waited > ACK_TIMEOUT) begin
          report_error("register port", "reg_ack stayed high after reg_req fell");
          break;
        end
      end
    end
  endtask

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit completed);
    host_raise(write, address, data);
    host_wait_ack(read_data, completed);
    host_drop(completed);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bit completed;
    host_acquire();
    register_access(0, address, '0, value, completed);
    host_release();
    if (!completed)
      report_error("register port", $sformatf("read of %s did not complete", register_name(address)));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit completed;
    host_acquire();
    register_access(1, address, value, unused, completed);
    host_release();
    if (!completed)
      report_error("register port", $sformatf("write of %s did not complete", register_name(address)));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string check);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      report_error(check, $sformatf("%s read 0x%08h, expected 0x%08h", register_name(address), value, expected));
  endtask

  // register port monitor
  int core_reset_reg_edges = 0;
  logic previous_ack = 1'b0;
  logic previous_req = 1'b0;
  logic [31:0] ack_rdata = '0;

  always @(negedge reg_clk) begin
    if (monitors_armed) begin
      if (rst_n !== 1'b1)
        core_reset_reg_edges++;
      else
        core_reset_reg_edges = 0;
      if (reg_rst_n !== 1'b1) begin
        if (reg_ack !== 1'b0)
          report_error("register reset", "reg_ack is not 0 while reg_rst_n is low");
        previous_ack = 1'b0;
        previous_req = reg_req;
      end else begin
        if ($isunknown(reg_ack))
          report_error("register port", "reg_ack is unknown");
        if (reg_ack === 1'b1 && previous_ack !== 1'b1) begin
          if (!(reg_req === 1'b1 && previous_req === 1'b1))
            report_error("register port", "reg_ack rose without a request");
          if (core_reset_reg_edges >= 3)
            report_error("register port", "reg_ack rose while rst_n was low");
          if (host_read && $isunknown(reg_rdata))
            report_error("register port", "reg_rdata is unknown with reg_ack high");
          ack_rdata = reg_rdata;
        end else if (reg_ack === 1'b1 && host_read && reg_req === 1'b1 && reg_rdata !== ack_rdata) begin
          report_error("register port", "reg_rdata changed while reg_ack was high");
        end
        if (reg_ack === 1'b0 && previous_ack === 1'b1 && previous_req === 1'b1 && reg_req === 1'b1)
          report_error("register port", "reg_ack fell while reg_req was still high");
        previous_ack = reg_ack;
        previous_req = reg_req;
      end
    end
  end

  // symbol checker
  // A user whose fingers were all parked before any could despread a symbol
  // must send zeros (user_silent). In the stall run a symbol may be missing
  // from a user's list once, after a stall that overran the queue.
  bit user_silent [USERS];
  int idle_zero_from = -1;
  bit count_burst = 0;
  int burst_symbols = 0;
  int last_stall_end_cycle = -1;
  int symbols_skipped = 0;

  function automatic void check_symbol(logic [31:0] data);
    int user;
    int index;
    user = int'(data[31:26]);
    index = received_count[user];
    symbols_received++;
    if (count_burst)
      burst_symbols++;
    if (test_name == "stall" && index + 1 < expected_count[user] && data !== expected_symbol[user][index]
        && data === expected_symbol[user][index + 1] && last_stall_end_cycle > last_receive_cycle[user]) begin
      symbols_skipped++;
      index++;
    end
    if (index >= expected_count[user]) begin
      report_error("symbols", $sformatf("user %0d sent symbol %0d (0x%08h) but %0d are expected",
                   user, index, data, expected_count[user]));
    end else if (data !== expected_symbol[user][index]) begin
      report_error("symbols", $sformatf("user %0d symbol %0d is 0x%08h (number %0d i %0d q %0d), expected 0x%08h (number %0d i %0d q %0d)",
                   user, index, data, data[25:24], $signed(data[23:12]), $signed(data[11:0]),
                   expected_symbol[user][index], expected_symbol[user][index][25:24],
                   $signed(expected_symbol[user][index][23:12]), $signed(expected_symbol[user][index][11:0])));
    end
    if (data[23:0] != 24'd0 && (user_silent[user] || (idle_zero_from >= 0 && link_rise_index >= idle_zero_from)))
      report_error("parked", $sformatf("user %0d symbol %0d is not zero with its fingers parked (0x%08h)", user, index, data));
    received_count[user] = index + 1;
    last_receive_cycle[user] = link_rise_index;
  endfunction

  // core-side monitor
  // Outputs are sampled on the falling edge of clk, where they are settled, and
  // a transfer is counted for the rising edge that follows.
  bit core_up_seen = 0;
  int ready_low_run = 0;
  bit symbol_held = 0;
  logic [31:0] held_symbol = '0;

  always @(negedge clk) begin
    if (monitors_armed) begin
      if (rst_n !== 1'b1) begin
        if (srch_ready !== 1'b0)
          report_error("core reset", "srch_ready is not 0 while rst_n is low");
        if (sym_valid !== 1'b0)
          report_error("core reset", "sym_valid is not 0 while rst_n is low");
        core_up_seen = 0;
        ready_low_run = 0;
        symbol_held = 0;
      end else begin
        if ($isunknown(srch_ready))
          report_error("searcher port", "srch_ready is unknown");
        if ($isunknown(sym_valid))
          report_error("symbol port", "sym_valid is unknown");

        if (srch_ready === 1'b1) begin
          core_up_seen = 1;
          ready_low_run = 0;
        end else if (core_up_seen) begin
          ready_low_run++;
          if (ready_low_run == HIT_WAIT_MAX + 1)
            report_error("searcher port", $sformatf("srch_ready low for more than %0d cycles", HIT_WAIT_MAX));
        end

        if (symbol_held && (sym_valid !== 1'b1 || sym_data !== held_symbol))
          report_error("symbol port", $sformatf("symbol 0x%08h withdrawn or changed before sym_ready (now valid %b data 0x%08h)",
                       held_symbol, sym_valid, sym_data));
        if (sym_valid === 1'b1 && $isunknown(sym_data))
          report_error("symbol port", "sym_data is unknown with sym_valid high");
        if (sym_valid === 1'b1 && sym_ready === 1'b1)
          check_symbol(sym_data);
        symbol_held = (sym_valid === 1'b1) && (sym_ready !== 1'b1);
        held_symbol = sym_data;
      end
    end
  end

  // symbol consumer
  // Outside the stall run sym_ready drops at random for single cycles, rarely
  // enough that a burst of 64 symbols never fills the queue.
  bit stall_active = 0;

  always @(posedge clk) begin
    if (stall_active)
      sym_ready <= 1'b0;
    else if (ready_random)
      sym_ready <= (draw(8) != 0);
    else
      sym_ready <= 1'b1;
  end

  // searcher
  int hits_taken = 0;
  bit hits_done = 0;

  task automatic present_hit(input logic [31:0] data, input bit continuing);
    int waited;
    if (!continuing) begin
      @(posedge clk);
      #(DRIVE_DELAY);
    end
    srch_valid = 1'b1;
    srch_data = data;
    waited = 0;
    forever begin
      @(negedge clk);
      if (rst_n === 1'b1 && srch_ready === 1'b1)
        break;
      waited++;
      if (waited > HIT_TIMEOUT) begin
        report_error("searcher port", $sformatf("hit 0x%08h not taken within %0d cycles", data, HIT_TIMEOUT));
        break;
      end
    end
    @(posedge clk);
    #(DRIVE_DELAY);
    hits_taken++;
    slot_hit_cycle[data[31:24]] = link_rise_index;
    slot_hit_ns[data[31:24]] = $realtime;
  endtask

  // the event process sends hits of its own
  bit searcher_busy = 0;

  task automatic searcher_acquire();
    while (searcher_busy)
      @(posedge clk);
    searcher_busy = 1;
  endtask

  task automatic hits_process();
    bit continuing;
    continuing = 0;
    for (int i = 0; i < hit_count; i++) begin
      if (!continuing) begin
        wait_link_cycle(int'(hit_words[i][63:32]));
        searcher_acquire();
      end
      present_hit(hit_words[i][31:0], continuing);
      continuing = (i + 1 < hit_count) && (int'(hit_words[i + 1][63:32]) <= link_rise_index);
      if (!continuing) begin
        srch_valid = 1'b0;
        searcher_busy = 0;
      end
    end
    hits_done = 1;
  endtask

  // finger commands
  // Command n goes out n mod 8 clk cycles after its sl_clk edge, so that
  // commands swept in sl_clk cycles also step through the clk cycles between.
  bit commands_done = 0;

  function automatic void update_silent_users();
    int slot;
    bit any;
    for (int user = 0; user < USERS; user++) begin
      any = 0;
      user_silent[user] = 1;
      for (int finger = 0; finger < 4; finger++) begin
        slot = 4 * user + finger;
        if (slot_hit_cycle[slot] < 0)
          continue;
        any = 1;
        if (!(slot_park_done[slot] >= slot_hit_cycle[slot]
              && slot_park_done[slot] < slot_hit_cycle[slot] + PARK_BEFORE_READY))
          user_silent[user] = 0;
      end
      if (!any)
        user_silent[user] = 0;
    end
  endfunction

  // After a park the slot is free, parked, or in flight with the park pending.
  // Where the park met the finger in flight, that is all that shows it.
  int parks_read = 0;
  int parks_in_flight = 0;
  int slot_parks_read [SLOTS];
  int slot_parks_in_flight [SLOTS];

  task automatic park_read(input int slot);
    logic [31:0] value;
    read_register(FINGER_STATE_BASE + 12'(slot), value);
    parks_read++;
    slot_parks_read[slot]++;
    if (value[2:0] == STATE_IN_FLIGHT && value[4]) begin
      parks_in_flight++;
      slot_parks_in_flight[slot]++;
    end
    else if (value[2:0] == STATE_ACTIVE || value[2:0] == STATE_IN_FLIGHT)
      report_error("park", $sformatf("FINGER_STATE[%0d] reads 0x%0h after its park", slot, value));
    $display("park of slot %0d at cycle %0d reads 0x%0h", slot, link_rise_index, value);
  endtask

  task automatic commands_process();
    int slot;
    logic [1:0] code;
    for (int i = 0; i < command_count; i++) begin
      wait_link_cycle(int'(command_words[i][63:32]));
      #(clk_period * (i % 8));
      write_register(FINGER_COMMAND_ADDRESS, command_words[i][31:0]);
      slot = int'(command_words[i][7:0]);
      code = command_words[i][9:8];
      slot_command_ack_ns[slot] = last_ack_ns;
      if (code != 2'd0) begin
        slot_command[slot] = code;
        slot_command_cycle[slot] = int'(command_words[i][63:32]);
        slot_command_done[slot] = link_rise_index;
      end
      if (code == COMMAND_PARK && slot_park_done[slot] < slot_hit_cycle[slot])
        slot_park_done[slot] = link_rise_index;
      else if (code == COMMAND_UNPARK)
        slot_park_done[slot] = -1;
      if (code == COMMAND_PARK
          && (i + 1 == command_count || int'(command_words[i + 1][63:32]) >= link_rise_index + PARK_READ_ROOM))
        park_read(slot);
      last_command_done = link_rise_index;
      if (test_name == "idle")
        update_silent_users();
    end
    commands_done = 1;
  endtask

  task automatic apply_register_writes();
    for (int i = 0; i < register_count; i++)
      write_register(register_words[i][43:32], register_words[i][31:0]);
  endtask

  // resets
  task automatic assert_resets(input logic [2:0] mask);
    if (mask[0])
      rst_n = 1'b0;
    if (mask[1])
      sl_rst_n = 1'b0;
    if (mask[2])
      reg_rst_n = 1'b0;
    if (mask[0] || mask[1]) begin
      frame_suspended = 1;
      frame_restart = 1;
      last_restart_cycle = link_rise_index;
    end
  endtask

  // Each reset is held for exactly its minimum, four cycles of its own clock.
  task automatic release_resets(input logic [2:0] mask);
    fork
      if (mask[0]) begin
        #(4.0 * clk_period + 0.5);
        rst_n = 1'b1;
      end
      if (mask[1]) begin
        #(4.0 * SL_PERIOD + 0.5);
        sl_rst_n = 1'b1;
      end
      if (mask[2]) begin
        #(4.0 * REG_PERIOD + 0.5);
        reg_rst_n = 1'b1;
      end
    join
    frame_suspended = 0;
  endtask

  task automatic power_up_reset();
    int core_extra;
    int link_extra;
    int register_extra;
    rst_n = 1'b1;
    sl_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #1.0;
    rst_n = 1'b0;
    sl_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    frame_suspended = 1;
    #2.0;
    monitors_armed = 1;
    core_extra = int'(draw(8));
    link_extra = int'(draw(4));
    register_extra = int'(draw(4));
    fork
      begin
        repeat (16 + core_extra) @(posedge clk);
        #(clk_period / 4.0);
        rst_n = 1'b1;
      end
      begin
        repeat (8 + link_extra) @(posedge sl_clk);
        #(SL_PERIOD / 8.0);
        sl_rst_n = 1'b1;
      end
      begin
        repeat (8 + register_extra) @(posedge reg_clk);
        #(REG_PERIOD / 4.0);
        reg_rst_n = 1'b1;
      end
    join
    frame_suspended = 0;
    repeat (4) @(posedge reg_clk);
  endtask

  int core_reset_events = 0;

  // One reset in the middle of a run, with the accesses around it.
  // The reset goes in offset clk cycles after the sl_clk edge that puts a word
  // into the link FIFO, so that resets land at different points of a word's
  // crossing. An event that must meet the link up fails if no word comes. A
  // request raised just before rst_n must be kept and acknowledged once, after
  // the reset. After reg_rst_n a read goes out in the first reg_clk cycle, and
  // after rst_n a hit that waited on the port through the reset is taken.
  task automatic reset_event(input int index, input int cycle, input logic [2:0] mask, input int held_finger,
                             input int offset, input bit flowing);
    logic [31:0] restarts_before;
    logic [31:0] restarts_after;
    logic [31:0] active_after;
    logic [31:0] value;
    logic [11:0] probe_address;
    logic [31:0] probe_before;
    logic [31:0] probe_write;
    logic [31:0] probe_expected;
    bit pending;
    bit pending_write;
    bit completed;
    int words_before;
    int asserted_cycle;
    int probes;
    int held_slot;

    wait_link_cycle(cycle - 48);
    read_register(LINK_RESTARTS_ADDRESS, restarts_before);
    probe_address = (spare_user >= 0) ? USER_MASK_BASE + 12'(spare_user) : ID_ADDRESS;
    probe_before = (spare_user >= 0) ? 32'hC0DE_0000 | 32'(index) : ID_VALUE;
    probe_write = 32'h5EED_0000 | 32'(index);
    if (spare_user >= 0)
      write_register(probe_address, probe_before);
    // rst_n alone meets a pending write and a pending read in turn
    pending = mask[0] || mask[2];
    pending_write = (spare_user >= 0) && mask[0] && !mask[2] && (core_reset_events % 2 == 0);
    if (mask[0] && !mask[2])
      core_reset_events++;
    held_slot = (held_finger >= 0 && spare_user >= 0) ? 4 * spare_user + held_finger : -1;

    wait_link_cycle(cycle);
    host_acquire();
    words_before = words_completed;
    for (int i = 0; i < 16 && words_completed == words_before; i++)
      @(negedge sl_clk);
    @(posedge sl_clk);
    repeat (offset) @(posedge clk);
    if (pending)
      host_raise(pending_write, probe_address, probe_write);
    @(posedge clk);
    #(DRIVE_DELAY);
    asserted_cycle = link_rise_index;
    if (words_completed == words_before) begin
      $display("reset %0d: rst_n %0d sl_rst_n %0d reg_rst_n %0d at %0.3f ns, sl_clk cycle %0d, no word on the link",
               index, mask[0], mask[1], mask[2], $realtime, asserted_cycle);
      if (flowing)
        report_error("resets", $sformatf("reset %0d found the link down", index));
    end else
      $display("reset %0d: rst_n %0d sl_rst_n %0d reg_rst_n %0d at %0.3f ns, sl_clk cycle %0d, %0d clk cycles after a FIFO write edge",
               index, mask[0], mask[1], mask[2], $realtime, asserted_cycle, offset);
    assert_resets(mask);

    fork
      release_resets(mask);
      begin
        if (held_slot >= 0)
          present_hit(hit_word(spare_user, held_finger, 0, 300, 0, 0), 0);
      end
      begin
        if (mask[2]) begin
          host_wait_ack(value, completed);
          if (completed)
            report_error("register reset", "an access in flight was acknowledged although reg_rst_n was asserted");
          host_drop(0);
          wait (reg_rst_n === 1'b1);
          register_access(0, probe_address, '0, value, completed);
          probe_expected = mask[0] ? reset_value(probe_address) : probe_before;
          if (!completed)
            report_error("register reset", "the first read after reg_rst_n did not complete");
          else if (value !== probe_expected)
            report_error("register reset", $sformatf("first read after reset: %s read 0x%08h, expected 0x%08h",
                         register_name(probe_address), value, probe_expected));
        end else if (mask[0]) begin
          host_wait_ack(value, completed);
          host_drop(completed);
          if (!completed)
            report_error("core reset", "a request pending across rst_n was never acknowledged");
          if (pending_write) begin
            register_access(0, probe_address, '0, value, completed);
            probe_expected = probe_write;
          end else begin
            probe_expected = reset_value(probe_address);
          end
          if (value !== probe_expected)
            report_error("core reset", $sformatf("access pending across rst_n: %s read 0x%08h, expected 0x%08h",
                         register_name(probe_address), value, probe_expected));
        end else begin
          wait (sl_rst_n === 1'b1);
          register_access(0, probe_address, '0, value, completed);
          if (value !== probe_before)
            report_error("link reset", $sformatf("%s read 0x%08h after sl_rst_n, expected 0x%08h",
                         register_name(probe_address), value, probe_before));
        end
      end
    join
    if (held_slot >= 0)
      srch_valid = 1'b0;
    host_release();

    if (mask[0])
      apply_register_writes();

    wait_link_cycle(asserted_cycle + RESTART_SETTLE);
    read_register(LINK_RESTARTS_ADDRESS, restarts_after);
    if (mask[0]) begin
      // whether the restart that follows rst_n is counted is left to the counters file
      if (restarts_after > 1)
        report_error("core reset", $sformatf("LINK_RESTARTS reads %0d after rst_n", restarts_after));
    end else if (mask[1]) begin
      if (restarts_after != restarts_before + 1)
        report_error("link reset", $sformatf("LINK_RESTARTS went from %0d to %0d over sl_rst_n", restarts_before, restarts_after));
    end else if (restarts_after != restarts_before) begin
      report_error("register reset", $sformatf("LINK_RESTARTS went from %0d to %0d over reg_rst_n", restarts_before, restarts_after));
    end

    if (mask[0] || mask[1]) begin
      read_register(ACTIVE_FINGERS_ADDRESS, active_after);
      if (active_after != ((held_slot >= 0) ? 1 : 0))
        report_error("restart", $sformatf("ACTIVE_FINGERS reads %0d after the restart", active_after));
      probes = 0;
      for (int slot = SLOTS - 1; slot >= 0 && probes < SLOT_PROBES_MAX; slot--) begin
        if (slot_hit_cycle[slot] >= 0 && slot != held_slot) begin
          read_register(FINGER_STATE_BASE + 12'(slot), value);
          probes++;
          if (value[2:0] != STATE_FREE)
            report_error("restart", $sformatf("FINGER_STATE[%0d] reads 0x%0h after the restart", slot, value));
        end
      end
      if (held_slot >= 0)
        expect_register(FINGER_STATE_BASE + 12'(held_slot), 32'(STATE_ACTIVE), "held hit");
    end
  endtask

  // Each epoch of the window gets a reset of the core or of the link alone while
  // words flow, two of each kind, and the last is a core reset, so that the
  // counters of the case start from it. The seed picks which of the first three
  // resets the core and how many clk cycles after a FIFO write edge each goes
  // in. Over the three seeds the link resets land 0, 2, 4, 7, 9 and 11 cycles
  // after the edge and the core resets 1, 3, 5, 8, 10 and 12. The other resets
  // go in while the link is down, and every held hit's finger is freed by a
  // later reset.
  task automatic resets_sequence();
    logic [2:0] kind;
    int cycle;
    int held;
    int core_resets;
    int link_resets;
    int offset;
    core_resets = 0;
    link_resets = 0;
    for (int epoch = 0; epoch < RESET_EPOCHS; epoch++) begin
      cycle = RESET_WINDOW_FIRST + 16 + epoch * SL_CYCLES_PER_EPOCH;
      kind = (epoch == RESET_EPOCHS - 1 || epoch == int'((seed - 1) % 3)) ? 3'b001 : 3'b010;
      if (kind[0]) begin
        offset = (7 * core_resets + 2 * int'((seed - 1) % 3) + 1) % 14;
        core_resets++;
      end else begin
        offset = (7 * link_resets + 2 * int'((seed - 1) % 3)) % 14;
        link_resets++;
      end
      held = (kind[0] && epoch < RESET_EPOCHS - 1) ? epoch : -1;
      reset_event(2 * epoch, cycle, kind, held, offset, 1);
      case (epoch)
        0: reset_event(1, cycle + RESET_EVENT_SPACING, 3'b100, -1, int'((1 + seed) * 5 % 14), 0);
        1: reset_event(3, cycle + RESET_EVENT_SPACING, 3'b111, 3, int'((3 + seed) * 5 % 14), 0);
        2: reset_event(5, cycle + RESET_EVENT_SPACING, 3'b110, -1, int'((5 + seed) * 5 % 14), 0);
        default: ;
      endcase
    end
    if (link_rise_index > RESET_WINDOW_LAST)
      report_error("resets", $sformatf("the reset sequence ran past cycle %0d", RESET_WINDOW_LAST));

    // reg_rst_n alone once the fingers run again, which must leave them alone
    reset_event(2 * RESET_EPOCHS, (RESET_WINDOW_LAST + link_count) / 2, 3'b100, -1,
                int'((2 * RESET_EPOCHS + seed) * 5 % 14), 0);
  endtask

  // Stalls of sym_ready, placed by the bursts of symbols the case sends.
  // The first stall spans three bursts and overruns the queue, and the second
  // spans two and must lose nothing. Every symbol sent before and after must
  // still match, with one symbol per user allowed missing after the first.
  int stalls_with_drops = 0;
  int stalls_without_drops = 0;

  task automatic stall(input int start_cycle, input int length, input bit overrun);
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    int dropped;
    wait_link_cycle(start_cycle - 16);
    read_register(SYMBOLS_DROPPED_ADDRESS, dropped_before);
    wait_link_cycle(start_cycle);
    @(posedge clk);
    #(DRIVE_DELAY);
    stall_active = 1;
    wait_link_cycle(start_cycle + length);
    @(posedge clk);
    #(DRIVE_DELAY);
    burst_symbols = 0;
    count_burst = 1;
    stall_active = 0;
    last_stall_end_cycle = link_rise_index;
    repeat (STALL_BURST_WINDOW) @(posedge clk);
    count_burst = 0;
    repeat (64) @(posedge clk);
    read_register(SYMBOLS_DROPPED_ADDRESS, dropped_after);
    dropped = int'(dropped_after - dropped_before);
    $display("stall of %0d sl_clk cycles from cycle %0d: %0d symbols queued, %0d dropped", length, start_cycle, burst_symbols, dropped);
    if (dropped > 0)
      stalls_with_drops++;
    else
      stalls_without_drops++;
    if (overrun && (dropped == 0 || burst_symbols < QUEUE_DEPTH))
      report_error("stall", $sformatf("a stall over more symbols than the queue holds: %0d queued, %0d dropped", burst_symbols, dropped));
    if (!overrun && (dropped != 0 || burst_symbols > QUEUE_DEPTH + 1))
      report_error("stall", $sformatf("a stall within the queue's cover: %0d queued, %0d dropped", burst_symbols, dropped));
  endtask

  task automatic stall_sequence();
    int first_burst;
    int period;
    int count;
    wait (symbols_received > 0 || link_done);
    first_burst = link_rise_index;
    wait_link_cycle(first_burst + 64);
    count = symbols_received;
    wait (symbols_received > count || link_done);
    if (link_done) begin
      report_error("stall", "no two bursts of symbols to time the stalls from");
      return;
    end
    period = link_rise_index - first_burst;
    $display("symbol bursts every %0d sl_clk cycles from cycle %0d", period, first_burst);
    if (first_burst + 8 * period + 64 > link_count) begin
      report_error("stall", "link.mem is too short for the stall sequence");
      return;
    end
    stall(first_burst + period + period / 2, 3 * period, 1);
    stall(first_burst + 5 * period + period / 2, 2 * period, 0);
  endtask

  // framing errors in link.mem: restart counted, fingers freed
  task automatic frame_checks_process();
    logic [31:0] restarts_before;
    logic [31:0] restarts_after;
    logic [31:0] value;
    int cycle;
    int probes;
    foreach (framing_error_cycles[k]) begin
      cycle = framing_error_cycles[k];
      wait_link_cycle(cycle - 48);
      read_register(LINK_RESTARTS_ADDRESS, restarts_before);
      wait_link_cycle(cycle + RESTART_SETTLE);
      read_register(LINK_RESTARTS_ADDRESS, restarts_after);
      if (restarts_after != restarts_before + 1)
        report_error("frame", $sformatf("LINK_RESTARTS went from %0d to %0d over the framing error at cycle %0d",
                     restarts_before, restarts_after, cycle));
      read_register(ACTIVE_FINGERS_ADDRESS, value);
      if (value != 0)
        report_error("frame", $sformatf("ACTIVE_FINGERS reads %0d after the framing error at cycle %0d", value, cycle));
      probes = 0;
      for (int slot = SLOTS - 1; slot >= 0 && probes < SLOT_PROBES_MAX; slot--) begin
        if (slot_hit_cycle[slot] >= 0 && slot_hit_cycle[slot] < cycle) begin
          read_register(FINGER_STATE_BASE + 12'(slot), value);
          probes++;
          if (value[2:0] != STATE_FREE)
            report_error("frame", $sformatf("FINGER_STATE[%0d] reads 0x%0h after the framing error", slot, value));
        end
      end
    end
  endtask

  // retire and lock-loss sweep
  // Each point of sweep.mem is a finger whose slot gets the same hit twice, 400
  // sl_clk cycles apart, right after a retire command or around the write-back at
  // which the finger loses lock. FINGER_STATE shows whether the command or the
  // first hit came before the finger was loaded, while it was in flight or after
  // its write-back. A finger is in flight for at least the 128 clk cycles of
  // despreading, so reads of the state closer together than that see every
  // flight. Where the model cannot tell whether a retired finger was loaded
  // first, FINGER_SYMBOLS counts what the testbench sees here.
  localparam int SWEEP_POLL_LEAD = 8;
  localparam int SWEEP_POLL_STOP = 9;
  localparam int SWEEP_PRE_READ = 8;
  localparam int FLIGHT_MIN_CLK = 128;
  localparam logic [3:0] SWEEP_RETIRE = 4'd1;
  localparam logic [4:0] STATE_PENDING_RETIRE = 5'h0A;

  int sweep_despread = 0;
  int sweep_outcomes [2][3];
  string sweep_labels [3] = '{"before the load", "in flight", "after the write-back"};
  bit sweep_done = 0;

  // The state was sampled between the rise of the request and the acknowledge.
  task automatic state_read(input int slot, output logic [31:0] value, output real raised, output real acked);
    bit completed;
    host_acquire();
    host_raise(0, FINGER_STATE_BASE + 12'(slot), '0);
    raised = $realtime;
    host_wait_ack(value, completed);
    acked = $realtime;
    host_drop(completed);
    host_release();
    if (!completed)
      report_error("sweep", $sformatf("read of FINGER_STATE[%0d] did not complete", slot));
  endtask

  function automatic void sample_gap(int slot, real earlier, real later);
    if (later - earlier >= real'(FLIGHT_MIN_CLK) * clk_period)
      report_error("sweep", $sformatf("FINGER_STATE[%0d] went %0.0f ns unsampled, a flight could hide there",
                   slot, later - earlier));
  endfunction

  task automatic wait_hit_taken(input int slot, input int cycle);
    while (slot_hit_cycle[slot] < cycle)
      @(posedge clk);
  endtask

  task automatic sweep_retire(input int index);
    logic [31:0] state;
    logic [3:0] expected;
    real raised;
    real acked;
    real previous;
    int hit_cycle;
    int command_cycle;
    int slot;
    int offset;
    int outcome;
    int poll_cycle;
    int flight_seen;
    bit loaded;
    bit seen_in_flight;
    hit_cycle = int'(sweep_words[index][63:32]);
    command_cycle = hit_cycle - int'(sweep_words[index][31:24]);
    slot = int'(sweep_words[index][23:16]);
    offset = int'($signed(sweep_words[index][15:8]));
    expected = sweep_words[index][3:0];

    // Polls run from before the symbol's last word is written up to the command.
    // The last one starts on a fixed edge, as close to the command as the
    // command's own access allows.
    if (link_rise_index >= command_cycle - offset - SWEEP_POLL_LEAD)
      report_error("sweep", $sformatf("slot %0d: the polls for the retire at cycle %0d start late", slot, command_cycle));
    wait_link_cycle(command_cycle - offset - SWEEP_POLL_LEAD);
    previous = $realtime;
    seen_in_flight = 0;
    flight_seen = -1;
    while (link_rise_index < command_cycle - SWEEP_POLL_STOP) begin
      if (link_rise_index >= command_cycle - 2 * SWEEP_POLL_STOP)
        wait_link_cycle(command_cycle - SWEEP_POLL_STOP);
      poll_cycle = link_rise_index;
      state_read(slot, state, raised, acked);
      sample_gap(slot, previous, acked);
      previous = raised;
      if (state[4:0] == 5'(STATE_IN_FLIGHT)) begin
        if (!seen_in_flight)
          flight_seen = poll_cycle;
        seen_in_flight = 1;
      end else if (state[4:0] != 5'(STATE_ACTIVE))
        report_error("sweep", $sformatf("FINGER_STATE[%0d] reads 0x%0h before its retire", slot, state));
    end

    while (slot_command_done[slot] < command_cycle)
      @(posedge clk);
    wait_hit_taken(slot, hit_cycle);
    if (slot_hit_ns[slot] <= slot_command_ack_ns[slot])
      report_error("sweep", $sformatf("slot %0d: the hit went out before its retire was acknowledged", slot));
    state_read(slot, state, raised, acked);
    sample_gap(slot, previous, acked);

    // Freed at once, the slot takes the hit and reads active. A retire that met
    // the finger in flight leaves it retiring, and the hit is refused.
    if (state[4:0] == 5'(STATE_ACTIVE)) begin
      loaded = seen_in_flight;
      outcome = seen_in_flight ? 2 : 0;
    end else if (state[4:0] == STATE_PENDING_RETIRE || state[4:0] == 5'(STATE_FREE)) begin
      loaded = 1;
      outcome = 1;
    end else begin
      report_error("sweep", $sformatf("FINGER_STATE[%0d] reads 0x%0h after its retire and hit", slot, state));
      return;
    end
    sweep_outcomes[0][outcome]++;
    if (flight_seen >= 0)
      $display("sweep: retire of slot %0d at cycle %0d, %0d after its last word: %s, seen in flight %0d cycles before",
               slot, command_cycle, offset, sweep_labels[outcome], command_cycle - flight_seen);
    else
      $display("sweep: retire of slot %0d at cycle %0d, %0d after its last word: %s",
               slot, command_cycle, offset, sweep_labels[outcome]);
    if (expected == 4'd2)
      sweep_despread += loaded;
    else if (loaded != expected[0])
      report_error("sweep", $sformatf("slot %0d: the retire at cycle %0d came %s the load, the model has it %s",
                   slot, command_cycle, loaded ? "after" : "before", expected[0] ? "after" : "before"));
  endtask

  task automatic sweep_lock_loss(input int index);
    logic [31:0] value;
    logic [4:0] state_before;
    logic [4:0] state_after;
    real raised;
    real acked;
    int hit_cycle;
    int slot;
    int offset;
    int outcome;
    hit_cycle = int'(sweep_words[index][63:32]);
    slot = int'(sweep_words[index][23:16]);
    offset = int'($signed(sweep_words[index][15:8]));

    if (link_rise_index >= hit_cycle - SWEEP_PRE_READ)
      report_error("sweep", $sformatf("slot %0d: the read before the hit at cycle %0d starts late", slot, hit_cycle));
    wait_link_cycle(hit_cycle - SWEEP_PRE_READ);
    state_read(slot, value, raised, acked);
    state_before = value[4:0];
    wait_hit_taken(slot, hit_cycle);
    state_read(slot, value, raised, acked);
    state_after = value[4:0];

    // A hit that finds the finger still running is refused. One that comes after
    // the lock loss starts the finger again.
    if (state_before == 5'(STATE_FREE) && state_after != 5'(STATE_ACTIVE))
      report_error("sweep", $sformatf("slot %0d: the hit after the lock loss was not taken (state 0x%0h)",
                   slot, state_after));
    if (state_after == 5'(STATE_ACTIVE) && state_before == 5'(STATE_ACTIVE))
      outcome = 0;
    else if (state_after == 5'(STATE_ACTIVE)
             && (state_before == 5'(STATE_FREE) || state_before == 5'(STATE_IN_FLIGHT)))
      outcome = 2;
    else if (state_after == 5'(STATE_IN_FLIGHT) || state_after == 5'(STATE_FREE))
      outcome = 1;
    else begin
      report_error("sweep", $sformatf("FINGER_STATE[%0d] reads 0x%0h, then 0x%0h around its hit",
                   slot, state_before, state_after));
      return;
    end
    sweep_outcomes[1][outcome]++;
    $display("sweep: hit for slot %0d at cycle %0d, %0d after the last word of its lock loss: %s",
             slot, hit_cycle, offset, sweep_labels[outcome]);
  endtask

  // user sessions
  // Each line of events.mem is an action that the testbench times itself. Some
  // wait for a finger in flight: FINGER_STATE is read back to back until it reads
  // in flight, then the finger is retired or the link is reset. A finger stays in
  // flight for at least the 128 clk cycles of despreading, so an action that is
  // done within that time of the last read that did not see the flight lands
  // while the finger is still in flight. Others reset the link at a clk offset
  // from an sl_clk edge, send one hit back to back until its slot takes it, or
  // read which way a hit swept across a restart went. A swept hit is either freed
  // by its restart, or starts in the new count of positions, which is what
  // expected.mem holds. A freed one takes its symbols and finger-symbols off the
  // expected results. The last two write a register or read one back against
  // the model's value at that cycle.
  localparam logic [3:0] EVENT_RETIRE_IN_FLIGHT = 4'd1;
  localparam logic [3:0] EVENT_RESET_IN_FLIGHT  = 4'd2;
  localparam logic [3:0] EVENT_RESET            = 4'd3;
  localparam logic [3:0] EVENT_HIT_TRAIN        = 4'd4;
  localparam logic [3:0] EVENT_SWEPT_HIT        = 4'd5;
  localparam logic [3:0] EVENT_REGISTER_WRITE   = 4'd6;
  localparam logic [3:0] EVENT_REGISTER_READ    = 4'd7;
  localparam int FLIGHT_WAIT_LIMIT = 2048;

  // A finger in flight at a link reset goes on reading its symbol, and every read
  // after the reset finds the write position at 0 and counts as a buffer fault.
  // The model cannot tell how many of the symbol's 130 words that leaves.
  localparam int SYMBOL_WORDS_MAX = 130;

  bit events_done = 0;
  int flight_resets = 0;
  int swept_freed = 0;
  int swept_started = 0;
  int swept_finger_symbols = 0;
  int swept_symbols = 0;
  int swept_taken = 0;

  task automatic send_hits(input logic [31:0] data, input int count);
    searcher_acquire();
    for (int i = 0; i < count; i++)
      present_hit(data, i > 0);
    srch_valid = 1'b0;
    searcher_busy = 0;
  endtask

  // Returns when the slot reads in flight, with the time at which the last read
  // that did not see the flight was raised, or with found 0. A slot that is
  // unparked first cannot fly before the unpark is raised.
  task automatic wait_in_flight(input int slot, input int cycle, input bit unpark, output real last_quiet,
                                output bit found);
    logic [31:0] state;
    logic [31:0] unused;
    real raised;
    real acked;
    bit completed;
    int reads;
    found = 0;
    last_quiet = -1.0;
    reads = 0;
    if (link_rise_index >= cycle)
      report_error("events", $sformatf("the reads of FINGER_STATE[%0d] for cycle %0d start late", slot, cycle));
    wait_link_cycle(cycle);
    if (unpark) begin
      host_acquire();
      host_raise(1, FINGER_COMMAND_ADDRESS, {22'd0, COMMAND_UNPARK, 8'(slot)});
      last_quiet = $realtime;
      reads = 1;
      host_wait_ack(unused, completed);
      host_drop(completed);
      host_release();
      if (!completed)
        report_error("events", $sformatf("the unpark of slot %0d did not complete", slot));
    end
    while (link_rise_index < cycle + FLIGHT_WAIT_LIMIT) begin
      state_read(slot, state, raised, acked);
      reads++;
      if (state[2:0] == STATE_IN_FLIGHT) begin
        found = (reads > 1);
        if (!found)
          report_error("events", $sformatf("FINGER_STATE[%0d] reads in flight at the first read from cycle %0d", slot, cycle));
        return;
      end
      last_quiet = raised;
      // let a waiting command have the port
      @(posedge reg_clk);
      #(DRIVE_DELAY);
    end
    report_error("events", $sformatf("slot %0d was not seen in flight within %0d cycles of cycle %0d",
                 slot, FLIGHT_WAIT_LIMIT, cycle));
  endtask

  function automatic void flight_margin(int slot, real last_quiet, real done, string action);
    if (done - last_quiet >= real'(FLIGHT_MIN_CLK) * clk_period)
      report_error("events", $sformatf("slot %0d: the %s came %0.0f ns after the last read that found the finger not in flight, so it may have missed the flight",
                   slot, action, done - last_quiet));
  endfunction

  task automatic retire_in_flight(input int index);
    int cycle;
    int slot;
    int count;
    real last_quiet;
    bit found;
    cycle = int'(event_words[index][95:64]);
    slot = int'(event_words[index][59:52]);
    count = int'(event_words[index][51:40]);
    wait_in_flight(slot, cycle, event_words[index][32], last_quiet, found);
    if (!found)
      return;
    write_register(FINGER_COMMAND_ADDRESS, {22'd0, COMMAND_RETIRE, 8'(slot)});
    flight_margin(slot, last_quiet, last_ack_ns, "retire");
    $display("events: slot %0d retired in flight at cycle %0d, then %0d hits for it", slot, link_rise_index, count);
    if (count > 0)
      send_hits(event_words[index][31:0], count);
  endtask

  task automatic reset_in_flight(input int index);
    logic [31:0] data;
    int cycle;
    int slot;
    int count;
    int delay;
    real last_quiet;
    bit found;
    cycle = int'(event_words[index][95:64]);
    slot = int'(event_words[index][59:52]);
    count = int'(event_words[index][51:40]);
    delay = int'(event_words[index][39:32]);
    data = event_words[index][31:0];
    wait_in_flight(slot, cycle, 1'b0, last_quiet, found);
    if (!found)
      return;
    @(posedge clk);
    #(DRIVE_DELAY);
    assert_resets(3'b010);
    flight_resets++;
    $display("events: link reset at cycle %0d with slot %0d in flight", link_rise_index, slot);
    fork
      release_resets(3'b010);
      begin
        repeat (delay) @(posedge clk);
        searcher_acquire();
        present_hit(data, 0);
        if (count > 1)
          present_hit({data[31:26], slot[1:0], data[23:0]}, 1);
        srch_valid = 1'b0;
        searcher_busy = 0;
        flight_margin(slot, last_quiet, $realtime, "hit after the link reset");
      end
    join
  endtask

  task automatic link_reset(input int index);
    int cycle;
    int offset;
    cycle = int'(event_words[index][95:64]);
    offset = int'(event_words[index][39:32]);
    if (link_rise_index >= cycle)
      report_error("events", $sformatf("the link reset for cycle %0d starts late", cycle));
    wait_link_cycle(cycle);
    repeat (offset) @(posedge clk);
    #(DRIVE_DELAY);
    assert_resets(3'b010);
    $display("events: link reset at cycle %0d, %0d clk cycles after its edge", cycle, offset);
    release_resets(3'b010);
  endtask

  task automatic hit_train(input int index);
    int cycle;
    int count;
    cycle = int'(event_words[index][95:64]);
    count = int'(event_words[index][51:40]);
    if (link_rise_index >= cycle)
      report_error("events", $sformatf("the hits for slot %0d at cycle %0d start late", event_words[index][59:52], cycle));
    wait_link_cycle(cycle);
    $display("events: %0d hits for slot %0d from cycle %0d", count, event_words[index][59:52], cycle);
    send_hits(event_words[index][31:0], count);
  endtask

  task automatic swept_hit(input int index);
    logic [31:0] state;
    int slot;
    int user;
    int finger_symbols;
    int symbols;
    int first;
    slot = int'(event_words[index][59:52]);
    user = slot / 4;
    finger_symbols = int'(event_words[index][51:40]);
    symbols = int'(event_words[index][39:32]);
    first = int'(event_words[index][31:16]);
    wait_link_cycle(int'(event_words[index][95:64]));
    read_register(FINGER_STATE_BASE + 12'(slot), state);
    if (state[4:0] == 5'(STATE_FREE)) begin
      swept_freed++;
      swept_finger_symbols += finger_symbols;
      swept_symbols += symbols;
      swept_taken += int'(event_words[index][0]);
      if (received_count[user] > first)
        report_error("events", $sformatf("user %0d sent symbol %0d last_quiet its swept hit was read", user, first));
      for (int k = first; k + symbols < expected_count[user]; k++)
        expected_symbol[user][k] = expected_symbol[user][k + symbols];
      expected_count[user] -= symbols;
      minimum_count[user] -= symbols;
      $display("events: swept hit for slot %0d freed by its restart", slot);
    end else if (state[4:0] == 5'(STATE_ACTIVE)) begin
      swept_started++;
      $display("events: swept hit for slot %0d started after its restart", slot);
    end else begin
      report_error("events", $sformatf("FINGER_STATE[%0d] reads 0x%0h after its swept hit, with the link down", slot, state));
    end
  endtask

  task automatic register_event(input int index);
    logic [31:0] value;
    logic [31:0] expected;
    logic [11:0] address;
    int cycle;
    cycle = int'(event_words[index][95:64]);
    address = event_words[index][51:40];
    expected = event_words[index][31:0];
    if (link_rise_index >= cycle)
      report_error("events", $sformatf("the access of %s for cycle %0d starts late", register_name(address), cycle));
    wait_link_cycle(cycle);
    if (event_words[index][63:60] == EVENT_REGISTER_WRITE) begin
      write_register(address, expected);
      $display("events: %s written with 0x%08h at cycle %0d", register_name(address), expected, cycle);
    end else begin
      read_register(address, value);
      if (value !== expected)
        report_error("events", $sformatf("%s reads %0d at cycle %0d, expected %0d",
                     register_name(address), value, cycle, expected));
      else
        $display("events: %s reads %0d at cycle %0d", register_name(address), value, cycle);
    end
  endtask

  task automatic events_process();
    for (int i = 0; i < event_count; i++) begin
      case (event_words[i][63:60])
        EVENT_RETIRE_IN_FLIGHT: retire_in_flight(i);
        EVENT_RESET_IN_FLIGHT:  reset_in_flight(i);
        EVENT_RESET:            link_reset(i);
        EVENT_HIT_TRAIN:        hit_train(i);
        EVENT_SWEPT_HIT:        swept_hit(i);
        EVENT_REGISTER_WRITE,
        EVENT_REGISTER_READ:    register_event(i);
        default: report_error("case", $sformatf("events.mem line %0d has kind %0d", i, event_words[i][63:60]));
      endcase
    end
  endtask

  // sustained throughput over whole symbols
  task automatic workload_window();
    logic [31:0] start_count;
    logic [31:0] end_count;
    int first;
    int symbols;
    real start_ns;
    real end_ns;
    real chips_per_chip;
    first = ((hit_count > 0) ? int'(hit_words[hit_count - 1][63:32]) : 0)
            + SL_CYCLES_PER_EPOCH + 2 * SL_CYCLES_PER_SYMBOL;
    symbols = (link_count - SL_CYCLES_PER_SYMBOL / 2 - first) / SL_CYCLES_PER_SYMBOL;
    if (symbols > 4)
      symbols = 4;
    if (symbols < 1) begin
      report_error("workload", "link.mem is too short for a throughput window after the last hit");
      return;
    end
    // With +window_probe the counter is read every 64 sl_clk cycles from two
    // symbols before the window to its end, and the finger-symbols of every
    // four-symbol window at those phases are printed in place of the figures,
    // to show how the window's phase alone moves the count.
    if ($test$plusargs("window_probe")) begin
      logic [31:0] probe_count[0:96];
      for (int k = 0; k <= 96; k++) begin
        wait_link_cycle(first - 2 * SL_CYCLES_PER_SYMBOL + k * 64);
        read_register(FINGER_SYMBOLS_ADDRESS, probe_count[k]);
      end
      for (int k = 0; k + 64 <= 96; k++)
        $display("window probe: 4 symbols from sl_clk cycle %0d (window start %0d): %0d finger-symbols",
                 first - 2 * SL_CYCLES_PER_SYMBOL + k * 64, k * 64 - 2 * SL_CYCLES_PER_SYMBOL,
                 probe_count[k + 64] - probe_count[k]);
      return;
    end
    wait_link_cycle(first);
    start_ns = $realtime;
    gate_window = 1;
    read_register(FINGER_SYMBOLS_ADDRESS, start_count);
    wait_link_cycle(first + symbols * SL_CYCLES_PER_SYMBOL);
    end_ns = $realtime;
    gate_window = 0;
    read_register(FINGER_SYMBOLS_ADDRESS, end_count);
    chips_per_chip = real'(end_count - start_count) * 64.0 / (real'(symbols) * 64.0);
    $display("%0d finger-symbols over %0d symbols from sl_clk cycle %0d", end_count - start_count, symbols, first);
    $display("FIGURE finger_chips_per_chip %0.2f", chips_per_chip);
    $display("FIGURE workload_start_ns %0.0f", start_ns);
    $display("FIGURE workload_end_ns %0.0f", end_ns);
  endtask

  // idle: every finger parked, the link running
  task automatic idle_window();
    int count;
    wait (commands_done);
    if (command_count == 0) begin
      report_error("idle", "no finger is parked");
      return;
    end
    $display("FIGURE idle_start_ns %0.0f", $realtime);
    gate_window = 1;
    parked_window = 1;
    count = 0;
    foreach (user_silent[u])
      count += user_silent[u];
    $display("%0d users have every finger parked before its first symbol and must send zeros", count);
    if (last_command_done + PARKED_SILENCE < link_count - SL_CYCLES_PER_SYMBOL)
      idle_zero_from = last_command_done + PARKED_SILENCE;
    wait (link_done);
    gate_window = 0;
    parked_window = 0;
    $display("FIGURE idle_end_ns %0.0f", $realtime);
  endtask

  // case files
  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 0;
    $fclose(descriptor);
    return 1;
  endfunction

  function automatic int case_count(int position, int limit, string what);
    int value;
    if ($isunknown(count_words[position]) || count_words[position] == 32'hFFFF_FFFF) begin
      report_error("case", $sformatf("count.mem has no count for %s", what));
      return 0;
    end
    value = int'(count_words[position]);
    if (value > limit) begin
      report_error("case", $sformatf("%s has %0d entries, the bench takes %0d", what, value, limit));
      return limit;
    end
    return value;
  endfunction

  task automatic load_file(input string path, input int count, input int which);
    if (!file_exists(path)) begin
      report_error("case", $sformatf("%s is missing", path));
      return;
    end
    case (which)
      0: $readmemh(path, link_lines, 0, count - 1);
      1: $readmemh(path, hit_words, 0, count - 1);
      2: $readmemh(path, register_words, 0, count - 1);
      3: $readmemh(path, command_words, 0, count - 1);
      4: $readmemh(path, expected_words, 0, count - 1);
      5: $readmemh(path, counter_words, 0, count - 1);
      6: $readmemh(path, sweep_words, 0, count - 1);
      8: $readmemh(path, event_words, 0, count - 1);
      default: $readmemh(path, minimum_words);
    endcase
  endtask

  task automatic load_case();
    string folder;
    int user;
    int index;
    int previous;
    bit word_done;
    bit user_seen [USERS];
    frame_state_t scan;
    folder = {"tests/cases/", test_name, "/"};
    foreach (count_words[i])
      count_words[i] = 32'hFFFF_FFFF;
    if (!file_exists({folder, "count.mem"})) begin
      report_error("case", $sformatf("%scount.mem is missing", folder));
      finish_run();
      return;
    end
    $readmemh({folder, "count.mem"}, count_words);
    link_count = case_count(0, LINK_LINES_MAX, "link.mem");
    hit_count = case_count(1, HITS_MAX, "hits.mem");
    register_count = case_count(2, REGISTER_WRITES_MAX, "regs.mem");
    command_count = case_count(3, COMMANDS_MAX, "commands.mem");
    expected_total = case_count(4, EXPECTED_MAX, "expected.mem");
    counter_count = case_count(5, COUNTERS_MAX, "counters.mem");
    sweep_count = case_count(6, SWEEP_MAX, "sweep.mem");
    // events.mem is only in the runs that have one
    if (count_words[7] !== 32'hFFFF_FFFF)
      event_count = case_count(7, EVENTS_MAX, "events.mem");

    if (link_count > 0)
      load_file({folder, "link.mem"}, link_count, 0);
    if (hit_count > 0)
      load_file({folder, "hits.mem"}, hit_count, 1);
    if (register_count > 0)
      load_file({folder, "regs.mem"}, register_count, 2);
    if (command_count > 0)
      load_file({folder, "commands.mem"}, command_count, 3);
    if (expected_total > 0)
      load_file({folder, "expected.mem"}, expected_total, 4);
    if (counter_count > 0)
      load_file({folder, "counters.mem"}, counter_count, 5);
    if (sweep_count > 0)
      load_file({folder, "sweep.mem"}, sweep_count, 6);
    if (event_count > 0)
      load_file({folder, "events.mem"}, event_count, 8);
    load_file({folder, "minimum.mem"}, USERS, 7);
    if (link_count == 0)
      report_error("case", "link.mem is empty");
    if (error_count > 0)
      finish_run();

    // per-user expected lists
    for (int i = 0; i < expected_total; i++) begin
      user = int'(expected_words[i][63:58]);
      index = int'(expected_words[i][57:48]);
      if (index != expected_count[user])
        report_error("case", $sformatf("expected.mem line %0d: user %0d symbol %0d out of order", i, user, index));
      else
        expected_symbol[user][index] = expected_words[i][31:0];
      expected_count[user] = index + 1;
    end
    foreach (minimum_count[u]) begin
      minimum_count[u] = int'(minimum_words[u]);
      if (minimum_count[u] > expected_count[u])
        report_error("case", $sformatf("minimum.mem asks %0d symbols of user %0d, expected.mem has %0d",
                     minimum_count[u], u, expected_count[u]));
    end

    // schedules in order and inside the link
    previous = 0;
    for (int i = 0; i < hit_count; i++) begin
      if (int'(hit_words[i][63:32]) < previous || int'(hit_words[i][63:32]) >= link_count)
        report_error("case", $sformatf("hits.mem line %0d: cycle %0d out of order or past the link", i, hit_words[i][63:32]));
      previous = int'(hit_words[i][63:32]);
    end
    previous = 0;
    for (int i = 0; i < command_count; i++) begin
      if (int'(command_words[i][63:32]) < previous || int'(command_words[i][63:32]) >= link_count)
        report_error("case", $sformatf("commands.mem line %0d: cycle %0d out of order or past the link", i, command_words[i][63:32]));
      previous = int'(command_words[i][63:32]);
    end

    // framing errors that the stream carries
    scan = '0;
    for (int i = 0; i < link_count; i++)
      if (frame_step(scan, link_lines[i][16], link_lines[i][17], word_done))
        framing_error_cycles.push_back(i);

    // a user with no hit and no mask write, for the register probes and held hits of the resets
    foreach (user_seen[u])
      user_seen[u] = 0;
    for (int i = 0; i < hit_count; i++)
      user_seen[hit_words[i][31:26]] = 1;
    for (int i = 0; i < register_count; i++)
      if (register_words[i][43:32] >= USER_MASK_BASE && register_words[i][43:32] < USER_MASK_BASE + 12'd64)
        user_seen[register_words[i][43:32] - USER_MASK_BASE] = 1;
    for (int u = USERS - 1; u >= 0 && spare_user < 0; u--)
      if (!user_seen[u] && expected_count[u] == 0)
        spare_user = u;

    previous = 0;
    for (int i = 0; i < event_count; i++) begin
      if (int'(event_words[i][95:64]) < previous || int'(event_words[i][95:64]) >= link_count)
        report_error("case", $sformatf("events.mem line %0d: cycle %0d out of order or past the link", i, event_words[i][95:64]));
      previous = int'(event_words[i][95:64]);
    end

    $display("case %s: %0d link cycles, %0d hits, %0d register writes, %0d commands, %0d expected symbols, %0d counters, %0d sweep points, %0d events, %0d framing errors",
             test_name, link_count, hit_count, register_count, command_count, expected_total, counter_count,
             sweep_count, event_count, framing_error_cycles.size());
  endtask

  // end of a case run
  task automatic end_checks();
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] limit;
    logic [11:0] address;
    bit last_write;
    int expected_active;
    bit states_known;
    int state;
    logic [31:0] faults_expected;
    faults_expected = '0;

    // The case files assume sym_ready stays high, so the symbols that the
    // stall run dropped move from SYMBOLS_SENT to SYMBOLS_DROPPED. FINGER_SYMBOLS
    // leaves out the retires of the sweep that the model could not place.
    for (int i = 0; i < counter_count; i++) begin
      address = counter_words[i][43:32];
      expected = counter_words[i][31:0];
      if (address == SYMBOLS_SENT_ADDRESS)
        expected = expected - 32'(symbols_skipped);
      if (address == SYMBOLS_DROPPED_ADDRESS)
        expected = expected + 32'(symbols_skipped);
      if (address == FINGER_SYMBOLS_ADDRESS)
        expected = expected + 32'(sweep_despread) - 32'(swept_finger_symbols);
      if (address == SYMBOLS_SENT_ADDRESS)
        expected = expected - 32'(swept_symbols);
      if (address == ACTIVE_FINGERS_ADDRESS)
        expected = expected - 32'(swept_taken);
      read_register(address, value);
      if (address == BUFFER_FAULTS_ADDRESS) begin
        faults_expected = expected;
        if (value >= expected && value <= expected + 32'(SYMBOL_WORDS_MAX * flight_resets)) begin
          if (flight_resets > 0)
            $display("BUFFER_FAULTS reads %0d, %0d expected and the rest from fingers in flight at a link reset", value, expected);
          continue;
        end
      end
      if (value !== expected)
        report_error("counters", $sformatf("%s reads %0d (0x%08h), expected %0d (0x%08h)",
                     register_name(address), value, value, expected, expected));
    end

    read_register(BUFFER_FAULTS_ADDRESS, value);
    if (value != 0 && faults_expected == 0 && flight_resets == 0)
      report_error("buffer", $sformatf("BUFFER_FAULTS reads %0d", value));
    read_register(LATE_CONTRIBUTIONS_ADDRESS, value);
    if (value != 0)
      report_error("combiner", $sformatf("LATE_CONTRIBUTIONS reads %0d", value));
    read_register(SYMBOLS_DROPPED_ADDRESS, value);
    if (value != 32'(symbols_skipped))
      report_error("symbols", $sformatf("SYMBOLS_DROPPED reads %0d, %0d symbols were missing", value, symbols_skipped));

    read_register(LINK_WAIT_MAX_ADDRESS, value);
    if (value > LINK_WAIT_LIMIT)
      report_error("link wait", $sformatf("LINK_WAIT_MAX reads %0d, a word waits at most %0d cycles",
                   value, LINK_WAIT_LIMIT));

    read_register(FINGER_LIMIT_ADDRESS, limit);
    read_register(ACTIVE_FINGERS_ADDRESS, value);
    if (value > limit)
      report_error("limit", $sformatf("ACTIVE_FINGERS reads %0d over FINGER_LIMIT %0d", value, limit));

    // registers written at the start read back within their fields
    for (int i = 0; i < register_count; i++) begin
      address = register_words[i][43:32];
      last_write = 1;
      for (int j = i + 1; j < register_count; j++)
        if (register_words[j][43:32] == address)
          last_write = 0;
      if (last_write && writable_mask(address) != 0)
        expect_register(address, written_value(address, register_words[i][31:0]), "register read-back");
    end

    if (test_name == "workload") begin
      read_register(LINK_WAIT_MAX_ADDRESS, value);
      if (link_front_words == 0) begin
        report_error("workload", "no link word was seen, so the link latency was not measured");
      end else begin
        $display("link latency: %0.2f clk cycles to the core, %0d in the core (LINK_WAIT_MAX), over %0d words",
                 link_front_max, value[15:0], link_front_words);
        $display("FIGURE link_latency_cycles %0.2f", link_front_max + real'(value[15:0]));
        if (link_front_max + real'(value[15:0]) > LINK_LATENCY_MAX)
          report_error("link latency", $sformatf("%0.2f clk cycles from the pins to the buffer write",
                       link_front_max + real'(value[15:0])));
      end
    end

    // fingers whose last command was a park or a retire read so
    if (test_name == "idle") begin
      expected_active = 0;
      states_known = 1;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_hit_cycle[slot] < 0)
          continue;
        if (slot_command_cycle[slot] < 0 || slot_command_done[slot] < slot_hit_cycle[slot]
            || last_restart_cycle >= slot_command_cycle[slot]) begin
          states_known = 0;
          continue;
        end
        if (slot_command[slot] == COMMAND_PARK)
          state = STATE_PARKED;
        else if (slot_command[slot] == COMMAND_RETIRE)
          state = STATE_FREE;
        else begin
          states_known = 0;
          continue;
        end
        if (state == STATE_PARKED)
          expected_active++;
        expect_register(FINGER_STATE_BASE + 12'(slot), 32'(state), "idle");
      end
      if (states_known)
        expect_register(ACTIVE_FINGERS_ADDRESS, 32'(expected_active), "idle");
    end

    if (test_name == "stall" && (stalls_with_drops == 0 || stalls_without_drops == 0))
      report_error("stall", "the stall sequence did not run");

    if (parks_read > 0)
      $display("%0d parks read back, %0d of them in flight with the park pending", parks_read, parks_in_flight);
    if (test_name == "retire" && parks_in_flight == 0)
      report_error("park", "no park met its finger in flight");
    foreach (slot_parks_read[slot])
      if (test_name == "retire" && slot_parks_read[slot] >= PARK_SERIES_MIN && slot_parks_in_flight[slot] == 0)
        report_error("park", $sformatf("none of the %0d parks of slot %0d met its finger in flight",
                     slot_parks_read[slot], slot));

    if (sweep_count > 0) begin
      $display("retire sweep: %0d before the load, %0d in flight, %0d after the write-back, %0d despread in races",
               sweep_outcomes[0][0], sweep_outcomes[0][1], sweep_outcomes[0][2], sweep_despread);
      $display("lock-loss sweep: %0d before the load, %0d in flight, %0d after the lock loss",
               sweep_outcomes[1][0], sweep_outcomes[1][1], sweep_outcomes[1][2]);
      foreach (sweep_outcomes[kind, outcome])
        if (sweep_outcomes[kind][outcome] == 0)
          report_error("sweep", $sformatf("the %s sweep did not cross a whole finger-symbol",
                       (kind == 0) ? "retire" : "lock-loss"));
    end

    if (swept_freed + swept_started > 0 && (swept_freed == 0 || swept_started == 0))
      report_error("events", $sformatf("the swept hits did not cross their restarts: %0d freed, %0d started after",
                   swept_freed, swept_started));
    if (swept_freed + swept_started > 0)
      $display("swept hits: %0d freed by their restart, %0d started after it", swept_freed, swept_started);

    if (!hits_done || hits_taken < hit_count)
      report_error("searcher port", $sformatf("%0d of %0d hits were taken", hits_taken, hit_count));
    if (!commands_done)
      report_error("commands", "not every command was written");
    foreach (minimum_count[u])
      if (received_count[u] < minimum_count[u])
        report_error("symbols", $sformatf("user %0d sent %0d symbols, at least %0d expected",
                     u, received_count[u], minimum_count[u]));
    $display("%0d symbols received (%0d missing after stalls), %0d hits, %0d commands, %0d framing errors on the link",
             symbols_received, symbols_skipped, hits_taken, command_count, framing_errors_seen);
  endtask

  task automatic case_run();
    apply_register_writes();

    // let the link come up before cycle 0
    repeat (LINK_SETTLE) @(posedge sl_clk);
    link_go = 1;
    wait (hits_done && commands_done && frame_checks_done && sequence_done && sweep_done && events_done && link_done);
    repeat (DRAIN_CYCLES) @(posedge clk);
    end_checks();
  endtask

  // processes of a case run
  bit frame_checks_done = 0;
  bit sequence_done = 0;

  initial begin : searcher
    wait (link_go);
    hits_process();
  end

  initial begin : commander
    wait (link_go);
    commands_process();
  end

  initial begin : frame_checker
    wait (link_go);
    frame_checks_process();
    frame_checks_done = 1;
  end

  initial begin : event_player
    wait (link_go);
    events_process();
    events_done = 1;
  end

  initial begin : sweeper
    wait (link_go);
    for (int i = 0; i < sweep_count; i++) begin
      if (sweep_words[i][7:4] == SWEEP_RETIRE)
        sweep_retire(i);
      else
        sweep_lock_loss(i);
    end
    sweep_done = 1;
  end

  initial begin : sequencer
    wait (link_go);
    if (test_name == "resets")
      resets_sequence();
    else if (test_name == "stall")
      stall_sequence();
    else if (test_name == "workload")
      workload_window();
    else if (test_name == "idle")
      idle_window();
    sequence_done = 1;
  end

  // register port corner cases, before any link traffic
  logic [11:0] unmapped_addresses [16] = '{
    12'h00B, 12'h00F, 12'h011, 12'h01F, 12'h02C, 12'h0FF, 12'h280, 12'h2FF,
    12'h300, 12'h3FF, 12'h400, 12'h7FF, 12'h800, 12'hC02, 12'hE10, 12'hFFF
  };

  logic [11:0] alias_addresses [6] = '{
    12'h402, 12'h803, 12'hC04, 12'h600, 12'hA40, 12'h410
  };

  logic [11:0] rw_addresses [10] = '{
    CONTROL_ADDRESS, FINGER_LIMIT_ADDRESS, LOOP_GAINS_ADDRESS, LOCK_CONFIG_ADDRESS,
    PN_I_SEED_ADDRESS, PN_Q_SEED_ADDRESS, LONG_SEED_LO_ADDRESS, LONG_SEED_HI_ADDRESS,
    LONG_MASK_HI_ADDRESS, USER_MASK_BASE + 12'd17
  };

  task automatic send_hit(input int user, input int finger, input int phase);
    present_hit(hit_word(user, finger, user % 4, phase, 0, 0), 0);
    srch_valid = 1'b0;
  endtask

  task automatic command(input int slot, input logic [1:0] code);
    write_register(FINGER_COMMAND_ADDRESS, {22'd0, code, 8'(slot)});
  endtask

  task automatic expect_state(input int slot, input logic [2:0] state, input string check);
    expect_register(FINGER_STATE_BASE + 12'(slot), 32'(state), check);
  endtask

  task automatic expect_counters(input int accepted, input int refused_limit, input int refused_busy, input int active);
    expect_register(HITS_ACCEPTED_ADDRESS, 32'(accepted), "hit counters");
    expect_register(HITS_REFUSED_LIMIT_ADDRESS, 32'(refused_limit), "hit counters");
    expect_register(HITS_REFUSED_BUSY_ADDRESS, 32'(refused_busy), "hit counters");
    expect_register(ACTIVE_FINGERS_ADDRESS, 32'(active), "hit counters");
  endtask

  // With the link down the write position stays 0, and hit phases below 960
  // keep every send position out of reach, so no symbol comes out here.
  task automatic register_corner_cases();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [11:0] address;
    bit completed;

    // reset values
    for (int a = 0; a <= 12'h02B; a++) begin
      address = 12'(a);
      if (address == LINK_RESTARTS_ADDRESS) begin
        read_register(address, value);
        if (value > 1)
          report_error("reset values", $sformatf("LINK_RESTARTS reads %0d after reset", value));
      end else begin
        expect_register(address, reset_value(address), "reset values");
      end
    end
    for (int slot = 0; slot < SLOTS; slot++)
      expect_register(FINGER_STATE_BASE + 12'(slot), 32'd0, "reset values");
    for (int user = 0; user < USERS; user++) begin
      expect_register(USER_WALSH_BASE + 12'(user), reset_value(USER_WALSH_BASE + 12'(user)), "reset values");
      expect_register(USER_MASK_BASE + 12'(user), reset_value(USER_MASK_BASE + 12'(user)), "reset values");
    end
    foreach (unmapped_addresses[i])
      expect_register(unmapped_addresses[i], 32'd0, "unmapped read");

    // read-back of the RW fields
    foreach (rw_addresses[i]) begin
      address = rw_addresses[i];
      write_register(address, 32'hFFFF_FFFF);
      expect_register(address, written_value(address, 32'hFFFF_FFFF), "read-back");
      write_register(address, 32'hA5A5_A5A5);
      expect_register(address, written_value(address, 32'hA5A5_A5A5), "read-back");
      // nothing above the FINGER_LIMIT field, where a clamp of the whole word would differ
      pattern = (address == FINGER_LIMIT_ADDRESS) ? 32'h0000_005A : 32'h5A5A_005A;
      write_register(address, pattern);
      expect_register(address, written_value(address, pattern), "read-back");
      write_register(address, 32'h0);
      expect_register(address, 32'h0, "read-back");
      write_register(address, reset_value(address));
    end
    for (int user = 0; user < USERS; user++) begin
      write_register(USER_WALSH_BASE + 12'(user), 32'((user * 37 + 11) % 64) | 32'hFFFF_FFC0);
      write_register(USER_MASK_BASE + 12'(user), 32'h0101_0101 * user ^ 32'h3C00_00C3);
    end
    for (int user = 0; user < USERS; user++) begin
      expect_register(USER_WALSH_BASE + 12'(user), 32'((user * 37 + 11) % 64), "user table");
      expect_register(USER_MASK_BASE + 12'(user), 32'h0101_0101 * user ^ 32'h3C00_00C3, "user table");
    end
    for (int user = 0; user < USERS; user++) begin
      write_register(USER_WALSH_BASE + 12'(user), reset_value(USER_WALSH_BASE + 12'(user)));
      write_register(USER_MASK_BASE + 12'(user), reset_value(USER_MASK_BASE + 12'(user)));
    end

    // FINGER_LIMIT stores at most the hardware limit
    write_register(FINGER_LIMIT_ADDRESS, 32'd257);
    expect_register(FINGER_LIMIT_ADDRESS, 32'd256, "finger limit");
    write_register(FINGER_LIMIT_ADDRESS, 32'h1FF);
    expect_register(FINGER_LIMIT_ADDRESS, 32'd256, "finger limit");
    write_register(FINGER_LIMIT_ADDRESS, 32'd255);
    expect_register(FINGER_LIMIT_ADDRESS, 32'd255, "finger limit");
    write_register(FINGER_LIMIT_ADDRESS, 32'd256);
    expect_register(FINGER_LIMIT_ADDRESS, 32'd256, "finger limit");

    // read-only, write-only and unmapped addresses
    write_register(ID_ADDRESS, 32'h0);
    expect_register(ID_ADDRESS, ID_VALUE, "read-only");
    write_register(CONFIG_ADDRESS, 32'h0);
    expect_register(CONFIG_ADDRESS, CONFIG_VALUE, "read-only");
    write_register(ACTIVE_FINGERS_ADDRESS, 32'h1FF);
    expect_register(ACTIVE_FINGERS_ADDRESS, 32'h0, "read-only");
    write_register(FINGER_STATE_BASE + 12'd9, 32'h3);
    expect_state(9, STATE_FREE, "read-only");
    write_register(FINGER_COMMAND_ADDRESS, 32'h0000_0005);
    expect_register(FINGER_COMMAND_ADDRESS, 32'h0, "write-only");
    foreach (unmapped_addresses[i]) begin
      write_register(unmapped_addresses[i], 32'hFFFF_FFFF);
      expect_register(unmapped_addresses[i], 32'h0, "unmapped write");
    end
    foreach (alias_addresses[i])
      write_register(alias_addresses[i], 32'h0);
    expect_register(CONTROL_ADDRESS, 32'h3, "unmapped write");
    expect_register(FINGER_LIMIT_ADDRESS, 32'd256, "unmapped write");
    expect_register(LOOP_GAINS_ADDRESS, 32'h0000_C8EA, "unmapped write");
    expect_register(USER_WALSH_BASE, 32'h0, "unmapped write");
    expect_register(USER_MASK_BASE, 32'h2AAA_AAAA, "unmapped write");
    expect_register(FINGER_COMMAND_ADDRESS, 32'h0, "unmapped write");

    // hits: accepted, busy, disabled, over the limit
    send_hit(5, 0, 100);
    expect_state(20, STATE_ACTIVE, "hits");
    expect_counters(1, 0, 0, 1);
    send_hit(5, 0, 200);
    expect_counters(1, 0, 1, 1);
    write_register(CONTROL_ADDRESS, 32'h1);
    send_hit(5, 1, 300);
    expect_state(21, STATE_FREE, "hits");
    expect_counters(1, 1, 1, 1);
    write_register(CONTROL_ADDRESS, 32'h3);
    write_register(FINGER_LIMIT_ADDRESS, 32'd2);

    // three hits back to back: one fits, two are over the limit
    present_hit(hit_word(5, 2, 1, 400, 3, 17), 0);
    present_hit(hit_word(5, 3, 2, 500, 0, 0), 1);
    present_hit(hit_word(63, 3, 3, 600, 0, 0), 1);
    srch_valid = 1'b0;
    expect_state(22, STATE_ACTIVE, "finger limit");
    expect_state(23, STATE_FREE, "finger limit");
    expect_state(255, STATE_FREE, "finger limit");
    expect_counters(2, 3, 1, 2);

    // commands against each state
    command(20, COMMAND_PARK);
    expect_state(20, STATE_PARKED, "commands");
    expect_register(ACTIVE_FINGERS_ADDRESS, 32'd2, "commands");
    command(20, COMMAND_UNPARK);
    expect_state(20, STATE_ACTIVE, "commands");
    command(20, COMMAND_UNPARK);
    expect_state(20, STATE_ACTIVE, "commands");
    command(22, COMMAND_PARK);
    expect_state(22, STATE_PARKED, "commands");
    command(22, COMMAND_RETIRE);
    expect_state(22, STATE_FREE, "commands");
    expect_register(ACTIVE_FINGERS_ADDRESS, 32'd1, "commands");
    command(22, COMMAND_RETIRE);
    command(7, COMMAND_PARK);
    command(7, COMMAND_UNPARK);
    expect_state(7, STATE_FREE, "commands");
    expect_state(22, STATE_FREE, "commands");
    write_register(FINGER_COMMAND_ADDRESS, {22'd0, 2'd0, 8'd20});
    expect_state(20, STATE_ACTIVE, "commands");
    send_hit(5, 3, 500);
    send_hit(63, 3, 600);
    expect_state(23, STATE_ACTIVE, "finger limit");
    expect_state(255, STATE_FREE, "finger limit");
    expect_counters(3, 4, 1, 2);
    write_register(FINGER_LIMIT_ADDRESS, 32'd256);
    send_hit(63, 3, 600);
    expect_state(255, STATE_ACTIVE, "finger limit");
    expect_counters(4, 4, 1, 3);
    command(255, COMMAND_PARK);
    command(255, COMMAND_RETIRE);
    expect_state(255, STATE_FREE, "commands");
    command(20, COMMAND_RETIRE);
    expect_state(20, STATE_FREE, "commands");
    expect_register(ACTIVE_FINGERS_ADDRESS, 32'd1, "commands");

    // counters clear on any write, one at a time
    write_register(HITS_ACCEPTED_ADDRESS, 32'hFFFF_FFFF);
    expect_counters(0, 4, 1, 1);
    write_register(HITS_REFUSED_LIMIT_ADDRESS, 32'h0);
    expect_counters(0, 0, 1, 1);
    write_register(HITS_REFUSED_BUSY_ADDRESS, 32'h1234_5678);
    expect_counters(0, 0, 0, 1);
    for (int a = FINGER_SYMBOLS_ADDRESS; a <= LINK_WAIT_MAX_ADDRESS; a++) begin
      write_register(12'(a), 32'h5555_5555);
      expect_register(12'(a), 32'h0, "counter clear");
    end

    // sl_rst_n alone: the restart is counted and frees the fingers
    send_hit(12, 1, 700);
    expect_register(ACTIVE_FINGERS_ADDRESS, 32'd2, "link reset");
    @(posedge sl_clk);
    #(SL_PERIOD / 3.0);
    assert_resets(3'b010);
    release_resets(3'b010);
    repeat (64) @(posedge sl_clk);
    expect_register(LINK_RESTARTS_ADDRESS, 32'd1, "link reset");
    expect_register(ACTIVE_FINGERS_ADDRESS, 32'd0, "link reset");
    expect_state(23, STATE_FREE, "link reset");
    expect_state(49, STATE_FREE, "link reset");
    expect_counters(1, 0, 0, 0);
    write_register(LINK_RESTARTS_ADDRESS, 32'h0);
    expect_register(LINK_RESTARTS_ADDRESS, 32'h0, "counter clear");
    expect_register(CONTROL_ADDRESS, 32'h3, "link reset");

    // reg_rst_n in the middle of a read, then a read in the first cycle after it
    write_register(LOOP_GAINS_ADDRESS, 32'h0000_1357);
    host_acquire();
    host_raise(0, LOOP_GAINS_ADDRESS, '0);
    @(posedge reg_clk);
    #(REG_PERIOD / 3.0);
    assert_resets(3'b100);
    host_wait_ack(value, completed);
    if (completed)
      report_error("register reset", "a read was acknowledged although reg_rst_n was asserted");
    host_drop(0);
    fork
      release_resets(3'b100);
      begin
        wait (reg_rst_n === 1'b1);
        register_access(0, LOOP_GAINS_ADDRESS, '0, value, completed);
      end
    join
    host_release();
    if (!completed || value !== 32'h0000_1357)
      report_error("register reset", $sformatf("first read after reg_rst_n: LOOP_GAINS 0x%08h", value));

    // back-to-back accesses, alternating writes and reads
    for (int i = 0; i < 16; i++) begin
      pattern = 32'h0F1E_2D3C ^ (32'(i) * 32'h0101_0101);
      write_register(USER_MASK_BASE + 12'(i * 4), pattern);
      expect_register(USER_MASK_BASE + 12'(i * 4), pattern, "back-to-back");
    end

    // rst_n with a write pending: the write acts after the reset, the rest returns to reset values
    write_register(PN_I_SEED_ADDRESS, 32'h0000_4321);
    host_acquire();
    host_raise(1, USER_MASK_BASE + 12'd63, 32'hCAFE_F00D);
    @(posedge clk);
    #(DRIVE_DELAY);
    assert_resets(3'b001);
    fork
      release_resets(3'b001);
      begin
        host_wait_ack(value, completed);
        host_drop(completed);
      end
    join
    if (!completed)
      report_error("core reset", "the write pending across rst_n was not acknowledged");
    register_access(0, USER_MASK_BASE + 12'd63, '0, value, completed);
    host_release();
    if (value !== 32'hCAFE_F00D)
      report_error("core reset", $sformatf("write pending across rst_n: USER_MASK[63] reads 0x%08h", value));
    expect_register(PN_I_SEED_ADDRESS, 32'h1, "core reset");
    expect_register(LOOP_GAINS_ADDRESS, 32'h0000_C8EA, "core reset");
    expect_register(USER_MASK_BASE + 12'd4, 32'h2AAA_AAAE, "core reset");
    expect_register(HITS_ACCEPTED_ADDRESS, 32'h0, "core reset");
    expect_register(ACTIVE_FINGERS_ADDRESS, 32'h0, "core reset");

    // a hit put on the port while rst_n is low is taken once the core is up
    @(posedge clk);
    #(DRIVE_DELAY);
    assert_resets(3'b001);
    fork
      release_resets(3'b001);
      present_hit(hit_word(40, 2, 0, 800, 0, 0), 0);
    join
    srch_valid = 1'b0;
    expect_state(162, STATE_ACTIVE, "core reset");
    expect_counters(1, 0, 0, 1);

    // a last core reset, so that the case starts from reset values
    repeat (200) @(posedge clk);
    foreach (received_count[u])
      if (received_count[u] != 0)
        report_error("symbols", $sformatf("user %0d sent a symbol with the link down", u));
    @(posedge clk);
    #(DRIVE_DELAY);
    assert_resets(3'b001);
    release_resets(3'b001);
    foreach (slot_hit_cycle[s])
      slot_hit_cycle[s] = -1;
    repeat (4) @(posedge reg_clk);
    expect_register(ACTIVE_FINGERS_ADDRESS, 32'h0, "core reset");
    expect_register(USER_MASK_BASE + 12'd63, 32'h2AAA_AA95, "core reset");
  endtask

  // run
  task automatic configure();
    if (!$value$plusargs("test=%s", test_name)) begin
      report_error("setup", "no +test= given");
      finish_run();
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("error_limit=%d", error_limit));
    random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0)
      random_state = 1;
    sl_offset = real'(draw(50862)) / 1000.0;
    reg_offset = real'(draw(40000)) / 1000.0;
    ready_random = (test_name != "stall");
    foreach (slot_hit_cycle[s]) begin
      slot_hit_cycle[s] = -1;
      slot_hit_ns[s] = 0.0;
      slot_command_ack_ns[s] = 0.0;
      slot_command_cycle[s] = -1;
      slot_command_done[s] = -1;
      slot_park_done[s] = -1;
      slot_command[s] = 2'd0;
      slot_parks_read[s] = 0;
      slot_parks_in_flight[s] = 0;
    end
    foreach (received_count[u]) begin
      received_count[u] = 0;
      expected_count[u] = 0;
      minimum_count[u] = 0;
      last_receive_cycle[u] = -1;
      user_silent[u] = 0;
    end
    $display("test %s, seed %0d, clk %0.3f ns, sl_clk phase %0.3f ns, reg_clk phase %0.3f ns",
             test_name, seed, clk_period, sl_offset, reg_offset);
  endtask

  initial begin : watchdog
    wait (configured);
    #(watchdog_ns);
    report_error("watchdog", $sformatf("the run took longer than %0.0f ns", watchdog_ns));
    finish_run();
  end

  initial begin : main
    rst_n = 1'b1;
    sl_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    srch_valid = 1'b0;
    srch_data = '0;
    sym_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    configure();
    load_case();
    watchdog_ns = 100.0e3 + real'(link_count + LINK_SETTLE) * SL_PERIOD + real'(DRAIN_CYCLES) * clk_period
                  + real'(register_count + counter_count + command_count + 300) * 1000.0
                  + ((test_name == "regs") ? 1.0e6 : 0.0);
    configured = 1;

    power_up_reset();
    if (test_name == "regs")
      register_corner_cases();
    case_run();
    finish_run();
  end

endmodule

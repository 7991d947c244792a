// Constants shared by the Uluru-RAKE units
package uluru_pkg;

  // Not every unit uses every constant.
  /* verilator lint_off UNUSEDPARAM */

  // sizes
  localparam int SLOTS = 256;
  localparam int USERS = 64;
  localparam int PATHS = 4;
  localparam int FINGERS_PER_USER = 4;
  localparam int SYMBOL_CYCLES = 5760;
  localparam int FINGER_SYMBOL_CYCLES = 135;

  // hardware finger limit for a given engine count
  function automatic int hardware_finger_limit(input int engines);
    int limit;
    limit = SYMBOL_CYCLES * engines / FINGER_SYMBOL_CYCLES;
    if (limit > SLOTS) begin
      limit = SLOTS;
    end
    return limit;
  endfunction

  // slot states as FINGER_STATE reads them
  localparam logic [2:0] STATE_FREE = 3'd0;
  localparam logic [2:0] STATE_ACTIVE = 3'd1;
  localparam logic [2:0] STATE_IN_FLIGHT = 3'd2;
  localparam logic [2:0] STATE_PARKED = 3'd3;

  // finger commands
  localparam logic [1:0] COMMAND_NONE = 2'd0;
  localparam logic [1:0] COMMAND_RETIRE = 2'd1;
  localparam logic [1:0] COMMAND_PARK = 2'd2;
  localparam logic [1:0] COMMAND_UNPARK = 2'd3;

  // register map
  localparam logic [31:0] ID_VALUE = 32'h5241_4B45;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h001;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h002;
  localparam logic [11:0] ADDRESS_FINGER_LIMIT = 12'h003;
  localparam logic [11:0] ADDRESS_LOOP_GAINS = 12'h004;
  localparam logic [11:0] ADDRESS_LOCK_CONFIG = 12'h005;
  localparam logic [11:0] ADDRESS_PN_I_SEED = 12'h006;
  localparam logic [11:0] ADDRESS_PN_Q_SEED = 12'h007;
  localparam logic [11:0] ADDRESS_LONG_SEED_LO = 12'h008;
  localparam logic [11:0] ADDRESS_LONG_SEED_HI = 12'h009;
  localparam logic [11:0] ADDRESS_LONG_MASK_HI = 12'h00A;
  localparam logic [11:0] ADDRESS_FINGER_COMMAND = 12'h010;
  localparam logic [11:0] ADDRESS_HITS_ACCEPTED = 12'h020;
  localparam logic [11:0] ADDRESS_HITS_REFUSED_LIMIT = 12'h021;
  localparam logic [11:0] ADDRESS_HITS_REFUSED_BUSY = 12'h022;
  localparam logic [11:0] ADDRESS_FINGER_SYMBOLS = 12'h023;
  localparam logic [11:0] ADDRESS_LOCK_LOSSES = 12'h024;
  localparam logic [11:0] ADDRESS_LATE_CONTRIBUTIONS = 12'h025;
  localparam logic [11:0] ADDRESS_SYMBOLS_SENT = 12'h026;
  localparam logic [11:0] ADDRESS_SYMBOLS_DROPPED = 12'h027;
  localparam logic [11:0] ADDRESS_LINK_RESTARTS = 12'h028;
  localparam logic [11:0] ADDRESS_BUFFER_FAULTS = 12'h029;
  localparam logic [11:0] ADDRESS_LINK_WAIT_MAX = 12'h02A;
  localparam logic [11:0] ADDRESS_ACTIVE_FINGERS = 12'h02B;
  localparam logic [11:0] ADDRESS_FINGER_STATE = 12'h100;
  localparam logic [11:0] ADDRESS_USER_WALSH = 12'h200;
  localparam logic [11:0] ADDRESS_USER_MASK = 12'h240;

  // register reset values
  localparam logic [1:0] CONTROL_RESET = 2'b11;
  localparam logic [15:0] LOOP_GAINS_RESET = 16'hC8EA;
  localparam logic [15:0] LOCK_THRESHOLD_RESET = 16'h0100;
  localparam logic [3:0] LOCK_INITIAL_RESET = 4'h8;
  localparam logic [14:0] PN_I_SEED_RESET = 15'h0001;
  localparam logic [14:0] PN_Q_SEED_RESET = 15'h0001;
  localparam logic [41:0] LONG_SEED_RESET = 42'h000_0000_0001;
  localparam logic [9:0] LONG_MASK_HI_RESET = 10'h318;
  localparam logic [31:0] USER_MASK_RESET = 32'h2AAA_AAAA;

  /* verilator lint_on UNUSEDPARAM */

endpackage

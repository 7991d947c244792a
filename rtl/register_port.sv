// Register port: reg_clk front end and core register file
module register_port #(
  parameter int NE = 7
) (
  input  logic              reg_clk,
  input  logic              reg_rst_n,
  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [11:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,

  input  logic              clk,
  input  logic              rst_n,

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

  input  logic [5:0]        user_read_id,
  output logic [5:0]        user_read_walsh,
  output logic [31:0]       user_read_mask,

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

  logic        request_flag;
  logic        front_up;
  logic        hold_write;
  logic [11:0] hold_address;
  logic [31:0] hold_data;
  logic        acknowledge_flag;
  logic        core_up;
  logic [31:0] read_hold;

  register_front_end u_front_end (
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .request_flag     (request_flag),
    .front_up         (front_up),
    .hold_write       (hold_write),
    .hold_address     (hold_address),
    .hold_data        (hold_data),
    .acknowledge_flag (acknowledge_flag),
    .core_up          (core_up),
    .read_hold        (read_hold)
  );

  register_file #(.NE(NE)) u_register_file (
    .clk               (clk),
    .rst_n             (rst_n),
    .request_flag      (request_flag),
    .front_up          (front_up),
    .hold_write        (hold_write),
    .hold_address      (hold_address),
    .hold_data         (hold_data),
    .acknowledge_flag  (acknowledge_flag),
    .core_up           (core_up),
    .read_hold         (read_hold),
    .dispatch_enable   (dispatch_enable),
    .hit_enable        (hit_enable),
    .finger_limit      (finger_limit),
    .kf                (kf),
    .kr                (kr),
    .kcp               (kcp),
    .kci               (kci),
    .lock_threshold    (lock_threshold),
    .lock_initial      (lock_initial),
    .pn_i_seed         (pn_i_seed),
    .pn_q_seed         (pn_q_seed),
    .long_seed         (long_seed),
    .long_mask_hi      (long_mask_hi),
    .command_valid     (command_valid),
    .command_slot      (command_slot),
    .command           (command),
    .user_read_id      (user_read_id),
    .user_read_walsh   (user_read_walsh),
    .user_read_mask    (user_read_mask),
    .hit_accepted      (hit_accepted),
    .hit_refused_limit (hit_refused_limit),
    .hit_refused_busy  (hit_refused_busy),
    .symbol_done       (symbol_done),
    .lock_loss         (lock_loss),
    .late_contribution (late_contribution),
    .symbol_sent       (symbol_sent),
    .symbol_dropped    (symbol_dropped),
    .link_restart      (link_restart),
    .buffer_fault      (buffer_fault),
    .link_wait_max     (link_wait_max),
    .link_wait_clear   (link_wait_clear),
    .active_fingers    (active_fingers),
    .state_read_slot   (state_read_slot),
    .state_read_enable (state_read_enable),
    .state_read        (state_read),
    .state_read_retire (state_read_retire),
    .state_read_park   (state_read_park)
  );

endmodule

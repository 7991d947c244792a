// Uluru-RAKE top level. It holds the reset synchronizers, a core reset
// register for each unit, one clock gate for each engine, the loop unit, the
// combiner, the path manager with the scheduler and the sample-buffer
// crossbar, and the units themselves. Each gate is opened by its unit's own
// busy signal or by the events that wake the unit, and scan_mode forces every
// gate on.
module uluru_rake #(
  parameter int NUM_ENGINES = 7,
  parameter int SCAN_CHAINS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   sl_clk,
  input  logic                   sl_rst_n,
  input  logic [7:0]             sl_data,
  input  logic                   sl_frame,

  input  logic                   srch_valid,
  input  logic [31:0]            srch_data,
  output logic                   srch_ready,

  output logic                   sym_valid,
  output logic [31:0]            sym_data,
  input  logic                   sym_ready,

  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  input  logic                   scan_mode,
  // The chains are stitched in layout, where scan_en and scan_in get their loads.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int NE = NUM_ENGINES;

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic link_rst_n;
  logic register_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_link_reset (
    .clk       (sl_clk),
    .rst_n_in  (sl_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (link_rst_n)
  );

  reset_sync u_register_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (register_rst_n)
  );

  // Core reset registers
  // The synchronized core reset cannot reach every clear across the die
  // within one cycle, so each unit takes it through a register of its own,
  // placed among its loads. All of them release on the same clk edge. The
  // engines' registers stand in the engine loop below.
  logic top_rst_n;
  logic fifo_rst_n;
  logic buffer_rst_n;
  logic context_rst_n;
  logic loop_rst_n;
  logic combiner_rst_n;
  logic path_rst_n;
  logic scheduler_rst_n;
  logic port_rst_n;

  reset_stage u_top_reset (
    .clk          (clk),
    .rst_n_in     (rst_n),
    .rst_n_synced (core_rst_n),
    .scan_mode    (scan_mode),
    .rst_n_out    (top_rst_n)
  );

  reset_stage u_link_fifo_reset (
    .clk          (clk),
    .rst_n_in     (rst_n),
    .rst_n_synced (core_rst_n),
    .scan_mode    (scan_mode),
    .rst_n_out    (fifo_rst_n)
  );

  reset_stage u_sample_buffer_reset (
    .clk          (clk),
    .rst_n_in     (rst_n),
    .rst_n_synced (core_rst_n),
    .scan_mode    (scan_mode),
    .rst_n_out    (buffer_rst_n)
  );

  reset_stage u_context_store_reset (
    .clk          (clk),
    .rst_n_in     (rst_n),
    .rst_n_synced (core_rst_n),
    .scan_mode    (scan_mode),
    .rst_n_out    (context_rst_n)
  );

  reset_stage u_loop_update_reset (
    .clk          (clk),
    .rst_n_in     (rst_n),
    .rst_n_synced (core_rst_n),
    .scan_mode    (scan_mode),
    .rst_n_out    (loop_rst_n)
  );

  reset_stage u_combiner_reset (
    .clk          (clk),
    .rst_n_in     (rst_n),
    .rst_n_synced (core_rst_n),
    .scan_mode    (scan_mode),
    .rst_n_out    (combiner_rst_n)
  );

  reset_stage u_path_manager_reset (
    .clk          (clk),
    .rst_n_in     (rst_n),
    .rst_n_synced (core_rst_n),
    .scan_mode    (scan_mode),
    .rst_n_out    (path_rst_n)
  );

  reset_stage u_finger_scheduler_reset (
    .clk          (clk),
    .rst_n_in     (rst_n),
    .rst_n_synced (core_rst_n),
    .scan_mode    (scan_mode),
    .rst_n_out    (scheduler_rst_n)
  );

  reset_stage u_register_port_reset (
    .clk          (clk),
    .rst_n_in     (rst_n),
    .rst_n_synced (core_rst_n),
    .scan_mode    (scan_mode),
    .rst_n_out    (port_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Signals between units
  // ---------------------------------------------------------------------------

  // link
  logic          link_word_valid;
  logic [33:0]   link_word;
  logic          link_up;
  logic          frame_error;
  logic          fifo_valid;
  logic [33:0]   fifo_word;
  logic          fifo_pop;
  logic          fifo_new;
  logic          link_restart;

  // sample buffer
  logic [3:0][10:0]   word_count;
  logic [NE-1:0]      sample_read_valid;
  logic [NE-1:0][1:0] sample_read_path;
  logic [NE-1:0][10:0] sample_read_word;
  logic [NE-1:0]      sample_read_grant;
  logic [NE-1:0]      sample_data_valid;
  logic [NE-1:0][31:0] sample_data;
  logic [NE-1:0]      sample_fault;
  logic               buffer_fault;
  logic [15:0]        link_wait_max;
  logic               link_wait_clear;

  // engines
  logic [NE-1:0]        engine_busy;
  logic [NE-1:0]        need_finger;
  logic [NE-1:0]        assign_valid;
  logic [7:0]           assign_slot;
  logic [NE-1:0]        load_req;
  logic [NE-1:0][7:0]   load_slot;
  logic [NE-1:0]        load_grant;
  logic [NE-1:0]        context_valid;
  logic [255:0]         context_data;
  logic [NE-1:0]        store_req;
  logic [NE-1:0][7:0]   store_slot;
  logic [NE-1:0][127:0] store_data;
  logic [NE-1:0]        store_grant;
  logic [NE-1:0]        result_valid;
  logic [NE-1:0]        result_ready;
  logic [NE-1:0]        result_fault;
  logic [NE-1:0][7:0]   result_slot;
  logic [NE-1:0][5:0]   result_user;
  logic [NE-1:0][7:0]   result_symbol;
  logic [NE-1:0][31:0]  result_word4;
  logic [NE-1:0][31:0]  result_word5;
  logic [NE-1:0][15:0]  early_i;
  logic [NE-1:0][15:0]  early_q;
  logic [NE-1:0][15:0]  prompt_i;
  logic [NE-1:0][15:0]  prompt_q;
  logic [NE-1:0][15:0]  late_i;
  logic [NE-1:0][15:0]  late_q;
  logic [NE-1:0][15:0]  traffic_i;
  logic [NE-1:0][15:0]  traffic_q;
  logic [NE-1:0]        symbol_done;

  // loop unit
  logic         loop_busy;
  logic         loop_req;
  logic [7:0]   loop_slot;
  logic [63:0]  loop_data;
  logic         loop_grant;
  logic         writeback_valid;
  logic [7:0]   writeback_slot;
  logic         writeback_lock_lost;
  logic [7:0]   stale_slot;
  logic         stale_read;
  logic         contrib_valid;
  logic         contrib_ready;
  logic [5:0]   contrib_user;
  logic [7:0]   contrib_symbol;
  logic [15:0]  contrib_traffic_i;
  logic [15:0]  contrib_traffic_q;
  logic [15:0]  contrib_prompt_i;
  logic [15:0]  contrib_prompt_q;

  // path manager and scheduler
  logic          start_req;
  logic [7:0]    start_slot;
  logic [255:0]  start_data;
  logic          start_grant;
  logic [7:0]    scan_slot;
  logic [11:0]   scan_pos;
  logic [1:0]    scan_path;
  logic          write_valid;
  logic [7:0]    write_slot;
  logic          pick_valid;
  logic [7:0]    pick_slot;
  logic [7:0]    check_slot;
  logic          check_active;
  logic [7:0]    head_slot;
  logic          head_active;
  logic          any_active;
  logic          user_start;
  logic [5:0]    user_start_id;
  logic [11:0]   user_start_reference;
  logic [63:0]   user_active;
  logic [8:0]    active_fingers;
  logic [2:0]    state_read;
  logic [7:0]    state_read_slot;
  logic          state_read_retire;
  logic          state_read_park;
  logic          state_read_enable;
  logic          hit_accepted;
  logic          hit_refused_limit;
  logic          hit_refused_busy;
  logic          lock_loss;

  // combiner
  logic          combiner_busy;
  logic          symbol_sent;
  logic          symbol_dropped;
  logic          late_contribution;

  // registers
  logic              dispatch_enable;
  logic              hit_enable;
  logic [8:0]        finger_limit;
  logic [3:0]        kf;
  logic [3:0]        kr;
  logic [3:0]        kcp;
  logic [3:0]        kci;
  logic [15:0]       lock_threshold;
  logic [3:0]        lock_initial;
  logic [14:0]       pn_i_seed;
  logic [14:0]       pn_q_seed;
  logic [41:0]       long_seed;
  logic [9:0]        long_mask_hi;
  logic [5:0]        user_read_id;
  logic [5:0]        user_read_walsh;
  logic [31:0]       user_read_mask;
  logic              command_valid;
  logic [7:0]        command_slot;
  logic [1:0]        command;

  // ---------------------------------------------------------------------------
  // Unit clock gates
  // ---------------------------------------------------------------------------

  logic loop_clk;
  logic combiner_clk;
  logic path_clk;
  logic crossbar_clk;
  logic path_event;
  logic path_other_event;
  logic [1:0] path_event_delay;
  logic path_enable;
  logic path_ran;
  logic hit_in_progress;
  logic [1:0] crossbar_delay;
  logic crossbar_enable;

  // The path manager and the scheduler register what follows from an event
  // (user flags, counts, frees) one or two cycles later, so their gate stays
  // open for two cycles after the last event. Every context write opens it
  // too, because the scheduler must see each write at an edge of its own.
  // A searcher hit needs no term of its own: the path manager takes it in
  // registers on the free clock, and srch_ready stays low from the transfer
  // until the hit has been started, which holds the gate open meanwhile.
  assign path_other_event = link_restart
                   || command_valid
                   || writeback_valid
                   || (|assign_valid)
                   || start_req
                   || write_valid
                   || user_start
                   || hit_accepted
                   || hit_refused_limit
                   || hit_refused_busy
                   || lock_loss
                   || state_read_enable;
  assign path_event = path_other_event || pick_valid;

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      path_event_delay <= 2'b00;
    end else begin
      path_event_delay <= {path_event_delay[0], path_event};
    end
  end

  // A pick needs an active slot at the head, so any_active already opens the
  // gate in its cycle. The pick is left out of the enable because it is the
  // latest term of all (the head slot's lookup), and only the delay line
  // takes it.
  assign path_enable = path_other_event || (|path_event_delay) || !srch_ready || any_active;

  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!top_rst_n)
                   pick_valid |-> any_active)
    else $error("path gate: a pick with no active slot");
  /* verilator lint_on SYNCASYNCNET */

  // The path manager judges, places and starts a hit on three gated edges
  // after the transfer, which its free-clock registers take.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!top_rst_n)
                   hit_in_progress |-> path_enable)
    else $error("path gate: a searcher hit is under way at an edge that the gate stops");
  /* verilator lint_on SYNCASYNCNET */

  // The scheduler cannot see its own missing edges, so this flop on the free
  // clock tells it whether the last clk edge was one of its own.
  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      path_ran <= 1'b0;
    end else begin
      path_ran <= path_enable;
    end
  end

  // Read data reaches the crossbar registers two edges after the grant edge.
  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      crossbar_delay <= 2'b00;
    end else begin
      crossbar_delay <= {crossbar_delay[0], |sample_read_valid};
    end
  end

  assign crossbar_enable = (|sample_read_valid) || (|crossbar_delay);

  clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (loop_busy),
    .test_enable (scan_mode),
    .gated_clk   (loop_clk)
  );

  clock_gate u_combiner_gate (
    .clk         (clk),
    .enable      (combiner_busy),
    .test_enable (scan_mode),
    .gated_clk   (combiner_clk)
  );

  clock_gate u_path_gate (
    .clk         (clk),
    .enable      (path_enable),
    .test_enable (scan_mode),
    .gated_clk   (path_clk)
  );

  clock_gate u_crossbar_gate (
    .clk         (clk),
    .enable      (crossbar_enable),
    .test_enable (scan_mode),
    .gated_clk   (crossbar_clk)
  );

  // ---------------------------------------------------------------------------
  // Sample link, FIFO and buffer
  // ---------------------------------------------------------------------------

  sample_link u_sample_link (
    .sl_clk      (sl_clk),
    .sl_rst_n    (link_rst_n),
    .scan_mode   (scan_mode),
    .sl_data     (sl_data),
    .sl_frame    (sl_frame),
    .word_valid  (link_word_valid),
    .word        (link_word),
    .link_up     (link_up),
    .frame_error (frame_error)
  );

  // the FIFO's wait output is not used: the sample buffer measures the wait
  /* verilator lint_off PINCONNECTEMPTY */
  link_fifo u_link_fifo (
    .sl_clk      (sl_clk),
    .sl_rst_n    (link_rst_n),
    .clk         (clk),
    .rst_n       (fifo_rst_n),
    .wr_valid    (link_word_valid),
    .wr_word     (link_word),
    .wr_up       (link_up),
    .rd_valid    (fifo_valid),
    .rd_word     (fifo_word),
    .rd_pop      (fifo_pop),
    .rd_up       (),
    .restart     (link_restart),
    .frame_error (frame_error),
    .rd_new      (fifo_new),
    .wait_unused ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  sample_buffer #(.NUM_ENGINES(NE)) u_sample_buffer (
    .clk             (clk),
    .rst_n           (buffer_rst_n),
    .crossbar_clk    (crossbar_clk),
    .fifo_valid      (fifo_valid),
    .fifo_word       (fifo_word),
    .fifo_pop        (fifo_pop),
    .fifo_new        (fifo_new),
    .link_restart    (link_restart),
    .word_count      (word_count),
    .rd_valid        (sample_read_valid),
    .rd_path         (sample_read_path),
    .rd_word         (sample_read_word),
    .rd_grant        (sample_read_grant),
    .rd_data_valid   (sample_data_valid),
    .rd_data         (sample_data),
    .rd_fault        (sample_fault),
    .fault           (buffer_fault),
    .link_wait_max   (link_wait_max),
    .link_wait_clear (link_wait_clear)
  );

  // ---------------------------------------------------------------------------
  // Finger engines
  // ---------------------------------------------------------------------------

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : gen_engine
    logic engine_clk;
    logic engine_rst_n;

    // on clk, because the engine's own clock is stopped while it is parked
    reset_stage u_engine_reset (
      .clk          (clk),
      .rst_n_in     (rst_n),
      .rst_n_synced (core_rst_n),
      .scan_mode    (scan_mode),
      .rst_n_out    (engine_rst_n)
    );

    // a parked engine is woken by its assignment
    clock_gate u_engine_gate (
      .clk         (clk),
      .enable      (engine_busy[e] || assign_valid[e]),
      .test_enable (scan_mode),
      .gated_clk   (engine_clk)
    );

    finger_engine #(.ENGINE_ID(e)) u_engine (
      .clk              (engine_clk),
      .rst_n            (engine_rst_n),
      .busy             (engine_busy[e]),
      .need_finger      (need_finger[e]),
      .assign_valid     (assign_valid[e]),
      .assign_slot      (assign_slot),
      .load_req         (load_req[e]),
      .load_slot        (load_slot[e]),
      .load_grant       (load_grant[e]),
      .ctx_valid        (context_valid[e]),
      .ctx_data         (context_data),
      .store_req        (store_req[e]),
      .store_slot       (store_slot[e]),
      .store_data       (store_data[e]),
      .store_grant      (store_grant[e]),
      .rd_valid         (sample_read_valid[e]),
      .rd_path          (sample_read_path[e]),
      .rd_word          (sample_read_word[e]),
      .rd_grant         (sample_read_grant[e]),
      .rd_data_valid    (sample_data_valid[e]),
      .rd_data          (sample_data[e]),
      .rd_fault         (sample_fault[e]),
      .pn_i_seed        (pn_i_seed),
      .pn_q_seed        (pn_q_seed),
      .long_seed        (long_seed),
      .result_valid     (result_valid[e]),
      .result_ready     (result_ready[e]),
      .result_fault     (result_fault[e]),
      .result_slot      (result_slot[e]),
      .result_user      (result_user[e]),
      .result_symbol    (result_symbol[e]),
      .result_word4     (result_word4[e]),
      .result_word5     (result_word5[e]),
      .early_i          (early_i[e]),
      .early_q          (early_q[e]),
      .prompt_i         (prompt_i[e]),
      .prompt_q         (prompt_q[e]),
      .late_i           (late_i[e]),
      .late_q           (late_q[e]),
      .traffic_i        (traffic_i[e]),
      .traffic_q        (traffic_q[e]),
      .symbol_done      (symbol_done[e])
    );
  end

  // ---------------------------------------------------------------------------
  // Context store, loop unit and combiner
  // ---------------------------------------------------------------------------

  context_store #(.NE(NE)) u_context_store (
    .clk         (clk),
    .rst_n       (context_rst_n),
    .load_req    (load_req),
    .load_slot   (load_slot),
    .load_grant  (load_grant),
    .ctx_valid   (context_valid),
    .ctx_data    (context_data),
    .store_req   (store_req),
    .store_slot  (store_slot),
    .store_data  (store_data),
    .store_grant (store_grant),
    .loop_req    (loop_req),
    .loop_slot   (loop_slot),
    .loop_data   (loop_data),
    .loop_grant  (loop_grant),
    .start_req   (start_req),
    .start_slot  (start_slot),
    .start_data  (start_data),
    .start_grant (start_grant),
    .scan_slot   (scan_slot),
    .scan_pos    (scan_pos),
    .scan_path   (scan_path),
    .write_valid (write_valid),
    .write_slot  (write_slot)
  );

  loop_update #(.NE(NE)) u_loop_update (
    .clk                 (loop_clk),
    .rst_n               (loop_rst_n),
    .busy                (loop_busy),
    .result_valid        (result_valid),
    .result_ready        (result_ready),
    .result_fault        (result_fault),
    .result_slot         (result_slot),
    .result_user         (result_user),
    .result_symbol       (result_symbol),
    .result_word4        (result_word4),
    .result_word5        (result_word5),
    .early_i             (early_i),
    .early_q             (early_q),
    .prompt_i            (prompt_i),
    .prompt_q            (prompt_q),
    .late_i              (late_i),
    .late_q              (late_q),
    .traffic_i           (traffic_i),
    .traffic_q           (traffic_q),
    .kf                  (kf),
    .kr                  (kr),
    .kcp                 (kcp),
    .kci                 (kci),
    .lock_threshold      (lock_threshold),
    .ctx_req             (loop_req),
    .ctx_slot            (loop_slot),
    .ctx_data            (loop_data),
    .ctx_grant           (loop_grant),
    .writeback_valid     (writeback_valid),
    .writeback_slot      (writeback_slot),
    .writeback_lock_lost (writeback_lock_lost),
    .stale_slot          (stale_slot),
    .stale_read          (stale_read),
    .user_start          (user_start),
    .user_start_id       (user_start_id),
    .link_restart        (link_restart),
    .contrib_valid       (contrib_valid),
    .contrib_ready       (contrib_ready),
    .contrib_user        (contrib_user),
    .contrib_symbol      (contrib_symbol),
    .contrib_traffic_i   (contrib_traffic_i),
    .contrib_traffic_q   (contrib_traffic_q),
    .contrib_prompt_i    (contrib_prompt_i),
    .contrib_prompt_q    (contrib_prompt_q)
  );

  combiner u_combiner (
    .clk                  (combiner_clk),
    .free_clk             (clk),
    .rst_n                (combiner_rst_n),
    .busy                 (combiner_busy),
    .contrib_valid        (contrib_valid),
    .contrib_ready        (contrib_ready),
    .contrib_user         (contrib_user),
    .contrib_symbol       (contrib_symbol),
    .contrib_traffic_i    (contrib_traffic_i),
    .contrib_traffic_q    (contrib_traffic_q),
    .contrib_prompt_i     (contrib_prompt_i),
    .contrib_prompt_q     (contrib_prompt_q),
    .user_start           (user_start),
    .user_start_id        (user_start_id),
    .user_start_reference (user_start_reference),
    .user_active          (user_active),
    .link_restart         (link_restart),
    .path0_word_count     (word_count[0]),
    .sym_valid            (sym_valid),
    .sym_data             (sym_data),
    .sym_ready            (sym_ready),
    .symbol_sent          (symbol_sent),
    .symbol_dropped       (symbol_dropped),
    .late_contribution    (late_contribution)
  );

  // ---------------------------------------------------------------------------
  // Path manager and scheduler
  // ---------------------------------------------------------------------------

  // The path manager holds srch_ready low through its own reset and raises it
  // on the first edge after, so the core needs no further up condition here.
  path_manager u_path_manager (
    .clk                  (path_clk),
    .free_clk             (clk),
    .rst_n                (path_rst_n),
    .link_restart         (link_restart),
    .srch_valid           (srch_valid),
    .srch_data            (srch_data),
    .srch_ready           (srch_ready),
    .hit_in_progress      (hit_in_progress),
    .core_up              (1'b1),
    .hit_enable           (hit_enable),
    .finger_limit         (finger_limit),
    .pn_i_seed            (pn_i_seed),
    .pn_q_seed            (pn_q_seed),
    .long_seed            (long_seed),
    .long_mask_hi         (long_mask_hi),
    .lock_initial         (lock_initial),
    .user_read_id         (user_read_id),
    .user_read_walsh      (user_read_walsh),
    .user_read_mask       (user_read_mask),
    .word_count           (word_count),
    .start_req            (start_req),
    .start_slot           (start_slot),
    .start_data           (start_data),
    .start_grant          (start_grant),
    .pick_valid           (pick_valid),
    .pick_slot            (pick_slot),
    .writeback_valid      (writeback_valid),
    .writeback_slot       (writeback_slot),
    .writeback_lock_lost  (writeback_lock_lost),
    .stale_slot           (stale_slot),
    .stale_read           (stale_read),
    .command_valid        (command_valid),
    .command_slot         (command_slot),
    .command              (command),
    .check_slot           (check_slot),
    .check_active         (check_active),
    .head_slot            (head_slot),
    .head_active          (head_active),
    .any_active           (any_active),
    .user_start           (user_start),
    .user_start_id        (user_start_id),
    .user_start_reference (user_start_reference),
    .user_active          (user_active),
    .active_fingers       (active_fingers),
    .state_read           (state_read),
    .state_read_slot      (state_read_slot),
    .state_read_retire    (state_read_retire),
    .state_read_park      (state_read_park),
    .hit_accepted         (hit_accepted),
    .hit_refused_limit    (hit_refused_limit),
    .hit_refused_busy     (hit_refused_busy),
    .lock_loss            (lock_loss)
  );

  finger_scheduler #(.NE(NE)) u_finger_scheduler (
    .clk             (path_clk),
    .rst_n           (scheduler_rst_n),
    .dispatch_enable (dispatch_enable),
    .check_slot      (check_slot),
    .check_active    (check_active),
    .head_slot       (head_slot),
    .head_active     (head_active),
    .word_count      (word_count),
    .clock_ran       (path_ran),
    .scan_slot       (scan_slot),
    .scan_pos        (scan_pos),
    .scan_path       (scan_path),
    .write_valid     (write_valid),
    .write_slot      (write_slot),
    .need_finger     (need_finger),
    .assign_valid    (assign_valid),
    .assign_slot     (assign_slot),
    .pick_valid      (pick_valid),
    .pick_slot       (pick_slot)
  );

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  register_port #(.NE(NE)) u_register_port (
    .reg_clk           (reg_clk),
    .reg_rst_n         (register_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk               (clk),
    .rst_n             (port_rst_n),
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

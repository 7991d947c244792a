// Loop update: carrier and code loops and the lock counter of each finger.
//
// Each engine row (the south engines 0 to NE/2-1 and the north ones above)
// passes its results through a holding register of its own, and the loop takes
// one result at a time from the two rows, round-robin at both levels. The
// update runs in seven steps of about one adder each, then words 4 and 5 are
// written back through the context store. The traffic and prompt sums then go
// to the combiner through a holding register, so the next result can start
// while the combiner is still busy. A finger-symbol that read an overwritten
// buffer word leaves words 4 and 5 as they were and sends no contribution, and
// one whose session ended before it reaches the combiner is dropped here.

module loop_update #(
  parameter int NE = 7
) (
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 busy,

  input  logic [NE-1:0]        result_valid,
  output logic [NE-1:0]        result_ready,
  input  logic [NE-1:0]        result_fault,
  input  logic [NE-1:0][7:0]   result_slot,
  input  logic [NE-1:0][5:0]   result_user,
  input  logic [NE-1:0][7:0]   result_symbol,
  input  logic [NE-1:0][31:0]  result_word4,
  input  logic [NE-1:0][31:0]  result_word5,
  input  logic [NE-1:0][15:0]  early_i,
  input  logic [NE-1:0][15:0]  early_q,
  input  logic [NE-1:0][15:0]  prompt_i,
  input  logic [NE-1:0][15:0]  prompt_q,
  input  logic [NE-1:0][15:0]  late_i,
  input  logic [NE-1:0][15:0]  late_q,
  input  logic [NE-1:0][15:0]  traffic_i,
  input  logic [NE-1:0][15:0]  traffic_q,

  input  logic [3:0]           kf,
  input  logic [3:0]           kr,
  input  logic [3:0]           kcp,
  input  logic [3:0]           kci,
  input  logic [15:0]          lock_threshold,

  output logic                 ctx_req,
  output logic [7:0]           ctx_slot,
  output logic [63:0]          ctx_data,
  input  logic                 ctx_grant,

  output logic                 writeback_valid,
  output logic [7:0]           writeback_slot,
  output logic                 writeback_lock_lost,

  output logic [7:0]           stale_slot,
  input  logic                 stale_read,
  input  logic                 user_start,
  input  logic [5:0]           user_start_id,
  input  logic                 link_restart,

  output logic                 contrib_valid,
  input  logic                 contrib_ready,
  output logic [5:0]           contrib_user,
  output logic [7:0]           contrib_symbol,
  output logic [15:0]          contrib_traffic_i,
  output logic [15:0]          contrib_traffic_q,
  output logic [15:0]          contrib_prompt_i,
  output logic [15:0]          contrib_prompt_q
);

  typedef enum logic [3:0] {
    IDLE,
    OFFER,
    STEP1,
    STEP2,
    STEP3,
    STEP4,
    STEP5,
    STEP6,
    STEP7,
    WRITE,
    HAND
  } step_t;

  // Result fields that the loop reads. Bits 31:20 of word 5 (code_step) are
  // recomputed, not read, so they stop at the port.
  localparam int SOUTH = NE / 2;
  localparam int RESULT_BITS = 1 + 8 + 6 + 8 + 32 + 20 + 8 * 16;

  step_t                state;

  // Row stages
  logic [NE-1:0][RESULT_BITS-1:0] engine_result;
  logic [1:0]           row_held;
  logic [1:0]           row_filling;
  logic [1:0][RESULT_BITS-1:0] row_result;

  // Row choice
  logic [1:0]           priority_mask;
  logic [1:0]           row_pending;
  logic [1:0]           upper_pending;
  logic [1:0]           candidates;
  logic [1:0]           choice;
  logic [1:0]           row_take;
  logic [RESULT_BITS-1:0] selected;

  // Selected result
  logic                 fault;
  logic [7:0]           slot;
  logic [5:0]           user;
  logic [7:0]           symbol;
  logic [15:0]          early_in_phase;
  logic [15:0]          early_quadrature;
  logic [15:0]          prompt_in_phase;
  logic [15:0]          prompt_quadrature;
  logic [15:0]          late_in_phase;
  logic [15:0]          late_quadrature;
  logic [15:0]          traffic_in_phase;
  logic [15:0]          traffic_quadrature;
  logic [31:0]          word4;
  logic [19:0]          word5;

  // Captured result
  logic                 fault_q;
  logic [7:0]           slot_q;
  logic [5:0]           user_q;
  logic [7:0]           symbol_q;
  logic [15:0]          early_i_q;
  logic [15:0]          early_q_q;
  logic [15:0]          prompt_i_q;
  logic [15:0]          prompt_q_q;
  logic [15:0]          late_i_q;
  logic [15:0]          late_q_q;
  logic [15:0]          traffic_i_q;
  logic [15:0]          traffic_q_q;
  logic signed [15:0]   frequency;
  logic signed [15:0]   rate;
  logic signed [15:0]   code_rate;
  logic [3:0]           lock;
  logic [3:0]           kf_q;
  logic [3:0]           kr_q;
  logic [3:0]           kcp_q;
  logic [3:0]           kci_q;
  logic [15:0]          threshold_q;

  // Loop arithmetic
  logic [16:0]          magnitude_early;
  logic [16:0]          magnitude_late;
  logic [16:0]          magnitude_prompt;
  logic signed [16:0]   carrier_error;
  logic signed [17:0]   code_error;
  logic signed [16:0]   carrier_for_rate;
  logic signed [16:0]   carrier_for_frequency;
  logic                 lock_hold;
  logic signed [17:0]   rate_sum;
  logic signed [17:0]   code_integral;
  logic signed [17:0]   code_proportional;
  logic [3:0]           lock_next;
  logic signed [15:0]   rate_next;
  logic signed [18:0]   code_rate_sum;
  logic signed [18:0]   frequency_sum;
  logic signed [15:0]   code_rate_next;
  logic signed [15:0]   frequency_next;
  logic signed [18:0]   code_step_sum;
  logic [11:0]          code_step_next;

  logic                 write_done;
  logic                 load_contribution;
  logic                 contribution_void;
  logic                 void_now;
  logic                 contrib_discard;

  function automatic logic [15:0] saturate16(input logic [18:0] value);
    if (value[18:15] == 4'b0000 || value[18:15] == 4'b1111) begin
      saturate16 = value[15:0];
    end else if (value[18]) begin
      saturate16 = 16'h8000;
    end else begin
      saturate16 = 16'h7FFF;
    end
  endfunction

  function automatic logic [11:0] saturate12(input logic [18:0] value);
    if (value[18:11] == 8'h00 || value[18:11] == 8'hFF) begin
      saturate12 = value[11:0];
    end else if (value[18]) begin
      saturate12 = 12'h800;
    end else begin
      saturate12 = 12'h7FF;
    end
  endfunction

  assign busy = (state != IDLE) | writeback_valid | contrib_valid | (result_valid != '0) | (row_held != '0);

  // Packed results
  always_comb begin
    for (int e = 0; e < NE; e++) begin
      engine_result[e] = {result_fault[e], result_slot[e], result_user[e], result_symbol[e],
                          result_word4[e], result_word5[e][19:0],
                          early_i[e], early_q[e], prompt_i[e], prompt_q[e],
                          late_i[e], late_q[e], traffic_i[e], traffic_q[e]};
    end
  end

  // Row stages
  // A row offers result_ready from a register to its round-robin winner, whose
  // valid is held until the transfer, while the row's holding register is empty
  // or being taken by the loop. The register loads in the offer cycle. With an
  // odd NE the north row has the extra engine.
  for (genvar row = 0; row < 2; row++) begin : gen_row
    localparam int FIRST = (row == 0) ? 0 : SOUTH;
    localparam int COUNT = (row == 0) ? SOUTH : NE - SOUTH;

    logic [COUNT-1:0]       valid;
    logic [COUNT-1:0]       row_mask;
    logic [COUNT-1:0]       upper_valid;
    logic [COUNT-1:0]       row_candidates;
    logic [COUNT-1:0]       row_choice;
    logic [COUNT-1:0]       offer;
    logic [RESULT_BITS-1:0] steered;
    logic                   free;

    assign valid = result_valid[FIRST +: COUNT];
    assign result_ready[FIRST +: COUNT] = offer;
    assign row_filling[row] = offer != '0;
    assign free = !row_filling[row] && (!row_held[row] || row_take[row]);

    always_comb begin
      upper_valid = valid & row_mask;
      row_candidates = (upper_valid != '0) ? upper_valid : valid;
      row_choice = row_candidates & (~row_candidates + 1'b1);
    end

    always_comb begin
      steered = '0;
      for (int k = 0; k < COUNT; k++) begin
        steered = steered | (engine_result[FIRST + k] & {RESULT_BITS{offer[k]}});
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        offer <= '0;
        row_mask <= '1;
        row_held[row] <= 1'b0;
      end else begin
        offer <= (free && valid != '0) ? row_choice : '0;
        if (row_filling[row]) begin
          row_mask <= ~((offer << 1) - 1'b1);
        end
        row_held[row] <= row_filling[row] || (row_held[row] && !row_take[row]);
      end
    end

    always_ff @(posedge clk) begin
      if (row_filling[row]) begin
        row_result[row] <= steered;
      end
    end
  end

  // Round-robin choice between the rows
  // A row that is loading its register in this cycle already counts, because
  // the loop reads the register only in the next one.
  always_comb begin
    row_pending = row_held | row_filling;
    upper_pending = row_pending & priority_mask;
    candidates = (upper_pending != '0) ? upper_pending : row_pending;
    choice = candidates & (~candidates + 1'b1);
  end

  // Result steering
  always_comb begin
    selected = '0;
    for (int row = 0; row < 2; row++) begin
      selected = selected | (row_result[row] & {RESULT_BITS{row_take[row]}});
    end
    {fault, slot, user, symbol, word4, word5,
     early_in_phase, early_quadrature, prompt_in_phase, prompt_quadrature,
     late_in_phase, late_quadrature, traffic_in_phase, traffic_quadrature} = selected;
  end

  // Sequence
  // row_take is set only in OFFER, when the chosen row's register is read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      row_take <= '0;
      priority_mask <= '1;
    end else begin
      case (state)
        IDLE: begin
          if (row_pending != '0) begin
            row_take <= choice;
            state <= OFFER;
          end
        end
        OFFER: begin
          row_take <= '0;
          priority_mask <= ~((row_take << 1) - 1'b1);
          state <= STEP1;
        end
        STEP1: state <= STEP2;
        STEP2: state <= STEP3;
        STEP3: state <= STEP4;
        STEP4: state <= STEP5;
        STEP5: state <= STEP6;
        STEP6: state <= STEP7;
        STEP7: state <= WRITE;
        WRITE: begin
          if (write_done) begin
            state <= load_contribution ? IDLE : HAND;
          end
        end
        HAND: begin
          if (load_contribution) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Capture, with the gains of this cycle
  always_ff @(posedge clk) begin
    if (state == OFFER) begin
      fault_q <= fault;
      slot_q <= slot;
      user_q <= user;
      symbol_q <= symbol;
      early_i_q <= early_in_phase;
      early_q_q <= early_quadrature;
      prompt_i_q <= prompt_in_phase;
      prompt_q_q <= prompt_quadrature;
      late_i_q <= late_in_phase;
      late_q_q <= late_quadrature;
      traffic_i_q <= traffic_in_phase;
      traffic_q_q <= traffic_quadrature;
      frequency <= word4[15:0];
      rate <= word4[31:16];
      code_rate <= word5[15:0];
      lock <= word5[19:16];
      kf_q <= kf;
      kr_q <= kr;
      kcp_q <= kcp;
      kci_q <= kci;
      threshold_q <= lock_threshold;
    end
  end

  // Step 1: magnitudes and carrier error
  // |a| + |b| is formed as (a ^ sa) + (b ^ sb) + sa + sb in one adder.
  always_ff @(posedge clk) begin
    if (state == STEP1) begin
      magnitude_early <= {1'b0, early_i_q ^ {16{early_i_q[15]}}}
                       + {1'b0, early_q_q ^ {16{early_q_q[15]}}}
                       + {16'd0, early_i_q[15]}
                       + {16'd0, early_q_q[15]};
      magnitude_late <= {1'b0, late_i_q ^ {16{late_i_q[15]}}}
                      + {1'b0, late_q_q ^ {16{late_q_q[15]}}}
                      + {16'd0, late_i_q[15]}
                      + {16'd0, late_q_q[15]};
      magnitude_prompt <= {1'b0, prompt_i_q ^ {16{prompt_i_q[15]}}}
                        + {1'b0, prompt_q_q ^ {16{prompt_q_q[15]}}}
                        + {16'd0, prompt_i_q[15]}
                        + {16'd0, prompt_q_q[15]};
      carrier_error <= ({prompt_q_q[15], prompt_q_q} ^ {17{prompt_i_q[15]}})
                     + {16'd0, prompt_i_q[15]};
    end
  end

  // Step 2: code error, carrier gains, lock test
  always_ff @(posedge clk) begin
    if (state == STEP2) begin
      code_error <= {1'b0, magnitude_early} - {1'b0, magnitude_late};
      carrier_for_rate <= carrier_error >>> kr_q;
      carrier_for_frequency <= carrier_error >>> kf_q;
      lock_hold <= (magnitude_prompt >= {1'b0, threshold_q});
    end
  end

  // Step 3: rate sum, code gains, lock counter
  always_ff @(posedge clk) begin
    if (state == STEP3) begin
      rate_sum <= {{2{rate[15]}}, rate} + {carrier_for_rate[16], carrier_for_rate};
      code_integral <= code_error >>> kci_q;
      code_proportional <= code_error >>> kcp_q;
      if (lock_hold) begin
        lock_next <= (lock == 4'd15) ? 4'd15 : lock + 4'd1;
      end else begin
        lock_next <= (lock == 4'd0) ? 4'd0 : lock - 4'd1;
      end
    end
  end

  // Step 4: new rate, code integrator sum
  always_ff @(posedge clk) begin
    if (state == STEP4) begin
      rate_next <= saturate16({rate_sum[17], rate_sum});
      code_rate_sum <= {{3{code_rate[15]}}, code_rate} - {code_integral[17], code_integral};
    end
  end

  // Step 5: frequency sum, new code integrator
  always_ff @(posedge clk) begin
    if (state == STEP5) begin
      frequency_sum <= {{3{frequency[15]}}, frequency}
                     + {{11{rate_next[15]}}, rate_next[15:8]}
                     + {{2{carrier_for_frequency[16]}}, carrier_for_frequency};
      code_rate_next <= saturate16(code_rate_sum);
    end
  end

  // Step 6: new frequency, code step sum
  always_ff @(posedge clk) begin
    if (state == STEP6) begin
      frequency_next <= saturate16(frequency_sum);
      code_step_sum <= {{7{code_rate_next[15]}}, code_rate_next[15:4]}
                     - {code_proportional[17], code_proportional};
    end
  end

  // Step 7: new code step
  // The other new words stay in their step registers until the grant, because
  // the next result is taken only after it.
  always_ff @(posedge clk) begin
    if (state == STEP7) begin
      code_step_next <= saturate12(code_step_sum);
    end
  end

  assign ctx_data = {code_step_next, lock_next, code_rate_next, rate_next, frequency_next};

  // Write-back request
  // A faulted symbol writes nothing, so the loops and the lock counter keep
  // their values, and its write-back only hands the slot back.
  assign write_done = ctx_grant || fault_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_req <= 1'b0;
      ctx_slot <= '0;
    end else begin
      if (state == STEP7) begin
        ctx_req <= !fault_q;
        ctx_slot <= slot_q;
      end else if (ctx_grant) begin
        ctx_req <= 1'b0;
      end
    end
  end

  // Write-back report
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
      writeback_slot <= '0;
      writeback_lock_lost <= 1'b0;
    end else begin
      writeback_valid <= (state == WRITE) & write_done;
      if (state == WRITE && write_done) begin
        writeback_slot <= slot_q;
        writeback_lock_lost <= (lock_next == 4'd0) && !fault_q;
      end
    end
  end

  // Session check
  // A contribution is void if its finger-symbol faulted, if its slot was in
  // flight at a link restart (stale_read, which answers for the slot one edge
  // late, hence not in STEP1), or if its user starts a new session before the
  // combiner has taken it. Each later restart or user start voids it too, up
  // to the output register.
  assign stale_slot = slot_q;
  assign void_now = contribution_void || link_restart || (user_start && user_q == user_start_id);
  assign contrib_discard = link_restart || (user_start && contrib_user == user_start_id);

  always_ff @(posedge clk) begin
    if (state == OFFER) begin
      contribution_void <= fault;
    end else begin
      contribution_void <= void_now || (stale_read && state != STEP1);
    end
  end

  // Contribution to the combiner
  assign load_contribution = ((state == WRITE && write_done) || state == HAND)
                           && (!contrib_valid || contrib_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      contrib_valid <= 1'b0;
      contrib_user <= '0;
      contrib_symbol <= '0;
      contrib_traffic_i <= '0;
      contrib_traffic_q <= '0;
      contrib_prompt_i <= '0;
      contrib_prompt_q <= '0;
    end else begin
      if (contrib_valid && (contrib_ready || contrib_discard)) begin
        contrib_valid <= 1'b0;
      end
      if (load_contribution) begin
        contrib_valid <= !void_now;
        contrib_user <= user_q;
        contrib_symbol <= symbol_q;
        contrib_traffic_i <= traffic_i_q;
        contrib_traffic_q <= traffic_q_q;
        contrib_prompt_i <= prompt_i_q;
        contrib_prompt_q <= prompt_q_q;
      end
    end
  end

endmodule

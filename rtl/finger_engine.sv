// Finger engine: despreads one finger-symbol after another from the sample buffer.
// The next finger's context is loaded into a shadow register while the current
// one runs, so its read requests start in the cycle after the last grant of
// the current one. Buffer words stream through interpolation, derotation and
// despreading into the early, prompt, late and traffic sums. When a finger is
// done, its words 0 to 3 are stored first and the sums are then offered to the
// loop unit.
module finger_engine #(
  parameter int ENGINE_ID = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         busy,

  output logic         need_finger,
  input  logic         assign_valid,
  input  logic [7:0]   assign_slot,

  output logic         load_req,
  output logic [7:0]   load_slot,
  input  logic         load_grant,
  input  logic         ctx_valid,
  input  logic [255:0] ctx_data,
  output logic         store_req,
  output logic [7:0]   store_slot,
  output logic [127:0] store_data,
  input  logic         store_grant,

  output logic         rd_valid,
  output logic [1:0]   rd_path,
  output logic [10:0]  rd_word,
  input  logic         rd_grant,
  input  logic         rd_data_valid,
  input  logic [31:0]  rd_data,
  input  logic         rd_fault,

  input  logic [14:0]  pn_i_seed,
  input  logic [14:0]  pn_q_seed,
  input  logic [41:0]  long_seed,

  output logic         result_valid,
  input  logic         result_ready,
  output logic         result_fault,
  output logic [7:0]   result_slot,
  output logic [5:0]   result_user,
  output logic [7:0]   result_symbol,
  output logic [31:0]  result_word4,
  output logic [31:0]  result_word5,
  output logic [15:0]  early_i,
  output logic [15:0]  early_q,
  output logic [15:0]  prompt_i,
  output logic [15:0]  prompt_q,
  output logic [15:0]  late_i,
  output logic [15:0]  late_q,
  output logic [15:0]  traffic_i,
  output logic [15:0]  traffic_q,
  output logic         symbol_done
);

  logic start;
  logic take;
  logic handoff;
  logic [1:0] fingers;

  // shadow handshake
  // The states are one-hot so that need_finger and load_req come from flops.
  // A started finger keeps the shadow until its first sample leaves the table
  // stage, where the code generator and the finger record take the last
  // shadow fields.
  logic shadow_loading;
  logic shadow_full;
  logic shadow_started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      need_finger <= 1'b1;
      load_req <= 1'b0;
      load_slot <= 8'd0;
      shadow_loading <= 1'b0;
      shadow_full <= 1'b0;
      shadow_started <= 1'b0;
    end else begin
      if (need_finger && assign_valid) begin
        need_finger <= 1'b0;
        load_req <= 1'b1;
        load_slot <= assign_slot;
      end
      if (load_req && load_grant) begin
        load_req <= 1'b0;
        shadow_loading <= 1'b1;
      end
      if (shadow_loading && ctx_valid) begin
        shadow_loading <= 1'b0;
        shadow_full <= 1'b1;
      end
      if (start) begin
        shadow_full <= 1'b0;
        shadow_started <= 1'b1;
      end
      if (shadow_started && take) begin
        shadow_started <= 1'b0;
        need_finger <= 1'b1;
      end
    end
  end

  // shadow register
  logic [11:0] shadow_fraction;
  logic [11:0] shadow_position;
  logic [7:0]  shadow_symbol;
  logic [15:0] shadow_phase;
  logic [14:0] shadow_pn_i;
  logic [14:0] shadow_pn_q;
  logic [41:0] shadow_long;
  logic [31:0] shadow_word4;
  logic [31:0] shadow_word5;
  logic [5:0]  shadow_user;
  logic [1:0]  shadow_path;
  logic [5:0]  shadow_walsh;
  logic [41:0] shadow_mask;

  always_ff @(posedge clk) begin
    if (shadow_loading && ctx_valid) begin
      shadow_fraction <= ctx_data[11:0];
      shadow_position <= ctx_data[23:12];
      shadow_symbol <= ctx_data[31:24];
      shadow_phase <= ctx_data[47:32];
      shadow_pn_i <= ctx_data[62:48];
      shadow_pn_q <= ctx_data[78:64];
      shadow_long <= {ctx_data[88:79], ctx_data[127:96]};
      shadow_word4 <= ctx_data[159:128];
      shadow_word5 <= ctx_data[191:160];
      shadow_user <= ctx_data[197:192];
      shadow_path <= ctx_data[201:200];
      shadow_walsh <= ctx_data[207:202];
      shadow_mask <= {ctx_data[217:208], ctx_data[255:224]};
    end
  end

  // The finger field and the bits that no field names are not needed.
  logic unused_context;
  assign unused_context = ^{ctx_data[63], ctx_data[95:89], ctx_data[199:198], ctx_data[223:218]};

  // read requests
  logic start_possible;
  logic fingers_full;
  logic data_expected;
  logic data_odd;
  logic data_sample;
  logic data_first;
  logic data_last;

  // At most two fingers lie between start and hand-off, one in the result
  // register and one in the pipeline. A third waits, so a finished finger
  // whose result register is still taken can hold its sums and code states.
  assign fingers_full = fingers == 2'd2;
  assign start_possible = shadow_full & ~fingers_full;

  finger_engine_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .start_possible(start_possible),
    .start(start),
    .start_position(shadow_position),
    .start_path(shadow_path),
    .rd_valid(rd_valid),
    .rd_path(rd_path),
    .rd_word(rd_word),
    .rd_grant(rd_grant),
    .data_expected(data_expected),
    .data_odd(data_odd),
    .data_sample(data_sample),
    .data_first(data_first),
    .data_last(data_last)
  );

  // datapath
  logic              sample_valid;
  logic              sample_first;
  logic              sample_last;
  logic signed [7:0] sample_i;
  logic signed [7:0] sample_q;

  finger_engine_interpolator u_interpolator (
    .clk(clk),
    .rst_n(rst_n),
    .word_valid(rd_data_valid),
    .word(rd_data),
    .word_odd(data_odd),
    .word_sample(data_sample),
    .word_first(data_first),
    .word_last(data_last),
    .fraction(shadow_fraction[11:8]),
    .sample_valid(sample_valid),
    .sample_first(sample_first),
    .sample_last(sample_last),
    .sample_i(sample_i),
    .sample_q(sample_q)
  );

  logic              table_valid;
  logic              table_first;
  logic              product_valid;
  logic              product_first;
  logic              product_last;
  logic              rotated_valid;
  logic              rotated_first;
  logic              rotated_last;
  logic signed [8:0] rotated_i;
  logic signed [8:0] rotated_q;

  finger_engine_derotator u_derotator (
    .clk(clk),
    .rst_n(rst_n),
    .sample_valid(sample_valid),
    .sample_first(sample_first),
    .sample_last(sample_last),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .phase(shadow_phase),
    .frequency(shadow_word4[15:0]),
    .table_valid(table_valid),
    .table_first(table_first),
    .product_valid(product_valid),
    .product_first(product_first),
    .product_last(product_last),
    .rotated_valid(rotated_valid),
    .rotated_first(rotated_first),
    .rotated_last(rotated_last),
    .rotated_i(rotated_i),
    .rotated_q(rotated_q)
  );

  assign take = table_valid & table_first;

  logic        sign_a_i;
  logic        sign_a_q;
  logic        sign_b_i;
  logic        sign_b_q;
  logic        sample_odd;
  logic [14:0] final_pn_i;
  logic [14:0] final_pn_q;
  logic [41:0] final_long;

  // Local copy of the seeds
  // The seeds come from the register file across the die, so they are
  // registered beside the engine to give that wire a cycle of its own.
  logic [14:0] seed_pn_i;
  logic [14:0] seed_pn_q;
  logic [41:0] seed_long;

  always_ff @(posedge clk) begin
    seed_pn_i <= pn_i_seed;
    seed_pn_q <= pn_q_seed;
    seed_long <= long_seed;
  end

  finger_engine_code_generator u_code_generator (
    .clk(clk),
    .load(take),
    .frame_start(shadow_symbol[1:0] == 2'd0),
    .start_pn_i(shadow_pn_i),
    .start_pn_q(shadow_pn_q),
    .start_long(shadow_long),
    .start_mask(shadow_mask),
    .start_walsh(shadow_walsh),
    .pn_i_seed(seed_pn_i),
    .pn_q_seed(seed_pn_q),
    .long_seed(seed_long),
    .sample_valid(product_valid),
    .sample_first(product_first),
    .sign_a_i(sign_a_i),
    .sign_a_q(sign_a_q),
    .sign_b_i(sign_b_i),
    .sign_b_q(sign_b_q),
    .sample_odd(sample_odd),
    .pn_i(final_pn_i),
    .pn_q(final_pn_q),
    .long_state(final_long)
  );

  logic        sums_done;
  logic [15:0] sum_early_i;
  logic [15:0] sum_early_q;
  logic [15:0] sum_prompt_i;
  logic [15:0] sum_prompt_q;
  logic [15:0] sum_late_i;
  logic [15:0] sum_late_q;
  logic [15:0] sum_traffic_i;
  logic [15:0] sum_traffic_q;

  finger_engine_accumulator u_accumulator (
    .clk(clk),
    .rst_n(rst_n),
    .rotated_valid(rotated_valid),
    .rotated_first(rotated_first),
    .rotated_last(rotated_last),
    .rotated_i(rotated_i),
    .rotated_q(rotated_q),
    .sign_a_i(sign_a_i),
    .sign_a_q(sign_a_q),
    .sign_b_i(sign_b_i),
    .sign_b_q(sign_b_q),
    .sample_odd(sample_odd),
    .sums_done(sums_done),
    .early_i(sum_early_i),
    .early_q(sum_early_q),
    .prompt_i(sum_prompt_i),
    .prompt_q(sum_prompt_q),
    .late_i(sum_late_i),
    .late_q(sum_late_q),
    .traffic_i(sum_traffic_i),
    .traffic_q(sum_traffic_q)
  );

  // finger record
  // Taken from the shadow with the finger's first sample. The next position
  // and phase are formed here rather than at the store.
  logic [7:0]  record_slot;
  logic [5:0]  record_user;
  logic [7:0]  record_symbol;
  logic [23:0] record_position;
  logic [15:0] record_phase;
  logic [31:0] record_word4;
  logic [31:0] record_word5;
  logic [11:0] code_step;

  assign code_step = shadow_word5[31:20];

  always_ff @(posedge clk) begin
    if (take) begin
      record_slot <= load_slot;
      record_user <= shadow_user;
      record_symbol <= shadow_symbol;
      record_position <= {shadow_position, shadow_fraction} + 24'h100000 + {{12{code_step[11]}}, code_step};
      record_phase <= shadow_phase + {shadow_word4[8:0], 7'd0};
      record_word4 <= shadow_word4;
      record_word5 <= shadow_word5;
    end
  end

  // buffer faults
  // A fault flag comes with each word. The words of one finger follow each
  // other without a gap, so the flags are gathered up to the finger's last
  // word and then held until its code states are captured, which is always
  // before the next finger's last word.
  logic words_faulted;
  logic read_faulted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_faulted <= 1'b0;
      read_faulted <= 1'b0;
    end else if (rd_data_valid) begin
      words_faulted <= !data_last && (words_faulted || rd_fault);
      if (data_last) begin
        read_faulted <= words_faulted || rd_fault;
      end
    end
  end

  // result register
  // The code states are final once y[128] is in the product stage and are
  // taken then, because the next finger may load its own at the same edge. The
  // sums follow when the accumulator is done. If the register still holds the
  // previous finger, both wait: no further finger can start until it is
  // handed off, so the states and sums hold.
  logic code_ready;
  logic code_pending;
  logic sums_pending;
  logic capture_code;
  logic capture_sums;
  logic result_full;
  logic result_sums;

  assign code_ready = product_valid & product_last;
  assign capture_code = (code_ready | code_pending) & ~result_full;
  assign capture_sums = (sums_done | sums_pending) & result_full & ~result_sums;
  assign handoff = result_valid & result_ready;

  // fingers started and not yet handed off, with start applied last because
  // it follows the read grant
  logic [1:0] fingers_after_handoff;
  logic [1:0] fingers_after_start;

  assign fingers_after_handoff = handoff ? fingers - 2'd1 : fingers;
  assign fingers_after_start = handoff ? fingers : fingers + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_pending <= 1'b0;
      sums_pending <= 1'b0;
      result_full <= 1'b0;
      result_sums <= 1'b0;
      store_req <= 1'b0;
      result_valid <= 1'b0;
      symbol_done <= 1'b0;
      fingers <= 2'd0;
      store_slot <= 8'd0;
    end else begin
      code_pending <= (code_ready | code_pending) & ~capture_code;
      sums_pending <= (sums_done | sums_pending) & ~capture_sums;
      symbol_done <= capture_sums;

      if (capture_code) begin
        result_full <= 1'b1;
        store_req <= 1'b1;
        store_slot <= record_slot;
      end else if (store_req && store_grant) begin
        store_req <= 1'b0;
      end

      if (capture_sums) begin
        result_sums <= 1'b1;
      end

      if (handoff) begin
        result_full <= 1'b0;
        result_sums <= 1'b0;
        result_valid <= 1'b0;
      end else if (result_full && result_sums && !store_req) begin
        result_valid <= 1'b1;
      end

      fingers <= start ? fingers_after_start : fingers_after_handoff;
    end
  end

  // stored words 0 to 3
  logic [7:0]  next_symbol;
  logic [23:0] next_position;
  logic [15:0] next_phase;
  logic [14:0] next_pn_i;
  logic [14:0] next_pn_q;
  logic [41:0] next_long;

  assign store_data = {next_long[31:0],
                       7'd0, next_long[41:32], next_pn_q,
                       1'b0, next_pn_i, next_phase,
                       next_symbol, next_position};
  assign result_slot = store_slot;

  always_ff @(posedge clk) begin
    if (capture_code) begin
      next_symbol <= record_symbol + 8'd1;
      next_position <= record_position;
      next_phase <= record_phase;
      next_pn_i <= final_pn_i;
      next_pn_q <= final_pn_q;
      next_long <= final_long;
      result_user <= record_user;
      result_symbol <= record_symbol;
      result_fault <= read_faulted;
      result_word4 <= record_word4;
      result_word5 <= record_word5;
    end
    if (capture_sums) begin
      early_i <= sum_early_i;
      early_q <= sum_early_q;
      prompt_i <= sum_prompt_i;
      prompt_q <= sum_prompt_q;
      late_i <= sum_late_i;
      late_q <= sum_late_q;
      traffic_i <= sum_traffic_i;
      traffic_q <= sum_traffic_q;
    end
  end

  // clock-gate enable
  // The engine stops its clock when it has no finger, not even a load under
  // way. While stopped, need_finger is 1 and the top must open the gate with
  // assign_valid, which then clocks the edge that takes the assignment.
  assign busy = ~need_finger | (fingers != 2'd0);

  // checks
  // The reset only qualifies these assertions, so sampling it here is harmless.
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk) begin
    if (rst_n) begin
      assert (rd_data_valid == data_expected)
        else $error("engine %0d: read data not 3 cycles after its grant", ENGINE_ID);
      assert (!ctx_valid || shadow_loading)
        else $error("engine %0d: context without a granted load", ENGINE_ID);
      assert (!(code_ready && code_pending))
        else $error("engine %0d: two fingers' code states waiting", ENGINE_ID);
    end
  end

endmodule

// Finger engine: short, long and Walsh code signs for each sample.
// The state registers hold the codes of the chip of the sample in the product
// stage. Even samples y[2c] get the signs of chip c for the early sum and
// those of chip c - 1 for the late sum, odd samples y[2c+1] get the prompt
// and traffic signs of chip c, and the states step after every odd sample.
// After y[127] the states are those after the 64 steps, which is what the
// context stores, and they hold until the next finger loads.
module finger_engine_code_generator (
  input  logic        clk,

  input  logic        load,
  input  logic        frame_start,
  input  logic [14:0] start_pn_i,
  input  logic [14:0] start_pn_q,
  input  logic [41:0] start_long,
  input  logic [41:0] start_mask,
  input  logic [5:0]  start_walsh,
  input  logic [14:0] pn_i_seed,
  input  logic [14:0] pn_q_seed,
  input  logic [41:0] long_seed,

  input  logic        sample_valid,
  input  logic        sample_first,

  output logic        sign_a_i,
  output logic        sign_a_q,
  output logic        sign_b_i,
  output logic        sign_b_q,
  output logic        sample_odd,

  output logic [14:0] pn_i,
  output logic [14:0] pn_q,
  output logic [41:0] long_state
);

  // long-code feedback taps: bits 41, 34, 32, 30, 26, 25, 24, 21, 20, 18, 17,
  // 16, 15, 9, 6, 5, 4, 2, 1 and 0
  localparam logic [41:0] LONG_TAPS = 42'h20547378277;

  logic [41:0] mask;
  logic [5:0]  walsh;
  logic [6:0]  sample_count;
  logic [6:0]  sample_index;
  logic        previous_i;
  logic        previous_q;

  assign sample_index = sample_first ? 7'd0 : sample_count;

  // chip signs
  logic long_bit;
  logic walsh_bit;
  logic pilot_i;
  logic pilot_q;

  assign long_bit = ^(long_state & mask);
  assign walsh_bit = ^(walsh & sample_index[6:1]);
  assign pilot_i = pn_i[14] ^ long_bit;
  assign pilot_q = pn_q[14] ^ long_bit;

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      sign_a_i <= pilot_i;
      sign_a_q <= pilot_q;
      sign_b_i <= sample_index[0] ? pilot_i ^ walsh_bit : previous_i;
      sign_b_q <= sample_index[0] ? pilot_q ^ walsh_bit : previous_q;
      sample_odd <= sample_index[0];
      sample_count <= sample_index + 7'd1;
    end
  end

  // code states
  always_ff @(posedge clk) begin
    if (load) begin
      pn_i <= frame_start ? pn_i_seed : start_pn_i;
      pn_q <= frame_start ? pn_q_seed : start_pn_q;
      long_state <= frame_start ? long_seed : start_long;
      mask <= start_mask;
      walsh <= start_walsh;
    end else if (sample_valid && sample_index[0]) begin
      pn_i <= {pn_i[13:0], pn_i[14] ^ pn_i[12] ^ pn_i[8] ^ pn_i[7] ^ pn_i[6] ^ pn_i[4]};
      pn_q <= {pn_q[13:0], pn_q[14] ^ pn_q[11] ^ pn_q[10] ^ pn_q[9] ^ pn_q[5] ^ pn_q[4] ^ pn_q[3] ^ pn_q[2]};
      long_state <= {long_state[40:0], ^(long_state & LONG_TAPS)};
      previous_i <= pilot_i;
      previous_q <= pilot_q;
    end
  end

endmodule

// Finger engine: despreading and the early, prompt, late and traffic sums.
module finger_engine_accumulator (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              rotated_valid,
  input  logic              rotated_first,
  input  logic              rotated_last,
  input  logic signed [8:0] rotated_i,
  input  logic signed [8:0] rotated_q,
  input  logic              sign_a_i,
  input  logic              sign_a_q,
  input  logic              sign_b_i,
  input  logic              sign_b_q,
  input  logic              sample_odd,

  output logic              sums_done,
  output logic [15:0]       early_i,
  output logic [15:0]       early_q,
  output logic [15:0]       prompt_i,
  output logic [15:0]       prompt_q,
  output logic [15:0]       late_i,
  output logic [15:0]       late_q,
  output logic [15:0]       traffic_i,
  output logic [15:0]       traffic_q
);

  // (+-first) + (+-second), one sign bit each
  function automatic logic [9:0] signed_sum(input logic [8:0] first_part,
                                            input logic       first_negative,
                                            input logic [8:0] second_part,
                                            input logic       second_negative);
    logic [9:0] first_term;
    logic [9:0] second_term;
    first_term = {first_part[8], first_part};
    second_term = {second_part[8], second_part};
    if (first_negative) begin
      first_term = -first_term;
    end
    if (second_negative) begin
      second_term = -second_term;
    end
    return first_term + second_term;
  endfunction

  logic valid;
  logic first;
  logic last;
  logic odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      first <= 1'b0;
      last <= 1'b0;
      sums_done <= 1'b0;
    end else begin
      valid <= rotated_valid;
      first <= rotated_valid & rotated_first;
      last <= rotated_valid & rotated_last;
      sums_done <= valid & last;
    end
  end

  // despread terms
  // Term a is the early (even sample) or prompt (odd sample) pilot, term b the
  // late pilot or the traffic.
  logic [9:0] term_a_i;
  logic [9:0] term_a_q;
  logic [9:0] term_b_i;
  logic [9:0] term_b_q;

  always_ff @(posedge clk) begin
    if (rotated_valid) begin
      term_a_i <= signed_sum(rotated_i, sign_a_i, rotated_q, sign_a_q);
      term_a_q <= signed_sum(rotated_q, sign_a_i, rotated_i, ~sign_a_q);
      term_b_i <= signed_sum(rotated_i, sign_b_i, rotated_q, sign_b_q);
      term_b_q <= signed_sum(rotated_q, sign_b_i, rotated_i, ~sign_b_q);
      odd <= sample_odd;
    end
  end

  // sums
  // y[0] starts the early sum and has no late term; y[128] has no early term.
  logic [15:0] wide_a_i;
  logic [15:0] wide_a_q;
  logic [15:0] wide_b_i;
  logic [15:0] wide_b_q;

  assign wide_a_i = {{6{term_a_i[9]}}, term_a_i};
  assign wide_a_q = {{6{term_a_q[9]}}, term_a_q};
  assign wide_b_i = {{6{term_b_i[9]}}, term_b_i};
  assign wide_b_q = {{6{term_b_q[9]}}, term_b_q};

  always_ff @(posedge clk) begin
    if (valid) begin
      if (first) begin
        early_i <= wide_a_i;
        early_q <= wide_a_q;
        late_i <= 16'd0;
        late_q <= 16'd0;
        prompt_i <= 16'd0;
        prompt_q <= 16'd0;
        traffic_i <= 16'd0;
        traffic_q <= 16'd0;
      end else if (odd) begin
        prompt_i <= prompt_i + wide_a_i;
        prompt_q <= prompt_q + wide_a_q;
        traffic_i <= traffic_i + wide_b_i;
        traffic_q <= traffic_q + wide_b_q;
      end else begin
        late_i <= late_i + wide_b_i;
        late_q <= late_q + wide_b_q;
        if (!last) begin
          early_i <= early_i + wide_a_i;
          early_q <= early_q + wide_a_q;
        end
      end
    end
  end

endmodule

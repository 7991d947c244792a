// Finger engine: pairs samples out of buffer words and interpolates to the code phase.
module finger_engine_interpolator (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              word_valid,
  input  logic [31:0]       word,
  input  logic              word_odd,
  input  logic              word_sample,
  input  logic              word_first,
  input  logic              word_last,
  input  logic [3:0]        fraction,

  output logic              sample_valid,
  output logic              sample_first,
  output logic              sample_last,
  output logic signed [7:0] sample_i,
  output logic signed [7:0] sample_q
);

  logic [3:1] valid;
  logic [3:1] first;
  logic [3:1] last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 3'd0;
      first <= 3'd0;
      last <= 3'd0;
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_last <= 1'b0;
    end else begin
      valid <= {valid[2:1], word_valid & word_sample};
      first <= {first[2:1], word_valid & word_first};
      last <= {last[2:1], word_valid & word_last};
      sample_valid <= valid[3];
      sample_first <= first[3];
      sample_last <= last[3];
    end
  end

  // pairing
  // An odd position pairs the upper sample of the previous word with the
  // lower sample of this one, so the upper half of every word is kept.
  logic [15:0] upper_held;
  logic [15:0] pair_early;
  logic [15:0] pair_late;

  always_ff @(posedge clk) begin
    if (word_valid) begin
      upper_held <= word[31:16];
      pair_early <= word_odd ? upper_held : word[15:0];
      pair_late <= word_odd ? word[15:0] : word[31:16];
    end
  end

  // slope between the pair
  logic [7:0] base_i2;
  logic [7:0] base_q2;
  logic [8:0] slope_i2;
  logic [8:0] slope_q2;
  logic [3:0] fraction_held;

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      base_i2 <= pair_early[7:0];
      base_q2 <= pair_early[15:8];
      slope_i2 <= {pair_late[7], pair_late[7:0]} - {pair_early[7], pair_early[7:0]};
      slope_q2 <= {pair_late[15], pair_late[15:8]} - {pair_early[15], pair_early[15:8]};
    end
    if (valid[1] && first[1]) begin
      fraction_held <= fraction;
    end
  end

  // slope times fraction
  // Only bits 11:4 of the product reach the 8-bit result, so the product is
  // formed modulo 4096 and its low bits are dropped.
  logic [7:0] base_i3;
  logic [7:0] base_q3;
  logic [7:0] step_i3;
  logic [7:0] step_q3;

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      base_i3 <= base_i2;
      base_q3 <= base_q2;
      step_i3 <= 8'(({{3{slope_i2[8]}}, slope_i2} * {8'd0, fraction_held}) >> 4);
      step_q3 <= 8'(({{3{slope_q2[8]}}, slope_q2} * {8'd0, fraction_held}) >> 4);
    end
  end

  // interpolated sample
  always_ff @(posedge clk) begin
    if (valid[3]) begin
      sample_i <= base_i3 + step_i3;
      sample_q <= base_q3 + step_q3;
    end
  end

endmodule

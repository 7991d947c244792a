// Finger engine: carrier NCO and derotation of the interpolated samples.
module finger_engine_derotator (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              sample_valid,
  input  logic              sample_first,
  input  logic              sample_last,
  input  logic signed [7:0] sample_i,
  input  logic signed [7:0] sample_q,
  input  logic [15:0]       phase,
  input  logic [15:0]       frequency,

  output logic              table_valid,
  output logic              table_first,
  output logic              product_valid,
  output logic              product_first,
  output logic              product_last,

  output logic              rotated_valid,
  output logic              rotated_first,
  output logic              rotated_last,
  output logic signed [8:0] rotated_i,
  output logic signed [8:0] rotated_q
);

  logic table_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
      table_first <= 1'b0;
      table_last <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      rotated_valid <= 1'b0;
      rotated_first <= 1'b0;
      rotated_last <= 1'b0;
    end else begin
      table_valid <= sample_valid;
      table_first <= sample_valid & sample_first;
      table_last <= sample_valid & sample_last;
      product_valid <= table_valid;
      product_first <= table_first;
      product_last <= table_last;
      rotated_valid <= product_valid;
      rotated_first <= product_first;
      rotated_last <= product_last;
    end
  end

  // carrier NCO
  logic [15:0] theta;
  logic [15:0] theta_next;
  logic [15:0] step;
  logic [15:0] step_held;

  assign theta = sample_first ? phase : theta_next;
  assign step = sample_first ? frequency : step_held;

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      theta_next <= theta + step;
      step_held <= step;
    end
  end

  // table lookup
  logic signed [7:0] cosine;
  logic signed [7:0] sine;
  logic signed [7:0] cosine5;
  logic signed [7:0] sine5;
  logic signed [7:0] sample_i5;
  logic signed [7:0] sample_q5;

  carrier_table u_carrier_table (
    .index(theta[15:10]),
    .cosine(cosine),
    .sine(sine)
  );

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      cosine5 <= cosine;
      sine5 <= sine;
      sample_i5 <= sample_i;
      sample_q5 <= sample_q;
    end
  end

  // products
  logic signed [15:0] product_ic;
  logic signed [15:0] product_qs;
  logic signed [15:0] product_qc;
  logic signed [15:0] product_is;

  always_ff @(posedge clk) begin
    if (table_valid) begin
      product_ic <= 16'(sample_i5) * 16'(cosine5);
      product_qs <= 16'(sample_q5) * 16'(sine5);
      product_qc <= 16'(sample_q5) * 16'(cosine5);
      product_is <= 16'(sample_i5) * 16'(sine5);
    end
  end

  // rotated sample
  // The sums stay within 16 bits (at most 128 * 180), so they are formed
  // modulo 65536 before the shift.
  always_ff @(posedge clk) begin
    if (product_valid) begin
      rotated_i <= 9'((product_ic + product_qs) >>> 7);
      rotated_q <= 9'((product_qc - product_is) >>> 7);
    end
  end

endmodule

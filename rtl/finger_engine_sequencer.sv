// Sample-buffer read requests of the finger engine.
// A finger at sample position pos reads words pos[11:1] - 1 onwards, 129 of
// them for an even pos and 130 for an odd one. A new finger starts in the
// cycle in which the last word of the previous one is granted, so the two
// fingers' requests follow back to back. Each grant pushes a tag into a
// three-stage delay line that comes out beside the read data.
module finger_engine_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start_possible,
  output logic        start,
  input  logic [11:0] start_position,
  input  logic [1:0]  start_path,

  output logic        rd_valid,
  output logic [1:0]  rd_path,
  output logic [10:0] rd_word,
  input  logic        rd_grant,

  output logic        data_expected,
  output logic        data_odd,
  output logic        data_sample,
  output logic        data_first,
  output logic        data_last
);

  logic [7:0] words_left;
  logic       finger_odd;
  logic       on_first;
  logic       on_second;
  logic       last_word;
  logic       granted;
  logic       finishing;
  logic       advance;

  // The grant arrives late in the cycle, so it only selects between values
  // prepared from registers: the next word of this finger, or the first word
  // of the next finger once the last word goes.
  assign last_word = words_left == 8'd0;
  assign granted = rd_valid & rd_grant;
  assign finishing = ~rd_valid | last_word;
  assign advance = granted | (~rd_valid & start_possible);
  assign start = start_possible & (~rd_valid | (rd_grant & last_word));

  logic        next_valid;
  logic [1:0]  next_path;
  logic [10:0] next_word;
  logic [7:0]  next_left;
  logic        next_odd;

  assign next_valid = finishing ? start_possible : 1'b1;
  assign next_path = finishing ? start_path : rd_path;
  assign next_word = finishing ? start_position[11:1] - 11'd1 : rd_word + 11'd1;
  assign next_left = finishing ? {7'd64, start_position[0]} : words_left - 8'd1;
  assign next_odd = finishing ? start_position[0] : finger_odd;

  // request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_path <= 2'd0;
      rd_word <= 11'd0;
      words_left <= 8'd0;
      finger_odd <= 1'b0;
      on_first <= 1'b0;
      on_second <= 1'b0;
    end else if (advance) begin
      rd_valid <= next_valid;
      rd_path <= next_path;
      rd_word <= next_word;
      words_left <= next_left;
      finger_odd <= next_odd;
      on_first <= finishing;
      on_second <= ~finishing & on_first;
    end
  end

  // tags beside the read latency
  // With an odd pos the first word only supplies the upper sample of the
  // first pair, so it makes no sample and the second word is the first.
  logic [2:0] delay_expected;
  logic [2:0] delay_odd;
  logic [2:0] delay_sample;
  logic [2:0] delay_first;
  logic [2:0] delay_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_expected <= 3'd0;
      delay_odd <= 3'd0;
      delay_sample <= 3'd0;
      delay_first <= 3'd0;
      delay_last <= 3'd0;
    end else begin
      delay_expected <= {delay_expected[1:0], granted};
      delay_odd <= {delay_odd[1:0], finger_odd};
      delay_sample <= {delay_sample[1:0], granted & ~(finger_odd & on_first)};
      delay_first <= {delay_first[1:0], granted & (finger_odd ? on_second : on_first)};
      delay_last <= {delay_last[1:0], granted & last_word};
    end
  end

  assign data_expected = delay_expected[2];
  assign data_odd = delay_odd[2];
  assign data_sample = delay_sample[2];
  assign data_first = delay_first[2];
  assign data_last = delay_last[2];

endmodule

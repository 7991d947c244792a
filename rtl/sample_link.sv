// Sample link receiver. The pins are captured on both edges of sl_clk (I and
// the group mark on the rising edge, Q and the epoch mark on the falling
// edge), so that every rising edge sees one whole sample. After a reset, a
// framing error, or while the FIFO is down, the receiver hunts for a sample
// with both frame bits set and counts paths and samples from there. It checks
// the frame bits against the count and packs two samples of a path into one
// word, which goes into the FIFO on the rising edge after its last Q.
module sample_link (
  input  logic        sl_clk,
  input  logic        sl_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]  sl_data,
  input  logic        sl_frame,
  output logic        word_valid,
  output logic [33:0] word,
  input  logic        link_up,
  output logic        frame_error
);

  // pin capture
  logic [7:0] rise_data;
  logic       rise_frame;
  logic [7:0] fall_data;
  logic       fall_frame;

  always_ff @(posedge sl_clk) begin
    rise_data <= sl_data;
    rise_frame <= sl_frame;
  end

  always_ff @(negedge sl_clk) begin
    fall_data <= sl_data;
    fall_frame <= sl_frame;
  end

  // Between a falling edge and the next rising edge the four capture flops
  // hold one sample, which the rising edge takes into the count and the FIFO.
  logic [15:0] sample_iq;
  logic        group_mark;
  logic        epoch_mark;

  assign sample_iq = {fall_data, rise_data};
  assign group_mark = rise_frame;
  assign epoch_mark = fall_frame;

  // path and sample count
  logic       counting;
  logic [1:0] path;
  logic [9:0] sample;
  logic       group_expected;
  logic       epoch_expected;
  logic       mismatch;
  logic       epoch_found;

  assign group_expected = path == 2'd0;
  assign epoch_expected = path == 2'd0 && sample == 10'd0;
  assign mismatch = group_mark != group_expected || epoch_mark != epoch_expected;
  assign epoch_found = group_mark && epoch_mark;

  always_ff @(posedge sl_clk or negedge sl_rst_n) begin
    if (!sl_rst_n) begin
      counting <= 1'b0;
      path <= 2'd0;
      sample <= 10'd0;
      frame_error <= 1'b0;
    end else begin
      frame_error <= counting && mismatch;
      if (counting) begin
        counting <= link_up && !mismatch;
        path <= path + 2'd1;
        if (path == 2'd3)
          sample <= sample + 10'd1;
      end else begin
        counting <= link_up && epoch_found;
        path <= 2'd1;
        sample <= 10'd0;
      end
    end
  end

  // first sample of each word, four cycles back
  logic [15:0] history [4];

  always_ff @(posedge sl_clk) begin
    history[0] <= sample_iq;
    history[1] <= history[0];
    history[2] <= history[1];
    history[3] <= history[2];
  end

  // word packing
  assign word_valid = counting && link_up && sample[0] && !mismatch;
  assign word = {path, sample_iq, history[3]};

endmodule

// Ungated combiner, bound into the design's top level. A second combiner with
// both clock inputs on clk takes the inputs of the one in the design, and its
// outputs must equal the gated one's after every edge, so an edge that busy
// gates off must not have changed anything the combiner puts out. The bench
// script adds this file to every build, because a bench file of sign-off may
// not reach into the design.
module combiner_gate_check
  import tb_uluru_pkg::*;
(
  input logic        clk,
  input logic        combiner_clk,
  input logic        combiner_rst_n,
  input logic        contrib_valid,
  input logic        contrib_ready,
  input logic [5:0]  contrib_user,
  input logic [7:0]  contrib_symbol,
  input logic [15:0] contrib_traffic_i,
  input logic [15:0] contrib_traffic_q,
  input logic [15:0] contrib_prompt_i,
  input logic [15:0] contrib_prompt_q,
  input logic        user_start,
  input logic [5:0]  user_start_id,
  input logic [11:0] user_start_reference,
  input logic [63:0] user_active,
  input logic        link_restart,
  input logic [10:0] path0_word_count,
  input logic        sym_valid,
  input logic [31:0] sym_data,
  input logic        sym_ready,
  input logic        symbol_sent,
  input logic        symbol_dropped,
  input logic        late_contribution
);

  logic        reference_busy;
  logic        reference_contrib_ready;
  logic        reference_sym_valid;
  logic [31:0] reference_sym_data;
  logic        reference_symbol_sent;
  logic        reference_symbol_dropped;
  logic        reference_late_contribution;

  combiner u_reference (
    .clk                  (clk),
    .free_clk             (clk),
    .rst_n                (combiner_rst_n),
    .busy                 (reference_busy),
    .contrib_valid        (contrib_valid),
    .contrib_ready        (reference_contrib_ready),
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
    .path0_word_count     (path0_word_count),
    .sym_valid            (reference_sym_valid),
    .sym_data             (reference_sym_data),
    .sym_ready            (sym_ready),
    .symbol_sent          (reference_symbol_sent),
    .symbol_dropped       (reference_symbol_dropped),
    .late_contribution    (reference_late_contribution)
  );

  always @(negedge clk) begin
    string differ;
    differ = "";
    if (combiner_rst_n === 1'b1) begin
      if (contrib_ready !== reference_contrib_ready)
        differ = {differ, " contrib_ready"};
      if (sym_valid !== reference_sym_valid)
        differ = {differ, " sym_valid"};
      if (sym_data !== reference_sym_data)
        differ = {differ, " sym_data"};
      if (symbol_sent !== reference_symbol_sent)
        differ = {differ, " symbol_sent"};
      if (symbol_dropped !== reference_symbol_dropped)
        differ = {differ, " symbol_dropped"};
      if (late_contribution !== reference_late_contribution)
        differ = {differ, " late_contribution"};
      assert (differ == "")
        else $error("combiner: gated outputs differ from the ungated reference:%s", differ);
    end
  end

  // gate activity
  always @(posedge clk) begin
    combiner_cycles <= combiner_cycles + 1;
    if (gate_window)
      window_cycles <= window_cycles + 1;
  end

  always @(posedge combiner_clk) begin
    combiner_edges <= combiner_edges + 1;
    if (gate_window)
      window_combiner_edges <= window_combiner_edges + 1;
  end

endmodule

bind uluru_rake combiner_gate_check u_combiner_gate_check (
  .clk                  (clk),
  .combiner_clk         (combiner_clk),
  .combiner_rst_n       (combiner_rst_n),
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

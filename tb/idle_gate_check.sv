// Loop and path gates in the idle run's parked window, bound into the top level
module idle_gate_check
  import tb_uluru_pkg::*;
(
  input logic clk,
  input logic loop_clk,
  input logic path_clk
);

  // Neither unit has work in the window once the last command has taken effect.
  // The bound leaves room for a command still settling when the window opens,
  // and stays far below a gate that is held open.
  localparam real OPEN_SHARE_MAX = 0.01;

  longint window_cycles = 0;
  longint loop_edges = 0;
  longint path_edges = 0;
  bit window_open = 0;

  always @(posedge clk)
    if (parked_window)
      window_cycles++;

  always @(posedge loop_clk)
    if (parked_window)
      loop_edges++;

  always @(posedge path_clk)
    if (parked_window)
      path_edges++;

  // verdict when the window closes
  always @(negedge clk) begin
    string open;
    if (parked_window) begin
      window_open = 1;
    end else if (window_open) begin
      window_open = 0;
      $display("idle window: loop gate open in %0d, path gate open in %0d of %0d clk cycles",
               loop_edges, path_edges, window_cycles);
      open = "";
      if (real'(loop_edges) > OPEN_SHARE_MAX * real'(window_cycles))
        open = {open, $sformatf(" loop (%0d edges)", loop_edges)};
      if (real'(path_edges) > OPEN_SHARE_MAX * real'(window_cycles))
        open = {open, $sformatf(" path (%0d edges)", path_edges)};
      assert (open == "")
        else $error("idle gates: open in more than 1%% of the %0d parked-window cycles:%s", window_cycles, open);
    end
  end

endmodule

bind uluru_rake idle_gate_check u_idle_gate_check (
  .clk      (clk),
  .loop_clk (loop_clk),
  .path_clk (path_clk)
);

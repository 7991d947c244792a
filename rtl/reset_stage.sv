// Core reset register at a unit: cleared by the reset pin, released one edge after the synchronizer
module reset_stage (
  input  logic clk,
  input  logic rst_n_in,
  input  logic rst_n_synced,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic released;

  // Cleared by the pin and fed the synchronized reset as data, like a third
  // synchronizer stage. A clear from the synchronized reset would put a second
  // scan_mode multiplexer in series on every clear of the unit, which
  // synthesis flags as a possible pulse when scan_mode changes.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      released <= 1'b0;
    end else begin
      released <= rst_n_synced;
    end
  end

  // In shift mode the tester drives the reset directly.
  assign rst_n_out = scan_mode ? rst_n_in : released;

endmodule

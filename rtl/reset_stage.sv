// Core reset register at a unit: asynchronous clear, release one edge after its input
module reset_stage (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic released;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  // In shift mode the tester drives the reset directly.
  assign rst_n_out = scan_mode ? rst_n_in : released;

endmodule

// Broken case of the context store's ordering assertion: the south store row
// returns store_grant to its engine when it takes the first store, and keeps
// that store from the arbiter from then on, so the loop unit's write-back of
// the slot is granted ahead of it.
module store_order_deposit #(
  parameter int SOUTH = 3,
  parameter int STORE_INDEX = 7
) (
  input logic             clk,
  input logic             take,
  input logic [SOUTH-1:0] choice
);

  logic [SOUTH-1:0] engine;

  // The row's request bit and width come from the context store, so the case
  // keeps hitting the south row whatever the engine count.
  initial begin
    do @(negedge clk); while (take !== 1'b1);
    engine = choice;
    force tb_uluru_rake.dut.u_context_store.request[STORE_INDEX] = 1'b0;
    force tb_uluru_rake.dut.u_context_store.store_grant[SOUTH-1:0] = engine;
    @(posedge clk);
    #1;
    release tb_uluru_rake.dut.u_context_store.store_grant[SOUTH-1:0];
  end

endmodule

bind context_store store_order_deposit #(.SOUTH(SOUTH), .STORE_INDEX(STORE_INDEX)) u_deposit (
  .clk    (clk),
  .take   (gen_store_row[0].take),
  .choice (gen_store_row[0].row_choice)
);

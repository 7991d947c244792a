// Broken case of the arbiter order check: the context store's priority mask is
// held at zero, so the arbiter always grants the lowest captured request.
module arbiter_order_deposit;

  initial begin
    force tb_uluru_rake.dut.u_context_store.priority_mask = '0;
  end

endmodule

bind uluru_rake arbiter_order_deposit u_deposit ();

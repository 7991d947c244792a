// Broken case of the context store's port-1 assertion: the scan read is never
// held off, so it meets the port-0 write of the same address.
module scan_collision_deposit;

  initial begin
    force tb_uluru_rake.dut.u_context_store.scan_select_n = 2'b00;
  end

endmodule

bind context_store scan_collision_deposit u_deposit ();

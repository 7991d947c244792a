// Broken case of the path gate's pick assertion: any_active reads low in
// every cycle of a pick, as if the head slot had left the active set.
module pick_active_deposit;

  initial begin
    force tb_uluru_rake.dut.any_active = (tb_uluru_rake.dut.u_path_manager.slot_active != '0)
                                      && !tb_uluru_rake.dut.pick_valid;
  end

endmodule

bind uluru_rake pick_active_deposit u_deposit ();

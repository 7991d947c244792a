// Broken case of the path gate's assertion: the gate enable leaves out a low
// srch_ready, so a transferred hit is judged only if some other event holds
// the gate open.
module path_gate_deposit;

  initial begin
    force tb_uluru_rake.dut.path_enable = tb_uluru_rake.dut.path_event
                                       || (|tb_uluru_rake.dut.path_event_delay)
                                       || tb_uluru_rake.dut.any_active;
  end

endmodule

bind uluru_rake path_gate_deposit u_deposit ();

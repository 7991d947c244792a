// Broken case of the combiner's ungated reference: the gate enable leaves out
// scan_release, so the scanner hands a due symbol to a sequencer whose clock
// is off and moves on.
module combiner_gate_deposit;

  initial begin
    force tb_uluru_rake.dut.u_combiner.scan_work = tb_uluru_rake.dut.u_combiner.scan_clear
                                                || tb_uluru_rake.dut.u_combiner.scan_deactivate;
  end

endmodule

bind uluru_rake combiner_gate_deposit u_deposit ();

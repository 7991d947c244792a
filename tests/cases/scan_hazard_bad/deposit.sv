// Broken case of the scheduler's scan assertion: the scheduler never sees a
// context write, so no scan result is made void and no queued entry stale.
module scan_write_deposit;

  initial begin
    force tb_uluru_rake.dut.u_finger_scheduler.seen_valid = 1'b0;
    force tb_uluru_rake.dut.u_finger_scheduler.check_written = 1'b0;
  end

endmodule

bind finger_scheduler scan_write_deposit u_deposit ();

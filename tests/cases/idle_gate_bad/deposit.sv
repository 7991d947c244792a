// Broken case of the idle gate check: the path gate's event takes the state
// read request inverted, and the loop unit's busy flag its held-row term, so
// both gates stay open while no state read is asked for and no row is held.
module idle_gate_deposit;

  initial begin
    force tb_uluru_rake.dut.path_event = tb_uluru_rake.dut.link_restart
                                      || tb_uluru_rake.dut.command_valid
                                      || tb_uluru_rake.dut.writeback_valid
                                      || tb_uluru_rake.dut.pick_valid
                                      || (|tb_uluru_rake.dut.assign_valid)
                                      || tb_uluru_rake.dut.start_req
                                      || tb_uluru_rake.dut.write_valid
                                      || tb_uluru_rake.dut.user_start
                                      || tb_uluru_rake.dut.hit_accepted
                                      || tb_uluru_rake.dut.hit_refused_limit
                                      || tb_uluru_rake.dut.hit_refused_busy
                                      || tb_uluru_rake.dut.lock_loss
                                      || !tb_uluru_rake.dut.state_read_enable;
    force tb_uluru_rake.dut.u_loop_update.busy = (tb_uluru_rake.dut.u_loop_update.state != 4'd0)
                                              | tb_uluru_rake.dut.u_loop_update.writeback_valid
                                              | tb_uluru_rake.dut.u_loop_update.contrib_valid
                                              | (tb_uluru_rake.dut.u_loop_update.result_valid != '0)
                                              | (tb_uluru_rake.dut.u_loop_update.row_held == '0);
  end

endmodule

bind uluru_rake idle_gate_deposit u_deposit ();

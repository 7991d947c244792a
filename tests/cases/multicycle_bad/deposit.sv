// Broken case of the register file's read-path assertion: request_address moves
// to the next address in the middle of the first ACCESS_SELECT cycle.
module request_address_deposit (
  input logic        clk,
  input logic        selecting,
  input logic [11:0] address
);

  initial begin
    do @(negedge clk); while (selecting !== 1'b1);
    force tb_uluru_rake.dut.u_register_port.u_register_file.request_address = address + 12'd1;
    @(posedge clk);
    #1;
    release tb_uluru_rake.dut.u_register_port.u_register_file.request_address;
  end

endmodule

bind register_file request_address_deposit u_deposit (
  .clk       (clk),
  .selecting (access_state == ACCESS_SELECT),
  .address   (request_address)
);

# Broken copy of a layout netlist: the buffer that drives the reg_ack port
# becomes an inverter of the same size.

# Each cell statement is gathered whole before it is edited.
/^ sky130_fd_sc_hd__/ {
    :statement
    /;$/! {
        N
        b statement
    }
    /\.X(reg_ack));$/ {
        s/^ sky130_fd_sc_hd__\(clk\)\{0,1\}buf_\([0-9]*\) / sky130_fd_sc_hd__inv_\2 /
        T
        s/\.X(reg_ack));$/.Y(reg_ack));/
    }
}

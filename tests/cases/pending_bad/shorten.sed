# Broken copy of a final layout DEF: every dlygate4sd3_1 becomes a
# clkdlybuf4s15_1, a shorter delay cell of the same footprint whose pins
# overlap its own, so the hold repairs that needed it fall short.
/^ *- [^ ]* sky130_fd_sc_hd__dlygate4sd3_1 /s/sky130_fd_sc_hd__dlygate4sd3_1/sky130_fd_sc_hd__clkdlybuf4s15_1/

include = "signoff/uluru_rake.limits.toml"
design = "design.json"

# about 110,000 cells and 14 macros in one level
patience = 2

# A run can be pointed at a frozen copy of the layout with -D layout=FOLDER.
[vars]
layout = "build/uluru_rake"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The layout was made with run-time copies of the SRAM LEFs that carry
# antenna gate areas on their inputs.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/uluru_rake/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/uluru_rake/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[power]
workload = "test=workload"

# The tester drives and strobes the scan ports, and in shift every port, a quarter period from the
# clock edge.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]

# Neighbouring blocks of the channel unit drive and load every port.
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.macro_pin]]
name = [
    "u_sample_buffer.u_sbuf*.u_macro/addr0",
    "u_sample_buffer.u_sbuf*.u_macro/addr1",
    "u_sample_buffer.u_sbuf*.u_macro/wmask0",
    "u_combiner.u_dsk*.u_macro/addr0",
    "u_combiner.u_dsk*.u_macro/addr1",
    "u_combiner.u_dsk*.u_macro/wmask0",
    "u_context_store.u_ctx*.u_macro/addr0",
    "u_context_store.u_ctx*.u_macro/addr1",
    "u_context_store.u_ctx*.u_macro/wmask0",
]
reason = "The SRAM Liberty gives the address and mask pins a 0.04 ns slew limit that no cell of the kit meets. The SDC's design limit of 0.5 ns, which the same Liberty sets for the other SRAM inputs, applies to them instead."

# Link FIFO crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_link_fifo.*"]
to = ["u_link_fifo.u_sync_write_pointer.stage1*", "u_link_fifo.u_sync_read_pointer.stage1*"]
reason = "Gray write and read pointers, each bit through a sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_fifo.*"]
to = ["u_link_fifo.u_sync_link_flag.stage1*", "u_link_fifo.u_sync_core_flag.stage1*"]
reason = "up flags of the restart handshake, one register on each side, through a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_link_fifo.words*"]
reason = "FIFO words are written on the edge that advances the write pointer and read only once the synchronized pointer shows them"

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.*"]
to = ["u_register_port.u_register_file.u_front_sync.stage1*", "u_register_port.u_front_end.u_core_sync.stage1*"]
reason = "four-phase request and acknowledge flags and the up flags of both sides, each through a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.u_front_end.hold_*", "u_register_port.u_register_file.read_hold*"]
reason = "address, write data and read data stay in registers while the request or acknowledge that qualifies them is up"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "sl_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "sl_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers and the tester holds every reset inactive while it shifts"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in during layout, and functional mode holds both test controls low"

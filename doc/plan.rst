Uluru-RAKE physical plan
========================

This document gives the sizes and margins that the floorplan, the clock trees
and the constraints are built from, and shows where each number comes from.
The function is in :doc:`spec` and the ports in :doc:`interface`.

Area and outline
----------------

The macros are fixed by the memories of the specification:

================================= ===== ================== ===========
Macro                             Count Size (um)          Area (mm2)
================================= ===== ================== ===========
sky130_sram_2kbyte_1rw1r_32x512_8 6     683.1 x 416.54     1.707
sky130_sram_1kbyte_1rw1r_32x256_8 8     479.78 x 397.5     1.526
Total                                                      3.233
================================= ===== ================== ===========

Utilization is standard-cell area (taps included, fill and decap not) over the
core area less the macro area. At the estimated 1.18 mm2 of cells and 56%
utilization the core needs 1.18 / 0.56 + 3.233 = 5.34 mm2, which is a 3:2
rectangle of about 2830 x 1887 um. The floorplan script computes this outline
from the placed cell area of each trial, and also the smallest outline in which
the macro arrangement below routes. It stops if the arrangement does not fit
the 56% outline. The outline is frozen with the RTL. At the freeze the placed
cells took 1.403 mm2 with their taps, so the core needs 1.403 / 0.56 + 3.233
= 5.74 mm2, and the die is 2946.70 x 1971.56 um with a core of 2936.64 x
1955.68 um. Note that the smallest outline of the arrangement only bounds the
macros and channels: at 56% the arrangement fits, but it does not route (see
row 16 of :doc:`design_review`).

The RTL was frozen again at seven engines (commit ``7d95b73``). Its netlist
places 1.238 mm2 of cells after scan with the growth allowance, so the 3:2
outline at 56% is a die of about 2888 x 1925 um (5.56 mm2). That outline does
not route either: its global route asks for 85% of the track-gcells that the
macros leave free on met1 to met4 (``runs/outline_trials.rst``). The layout
therefore uses the smallest 3:2 outline that routed in the trials, derived in
the same way at 30% utilization: a die of 3389.22 x 2265.32 um (7.68 mm2),
with the spare width in the row channel and the spare height in the buffer
channels. The 56% outline stays open in ``signoff/pending``.

The specification's size target is about 88,000 cells. Synthesis of the
seven-engine RTL gives 81,034 cells (24,054 registers), about 8% short of the
target, against 77,458 cells for the earlier RTL with six engines. Nothing is
added to make up the difference.

Floorplan
---------

The arrangement follows the data flow from west to east:

* A link strip 110 um wide, between the west edge of the core and the buffer
  column, holds the ``sl_`` pins at mid-height. A region of the strip 400 um
  high, centred on the core's mid-height, holds every ``sl_clk`` register, the
  capture flops and the link FIFO's words among them, the logic that feeds
  only those registers (the words' write multiplexers and their select), and
  the multiplexer that reads the words, so that only the FIFO's 34-bit output
  leaves the strip.
* The four sample buffers stand in one column east of the strip, with channels
  of about 40 um at both ends and between them for the port registers. Port 0
  pins face the strip and port 1 pins face the centre.
* The context macros stand in two rows of four, ``u_ctx4`` to ``u_ctx7`` along
  the north edge and ``u_ctx0`` to ``u_ctx3`` along the south edge, mirrored so
  that their pins face the centre. Gaps of about 30 um between them let the
  ``srch_`` and ``clk`` pins through on the north side and the ``reg_`` and
  ``scan_`` pins on the south side. A channel of about 75 um separates each row
  from the buffer column, so that port 1 of ``u_sbuf0`` and ``u_sbuf3`` reaches
  the centre.
* The centre band between the context rows holds the seven engines in two rows
  of region guides, three next to the south context row and four next to the
  north one, so half of every context bus is short. Each engine row passes its stores through a
  register of its own, so one store bus of 136 wires (slot and words 0 to 3)
  leaves each row rather than one for every engine. The granted access goes
  to a register group beside each context row, which drives that row's macro
  pins, so the wires from the arbiter to the far row end in a register. The
  256-bit load bus still reaches all seven engines. The sample crossbar sits on
  the west side of the band next to the buffers, the scheduler and path
  manager in the north, the register file in the south and the loop unit in
  the east. The path manager reads a starting finger's Walsh index and mask
  through a read port of the register file, which has 44 wires (the user
  index out, the entry back) in place of the 2,432 outputs of the two tables.
  Note that synthesis flattens the design and gives the select's cells no unit
  name, so the netlist is the same as with the select inside the path manager,
  and only the placer decides on which side of the band the select lies. The
  loop unit takes each engine row's results through a register of its own,
  which the placer can keep beside that row, so one result's worth of wires
  (203) runs from each row to the loop unit rather than one for every engine.
* The engines' read-request registers (``u_sequencer``), the leaf gates that
  synthesis gives them, and the gates between them and the grant stand
  together in a region of their own in the middle of the channel between the
  sample buffers and the context rows, and not in their engines. The grant is
  decided beside the buffers in the same cycle as the request, so a request
  in its engine crossed the band to the grant and the grant crossed back to
  every engine. With the requests beside the grant, only one-way paths cross
  the band: ``start`` out to the engine, and the engine's next finger in.
* Port 1 of ``u_ctx0`` and ``u_ctx6`` carries the scheduler's scan: eight
  address bits and the read select in, each from a register beside the macro,
  and 12 bits of ``pos`` and two of ``path`` out through a port register beside
  each macro. These pins lie on the side that faces the die edge, with only the
  core margin beyond it, so these registers belong in the row channel west of
  ``u_ctx0`` and in the pin gap beside ``u_ctx6``, and the wires run along the
  macro to them. This has not been laid out yet. The context store's write
  report to the scheduler is a copy of the access registers, which belongs
  beside the scheduler in the north of the band.
* The two deskew macros stand in a column at mid-height on the east side, with
  the combiner and its output queue around them and the ``sym_`` pins on the
  east edge.

The die centre line falls inside ``u_ctx5``, so ``clk`` enters in the gap
between ``u_ctx4`` and ``u_ctx5``, about 100 um west of the centre. Macros are
placed R0 or MX (MY where a pin side needs it), never rotated, because their
pins are on met4, which runs vertically. Signals route on met1 to met4.

Timing budgets
--------------

A full-cycle path at ss with 5% OCV has about 6.7 ns for logic and wire:

================================= ==========
Item                              ns
================================= ==========
Period                            9.042
Setup uncertainty (3%)            -0.271
Skew                              -0.6
OCV on unshared clock branches    -0.2
Clock to Q                        -0.45
Setup                             -0.2
Scan mux                          -0.18
Subtotal                          7.14
Less 5% derate                    6.78
================================= ==========

At the slow corner a full adder or a mux4 takes about 1.2 ns, so five such
levels fit inside one region, and four plus a wire of 1 to 2 mm between
regions. The crossbar, the context bus, the result paths from the engines
through the row registers to the loop unit, and the path on to the combiner
are register to register with one such wire each. So are the stores from the
engines to their row registers, and the context store's grant, which passes
from the request registers through the arbiter and the address and data
steering to the access registers beside each macro row. Before those access
registers the grant drove the macro pins of both rows directly, about 1.2 mm
apart, and was the worst setup path of the routed layout (-2.2 ns at ss).

The scan read port and the write report are register to register as well.
The scan address and read select registers beside ``u_ctx0`` and ``u_ctx6``
drive port 1, so the macro pins see no logic. The read select is loaded from
the granted write and address compared with ``scan_slot``, which adds an 8-bit
compare, about two levels, to the grant's path into the far macro row. The
write report comes from a copy of the access registers beside the scheduler,
loaded from the grant like the access registers themselves, so the queue
decision and the scheduler's clock-gate enable start from a nearby register.
None of these paths has been timed in a layout yet.

A read from a macro has the half cycle after the falling edge, 4.52 ns, less
about 0.6 ns of access and the 10% derate of a macro that has only a typical
view. Every read port therefore ends in a port register within about 100 um of
its output pins.

The searcher inputs leave 4.97 ns inside the block (55% of the period) less
the uncertainty, and the symbol outputs 5.42 ns less 0.271 ns, which is 5.15
ns. Both are registered at the pins. The register port has half of its 40 ns.

A register read in the core takes two cycles from the address to the read
value. ``request_address`` is loaded on the edge that leaves ``ACCESS_IDLE`` and
``read_hold`` on the edge that leaves ``ACCESS_SELECT``, two edges later, so the
path between them, through the long select over the user tables, may be timed
over two cycles. An assertion in the register file checks in every simulation of
the RTL that the address does not change on the edge into ``ACCESS_SELECT``.
Only paths that start at ``request_address`` and end at ``read_hold`` get two
cycles. The group selects are loaded on the edge into ``ACCESS_SELECT``, the
counters and the slot state from the path manager can change on any edge, and
``request_address`` itself feeds the slot-state read and the write decode one
cycle after its load, so all of these keep one cycle.

The start read of the user tables is timed in one cycle. It runs from the
path manager's hit register through the 64-way select over the tables, three
mux4 levels, into ``start_walsh`` and ``start_mask``, and it crosses the band
once or twice, depending on where the select is placed. The hit register is
loaded on the searcher transfer and holds until after the edge that loads the
start registers, three edges later, so the paths from it could take a
multicycle exception if the layout needs one. The tables themselves can
change on any edge, so that exception would cover only paths that start at the
hit register.

Sample link window
------------------

Data is valid 2.0 ns before and after each ``sl_clk`` edge at the pins. The
setup side of that window is small: 3% uncertainty of 50.862 ns is 1.526 ns,
which leaves about 0.47 ns for flop setup, OCV and any skew between data and
clock, while the hold side has about 1.95 ns. Each lane is therefore matched so
that data minus clock arrival at its capture flops is about -0.4 ns, inside the
-0.8 to 0 ns that keeps both checks met at ss and ff and inside the
specification's plus or minus 0.8 ns. The ``sl_clk`` tree is short, about 1 ns
of insertion against the 3.5 ns limit, so that its OCV stays small.

Link latency
------------

The specification allows 14 ``clk`` cycles from the pins to the sample-buffer
write of a word's second sample. Counted cycle by cycle:

============================================================== ==========
Step                                                           clk cycles
============================================================== ==========
Falling edge with the second Q to the ``sl_clk`` edge that      2.8
writes the FIFO (half an ``sl_clk`` period)
Write pointer through two flops, with the phase between clocks  up to 3
FIFO read into the sample buffer                                1
Wait for a free port 0                                          up to 3
Buffer write                                                    1
Total                                                           about 11
============================================================== ==========

One more register stage on the ``sl_clk`` side would add 5.6 cycles, so none is
added on either side of the crossing.

Release offset
--------------

The combiner sends symbol n of a user when path 0 reaches ``R + 256 n + 1088``.
For the latest finger that a user may have, the offset is spent as follows:

============================================================= ==========
Step                                                          samples
============================================================= ==========
Start of the finger's symbol after the reference position R   up to 512
Symbol complete in the buffer (ready position ``pos + 257``)  257
Despreading, within one symbol of readiness                   256
Path 0 ahead of the finger's path by one word                 up to 2
Left for the loop unit and the combiner                       61
Total                                                         1088
============================================================= ==========

A sample is 22.5 ``clk`` cycles, so 61 samples are 1372 cycles. The worst case
after despreading needs about a third of that:

================================================================ ==========
Step                                                             clk cycles
================================================================ ==========
Scheduler scan until the ready slot is queued                    up to 261
Engine store of words 0 to 3 ahead of ``result_valid``           up to 54
Row register of the loop unit                                    1
Loop unit: six results ahead and its own, up to 20 cycles each   up to 140
Combiner: multiply, a slot clear ahead, read-modify-write        about 30
Total                                                            about 486
================================================================ ==========

A loop update takes 10 cycles and waits up to 10 more for the context store,
whose arbiter has eleven requesters. Six results take at most 120 cycles in the
loop unit, less than the 128 of a finger-symbol, so no engine finishes a second
one meanwhile and no more than six can be ahead of a result. An engine's store
can wait behind the stores of the other engines of its row, three in the north
row, each of which holds the row register for up to 13 cycles (the take, the
request capture, up to ten other grants and its own). Its own store then takes
up to 13 cycles more, ``store_grant`` follows a cycle later, and
``result_valid`` rises on the next edge. The count leaves about 890 cycles to
spare.

Note that the loop unit has little room at seven engines. Seven results at the
worst-case 20 cycles take 140 cycles, more than the 135 of a finger-symbol, so
the loop unit keeps pace with seven busy engines only as long as the arbiter
does not make it wait all ten cycles every time. The workload run, with all
256 fingers active, has no late contribution.

Engine budget
-------------

One engine produces one interpolated sample a cycle, so a symbol takes 128
cycles and one symbol time (5760 cycles) holds 45 finger-symbols per engine.
A finger-symbol needs up to 7 cycles beyond the 128: up to 3 extra words for
the interpolation and early-late window, 1 for the swap from the shadow
register, and up to 3 grant stalls. That is 135 cycles, and the finger limit is
floor(5760 x engines / 135). Six engines would give exactly 256 fingers with
no cycle to spare. Seven give 298, so the limit is set by the 256 slots, and
the 7 x 5760 cycles of a symbol time hold 256 finger-symbols of 135 cycles
with about 14% left over (5,760 cycles, one engine's worth).

The swap stays at one cycle only while the next context is in the shadow
register before the current finger's last read. The engine asks for its next
finger when the current one's first sample leaves the table stage, a few cycles
after its start. The load then waits up to 9 cycles for the context store and
returns 4 cycles after its grant, so it completes within about 20 cycles of
the assignment, against at least 128 cycles of reads. The access registers
added one of those cycles.

Clock trees
-----------

``clk`` enters near the middle of the north edge and runs as a trunk to the
centre of the band, then as an H-tree to about ten regional taps, one for
each engine, the crossbar, the loop unit with the combiner, and the path
manager with the registers. A unit clock gate stands at each tap, so that a
parked engine stops its whole subtree, and synthesis adds leaf gates for
register groups. The SRAM clock pins hang on the register tree. The budget at
ss is about 2.5 ns of trunk, 0.4 ns of unit gate and 1.2 ns of leaf tree against
the 4.5 ns insertion limit, with skew within 0.6 ns. At least 90% of the flops
sit behind a gate, and the idle standard-cell power (fingers parked, link
running) must stay within 15% of the workload's.
The combiner's user scanner (50 flops) taps ``clk`` ahead of the combiner's
gate, because it steps on every cycle while any user is active and would
otherwise hold the gate, and the whole combiner subtree, open with every finger
parked. Its fetch stage is loaded from the gated user table and its check stage
feeds the gated sequencer, so these paths cross the unit gate. The tree
balances the scanner's flops with the gated ones. Whatever part of the 0.4 ns
of unit gate stays unbalanced is lost to setup from the table into the
scanner and must be covered by hold from the scanner into the sequencer.

Reset tree
----------

The core reset clears 6,235 flops at seven engines. In the first routed
layout, at six engines, one tree from ``u_core_reset`` fed all of them, and
recovery at ss failed by 1.17 ns on 275 of the 6,127 endpoints. A tree of that
size cannot cross a 2.9 x 1.95 mm die and fan out within one period. Each unit
therefore has its own reset register, which is placed among its flops and
drives only that unit's clears. The placer does not put it there by itself:
after global placement the flow moves each register, with the scan
multiplexer behind it, to the median of its clears. The synchronizer's output goes to the 16
registers as data, with a whole cycle to cross the die. The clears under each
register, counted in the synthesized netlist of the seven-engine RTL, are:

================================ ========================= ======
Register                         Unit                      Clears
================================ ========================= ======
``u_register_port_reset``        register file (core side)  2,911
``u_path_manager_reset``         path manager               1,441
``u_finger_scheduler_reset``     scheduler                    638
``u_combiner_reset``             combiner                     206
``u_sample_buffer_reset``        sample buffer                168
``u_loop_update_reset``          loop unit                    118
``gen_engine[e].u_engine_reset`` each engine                   92
``u_context_store_reset``        context store                 92
``u_link_fifo_reset``            link FIFO (core side)         12
``u_top_reset``                  gate enables at the top        5
================================ ========================= ======

A clear is counted under a register when the flop's reset pin is driven from
that register's output through the scan multiplexer and any buffers. The
registered scan read port added 12 clears: 9 in the scheduler (its address
stage), 2 in the context store (two read selects and the write report's valid
flag, less the flop that moved to the top) and 1 at the top (the flop that
records whether the scheduler's clock ran). The largest tree is under half of the old one.
The path manager and the scheduler keep trees that span most of the die,
because their flops lie there too, but together they carry a third of the
clears.

Power grid
----------

Cells are fed on met1 rails, with met4 vertical and met5 horizontal straps. The
macro rings join the straps through a macro grid. The supply enters at pins on
the strap ends at the die edges, and the static drop is measured from those
pins with 4 mW for each 256x32 macro and 6 mW for each 512x32 macro. The limit
is 2.5% on each rail.

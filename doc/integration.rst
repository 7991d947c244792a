Integration of uluru_rake
=========================

``uluru_rake`` is one flat hard block of 3389.22 x 2265.32 um on sky130hd,
with 14 SRAM macros inside it. It runs three clocks that have no phase
relation to each other, takes three asynchronous resets, and has a
functional and a scan shift mode. The top level sees it through the views
that ``make handoff`` writes from the final routed database into
``build/uluru_rake/handoff/``.

The die, pins and figures below come from run F1, sign-off of the layout
that make builds at commit ``71acdc2`` (in a clean clone, by ``.ci/run``),
unless a figure names another run, and the hand-off check figures from
``make handoff-check`` on F1's database. Since release 1.0 (commit
``996c77c``) the flow ends with an ECO on the routed database, since
clean13 with repair rounds after the ECO, since clean16 with a hold repair
on each corner's own wires after the rounds, and since F1 with an ECO on
the routed clock tree after them (recovery, clock-pin slew at tt, the path
gate below its buffer, late branches and skew at the worst setup ends). The die and each pin's edge and
region are those of release 1.0; the pins' order and positions within a
region are not. The design is not signed off, and every open miss is listed
at the end.

Views
-----

=============================== ===============================================
File                            Content
=============================== ===============================================
``uluru_rake.gds``              the merged layout with the cell and SRAM GDS, as
                                sign-off reads it (copy of ``6_final.gds``)
``uluru_rake.lef``              abstract: size, signal and supply pins with
                                layers and shapes, obstructions
``uluru_rake_ss.lib``,          timing model of the ports at ss, tt and ff in
``_tt.lib``, ``_ff.lib``        function mode
``uluru_rake.v``,               final netlist, without and with supply pins
``uluru_rake.pg.v``
``uluru_rake.max.spef``,        parasitics for the max (ss), nom (tt) and min
``.nom.spef``, ``.min.spef``    (ff) extraction rules
``uluru_rake.MODE.CORNER.sdc``  constraints of each mode (``func``, ``shift``)
                                at each corner, written from the final
                                database (``uluru_rake.func.ff.sdc``)
``SHA256SUMS``                  sums of all of the above
=============================== ===============================================

The abstract blocks met1 to met5 over the whole die, because the block routes
signals on met1 to met4 and its power grid uses met4 and met5. The top must
route round the block and joins it only at the pins.

Each model and each SDC file was written in a session with only its own
corner loaded, and each model with the function mode SDC of its corner. With
several corners loaded the fast views would take the slow corner's delays
and hide hold misses at the top. The models were written without the SDC's
driving cells, so the clock port's driver is not counted into every arc, and
without its derates, so the top applies its own 5% on-chip variation (and
10% on the SRAMs, which have a typical view only). Path exceptions with
``-through`` or ``-to`` are not in the models, which may make them tighter
than the block.

The netlists hold fill and tap cells. A timer links these as black boxes
with a warning.

Pins
----

Signal pins are 0.14 x 0.485 um on met2 at the north and south edges and
on met3 at the east and west edges. Positions are the pin centres along
the edge, in um from the die's south-west corner, from the routed DEF of
run clean10. Their edges and regions equal those of release 1.0; their
order and positions within a region do not.

===== ====== =============================== ========== =======================
Edge  Layer  Pins                            Count      Position
===== ====== =============================== ========== =======================
North met2   ``srch_data[31:0]``             32         1254.2 to 1867.8
North met2   ``srch_valid``, ``srch_ready``  2          1868.8, 1856.8
North met2   ``clk``, ``rst_n``              2          1881.6, 1880.7
East  met3   ``sym_data[31:0]``              32         1033.9 to 1088.3
East  met3   ``sym_valid``, ``sym_ready``    2          1137.3, 1133.2
West  met3   ``sl_data[7:0]``                8          1073.4 to 1123.7
West  met3   ``sl_frame``, ``sl_rst_n``      2          1184.9, 1180.8
West  met3   ``sl_clk``                      1          1081.5
South met2   ``reg_clk``, ``reg_rst_n``      2          2365.6, 1362.8
South met2   ``reg_addr[11:0]``              12         1367.3 to 1883.5
South met2   ``reg_wdata[31:0]``             32         1361.8 to 2394.1
South met2   ``reg_rdata[31:0]``             32         1363.7 to 1880.7
South met2   ``reg_req``, ``reg_write``,     3          2366.5, 1360.9, 1884.4
             ``reg_ack``
South met2   ``scan_in[15:0]``               16         799.7 to 2899.2
South met2   ``scan_out[15:0]``              16         2875.2 to 2903.8
South met2   ``scan_en``, ``scan_mode``      2          798.8, 1360.0
===== ====== =============================== ========== =======================

The pins keep their edges and regions from one layout to the next, but the
placer sets their order and position within a region, so the positions
above hold for this layout only; the LEF of the release is the reference.

The LEF and the GDS agree on the die and on all 198 pins with their 500
shapes (``make handoff-check``). The pin shapes in the GDS are copied to the
drawing datatype, so that the top's wires that reach them connect.

Clocks
------

The three clocks are asynchronous to each other. Every crossing goes
through a synchronizer, and the SDC bounds it with a maximum delay and no
hold check.

=========== ===================== ============= ================================
Clock       Source                Period        Use
=========== ===================== ============= ================================
``clk``     core clock, north     9.042 ns      core, searcher and symbol ports,
                                  (110.592 MHz) scan chains 0 to 12
``sl_clk``  sample link, west     50.862 ns     link capture on both edges,
                                                chains 13 (rising) and 14
                                                (falling)
``reg_clk`` register port, south  40.0 ns       register front end, chain 15
=========== ===================== ============= ================================

In shift mode every clock runs at 40 ns from the tester. The clock tree
inside the block is long at ss: the model's clock tree arcs carry the
insertion, so a top that balances its own registers against the block must
read it from the model of each corner.

Resets
------

Each reset is active low, asserted asynchronously and released through a
two-stage synchronizer on its own clock. Each must be held low for at least
4 cycles of its own clock, with that clock running. Any two or all three
may be asserted together. The core leaves reset on the third ``clk`` edge
after ``rst_n`` rises.

============= ============================================================
Reset         Effect when asserted alone
============= ============================================================
``rst_n``     The core, its registers and counters return to their reset
              values, every finger slot is freed, and the link restarts.
              A pending register request is kept and issued again.
``sl_rst_n``  The sample link returns to hunting, the link FIFO is emptied
              and the link restarts.
``reg_rst_n`` The register front end returns to idle with ``reg_ack`` at 0.
              Core registers keep their values.
============= ============================================================

Port budgets and the two modes
------------------------------

In function mode ``scan_mode`` and ``scan_en`` are held at 0. Port budgets
are shares of the period, counted from the mean clock arrival at the
block's registers.

====================================== ============ ================ ==========
Ports                                  Clock        Max delay        Min delay
====================================== ============ ================ ==========
``srch_valid``, ``srch_data``,         ``clk``      45%              0
``srch_ready``
``sym_ready``, ``sym_valid``,          ``clk``      40%              0
``sym_data``
``reg_*`` inputs and outputs           ``reg_clk``  50%              0
``scan_in``, ``scan_out``              own chain    25%              0
                                       clock
``sl_data``, ``sl_frame``              ``sl_clk``,  valid from 2.0   2.0 ns
                                       both edges   ns before each
                                                    edge at the pin
``rst_n``, ``sl_rst_n``, ``reg_rst_n`` none         one ``clk``      no hold
                                                    period
====================================== ============ ================ ==========

Every output is loaded with 20 fF and every input is driven by a
``sky130_fd_sc_hd__buf_4`` in every SDC file.

In the SDC files the port delays are numbers, counted from the clock
arrival at one named register of each clock (``-reference_pin``), so the
files load without any other file. That register is the one nearest the
mean clock arrival at the file's own corner, as when sign-off reads the
flow's constraints one corner at a time. The register can differ between
corners (for ``clk`` it is a ``u_finger_scheduler`` register at ss and a
different ``u_register_file`` register at tt and at ff), so the top must
time each corner with that corner's file. ``make handoff-check`` times
each file on the netlist and SPEF of its corner and compares it with the
flow's constraints on the routed design. Worst slacks must agree within 1
ps, and port paths and total negative slacks within 10 ps. On clean8's
database all six files passed, as they did on clean6's and clean11's. On
clean12's, clean13's, clean16's, E1's and F1's databases all six pass too
(function mode at ss on F1: worst setup -0.431 ns, worst hold +0.296 ns,
as with the flow's constraints). The three timing models of F1 lie within
7.3 ps (ss), 6.4 ps (tt) and 3.0 ps (ff) of the routed design's port slacks
(7.3, 6.4 and 3.1 ps in E1, 5.4, 4.1 and 2.3 ps in clean16). On the earlier
signoff3 layout the largest gaps were 0.8 ps on the worst
setup slack in shift mode at ss, which is an output path, and 2.8 ps on
the total hold slack at tt. A function mode file written with all three
corners in one session was 21.5 ps off in total hold slack at ff.

Shift mode holds ``scan_mode`` and ``scan_en`` at 1, which opens every clock
gate and bypasses the reset synchronizers. The tester drives and strobes
every port a quarter period (10 ns) from its clock, and holds every reset
inactive while it shifts.

Scan
----

There are 16 chains, ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 12
are clocked by ``clk``, chain 13 by the rising and chain 14 by the falling
edge of ``sl_clk``, and chain 15 by ``reg_clk``. No chain crosses a clock
domain, so the tester may run its three clocks with no phase relation.

Supplies
--------

The block has one supply pair, ``vccd1`` (1.8 V) and ``vssd1``. The grid has
met1 rails, met4 straps and met5 straps, and the SRAM rings are joined on
met5. The supply pins sit at both ends of every strap, at the die edge:
met5 on the west and east edges, met4 on the north and south edges (108
shapes of ``vccd1`` and 108 of ``vssd1``). The top must join them there.

The static IR drop was 0.94% per rail in F1 (0.94% in E1), against a limit of 2.5%,
with every strap end fed. It assumed 4.0 mW for each 1 KB SRAM and 6.0 mW
for each 2 KB SRAM. The top's own drop comes on top of this.

Timing figures
--------------

========================== =========================== =========
Figure                     Value                       Run
========================== =========================== =========
Lane skew at ss            -0.672 to -0.310 ns         F1
Lane skew at ff            -0.262 to -0.150 ns         F1
Idle-to-full cell power    14.3% (21.0 of 147.1 mW)    F1
Flops behind a clock gate  96.8%                       F1
Worst setup, ss            -0.441 ns (miss)            F1
Worst recovery, ss         met                         F1
Worst hold, ss, tt, ff     met, worst +0.054 ns       F1
========================== =========================== =========

Lane skew is the data-minus-clock skew of the sample link at its capture
registers, within 0.8 ns with an aim of -0.4 ns. The idle figure is the
standard-cell power with no fingers active, as a share of the full load.

Estimates
---------

The SRAMs have a typical view only, which the SDC derates by 10% at every
corner. Every figure that includes an SRAM is therefore an estimate: the
setup and hold slacks above, the power at the workload, and any path of
the models through an SRAM. The models themselves carry no derate.

Equivalence
-----------

The equivalence proof of the layout netlist against the RTL holds in
function mode only, with ``scan_mode`` and ``scan_en`` at 0. It rests 209 of
its 73,022 compare points on random simulation, not on proof (clean11; not
counted again since). Sign-off's own comparison of clean12's layout
with the RTL proves the next state of 23,841 of 24,043 registers and rests
the other 202 on 64 random runs of 20,000 cycles; on clean13's layout it
rests 202 of 73,004 compare points on 20,000 random cycles, on E1's
204 of 73,895, and on F1's 204 of 73,895.
The scan chains and the reset bypass are covered by the scan shift
simulation alone.

Open misses
-----------

These are the misses that sign-off and the project's own checks list as
open, with their F1 figures (``signoff/pending`` holds the full rows).

================ ==============================================================
Item             Figure
================ ==============================================================
outline          7.68 mm2 on the 30% outline, against at most 5.81 mm2 at 56%
slack            setup -0.441 ns at ss on 226 endpoints
electrical       67 pins over the 0.5 ns slew limit at ss, 5 at tt
clock tree       ``clk`` insertion 6.886 ns at ss (at most 4.5), skew
                 1.159 ns (at most 0.6)
utilization      32.0% placed, against 56%
================ ==============================================================

The layout routes with no router marker and passes DRC, antennas and LVS
(run F1), so the hand-off views describe a connected layout. Its setup,
slew and clock-tree misses remain, so the views serve to start the top
level, not to tape it out.

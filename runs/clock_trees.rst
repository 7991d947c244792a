Clock trees
===========

These runs brought up ``make cts`` (``flow/cts.tcl``) on the placement of
``runs/placement_congestion.rst``. The core tree has 24,775 sinks: 3,917 leaf
clock gates that synthesis added, the ten unit gates of the RTL, the SRAM
clock pins and the few ungated flops. Every figure is at the slow corner
(``ss_100C_1v60``), without derates unless the table says otherwise.

First tree
----------

Run ``cts1`` built all three trees in one call with clkbuf_2, _4 and _8, a
skew limit of 0.45 ns and the gates as synthesis left them (all sdlclkp_1):

.. code-block:: none

   [INFO CTS-0901]  Latency 7677.9 - 8549.0 ps, skew 871.1 ps, largest slew at a register 234.5 ps, wire 497958 um
   [WARNING CTS-0927] clk reaches a clock gate or divider 6271.1 ps before its last register.

The tree builder grew a full tree below every gate and padded the short
branches with chains of clkbuf_2, so that an ungated flop sat 24 buffers
from the pin. Repair behind it added 24,702 buffers and still ended at
-3.57 ns.

Changes
-------

We tried one change at a time on the same placement, each a single tree
build of about a minute:

================================================= =============== ==========
Tree                                              clk latency     Worst slew
================================================= =============== ==========
cts1                                              7.68 to 8.55    0.23
Leaf gates as leaves, clkbuf_16 for the trunk     4.38 to 5.24    1.73
and the leaf gates sized up as well               4.16 to 5.05    1.74
Only compact leaf gates as leaves, all sized      4.28 to 4.94    0.36
Trees below each unit gate, then the trunk        sl_clk lost     8.2
================================================= =============== ==========

A leaf gate that counts as a leaf drives its registers without buffers. That
cuts two or three levels, but 25 of the gates drive registers that lie far
apart (one reaches bits 96 and 253 of ``u_context_store.port_data``), and
their wire alone gave 1.7 ns of slew. Only gates whose registers lie within
40 um of each other now count as leaves (1,183 of them). Every gate is sized
for its load: sdlclkp_4 for the unit gates and the leaf gates with more than
four registers, sdlclkp_2 for the rest. Building the gated subtrees first and
the trunk in a second call rebuilt the ``sl_clk`` and ``reg_clk`` trees badly,
so one call builds all trees.

On the later placement with the link region (below) we compared limits:

================================================= =============== ==========
Builder setting                                   clk latency     Skew
================================================= =============== ==========
Skew limit 0.45 ns                                4.13 to 4.80    0.66
Skew limit 0.45 ns, slew aim 0.30 ns              4.56 to 5.32    0.76
Skew limit 0.45 ns, effort high                   4.13 to 4.80    0.66
Skew limit 0.30 ns                                4.32 to 4.79    0.47
================================================= =============== ==========

The flow now uses the 0.3 ns limit. Letting the builder copy clock gates
(``-clone_clock_gates``) ran for over seven minutes on one core without an
end and was stopped. The unit gates are never copied.

Link tree and lanes
-------------------

The 395 registers of ``sl_clk`` sat wherever the placer put them, the FIFO
words up to 900 um from the pins, and the ``sl_clk`` tree took 2.2 to 2.4 ns.
A region over 400 um of the link strip around the pins now holds every
``sl_clk`` register (``link`` in ``flow/floorplan.tcl``), and the tree takes
0.91 ns with 17 ps of skew.

``flow/report_link.tcl`` reads each lane's data minus clock at its two
capture flops. With the short tree the data came 0.66 to 0.74 ns ahead at the
slow corner, close to the -0.8 ns edge. A clkbuf_1 behind each lane's input
buffer moves that to the middle:

========================== ================ ================
Lane delay                 slow (ns)        fast (ns)
========================== ================ ================
none                       -0.74 to -0.66   -0.36 to -0.33
dlygate4sd1_1              -0.07 to -0.03   -0.14 to -0.12
dlymetal6s2s_1             -0.30 to -0.26   -0.20 to -0.19
clkbuf_1, after repair     -0.30 to -0.28   -0.21 to -0.20
========================== ================ ================

Results
-------

======================================= ========== ========== ==========
Figure (``make cts``)                   cts1       cts2       link region
======================================= ========== ========== ==========
clk latency, builder (ns)               7.68-8.55  4.14-4.98  4.13-4.80
clk latency, timer with derates (ns)    7.57-10.16 4.35-5.80  3.92-5.16
sl_clk latency, builder (ns)            2.56-2.70  2.21-2.37  0.91-0.92
Setup WNS slow (ns)                     -3.571     -1.099     -0.212
Setup TNS slow (ns)                     -366.0     -64.6      -1.26
Hold WNS slow / fast (ns)               n/a        0.120 /    0.393 /
                                                   0.019      0.101
Cells without taps                      134,834    134,121    136,476
Cell area (um2)                         1,549,047  1,524,417  1,529,745
======================================= ========== ========== ==========

The ``cts1`` slack is the last row of the repair table, because the stage
summary of that run read the first path group instead of the worst path.

The failing paths of the link-region run are recovery checks from
``u_core_reset.stage2`` to the clears of ``u_register_port.u_register_file``
(-0.11 ns), and the enable of ``u_path_gate.u_cell``. The path gate gates the
path manager and the finger scheduler, whose registers lie over the whole die
(x 5 to 2168 um, y 11 to 1942 um), so its subtree is the deepest and its clock
pin sits 1.2 ns from the root while the flops that drive its enable see 4.5 ns.

Still open: the core tree misses the specification's 4.5 ns insertion by
about 0.3 ns at its latest register and, read with the 5% derates, its 0.6 ns
skew. Hold was repaired with a 0.1 ns margin at both corners. Typical-corner
clock slew and port skew were not measured in these runs.

Second route and the ECO stage
==============================

Run ``route4`` is the whole flow with the scripts as they now stand, in
``build/flow2`` so that ``build/uluru_rake`` (``route3``) stayed as it was for
sign-off::

    make BUILD_DIR=build/flow2 -o build/flow2/1_synth.v final

It used the same netlist as ``route3`` (sha256 6d3a479e, copied in, and kept
by ``-o`` because the RTL was being edited meanwhile). Against ``route3`` it
changes the clock-tree skew limit from 0.45 to 0.3 ns, and moves the steps
that use the router's own options into ``tools/pnr_hooks.tcl``. Stage times
on eight threads: floorplan, scan and grid 4 s, placement 41 s, clock trees
and repair 200 s, global route and antennas 51 s, detailed route and fill
858 s, final stage 24 s, GDS 20 s.

Clock trees
-----------

.. code-block:: none

   [INFO CTS-0901]  Latency 4322.5 - 4790.9 ps, skew 468.3 ps, largest slew at a register 226.1 ps, wire 487873 um
   [INFO CTS-0901]  Latency 1060.3 - 1073.8 ps, skew 13.5 ps, largest slew at a register 141.0 ps, wire 4578 um
   [INFO CTS-0901]  Latency 1945.2 - 2060.5 ps, skew 115.4 ps, largest slew at a register 147.0 ps, wire 4324 um

The lines are ``clk``, ``sl_clk`` and ``reg_clk``. After repair the timer
reads the 24,292 ``clk`` registers at 4.52 to 5.42 ns with the late derate
(mean 4.69 ns), and the 28 SRAM clock pins at 4.52 to 4.87 ns, so the SRAMs
sit on the register tree. The repair's last steps move some clock pins later
to win setup: a probe with ``repair_timing -skip_last_gasp`` ended at a latest
register of 5.21 ns but a worst slack of -0.201 instead of -0.096 ns, so the
flow keeps the full repair.

The lanes of the sample link, from ``4_cts_link.rpt`` and, on the routed and
extracted design, ``6_final_link.rpt``:

============================= ================ ================
Stage                         slow (ns)        fast (ns)
============================= ================ ================
Clock trees (4_cts)           -0.56 to -0.44   -0.31 to -0.27
Routed (6_final)              -0.62 to -0.48   -0.34 to -0.27
============================= ================ ================

Results
-------

======================================= ============== ==============
Figure                                  route3         route4
======================================= ============== ==============
clk latency, builder (ns)               4.13 to 4.80   4.32 to 4.79
clk skew, builder (ns)                  0.66           0.47
Setup WNS / TNS slow after trees (ns)   -0.212 / -1.26 -0.096 / -0.11
Hold WNS fast after trees (ns)          0.101          0.100
Share of the die over 100% (global)     32%            31%
Tracks over 115% (global)               124,036        116,075
Router violations                       364,209        338,063
Antenna nets after detailed route       2,101          1,963
Setup WNS / TNS slow, routed (ns)       -1.685 / -575  -2.011 / -637
Hold WNS slow / fast, routed (ns)       -0.225 /       -0.029 /
                                        -0.176         -0.210
Cells without taps and fill             136,779        135,342
Cell area (um2)                         1,531,605      1,528,430
======================================= ============== ==============

The route3 column after the trees is the link-region run of
``runs/clock_trees.rst``, which had the same settings. On the routed design
the timer reads ``clk`` at 4.39 to 6.70 ns, because clock wires too detour
round the crowded places.

ECO stage
---------

``make BUILD_DIR=build/flow2 -o build/flow2/1_synth.v -o build/flow2/5_route.odb eco``
ran ``flow/eco.tcl`` on ``route4`` in 420 s. The first try stopped at the end
of the incremental global route:

.. code-block:: none

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

because an incremental route that starts from a database read from disk
does not inherit ``-allow_congestion``. The ECO's incremental calls now take
the same options as the global route. The second try went through every
step: it extracted the routed design (worst setup -5.94 ns on that layout),
repaired it, rerouted the 7,760 nets of new, resized or moved cells, and
ended with 450,849 router violations and -8.89 ns. The stage works, but an
ECO on a route that does not close only makes it worse, so ``FINAL_SOURCE``
stays ``5_route``.

Run with the scripts as committed
---------------------------------

Run ``route5`` repeated ``route4`` in ``build/flow2`` after the last edits
(global-route options in the ECO, comments, the GDS script's layer options).
Everything up to the global route came out the same. The detailed route
does not repeat exactly on eight threads and ended at 356,462 violations
(274,697 shorts). Setup WNS and TNS at the slow corner are -2.019 and
-635.8 ns on the flow's extraction, hold -0.051 ns (slow) and -0.221 ns
(fast), 1,979 nets break an antenna rule, and the lanes read -0.61 to
-0.49 ns (slow) and -0.33 to -0.28 ns (fast). Stage times: placement 49 s,
clock trees 170 s, global route 33 s, detailed route and fill 701 s, final
stage 26 s, GDS 25 s. ``doc/figures/routed.png`` is drawn from it by
``make BUILD_DIR=build/flow2 routed-image``.

Not checked
-----------

Sign-off was not run on ``route4`` or ``route5``. DRC and LVS were not run
on their GDS.

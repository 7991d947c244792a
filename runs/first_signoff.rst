First whole sign-off run
========================

We ran the whole sign-off on layout ``route3`` (see :doc:`first_route`), on a
frozen copy of its netlist, DEF and GDS, with the RTL of the time::

    signoff run signoff/uluru_rake.toml -D layout=build/frozen/run1 --out build/signoff/run1

It took 79 minutes and ended in SIGNOFF FAIL. The function, logic, grid, IR
and power checks pass. Everything that depends on a clean route fails,
because the layout does not route: global routing is about 31% of the die
over capacity on met1 to met4 and the router leaves hundreds of thousands of
shorts and spacing faults.

Verdict by check
----------------

.. code-block:: none

   PASS  lock design size bench coverage structure grid placement crossings
   PASS  equiv macros parasitics corners exceptions constrained sdc power ir
   PASS  mutants gatesim goals
   FAIL  antenna      0 of 1 items passed
   FAIL  electrical   7 of 19 items passed
   FAIL  slack        37 of 45 items passed
   FAIL  clocks       19 of 22 items passed
   FAIL  lvs          8 of 11 items passed
   FAIL  routing      4 of 19 items passed
   FAIL  drc          3 of 18 items passed
   FAIL  rtl          5 of 6 items passed
   ERROR record       0 of 1 items passed

Failures by class
-----------------

========== ====================================================== =====================================
Class      Worst figure                                           Plan
========== ====================================================== =====================================
Routing    6,000 and more rule markers in the router's check      floorplan or RTL change (below)
           (Cut_Short, Metal_Spacing on met1 to met4, Short)
DRC        20,073 m1.2 spacing markers, ct.1_b, ct.2 and others   follows the routing
LVS        1,000 shorts, 2,536 wires touching SRAM met3           follows the routing
Antenna    2,101 nets, worst ratio 2,829 (``reg_addr[1]``)         repair after a clean route
Setup      -1.764 ns at ss on 785 endpoints; worst path from the  seed registers added beside each
           long-code seed register to an engine's code generator  engine; routing detours
Recovery   -1.17 ns from the core reset synchronizer, 275         reset buffer tree or a synchronizer
           endpoints                                              per unit
Hold       -0.222 ns at ss on 4 scan inputs                       hold repair on the routed database
Slew, cap  3,055 pins over 0.5 ns at ss, 6 over capacitance       repair once global routing fits
Clocks     port skew 0.715 ns (at most 0.5), clock-pin slew       tree rebuilt on the new floorplan
           475 ps at tt (at most 150)
RTL        6 registers of the sample buffer's fault queue         resynthesize (the RTL changed after
                                                                  this layout)
Record     no runs/signoff.csv yet                                record once the layout is clean
========== ====================================================== =====================================

Figures that did pass: IR drop 0.89% (16.1 mV, limit 2.5%), power 254.5 mW at
the workload (138.8 mW of it in the macros), 87,062 synthesized cells, every
bench run on both netlists from random and all-ones starts (gatesim), and the
crossings of all three clock domains.

Cause of the routing failure
----------------------------

The 14 SRAMs take 3.23 mm2 of the 5.64 mm2 core and block met1 to met4 over
almost all of their area, so every signal runs in the 2.4 mm2 between them on
four layers. After placement the global route asks for 87% of all met1 to
met4 capacity (met1 99%, met2 95%). The worst region is the west half of the
centre band, where the path manager and finger scheduler keep their 256-slot
tables in 8,664 flops, which spill into the channels between the sample
buffers. Placement changes did not move the overflow (see
:doc:`placement_congestion`). The fix needs one of: the slot tables in
memories or a smaller form, a larger die than the 56% outline, or signals on
met5, which the specification's layer limit rules out. The design review
table carries this as a new finding.

Not run
-------

The project's own checks ran on the same layout (clocks fail at ss with 6.37
ns of insertion, the idle ratio fails at 16.3%, the rest pass; see the
README). The clean-checkout ``make signoff`` has not been run yet: this run
used the shared build folder.

CI flow from a clean checkout
-----------------------------

``make ci`` from a fresh clone of the repository, with the committed scripts,
ran the function checks (bench, coverage and mutants pass), the flow to the
final layout, the early sign-off, the layout checks against
``signoff/pending`` (routing and slack OPEN, the rest PASS), the floorplan
check and the equivalence proof of ``6_final.v`` (exit 0 in 39 s, and the
broken netlist rejected). Its layout has setup -4.23 ns at ss on 880
endpoints, worst inside the register file's read path, and 2,145 nets with
antenna violations after routing.

Sign-off of the frozen RTL from a clean checkout
================================================

Run ``signoff2`` is ``make signoff`` on a fresh clone of commit ``d896016``,
the RTL freeze, with ``build/`` linked to an empty folder and eight threads::

    git clone /work/main main && cd main && ln -s EMPTY_FOLDER build
    make THREADS=8 signoff

make rebuilt everything from the committed files: synthesis (92,484 cells,
25,626 registers), the floorplan at the frozen outline, scan, grid,
placement, clock trees, global and detailed routing, the final database and
the GDS in 13 minutes, then the whole sign-off run in both modes (56 minutes)
and the project's own checks (14 minutes). The run took 4,894 s in all and
ended in SIGNOFF FAIL. The only check that failed outright was ``rtl``, and
only because its pending row no longer had anything to excuse: the layout now
matches the RTL. Every other miss was already listed, and the row has gone.

.. code-block:: none

   SIGNOFF FAIL uluru_rake (not signed off): 20 passed; failed: rtl; open: routing,
   antenna, drc, lvs, slack, clocks, electrical, record; not applicable: lock, frozen,
   rebuilt, levels, faults
   OWN CHECKS FAIL: check-lanes check-clocks check-power

``lock`` is not applicable in a clone outside the project's work area, which
has no locked copy beside it to compare with.

Failures by class
-----------------

========== ====================================== ====================================== =========================================
Class      First run (route3)                     signoff2                               Plan
========== ====================================== ====================================== =========================================
Routing    31% of the die over capacity; 6,000    26% over capacity (62,582 tracks over  architecture or specification change,
           and more rule markers                  115%); 41,026 rule markers             see ``runs/routing_capacity.rst``
DRC        m1.2 20,073 markers and ten more rules m3.2 14,190, m1.2 7,982, m2.2 6,906    follows the routing
                                                  and ten more rules
LVS        1,000 shorts, 2,536 wires on SRAM met3 1,306 shorts, 478 wires on SRAM met3   follows the routing
Antenna    2,101 nets (worst ratio 2,829)         1,987 nets (worst ratio 1,848)         repair after a clean route
Setup, ss  -1.764 ns, 785 endpoints               -1.885 ns, 1,004 endpoints             routing detours
Recovery   -1.17 ns, 275 endpoints                -0.114 ns, 22 endpoints                reset registers per unit (done); the
                                                                                         register port's tree is still long
Hold       -0.222 ns at ss, -0.102 ns at ff       -0.213 ns at ss, -0.105 ns at ff       hold repair on a clean route
Slew, cap  3,055 pins over 0.5 ns, 6 over cap     6,883 pins, 12 over cap                repair once global routing fits
Clocks     port skew 0.715 ns, clock-pin slew     port skew 0.691 ns, clock-pin slew     tree after routing fits
           475 ps at tt                           602 ps at tt
RTL        6 registers differ                     pass                                   
Record     no ``runs/signoff.csv``                no ``runs/signoff.csv``                record once the layout routes
========== ====================================== ====================================== =========================================

The worst setup path now runs from a path manager slot state to the enable of
the path manager's clock gate. Recovery fell from -1.17 to -0.114 ns with the
reset registers at each unit; what is left runs from the register port's
reset register to counters of the register file, whose flops are spread over
much of the band.

Passed: design, size (90,832 cells), bench, structure, placement, coverage
(98.4% of lines, 96.77% of branches), equivalence of the layout's netlist
with the synthesized one, crossings, parasitics, corners, grid, exceptions,
constrained, sdc, macros, power (280.1 mW at the workload, 138.8 mW of it in
the SRAMs), IR drop 1.03% (18.5 mV), gate-level simulation from four start
states, mutants (29 of 30 and 18 of 20) and both goals (256 finger-chips a
chip, 9.81 cycles of link latency). The layout-to-RTL check notes that 176 of
77,726 compare points rest on 20,000 random cycles rather than a proof.

The project's own checks
------------------------

=========================== ================================================== ========
Check                       Figure                                             Verdict
=========================== ================================================== ========
Utilization                 55.9% (1,402,732 um2 of cells in 2,510,197 um2)    pass
Scan shift                  16 chains of 9 to 1,935 flops, 1,999 cycles        pass
Four-state                  control outputs known in all 2,005 samples         pass
Lane skew, ss               -0.887 to -0.490 ns, 7 paths beyond -0.8 ns        fail
Lane skew, ff               -0.330 to -0.200 ns                                pass
Clocks, ss                  clk insertion 8.148 ns, skew 2.732 ns              fail
Clocks, ff                  clk insertion 2.808 ns, skew 0.862 ns              fail
Idle power, gated flops     25.8% of full load, 85.9% gated                    fail
=========================== ================================================== ========

The idle figure uncovered a fault of the flow, not of the RTL: synthesis
takes no register under a path exception as a clock-gate enable, so the
register file's read multicycle left its 2,900 table flops ungated. Commit
``79370cc`` keeps that exception out of synthesis alone, which gates 97.4% of
the flops again. The lane and clock misses come from detours in the crowded
link strip and band.

After the fix
-------------

Run ``ci2`` is the CI flow (``make -j3 ci``) from a clean checkout of commit
``4237814``, which has the synthesis fix; it passed in 1,696 s, every layout
miss being one that ``signoff/pending`` lists. Run ``signoff3`` is ``make
signoff`` again from a clean checkout, of commit ``473dbad`` (documents
changed since ``4237814``, nothing that the build reads). Its final DEF is the
same file as that of ``ci2``, byte for byte, and it took 3,751 s in all:

.. code-block:: none

   SIGNOFF OPEN uluru_rake (not signed off): 21 passed; open: routing, antenna,
   drc, lvs, slack, clocks, electrical, record; not applicable: lock, frozen,
   rebuilt, levels, faults

Every miss is now on the pending list, and ``rtl`` passes. Against
``signoff2``:

=========================== ====================================== ======================================
Figure                      signoff2                               signoff3
=========================== ====================================== ======================================
Synthesized cells           92,484                                 89,190
Flops behind a clock gate   85.9%                                  97.4%
Placed cells with taps      1,402,732 um2 (55.9%)                  1,379,136 um2 (54.9%)
Global route over capacity  26% (62,582 tracks over 115%)          26% (73,931 tracks over 115%)
Router rule markers         41,026                                 44,481
Setup at ss                 -1.885 ns, 1,004 endpoints             -2.234 ns, 1,036 endpoints
Recovery at ss              -0.114 ns, 22 endpoints                met
Hold at ss, ff              -0.213, -0.105 ns                      -0.260, -0.139 ns
Slew over 0.5 ns at ss      6,883 pins                             7,569 pins
Antenna                     1,987 nets                             2,021 nets
Power at the workload       280.1 mW                               263.6 mW
IR drop                     1.03%                                  0.94%
Idle power (own check)      25.8%                                  16.1%
Lane skew at ss             -0.887 to -0.490 ns                    -1.006 to -0.580 ns
clk insertion, skew at ss   8.148, 2.732 ns                        7.700, 2.466 ns
=========================== ====================================== ======================================

The own checks of ``signoff3`` ran on the same DEF as those of ``ci2`` and
gave the same figures. The slew misses are worst
at the test enables of the engines' clock gates, a net that repair does not
reach while it is off on the overflowing route.

Not run here: a record of the figures (``--record``), since the layout does
not route.

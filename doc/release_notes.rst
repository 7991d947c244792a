Release notes
=============

Release 1.0
-----------

Release 1.0 of ``uluru_rake`` is commit ``996c77c``. It is not signed off.
``make signoff`` in a clean clone of that commit (run clean7) builds the
layout from the RTL and ends:

.. code-block:: text

   SIGNOFF OPEN uluru_rake (not signed off): 25 passed; open: slack, clocks,
   electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults

Every check that fails is listed in ``signoff/pending`` with its figure, and
every other check passes, DRC, LVS, antennas, routing, equivalence, the
bench, coverage, mutants and the record of figures among them. The
project's own checks pass on four-state outputs, scan shift, idle power and
gated flops, and fail on utilization, the core clock tree and lane skew at
ss. The figures are those of run clean6 (commit ``5fc39f6``), whose layout
the release builds again byte for byte (``runs/fourth_signoff.rst``).

Contents
~~~~~~~~

=========================== ===============================================
Item                        State
=========================== ===============================================
RTL                         frozen at ``0f24f53``, seven finger engines,
                            81,051 synthesized cells and 24,054 registers
Die                         3389.22 x 2265.32 um (7.68 mm2), 30% outline
Clocks                      ``clk`` 9.042 ns, ``sl_clk`` 50.862 ns,
                            ``reg_clk`` 40.0 ns, asynchronous to each other
Modes                       function and scan shift, 16 chains
Routing                     met1 to met4, no router marker
=========================== ===============================================

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` writes the views from the final routed database into
``build/uluru_rake/handoff/``, and ``make handoff-check`` checks them. None
is committed. On clean6's database the check passes.

=========== ==================================================================
View        Check in ``make handoff-check``
=========== ==================================================================
GDS, LEF    die 3389.220 x 2265.320 um and 198 pins with 500 shapes, the same
            in both
Liberty     ss, tt and ff models, each within 10 ps of the routed design's
            port timing (9.0, 6.6 and 3.2 ps at most)
Netlists    with and without supply pins, read by the model and SDC checks
SPEF        one file for each extraction corner
SDC         func and shift at each corner, each within 1 ps of the flow's
            constraints on worst slack
=========== ==================================================================

Open items
~~~~~~~~~~

These are the rows of ``signoff/pending`` at the release, with the
figures of clean6.

=============================== ===============================================
Item                            Figure
=============================== ===============================================
goals: die area                 7.68 mm2 (at most 5.81); the 56% outline does
                                not route on met1 to met4 beside the SRAMs
goals: finger-chips per chip    255.75 (at least 256); 1,023 finger-symbols
                                in the bench's four-symbol window, 1,024 on
                                average over 33 window phases
slack                           setup -2.499 ns at ss on 289 endpoints; hold
                                -0.011 and -0.012 ns at ss and tt on
                                scan-data pins
electrical                      3,317, 253 and 97 pins over the 0.5 ns slew
                                limit at ss, tt and ff; one SRAM output
                                0.5 fF over its load limit
clocks                          clock-pin slew at tt 182.7 ps on 16 pins (at
                                most 150)
utilization (own check)         31.1% placed (56%)
clock tree (own check)          ``clk`` insertion 8.260 ns and skew 1.301 ns
                                at ss (4.5 and 0.6)
lane skew (own check)           -0.873 to -0.560 ns at ss, 15 faults past
                                -0.8 ns; ff passes
=============================== ===============================================

The hand-off views describe a layout that is connected and clean by DRC and
LVS, so the top level can start from them. The setup, clock-tree and lane
misses remain, and the views must not be taped out as they stand.

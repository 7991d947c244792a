Slew repair of the test-enable nets
===================================

Run clean4 left 4,741 pins over the 0.5 ns slew limit at ss. The worst were
the SCE pins of the leaf clock gates at up to 2.79 ns, on the ``scan_mode``
nets. A typical one, behind ``load_slew221670`` (a buf_2), drove twelve gates
spread from x = 67 um to x = 898 um:

.. code-block:: text

   clockgate$_1827/SCE    0.500000    2.786036   -2.286036 (VIOLATED)
   load_slew221670/X      0.500000    2.748469   -2.248469 (VIOLATED)

Cause
-----

Repair runs with the case analysis on ``scan_mode`` and ``scan_en`` lifted,
since sign-off holds the constant nets to the slew limit as well. The wire
estimate was made before that, with the ports still constant, and the
estimate leaves constant nets without wire. At the tree stage of clean4 the
net above read 0.000 pF of wire, and 0.309 pF once estimated with the case
analysis lifted. The leaf gates also move at the tree stage, beside their
registers: ``clockgate$_1827`` went from (924, 460) um at placement to
(67, 27) um, 1.2 mm from the buffer that the placement's repair had built
for it. Counted again on clean4's tree stage, with the estimate made after
lifting the case analysis, 3,178 pins were over the limit, against 129 with
the old order.

Fix
---

``repair_design_both_modes`` in ``flow/setup.tcl`` estimates the wires again
after lifting the case analysis, and once more after setting it back, at
placement and at the tree stage. On read or extracted parasitics, as in the
ECO, the estimate is left alone.

Result
------

Both layouts below start from the same synthesis netlist. Run s1 is the
flow with the fix; run a1 also holds the register clock pins to the tree's
slew aim as a limit (below). The first row comes from the flow's own
extraction of the routed design at ss, with the case analysis lifted, since
sign-off's count holds the constant nets too. The other rows come from
sign-off (clean5 is the whole run, s1 and a1 are ``signoff run --only
clocks,electrical,slack`` on their builds).

=================================== ============ ============ ============
Figure                              clean5       s1           a1
=================================== ============ ============ ============
Slew pins over 0.5 ns at ss, flow   4,559        1,596
Slew pins over 0.5 ns, ss / tt / ff 4,741 / 796  1,871 / 138  2,307 / 130
                                    / 314        / 55         / 51
Worst slew at ss (ns)               2.79         3.01         3.31
Clock-pin slew over 150 ps at tt    417 pins     126 pins     11 pins
Port registers of clk               pass         0.870 ns     0.506 ns
                                                 (6 of 99)    (1 of 99)
Setup WNS at ss (ns)                -1.800       -1.994       -2.558
Setup endpoints missing at ss       299          461          488
Hold at ss, tt, ff                  met          met          -0.025 ns,
                                                              2 endpoints
Router violations                   0            0            0
=================================== ============ ============ ============

The 1,596 pins left are mostly on nets of repair and rebuffer cells whose
routed wire is three to five times their span, where the router detours
round the crowded band between the engine rows (for example ``net245581``,
a span of 279 x 233 um and 2,398 um of wire). Setup moved by 0.2 ns with the
new repair at placement, and by another 0.56 ns with the tree of run a1. The worst paths are of the same two kinds as
before: an engine's request register to a sample-buffer macro, and the path
manager's registers to the path gate's enable.

Tries not taken
---------------

Slew repair on the global routes, before antenna repair, read 9,789
violations with the 20% margin and 677 with none, and added 10,000 and
11,076 buffers. Both routes then failed with over 9% of the die over
capacity (runs c1 and c2).

The router's own repair of a routed design, run as an ECO on s1 with the
test ports' case analysis lifted and the reset and scan paths that this
exposes set false, cut the pins at or over a limit from 1,818 to 407 in its
first round and mended hold (-0.012 to 0.041 ns), but setup fell from
-1.596 to -2.616 ns. Its later rounds did not route and were undone. It was
not taken.

Letting the tree builder copy clock gates, so that the path gate's subtree
would shrink, ran for over 15 minutes on one core at the tree stage and was
stopped (run b1), as in the earlier try in the record of the clock trees.

Clock-pin slew
--------------

The tree builder aims at a slew of 0.22 ns at the register clock pins at ss,
but after routing 417 pins read over 150 ps at tt in clean4 and clean5, the
worst behind a leaf buffer whose two registers lie 430 um apart. Held as a
limit at the sinks too, the builder spends more buffers on the leaves, and
11 pins were left over in run a1. The flow takes it. Setup at ss read 0.56
ns worse on the same placement, on the same path kinds, and hold missed by
25 ps on a scan-data path of the loop unit (``threshold_q[15]`` to
``threshold_q[10]``), so those figures stay open with the next full run's
values.

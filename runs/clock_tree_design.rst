Core clock tree by branches
===========================

These runs replaced the single call of the tree builder for ``clk`` with a
tree that we lay out by branches. The branch tree was not taken into the flow:
it fails hold by up to 2 ns after global routing (below), so ``flow/cts.tcl``
keeps the builder's single call. They all start from the same placement with
seven engines at 56% utilization. The core tree has 23,563 register and SRAM
clock pins. Eleven unit gates (``*_gate.u_cell``) sit at the tops of their
units, 3,765 leaf gates below them or on ``clk`` itself.

Unless a table says otherwise, a latency is the late arrival at those pins at
the slow corner on placement estimates, with the 5% late derate, over all
23,563 of them. The stage report (``4_cts_clocks.rpt``) gives the early
minimum and the late maximum instead, so its skew also holds the derates.

Starting point
--------------

With the one call of the builder, the unit gates' clock pins arrived at 2.0 to
3.3 ns and the registers at 4.87 to 5.91 ns, mean 5.16 ns, after repair. The
builder joins cells in twos to fours, so the paths run through 13 to 19
cells, and each stage takes 0.35 to 0.5 ns at ss. The path gate clocks the
path manager and the finger scheduler, whose registers span the whole die, so
its subtree alone takes about 3.3 ns.

Tries
-----

The quick tries built the tree without repair. The last four rows are whole
stages with repair.

===================================================== ============= ====== =========
Try                                                   min to max    mean   clock pin
                                                      (ns)          (ns)   slew (ns)
===================================================== ============= ====== =========
Builder, one call (flow before these runs), repaired  4.87 - 5.91   5.16   0.80
Unit gates at the centre of their loads               4.76 - 5.32   5.04
and leaf gates up to 150 um as leaves                 4.65 - 5.60   5.02   0.44
and only clkbuf_8 and clkbuf_16                       4.85 - 5.56   5.19
and ``-apply_ndr half``                               4.76 - 5.32   5.04
and ``-no_insertion_delay``                           2.98 - 7.26   5.17
Gated subtrees, then the trunk, two builder calls     3.92 - 5.53   4.65   0.38
Leaf gates, unit gates, trunk, three calls            5.28 - 6.01   5.68
Own clusters, trunk grouped by position               3.49 - 6.68   4.39   0.33
Own clusters, big gates on a hub, delay cells         4.94 - 6.21   5.38
Own means-and-medians subtrees, feeders at the pin    2.59 - 5.08   3.62   0.33
and delay cells                                       3.95 - 5.73   4.54   0.33
Builder subtrees per branch, feeders, delay cells     4.52 - 5.14   4.81   0.49
Unit gates at their centres, one call, repaired       4.84 - 5.70   5.13   0.46
Branches, feeders and delay cells, repaired          4.52 - 5.36   4.90   0.64
===================================================== ============= ====== =========

``repair_clock_tree -no_timing -max_skew 0.3`` on a builder tree changed 49
cells in its first round and left the skew at 913 ps, so it was not used.
Moving every leaf gate to the centre of its registers before the one call
made the tree about 1 ns later (5.49 to 6.40 ns by the builder's count), and
that run was stopped.

Our own trees showed where the time goes. A clkbuf_16 that drives one load
1 mm away takes about 0.4 ns at ss, one that drives four loads spread over
1.7 mm about 0.8 ns, and its slew of 0.5 to 0.8 ns then slows the next stage
too. Grouping the taps by position gave a trunk of 2.7 to 3.0 ns. A feeder
per branch, placed beside the pin, brings every branch's clock to 0.8 to
1.3 ns. Our own subtrees matched the builder's in depth but spread the
registers of one unit by up to 1.2 ns, against 0.3 to 0.5 ns for the
builder's, so the builder keeps building the subtrees.

Branch design
-------------

The branch design builds ``clk`` as follows:

1. Each unit gate moves to the centre of its loads.
2. A leaf gate whose registers span less than 80 um drives them directly. The
   others get small trees from the builder first.
3. The SRAM clock pins, the ungated registers and the leaf gates on ``clk``
   get one buffer at their centre, the ungated branch.
4. The builder builds one tree below each of the twelve branches (eleven
   unit gates and the ungated buffer). It balances each against the delays
   of the leaf gates and their small trees.
5. A clkbuf_16 at the pin drives twelve feeders beside it, one wire from
   each feeder to its branch.
6. Delay cells go ahead of each branch whose registers are early, for up to
   five rounds, until every branch is within 0.2 ns of the latest.
7. The ``sl_clk`` and ``reg_clk`` trees are built afterwards by the builder,
   below their own nets.

Before balancing, the branches reached their registers at 2.95 ns (engine 4)
to 4.88 ns (combiner). The combiner and the path manager are the deepest.
After five rounds every branch was at 4.71 to 4.88 ns. The span up to which
a leaf gate drives its registers directly (``leaf_gate_span``) went from 40
um to 80 um, counted over the registers only. Runs at 40 um were made only
with an earlier version of the script that also differed in other ways, so
they give no clean comparison.

Results
-------

``make cts`` with the branch design, against the old flow on the same
placement:

====================================== ============== ==============
Figure                                 old flow       branches
====================================== ============== ==============
clk latency, slow, late (ns)           4.87 - 5.91    4.52 - 5.36
clk latency, slow, mean (ns)           5.16           4.90
clk latency, slow, report (ns)         4.40 - 5.91    4.09 - 5.36
clk skew, slow, report (ns)            1.504          1.277
clk latency, fast, report (ns)         1.66 - 2.29    1.55 - 2.19
clk skew, fast, report (ns)            0.623          0.642
sl_clk latency, builder (ns)           1.06           0.92 - 0.94
Unit gate clock pins, slow (ns)        1.97 - 3.32    1.49 - 2.88
Setup WNS / TNS slow (ns)              -1.070 / -32.2 -1.259 / -19.5
Setup WNS fast (ns)                    0.526          0.431
Hold WNS slow / fast (ns)              0.342 / 0.100  0.307 / 0.056
Slew violations / at register clocks   38 / 17        72 / 23
Cells without taps                     124,046        124,779
Cell area (um2)                        1,429,831      1,428,923
====================================== ============== ==============

Global routing
--------------

``make grt`` on the branch tree, against the old flow's tree (same placement
and the same ``flow/global_route.tcl``):

====================================== ================ ================
Figure, after global routing           old flow         branches
====================================== ================ ================
Setup WNS / TNS slow (ns)              -3.182 / -2028   -4.576 / -814
Setup WNS fast (ns)                    0.567            0.454
Hold WNS / TNS slow (ns)               -0.020 / -0.03   -2.009 / -601
Hold WNS / TNS fast (ns)               -0.128 / -8.1    -1.447 / -1502
====================================== ================ ================

The branch tree does not survive global routing. The feeders' single wires
of 1 to 2.2 mm run on met3 and met4, which overflow over a third of the die,
and antenna repair puts buffers on them (a buf_12 behind the ungated feeder
shows 0.44 ns). The path gate's feeder net comes out at 0.99 pF, and the delay
cell behind it takes 1.55 ns at the fast corner, so the path manager's
registers are clocked about 1 ns after the ungated ones and removal and hold
fail by up to 2 ns. The worst setup path is the enable of the combiner gate
from ``u_path_manager.user_start`` (-4.58 ns).

One more try put a clkbuf_16 every 600 um along each feeder. It moved the
branches to 5.16 to 5.37 ns at the stage and still failed after global
routing (setup -4.243 / -4146 ns, hold -1.207 ns slow and -0.668 ns fast),
so it was not kept.

The tree with only the unit gates moved to their centres and one builder
call routed better than both: setup -2.824 / -885 ns, hold -0.036 ns slow
and -0.171 ns fast after global routing, against -1.422 ns setup at the
stage.

The clock gates' enable paths lose what lies below each gate. The path gate's
clock pin now arrives at 1.67 ns and its registers at about 4.9 ns, so
``srch_valid`` to ``u_path_gate.u_cell`` fails by 1.26 ns (1.07 ns before).
The combiner gate's enable from ``u_combiner.active[63]`` fails by 0.60 ns
(0.40 ns before). The gates stay at the top of their units, where they stop
the most clock power in idle.

Still open
----------

- The branch tree fails hold by up to 2 ns after global routing and should
  not go into the flow as it is. The feeders need a route that the estimate
  can trust (a reserved layer or a non-default rule that global routing keeps)
  before the stage figures mean anything.
- Insertion is 5.36 ns at its latest register against the specification's
  4.5 ns, and the late spread is 0.85 ns against the 0.6 ns skew limit. The
  aims of about 4.2 ns and 0.4 ns were not reached.
- The combiner's feeder drives 2.2 mm of wire, and the gate's clock pin sees
  0.79 ns of slew. Four leaf gates drive their registers with 0.52 to 0.64
  ns of slew, above the SDC's 0.5 ns and far above the 0.22 ns aim. The old
  flow had 0.80 ns at its worst register.
- Hold at the fast corner ends at 0.056 ns, short of the 0.1 ns margin that
  repair aims for.
- ``sl_clk`` now reaches its registers 0.13 ns earlier. The link lanes stay
  inside the -0.8 to 0 ns window (-0.54 to -0.23 ns at slow, -0.28 to -0.17
  ns at fast), but the lane delays were not chosen again.
- Not tried: a trunk on a non-default rule after routing, useful skew, an
  H-tree of fixed geometry, and clock-pin slew at the typical corner.

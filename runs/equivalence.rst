Equivalence of the layout netlists
==================================

These runs brought up the equivalence check that CI runs on the last
netlist of its flow. They started on the placed netlist, written from
``3_place.odb`` after scan replacement, stitching and repair, and ended on
the routed one. The reference is always the RTL of the same synthesis.
The job and its settings are described in ``tools/README.rst``, and
``tools/logs/equivalence.rst`` holds the checker's own lines from these
runs. All runs used four threads.

Scan mode
---------

The first job held only ``scan_en`` low. The checker found a real
difference at ``sym_data[13]`` in the third cycle, and named an inferred
clock gate and the gated read pointer of ``u_link_fifo`` as suspects. The
witness and every failing point that it listed had ``scan_mode`` at 1.

Scan replacement ties the test enable of each clock gate that synthesis
inferred to ``scan_mode``, so in that mode every gated register loads on
each edge, where the RTL still honours its enable. This is the intended
shift-mode behaviour, not a fault, so the job now holds ``scan_mode`` low
too and proves the function mode alone.

Queue read past the end
-----------------------

With both scan inputs held, the search spent its whole 900 s budget and
gave no answer. The 32 ``sym_data`` bits of the combiner were left, each
resting on the x that the RTL reads when the 31-entry symbol queue is read
at entry 31. No reset state reaches that pointer, but the netlist may
power up there. The reference writer reports that read, and the job now
lets an x of the RTL take any value. With that the proof closed in 53 s.

Results
-------

=================================== =========== =========== ============== ========
Run                                 scan_mode   x of RTL    Result         Wall (s)
=================================== =========== =========== ============== ========
Placed, first job                   free        must match  difference     223
Placed, scan_mode held              0           must match  no answer      868
Placed, both fixes                  0           any value   proved         53
Placed, ``make ci-equiv``           0           any value   proved         38
Broken placed copy                  0           any value   difference     152
Routed (``5_route``), same RTL      0           any value   proved         48
Routed, against later RTL           0           any value   no answer      594
Routed, ``make ci-equiv``           0           any value   proved         45
Broken routed copy                  0           any value   difference     153
=================================== =========== =========== ============== ========

The ``make ci-equiv`` rows are whole CI paths in a private build folder
(``make BUILD_DIR=build/equiv/flow THREADS=4 ci-equiv``). With
``CI_FLOW_TARGET`` at ``place``, synthesis to placement took 64 s and the
whole target 4 min 15 s. Once CI went on to ``route``, the same command
proved ``5_route.v`` and took 24 min 44 s, of which detailed routing was
15 min.

The placed proof compared 67 output bits and 810 SRAM pins, with 24,965
register bits in the RTL against 28,674 in the netlist (24,747 flops and
3,927 gate latches). The 31,617 tap cells were dropped, and nothing was
left open. In both broken copies the checker named the edited cell
(``output109``, now an inverter on ``reg_ack``) as the first suspect.

The first two routed rows were run by hand on the first routed database,
to see whether the job holds past placement. Against the RTL it was
synthesized from, it passed in 48 s, with the fill cells dropped as well
(183,810 instances) and the 69 antenna diodes taken as loads alone.
Against the working RTL, in which the sample buffer's fault counters had
since grown from 5 to 10 bits, it found no trace within the budget and
ended without an answer. The check fails on that, as it should, but the
run shows that a deep difference need not come out as a counterexample.
The routed proof through make also left nothing open.

Not checked
-----------

* Scan and test mode: the chains, the reset bypass of the synchronizers and
  the gates forced on by ``scan_mode``. The ``scan_out`` port is left out
  of both designs.
* The value of ``sym_data`` loaded from queue entry 31, which the RTL leaves
  as x.
* Glitches on clocks and resets, and the crossings between the three
  clocks, which the checker does not judge with several clocks.
* The SRAM macros beyond their pins, and the latch timing of the clock
  gates, which are taken as enables.

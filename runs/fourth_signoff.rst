Fourth sign-off: clean5, clean6 and clean7
==========================================

Each run is ``make signoff`` in a fresh clone of the repository, with
nothing else running on the machine but trial flows, at eight threads. The
clones have no locked limits beside them, so ``lock`` is not applicable there.

clean5
------

Run clean5 is commit ``99dfced``, whose layout is byte for byte that of
clean4 (``runs/third_signoff.rst``). It is the first sign-off that ran to
the end in one process, in 65 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3906 s
   SIGNOFF OPEN uluru_rake (not signed off): 24 passed; open: slack, clocks,
   electrical, goals, record; not applicable: lock, frozen, rebuilt, levels, faults

Its figures equal clean4's. DRC, which had not finished in clean4, passes.
The project's own checks failed on utilization, the clock tree and idle
power, as in clean4.

Changes from clean5 to clean6
-----------------------------

================================ ==========================================
Change                           Record
================================ ==========================================
Wire estimate made again with    ``runs/slew_repair.rst``
the test ports' case analysis
lifted, before slew repair
Register clock pins held to the  ``runs/slew_repair.rst``
tree's slew aim as a limit
The combiner's user scanner on   row 25 of ``doc/design_review.rst``
the free clock, so the
combiner's gate opens only for
its work (new RTL freeze)
Die frozen at 3389.22 x 2265.32  ``flow/settings.tcl``
um
================================ ==========================================

clean6
------

Run clean6 is commit ``5fc39f6``, run as ``make signoff
SIGNOFF_ARGS=--record`` so that sign-off wrote ``runs/signoff.csv``. It
took 64 minutes of sign-off after 25 minutes of flow:

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row uluru_rake:record: remove the row
   SIGNOFF FAIL uluru_rake (not signed off): 24 passed; failed: record; open:
   slack, clocks, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults

The record check failed only because ``signoff/pending`` still listed it
while the run wrote the record. Commit ``996c77c`` removes the row and
commits the record, and clean7 runs the same layout on it.

================================== ================= =================
Figure                             clean5            clean6
================================== ================= =================
Setup WNS at ss (ns)               -1.800 (299       -2.499 (289
                                   endpoints)        endpoints)
Hold at ss, tt, ff                 met               -0.011, -0.012 ns
                                                     on 3 and 4 SCD
                                                     pins; ff met
Slew pins over 0.5 ns, ss/tt/ff    4,741 / 796 / 314 3,317 / 253 / 97
Clock-pin slew over 150 ps at tt   417 pins, 305 ps  16 pins, 183 ps
Port registers of clk              pass              pass
clk insertion, skew at ss (ns)     6.537, 1.026      8.260, 1.301
clk insertion, skew at ff (ns)     2.292, 0.328      2.798, 0.336
Lane skew at ss (ns)               -0.709 to -0.370  -0.873 to -0.560
                                                     (15 faults)
Lane skew at ff (ns)               -0.273 to -0.168  -0.316 to -0.240
Idle to full cell power            18.1%             14.5% (20.1 of
                                                     138.2 mW)
Flops behind a clock gate          96.8%             96.8%
Static IR drop                     0.93%             0.96%
Routed cells without taps, fill    133,546           134,874
Synthesized cells (sign-off)       81,034            81,051
Placed utilization                 30.9%             31.1%
DRC, LVS, antennas, routing        pass              pass
Mutants                            pass              pass
================================== ================= =================

The combiner change brings idle power under its limit. In the bench its
gate is open in 626 of 23,524 cycles of the idle window, against every
cycle before.

The slew repair of the test-enable nets takes the slew count down by 30%,
and the clock-pin slew limit takes the clock pins over 150 ps at tt from 417
to 16. The core tree came out later and wider on the new placement (the
tree stage read 5.72 to 6.34 ns, against 4.42 to 5.39 ns in run s1), and
the lanes moved 0.16 to 0.19 ns to the hold side, past the -0.8 ns bound at
ss. We have not separated how much of that comes from the new placement
and how much from the sink slew limit: on the same placement (runs s1 and
a1) the limit moved the tree stage's latest register by 0.05 ns.

The worst setup path is now the ``srch_valid`` input to the path gate's
enable, whose clock pin arrives early in the tree, then the sample-buffer
grant (an engine's request register to a macro's address pins in one
cycle). The hold misses are scan-data pins between neighbouring flops,
12 ps at most.

The hand-off views built from clean6's database pass ``make
handoff-check``: the LEF and GDS agree on the die and all 198 pins, the
three timing models lie within 9.0 ps of the routed design's port timing
(tolerance 10 ps), and the SDC of each mode and corner gives the flow's
worst slacks within 1 ps.

clean7
------

Run clean7 is ``make signoff`` in a clean clone of commit ``996c77c``
(release 1.0). The flow rebuilt the layout of clean6, and sign-off compared
its figures with the record that clean6 wrote:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4310 s
   OPEN  goals        1 of 3 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN uluru_rake (not signed off): 25 passed; open: slack, clocks,
   electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults
   OWN CHECKS FAIL: check-utilization check-lanes check-clocks

Every figure of sign-off and of the project's own checks equals clean6's,
but for the bench's simulation time (26.4 s against 20.6 s).
The CI command (``.ci/run``) passed in another clean clone of ``996c77c``
beside it.

Layout of the session mends
===========================

The session mends (a stale bit per slot in the path manager, a void flag
through the loop unit and the combiner, a fault flag from the sample buffer
through the engines, and the scanner flush at a link restart) add 2,921
cells and 297 registers to the synthesized netlist (83,410 cells, 24,351
registers). Every run below is the flow at eight threads from that netlist,
unless it says otherwise.

First layout
------------

Run lay1 took the flow of 44bab43 unchanged. The layout grew to 144,658
cells at detailed route (135,004 for 44bab43), and setup at ss read
-1.188 ns there (-0.727 ns before). The worst path runs from the path
manager's write flags to the path gate's enable, whose clock pin sits 4.6 ns
above the registers that launch it. The ECO then rerouted 4,877 nets, and
its detailed route did not close: it cycled between 9 and 45 violations for
over half an hour. The markers lay in the corners of the deskew macros'
pin edges, at x 2611 to 2626 um, beside the drivers that the ECO had grown,
with two more at the west mouth of the middle buffer channel. The run was
stopped.

=========== ============================================ ==================
Run         Change from lay1                             Result
=========== ============================================ ==================
lay2        any_active taken from a register loaded      global route failed:
            with the next state's OR, off the path       4% of the die over,
            gate's enable                                up to 214% at
                                                         (110.4, 924.6) um
t1          ECO only, from lay1's routed design:         19 violations after
            router seed 1                                the first route, 27
                                                         to 54 on the second;
                                                         stopped
t2          ECO only: off-track spreading in the router  25, then 49; stopped
t4          ECO only: setup margin 0 in place of 0.3     38 to 54 in the
                                                         first route; stopped
t3          density blockages of 50% in a 25 um band     ECO clean in 156 s
            round the deskew pair's outer edges and      (3,089 nets
            west sides                                   rerouted)
=========== ============================================ ==================

The band of t3 (commit ``d28fa50``) moved the placement as a whole, not
only beside the deskew macros:

========================== ========= ========= =========
Figure                     44bab43   lay1      t3
========================== ========= ========= =========
cells at global route      134,203   143,858   139,853
setup at global route, ss  -1.996    -1.953    -0.903
cells at detailed route    135,004   144,658   140,604
setup at detailed route    -0.727    -1.188    -0.399
setup after the ECO        -0.405    (stuck)   -0.308
========================== ========= ========= =========

Setup figures are the flow's, in ns, from its own extraction. lay2's
register for any_active was not taken, because its layout did not route;
the path gate's enable still reads the OR of the 256 slots.

Hold and port buffers after the rounds
--------------------------------------

Sign-off's slack and electrical checks on t3's final database (run so_t3)
found two failures that no pending row lists:

* hold at ff, -0.014 ns from ``scan_in[10]`` to the scheduler's
  ``queue_slot[214][6]`` SCD pin, with ``scan_in[11]`` at -0.007 ns and
  ``srch_data[14]``, ``[12]`` and ``[18]`` within 0.02 ns;
* ``port_buffers`` on ``sl_rst_n``: the tree stage had hung the link
  reset's two synchroniser flops on the port itself, beside the port's
  buffer.

The repair rounds read hold at ff on the slow corner's wires, and the flow
times the inputs against one register chosen over all corners, where
sign-off takes each corner's own mean arrival (``queued[188]`` at ff, whose
clock comes 0.21 ns before the capturing flop's). Commit ``2ef57ed`` ends
the rounds with a step that extracts each corner with its own rules, pads
the hold ends that miss the margin and puts port loads that are not a
buffer, inverter, delay cell or diode behind a buf_2 of their own. On t3's
database (trial fix) it padded four ends and buffered the two ``sl_rst_n``
loads: ``port_buffers`` passed, but hold at ff read exactly as before,
because the flow still read those inputs above its margin. Commit
``67ea7a0`` takes the core inputs' minimum input delay 0.2 ns earlier for
that repair; on t3's database (trial fix2) it padded 24 ends of 53, and
sign-off's slack check then read hold +0.065 ns, with setup unchanged.

=============================== =========== =========== ===========
Sign-off figure                 so_t3       fix         fix2
=============================== =========== =========== ===========
setup at ss (ns), endpoints     -0.622, 78  -0.622, 78  -0.622, 78
hold, worst corner (ns)         -0.014      -0.014      +0.065
port_buffers                    fail        pass        (not run)
slew pins over at ss, tt, ff    66, 9, 3    66, 9, 3    (not run)
=============================== =========== =========== ===========

Run clean16
-----------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of ``67ea7a0``. Its
final DEF equals that of trial fix2. The machine's out-of-memory handler
stopped the sign-off command after the power check (3,417 s), while the CI
command and ``make handoff handoff-check`` ran in other clones, so
``runs/signoff.csv`` was not written. The project's own checks ran in full.
Lines from the run::

    PASS  bench        17 of 17 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 916 s
    OPEN  electrical   13 of 19 items passed, 3215 s
            fail slew/func/ss_100C_1v60: 66 pins over; worst clkbuf_leaf_47__003560_/A 1.425 ns (at most 0.5), clockgate$_2208/CLK 1.381 ns (at most 0.5) [open: ...]
    OPEN  slack        44 of 45 items passed, 3227 s
            fail setup/func/ss_100C_1v60: -0.62162 ns (at least 0), u_finger_scheduler.head_slot[1]$_DFFE_PP0P_/Q to u_path_gate.u_cell/GATE; 78 of 53163 endpoints miss, by 15.7 ns in all [open: ...]
    PASS  power        5 of 5 items passed, 3417 s
    /bin/bash: line 2: 15435 Killed                  signoff run signoff/uluru_rake.toml --record --out build/signoff/uluru_rake
    FAIL floorplan/utilization: 31.9% (1391565 um2 of cells in 4368286 um2), target 56% within 4 points
    FAIL clocks/func/ss: clk insertion 7.614 ns over 4.5 ns ...; clk skew 1.167 ns over 0.6 ns ...
    PASS power/tt: idle 21.348 mW / full 149.913 mW = 14.2% (limit 15%); 23567 of 24351 flops behind a clock gate, 96.8% (limit at least 90%)

Hold in the slack check's reports: +0.065 ns at ff, +0.129 ns at tt and
+0.288 ns at ss in the function mode. The checks after power (LVS, DRC,
routing, clocks, IR, netlist simulation, mutants, layout-to-RTL, goals and
record) have no result for this layout yet.

=============================== =========== ===========
Figure                          clean13     clean16
=============================== =========== ===========
synthesized cells, registers    80,489      83,410
                                24,054      24,351
routed cells (no taps, fill)    136,539     150,983
setup at ss (ns), endpoints     -0.446, 162 -0.622, 78
setup TNS at ss (ns)            -21.12      -15.70
hold, worst corner (ns)         +0.068      +0.065
slew pins over at ss, tt, ff    166, 40, 24 66, 9, 3
clk insertion, skew at ss (ns)  6.477       7.614
                                1.281       1.167
placed utilization              30.8%       31.9%
idle power share, gated flops   14.4%       14.2%
                                97.0%       96.8%
=============================== =========== ===========

Run clean16b
------------

``signoff run signoff/uluru_rake.toml --record`` in clean16's clone, on the
same layout, with nothing else running. It wrote ``runs/signoff.csv``::

    OPEN  electrical   13 of 19 items passed, 1621 s
    OPEN  slack        44 of 45 items passed, 1628 s
    PASS  lvs          11 of 11 items passed, 2567 s
    PASS  mutants      2 of 2 items passed, 3104 s
    PASS  clocks       22 of 22 items passed, 3129 s
    PASS  rtl          7 of 7 items passed, 3330 s
    PASS  ir           2 of 2 items passed, 3355 s
    PASS  routing      6 of 6 items passed, 3599 s
    PASS  gatesim      24 of 24 items passed, 3648 s
    PASS  drc          3 of 3 items passed, 4272 s
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF OPEN uluru_rake (not signed off): 25 passed; open: slack, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Its slack and electrical items read as clean16's. Clock-pin slew at tt is
127.8 ps and the port registers lie within 0.325 ns; IR drop 0.96%;
mutants 28 of 30 and 17 of 20, with the survivors of clean13 (11, 15, 97,
98 and 108); the layout-to-RTL comparison rests 204 of 73,895 compare
points on 20,000 random cycles.

ECO on the routed clock tree
===========================

E1, the layout of the session-end mend, failed two sign-off items that had
passed before (recovery at ss and register clock-pin slew at tt), and its
setup at ss and ``clk`` insertion at ss stayed short of clean13's -0.446 ns
and 6.477 ns (``runs/session_end_layout.rst``). These runs read the causes on
E1's routed database and mend them in a new stage after the repair rounds,
``5_eco_tree`` (``flow/eco_tree.tcl``), which the final stage now streams.
Trial S1 ran the stage's scripts by hand, at eight threads, on a copy of
E1's ``5_eco_routed.odb``; F1 is the layout that make builds with the stage.
Unless a line says otherwise, "kit extraction" is the flow's own extraction
with the kit's rules and via resistances, and "trial extraction" the one
that each clock trial makes (the kit's slow-corner rules for every corner).

Causes, read on E1
------------------

- Recovery. The path manager's reset register (``u_path_manager_reset``)
  drives its 2,665 clears through the scan multiplexer and a chain of 22
  buffers that repair laid along the unit, about 7.5 ns at ss. The register
  is clocked through 17 levels of the top tree, at 6.17 ns, the clears of
  ``hit[0]`` and ``hit[2]`` at 5.41 ns behind a leaf gate, so the chain's
  far end missed recovery by 0.181 ns (sign-off; -0.319 ns on the kit
  extraction). Nine clears were under 0.2 ns on the kit extraction.
- Clock-pin slew at tt. The 20 engine-4 registers at 213 ps at tt hung on a
  sink buffer (a clkbuf_8) that the ECO had put in for 20 pins over 159 by
  106 um; at ss they read 0.348 ns, over the ECO's aim of 0.23 ns, which the
  ECO had not judged again once the buffer was routed. Over all 24,379
  register clock pins of E1's sign-off report, the tt slew was at most 0.67
  times the ss slew, so an aim at ss of 0.23 ns does not bound tt at 150 ps.
- Setup. On the kit extraction the worst ends were the path gate's enable
  (-0.435 ns; the gate's clock pin at 2.04 ns, the slot-state registers that
  launch the path at 6.1 ns behind eight levels of the gate's subtree), an
  engine's read path to another engine's finger count (-0.431 ns, the
  capture clocked 0.92 ns before the launch), the leaf gates' enables from
  the path manager's hit registers, and the loop unit's write-back slot to
  the path manager. Four unit gates missed their enable (path -0.435, loop
  -0.310, crossbar -0.300, combiner -0.065 ns), each driving one clock
  buffer within a few microns.
- Insertion. The latest registers were engine 5 (6.975 ns in the own check),
  whose top-tree branch held four buffers of about 0.21 ns that each drove
  one buffer a few microns away (balancing delay for a branch that routing
  made the latest), engine 6 (6.83 ns, whose subtree runs 820 um west and back
  to reach its east half), and the context store (6.885 ns). Pulling the
  latest branches earlier as a whole cost setup: of 40 such removals tried
  one at a time on E1 (latest first, each kept where setup got no worse),
  20 made the worst setup slack 0.01 to 0.13 ns worse, on the paths into the
  branch that had moved, and 17 were kept.

``repair_clock_tree`` of the router on the routed database (with a skew
limit of 0.3 ns, and with 0.5 and 0.9 ns of useful skew) made one round
each, read it worse (setup -0.58 to -0.59 ns, hold -0.03 ns on its own
extraction) and took it back.

The stage
---------

1. Resets and clock pins, in rounds until nothing misses (at most three):
   each corner's wires extracted with the kit's rules (the typical corner
   loaded for this stage alone); the clears of a reset tree under 0.2 ns of
   recovery at ss get a feed of their own from the tree's root (a buffer at
   the root, repeaters every 400 um, a buffer at the clears' middle); a
   register or SRAM clock pin over 0.135 ns at tt gets the largest driver of
   its kind, or, behind a driver of the largest size, its pins are halved
   across their box, each half behind a new clkbuf_16.
2. Clock tree trials, each placed, routed in detail and extracted on its
   own, and kept only where setup gets no worse, hold keeps 0.02 ns (or what
   it was), and the router leaves no marker:
   a. a unit gate whose enable misses setup trades places with the clock
      buffer that it drives alone, kept where the enable gains;
   b. a clock buffer above registers later than 6.35 ns hangs one level
      higher, or its parent goes where the buffer was its only load, kept
      where the latest arrival falls, or the sum of arrivals over 6.35 ns
      falls by 1 ns, and setup TNS loses at most 1 ns (150 trials);
   c. for the 40 worst setup ends, the launching register's clock leaf one
      level higher, or a clkbuf_2 in front of the capturing register's leaf,
      kept where the worst setup slack gains 1 ps and TNS loses at most 1 ns,
      in up to three passes.
3. Resets and clock pins judged again, hold repaired on each corner's
   extraction, fill.

Trial S1
--------

On E1's ``5_eco_routed.odb``, the first round fed the path manager's nine
clears from the root (1,695 um, four repeaters), gave five leaf drivers the
largest size, and split three nets; the second round split the 20-pin net
again; the third found nothing. The path gate's swap was kept (its enable
-0.433 to -0.341 ns on the trial extraction); the loop, crossbar and
combiner gates' swaps were taken back (setup -0.73, hold -0.42 and setup
-0.48 ns). Thirteen of the 150 latency trials were kept (latest arrival
6.836 to 6.652 ns on the trial extraction), and after them one more pair
of the engine 6 sequencer's clears came under the recovery margin and was
fed. The stage took 26 minutes.

Sign-off ``--only slack,clocks,electrical`` on S1's final layout: recovery
met, register clock-pin slew at tt met (both pending rows then reported
"nothing fails"), setup at ss -0.450 ns on 230 endpoints (35.44 ns in all;
worst an engine's read path to another engine's finger count), hold +0.054
ns, slew at ss 67 pins over (65 in E1) and 5 at tt. The own clock check read
``clk`` insertion 6.887 ns and skew 1.160 ns at ss (the context store at
6.887 ns, engine 6 at 6.834 ns, engine 5 at 6.767 ns), against 6.975 and
1.252 ns in E1; the trial extraction had read the latest arrival 0.24 ns
earlier than the own check does, on the context store.

The skew moves (step 2c, one pass of 40 ends then) ran on S1's result in a
second trial: three captures got a clkbuf_2 in front (setup on the trial
extraction -0.428 to -0.365 ns), and sign-off ``--only slack`` read setup at
ss -0.441 ns on 226 endpoints (34.66 ns in all), the worst again the path
gate's enable.

F1
--

``.ci/run`` in a clean clone of ``71acdc2``, with an empty ``HOME`` and eight
threads, built the flow with the stage and exited 0 after 91 minutes. Its
``5_eco_routed`` DEF equals E1's byte for byte. The stage made the same
first round, gate swaps and latency trials as S1 (13 of 150 kept), then
three skew moves in the first pass of 40 ends (a clkbuf_2 in front of the
capture leaves ``clkbuf_leaf_40__003555_``, engine 1's ``clockgate$_94`` and
``clkbuf_leaf_56_clk``; setup on the trial extraction -0.427 to -0.360 ns)
and none in the second (44 trials in all), fed the engine 6 sequencer's two
clears, and took 28 minutes. Its summary on the flow's own extraction:
142,457 cells, setup at ss -0.311 ns (E1 -0.350), TNS -21.1 ns (E1 -25.9),
hold at ff +0.071 ns.

``signoff run signoff/uluru_rake.toml --record`` on that build's final
layout (its lock line, "not applicable" in the clone, is left out of the
excerpt below; ``--only lock`` in the project's checkout passes):

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  bench        17 of 17 items passed, 78 s
    PASS  structure    6 of 6 items passed, 79 s
    PASS  coverage     3 of 3 items passed, 253 s
    PASS  antenna      1 of 1 items passed, 294 s
    PASS  equiv        6 of 6 items passed, 364 s
    PASS  crossings    9 of 9 items passed, 464 s
    PASS  placement    4 of 4 items passed, 986 s
    OPEN  electrical   15 of 19 items passed, 1083 s
            fail slew/func/ss_100C_1v60: 67 pins over; worst rebuffer315015/A 0.8631 ns (at most 0.5), hold392596/X 0.8629 ns (at most 0.5) [open: 65 pins over the  ...
            fail slew/func/tt_025C_1v80: 5 pins over; worst clkbuf_leaf_13_clk/A 0.5616 ns (at most 0.5), clkbuf_12_5_0_clk/A 0.5166 ns (at most 0.5) [open: 5 pins  ...
            fail slew/shift/ss_100C_1v60: 67 pins over; worst rebuffer315015/A 0.8631 ns (at most 0.5), hold392596/X 0.8629 ns (at most 0.5) [open: 65 pins over the ...
            fail slew/shift/tt_025C_1v80: 5 pins over; worst clkbuf_leaf_13_clk/A 0.5616 ns (at most 0.5), clkbuf_12_5_0_clk/A 0.5166 ns (at most 0.5) [open: 5 pins ...
    PASS  parasitics   3 of 3 items passed, 1087 s
    OPEN  slack        44 of 45 items passed, 1089 s
            fail setup/func/ss_100C_1v60: -0.44119 ns (at least 0), u_path_manager.slot_state[49][0]$_DFF_PP0_/Q to u_path_gate.u_cell/GATE; 226 of 53163 endpoints  ...
    PASS  corners      12 of 12 items passed, 1089 s
    PASS  grid         7 of 7 items passed, 1894 s
    PASS  power        5 of 5 items passed, 2047 s
    PASS  lvs          11 of 11 items passed, 2064 s
    PASS  macros       11 of 11 items passed, 2539 s
    PASS  exceptions   3 of 3 items passed, 2631 s
    PASS  clocks       22 of 22 items passed, 2631 s
    PASS  constrained  19 of 19 items passed, 2631 s
    PASS  sdc          22 of 22 items passed, 2632 s
    PASS  ir           2 of 2 items passed, 2697 s
    PASS  rtl          7 of 7 items passed, 2717 s
    PASS  mutants      2 of 2 items passed, 3111 s
    PASS  drc          3 of 3 items passed, 3376 s
    PASS  routing      6 of 6 items passed, 3393 s
    PASS  gatesim      24 of 24 items passed, 3652 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 7.6777e+06 (at most 5.81e+06) [open: 7.68 mm2 (at most 5.81): the 56% outline (5.56 mm2 at the RTL freeze) does not route, because it ...
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN uluru_rake (not signed off): 25 passed; open: slack, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

The bracketed reasons of the open items are those of the pending rows at
``71acdc2``; the slew row now gives 67 pins. Further figures from its
``report.json``: hold +0.054 ns at ff (+0.119 at tt, +0.296 at ss);
register clock-pin slew at tt at most 134.87 ps, on
``gen_engine[2].u_engine.u_derotator.sample_i5[6]``, 0 of 24,351 pins over
150 ps; port registers within 0.459 ns of the mean at ss; IR drop 0.938%
(vccd1) and 0.902% (vssd1); mutants 28 of 30 and 17 of 20 (survivors 11
and 19, and 97, 98 and 108 in the control draw, the same changes as E1's
97, 98 and 109); layout-to-RTL 204 of 73,895 compare points on random
cycles, as in E1.

The project's own checks on the same layout (``make own-checks``): ``clk``
insertion 6.886 ns and skew 1.159 ns at ss (E1 6.975 and 1.252; the latest
register ``u_context_store.ctx_data[176]``, 6.885 ns in E1), 2.462 ns and
0.405 ns at ff; lane skew -0.672 to -0.310 ns at ss and -0.262 to -0.150
ns at ff; idle power 14.3% (20.978 of 147.112 mW) with 96.8% of the flops
gated; scan and four-state pass; utilization 32.0% (open, as before).

Against the figures before the session mends (clean13): setup at ss -0.441
ns against -0.446 ns, skew 1.159 ns against 1.281 ns; ``clk`` insertion
6.886 ns against 6.477 ns is still short. Two pins over the slew limit at
ss are new against E1 (67 against 65, the worst unchanged at 0.863 ns):
``rebuffer334898/Y`` and ``_061365_/B`` at 0.567 ns, on a net whose cells
did not move but whose route the stage's patch took from met1 and met2 to
a met3 and met4 detour (the router reroutes neighbours of the nets it is
given); the stage has no slew round after its patches, as
``flow/eco.tcl`` has.

``make handoff handoff-check`` in the same clone passes on F1's database:
the LEF and GDS agree on the die and all 198 pins, the timing models lie
within 7.3 ps (ss), 6.4 ps (tt) and 3.0 ps (ff) of the routed design's port
slacks, and the SDC files give the flow's worst slacks (function mode at ss:
setup -0.431 ns, hold +0.296 ns).

# Uluru-RAKE

Uluru-RAKE is the rake demodulator of a satellite-gateway channel unit. It
takes one 1.2288 Mcps carrier from a DDR sample link, tracks up to 256 fingers
(64 users at four fingers each) with seven finger engines, and sends one
maximal-ratio-combined symbol per user every 64 chips. It is one flat level,
`uluru_rake`, on sky130hd at 110.592 MHz, with 14 SRAM macros, and has a
functional and a scan shift mode.

![Routed design](doc/figures/routed.png)

Routed layout of run F1, drawn from its final DEF by the commands of
`make routed-image`.

The design is **not signed off**. The figures below come from run F1:
`signoff run signoff/uluru_rake.toml --record` on the layout that `.ci/run`
built in a clean clone of commit `71acdc2`, and the project's own checks
(`make own-checks`) on that layout. Sign-off ends SIGNOFF OPEN: no check
fails, and setup at ss, slew and the die-area goal stay open under their
rows in `signoff/pending`. Recovery and register clock-pin slew at tt,
which E1 failed, pass again. Every other check of sign-off passes.
The project's own checks fail on utilization and the core clock tree. The
layout routes with no router marker and passes DRC, LVS and antennas, on a
3:2 outline at 30% utilization instead of the specification's 56%, where
the route does not fit on met1 to met4 beside the SRAMs.

Since E1 the flow has one more stage after the repair rounds, the ECO on the
routed clock tree (`make eco-tree`, `flow/eco_tree.tcl`), which `make final`
now streams. It times reset recovery at ss and register clock-pin slew at
tt on each corner's own extraction, feeds the clears of a late reset tree
from the tree's root and mends the clock pins, then tries clock tree moves
one at a time, each routed and timed on its own and kept only where it
gains without losing setup or hold: the path gate below the buffer it
drives, late branches one level higher, and earlier or later clock leaves
at the worst setup ends. Against E1 (and clean13, before the session
mends), setup at ss reads -0.441 ns on 226 endpoints (-0.521 ns on 252;
-0.446 ns on 162), recovery and the tt clock-pin slew pass, and `clk`
insertion and skew at ss read 6.886 ns and 1.159 ns (6.975 ns and 1.252 ns;
6.477 ns and 1.281 ns). Insertion is not back at clean13's figure: the
latest registers, the context store's at 6.886 ns, are as late as in E1
([runs/tree_eco.rst](runs/tree_eco.rst)). The pending rows name the items
that fail, so a new hold, recovery, removal, gating, capacitance or fanout
failure fails CI and `make signoff`
([runs/pending_keys.rst](runs/pending_keys.rst)).

## RTL freeze

The RTL is frozen at commit `fa17ec4`, with seven finger engines, the
session mends of rows 27 and 28 of the design review (`4278b31`, `db691a9`)
and the path gate's enable without the pick; the freezes before it were
`4278b31`, `e34a96e`, which clocks the path manager's searcher port ahead
of its gate (row 26), `0f24f53` and `7d95b73`. Synthesis gives 83,294 cells
and 24,351 registers, about 5% short of the estimate of 88,000 instances; nothing is
padded to close the gap. The outline below was derived
from the netlist of `7d95b73` (81,034 cells), and the die stays as it was.
From that netlist the 3:2 outline at 56% is a die of about 2888 x 1925 um
(5.56 mm2), within the specification's goal of 5.81 mm2, but its global
route asks for 85% of the track-gcells that the macros leave free and
overflows over a third of the die. The RTL changes that cut the wire (rows
18 to 20 of the design review) and three further attempts at 56% (a wider
link strip with looser engine regions, keep-outs at the macro pin edges, and
routability-driven placement) all overflowed by 30% to 46% of the die
(`runs/outline_trials.rst`). The layout therefore uses the smallest 3:2
outline that routed in the trials, derived from the same netlist at 30%: a
die of 3389.22 x 2265.32 um (7.68 mm2). The outline stays open in
`signoff/pending`.

The first freeze was at commit `d896016` (six engines, 92,484 cells, die
2946.70 x 1971.56 um). It was reopened for routability, and the design moved
to seven engines to come nearer the size estimate.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss | 110.592 MHz (9.042 ns) | -0.441 ns on 226 endpoints, 34.65 ns in all (miss); -0.521 ns on 252 in E1, -0.446 ns on 162 in clean13 | F1 |
| Hold, ss, tt, ff | no negative slack | met; worst +0.054 ns at ff | F1 |
| Recovery and removal | no negative slack | met (recovery -0.181 ns at ss in E1) | F1 |
| Placed instances | about 88,000 (estimate) | 83,294 synthesized cells; 142,457 routed cells without taps and fill | F1 |
| Utilization | 56% | 32.0% placed on the 30% outline (miss) | own check, F1 |
| Outline | 3:2, at most 5.81 mm2 | 3389.22 x 2265.32 um, 7.68 mm2 (miss) | F1 |
| Finger-chips per chip | at least 256 | 256 (pass) | bench workload, F1 |
| Pin to sample-buffer write | at most 14 cycles | 9.81 cycles | bench workload, F1 |
| Routing, DRC, LVS, antennas | clean on met1 to met4 | pass; no overflow, no router marker | F1 |
| Slew at ss, tt, ff | 0.5 ns | 67, 5 and 0 pins over, worst 0.863 ns at ss (miss); 65, 5 and 0 in E1 | F1 |
| Load, fanout, port buffers | library limits; a buffer at every port | pass | F1 |
| Clock-pin slew at tt, port registers | 150 ps; within 0.5 ns of the mean | at most 134.9 ps, 0 of 24,351 pins over (pass; 213.3 ps on 44 pins in E1); port registers within 0.459 ns (pass) | F1 |
| Core clock insertion, skew | 4.5 ns, 0.6 ns | 6.886 ns and 1.159 ns at ss (miss); 2.462 ns and 0.405 ns at ff; 6.975 ns and 1.252 ns at ss in E1, 6.477 ns and 1.281 ns in clean13 | own check, F1 |
| Lane skew, data minus clock | within 0.8 ns, aim -0.4 ns | -0.672 to -0.310 ns at ss; -0.262 to -0.150 ns at ff | own check, F1 |
| Idle standard-cell power | at most 15% of full load | 14.3%, 21.0 of 147.1 mW | own check, F1 |
| Flops behind a clock gate | at least 90% | 96.8% | own check, F1 |
| Static IR drop | 2.5% per rail | 0.94% | F1 |
| Scan shift, four-state | all chains shift, outputs known after reset | pass (16 chains) | own checks, F1 |
| Bench, coverage, equivalence, crossings | pass | pass (twelve bench runs) | F1 |
| Netlist simulation, layout-to-RTL | pass | pass | F1 |
| Mutants | 26 of 30 and 14 of 20 | pass (28 of 30 and 17 of 20; survivors 11 and 19, and 97, 98 and 108 among the control draw) | F1 |
| Record of figures | within 2% of `runs/signoff.csv` | written by F1 (`--record`) | F1 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: slack, electrical and the die-area goal open under their pending rows; no check fails | F1 |

F1 is `signoff run signoff/uluru_rake.toml --record` on the final layout
that `.ci/run` built, at eight threads, in a clean clone of `71acdc2` with an
empty `HOME` (it exited 0 after 91 minutes); it wrote `runs/signoff.csv`.
That build's `5_eco_routed` DEF equals E1's byte for byte, so F1 is E1 with
the new stage. The clone has no lock folder beside it, so F1's lock item
read "not applicable"; `signoff run --only lock` in this checkout
compares the lock (it passes, 2 of 2 items). The own checks are `make
own-checks` on the same layout. The figures of E1, clean16 and clean13 are in
`runs/session_end_layout.rst`, `runs/session_layout.rst` and
`runs/routed_repair.rst`. `make handoff handoff-check` passes on F1's
database in the same clone, with the timing models within 7.3 ps (ss),
6.4 ps (tt) and 3.0 ps (ff) of the routed design. The commits after
`71acdc2` change tool notes, records, documents and one comment in
`flow/eco_tree.tcl`; CI has not run on them.
The SRAMs have only a typical timing view, so every figure that includes
them is an estimate with a 10% derate. Earlier runs are in [runs/](runs/)
and [runs/runs.csv](runs/runs.csv).

## Status

Closed: specification, interface and design review ([doc/](doc/)), reference
model and generated test cases, the RTL at seven engines with the session
mends of rows 27 and 28, the testbench (twelve runs and nine assertion
tests on the RTL), constraints for both modes, synthesis, the floorplan,
power grid and IR drop, scan insertion, placement, global and detailed
routing with no marker, DRC, antennas, LVS, equivalence of the flow's
netlist with the RTL, hold, recovery and removal, register clock-pin slew
at tt, load, fanout and port buffers, port register skew, lane skew at both
corners, idle power, the pending rows keyed to their failing items, and the
hand-off views with their checks. The throughput goal reads 256 finger-chips
per chip in clean11 to F1; the bench's window probe reads 1,023 to 1,025
finger-symbols in four-symbol windows at 33 phases, 1,024 on average
(`runs/throughput_window.rst`), so the workload window's phase against the
engine rounds decides the figure.

Open, each with its figure in `signoff/pending`:

- the 56% outline and the die-area goal (above);
- setup at ss, -0.441 ns on 226 endpoints: the path manager's slot states to
  the path gate's enable, whose clock pin sits at the top of its subtree;
  the context store's pending flags and the path manager's hit registers to
  leaf gates' enables; an engine's read path to the crossbar gate's enable,
  to the sample buffer's SRAMs and to other engines' finger counts; the
  slot states to `user_active` and `late_command_free`. The grant is one
  cycle by the specification (`runs/grant_paths.rst`, `runs/tree_eco.rst`);
- the core clock tree's insertion (6.886 ns at ss) and skew (1.159 ns); the
  builder balances every branch to the slowest, and its top tree takes 9 to
  10 levels to reach a unit gate. The routed-tree ECO keeps a move that
  pulls a late branch earlier only where setup does not lose, and the
  latest registers (the context store's, then engine 6, whose subtree runs
  820 um west and back) kept their arrival. A tree built by branches gained
  0.3 to 0.5 ns at the tree stage but lost 2 ns of hold after global routing
  (`runs/clock_tree_design.rst`), and regions that held the slot table
  together, to shorten the path gate's subtree, did not route
  (`runs/routed_repair.rst`, `runs/session_end_layout.rst`);
- slew on 67 pins at ss (65 in E1: the two new pins, a driver and its load at 0.567 ns, lie on one net whose route the routed-tree ECO's patch lengthened) and 5 at tt, not broken down for this layout.

## Release 1.0

Release 1.0 is commit `996c77c`. From a clean checkout of it, `make
signoff` builds the layout and runs the whole sign-off and the project's own
checks; run clean7 is that command, and [doc/release_notes.rst](doc/release_notes.rst)
gives its verdict, the views and every open item with its figure. `make
handoff` writes the hand-off views (GDS, abstract LEF, a timing model at ss,
tt and ff, both netlists, the SPEF of each extraction corner and each mode's
SDC at each corner) from the final database into
`build/uluru_rake/handoff/`, every timing view in a session with only its
own corner loaded. On clean6's database `make handoff-check` passes: the LEF
and GDS agree on the die and all 198 pins, the three timing models lie
within 9.0 ps of the routed design's port timing, and the SDC files give the
flow's worst slacks within 1 ps. On clean8's database it passed too, with
the models within 9.1 ps. On clean11's database (`make handoff
handoff-check` in its clone) it passes as well: the three models lie within
7.8 ps and all six SDC files pass. On clean12's database it passes with the
models within 5.6 ps, and on clean13's (`make handoff handoff-check` in its
clone) with the models within 5.7 ps and all six SDC files passing. On clean16's it passes with the models within 5.4 ps, on E1's with the models within 7.3 ps (ss), 6.4 ps (tt) and 3.1 ps (ff), and on F1's within 7.3, 6.4 and 3.0 ps. In `make handoff-check-test` the layout and
SDC checks reject their broken cases, and the model check rejects the ss
model timed at ff but passes the model written with the SDC's driving cells
(listed below). The integration notes are in `doc/integration.rst`.

Known weaknesses: the loop unit takes up to 140 cycles for seven results in
the worst case, more than the 135 cycles of one finger-symbol; the workload
run shows no late contribution, but the worst case is not proven. The scan's
read port reads at every edge, and the macros' share of the idle power is
not measured. The combiner's comparison with an ungated copy looks at its
outputs, not its registers, and runs in the project's bench script, not in
sign-off's bench. The mutants check of F1 passes with two survivors in the
whole draw and three in the control draw. Survivor 11 (the context store
arbiter's `grant != 0` inverted in its priority update) turns the
round-robin into a fixed priority, and a checker that the bench script
binds into the design holds the grants to round-robin order
([runs/mutant_survivors.rst](runs/mutant_survivors.rst)). Survivor 19
(`link_restart` inverted in the path gate's event) holds the path gate open
in nearly every cycle and changes no value that the bench checks; the idle
gate checker of the bench script, which holds the loop and path gates to 1%
of the idle run's parked window, is expected to catch it, as it caught the
same kind of survivor (15) in clean13, but it has not been run on this
mutant. Control survivor 97 (the loop unit's `row_held != 0` inverted in its
busy flag) is caught by the same idle gate checker in clean13's draw.
Survivors 98 (the derotator's `step_held` enable stuck at 1) and 108 (the
interpolator's `sample_q` enable stuck at 1; 109 in E1's draw) change no output: `make
mutant-proofs` proves the engine's front end equal to each of them from a
start of zeros under any inputs. The case of row 28 in the `sessions` run
rests on a margin of one cycle in this RTL: the combiner decides on a result
at least 12 cycles after its write-back, and the pair's second write-back
comes 11 cycles after the first; the reference model's bounds on the
combiner's decision (90 cycles in the directed runs, 675 in the workload)
were measured, not derived. The path gate's
assertion (row 26) checks that the gate passes the searcher port's steps,
and the idle gate checker that it closes when every finger is parked.
The routed-tree ECO judges its clock moves on the router's own extraction
with the slow corner's rules at every corner: it read the latest `clk`
arrival 6.65 ns where the own check reads 6.886 ns, on the context store,
so its latency trials worked on branches of engines 1, 4, 5 and 6 and the
loop unit and left the context store's branch as it was; its hold is judged again on each corner's own extraction after
the trials. Its screen for clock pins at tt rests on the tt-to-ss slew ratio
of E1's sign-off report (at most 0.67 on every register clock pin), and its
recovery margin (0.2 ns) and latency aim (6.35 ns) were set on E1's layout
alone. It has no slew round after its patches, as the first ECO has: the
router gave one net that the stage did not change a longer route, and its
driver and load are two pins over the slew limit at ss that E1 did not
have (67 against 65), so that listed miss is two pins worse. Its walk from
a late clear to the root of the reset tree passes inverters as buffers, so
a tree with an odd number of inverters would get a feed of the wrong
sense; the two trees that F1 fed held buffers alone, and sign-off's
equivalence, layout-to-RTL and netlist simulation checks pass on F1. Insertion at
ss (6.886 ns) is not back at clean13's 6.477 ns.
The equivalence proofs hold in function mode only, and sign-off's
layout-to-RTL comparison proves the next state of 23,841 of 24,043
registers and rests the other 202 on 64 random runs of 20,000 cycles
(clean12; in clean13 202 of 73,004 compare points rest on 20,000 random cycles, in clean16b, E1 and F1 204 of 73,895). The hand-off model
check does not reject its driving-cell case, because that model comes out
the same as the normal one.

## Building and testing

The test command is

    make ci

which runs the function checks of sign-off (bench, coverage, mutants), the
flow at full size to the final layout, the early sign-off and the layout,
constraint and slack checks of sign-off on it (failing on anything that
`signoff/pending` does not list), the floorplan and scan
rule check, and the equivalence check of the flow's last netlist against the
RTL (`make equiv`, with its broken case in `make check-equiv-test`). Only a
proof passes. It also runs `make check-multicycle-test`, in which the bench must
stop on the register file's read-path assertion, `make check-store-order-test`,
in which it must stop on the context store's ordering assertion, `make check-scan-hazard-test`, in
which it must stop on the scheduler's scan assertion, `make check-scan-collision-test`, in which it
must stop on the context store's port-1 assertion, `make check-combiner-gate-test`, in which it
must stop on the comparison of the combiner with its ungated copy, `make check-path-gate-test`,
in which it must stop on the path gate's assertion, `make check-pick-active-test`, in which it must
stop on the path gate's pick assertion, `make check-idle-gate-test`, in which it must
stop on the idle gate checker, and `make check-arbiter-order-test`, in which it must stop on the
arbiter order checker. It runs `make bench`, so that the checkers bound in by the bench script run
on the unchanged design too, and `make mutant-proofs` with its broken case in
`make check-mutant-proofs-test`, which must reject an enable that does change the output. Other targets: `make model` (regenerate the test cases),
`make bench` (every bench run in the simulator, outside sign-off),
`make synth floorplan place place-report image wire-report`, `make eco` (the
ECO on the routed design), `make eco-routed` (the repair rounds after it),
`make eco-tree` (the ECO on the routed clock tree after them, which `make
final` streams; `FINAL_SOURCE=5_eco_routed`, `5_eco` or `5_route` streams an
earlier stage instead), `make signoff`
(the whole sign-off and the project's own checks, outside CI; with
`SIGNOFF_ARGS=--record` it also renews `runs/signoff.csv`), and
`make handoff`, which writes the views for integration (GDS, LEF, Liberty at
ss, tt and ff, netlists, SPEF and each mode's SDC at each corner) from the
final database into `build/uluru_rake/handoff/` without starting any flow stage.
`make handoff-check` checks those views against the layout and the flow's
constraints, and `make handoff-check-test` runs each of its checks on broken
cases, which the check must reject. `make check-pending-test` (about ten minutes, outside `make ci`) runs
sign-off's slack check on a copy of the final layout with shorter delay
cells, and passes only if the check fails on a hold item that
`signoff/pending` does not list. [doc/integration.rst](doc/integration.rst) describes the
views and the block's integration.

The build needs the sky130A PDK in `$PDK_ROOT`, OpenROAD, Verilator, KLayout
and the `signoff` command, which is the project's sign-off and is installed
with the machine. The synthesis, layout, simulation and equivalence tools,
with their versions and the step each one runs, are listed in
[tools/README.rst](tools/README.rst). `build/` is a scratch folder and may be
a link to a cache. The whole of `.ci/run` took about 58 minutes at eight threads
in a clean clone of `c10e170`, 105 minutes in one of `c5e04d5` while
a sign-off and the hand-off views ran beside it, 82 minutes in one of
`bda1e35` beside the hand-off views, and 91 minutes in one of `71acdc2`
(the routed-tree ECO took 28 of them), with the own checks running beside it
for about its last half hour.

## Documents

- [doc/spec.rst](doc/spec.rst): function and arithmetic
- [doc/interface.rst](doc/interface.rst): ports, registers and conflicting requests
- [doc/plan.rst](doc/plan.rst): floorplan, clocking and budgets
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [doc/integration.rst](doc/integration.rst): pins, clocks, resets, budgets, scan and supplies for the top level
- [doc/release_notes.rst](doc/release_notes.rst): release 1.0, its verdict, views and open items
- [runs/](runs/): run records

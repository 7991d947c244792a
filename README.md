# Uluru-RAKE

Uluru-RAKE is the rake demodulator of a satellite-gateway channel unit. It
takes one 1.2288 Mcps carrier from a DDR sample link, tracks up to 256 fingers
(64 users at four fingers each) with seven finger engines, and sends one
maximal-ratio-combined symbol per user every 64 chips. It is one flat level,
`uluru_rake`, on sky130hd at 110.592 MHz, with 14 SRAM macros, and has a
functional and a scan shift mode.

![Routed design](doc/figures/routed.png)

Routed layout of run clean16 (`make routed-image` in its clone).

The design is **not signed off**. The figures below come from run clean16,
`make signoff SIGNOFF_ARGS=--record` in a clean clone of commit `67ea7a0`,
and run clean16b, the same sign-off run again with `--record` in that
clone after the machine's out-of-memory handler had stopped clean16's
sign-off after the power check. clean16b ends SIGNOFF OPEN with 25 checks
passed: setup at ss, slew and the die-area goal stay open, each keyed to
its failing items in `signoff/pending`, and every other check of sign-off
passes. The project's own checks (clean16) fail on utilization and the
core clock tree. The layout routes with no router marker and passes DRC,
LVS and antennas, on a 3:2 outline at 30% utilization instead of the
specification's 56%, where the route does not fit on met1 to met4 beside
the SRAMs.

Since clean13 the RTL ends a user's combining session cleanly at a retire,
a lock loss or a link restart, drops a finger-symbol that read an
overwritten buffer word, and cancels a hit that meets a link restart (row
27 of the design review, with the bench runs `sessions` and `restarts`).
The mends added 2,921 cells to synthesis, and the first layout of them did
not close its ECO route beside the deskew macros; density blockages round
the deskew pair cured that and moved the placement as a whole, so setup at
ss now reads -0.622 ns on 78 endpoints (15.7 ns in all) against -0.446 ns on
162 (21.1 ns) in clean13, and slew misses at ss fell from 166 pins to 66 (tt
40 to 9, ff 24 to 3). The repair rounds now end with a hold repair on each
corner's own wires and a buffer for port loads, which cleared a hold miss at
ff on two scan inputs and an unbuffered `sl_rst_n` that the first sign-off
of this layout found ([runs/session_layout.rst](runs/session_layout.rst)).
The pending rows name the items that fail, so a new hold, recovery,
removal, gating, capacitance or fanout failure fails CI and `make signoff`
([runs/pending_keys.rst](runs/pending_keys.rst)).

## RTL freeze

The RTL is frozen at commit `4278b31`, with seven finger engines and the
session mends of row 27 of the design review; the freezes before it were
`e34a96e`, which clocks the path manager's searcher port ahead of its gate
(row 26), `0f24f53` and `7d95b73`. Synthesis gives 83,410 cells and 24,351
registers, about 5% short of the estimate of 88,000 instances; nothing is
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
| Core clock, setup at ss | 110.592 MHz (9.042 ns) | -0.622 ns on 78 endpoints, 15.7 ns in all (miss); -0.446 ns on 162 in clean13 | clean16 |
| Hold, ss, tt, ff | no negative slack | met; worst +0.065 ns at ff | clean16 |
| Recovery and removal | no negative slack | met at every corner and mode | clean16 |
| Placed instances | about 88,000 (estimate) | 83,410 synthesized cells; 150,983 routed cells without taps and fill | clean16 |
| Utilization | 56% | 31.9% placed on the 30% outline (miss) | own check, clean16 |
| Outline | 3:2, at most 5.81 mm2 | 3389.22 x 2265.32 um, 7.68 mm2 (miss) | clean16 |
| Finger-chips per chip | at least 256 | 256 (pass) | bench workload, clean16 |
| Pin to sample-buffer write | at most 14 cycles | 9.81 cycles | bench workload, clean16b |
| Routing, DRC, LVS, antennas | clean on met1 to met4 | pass; no overflow, no router marker | clean16b |
| Slew at ss, tt, ff | 0.5 ns | 66, 9 and 3 pins over, worst 1.425 ns at ss on a gated clock tree's leaf buffer input (miss); 166, 40 and 24 in clean13 | clean16 |
| Load, fanout, port buffers | library limits; a buffer at every port | pass | clean16 |
| Clock-pin slew at tt, port registers | 150 ps; within 0.5 ns of the mean | 127.8 ps; port registers within 0.325 ns (pass) | clean16b |
| Core clock insertion, skew | 4.5 ns, 0.6 ns | 7.614 ns and 1.167 ns at ss (miss); 2.718 ns and 0.399 ns at ff | own check, clean16 |
| Lane skew, data minus clock | within 0.8 ns, aim -0.4 ns | -0.427 to +0.036 ns at ss; -0.176 to -0.030 ns at ff | own check, clean16 |
| Idle standard-cell power | at most 15% of full load | 14.2%, 21.3 of 149.9 mW | own check, clean16 |
| Flops behind a clock gate | at least 90% | 96.8% | own check, clean16 |
| Static IR drop | 2.5% per rail | 0.96% | clean16b |
| Scan shift, four-state | all chains shift, outputs known after reset | pass (16 chains) | own checks, clean16 |
| Bench, coverage, equivalence, crossings | pass | pass (twelve bench runs) | clean16 |
| Netlist simulation, layout-to-RTL | pass | pass | clean16b |
| Mutants | 26 of 30 and 14 of 20 | pass (28 of 30 and 17 of 20; survivors 11, 15, 97, 98 and 108, as in clean13) | clean16b |
| Record of figures | within 2% of `runs/signoff.csv` | written by clean16b (`--record`) | clean16b |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN; slack, electrical and the die-area goal open | clean16b |

clean16 is `make signoff SIGNOFF_ARGS=--record` in a clean clone of commit
`67ea7a0`. The machine's out-of-memory handler stopped its sign-off after
the power check, while the CI command and the hand-off views ran beside it;
the project's own checks ran in full. clean16b is `signoff run
signoff/uluru_rake.toml --record` in the same clone on the same layout, run
alone; it wrote `runs/signoff.csv`. The final DEF of clean16 equals that of trial fix2 and
that of the CI run below. `make handoff handoff-check` passes on clean16's
database, with the three timing models within 5.4, 4.1 and 2.3 ps of the
routed design's port slacks. The CI command (`.ci/run`, with an empty
`HOME`) exited 0 in a clean clone of `c5e04d5`, whose layout equals
clean16's; its routing check passed on that layout. The commits after
`c5e04d5` change records, documents, the figures in the pending rows'
reasons (not their keys) and one variable name in the case generator,
whose cases stay unchanged.
The SRAMs have only a typical timing view, so every figure that includes
them is an estimate with a 10% derate. Earlier runs are in [runs/](runs/)
and [runs/runs.csv](runs/runs.csv).

## Status

Closed: specification, interface and design review ([doc/](doc/)), reference
model and generated test cases, the RTL at seven engines with the session
mends, the testbench (twelve runs and eight assertion tests on the RTL),
constraints for both modes, synthesis, the floorplan, power grid and IR
drop, scan insertion, placement, global and detailed routing with no
marker, DRC, antennas, LVS, sign-off's clocks check, equivalence of the flow's netlist with the RTL, hold,
recovery and removal, load, fanout and port buffers, lane skew at both
corners, idle power, the pending rows keyed to their failing items, and the
hand-off views with their checks. The throughput goal reads 256
finger-chips per chip in clean11 to clean16; the bench's window probe reads
1,023 to 1,025 finger-symbols in four-symbol windows at 33 phases, 1,024 on
average (`runs/throughput_window.rst`), so the workload window's phase
against the engine rounds decides the figure.

Open, each with its figure in `signoff/pending`:

- the 56% outline and the die-area goal (above);
- setup at ss, -0.622 ns on 78 endpoints: the scheduler's head slot to the
  path gate's enable, whose clock pin sits at the top of its subtree, and to
  the path manager's `late_command_free`; the engines' read words to the
  sample buffers' port-0 pins and to engine 0's finger count; and sample
  buffer 0's read data to its port registers. The grant is one cycle by the
  specification (`runs/grant_paths.rst`, `runs/session_layout.rst`);
- the core clock tree's insertion (7.614 ns at ss) and skew (1.167 ns); a
  tree built by branches gained 0.3 to 0.5 ns at the tree stage but lost
  2 ns of hold after global routing and was not taken
  (`runs/clock_tree_design.rst`), and a region that held the path manager
  and the scheduler together, to shorten the path gate's subtree, did not
  route (`runs/routed_repair.rst`);
- slew on 66 pins at ss (9 at tt, 3 at ff), the worst two on a gated clock
  tree's leaf buffer input and a clock gate's clock pin; the other pins have
  not been broken down for this layout (in clean13 they lay on long nets
  whose drivers were already the largest the flow allows,
  `runs/routed_repair.rst`).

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
clone) with the models within 5.7 ps and all six SDC files passing. On clean16's it passes with the models within 5.4 ps. In `make handoff-check-test` the layout and
SDC checks reject their broken cases, and the model check rejects the ss
model timed at ff but passes the model written with the SDC's driving cells
(listed below). The integration notes are in `doc/integration.rst`.

Known weaknesses: the loop unit takes up to 140 cycles for seven results in
the worst case, more than the 135 cycles of one finger-symbol; the workload
run shows no late contribution, but the worst case is not proven. The scan's
read port reads at every edge, and the macros' share of the idle power is
not measured. The combiner's comparison with an ungated copy looks at its
outputs, not its registers, and runs in the project's bench script, not in
sign-off's bench. The mutants check of clean11 (and of clean12 and clean13, with the same mutations) passes with five
survivors, each of which was run with every bench run in a copy of the RTL
that holds it; all five pass every run
([runs/mutant_survivors.rst](runs/mutant_survivors.rst)). Survivor 11 (the
context store arbiter's `grant != 0` inverted in its priority update) turns
the round-robin into a fixed priority, 15 (`state_read_enable` inverted in
`path_event`) holds the path gate open in every cycle, and 97 (the loop
unit's `row_held != 0` inverted in its busy flag) holds the loop gate open
whenever no row is held. None of them changes a value that the bench
checks. Survivor 15 does move outputs: some symbols leave one cycle earlier
or later, and `LINK_WAIT_MAX` reads 3 instead of 2 at the end of the limit
run, both within the specification's bounds. Two checkers that the bench
script binds into the design now catch the three: one holds the context
store's grants to round-robin order, the other holds the loop and path
gates to 1% of the idle run's parked window. They reach into the design,
so sign-off's bench leaves them out, and its mutants check still counts 11,
15 and 97 as survivors. Survivors 98 (the derotator's `step_held` enable
stuck at 1) and 109 (the interpolator's `sample_q` enable stuck at 1; the same mutation is numbered 108 in clean13's draw)
change no output: `make mutant-proofs` proves the engine's front end equal
to each of them from a start of zeros under any inputs. The path gate's
assertion (row 26) checks that the gate passes the searcher port's steps,
and the idle gate checker that it closes when every finger is parked.
The equivalence proofs hold in function mode only, and sign-off's
layout-to-RTL comparison proves the next state of 23,841 of 24,043
registers and rests the other 202 on 64 random runs of 20,000 cycles
(clean12; in clean13 202 of 73,004 compare points rest on 20,000 random cycles, in clean16b 204 of 73,895). The hand-off model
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
ECO on the routed design), `make eco-routed` (the repair rounds after it,
which `make final` streams; `FINAL_SOURCE=5_eco` or `5_route` streams an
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
in a clean clone of `c10e170`, and 105 minutes in one of `c5e04d5` while
a sign-off and the hand-off views ran beside it.

## Documents

- [doc/spec.rst](doc/spec.rst): function and arithmetic
- [doc/interface.rst](doc/interface.rst): ports, registers and conflicting requests
- [doc/plan.rst](doc/plan.rst): floorplan, clocking and budgets
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [doc/integration.rst](doc/integration.rst): pins, clocks, resets, budgets, scan and supplies for the top level
- [doc/release_notes.rst](doc/release_notes.rst): release 1.0, its verdict, views and open items
- [runs/](runs/): run records

# Uluru-RAKE

Uluru-RAKE is the rake demodulator of a satellite-gateway channel unit. It
takes one 1.2288 Mcps carrier from a DDR sample link, tracks up to 256 fingers
(64 users at four fingers each) with seven finger engines, and sends one
maximal-ratio-combined symbol per user every 64 chips. It is one flat level,
`uluru_rake`, on sky130hd at 110.592 MHz, with 14 SRAM macros, and has a
functional and a scan shift mode.

![Routed design](doc/figures/routed.png)

The design is **not signed off**. The layout now routes with no router
marker, no antenna fault and a clean LVS, on a 3:2 outline at 30% utilization
instead of the specification's 56%, where the route does not fit on met1 to
met4 beside the SRAMs. Setup at ss, the clock tree's insertion and skew, slew,
the idle power ratio and the outline stay open, each with its figure in `signoff/pending`.
The figures below come from run clean4, `make signoff` in a clean clone of
commit `5d7bf0b` (see the table's notes).

## RTL freeze

The RTL is frozen at commit `0f24f53`, with seven finger engines. That commit
moves the combiner's user scanner to the free clock, so that the combiner's
clock gate opens only for the scanner's work (row 25 of the design review);
the freeze before it was `7d95b73`. Synthesis gives 81,065 cells and 24,054
registers, about 8% short of the estimate of 88,000 instances; nothing is
padded to close the gap. The outline below was derived from the netlist of
`7d95b73` (81,034 cells), and the die stays as it was. From that netlist the
3:2 outline at 56% is a die of about 2888 x 1925 um (5.56 mm2), within the
specification's goal of 5.81 mm2, but its global route asks for 85% of the
track-gcells that the macros leave free and overflows over a third of the
die. The RTL changes that cut the wire (rows 18 to 20 of the design review)
and three further attempts at 56% (a wider link strip with looser engine
regions, keep-outs at the macro pin edges, and routability-driven placement)
all overflowed by 30% to 46% of the die (`runs/outline_trials.rst`). The
layout therefore uses the smallest 3:2 outline that routed in the trials,
derived from the same netlist at 30%: a die of 3389.22 x 2265.32 um
(7.68 mm2). The outline stays open in `signoff/pending`.

The first freeze was at commit `d896016` (six engines, 92,484 cells, die
2946.70 x 1971.56 um). It was reopened for routability, and the design moved
to seven engines to come nearer the size estimate.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss | 110.592 MHz (9.042 ns) | -1.800 ns on 299 endpoints (miss) | clean4 |
| Hold and recovery, ss, tt, ff | no negative slack | met at every corner and mode | clean4 |
| Placed instances | about 88,000 (estimate) | 81,034 synthesized cells; 133,546 routed cells without taps and fill | clean4 |
| Utilization | 56% | 30.9% placed on the 30% outline (miss) | own check, clean4 |
| Outline | 3:2, at most 5.81 mm2 | 3389.22 x 2265.32 um, 7.68 mm2 (miss) | clean4 |
| Finger-chips per chip | at least 256 | 255.75 (miss, see Status) | bench workload, clean4 |
| Pin to sample-buffer write | at most 14 cycles | 9.81 cycles | bench workload, clean4 |
| Routing | clean on met1 to met4 | no overflow, no router marker; sign-off's routing check passes | clean4, clean4-rest |
| Antennas, LVS | clean | pass | clean4 |
| DRC | clean | only ct.1_b, 88 markers in sdfstp cells (m30); fixed since, own contact count 0 on m4; clean4's DRC did not finish before this was written | m30, m4 |
| Slew at ss | 0.5 ns | 4,741 pins over, worst 2.79 ns at clock-gate SCE pins (miss) | clean4 |
| Clock-pin slew at tt, port registers | 150 ps; within 0.5 ns of the mean | 305 ps on 417 pins (miss); port registers pass | clean4-rest |
| Core clock insertion, skew | 4.5 ns, 0.6 ns | 6.537 ns and 1.026 ns at ss (miss); 2.292 ns and 0.328 ns at ff | own check, clean4 |
| Lane skew, data minus clock | within 0.8 ns, aim -0.4 ns | -0.709 to -0.370 ns at ss, -0.273 to -0.168 ns at ff | own check, clean4 |
| Idle standard-cell power | at most 15% of full load | 18.1%, 24.2 of 134.0 mW (miss) | own check, clean4 |
| Flops behind a clock gate | at least 90% | 96.8% | own check, clean4 |
| Static IR drop | 2.5% per rail | 0.93% | clean4 |
| Scan shift, four-state | all chains shift, outputs known after reset | pass (16 chains) | own checks, clean4 |
| Bench, coverage, equivalence, crossings | pass | pass | clean4 |
| Mutants | 26 of 30 and 14 of 20 | pass (2 of 2 items; survivors below) | clean4-rest |
| Sign-off | SIGNOFF PASS | not signed off: open slack, electrical, clocks, goals, record | clean4 |

clean4 is `make signoff` in a clean clone of commit `5d7bf0b`. The commits
after it change documents and `signoff/pending`, and merge two loops of the
floorplan and ECO scripts; the floorplan and placement they write are byte
for byte those of `5d7bf0b`. Runs m30 and m4 are named in the table where
their figures stand in. The machine stopped
its sign-off process after the IR check for want of memory, while a CI trial
ran beside it; the project's own checks then ran to the end. The checks that
had not run yet (exceptions, clocks, constraints, SDC, mutants, netlist
simulation, RTL, routing, DRC, goals and record) were run again alone on the
same build (`signoff run ... --only ...`, run clean4-rest), so no single
sign-off verdict covers the whole layout; see
[runs/third_signoff.rst](runs/third_signoff.rst). The CI flow (`make -j3
ci` in a clean clone of `5d7bf0b`) passed and gave the same setup slack. The
SRAMs have only a typical timing view, so every figure that includes them is
an estimate with a 10% derate. Earlier runs are in [runs/](runs/) and
[runs/runs.csv](runs/runs.csv).

## Status

Closed: specification, interface and design review ([doc/](doc/)), reference
model and generated test cases, the RTL at seven engines, the testbench (ten
runs and four assertion tests on the RTL), constraints for both modes,
synthesis, the floorplan, power grid and IR drop, scan insertion, placement,
global and detailed routing with no marker, antennas, LVS, equivalence of the
flow's netlist with the RTL, and the hand-off views with their checks.

Open, each with its figure in `signoff/pending`:

- the 56% outline and the die-area goal (above);
- setup at ss: the sample buffer's grant from the engines' request
  registers to the macro address pins in one cycle, and the unit clock
  gates' enables, whose clock pins arrive about 3 ns before the registers
  that drive them;
- the core clock tree's insertion and skew; a tree built by branches gained
  0.3 to 0.5 ns at the tree stage but lost 2 ns of hold after global routing
  and was not taken (`runs/clock_tree_design.rst`);
- slew at ss on 4,741 pins, worst the leaf clock gates' test-enable pins;
- the idle power ratio, 18.1% against 15%;
- the scripted ECO stage (`make eco`, `FINAL_SOURCE=5_eco`) repairs hold
  and slew on the routed design, but on one layout it left 65 router markers
  and 2.8 ns of setup, so the final layout is the routed one, which meets
  hold at every corner without it (`runs/clean_route.rst`);
- the throughput figure at seven engines: the workload run reads 255.75
  finger-chips per chip against the goal of 256 (1,023 of 1,024
  finger-symbols fall in its four-symbol window), while every finger-symbol
  is still delivered and checked against the model; six engines read 256.00;
- the record of sign-off figures (`runs/signoff.csv`).

Hand-off views: `make handoff` builds the GDS, the abstract LEF, a timing
model per corner, both netlists, the SPEF per extraction corner and each
mode's SDC at each corner from the final database, every timing view in a
session with only its own corner loaded. On the routed layout of run m4 (the
flow at `5d7bf0b`, the same floorplan and pins as clean4) `make handoff-check`
passes: the LEF and GDS agree on the die and all 198 pins, the three timing
models lie within 6.9 ps of the routed design's port timing, and the six SDC
files give the flow's worst slacks within 1 ps. In `make handoff-check-test` (run on
signoff3's layout) the layout and SDC checks reject their broken cases, and the model check
rejects the ss model timed at ff but passes the model written with the SDC's
driving cells (listed below). The integration notes are in
`doc/integration.rst`.

Known weaknesses: the loop unit takes up to 140 cycles for seven results in
the worst case, more than the 135 cycles of one finger-symbol; the workload
run shows no late contribution, but the worst case is not proven. The scan's
read port now reads at every edge, and the macros' share of the idle power
is not measured. Mutant survivors in the draw of clean4-rest (the check
passes): 11 (the context store arbiter's `grant != 0` inverted in its
priority update), 17 (`path_event` stuck at 1) and 96 (a redundant term of
the loop unit's busy flag), which hold a clock gate's enable on and change
only power, 97 (the derotator's `sample_valid` stuck at 1) and 107 (the
interpolator's `valid[3]` stuck at 1 at `sample_q`, argued unobservable, not
proven). Survivor 11 is new and not yet examined; in run m30 mutant 5 (the
context store's `write_valid` stuck at 0) survived instead. The equivalence proofs hold in function mode only, and the layout-to-RTL
comparison rests 179 of its 77,741 compare points on random simulation
(signoff3). The hand-off model check does not reject its driving-cell case,
because that model comes out the same as the normal one.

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
must stop on the context store's port-1 assertion, and `make check-combiner-gate-test`, in which it
must stop on the comparison of the combiner with its ungated copy. Other targets: `make model` (regenerate the test cases),
`make bench` (every bench run in the simulator, outside sign-off),
`make synth floorplan place place-report image wire-report`, `make eco` (the
hold and slew ECO on the routed design, streamed with `FINAL_SOURCE=5_eco`), `make signoff`
(the whole sign-off and the project's own checks, outside CI), and
`make handoff`, which writes the views for integration (GDS, LEF, Liberty at
ss, tt and ff, netlists, SPEF and each mode's SDC at each corner) from the
final database into `build/uluru_rake/handoff/` without starting any flow stage.
`make handoff-check` checks those views against the layout and the flow's
constraints, and `make handoff-check-test` runs each of its checks on broken
cases, which the check must reject. [doc/integration.rst](doc/integration.rst) describes the
views and the block's integration.

The build needs the sky130A PDK in `$PDK_ROOT`, OpenROAD, Verilator, KLayout
and the `signoff` command, which is the project's sign-off and is installed
with the machine. The synthesis, layout, simulation and equivalence tools,
with their versions and the step each one runs, are listed in
[tools/README.rst](tools/README.rst). `build/` is a scratch folder and may be
a link to a cache.

## Documents

- [doc/spec.rst](doc/spec.rst): function and arithmetic
- [doc/interface.rst](doc/interface.rst): ports, registers and conflicting requests
- [doc/plan.rst](doc/plan.rst): floorplan, clocking and budgets
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [doc/integration.rst](doc/integration.rst): pins, clocks, resets, budgets, scan and supplies for the top level
- [runs/](runs/): run records

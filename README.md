# Uluru-RAKE

Uluru-RAKE is the rake demodulator of a satellite-gateway channel unit. It
takes one 1.2288 Mcps carrier from a DDR sample link, tracks up to 256 fingers
(64 users at four fingers each) with seven finger engines, and sends one
maximal-ratio-combined symbol per user every 64 chips. It is one flat level,
`uluru_rake`, on sky130hd at 110.592 MHz, with 14 SRAM macros, and has a
functional and a scan shift mode.

![Routed design](doc/figures/routed.png)

The design is **not signed off**. `make signoff` has run from a clean
checkout through the GDS and the whole sign-off in both modes (signoff3, on
the RTL frozen at `d896016`), but that layout does not route clean: global
routing on met1 to met4 was about a quarter of the die over capacity, because
the SRAMs block those layers over most of their area and the design asked for
more wire per mm2 of cells than the 56% outline leaves room for. Every check
that needs a clean route fails for that reason, and each stands in
`signoff/pending` with its figure. Since then the RTL has changed to cut the
wire at its cause (see below); the changed design has not yet been laid out
beyond the CI flow, so the figures in the table are still those of signoff3.

## RTL freeze

The RTL was frozen at commit `d896016` (92,484 synthesized cells, 25,626
registers). At freeze the placed standard-cell area is 1,402,732 um2 (taps
included, fill and decap not) and the macro area 3,232,931 um2, and the 3:2
outline at 56% utilization is a die of 2946.70 x 1971.56 um (5.810 mm2) with
a core of 2936.64 x 1955.68 um; the placed design reads 55.9%. The floorplan
kept that die (`frozen_die` in `flow/settings.tcl`). A later fix of the
synthesis script (commit `79370cc`, no RTL change) gates the register file's
tables again and brings the placed cell area to 1,379,136 um2, 54.9% of the
same die.

The freeze was reopened for routability (row 16 of the design review, and
`runs/outline_trials.rst`). Three changes remove the scheduler's copy of the
slot state, which it now reads through the idle second port of two context
macros, register the context store's accesses beside each macro row, take
engine stores through one register per engine row, and give the register
file's user tables a read port. At commit `d543bf3` synthesis gives 77,458
cells and 22,537 registers at six engines (96.9% of the flops behind a clock
gate). The RTL now builds seven engines, and with the scan read port driven
from registers synthesis of it gives 81,034 cells and 24,054 registers (81,315
and 24,018 before that change), about 8% short of the estimate of 88,000
instances. Nothing is padded to close the gap. A new
freeze and the outline derived from it at 56% are still to be done. Until then
the floorplan derives the 3:2 outline at 56% from each netlist, as it did
before the first freeze, because the changed cells fill the first freeze's die
to 47.8% only (run ci3).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss | 110.592 MHz (9.042 ns) | -2.234 ns routed (miss; routing detours) | signoff3 |
| Recovery at ss | no negative slack | met (was -1.17 ns before the unit reset registers) | signoff3 |
| Hold at ss and ff | no negative slack | -0.260 ns at ss, -0.139 ns at ff (miss) | signoff3 |
| Placed instances | about 88,000 (estimate) | 89,190 synthesized cells; 137,305 routed cells and 32,717 taps | signoff3 |
| Utilization | 56% | 55.9% placed at freeze; 54.9% after the synthesis fix | own check, signoff2 and signoff3 |
| Outline | 3:2, about 5.5 mm2 | 2946.70 x 1971.56 um die (5.81 mm2) at the first freeze; now derived from the netlist while the RTL is open | floorplan |
| Finger-chips per chip | at least 256 | 256.00 | bench workload, signoff3 |
| Pin to sample-buffer write | at most 14 cycles | 9.81 cycles | bench workload, signoff3 |
| Core clock insertion, skew | 4.5 ns, 0.6 ns | 7.70 ns and 2.47 ns at ss (miss); 2.67 ns and 0.82 ns at ff (miss) | own check, signoff3 |
| `sl_clk` insertion | 3.5 ns | 1.54 ns at ss | own check, signoff3 |
| Lane skew, data minus clock | within 0.8 ns, aim -0.4 ns | -1.006 to -0.580 ns at ss (miss), -0.395 to -0.250 ns at ff | own check, signoff3 |
| Idle standard-cell power | at most 15% of full load | 16.1% (miss) | own check, signoff3 |
| Flops behind a clock gate | at least 90% | 97.4% | own check, signoff3 |
| Static IR drop | 2.5% per rail | 0.94% | signoff3 |
| Power at the workload | (no limit) | 263.6 mW, 138.8 mW of it in the SRAMs | signoff3 |
| Coverage | 90% of lines and branches | 98.4% and 96.77% | signoff3 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 | signoff3 |
| Routing | clean on met1 to met4 | 26% of the die over capacity; 44,481 rule markers (miss) | signoff3 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: routing, antenna, drc, lvs, slack, clocks, electrical, record | signoff3 |

signoff2 is `make signoff` from a clean checkout of the freeze commit
`d896016`, and signoff3 the same from a clean checkout of commit `473dbad`,
after a fix of the synthesis script; both are recorded in
[runs/second_signoff.rst](runs/second_signoff.rst), and the first whole run
is in [runs/first_signoff.rst](runs/first_signoff.rst). ci2 is the CI flow
(`make -j3 ci`, which passed in 28 minutes) from a clean checkout of commit
`4237814`, whose final layout is the same file as signoff3's; the pictures
in `doc/figures/` are of that layout. The trials that measured the routing capacity are in
[runs/routing_capacity.rst](runs/routing_capacity.rst), and every run is in
[runs/runs.csv](runs/runs.csv). The SRAMs have only a typical timing view,
so every figure that includes them is an estimate with a 10% derate. In a
flat design flat timing is sign-off's own, so the project runs no timing of
its own beside it. The commits after `473dbad` change only the wire
report's script and add a guard to the synthesis script; synthesis from the
last commit gives the same netlist file as signoff3's.

## Status

Closed: specification, interface and design review ([doc/](doc/)), reference
model and generated test cases, the RTL at seven engines (reopened for routability, see above), the
testbench (ten runs, passing on the RTL at seven engines, and on both netlists at six), coverage and
mutants (last run at six engines), constraints for both modes, synthesis, the floorplan, power
grid and IR drop, scan insertion and the scan shift check, placement, clock
trees, equivalence of the flow's netlist with the RTL, the four-state check,
and a clean-checkout `make signoff` through the GDS and the whole sign-off,
whose every miss is listed (SIGNOFF OPEN).

Open, each with its figure in `signoff/pending`: routing closure and all that
follows it (DRC, LVS, antennas, slew and capacitance, setup, hold and
recovery after routing), clock insertion and skew, port skew and clock-pin
slew, lane skew at ss, the idle power ratio, and the record of sign-off
figures. The outline trials in `runs/outline_trials.rst` (on the RTL before
the changes above) found no overflow only at a 30% outline (3463.74 x 2317.00
um, 8.03 mm2) with a 110 um link strip and engine regions at density 0.55;
42% was still 15% of the die over capacity. The CI flow of the changed RTL
(run ci3, commit `d543bf3`, still on the first freeze's die) cut the wire from
9.21 to 7.57 m and the global overflow from 26% to 18% of the die; the route
still overflows, now worst in the link strip. On the outline derived from the
changed netlist at 56% (run ci4, 2855.62 x 1911.72 um) it is 33% of the die
over capacity, so the changes are far from the quarter less wire per mm2 of
cells that the 56% outline needs.
Also open: a new RTL freeze at seven engines and the outline derived from it,
and the design review of the three changes (rows 18 to 20 of the design
review).

Hand-off views: `make handoff` builds the GDS, the abstract LEF, a timing
model per corner, both netlists, the SPEF per extraction corner and each
mode's SDC at each corner from the final database, every timing view in a
session with only its own corner loaded. On the routed database of signoff3
`make handoff-check` passes: the LEF and GDS agree, the three timing models
lie within 5.3 ps of the routed design's port timing, and the six SDC files
give the flow's worst slacks within 0.8 ps and its total slacks within
2.8 ps. In `make handoff-check-test` the layout and SDC checks reject their
broken cases, and the model check rejects the ss model timed at ff but passes
the model written with the SDC's driving cells, which comes out the same as
the model without them. The integration notes are in
`doc/integration.rst`, with the figures of signoff3.

Known weaknesses: in run ci3 on the changed RTL the mutant check passes, but
mutant 5 survives: the context store's `write_valid` stuck at 0 hides every
write from the scheduler's drop rule and no bench run notices, because only
the scheduler's assertion watches that rule and it reads the same signal.
The control draw of ci3 also leaves mutant 102 (a bit of the sample buffer's
`write_wait` stuck at 0) and 105 (the interpolator's `valid[3]` stuck at 1,
the same unobservable load as before) alive. Earlier, three mutants survived
in the sign-off draw. Two hold a
clock gate's enable on (`path_event` stuck at 1, and a redundant term of the
loop unit's busy flag) and change only power. The third loads the
interpolator's `sample_q` on every edge instead of only with `valid[3]`; the
derotator reads it only on the edge after `valid[3]`, when both versions hold
the same value, so we find it unobservable, but sign-off's own proof of that
timed out. The equivalence proofs
hold in function mode only, and the layout-to-RTL comparison rests 179 of its
77,741 compare points on random simulation (signoff3).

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
which it must stop on the scheduler's scan assertion, and `make check-scan-collision-test`, in which it
must stop on the context store's port-1 assertion. Other targets: `make model` (regenerate the test cases),
`make bench` (every bench run in the simulator, outside sign-off),
`make synth floorplan place place-report image wire-report`, `make signoff`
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

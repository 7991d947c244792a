# Uluru-RAKE

Uluru-RAKE is the rake demodulator of a satellite-gateway channel unit. It
takes one 1.2288 Mcps carrier from a DDR sample link, tracks up to 256 fingers
(64 users at four fingers each) with six finger engines, and sends one
maximal-ratio-combined symbol per user every 64 chips. It is one flat level,
`uluru_rake`, on sky130hd at 110.592 MHz, with 14 SRAM macros, and has a
functional and a scan shift mode.

![Placed design](doc/figures/placed.png)

The design is **not signed off**. The RTL, its testbench and the flow through
placement are in place. The clock trees, routing, GDS and the whole sign-off
run are open (see Status).

## Targets and results

Figures come from commit `d4d1f7b` unless a row says otherwise. The bench
figures are from `signoff run --only lock,design,bench,coverage,mutants` on
the RTL, and the layout figures from the placement run recorded in
[runs/first_placement.rst](runs/first_placement.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 110.592 MHz (9.042 ns) | core paths +0.46 ns; link captures -0.162 ns before the tree | placement, ss, 5% OCV, ideal clocks |
| Placed instances | about 88,000 (estimate) | 86,681 synthesized cells; 108,384 placed cells and 31,383 taps | synthesis, placement |
| Utilization | 56% | 56.1% | placement |
| Outline | 3:2, about 5.5 mm2 | 2919.6 x 1952.5 um die (5.70 mm2) | floorplan |
| Finger-chips per chip | at least 256 | 256.00 | bench, workload |
| Pin to sample-buffer write | at most 14 cycles | 9.81 cycles | bench, workload |
| Flops behind a clock gate | at least 90% | 97.6% | synthesis |
| Idle standard-cell power | at most 15% of full load | not measured yet | |
| Core clock insertion and skew | 4.5 ns, 0.6 ns | not measured yet (no tree) | |
| `sl_clk` insertion | 3.5 ns | not measured yet (no tree) | |
| Lane skew, data minus clock | within 0.8 ns at ss and ff | not measured yet (no tree) | |
| Static IR drop | 2.5% per rail | not measured yet | |
| Setup and hold, ss and ff, both modes | no negative slack | not measured yet (no tree) | |
| Coverage | 90% lines and branches | passed | sign-off, coverage |
| Sign-off | SIGNOFF PASS | not run whole | |

## Status

Closed: specification, interface and design review ([doc/](doc/)), reference
model and generated test cases, the full RTL at six engines, the testbench
(ten runs, all passing on the RTL), constraints for both modes, synthesis, the
designed floorplan, power grid, scan insertion and placement.

Open: clock trees, routing, GDS, the project's own checks on the final layout
(lane skew, clocks, idle ratio, scan shift, four-state simulation), the whole
sign-off run, and mutants. Every miss stands in `signoff/pending` with its
figure.

## Building and testing

The test command is

    make ci

which runs the function checks of sign-off, the flow at full size as far as
it goes, the early sign-off on the placed layout, the floorplan and scan
rule check, and the equivalence check of the flow's last netlist against the
RTL (`make equiv`, with its broken case in `make check-equiv-test`). Only a
proof passes. Other targets: `make model` (regenerate the test cases),
`make bench` (every bench run in the simulator, outside sign-off),
`make synth floorplan place place-report image`, and `make signoff`.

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
- [runs/](runs/): run records

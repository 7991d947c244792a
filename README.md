# Uluru-RAKE

Uluru-RAKE is the rake demodulator of a satellite-gateway channel unit. It
takes one 1.2288 Mcps carrier from a DDR sample link, tracks up to 256 fingers
(64 users at four fingers each) with six finger engines, and sends one
maximal-ratio-combined symbol per user every 64 chips. It is one flat level,
`uluru_rake`, on sky130hd at 110.592 MHz, with 14 SRAM macros, and has a
functional and a scan shift mode.

![Routed design](doc/figures/routed.png)

The design is **not signed off**. It is built at full size from RTL to a
routed database and a GDS, but the layout does not route clean: global
routing on met1 to met4 is about 31% of the die over capacity, because the
SRAMs block those layers over most of their area. Every check that needs a
clean route fails for that reason. The whole sign-off run on that layout
passes the function, logic, grid, IR and power checks.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss | 110.592 MHz (9.042 ns) | -0.096 ns after the clock tree; -1.76 ns routed | cts of route4; whole sign-off run1 |
| Hold at ss and ff | no negative slack | -0.222 ns at ss, -0.102 ns at ff (4 to 13 scan inputs) | run1 |
| Placed instances | about 88,000 (estimate) | 87,062 synthesized cells; 136,779 routed cells and 31,617 taps | run1 |
| Utilization | 56% | 56.4% placed | own check, route3 placement |
| Outline | 3:2, about 5.5 mm2 | 2919.6 x 1952.5 um die (5.71 mm2) | floorplan |
| Finger-chips per chip | at least 256 | 256.00 | bench workload, run1 |
| Pin to sample-buffer write | at most 14 cycles | 9.81 cycles | bench workload, run1 |
| Core clock insertion, skew | 4.5 ns, 0.6 ns | 6.37 ns and 1.75 ns at ss (miss); 2.16 ns and 0.50 ns at ff | own check, route3 |
| `sl_clk` insertion | 3.5 ns | 1.16 ns at ss | own check, route3 |
| Lane skew, data minus clock | within 0.8 ns, aim -0.4 ns | -0.608 to -0.240 ns at ss, -0.245 to -0.120 ns at ff | own check, route3 |
| Idle standard-cell power | at most 15% of full load | 16.3% (miss) | own check, route3 |
| Flops behind a clock gate | at least 90% | 97.6% | own check, route3 |
| Static IR drop | 2.5% per rail | 0.89% | run1 |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | passed | run1 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: routing, drc, lvs, antenna, slack, electrical, clocks, rtl, record | run1 |

run1 is the whole sign-off run recorded in
[runs/first_signoff.rst](runs/first_signoff.rst), on the layout route3
([runs/first_route.rst](runs/first_route.rst)), which was built from the RTL
and flow scripts before their commits `266ed97` and `2eaac7c`. The committed
scripts give route5, with the figures in [runs/second_route.rst](runs/second_route.rst).
The other runs are in [runs/runs.csv](runs/runs.csv). The SRAMs have only a
typical timing view, so every figure that includes them is an estimate with
a 10% derate.

## Status

Closed: specification, interface and design review ([doc/](doc/)), reference
model and generated test cases, the full RTL at six engines, the testbench
(ten runs, all passing on the RTL and on both netlists), coverage and
mutants, constraints for both modes, synthesis, the designed floorplan, power
grid, scan insertion and placement, clock trees, and the equivalence of the
flow's netlist with the RTL.

Open, each with its figure in `signoff/pending`: routing closure and all that
follows it (DRC, LVS, antennas, slew, setup and hold after routing), clock
insertion and skew at ss, port skew and clock-pin slew, the idle power ratio,
and a clean-checkout `make signoff`. The RTL is not frozen, because closing
the routing may need the slot tables in a smaller form.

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
stop on the register file's read-path assertion. Other targets: `make model` (regenerate the test cases),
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

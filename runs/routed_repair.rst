Repair rounds on the routed design
==================================

Run clean12 left setup at -0.425 ns at ss on 159 endpoints and 290 pins
over the 0.5 ns slew limit at ss (42 at tt, 25 at ff). These trials looked
for the cause of each and tried a fix at it. Every trial ran at eight
threads from clean12's synthesis netlist, or from the database of the stage
before the change, and ``signoff run --only clocks,electrical,slack`` on its
final database where the table gives sign-off figures.

What the reports say
--------------------

*Slew.* Of the 222 pins with the 0.5 ns limit over it at ss in trial rr
(below), 33 are SCE pins of scan flops. Their nets belong to the
test-enable trees, which are constant under the function mode's case
analysis, so the ECO's driver sizing never saw them, while sign-off holds
them to the limit in both modes. Another 51 pins lie on 18 nets that the
router takes round a whole sample buffer, at four to eight times their
bounding box; a scan of the routed nets found 17 nets of over 300 um routed
longer than twice their box plus 200 um, all of them at the west mouths of
the buffer channels. The rest are long nets with the largest drivers.

*Setup.* The worst path runs from the path manager's slot states to the
path gate's enable through an or4_1 that takes 1.38 ns at ss; an or4_4 in
its place gains 0.02 ns, since the four-high stack is slow at every size.
The enable's clock pin is at the top of the gate's subtree, 3.1 ns ahead of
the registers that launch the path. The second is the context store's row
data, whose select runs through a chain of eleven buf_12 repeaters (3.0 ns)
to 128 multiplexers. Sizing and pin swaps on sign-off's own parasitics
(repair_timing in a scratch session, sizes, swaps and logic rebuilding
allowed) stop at -0.350 ns with 150 endpoints left; with buffering allowed
as well the repair took itself back (-0.523 ns). The misses that remain
come from the clock tree's depth under the path gate and from wire, not
from cell sizes.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Trial
     - Change
     - Result
   * - rr
     - Repair rounds after the ECO on clean12's layout: each round repairs
       setup, hold, slew and load on wires extracted with the kit's slow
       rules and nominal via resistances, is routed and extracted again,
       and is taken back if it lost (taken)
     - The rounds read -0.532 ns and 331 pins at their start and kept
       three of fifteen rounds (-0.531 ns, 228 pins). Sign-off: slew 230 /
       41 / 24 pins at ss / tt / ff; setup -0.425 ns on 161 endpoints,
       20.74 ns in all; clocks pass
   * - mc
     - rr, and buffer channels of unequal height (shares 0.7, 1.0, 1.6,
       1.0, 0.7 of the spare height, south to north), so that the middle
       channel, whose mouth faces the link region, is 60% taller (not
       taken)
     - The mouth stayed the most crowded place of the global route (24
       wires for 15 tracks at y = 1,042 um). ECO stage setup -0.895 ns
       against -0.367 ns; the rounds read -1.073 ns and 285 pins at their
       start. Stopped in the rounds
   * - sf
     - rr, and one region of 561 x 583 um in the band between the engine
       rows for the path manager and the finger scheduler, the two units
       under the path gate (not taken)
     - At the tree stage clk reached its registers at 6.76 to 9.90 ns
       (4.36 to 5.58 ns without the region) and setup was -0.908 ns
       (-0.026 ns): the searcher port's hit registers went into the region
       and their leaf gate stayed 1.6 ns away. Stopped
   * - sf2
     - sf without the hit registers (not taken)
     - Tree 4.25 to 7.71 ns, setup +0.044 ns at the tree stage, but the
       global route failed: 22% of the die over capacity, up to 315% at
       (1,932, 1,228) um, and 11,616 nets had to cross the band's west
       edge, where the router counts 6,900 tracks. The two units' buses to
       the engines, the sequencers and the register file need the room of
       the row channel
   * - ed
     - rr's route, and the 20 detoured nets given a limit of 1.5 times
       their box plus 100 um and routed ahead of the others (not taken)
     - The global route took them, but the detailed route stayed at 22 to
       45 violations at the mouth of the middle buffer channel (x = 111 to
       115 um, y = 1,077 to 1,188 um) for 20 iterations. Stopped. The mouth
       has no spare track for them
   * - ec
     - rr, and the ECO's driver sizing with the case analysis lifted, so
       that it sees the test-enable nets, and with registers among the
       drivers that it sizes (taken)
     - Sign-off: slew 166 / 40 / 24 pins at ss / tt / ff (worst
       load_slew201468/A at 1.556 ns); setup -0.446 ns on 162 endpoints,
       21.12 ns in all, on the same paths as clean12; hold met; clocks
       pass. Own checks: clk insertion 6.477 ns and skew 1.281 ns at ss,
       lanes -0.370 to +0.010 ns at ss and -0.150 to -0.040 ns at ff

ec's rounds were also run once at the place-and-route tool's higher effort
setting, from ec's ECO database (trial eh): they kept the same three rounds
with the same figures, so the setting stays at its default.

Result
------

Run clean13 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit ``83986c3`` (trial ec's flow); its layout equals ec's. From its log
(lines shortened):

.. code-block:: text

   OPEN  electrical   13 of 19 items passed, 769 s
           fail slew/func/ss_100C_1v60: 166 pins over; worst load_slew201468/A 1.556 ns (at most 0.5)
           fail slew/func/tt_025C_1v80: 40 pins over; worst load_slew201468/A 1.109 ns (at most 0.5)
           fail slew/func/ff_n40C_1v95: 24 pins over; worst load_slew201468/A 0.8083 ns (at most 0.5)
   OPEN  slack        44 of 45 items passed, 775 s
           fail setup/func/ss_100C_1v60: -0.44588 ns (at least 0), gen_engine[6].u_engine.store_req$_DFFE_PN0P_/Q
           to u_context_store.row_store_data[175]$_DFFE_PP_/D; 162 of 52572 endpoints miss, by 21.12 ns in all
   PASS  clocks       22 of 22 items passed, 1428 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 7.6777e+06 (at most 5.81e+06)
   SIGNOFF OPEN uluru_rake (not signed off): 25 passed; open: slack, electrical, goals
   PASS power/tt: idle 19.403 mW / full 134.339 mW = 14.4% (limit 15%); 97.0% of flops behind a clock gate
   FAIL clocks/func/ss: clk insertion 6.477 ns over 4.5 ns; clk skew 1.281 ns over 0.6 ns
   OWN CHECKS FAIL: check-utilization check-clocks

What is left
------------

The slowest nets are those that detour round a sample buffer from the
mouths of the buffer channels, which have no spare track; neither a taller
middle channel (mc) nor a length limit (ed) made room, and a wider strip
moved the crowding into the channels (``runs/link_strip.rst``). Setup
misses by 0.45 ns on paths whose time goes to the path gate's subtree and
to long wires. Both need the design changes that the review named: fewer
wires between the link strip and the engines, and a narrower interface to
the slot state so that the path manager and the scheduler can stand in a
compact region under a shallow subtree.

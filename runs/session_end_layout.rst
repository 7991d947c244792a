Layout of the session-end mend
==============================

Commit ``db691a9`` loads ``user_active`` from the path manager's next slot
states and has the combiner take a waiting result only while its user is
still active (row 28 of the design review). The layout of clean16 had
setup at ss of -0.622 ns and ``clk`` insertion of 7.614 ns at ss, against
-0.446 ns and 6.477 ns in clean13. These trials looked for the causes and
tried fixes at them. Every trial ran the flow at eight threads unless a row
says otherwise; tree-stage figures are the flow's own, on placement
estimates with the 5% derates, and "latency" is the latest ``clk`` arrival
at a register or SRAM clock pin.

The first layout does not route
-------------------------------

Run tA took the flow of clean16 unchanged on the mended RTL. Its global
route failed: 6% of the die over capacity, up to 149% at (110.4, 1311.0)
um, and 2,284 nets had to cross the west edge of the buffer column, where
the router counts 1,670 tracks. The same mouth of the middle buffer
channel was already the tightest place of clean16's global route (149
gcell edges with more wires than free tracks), so the small change in the
netlist only tipped it over.

The nets in the overflowing gcells were those of the link FIFO's write
side: 437 multiplexers and select gates that feed only the FIFO words,
which are registers of ``sl_clk`` in the link region. The region held the
registers and the read multiplexer, but not this logic, so the placer left
it in the mouth of the channel beside the region, and each word bit crossed
the region's edge twice. Commit ``5a873d3`` adds every cell whose outputs
all feed the link group to the group. With it no gcell edge of the global
route has more wires than free tracks (tD below, and every later trial).

The path gate's enable
----------------------

The worst setup path of clean16 and of tA at the tree stage ran from the
scheduler's head slot, through the slot lookup and the pick, to the path
gate's enable, whose clock pin sits at the top of the gate's subtree, 3.3
to 3.9 ns ahead of the registers that launch the path. A pick needs an
active slot at the head, so ``any_active`` already opens the gate in that
cycle. Commit ``fa17ec4`` leaves the pick out of the enable (it still goes
into the two-cycle delay line), with an assertion that a pick never comes
without an active slot; ``make check-pick-active-test`` shows the assertion
failing when ``any_active`` is forced low in a pick's cycle. The gate opens
on the same edges as before.

The core clock tree
-------------------

At the tree stage every branch of the core tree is balanced to the slowest
within about 0.5 ns. The top tree is an H-tree over the 1,575 sinks on the
root net (765 leaf gates, 799 ungated registers and SRAM clock pins, the 11
unit gates), whose leaf buffers drove about six registers each, so that it
took 9 to 10 levels of 0.22 to 0.52 ns to reach a unit gate. Below it the
path gate's subtree took 3.3 to 3.9 ns, because the slot table and the
scheduler's queue spread over 2.5 by 2.2 mm.

The builder limits the slew at register clock pins to ``clock_max_slew``
and aims at 4/5 of it, so its leaf buffers drove about six registers each.
Sign-off holds register clock pins to 150 ps at tt; on tD's final layout
the worst register clock pin read 0.1336 ns at tt and 0.2218 ns at ss, a
ratio of 0.60. Trial E1 gave the builder 0.25 ns and had the ECO hold
register clock pins to 0.23 ns at ss (``clock_pin_slew_aim``, commit
``7e3a183``).

Trials
------

============ ================================================ =========== ========== ===============================
Run          Change                                           Latency at  Setup at   Result
                                                              tree stage  tree stage
============ ================================================ =========== ========== ===============================
tA           flow of clean16, mended RTL                      6.831       -0.254     global route failed (above)
tB           tA's placement, tree slew limit 0.3 ns           6.022       -0.013     (tree stage only)
tC           placement density 0.45 in place of 0.33          6.113       -0.087     global route passed with 9,227
                                                                                     gcell edges over; setup at
                                                                                     global route -2.130 ns
tD           ``fa17ec4``, ``5a873d3``, tree limit 0.22 ns at  7.032       -0.009     routed; final setup -0.083 ns
             register pins                                                           (flow's extraction); own checks:
                                                                                     insertion 8.096 ns, skew 1.322
                                                                                     ns at ss, idle power 15.9%
tE           tD with placement density 0.40                   6.497       -0.103     setup at global route -1.321
                                                                                     ns; stopped
tF           tD's placement, unit gates may be copied         --          --         tree builder had not ended
                                                                                     after 16 minutes; stopped
tG           tD with a region of 537 x 1,350 um in the row    7.618       -0.448     global route failed: 19% of the
             channel for the slot table and the queue                                die over, up to 1,240%
E0           tD's placement, tree limit 0.22 ns at register   7.032       -0.009     the same tree as tD: a limit
             pins and 0.22 ns inside the tree                                        inside the tree changes nothing
E1           tD's placement, tree limit 0.25 ns               6.183       -0.010     1,748 leaf buffers and 13 to 20
                                                                                     levels (2,678 and 16 to 24 in
                                                                                     E0); routed, signed off (below)
E3           tD's placement, tree limit 0.28 ns               6.792       -1.406     2,414 leaf buffers; stopped
============ ================================================ =========== ========== ===============================

tB's limit applied at register pins and inside the tree alike; E0 shows
that only the register-pin limit matters. E3 shows that the builder does
not get faster with the limit beyond 0.25 ns.

The ECO route of E1
-------------------

E1's ECO (3,297 nets routed again) left the router cycling between 8 and 41
markers for 14 minutes, at the east mouth of the middle buffer channel
(x 797 to 808 um, y 1,080 to 1,091 um) and at the north-west corner of
``u_dsk1`` (x 2,611 to 2,619 um, y 1,577 to 1,586 um), the same kind of
place where lay1's ECO had stuck (``runs/session_layout.rst``). The router
goes on from its own wires when it is called again, so it kept its knots.
Each detailed route of a patch now stops after ``eco_route_time_limit``
(600 s), and the nets that the markers name lose their wires and are routed
afresh, up to three rounds.

Sign-off of E1
--------------

``signoff run signoff/uluru_rake.toml --record`` on E1's final layout, built
by make at commit ``b99fcb1`` in a worktree with no other change. It ended
SIGNOFF FAIL. The project's own checks ran on the same layout (``make
own-checks``; the scan check again after ``e55f484``).

================================ =============== ===============
Figure                           clean16         E1
================================ =============== ===============
setup at ss (ns), endpoints      -0.622, 78      -0.521, 252
setup TNS at ss (ns)             -15.70          -40.68
recovery at ss (ns)              met             -0.181 (2 ends)
register clock-pin slew at tt    127.8 ps        213.3 ps, 44
                                                 pins over 150
slew pins over at ss, tt, ff     66, 9, 3        65, 5, 0
clk insertion, skew at ss (ns)   7.614, 1.167    6.975, 1.252
lanes at ss (ns)                 -0.427, +0.036  -0.672, -0.310
idle power, gated flops          14.2%, 96.8%    14.2%, 96.8%
================================ =============== ===============

The run was started by a dry run of ``make signoff``, which still runs a
recipe line that calls make, with its output piped into a filter, so these
lines are taken from its ``report.json`` (the shift mode's items, the same as the function
mode's, left out; long lines cut)::

    verdict: FAIL
    fail  slack      43 of 45 items passed
            fail recovery/func/ss_100C_1v60: -0.18102 ns (at least 0), u_path_manager_reset.released$_DFF_PN0_/Q to u_path_manager.hit[0]$_DFFE_PP0P_/RESET_B; 2 of 6600 endpoints miss, by 0.3611 
            fail setup/func/ss_100C_1v60: -0.52104 ns (at least 0), u_register_port.u_register_file.access_state[1]$_DFFE_PP0P_/Q to u_path_gate.u_cell/GATE; 252 of 53163 endpoints miss, by 40
    fail  clocks     20 of 22 items passed
            fail slew/func/tt_025C_1v80: 213.31 ps (at most 150), gen_engine[4].u_engine.need_finger$_DFFE_PN1P_/CLK; 44 of 24351 pins over
    fail  electrical 15 of 20 items passed
            fail slew/func/ss_100C_1v60: 65 pins over; worst rebuffer315015/A 0.863 ns (at most 0.5), hold392596/X 0.8629 ns (at most 0.5)
            fail slew/func/tt_025C_1v80: 5 pins over; worst clkbuf_leaf_13_clk/A 0.5615 ns (at most 0.5), clkbuf_12_5_0_clk/A 0.5165 ns (at most 0.5)
            fail pending/slew/*/ff_n40C_1v95: nothing fails under the pending row uluru_rake:electrical:slew/*/ff_n40C_1v95: remove the row
    open  goals      2 of 3 items passed
            fail die_area_um2: 7.6777e+06 (at most 5.81e+06)

Every other check passed, among them bench, coverage, mutants (28 of 30
and 17 of 20), netlist simulation, equivalence, layout-to-RTL, crossings,
routing, antennas, DRC, LVS, IR drop (0.94%) and hold (+0.050 ns at ff).

The earlier tree moved the worst setup path to the register file's access
state into the path gate's enable (through ``state_read_enable``), and the
path manager's reset register, on the free clock, now reaches the hit
registers' resets through 22 buffers behind a tree branch 0.76 ns later than
theirs. The clock-pin slew at tt fails on 44 engine registers that the ECO's
aim at ss did not catch.

Commit ``6671e90`` set the limit and the ECO's aim back to 0.22 ns, which
gives tD's tree, and sign-off was started on tD's final layout. The
project's own checks on that layout found the idle power at 15.9% of full
load (24.6 of 155.1 mW) against the 15% limit, besides ``clk`` insertion of
8.096 ns and skew of 1.322 ns at ss. tD's tree had 2,678 leaf buffers at
the tree stage against E1's 1,748, and its idle power is 3.6 mW higher; the
power was not broken down by net, so the share of the tree is not measured.
Its sign-off was stopped after
the crossings check, and commit ``51c73b8`` takes E1's limits again. E1 is
the layout of the record, with its recovery and clock-pin slew misses open
in ``signoff/pending``. The hand-off views of E1's database pass ``make
handoff-check``, with the timing models within 7.3, 6.4 and 3.1 ps of the
routed design at ss, tt and ff.

Neither setup at ss (-0.521 ns against -0.446 ns in clean13) nor ``clk``
insertion at ss (6.975 ns against 6.477 ns) is back at the figures before
the session mends, both are better than clean16's (-0.622 ns, 7.614 ns),
and the skew (1.252 ns against 1.167 ns), the recovery and the clock-pin
slew at tt are worse. Not tried for lack of time: a scripted ECO on E1's
routed database that feeds the two hit registers' resets from higher in the
reset tree and gives the slow engine clock pins a buffer of their own.

The ECO on E1's routed database that this record leaves untried was
built into the flow afterwards as its own stage (``runs/tree_eco.rst``).

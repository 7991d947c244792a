First clean route
=================

Run ``m30`` is the flow at commit ``e4c49b5`` (seven engines, the 30%
outline with routability mode, ``make THREADS=8 final``, about four minutes)
followed by the whole sign-off (``signoff run signoff/uluru_rake.toml``, 72
minutes) in a worktree of its own. The worktree had no locked limits beside
it, so the lock check read N/A there; the project's copy of the limits is the
same file as the locked one.

The router left no marker, and the global route stayed within the real
capacity of every gcell edge:

.. code-block:: none

   [INFO GRT-9010] 4712 gcell edges exceed the adjusted capacity by 6541 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Sign-off's verdict was SIGNOFF FAIL, but routing, antennas and LVS failed only
because ``signoff/pending`` still listed them: nothing failed under those
rows. The goals failed on the outline (7.69 mm2 against 5.81) and on the
throughput figure at seven engines (255.75 against 256), neither of them
listed then.

.. code-block:: none

   FAIL  routing      6 of 7 items passed   (nothing fails under the pending row)
   FAIL  lvs          11 of 12 items passed (nothing fails under the pending row)
   OPEN  drc          3 of 4 items passed   ct.1_b: 88 markers, all in sdfstp cells
   OPEN  slack        setup -1.917 ns at ss, u_path_manager.slot_state[207][1] to u_path_gate.u_cell/GATE
                      recovery -0.335 ns at ss, u_finger_scheduler_reset.released to handed[6]
                      hold -0.009 ns at ff, 1 endpoint
   OPEN  electrical   slew at ss: 3943 pins over, worst the clock gates' SCE at 8.2 ns
   OPEN  clocks       port skew 0.517 ns on 1 of 99; clock-pin slew 204 ps at tt on 738 pins

Causes and fixes
----------------

*Slew.* 2,684 of the 3,943 pins over the limit are the test-enable (SCE) pins
of clock gates. The net behind the first buffer of ``scan_mode`` (one buf_6
for 14 gates across 4.5 mm) is constant under the function mode's case
analysis, so repair skipped it, while sign-off holds every pin to the limit.
Repair now runs with that case analysis lifted, and keeps 20% of the slew
limit in hand for the route (commit ``c90774d``). The other pins were
marginal (median 0.57 ns).

*ct.1_b.* All 88 markers lie in sdfstp cells, at the SET_B pin. The cells'
layout has a contact at (6.64, 1.445) um that their LEF does not name, and
the router put its own contact beside it, so the two merged into a contact
longer than 0.17 um. The flow now routes with a copy of the cell LEF that
names that contact in the pin (commit ``3ec9aaf``).

*Hold.* The ECO stage on the routed design now repairs hold and slew only,
to 0.03 ns of hold, and calls the router again while markers are left. On the
routed layout of the flow at ``c90774d`` (run ``m3``: setup -1.137 ns at ss,
hold -0.065 ns at ff by the flow's own extraction) it gave:

====================== =============== ============================ ==========================
Figure                 m3 (routed)     ECO with setup repair, 0.1   ECO, hold only, 0.03 ns,
                                       ns hold margin               second route call
====================== =============== ============================ ==========================
Setup WNS / TNS at ss  -1.137 / -31.7  -1.202 / -92.5               -1.312 / -106.4
Hold WNS at ss / ff    0.048 / -0.065  0.310 / 0.052                0.295 / 0.019
Cells added            (134,311)       4,411                        3,329
Router markers         0               38                           0
====================== =============== ============================ ==========================

The first ECO, with setup repair and the tree's 0.1 ns hold margin, also cost
setup on the earlier layout: -1.626 ns became -2.054 ns. The hold-only ECO
costs 0.18 ns of setup, which is already missed by more, and is taken.

Two runs between m30 and clean4 decided the floorplan and the final stage.
Run ``m2``, the flow of ``e4c49b5`` on the RTL frozen at ``7d95b73``,
stopped at global routing 2% over capacity, at the east ends of the buffer
channels (where the crossbar's selects had settled) and along the deskew
macros' east edge; with soft keep-outs over the east 150 um of each buffer
channel and an 80 um deskew channel (run ``cb30``) the route fit again. Run
``m4``, the flow with the corrected cell LEF, took the hold-only ECO to
65 router markers after the second call and -2.796 ns of setup, so the final
stage streams the routed database, not the ECO's.

Not fixed
---------

Setup is the largest open item. The worst paths are the enables of the unit
clock gates, whose clock pins arrive about 3 ns before the registers that
drive them, and the sample buffer's grant, which runs from the engines'
request registers through the arbitration to the macro address pins in one
cycle. The recovery miss is the scheduler's unit reset register driving its
flops. The clock tree misses insertion and skew (4.51 to 6.04 ns at ss after
routing); see ``runs/clock_tree_design.rst`` for the tries.

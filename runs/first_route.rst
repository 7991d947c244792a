First routes
============

These runs took the design from the clock trees to a routed database and a
GDS (``make route final``), knowing from ``runs/placement_congestion.rst``
that the global route overflows. Global routing runs with
``-allow_congestion`` so that every later stage can be brought up on a real
database. All runs use the netlist of 23 December, 23:07 (``1_synth.v``,
sha256 6d3a479e).

Repair on an overfull route
---------------------------

Run ``grt1`` repaired setup and hold on the global routes, as the flow is
meant to once the route fits. The detours of the overfull route read as long
wires, and the repair answered with buffers and larger cells:

.. code-block:: none

   [INFO RSZ-0040] Inserted 38231 buffers.
   [INFO RSZ-0051] Resized 139539 instances: 105743 up, 0 up match, 33796 down, 0 VT
   [WARNING GRT-9012] 82% of the die asks for more than detailed routing can fill, up to 2037% near (2194.2, 924.6) um.

The cell area grew by a quarter, the worst slack fell from -1.10 to -6.33 ns
and the crowded share of the die from 32% to 82%. The run was stopped before
detailed routing. Repair on global routes is now off while the route
overflows (``repair_on_global_routes`` in ``flow/settings.tcl``), and the
stage only repairs antennas.

Detailed routes
---------------

Run ``route2`` routed the tree of ``cts2``, and ``route3`` the placement with
the link region and the lane delays of ``runs/clock_trees.rst``. In both the
router gave up by itself after a few rounds:

.. code-block:: none

   [WARNING DRT-9910] 364209 violations are left after 3 rounds; this layout does not close.
   [INFO DRT-9921] 44.2 % of the wire lies off the tracks of the design.

The global router had already put upper-layer wires between tracks to carry
the demand (GRT-9013), and the detailed router cannot keep them there. Most
markers are shorts in the crowded places of the trial route.

``route3`` was streamed to ``build/uluru_rake/6_final.gds`` by ``make final``
(final stage 19 s, GDS 26 s). Extraction of a layout with shorts stops
(RCX-0577), so the final stage extracts with ``-allow_connection_faults``.

======================================= ============== ==============
Figure                                  route2         route3
======================================= ============== ==============
Share of the die over 100% (global)     32%            32%
Tracks over 115% (global)               122,217        124,036
Antenna nets after global repair        52             28
Router violations                       321,103        364,209
of which shorts                         250,151        302,673
Antenna nets after detailed route       1,925          2,101
Setup WNS / TNS slow (ns)               -3.293 / -721  -1.685 / -575
Hold WNS slow / fast (ns)               -0.357 /       -0.225 /
                                        -0.239         -0.176
Cells without taps and fill             134,373        136,779
Cell area (um2)                         1,525,856      1,531,605
Detailed route time (s)                 about 470      about 380
======================================= ============== ==============

Timing is read on the flow's own extraction of a layout full of shorts, so
it only shows that nothing else is far off.

Sign-off timing of route3
-------------------------

``signoff run signoff/uluru_rake.toml --only slack,electrical --out
build/flow2/signoff_slack`` read ``route3`` (about 10 minutes). Both checks
fail:

.. code-block:: none

   fail setup/func/ss_100C_1v60: -1.7642 ns (at least 0), u_register_port.u_register_file.long_seed[14]$_DFFE_PP0P_/Q
        to gen_engine[0].u_engine.u_code_generator.long_state[14]$_DFFE_PP_/D; 785 of 54078 endpoints miss
   fail recovery/func/ss_100C_1v60: -1.1705 ns (at least 0), u_core_reset.stage2$_DFF_PN0_/Q
        to u_combiner.clear_pending[1]$_DFFE_PP0P_/RESET_B; 275 of 6127 endpoints miss
   fail hold/func/ff_n40C_1v95: -0.10215 ns (at least 0), u_combiner.traffic_q[4]$_DFFE_PP_/Q
        to u_register_port.u_register_file.counter[41]$_DFFE_PP0P_/SCD; 13 of 54016 endpoints miss
   fail slew/func/ss_100C_1v60: 3055 pins over; worst _048610_/S 4.226 ns (at most 0.5)

Hold at the fast corner passes everywhere but on 13 scan inputs, and the
slew and setup misses sit on nets whose wires detour round the crowded
places. Neither can be repaired before the route closes.

A whole sign-off run on ``route3`` (``build/signoff/run1``, not started by
this work) adds, among the checks it had finished when this was written:

.. code-block:: none

   FAIL  antenna      0 of 1 items passed
   fail nets: 2101 nets break an antenna rule: reg_addr[0] on met2 at input1/A (ratio 1190.48, at most 400.00), ...
   FAIL  clocks       19 of 22 items passed
   fail port_skew/func/ss_100C_1v60/clk: 0.71521 ns (at most 0.5), u_combiner.sym_valid$_DFFE_PP0P_/CLK at 4.413, mean 5.129; 8 of 98 port registers over
   fail slew/func/tt_025C_1v80: 475.04 ps (at most 150), u_path_manager.start_long[30]$_DFFE_PP_/CLK; 976 of 24747 pins over

Placement (taps), grid, macros, corners, exceptions, constraints and SDC
passed there.

Not checked
-----------

DRC and LVS were not run on the GDS, because the router's markers already
fail them. The ECO stage was not run on these databases.

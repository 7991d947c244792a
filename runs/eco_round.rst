ECO round on the routed design
==============================

Run clean7 left six small classes of violations on a layout that routes
clean: lane skew at ss past the window on the hold side, hold misses of 11 to
12 ps at ss and tt on scan-data pins, 16 register clock pins over 150 ps at
tt, one SRAM output 0.5 fF over its load limit, and 3,317 pins over the slew
limit at ss. The scripted ECO stage (``flow/eco.tcl``, ``make eco``) now
mends them on the routed database, and the final stage streams its result
(``FINAL_SOURCE=5_eco``). The trials below ran the stage on a copy of
clean7's routed database, followed by ``signoff run --only
clocks,electrical,slack`` and the project's lane and clock checks, each in a
folder of its own.

Causes and fixes
----------------

*Lanes.* The lane delay cells were chosen at the tree stage, where the data
reached the capture flops about 0.4 ns ahead of ``sl_clk``. On the routed
tree they arrived 0.56 to 0.87 ns ahead at ss. The ECO swaps the nine clkbuf_1
cells for clkdlybuf4s25_1, which add 0.30 ns at ss and 0.10 ns at ff
(Liberty, 0.15 ns input slew, 6 fF load).

*Hold.* The ECO timed the routed wires with the flow's single rule set,
which read the worst scan-data end at ss 0.09 ns better than sign-off
(+0.083 against -0.010 ns on
``gen_engine[1].u_engine.u_derotator.product_qc[13]`` SCD). Most of it is in
the clock paths, which read 0.2 to 0.27 ns shorter. The ECO now extracts
each corner with the kit's corner rules (max at ss, min at ff) and the via
resistances of the kit's nominal technology LEF. Over the 26 ends within
0.15 ns at ss in sign-off, its slack still read 0.027 to 0.095 ns higher, and
over the 1,612 such ends at ff -0.036 to +0.060 ns. The hold margin of the
ECO is therefore 0.1 ns. Hold repair with that margin padded 1,500 ends that
already met it (1,500 buffers for 16 missing ends), so the ECO pads only the
ends that miss (``repair_hold_missed`` in ``tools/pnr_hooks.tcl``): 212
buffers.

*Clock-pin slew.* The leaf buffer or leaf gate of each register or SRAM
clock pin over 0.22 ns at ss becomes the largest of its kind (nine drivers).
Six registers of ``u_sample_buffer.link_wait_max`` are still over, behind a
clkbuf_16 whose net spreads over 300 um (637 um of wire). A copy of that
buffer, placed halfway to the far registers, brought every clock pin under
150 ps at tt (trial e4), but made their clock 0.6 ns later after routing
(clk insertion 8.875 ns at ss by the project's check) and broke removal by
17 ps at one of them. A copy beside the original (trial e6) was moved 100 um
by legalization, drove 561 um of wire to the far pair, and left 2 pins at
152 ps. Neither was kept.

*Slew and load.* 1,859 of the 3,313 pins over the limit at ss were the SCE
pins of scan flops, and most of the rest the buffers of the same
test-enable trees, which the function mode holds constant. Repair on every
net took 1,573 buffers, and the ECO's worst setup went from -2.25 to
-2.68 ns, because the nets of the sample-buffer grant paths were buffered
and routed again with longer detours. The ECO repairs the test-enable trees,
the SRAM outputs (with 10% of the load limit in hand, since sign-off read
the worst one 1.5% higher) and nets over a load limit only.

Trials
------

All on clean7's routed database. The figures are sign-off's at ss unless a
column says otherwise.

======================================= ========= ========= ======== ========= =========== ============
Trial                                   Setup     Hold at   Slew     Load      Clock pins  Lanes at ss
                                        (ns)      ss, tt    pins     misses    over 150 ps (own check)
                                                            at ss              at tt
======================================= ========= ========= ======== ========= =========== ============
clean7 (no ECO)                         -2.499    -0.012    3,317    1         16          -0.873 to
                                                                                           -0.560
e2: test-enable trees, hold 0.03 ns     -2.519    met       745      1 (hold   3           -0.539 to
with padding (1,500 buffers)                                         buffer)               -0.150
e3: as e2, hold 0.1 ns at missing ends  -2.516    met       726      1 (SRAM)  6
(209 buffers)
e4: hold first, SRAM outputs, buffer    -2.518    removal   731      0         0           -0.539 to
copy                                              -0.017                                   -0.150
e5: e4 and functional nets with setup   -2.517    removal   392      1 (487    not run
slack over 0.5 ns                                 -0.003             fF)
======================================= ========= ========= ======== ========= =========== ============

Two earlier trials timed the wires with the flow's rule set: e0 (hold with
padding, no slew repair) gave a worst setup of -2.253 ns by the flow's own
count, and e1 (slew repair on every net) -2.680 ns and 1,573 buffers. Trial
e5 cut the slew pins to 392, but one repair buffer's net was routed round
the link strip to 487 fF, over its load limit, so the ECO keeps to e4's
nets without the buffer copy. The flow at commit ``42103ba`` is that stage.

Result
------

Run clean8 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit ``df627d3``, the flow with the ECO stage. Its routed design equals
clean7's, and its ECO equals trial e4 without the buffer copy (212 hold
buffers, 888 repair buffers, 2,788 nets routed again, no router marker). The
verdict is SIGNOFF OPEN, with 24 checks passed and slack, clocks, electrical
and the two goals open. Run clean9, ``make signoff`` in a clean clone of
``4740841`` (which commits clean8's record), gave the same figures and
passed the record check as well (25 checks passed).

.. code-block:: none

   OPEN  electrical   13 of 19 items passed
           fail slew/func/ss_100C_1v60: 729 pins over; worst _047781_/B1 2.332 ns (at most 0.5)
   OPEN  slack        44 of 45 items passed
           fail setup/func/ss_100C_1v60: -2.516 ns (at least 0), srch_valid to u_path_gate.u_cell/GATE; 291 of 52563 endpoints miss
   OPEN  clocks       20 of 22 items passed
           fail slew/func/tt_025C_1v80: 154.82 ps (at most 150), u_sample_buffer.link_wait_max[2]$_DFFE_PP0P_/CLK; 6 of 24054 pins over
   PASS lane_skew/ss: data minus clock -0.542 to -0.150 ns over 36 paths to 18 flops, limit +-0.8 ns
   PASS lane_skew/ff: data minus clock -0.203 to -0.100 ns over 36 paths to 18 flops, limit +-0.8 ns
   PASS power/tt: idle 20.115 mW / full 138.463 mW = 14.5% (limit 15%); 23289 of 24054 flops behind a clock gate, 96.8%

================================== ==================== ====================
Figure                             clean7               clean8
================================== ==================== ====================
Setup at ss                        -2.499 ns, 289 ends  -2.516 ns, 291 ends
Hold, worst corner                 -0.012 ns (tt)       +0.013 ns (ff)
Slew pins over 0.5 ns, ss/tt/ff    3,317 / 253 / 97     729 / 120 / 61
Load misses                        1                    0
Clock pins over 150 ps at tt       16 (182.7 ps)        6 (154.8 ps)
Lane skew at ss                    -0.873 to -0.560 ns  -0.542 to -0.150 ns
Lane skew at ff                    -0.316 to -0.240 ns  -0.203 to -0.100 ns
clk insertion / skew at ss         8.260 / 1.301 ns     8.259 / 1.300 ns
Idle power                         14.5%                14.5%
Cell area                          1,537,052 um2        1,544,992 um2
Router markers, DRC, LVS, antennas none, pass           none, pass
================================== ==================== ====================

Not fixed
---------

The slew pins left (about 730 at ss) lie on functional nets that the router
detours. Of the 66 nets over 300 um whose wire is more than three times
their pin span, most sit in two places. The first is the link strip west of
the sample buffers, between y = 560 and 1,160 um, where nets of the link
FIFO and of the sample buffers' port 0 run out through the buffer channel
near y = 600 um, along the east side of the buffer column and back: 2.2 to
2.8 mm of wire for 240 to 560 um of span (``net281183``, on the worst
sample-buffer address path, 2,576 um for 240 um). The global route reads
horizontal congestion of 22 to 25 tracks against 14 to 16 at the strip's
east edge there. The second is the south-west corner of ``u_dsk0``
(x = 2,610 to 2,690 um, y = 660 to 800 um), where nets detour 300 um west
and south. Setup and the core clock tree are unchanged by the ECO.

One layout trial widened the link strip from 110 to 220 um (run ls1, at six
threads, the same netlist). The detours left the strip but gathered at the
north end of the buffer column instead (18 nets over five times their span,
against 23), and the routed design read -3.218 ns of setup by the flow's
count against -2.144 ns, with the path manager's registers to the path
gate's enable as the worst path, so it was not taken.

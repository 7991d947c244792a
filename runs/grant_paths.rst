Setup: the searcher port and the engines' read grant
====================================================

Run clean8 missed setup at ss by 2.516 ns on 291 endpoints. Its worst path
ran from the ``srch_valid`` pin to the path gate's enable, and nearly all the
others started at an engine's read-request registers (``rd_valid``,
``rd_path``, ``rd_word`` in ``u_sequencer``): to the sample-buffer macros'
address and select pins, to the sample buffer's fault and wait registers,
and through the grant back to the other engines' request registers and leaf
gates. This record gives the causes, the two changes taken and the trials
behind them. Every trial ran the whole flow in a folder of its own at eight
threads, from synthesis or from the stage that changed, followed by
``signoff run --only electrical,slack`` (and ``clocks`` where stated) on its
final database.

Causes
------

*The searcher port.* The input delay of ``srch_valid`` counts from the mean
clock arrival of the registers (``u_path_manager.park_pending[214]`` at
7.48 ns at ss in clean8), and the port has 4.07 ns of the period. The path
gate sits at the top of its subtree and is clocked at 2.60 ns, so even a
zero-length wire from the pin to its enable misses by about 0.55 ns.

*The read grant.* The grant is one cycle by the specification (Sample
buffer, Reads). In clean8 each engine's request registers stood in the
engine's region, up to 2.5 mm east of the sample buffers. The request
crossed the band to the grant logic beside the buffers, and the grant
crossed back to every engine: for the far engines 3.7 ns of the path was
repeaters. The engine's regions took the engine's logic gates by name, and
synthesis names the sequencer's gates after the engine, so the request
logic was held in the engine too.

Changes
-------

1. RTL (design review row 26): the path manager's searcher-port registers
   take ``clk`` ahead of the gate, and ``srch_valid`` leaves the gate
   enable. A transfer drops ``srch_ready``, which holds the gate open until
   the hit has been started.
2. Floorplan: a region ``sequencers`` in the middle of the channel between
   the sample buffers and the context rows holds the seven engines' request
   registers, the four leaf gates that synthesis gives them in each engine,
   and the gates named after the engine that lie between those registers
   and a request register or a cell outside the engine (94 a engine). The
   engine regions leave them out. Request, grant and next request then stay
   on the west side, and only one-way paths cross the band: the grant's
   ``start`` out to its engine, and the engine's next finger in.
3. Placement: each unit's reset register and the scan multiplexer behind it
   move to the median of the clears they drive after global placement, as
   the plan's reset tree intends (plan, Reset tree). With the sequencer
   region the placer had left the scheduler's reset register 1.1 mm from
   its clears, and its buffer chain missed recovery by 1.0 ns.

4. ECO: antenna repair after the patch is routed. Run clean10 (``make
   signoff SIGNOFF_ARGS=--record`` in a clean clone of ``0d1aa8f``, the
   layout of trial rs) failed sign-off's antenna check on 12 nets that the
   ECO had routed again, over the met3 ratio (up to 635 against 400); the
   router's own mending at its end had left them. The ECO now runs the
   antenna repair and the router again while a net breaks a rule, up to
   three rounds. On rs's routed design (trial an) one round put in the
   diodes and left no violation by the flow's check. Run clean10 was stopped
   after its antenna, slack and electrical results, and the record comes
   from clean11.

Trials
------

Setup and recovery are sign-off's at ss where the sign-off column says so;
the stage columns are the flow's own reports (placement parasitics at the
tree stage, global-route parasitics at global route, the ECO's extraction
after it).

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 14 38

   * - Trial
     - Tree stage WNS / TNS (ns)
     - Global route WNS / TNS (ns)
     - ECO WNS / TNS (ns)
     - Sign-off at ss
   * - clean8 (before)
     - not kept
     - not kept
     - -2.261 / -74.9
     - setup -2.516 ns, 291 ends; recovery met; 729 slew pins
   * - pm: change 1
     - -0.508 / -12.4
     - -2.959 / -309.8
     - -1.217 / -165.2
     - setup -1.642 ns, 383 ends, 253.9 ns in all; 801 slew pins; one
       load over by 11 fF; clock-pin slew at tt 180.8 ps on 6 pins
   * - sb: pm and a clkdlybuf4s25_2 ahead of each sample-buffer macro clock
       pin (not taken)
     - -2.137 / -31.1
     - -3.282 / -186.7 (at route)
     - stopped
     - not run: the tree stage lost 1.6 ns on the fault register paths
   * - sq: pm and the request registers alone in the region (not taken)
     - -1.571 / -158.4
     - stopped
     - stopped
     - not run: the request's gates named after the engine stayed in the
       engine, so the request still crossed the band and back
   * - sq2: pm and the registers with their gates
     - -0.106 / -0.7
     - -1.487 / -167.7
     - -0.957 / -79.2
     - setup -1.231 ns, 291 ends, 114.1 ns in all; recovery -0.039 ns;
       913 slew pins
   * - sq3: sq2 and the leaf gates of the request registers
     - -0.042 / -0.1
     - -1.278 / -110.1
     - -1.122 / -45.8
     - setup -0.858 ns, 264 ends, 54.0 ns in all; recovery -1.002 ns on
       13 ends (the scheduler's reset); 1,465 slew pins; one SRAM output
       2 fF over its load limit
   * - rs: sq3 and the reset registers among their clears (taken)
     - +0.059 / 0
     - -1.329 / -67.8
     - -0.715 / -29.1
     - setup -1.078 ns, 216 ends, 43.1 ns in all; hold +0.047 ns;
       recovery met; 1,111 slew pins; two loads over (375 and 466 fF on
       buffers that the ECO put in the link strip to mend two loads);
       clock-pin slew at tt 193.2 ps on 11 pins; clk insertion 7.901 ns
       and skew 1.526 ns at ss and lanes -0.703 to -0.260 ns at ss by the
       project's checks

The tree-stage column of sq and sb reads the request and fault-register
paths; sb's delay cells moved the sample-buffer macros' clocks 0.55 ns later
as intended, but repair after the tree then left the engines' fault-register
paths 1.6 ns worse, and the trial was stopped before sign-off. The sq trial
showed that the request registers alone are not enough: the inverters and
buffers between a request register and the grant carry the engine's name
and were held in the engine's region, so the request still crossed the band
twice.

Result
------

Run clean11 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit ``8bf38a3`` (changes 1 to 4). Its layout equals trial an's. Its
verdict was SIGNOFF FAIL with 24 checks passed: slack, clocks and
electrical are open, and the goals check failed because the throughput goal
now passes (256 finger-chips per chip) while ``signoff/pending`` still held
its row, which the commit recording this run removes. With that commit
(``4023bfd``) in clean11's clone, ``signoff run --only
bench,size,placement,goals`` reads the goals check OPEN, 2 of 3 items
passed, with the die area open. The project's own
checks fail on utilization and the core clock tree, as before.

.. code-block:: none

   OPEN  slack        44 of 45 items passed
           fail setup/func/ss_100C_1v60: -1.0852 ns (at least 0), gen_engine[5].u_engine.u_sequencer.rd_word[1]$_DFFE_PN0P_/Q
                to u_sample_buffer.u_sbuf0.u_macro/csb0; 216 of 52571 endpoints miss, by 43.27 ns in all
   OPEN  electrical
           fail slew/func/ss_100C_1v60: 1143 pins over; worst load_slew297766/A 3.177 ns (at most 0.5)
           fail capacitance/func/ss_100C_1v60: 2 pins over; worst load_slew297765/X 378.4 fF (at most 198.7),
                load_slew297949/X 465.8 fF (at most 353.4)
   OPEN  clocks       20 of 22 items passed
           fail slew/func/tt_025C_1v80: 193.18 ps (at most 150), u_loop_update.row_result[244]$_DFFE_PP_/CLK; 11 of 24054 pins over
   PASS  antenna      1 of 1 items passed
   FAIL  goals        2 of 4 items passed
           fail pending/bench_finger_chips_per_chip: nothing fails under the pending row uluru_rake:goals:bench_finger_chips_per_chip: remove the row
   FAIL clocks/func/ss: clk insertion 7.901 ns over 4.5 ns; clk skew 1.528 ns over 0.6 ns
   PASS clocks/func/ff: clk insertion 2.718 ns, skew 0.430 ns
   PASS lane_skew/ss: data minus clock -0.703 to -0.260 ns over 36 paths to 18 flops, limit +-0.8 ns
   PASS power/tt: idle 21.108 mW / full 146.691 mW = 14.4% (limit 15%); 23330 of 24054 flops behind a clock gate, 97.0%

================================== ==================== ====================
Figure                             clean8               clean11
================================== ==================== ====================
Setup at ss                        -2.516 ns, 291 ends  -1.085 ns, 216 ends
Setup, all misses at ss            117.5 ns             43.3 ns
Hold, worst                        +0.013 ns            +0.047 ns
Slew pins over 0.5 ns, ss/tt/ff    729 / 120 / 61       1,143 / 212 / 107
Load misses at ss                  0                    2
Clock pins over 150 ps at tt       6 (154.8 ps)         11 (193.2 ps)
clk insertion / skew at ss         8.259 / 1.300 ns     7.901 / 1.528 ns
Lane skew at ss                    -0.542 to -0.150 ns  -0.703 to -0.260 ns
Idle power                         14.5%                14.4%
Finger-chips per chip              255.75               256
Cell area                          1,544,992 um2        1,553,326 um2
Router markers, DRC, LVS, antennas none, pass           none, pass
================================== ==================== ====================

Commit ``b016ed9`` changes the flow's scripts without changing what they
do (one shared net walk, and a router-marker check after each antenna
round). Run from clean11's netlist with it, every stage's DEF from the
floorplan to the final one, and the final netlist, equal clean11's (run rf).

Not fixed
---------

The worst path of rs runs from an engine's request register to the
chip-select of port 0 of ``u_sbuf0``. Port 0 faces the link strip, so a read
on port 0 reaches the macro's west side through the buffer channels, where
the wires of the link FIFO and the port-0 writes crowd, and its last net is
a detour of several hundred femtofarads. The slew and the two loads over the
limit lie on nets in the same strip. The two loads are on buffers that the
ECO itself put in there to mend two functional nets over their load limit
(by 30 and 90 fF in its own extraction); routed again, the new nets detoured
too, and the ECO routes its patch once without timing the new wires again. The clock-pin misses are the
loop unit's row-result registers behind one leaf buffer. The core tree's
insertion and skew are as far from their limits as before.

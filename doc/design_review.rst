Design review
=============

The architecture was reviewed before design work by engineers who had only the
requirements and the plan, and who looked for faults they could show with a
worked case. A second review of the plan added cases 11 to 15. Each row below
gives the failing case, its severity, what was changed, and the run or test
that covers it. Bench runs are named by their plusarg (``+test=workload`` is
the workload run). Rows whose run is marked *open* are not yet shown to pass,
and the reason is given in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With one buffer per antenna path, 128 fingers on each of paths 0 and 1
       are served by only four engines (about 170 finger-symbols a symbol),
       and deadlines are missed after about six symbols.
     - high
     - Each path is spread over all four macros (word k of path p in macro
       (k + p) mod 4). The grant limits engines per macro and cycle, not per
       path, and a conflict costs one stall cycle.
     - ``+test=workload`` with 128 fingers on each of two paths:
       ``finger_chips_per_chip`` at least 256, and any read of an overwritten
       word (``BUFFER_FAULTS``) fails the run.
   * - 2
     - An engine loads finger 17, the finger is retired 40 cycles later and a
       hit restarts slot 17. At about 135 cycles the engine stores the old
       words 0 to 3 over the new ones, and the loop unit writes old NCO words.
     - high
     - Slot states free, active, in flight, parked. The path manager writes a
       context only while the slot is free. Retire and park take effect at the
       next loop write-back when the slot is in flight, and a hit for a slot
       that is not free is refused.
     - ``+test=retire``: retire by command and by lock loss at every cycle
       over a symbol, with a hit pending for the slot, and exact symbols from
       the restarted finger.
   * - 3
     - The link capture fails setup at ss: 3% of 50.862 ns is 1.526 ns of the
       2.0 ns window. With a 3.5 ns tree matched by the data, OCV costs 0.35
       ns and a lane at +0.8 ns has -0.88 ns of slack.
     - high
     - A short ``sl_clk`` tree of about 1 ns in the link strip, and every lane
       matched so that data minus clock at the capture flops is about -0.4 ns,
       inside -0.8 to 0 ns at ss and ff.
     - Sign-off timing of every ``sl_data`` and ``sl_frame`` capture, both
       edges, at ss and ff with OCV, and the lane-skew script at both corners
       (*open* until the tree is built).
   * - 4
     - The swap allowance was used up: the early-late window needs about 130
       words a symbol, write stealing costs about 1.5 cycles and a swap that
       starts when the engine is free costs about 5, which gives 8.45 cycles
       against 7, or 253 finger-chips per chip.
     - high
     - The next context is loaded into the engine's shadow register during the
       current symbol, link words wait up to three cycles for a free port, and
       the budget is 3 words, 1 swap cycle and 3 stall cycles.
     - ``+test=workload`` with every engine swapping in the same cycle:
       ``finger_chips_per_chip`` at least 256.
   * - 5
     - The full-cycle budget left out skew, clock OCV and the scan mux. Six
       full-adder levels (7.2 ns) fail by about 0.5 ns before any wire.
     - medium
     - A budget of 6.7 ns: five levels within a region, four plus a wire
       between regions (see :doc:`plan`).
     - Placed timing at ss with scan flops, clock gates, OCV and uncertainty;
       worst paths between regions in ``runs/``.
   * - 6
     - The floorplan did not fit the 56% outline, the context rows blocked
       port 1 of ``u_sbuf0`` and ``u_sbuf3``, and the die centre, where
       ``clk`` was to enter, lies inside ``u_ctx5``.
     - medium
     - 40 um buffer channels, 30 um pin gaps, a 75 um channel between the
       buffer column and each context row, ``clk`` between ``u_ctx4`` and
       ``u_ctx5``. The floorplan script derives the smallest outline that
       routes and holds it against the 56% outline.
     - Trial synthesis and placement (``runs/``) and the floorplan check in
       CI.
   * - 7
     - With both pointers at 5 (Gray 0111), ``sl_rst_n`` alone drops the write
       pointer to 0000, and the core's synchronizer can catch 0101 or 0011 and
       read 1 to 15 stale words.
     - medium
     - Pointers and the flag synchronizers have no reset. A side clears its
       pointer only after the other side has stopped using it, and both start
       again from empty (see :doc:`spec`, Crossings).
     - ``+test=resets``: each reset alone and together, at the minimum length,
       at stepped phases across a word's crossing, from a random start, with
       exact symbols afterwards.
   * - 8
     - Fewer than six engines cannot carry the 256-finger workload: three to
       five engines give limits of 128, 170 and 213.
     - medium
     - The finger limit is the lesser of 256 and floor(5760 x engines / 135),
       seven engines are built (six at first, which left no cycle to spare),
       and a hit beyond the limit is refused and counted without holding
       ``srch_ready`` low.
     - ``+test=workload`` at seven engines and ``+test=limit``.
   * - 9
     - The pin-to-buffer count left out the ``sl_clk`` edge that writes the
       FIFO and the FIFO read. Counted per cycle it is about 11 cycles, and one
       more register stage on the ``sl_clk`` side would give about 16.
     - medium
     - The count is in :doc:`plan`, and no register stage is added on either
       side of the crossing.
     - ``FIGURE link_latency_cycles`` of ``+test=workload``, at most 14.
   * - 10
     - The symbol output budget was given as 5.4 ns. 40% outside leaves 5.42
       ns, less 0.271 ns of uncertainty, which is 5.15 ns.
     - low
     - Figure corrected, and ``sym_`` outputs come from registers at the pins.
     - Port timing in sign-off.
   * - 11
     - FIFO words carry a path but no sample number. After ``sl_rst_n`` alone
       for 1,000 ``sl_clk`` cycles each path has lost 250 samples while its
       write address stands still, so every running finger is 62.5 chips off
       its samples, and a flush between paths leaves paths half a chip apart.
     - high
     - The epoch mark on the falling-edge bit of ``sl_frame`` fixes the sample
       number. After any restart the link writes again from an epoch mark,
       every path's word count restarts at 0, and every running finger is
       retired.
     - ``+test=resets`` and ``+test=frame``: restart counted, fingers freed,
       exact symbols from fingers started afterwards.
   * - 12
     - The combiner had no rule for when a user's symbol is complete. Waiting
       for every assigned finger hangs a user whose finger is retired, and a
       finger that joins late adds its sum to a slot 16 symbols on.
     - high
     - Each user's symbol n is sent at a fixed sample position, R + 256 n +
       1088, which covers 512 samples of skew and one symbol of processing.
       Contributions carry n, and one for a symbol already sent is dropped and
       counted.
     - ``+test=workload`` (exact symbols, ``LATE_CONTRIBUTIONS`` 0) and
       ``+test=retire`` (a user whose finger leaves keeps sending).
   * - 13
     - A retire for a parked finger waits for a write-back that never comes,
       so the slot is never free again. Slots leak until hits can no longer
       start fingers.
     - medium
     - A parked state, and retire and park acting at once unless the slot is
       in flight, in which case they are pending flags applied at the
       write-back. A slot is in flight from the scheduler's pick.
     - ``+test=idle`` and ``+test=retire`` (retire of parked and waiting
       fingers, parks that meet fingers in flight on three slots,
       ``FINGER_STATE`` read back).
   * - 14
     - ``rst_n`` alone during a register read clears the crossing while the
       front end waits, so ``reg_ack`` never rises and the register bus hangs.
     - medium
     - The front end keeps an unanswered request through a core reset and
       issues it again once the core is up. The outcome for reads and writes
       is in :doc:`interface`.
     - ``+test=resets``: core reset during a pending read and write.
   * - 15
     - Nothing said what happens when the decoder blocks the symbol output.
       Stalling the engines lets the sample buffer overwrite unread samples
       and every finger loses lock, and dropping silently loses data.
     - medium
     - The engines never wait for the output. A 32-entry output queue covers a
       stall of about 2880 cycles at full rate, and beyond that whole new
       symbols are dropped and counted in ``SYMBOLS_DROPPED``.
     - ``+test=stall``.
   * - 16
     - The macros take 3.23 mm2 of the 5.64 mm2 core and block met1 to met4
       over almost all of their area, so every signal runs in the 2.4 mm2
       between them on four layers. The design asks for about 6 m of wire
       per mm2 of cells, and at the 56% outline the global route was a third
       of the die over capacity. Outline trials show that it needs roughly a
       quarter less wire per mm2 of cells to route there.
     - high
     - The loop unit takes each engine row's results through a register of
       its own, and the placement density is 0.57. Together they cut the
       tracks over 115% from 117,000 to 76,000, but 28% of the die is still
       over capacity. Closing it needs an architectural change of the slot
       tables and the buses between units, or a change of the
       specification's outline or layer limits; signals on met5 are ruled
       out by the layer limit. Rows 18 to 20 cut the wire by a fifth, and
       three further attempts at 56% on the seven-engine netlist still
       overflowed, so the layout uses the smallest 3:2 outline that routes,
       at 30%, and the 56% outline stays open.
     - ``runs/routing_capacity.rst`` and ``runs/outline_trials.rst``
       (*open* at 56%); the 30% layout routes with no router marker
       (``runs/clean_route.rst``).
   * - 17
     - The synchronized core reset clears about 6,070 flops over the whole die
       through one tree. In the first routed layout recovery at ss failed by
       1.17 ns on 275 endpoints.
     - high
     - One reset register at each unit, placed among its flops, cleared by
       ``rst_n`` and fed the synchronizer's output as data. Every unit leaves
       reset on the same ``clk`` edge, one edge after the synchronizer.
     - Sign-off recovery timing at ss: -0.114 ns on 22 endpoints in
       ``runs/second_signoff.rst`` (from -1.17 ns), met in clean13 and clean16;
       -0.181 ns on two clears in E1, whose tree clocked the path
       manager's reset register 0.76 ns after them; met in F1, where the
       routed-tree ECO feeds the clears under 0.2 ns of recovery from the
       tree's root (``runs/tree_eco.rst``). ``+test=resets`` for the
       behaviour around the release.
   * - 18
     - Row 16 continued: the scheduler held its own copy of every slot's ready
       position and path (3,584 flops) behind 256-way selects, and took the
       path manager's 256 active bits across the band. Its registers spread
       over the west half of the die in the layout.
     - high
     - The scheduler reads ``pos`` and ``path`` through port 1 of ``u_ctx0``
       and ``u_ctx6`` in a scan pipeline and drops a result whose slot is
       written from the read edge to the decision edge; slot activity comes
       through read ports of the path manager.
     - All ten bench runs, the scheduler's scan assertion and
       ``make check-scan-hazard-test``; layout *open*
       (``runs/outline_trials.rst``).
   * - 19
     - Row 16 continued: six 128-bit store buses met in one arbiter, and the
       granted address and data went straight to macros on two rows about
       1.2 mm apart, the worst setup path (-2.234 ns at ss in signoff3).
     - high
     - One store register per engine row, and an access register group beside
       each macro row. An engine's store counts as done only when the arbiter
       grants it, so the order of store and write-back holds.
     - All ten bench runs, the context store's ordering assertion and
       ``make check-store-order-test``; layout *open*.
   * - 20
     - Row 16 continued: the user tables left the register file as 2,432
       wires to the path manager.
     - low
     - A read port on the tables. The flat netlist is the same as before, so
       the change alone gains no wire.
     - All ten bench runs.
   * - 21
     - Review of rows 18 to 20: an engine store to ``u_ctx0`` can meet the
       scan's port-1 read of the same slot about once per symbol. The scan
       result is dropped, but nothing states that the port-0 write itself
       survives the collision.
     - medium
     - Port 1 of ``u_ctx0`` and ``u_ctx6`` reads from an address register
       beside the macro, one edge after it takes ``scan_slot``, and a read
       select register beside the macro holds the read off at an edge where
       port 0 writes the same address. The macros never see a read and a
       write of one address in one cycle, so the port-0 write does not depend
       on what the macro does in a collision. The scheduler still drops the
       result, because a write at its read edge is inside the window.
     - All ten bench runs, with no SRAM-model warning of a read and a write of
       one address left on the context macros (11 in ``+test=workload`` and 31
       in ``+test=retire`` before), the context store's port-1 assertion and
       ``make check-scan-collision-test``.
   * - 22
     - Review of rows 18 to 20: new combinational paths are outside the
       timing budget. The scan read enable follows the scheduler's clock-gate
       enable, which ``srch_valid`` reaches from the north pins, and the write
       report crosses the band from both macro rows into the queue decision.
     - medium
     - Port 1 reads at every ``clk`` edge from its address and read select
       registers, so no logic drives its pins. A flop on ``clk`` records
       whether the scheduler's clock ran, and the scheduler drops a result
       taken across a pause. The write report comes from a copy of the
       access registers, loaded from the grant on the same edge and meant to
       stand beside the scheduler, so it adds no cycle. The new address stage
       moves the read and the decision one edge later, and the drop window
       still runs over the five edges from the read to the decision.
     - All ten bench runs, the scheduler's scan assertion and
       ``make check-scan-hazard-test``. Setup at ss is *open* until the next
       layout, which must also time the compare from the grant into the read
       select registers.
   * - 23
     - Review of rows 18 to 20: the port-1 pins of the context macros face the
       die edge, where the core margin leaves room for about 23 met1 and 11
       met3 tracks and no cells.
     - medium
     - ``u_ctx0`` and ``u_ctx6`` stand 27.6 um in from the core edge, a
       multiple of the gcell step (``scan_macro_inset`` in
       ``flow/settings.tcl``, since commit ``e4c49b5``), so the port-1 pins
       face a channel with cells and tracks.
     - Global and detailed routing of clean12 and clean13 with no overflow
       and no router marker; sign-off's routing, DRC and LVS checks pass.
   * - 24
     - Review of rows 18 to 20: the specification and plan still say that a
       slot becomes active on its start write (it is one edge before it once
       the access registers are in), that the drop rule acts only on start
       writes (loop write-backs too), and give reset counts from the netlist
       before the change.
     - low
     - Text corrected against the RTL. A start write makes its slot active one
       edge before the macros take it, and a loop write-back on the edge at
       which the macros take it. The drop rule acts on start writes and on
       write-backs, never on stores of an active slot. The reset counts are
       recounted in the synthesized netlist of the changed RTL.
     - :doc:`spec` (Context store, Starting a finger, Slot states,
       Scheduling) and :doc:`plan` (Reset tree).
   * - 25
     - Idle power: the combiner gate is held open by its user scanner. In the
       idle run of the last sign-off (every finger parked, the link running)
       the gate was open on every cycle while the other ten unit gates were
       closed, because ``busy`` took the OR of ``user_active`` and ``active``
       for the scanner, which steps one user a cycle. About 2,600 combiner
       flops and their clock subtree toggled, and the idle standard-cell
       power was 18.1% of the workload's against the 15% limit.
     - high
     - The scanner's 50 flops take ``clk`` ahead of the gate and read the
       gated user table through logic. ``busy`` drops the two ORs and takes
       ``scan_clear``, ``scan_release``, ``scan_deactivate`` and
       ``link_restart`` instead. ``result_late`` and ``result_live`` load only
       while a result waits. In the bench the gate is open in 626 of the
       23,524 cycles of the idle window (all of them before) and in 13,667 of
       the 23,041 of the workload window (all before). Synthesis gives
       81,065 cells and 24,054 flops, 96.8% of them behind a gate.
     - All ten bench runs of ``tb/run_bench.sh``, with a second, ungated
       combiner bound into the top level whose outputs must equal the
       design's after every edge, and ``make check-combiner-gate-test``. The
       comparison is of outputs only, and sign-off's bench runs without it.
       The idle power ratio is *open* until the next layout's power check.
   * - 26
     - Setup at ss: ``srch_valid`` from the north pins reached the path
       gate's enable. Its input delay counts from the mean clock arrival of
       the registers (7.48 ns in run clean8), while the gate sits at the top
       of its subtree and is clocked at 2.6 ns, so the port left -2.52 ns,
       the worst path of the design.
     - high
     - The searcher port of the path manager (``srch_ready``, the hit and
       the three step flags) takes ``clk`` ahead of the gate, and
       ``srch_valid`` leaves the gate enable. A transfer drops
       ``srch_ready``, which holds the gate open until the hit is started.
       The gate no longer opens for the transfer edge alone, which the
       scheduler counts as a skipped edge, as it does for any closed edge.
     - All ten bench runs, the top level's assertion that the gate passes
       every edge at which a hit step is under way, and
       ``make check-path-gate-test``, in which the bench must stop on that
       assertion when the gate enable leaves out a low ``srch_ready``.

   * - 27
     - Sessions of a user. A contribution carried only its user and symbol
       number, so one of a retired or lock-lost last finger that was still
       on its way when the user started again went into the new session;
       at a link restart the scanner released a symbol fetched before it; a
       finger unparked more than a buffer behind added a despread of
       overwritten words; a finger still in flight at a restart kept its
       user from starting again; and a hit judged in the restart's cycle
       started from the old write position.
     - high
     - A stale bit per slot marks the slots in flight at a restart, which
       no longer block a new first finger. A contribution of an ended
       session is voided in the loop unit's hand-over and output register,
       the multiplier and the result register, and dropped uncounted. A
       finger-symbol with a buffer fault adds nothing and leaves its loops
       as they were. A restart flushes the scanner and cancels a hit being
       judged or placed.
     - ``+test=sessions`` (retire and lock loss as a session's end, and the
       long park) and ``+test=restarts`` (restart with fingers in flight,
       with all users due, and hits swept across ``sl_rst_n``). Both fail on
       the RTL before the change.
   * - 28
     - A session's end reached the combiner two edges late. The combiner
       judged a waiting contribution by ``result_live``, a register loaded
       from ``user_active``, itself a register of the slot states. A
       contribution taken in the two cycles after its user's last finger
       was freed was counted in ``LATE_CONTRIBUTIONS`` if it was late, and
       added to the ended session's deskew slot if not. Two fingers of one
       user that lose lock eleven cycles apart on a symbol already sent
       showed it.
     - medium
     - ``user_active`` is loaded from the next slot states, so it changes on
       the edge that frees the last slot, and the combiner takes a waiting
       result only while ``user_active`` still shows its user.
     - ``+test=sessions``, which opens with that user and reads
       ``LATE_CONTRIBUTIONS`` 0, ``LOCK_LOSSES`` 2 and ``BUFFER_FAULTS`` 0
       just after the two write-backs. It fails on the RTL before the
       change.

Link strip: read multiplexer and slew repair
============================================

Run clean11 left 1,143 pins over the 0.5 ns slew limit at ss, two loads
over their limit and eleven register clock pins at 193 ps at tt. Most of the
slow nets lay in the link strip west of the sample buffers, between y = 850
and 1,450 um, and had been routed to about ten times their bounding box:

.. code-block:: text

   net        pins  slew (ns)  bbox (um)  routed (um)  driver
   net286585     2      3.177        200        2,327  load_slew297765 (buf_2)
   net276349     4      2.947        683        3,407  rebuffer280414 (clkbuf_16)
   net286769     2      2.275        204        2,437  load_slew297949 (buf_4)

A detoured net runs east along the middle buffer channel on met1, north
through the row channel, back west along the next channel and down the
strip, round a whole sample buffer. The global route names the cause: its
most crowded gcells were at the west mouth of the middle buffer channel
(x = 103 to 117 um, y = 1,076 to 1,193 um), with up to 25 wires for 15
tracks, and among the nets there were the link FIFO's words
(``u_link_fifo.words[0][1]`` and others).

Causes
------

*The FIFO's read multiplexer.* The eight 34-bit words of the link FIFO sit
in the link region, but the multiplexer that reads them (``rd_word =
words[read_binary]``) was free. Of its 458 cells after placement, 135 stood
just east of the strip, at the mouth of the middle channel, so all eight
words crossed the region's edge at that gcell.

*Repair on detoured wires.* The ECO's repair buffers nets by their routed
wires. A buffer that it puts on a detoured net is routed again in the same
crowded strip and may detour in turn: of the three nets above, two are
driven by buffers that the ECO had put in.

Changes
-------

1. Floorplan: the read multiplexer joins the link region. Its cells are
   those whose inputs all come from the words or the read pointer, at least
   one from a word (186 cells on the synthesis netlist).
2. ECO: the functional nets still over a slew or load limit after the
   repair get a larger driver of the same function, in up to three rounds
   (a larger driver loads the net before it), and no new buffer. The patch
   is then routed, its wires are extracted again, and a second pass sizes
   the drivers of the nets that detoured in the patch.
3. ECO: a register clock pin still over the tree's slew aim behind a driver
   of the largest size gets a clock buffer of its own at the pins' centre.
   It catches clean11's eleven pins; on the layouts below no pin needed it.
4. ECO: setup repair by sizes and pin swaps only, ahead of routing the
   patch, aiming 0.3 ns past zero for the difference between the ECO's
   extraction and sign-off's. In es, the same repair after a repair by
   buffers on every slow net took the ECO's worst slack from -1.43 to
   -0.83 ns, but that route did not converge.

Trials
------

Every trial ran the flow at eight threads from the synthesis netlist of
clean11 or from the stage that changed, and ``signoff run --only
clocks,electrical,slack`` on its final database where the table gives
sign-off figures. Slew counts are pins over 0.5 ns at ss / tt / ff.

.. list-table::
   :header-rows: 1
   :widths: 22 14 30 34

   * - Trial
     - Route markers
     - Sign-off slew and load
     - Sign-off setup at ss, clocks
   * - clean11 (before)
     - 6,399
     - 1,143 / 212 / 107; 2 loads over
     - -1.085 ns, 216 ends; clock-pin slew 193 ps at tt fails
   * - ls2: strip 220 um wide (not taken)
     - 12,006
     - not run
     - stopped at the ECO: the placer filled the wider strip and the
       channels overflowed (global-route WNS -6.29 ns)
   * - eb, es on clean11's route: repair on every slow net, and sizing
       for setup (not taken)
     - 
     - not run
     - stopped: the ECO's detailed route still had 1,300 to 1,500
       markers after 25 minutes
   * - lm: change 1 (taken)
     - 4,651
     - 1,037 / 155 / 67; 1 load over
     - -1.081 ns, 215 ends; clocks pass (135 ps, port skew 0.330 ns)
   * - le: lm and repair by buffers on every slow net (not taken)
     - 
     - 715 at ss; 10 loads over
     - -3.233 ns (a clkbuf_1 left driving 0.2 pF)
   * - lw: lm, strip 220 um with a 110 um lane free of cells (not taken)
     - 7,335
     - not run
     - ECO WNS -1.222 ns by the flow; the buffer channels overflowed
   * - lz: lm and change 2, one pass
     - 
     - 342 / 58 / 29; 1 load over
     - -0.969 ns, 207 ends
   * - lz3: lm and changes 2 and 3, two passes (taken)
     - 
     - 301 / 44 / 25; no load over
     - -0.965 ns, 207 ends; clocks pass (135 ps, port skew 0.326 ns)
   * - lt: lz3 and change 4 (taken)
     - 
     - 290 / 42 / 25; no load over
     - -0.425 ns, 159 ends, 20.7 ns in all; hold met

On lm the project's own checks read the clk insertion at ss as 6.356 ns
and the skew as 1.158 ns (7.901 and 1.528 ns in clean11); the lanes stayed
inside the window (-0.373 to +0.010 ns at ss, -0.145 to -0.040 ns at ff).
Hold on lz3 is +0.282 ns at ss and +0.065 ns at ff.

What is left
------------

The 301 pins left at ss are on nets whose drivers are already the largest
that the flow allows (clkbuf_16 from repair, buf_12, inv_12), most of them
still in the strip beside the port-0 pins of ``u_sbuf1`` and ``u_sbuf2``.
The wider strip fixed the strip but moved the crowding into the buffer
channels in both trials, for reasons not found; the global-route maps of
ls2 and lw show the channels at x = 300 to 900 um over capacity where
clean11's were not.

Result
------

Run clean12 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit ``3c9dfae`` (changes 1 to 4); its layout equals trial lt's. From its
log:

.. code-block:: text

   OPEN  electrical   13 of 19 items passed, 1473 s
           fail slew/func/ss_100C_1v60: 290 pins over; worst rebuffer240303/A 1.679 ns (at most 0.5)
   OPEN  slack        44 of 45 items passed, 1477 s
           fail setup/func/ss_100C_1v60: -0.42471 ns (at least 0), u_path_manager.slot_state[189][0]$_DFF_PP0_/Q
           to u_path_gate.u_cell/GATE; 159 of 52571 endpoints miss, by 20.66 ns in all
   PASS  clocks       22 of 22 items passed, 2042 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN uluru_rake (not signed off): 25 passed; open: slack, electrical, goals

The project's own checks on it: clk insertion 6.453 ns and skew 1.256 ns at
ss (fail; 2.232 and 0.367 ns at ff), lanes -0.373 to +0.010 ns at ss and
-0.151 to -0.040 ns at ff, idle power 14.4%, utilization 30.8% (fail).

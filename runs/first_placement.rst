First full-size placement
=========================

This was the first run of ``make synth floorplan place place-report`` on the
full RTL of ``design.json``, with ``constraints/func.sdc``. It set the
expected growth of the cell area from netlist to placement, and it kept the
placer's own repair out of timing-driven placement. Synthesis gave 86,681
cells with 24,747 flops, 97.6% of them behind a clock gate.

Placer repair
-------------

With timing weights on, the second global placement ran its own slew and
timing repair while the cells were still spread over the die. It buffered
every long net at that moment and kept the buffers:

.. code-block:: none

   [INFO GPL-0107] Timing-driven: repair_design delta area: 252419.592 um^2 (+31.72%)

The placed utilization came out at 69%, far above the outline's 56%. We now
pass ``-keep_resize_below_overflow 0``, so the placer only weights nets, and
``repair_design`` works on the finished placement.

Cell area growth
----------------

Even so, the placed cell area was 13% above the netlist with its scan flops.
Almost all of it is ``repair_design`` meeting the SDC's 0.5 ns slew limit on
long nets at the slow corner (21,231 buffers on 11,900 nets), with 2,282 of
them in the ``scan_en`` tree and 393 in the ``scan_mode`` tree. With the
floorplan's growth allowance at 3% the die was sized for 61.5% utilization;
at 13% it is sized for 56%.

=================================== ============== ==============
Figure                              Growth 3%      Growth 13%
=================================== ============== ==============
Die (um)                            2862 x 1914    2920 x 1953
Cell area with taps (um2)           1,341,751      1,347,048
Utilization (%)                     61.5           56.1
Worst setup slack, ss, OCV (ns)     -0.005         -0.162
Trial global route                  congested      congested
=================================== ============== ==============

The worst slack moved because ``buffer_ports`` came in between the two runs:
every port now has a buffer, and on the sample link it sits in the 2 ns
window. All 18 failing endpoints are ``sl_data`` and ``sl_frame`` captures
under ideal clocks. The plan counts on about 1 ns of ``sl_clk`` insertion at
the capture flops, which the clock tree has yet to give. The worst path
between core registers has 0.46 ns to spare.

Congestion
----------

The trial global route on met1 to met4 does not close:

.. code-block:: none

   [WARNING GRT-9042] The design will not route. ... 29% of the die asks for over 100%,
   and what passes 115% adds up to 116361 tracks, 26364 gcell edges lack tracks.

The worst places are the channels between the sample buffers, at their east
ends where port 1 meets the crossbar, and the middle of the centre band
between the two engine rows. The macros cover 57% of the core and block
met1 to met4, so every signal between units runs through the channels and
the band. The same figure came out with the stock layer adjustment of 0.2,
so it is not an artefact of our routing room. Routing-driven placement was
on in both runs. This is open and needs a decision on the floorplan or the
layers before routing.

Not run or not checked
----------------------

No clock tree, hold timing, fast corner, routing, IR drop or antenna check
was run. The floorplan check (``scripts/check_floorplan.tcl``) passes
utilization, outline, macros and halo. It fails pin sides and routing layers
on the supply pins, which it reads as signal ports, and the scan chains on
flops that also drive a functional output port, which it reads as the end of
a chain. With those two cases left out, all 16 chains trace from
``scan_in`` to ``scan_out``, each in its own clock and edge, and no chain
ends on a synchronizer's first stage. ``signoff run --early`` on
``3_place.def`` passed lock, placement (taps), constrained, exceptions and
sdc.

Congestion after placement
==========================

These runs looked for the cause of the overflow that the first placement
left (``runs/first_placement.rst``) and tried the fixes that placement
settings allow. The die stayed at 2919.56 x 1952.52 um. Each run is
``make place place-report``: ``place2`` on the netlist of 23 December, 22:41,
the trials on that of 23:07 (sha256 6d3a479e), after an RTL change.

What changed
------------

Run ``place2`` took three settings out of the way of the placer:

* The global-routing layer adjustments (met1 0.45, met2 0.35, met3 and met4
  0.1) are now set only ahead of global routing. The placer read them too,
  swelled the cells of the centre band and raised its target density twice,
  from 0.65 to 0.74 and then 0.85:

  .. code-block:: none

     [INFO GPL-0079] New target density: 0.7391
     [INFO GPL-0079] New target density: 0.8541

* Routability mode is off, so the placer only makes room for wires up to 5%
  over the target density, and the target density went from 0.65 to 0.60.
* The engine regions are sized for 70% instead of 60%. The engines are not
  crowded, and the band between the two engine rows gains about 80 um of
  height.

``place2`` also read the fast corner (``ff_n40C_1v95``) beside the slow
one, as every later stage does.

Results
-------

=================================== ============== ============== ==============
Figure                              First          place2         strip trial
=================================== ============== ============== ==============
Utilization (%)                     56.1           56.4           56.3
Worst setup slack, ideal clocks     -0.162         -0.162         -0.164
Share of the die over 100%          29%            30%            31%
Tracks over 115%                    116,361        115,272        131,680
Expected routing violations         470,814        475,003        517,191
Tightest place                      401%           365%           749%
=================================== ============== ============== ==============

The settings did not move the congestion at all, so we looked at where the
wires go. A global route of ``place2`` (``global_route -allow_congestion``)
uses 87% of all routing room on met1 to met4:

.. code-block:: none

   Layer         Resource        Demand        Usage (%)
   met1            356589        353966           99.26%
   met2            431849        408511           94.60%
   met3            447777        378119           84.44%
   met4            430972        304639           70.69%
   Total          1667187       1445235           86.69%

The macros block met1 to met4 over their whole area (the LEF obstructions
cover 98% or more of each macro on every layer), so every signal runs in the
2.4 mm2 left between them, and the flow from west to east needs horizontal
tracks, which only met1 and met3 give. Nets longer than 200 um carry 6.1 of
the 9.1 m of half-perimeter wire.

Where it crowds
---------------

The worst place is the west half of the band between the engine rows (x 1050
to 1450 um, y 780 to 1080 um). Tracing the fan-in of each unit's registers
shows what sits there: of its 10,335 cells, 4,702 belong to the path manager
and 2,488 to the finger scheduler, and another 1,900 feed both. The two units
keep per-finger state for 256 fingers in flops (2,420 and 6,244 of them) with
wide selects, and their logic forms one dense block.

The finger scheduler does not fit beside it. After placement its registers
lie in the row channel (67,000 um2), the band (66,000 um2), the link strip
(21,000 um2) and the buffer channels (13,000 um2), and their wires cross the
buffer column through the channels. The east ends of those channels, where
port 1 of each sample buffer meets the crossbar, are the tightest gcells.

The strip trial kept every cell but the link logic out of the link strip
with soft blockages. The scheduler's registers moved into the band and the
row channel, and the channel mouths got worse (749%), so it was taken out.

Engine regions at 80%
---------------------

With the link region of ``runs/clock_trees.rst`` in place (run ``route4``
placement, 480,550 expected violations, 31% of the die over 100%), we packed
the engine regions to 80% to give the middle of the band another 60 um. The
trial route got worse (515,638 expected violations, 30% over 100%, 128,095
tracks over 115%), and the worst slack under ideal clocks fell from -0.164 to
-0.893 ns, so the regions stay at 70%. In both placements the tightest gcell
is now the west mouth of the middle buffer channel, beside the link region
(619% and 747%).

Outcome
-------

The placement settings above stay, because the placer no longer packs the
die. The overflow itself comes from the wire demand of the band and cannot be
removed by placement settings inside the 56% outline with signals on met1 to
met4: it needs less wiring in the path manager and the scheduler (their state
in memories), or room over the macros. The flow goes on to routing with
``-allow_congestion`` so that the later stages can be brought up.

Not checked: the trial-route figures are the router's estimate. Hold, the
clock trees and detailed routing were not run in these placement runs.

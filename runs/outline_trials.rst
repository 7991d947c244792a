Outline trials and the first architecture changes
=================================================

These runs looked for the smallest 3:2 outline in which the design, as it
stood at commit ``ee24ad2``, routes globally with no overflow, and for the
places where the route overflows once the mean density is low. Each is
``make THREADS=4 place-report grt`` in a folder of its own, with the settings
in the table changed by hand in that folder's ``flow/settings.tcl``. None of
these settings is in the committed flow yet.

Results
-------

====== ========= ========= ======= ====== ================= ========= =========== =========
Run    Outline   Link      Region  Place  Die (um)          Over      Tracks over Setup at
       (util.)   strip     density dens.                    capacity  115%        ss (ns)
====== ========= ========= ======= ====== ================= ========= =========== =========
s56    56% (fr.) 110 um    0.70    0.57   2946.70 x 1971.56 28%       79,258      -3.665
s42    42%       110 um    0.55    0.45   3144.50 x 2104.84 15%       12,139      -2.150
u35    35%       50 um     0.70    0.38   3306.88 x 2210.92 6%        7,902       -2.208
s36    36%       110 um    0.55    0.39   3280.20 x 2194.60 9%        5,655       -2.243
u30    30%       50 um     0.70    0.33   3463.74 x 2317.00 3%        4,347       -1.780
s30    30%       110 um    0.55    0.33   3463.74 x 2317.00 none      0           -2.391
====== ========= ========= ======= ====== ================= ========= =========== =========

In ``s30`` the router's summary reads
``2788 gcell edges exceed the adjusted capacity by 3640 tracks; all have free
tracks``, so no edge is over its real capacity. That outline is 8.03 mm2
against the 5.81 mm2 of the 56% outline.

What the maps show
------------------

At 56% the overflow is one column through the middle of the band, from the
south context row to the north one, where the context bus, the scheduler and
the path manager meet, with the middle and east engine regions inside it. At
30% and 35% with the 50 um link strip the largest overflow left is in the
link strip itself (up to 493% near (55, 1352) um) and at the west mouths of
the sample-buffer channels. Those do not shrink with the outline, because the
strip and the channels keep their width, so ``s30`` and ``s36`` widen the
strip to 110 um and lower the engine regions' density to 0.55; at 36% the
remaining overflow then lies in the buffer channels along the macros' pin
edges and in the engine regions.

Changes that followed
---------------------

The RTL changed after these runs to remove the scheduler's copy of the slot
state and to shorten the context bus (see the specification, Scheduling and
Context store):

* the scheduler reads ``pos`` and ``path`` through the idle port 1 of
  ``u_ctx0`` and ``u_ctx6`` instead of holding 3,584 flops of tables with
  their 256-way selects, and takes slot activity through read ports of the
  path manager (3,667 fewer flops, counted in the RTL);
* the context store registers each granted access beside each macro row and
  takes engine stores through one register per engine row (one 136-wire store
  bus leaves each row instead of six 128-bit buses);
* the register file gives the path manager one user entry through a read
  port. The flat netlist is the same as before this change.

First layout of the changed RTL
-------------------------------

The CI flow of a clean clone of commit ``d543bf3`` (run ``ci3``, ``make -j3
ci``, eight threads for the layout) placed and routed the changed RTL on the
die of the first freeze, which it now fills to a lower density because the
cells shrank. ``make wire-report`` on its global route, against signoff3:

============================ =========== ===========
Figure                       signoff3    ci3
============================ =========== ===========
Synthesized cells            89,190      77,458
Cell area after the trees    1.538 mm2   1.328 mm2
Wire (half perimeters)       9.21 m      7.57 m
Wire per mm2 of cells        6.0 m       5.7 m
Scheduler's wire             1.20 m      0.45 m
Die over capacity            26%         18%
Tracks over 115%             73,931      35,615
Worst gcell                  (1932, 373) (55, 1021), the link strip
Setup at ss, global route    -2.410 ns   -2.913 ns
============================ =========== ===========

The route still overflows, and the worst gcell is now the link strip, which
the trials above widened to 110 um. Part of the gain comes from the lower
density on the old die, so the figure to judge by is the route on the outline
derived from the new cell area at 56%, which has not been run. Not run
either: the wire report and route with seven engines, and the trial settings
of the table above on the changed RTL.

On the outline derived at 56%
-----------------------------

With the outline derived from the changed netlist at 56% (commit
``9802152``, run ``ci4``, die 2855.62 x 1911.72 um, 5.46 mm2, placed at
55.7%), the global route is 33% of the die over capacity with 105,190 tracks
over 115% (worst near (704, 524) um, the mouth of the channel above
``u_sbuf0``), and the stalled router leaves 312,638 markers. The changes cut
the wire per mm2 of cells by about 5% only, far short of the quarter that the
56% outline needs, so routing at 56% stays open. Next, by the trials above:
the wider link strip and buffer channels on this netlist, then the smallest
outline that routes.

Seven engines
-------------

With seven engines (commit ``318b3e6``; 81,315 cells from synthesis) the
trials below were run as before, ``make THREADS=4 grt`` in a folder of its
own with the settings of the table changed by hand. "Routability" is the
placer's routability mode in the second global placement, and "Over" and
"Tracks over 115%" come from the global router's summary line. ``e7`` is the
committed flow at the outline derived at 56% (die 2888.74 x 1933.48 um,
5.59 mm2).

====== ====== ====== ====== ====== ==== ======= ===== ====== ======== ========== ========
Run    Util.  Link   Region Place  Halo Deskew  Rout. Over   Tracks   Setup at   Cells
              strip  dens.  dens.  (um) channel       cap.   over     ss (ns)    after
              (um)                      (um)                 115%                repair
====== ====== ====== ====== ====== ==== ======= ===== ====== ======== ========== ========
e7     56%    50     0.70   0.57   2    40      no    33%    92,832   -3.182     124,344
a56    56%    110    0.55   0.57   2    40      no    46%    181,494  -4.532     128,288
h56    56%    50     0.70   0.57   10   80      no    39%    129,343  -7.036     125,590
q56    56%    50     0.70   0.57   2    40      yes   30%    77,753   -3.286     123,764
s40    40%    110    0.55   0.43   2    40      no    12%    10,535   -2.664     127,904
h40    40%    110    0.55   0.43   10   80      no    14%    19,828   -8.422     110,382
q40    40%    110    0.45   0.43   2    80      yes   16%    22,932   -4.078     131,148
s35    35%    110    0.55   0.38   2    40      no    12%    25,293   -3.423     130,431
q35    35%    110    0.45   0.38   2    80      yes   11%    28,075   -3.866     137,897
s33    33%    110    0.55   0.36   2    40      no    8%     13,692   -2.784     129,924
p32    32%    110    0.55   0.35   2    40      yes   2%     3,960    -3.185     135,104
s30    30%    110    0.55   0.33   2    40      no    none   0        -5.159     132,163
r30    30%    110    0.40   0.33   2    40      no    2%     5,346    -3.405     137,366
q30    30%    110    0.45   0.33   2    80      yes   none   0        -2.668     133,156
p30    30%    110    0.55   0.33   2    40      yes   none   0        -2.508     133,753
====== ====== ====== ====== ====== ==== ======= ===== ====== ======== ========== ========

Why 56% does not route. The router's congestion table for ``e7``, run again
without ``-allow_congestion``, and for ``p30``:

.. code-block:: none

   e7   met1  333379  312267  93.67%    met2  411745  381682  92.70%
        met3  425405  359410  84.49%    met4  411817  291025  70.67%
        Total 1582346 1344384 84.96%    32.7% of the die is above 100%
   p30  Total 3060058 1531693 50.05%    3904 gcell edges exceed the adjusted
        capacity by 6973 tracks; all have free tracks.

The macros block met1 to met4, so the 56% outline leaves about 1.58 million
track-gcells for signals, and the design asks for 1.34 million of them, 85%
on average and over 92% on met1 and met2. The wire is spread over the band
and the channels, so no arrangement of the same cells brings every gcell under
its capacity: the route needs roughly a third less wire before it fits at 56%.
Three attempts at 56% on this netlist changed the arrangement at the places
that the maps showed (``a56``: wider link strip and looser engine regions,
which squeezed the band; ``h56``: 10 um keep-outs at the macro pin edges and a
wider channel at the symbol pins; ``q56``: routability mode), after the RTL
changes of ``ci4``. None came near: the best is ``q56`` at 30% of the die over
capacity.

Note also that repair grows the netlist by half: ``e7`` has 81,315 cells after
synthesis, 100,680 after placement (the scan-enable trees and slew repair) and
124,344 after the clock tree and its timing repair (34,665 buffers in, 17,925
out). That growth follows the clock tree, whose sinks arrive at 4.9 to
5.9 ns while the unit gates arrive at 2.0 to 3.3 ns, so the repair chases
skew. It adds cell area, not much wire.

The outline that routes. ``s30`` and ``p30`` reach the end of global routing
with no edge over its real capacity, and ``p30`` with half the crowded gcells
of ``s30``; ``p32`` is 2% over. The layout therefore takes ``p30``'s
settings on the 30% outline (3390.60 x 2268.04 um, 7.69 mm2, against the
5.81 mm2 of the specification's goal), and the 56% outline stays open in
``signoff/pending``. The settings of ``q30`` (looser regions, wider channel at
the symbol pins) gave more crowded gcells than ``p30`` and were not taken.
Not tried: outlines of 31%, and any of these at 56% together with the
designed clock tree.

Routing capacity of the 56% outline
===================================

These runs measured how far the layout is from routing, and what moves it.
Each one is the flow through placement, clock trees and global routing
(``make place-report grt`` at four threads) in a folder of its own, with one
setting changed against commit ``12c035a``. The runs ``loop`` and
``loopd57`` were built from commit ``7f2784e``, which adds the loop unit's row
registers to it (and a bench check and a constraint that the layout does not
see). The
figures are the global router's summary line, for example from ``base56``:

.. code-block:: none

   [WARNING GRT-9012] 33% of the die asks for more than detailed routing can fill,
   up to 1285% near (1932.0, 372.6) um. With 117060 tracks over 115% and 33093
   gcell edges short of free tracks (2.9 tracks a crowded gcell) ...

Results
-------

=========== ================================= ======= ================ ========= =========== ========== ==========
Run         Change                            Util.   Die (um)         Over      Tracks over Worst      Setup at
                                              (%)                      capacity  115%        gcell      ss (ns)
=========== ================================= ======= ================ ========= =========== ========== ==========
base56      none                              56.1    2924.2 x 1958.0  33%       117,060     1285%      -1.662
gap55       pin gaps 55 um instead of 30      56.2    2924.2 x 1958.0  35%       141,762     894%       -3.569
u48         outline at 48%                    48.0    3030.0 x 2026.0  27%       105,545     1262%      -3.251
u42         outline at 42%                    42.3    3133.0 x 2096.7  17%       38,633      1136%      -2.539
u42d45      outline at 42%, density 0.45      43.2    3133.0 x 2096.7  14%       11,862      495%       -1.370
loop        loop unit row registers           55.6    2946.2 x 1971.6  28%       91,559      635%       -2.081
loopd57     row registers, density 0.57       56.0    2946.2 x 1971.6  28%       76,298      954%       -1.912
=========== ================================= ======= ================ ========= =========== ========== ==========

Setup is the worst slack at ss on the global route's estimate, after the
clock trees and without repair on the routes.

Where the wire goes
-------------------

``make wire-report`` charges every net's half perimeter to the units whose
registers it reaches within eight gate levels. On ``base56`` the design asks
for 9.47 m of wire for 1.52 mm2 of cells, 6.2 m per mm2. The units' own logic
lies between 3 and 5 m per mm2 (engines 3.1, scheduler 3.9, path manager 4.7,
combiner 4.7, register file 3.1). The buses between units carry about 26% of
the wire in under 0.1 mm2 of cells: the context bus between the engines and
the context store (1.08 m), the sample crossbar (1.10 m with the sample
buffer's own logic), and the engine results into the loop unit (0.56 m).

The outline trials show what the placement density does. A larger die alone
changes little, because the placer still packs the cells to its target
density and leaves the extra room empty. Only a lower density helps, and at
0.45 on a 42% outline the route is still 14% of the die over capacity. At 56%
the mean density is 0.56 by definition, so the design needs roughly a quarter
less wire per mm2 of cells to route on met1 to met4. Removing every bus
between units would still leave about 5.0 m per mm2, so no single change of
the buses closes the gap.

What changed
------------

* The worst column ran through the middle of the band, where the three south
  engines' results (681 wires) climbed into the loop unit. The loop unit now
  takes each engine row's results through a holding register of its own, so
  only one result's wires leave each row (commit ``6b4ed36``). Tracks over
  115% fell by 22% and the worst gcell from 1285% to 635%. Total wire fell
  from 9.47 to 9.05 m.
* The placement density went from 0.60 to 0.57, just above the utilization,
  which cut another 17% of the tracks over 115%. The worst gcell is now the
  mouth of a buffer channel at the west edge.
* Wider pin gaps between the context macros moved the worst gcell away from
  the gaps, but narrowed the row channel and made the route worse overall, so
  they stay at 30 um.

Still open
----------

The route is still 28% of the die over capacity, so detailed routing was not
run on any of these placements. Closing it inside the 56% outline with
signals on met1 to met4 needs an architectural change that cuts about a
quarter of the wire per mm2 of cells (state of the slot tables in the unused
read ports of the context macros, narrower and time-shared buses), or a change
of the specification's outline or layer limits. This is row 16 of the design
review. Not checked here: hold after repair, the clock tree's own limits,
detailed routing and every check after it.

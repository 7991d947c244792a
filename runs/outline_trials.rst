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

Not run yet: placement and global routing of the changed RTL on the 56%
outline, with the wire report before and after, so it is not known how much
of the overflow these changes remove. The changed RTL passes the bench
(ten runs) and lint.

Third sign-off: the 30% layout
==============================

Run clean4 is ``make signoff`` in a clean clone of commit ``5d7bf0b``, the
first whole sign-off of a layout that routes: seven engines, the RTL frozen
at ``7d95b73``, the 30% outline (3389.22 x 2265.32 um). The flow took about
20 minutes at eight threads. The clone has no locked limits beside it, so the
lock check read N/A; ``signoff/uluru_rake.limits.toml`` is the same file as
the locked one.

The machine stopped the sign-off process after its IR check (48 minutes in)
for want of memory, while a CI trial ran beside it. The make recipe then ran
the project's own checks to the end. The sign-off checks that had not run
were started again alone on the same build folder (run clean4-rest,
``signoff run signoff/uluru_rake.toml --only
exceptions,clocks,constrained,sdc,mutants,gatesim,rtl,routing,drc,goals,record
--out build/signoff/rest``), so the two runs together cover every check but
give no single verdict.

Sign-off, first part
--------------------

.. code-block:: none

   PASS  design, size, bench, structure, coverage, antenna, equiv, grid,
         placement, crossings, macros, parasitics, corners, power, lvs, ir
   OPEN  electrical   slew/func/ss_100C_1v60: 4741 pins over; worst clockgate$_1827/SCE 2.786 ns
                      (796 pins over at tt, 314 at ff)
   OPEN  slack        setup/func/ss_100C_1v60: -1.8001 ns, gen_engine[5].u_engine.u_sequencer.rd_word[1]
                      to u_sample_buffer.u_sbuf3.u_macro/addr0[5]; 299 of 52562 endpoints miss
                      (44 of 45 items pass: hold and recovery at every corner and mode)

Own checks
----------

.. code-block:: none

   FOURSTATE PASS   SCAN PASS: all 16 chains shift 1878 cycles
   PASS lane_skew/ss: data minus clock -0.709 to -0.370 ns
   PASS lane_skew/ff: data minus clock -0.273 to -0.168 ns
   FAIL power/tt: idle 24.223 mW / full 134.031 mW = 18.1% (limit 15%); 96.8% of flops gated
   FAIL clocks/func/ss: clk insertion 6.537 ns over 4.5 ns; skew 1.026 ns over 0.6 ns
   PASS clocks/func/ff: clk insertion 2.292 ns, skew 0.328 ns
   FAIL floorplan/utilization: 30.9%, target 56% within 4 points

Sign-off, second part (clean4-rest)
-----------------------------------

Results of this part, as far as it had run when the record was written:

.. code-block:: none

   PASS  exceptions   3 of 3      PASS  constrained  19 of 19     PASS  sdc  22 of 22
   OPEN  clocks       20 of 22: slew/func/tt_025C_1v80: 304.58 ps (at most 150),
                      u_combiner.result_q[4]$_DFFE_PP_/CLK; 417 of 24054 pins over
   PASS  routing      6 of 6
   PASS  mutants      2 of 2 (survivors 11, 17, 96, 97, 107)
   PASS  gatesim      20 of 20
   PASS  rtl          7 of 7

DRC, goals and record were still running and are not in this record. From
run m30 on the flow before the last fixes, DRC found only ct.1_b (88
markers, all in sdfstp cells, since fixed: a count of merged contacts over
the GDS of run m4 found none), and the goals failed on the outline and the
throughput figure, as listed in ``signoff/pending``.

What changed against run m30
----------------------------

Hold and recovery now pass at every corner: the recovery miss of m30 at the
scheduler's reset register and the 9 ps of hold at ff went with the repairs
of the later commits, without the ECO. Setup moved from -1.917 to -1.800 ns,
and its worst path is now the sample buffer's grant. The slew fix took the
worst pin from 8.2 to 2.79 ns, but more pins are over the limit (4,741
against 3,943): the remaining ones are the leaf clock gates' SCE pins on the
test-enable nets, which repair does not reach in full, and this was not
traced further. The lane skew passes at both corners on this layout. The idle
ratio rose from 16.1% (signoff3) to 18.1%; its source on this layout was not
traced.

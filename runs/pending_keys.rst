Pending rows keyed to items
===========================

Until this change the pending list held two rows keyed to whole checks,
``uluru_rake:slack`` and ``uluru_rake:electrical``. Sign-off reports every
failing item of a check under such a row as open, so a new hold, recovery,
removal, gating or pulse-width miss, or a capacitance or fanout failure,
would have ended the CI layout step and ``make signoff`` with exit 0. The
record check would not have caught it either, since it lets a slack move by
2% of the period.

The rows now name the items that fail: ``setup/func/ss_100C_1v60`` under
slack, and ``slew/*/ss_100C_1v60``, ``slew/*/tt_025C_1v80`` and
``slew/*/ff_n40C_1v95`` under electrical. Slew fails in both modes at each
corner, on the same pins, so the mode is a wildcard and the corner is not.

The broken case
---------------

``make check-pending-test`` copies the final DEF with every
``dlygate4sd3_1`` replaced by ``clkdlybuf4s15_1``, a shorter delay cell of
the same footprint whose pins overlap those of the cell it replaces, and
runs sign-off's slack check on the copy (``-D layout=build/pending_bad``).
It passes only if the check exits 1 and reports a hold item that no row
lists. It runs for about ten minutes and is not part of ``make ci``.

Both runs below used the layout of run base (``make signoff`` in a clean
clone of 44bab43, whose final DEF equals clean13's by every sign-off
figure), with 42 delay cells swapped.

================= ================================= =================================
Pending list      Hold items reported               Verdict of ``--only slack``
================= ================================= =================================
whole-check rows  6 fail, each marked ``[open: ...]`` SIGNOFF PARTIAL, exit 0
(44bab43)         under the slack row
item rows         6 fail, none listed                SIGNOFF FAIL, exit 1
(8b4304b)
================= ================================= =================================

Lines from the run with the item rows::

    FAIL  slack        38 of 45 items passed, 602 s
            fail hold/func/ss_100C_1v60: -0.072997 ns (at least 0), gen_engine[5].u_engine.record_word5[17]$_DFFE_PP_/Q to gen_engine[5].u_engine.result_word5[17]$_DFFE_PP_/D; 2 of 52492 endpoints miss, by 0.1198 ns in all
            fail hold/func/ff_n40C_1v95: -0.06592 ns (at least 0), ...; 4 of 52492 endpoints miss, by 0.1349 ns in all
    SIGNOFF FAIL uluru_rake (not signed off): 0 passed; failed: slack; ...

A first version of the broken case put ``dlygate4sd1_1`` in place of the
longer delay gates. Its pins do not meet the routed wires, extraction wrote a
net with no connections, and the timer stopped on the SPEF (``STA-1670``).
With the whole-check rows even that crash was reported as open under the
slack row, and the run ended SIGNOFF PARTIAL with exit 0. The test's grep
for an unlisted hold item tells such a run from the one it is after.

Mutant survivors of clean11
===========================

The mutants check of run clean11 passed with five survivors. Each of them
was put into a scratch copy of the RTL, with every mutant behind a plusarg
(``+mutant=N``) so that one build serves all of them, and every bench run was
repeated on each. A probe bound into that build printed every output of the
top level at every ``clk`` edge and counted the edges of the loop and path
gates. The copy and the probe stay outside the repository.

========= ============================================ ===================================
Survivor  Change                                       What it does
========= ============================================ ===================================
11        ``grant != 0`` inverted in the context       the priority mask is cleared in
          store's priority update                      cycles without a grant and kept
                                                       otherwise, so the arbiter grants
                                                       the lowest captured request first
15        ``state_read_enable`` inverted in            the path gate is open in every cycle
          ``path_event``
97        ``row_held != 0`` inverted in the loop       the loop gate is open whenever no
          unit's busy flag                             row register is held
98        ``sample_valid`` stuck at 1 at the           none (proved below)
          derotator's ``step_held`` (engine 6)
109       ``valid[3]`` stuck at 1 at the               none (proved below)
          interpolator's ``sample_q`` (engine 4)
========= ============================================ ===================================

Every mutant passed all ten runs, as in clean11. Survivors 11, 97, 98 and
109 left every output unchanged at every edge of all ten runs. Survivor 15
changed outputs in four runs (limit, regs, retire and workload), all within
the specification's bounds. Some symbols leave one cycle earlier or later,
and at the end of the limit run ``LINK_WAIT_MAX`` reads 3 instead of 2. The
cause was not traced further. The bench cannot tell these results from the
unchanged design's without a cycle-exact reference.

Checkers
--------

Because none of the five changes a checked value, the new checks look
inside the design. ``tb/arbiter_order_check.sv`` holds every grant of the
context store to round-robin order, and ``tb/idle_gate_check.sv`` holds the
loop and path gates to 1% of the idle run's parked window (23,524 ``clk``
cycles, from the last command to the end of the link). The bench script binds
both into every build. Sign-off's bench may not reach into the design and
leaves them out, so its mutants check still counts 11, 15 and 97 as
survivors.

========== ====================== ==========================================================
Mutant     Runs that fail         First message
========== ====================== ==========================================================
none       none                   loop gate open in 0, path gate open in 0 of 23524 cycles
11         workload, retire,      ``context store: grant 00000000100 with requests
           stall                  01000000100, round-robin after requester 7 gives
                                  01000000000`` (workload)
15         idle                   ``idle gates: open in more than 1% of the 23524
                                  parked-window cycles: path (23524 edges)``
97         idle                   ``idle gates: open in more than 1% of the 23524
                                  parked-window cycles: loop (23524 edges)``
98, 109    none                   (no output changes, see below)
========== ====================== ==========================================================

The broken cases ``idle_gate_bad`` and ``arbiter_order_bad`` force these
faults through the design's nets: the two gate terms as survivors 15 and 97
change them, and the priority mask held at zero, which grants as survivor 11
does (``make check-idle-gate-test`` and ``make check-arbiter-order-test``).
Both targets pass, each stopping on its checker first::

    idle gates: open in more than 1% of the 23524 parked-window cycles: loop (23524 edges) path (23524 edges)
    context store: grant 00000000100 with requests 01000000100, round-robin after requester 7 gives 01000000000

Proofs of 98 and 109
--------------------

``make mutant-proofs`` compares the engine's front end (sequencer,
interpolator and derotator, with every other input free) with a copy that
holds the mutant, from a start of zeros. The interpolator feeds only the
derotator, so equal outputs of the front end mean an equal engine.

* A PDR proof on the unchanged front end shows that ``sample_first`` is
  never high without ``sample_valid``. With that, the mutated ``step_held``
  (98) loads its own value in every cycle without a sample, so it equals
  the original's.
* ``sample_q`` (109) differs between the two copies, but the derotator reads
  it only with ``sample_valid``, one edge after both copies loaded it from
  the same values.
* An induction of depth 5 over all matched signals, with the invariant
  assumed for 98 and ``sample_q`` left unmatched for 109, proves every
  output and register equal. A base case of 8 cycles from zeros closes it.

Both proofs pass in about 10 seconds. ``make check-mutant-proofs-test``
runs the same flow on the derotator's ``theta_next`` enable held at 1,
which advances the carrier phase between samples, and the induction
rejects it. A bounded run of 20 cycles from zeros on that mutant also
finds a trace on which the two copies differ. Without the invariant, or
with ``sample_q`` matched, the proofs fail on the mutated register, as they
should.

Bench time
----------

``tb/run_bench.sh`` over all ten runs took 16.3 s before the checkers and
15.9 s with them, on a machine shared with other jobs, so the difference is
within the noise. Sign-off's bench gains only the flag that marks the parked
window, and its time was not measured on its own.

What stays open
---------------

* Sign-off does not see the checkers, so 11, 15 and 97 remain survivors
  there.
* The arbiter checker restates the specification's rule in the way the RTL
  implements it. It catches a change of order, not a wrong rule.
* The 1% bound of the idle gates is the team's choice, and only the loop
  and path gates are bounded, only in the idle run.
* The proofs model the asynchronous reset at the clock edge, and they cover
  the front end with its inputs free, not the engine as it drives them.
* CI builds the bench three more times (``make bench`` and the two broken
  cases), about a quarter of an hour each on this machine.

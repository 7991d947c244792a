Throughput window of the workload run
=====================================

The goal ``bench_finger_chips_per_chip`` (at least 256) reads 255.75 with
seven engines: the workload run counts 1,023 finger-symbols in its window of
four symbols (4,096 ``sl_clk`` cycles from cycle 7,014), one short of 1,024.
Six engines read 256.00. Every finger-symbol of the run is delivered and
checked against the model.

Probe
-----

``tb/run_bench.sh "+test=workload +window_probe"`` runs the same workload on
the RTL of commit ``7d95b73`` (the frozen RTL) and reads the
``FINGER_SYMBOLS`` counter every 64 ``sl_clk`` cycles from two symbols ahead
of the bench's window to its end. It prints the finger-symbols in every
four-symbol window at those 33 phases, and no figures. The bench's own run,
without the plusarg, is unchanged and still reads 255.75.

================================= =================
Window start against the bench's  Finger-symbols in
window (``sl_clk`` cycles)        four symbols
================================= =================
-2048                             1017 (start-up)
-1984, -1792                      1023
-1472, -1408, -448, -384          1025
-64, 0 (the bench's window)       1023
the other 24 phases               1024
================================= =================

The counter advances in bursts, as the engines finish their rounds, with
flat stretches between them. A window whose edges cut two bursts at
different points counts one finger-symbol more or less than 1,024. The
first window (-2048) still holds the start-up after the last hit. Taken over
every phase after it, the count is 1,024 on average, so the 256 fingers are
served in full, and the 255.75 comes from the phase of the bench's window
against the engine rounds.

The goal stays open in ``signoff/pending`` with the bench's figure: the bench
and its window are not changed to pass it.

R6 and R7: a clean make signoff with the corrected flat check
=============================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
d633409, the commit that makes the flat check time the registers behind clock
gates (F1), with an empty build folder. Beside it ran only one CI run of four
minutes, during the top's timing audit.

The layouts equal byte for byte those of R4 and R5, as the SHA-256 sums of
both levels' GDS, DEF and netlists, the bank's LEF and its Liberty at SS and
FF, and the top's synthesized netlist show. The ECO stage made the same
changes as in R4 and R5.

The bank's run (R6) gives SIGNOFF PASS, and every figure in its report equals
R4's except the simulator's run time:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rov_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run (R7) gives SIGNOFF PASS with the release bars. Its figures
equal R5's, except the simulator's run time and the mutation scores, which
rise from 93.3% and 90% to 96.7% and 95%, because this commit's bench counts
BIST's macro accesses (M4). The survivors are those that M4 left, 5, 22, 28
and 94 in the bank and 0 and 96 at the top.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1744 s
   PASS  exceptions   3 of 3 items passed, 14548 s
   PASS  constrained  19 of 19 items passed, 14549 s
   PASS  clocks       16 of 16 items passed, 14549 s
   PASS  sdc          21 of 21 items passed, 14550 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rov_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The timing audit took 4 hours 2 minutes from the top run's start, 76% of the
320 minutes that patience 16 allows, against 3 hours 30 minutes in R5 on the
same layouts and the same audit. Nothing else ran beside it but the CI run,
so the margin to the time-out is smaller than R5 showed, and a loaded machine
could exhaust it.

Own checks
----------

The own checks that follow the two runs all pass, and ``make signoff``
ended with exit status 0 after 4 hours 47 minutes. The flat check times
every endpoint in both modes, and its figures equal those of F1:

.. code-block:: text

   SCAN PASS: 4 chains, 1762 shift cycles            bank
   RESET PASS                                        four-state reset
   BENCH PASS                                        memory BIST, bank netlist
   Verdict: EQUIVALENT                               bank's placed netlist against its RTL
   SCAN PASS: 28 chains, 6477 shift cycles           top
   BENCH PASS                                        memory BIST, top netlist, 54 macros
   flat func SS: setup 33.8 ps, hold 21.4 ps         unconstrained endpoints: 0, PASS
   flat func FF: setup 278.5 ps, hold 9.5 ps         unconstrained endpoints: 0, PASS
   flat shift SS: setup 528.4 ps, hold 21.4 ps       unconstrained endpoints: 0, PASS
   flat shift FF: setup 834.0 ps, hold 9.5 ps        unconstrained endpoints: 0, PASS
   IR PASS                                           bank, VDD 0.229% and VSS 0.204% at 1.25 times
   IR PASS                                           top, VDD 1.227% and VSS 1.445% at 1.25 times
   unit figure at 1.25 times: VDD 1.455%, VSS 1.649% (limit 3%)
   check_floorplan: PASS                             bank and top
   SLVT share 1.2% of 24772 cells, 17.7% of 68142 cells (limit 35%)

``make handoff HANDOFF_BANK_RUN=R6 HANDOFF_TOP_RUN=R7`` was then run in a
clone of commit cafc868 on the outputs of R6 and R7. No stage was redone, and
it gathered the views and reports in 35 seconds. Its manifest names R6 and
R7, its four flat timing logs are those of the corrected check, each ending
in ``unconstrained endpoints: 0`` and ``PASS``, and its timing summary gives
the figures above. The hand-off of release 1.0.1, from R4 and R5, holds the
same layouts and views, but its flat timing logs are those of the check
before F1.

R8 and R9: a clean make signoff in under three hours
====================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
1d32d42 with an empty build folder, at which ``make signoff`` still signed
off release 1.0.1's top (it is ``make signoff-release`` from commit 5db70e1
on). It is the first run of the three-step ``make signoff``: the bank's
layout and views, then the bank's run (6 cores) beside the top's layout (8
threads), then the top's run (8 cores) beside the own checks, each of which
waits for the files of the top's run that it reads. It is also the first run
with the register port's crossings named by their launching registers after
the clock tree (``A3.rst``).

The layouts equal byte for byte those of this session's ``make layouts`` at
882011f and of the clean run C1 at d0c5ce6 (the SHA-256 sums are in
``X1.rst``), and the figures of both levels' reports equal R4's and R5's.

.. code-block:: text

   SIGNOFF PASS rov_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  clocks       16 of 16 items passed, 9202 s
   PASS  exceptions   3 of 3 items passed, 9202 s
   PASS  constrained  19 of 19 items passed, 9202 s
   PASS  sdc          21 of 21 items passed, 9202 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rov_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - part
     - from the start
     - took
   * - bank's layout and views
     - 0:00
     - 1 minute
   * - bank's run beside the top's layout
     - 0:01
     - 11 minutes (the top's layout took 5)
   * - top's run, whole
     - 0:12
     - 2 hours 33 minutes
   * - the timing audit within it
     - 0:21
     - 2 hours 24 minutes; inputs at 5.2 s a bit in functional mode and
       4.8 s in shift mode before the exceptions, 5.2 s and 4.35 s after
   * - own checks beside the top's run
     - 0:12
     - ended at 1:07
   * - whole ``make signoff``
     -
     - 2 hours 46 minutes (9,939 s)

Every own check passed but one. Flat timing gives the figures of F1 in both
modes at SS and FF with every endpoint timed, and ``flat-timing-fails`` saw
each of its three spoiled inputs fail. Scan shift, the four-state reset,
BIST on the final netlists, the equivalence of the placed bank and of the
top's final netlist (E2, 29 s), SLVT share (1.2% and 17.7%) and the IR
reports (the top's share VDD 1.227%, VSS 1.445%) passed. The hot-spot report
of the top failed with ``HOTSPOTS FAIL: no partition with supply pins found
in the top's DEF``: it read the macros' LEF from ``signoff/rov_top.toml``,
whose macros had moved to ``rov_top.common.toml``. ``make`` then stopped
with status 2 after the top's run. With the report reading the includes
(commit 3ffd2af), ``make ir-hotspots`` on this run's folders passes and gives
the unit's figure of R5: VDD 1.455% and VSS 1.649% against 3%.

C1, the same command at d0c5ce6 with the crossings named by their clocks,
was stopped after 1 hour 31 minutes to start this run. Its census before the
exceptions had reached 512 bits of 996 in functional mode at 5.0 s a bit,
as in this run.

On a slower machine
-------------------

The audit is one thread for each mode, so its time scales with the speed of
one core. A clean run of 882011f on a slower machine of the same kind traced
about 12 s a bit before the exceptions and 10 to 17 s after them, against
5.2 s here, and was still auditing after 5 hours 24 minutes. At 12 s a bit
the two passes over the 828 inputs in functional mode would take about 5.5
hours, and the whole ``make signoff`` about 6 hours, over the 320 minutes
that patience 16 allows the top's run; at twice this machine's trace time
the audit takes about 4 hours 50 minutes and the whole run about 5 hours 10
minutes.

R4 and R5: release 1.0.1 in one clean make signoff
==================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
db7f3ae with an empty build folder, with nothing else on the machine for
its first 45 minutes. Beside the timing audit after that ran short jobs of
up to eight threads: a bank ECO check, bench builds and runs, the mutation
checks of M4 and one CI run. It built both layouts in about five minutes, ran the
bank's release run (R4) and the top's (R5) and the own checks, and ended
with exit status 0 after 4 hours 8 minutes.

The layouts equal byte for byte the ones that B6 and H2 judged, as the
SHA-256 sums of both levels' GDS, DEF and netlists, the bank's LEF and
Liberty and the top's synthesized netlist show. The release bars compare
each main figure with ``runs/signoff.csv``: the bank's as B6 recorded them,
the top's size, placement and routing figures as T7 recorded them and the
rest as T6 did.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rov_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 1509 s
   PASS  exceptions   3 of 3 items passed, 12589 s
   PASS  constrained  19 of 19 items passed, 12590 s
   PASS  clocks       16 of 16 items passed, 12590 s
   PASS  sdc          21 of 21 items passed, 12591 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rov_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   record setup_slack_ns 0.033185, recorded as 0.046554 (within 0.0222)
   record power_mw 121.21, recorded as 122.68 (within 2.45)

The bank's run took 8 minutes and the top's 3 hours 30 minutes, of which
the timing audit took about 3 hours 20 minutes, 66% of the 320 minutes that
patience 16 allows. The top's levels check read R4 from the same clone.

Own checks
----------

.. code-block:: text

   SCAN PASS: 4 chains, 1762 shift cycles            bank
   RESET PASS                                        four-state reset
   BENCH PASS                                        memory BIST, bank netlist
   PASS equivalence                                  bank's placed netlist against its RTL
   SCAN PASS: 28 chains, 6477 shift cycles           top
   BENCH PASS                                        memory BIST, top netlist, 54 macros
   flat func SS: setup 33.8 ps, hold 21.4 ps         PASS
   flat func FF: setup 278.5 ps, hold 9.5 ps         PASS
   flat shift SS: setup 528.4 ps, hold 25.4 ps       PASS
   flat shift FF: setup 834.0 ps, hold 9.8 ps        PASS
   IR PASS                                           bank, VDD 0.229% and VSS 0.204% at 1.25 times
   IR PASS                                           top, VDD 1.227% and VSS 1.445% at 1.25 times
   unit figure at 1.25 times: VDD 1.455%, VSS 1.649% (limit 3%)
   check_floorplan: PASS                             bank, floorplan and placed stages
   SLVT share 1.2% of 24772 cells (limit 35%)        bank
   SLVT share 17.7% of 68142 cells (limit 35%)       top

``make handoff HANDOFF_BANK_RUN=R4 HANDOFF_TOP_RUN=R5`` in the same clone
then gathered 34 files with their manifest in 35 seconds, and their
checksums verified.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R2 and R3 (release 1.0)
     - R4 and R5 (release 1.0.1)
   * - setup, func SS: bank / top
     - +29.7 / +46.6 ps
     - +27.3 / +33.2 ps
   * - hold at FF: bank / top
     - +6.2 / +8.1 ps
     - +9.5 / +9.8 ps
   * - flat timing, setup func SS / hold func FF / hold shift FF
     - +45.4 / +6.1 / +8.1 ps
     - +33.8 / +9.5 / +9.8 ps
   * - static drop at 1.25 times the virus power, VDD / VSS: bank
     - 0.23% / 0.20%
     - 0.23% / 0.20%
   * - the same, top
     - 1.23% / 1.45%
     - 1.23% / 1.45%
   * - the unit's figure
     - 1.46% / 1.65%
     - 1.46% / 1.65%
   * - power over the throughput window: bank / unit
     - 17.12 / 122.7 mW
     - 17.12 / 121.2 mW
   * - top cells, synthesized / placed
     - 51,414 / 69,237
     - 50,915 / 68,142
   * - SLVT share, top
     - 20.4%
     - 17.7%
   * - mutants caught, top: all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
   * - timing audit
     - 3 hours 50 minutes
     - 3 hours 20 minutes

The top's setup and power moved with its new synthesis (``B6.rst``), and
stay within the release bars of T6's figures. The release runs used the
bench of db7f3ae; the count of BIST's macro accesses that followed catches
two more of the top's mutants (``M4.rst``).

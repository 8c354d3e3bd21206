R2 and R3: one clean make signoff with the release bars
=======================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
0b19c7c with an empty build folder, alone on the machine. It built both
levels from RTL to GDS in about five minutes, ran the bank's release run
(R2), the top's release run (R3) and the own checks, and ended with exit
status 0 after 4 hours 36 minutes.

The layouts that the clean build made equal those behind B5 and T6 byte for
byte. The SHA-256 sums of each level's final GDS, DEF and netlist, of the
bank's LEF and of the top's synthesized netlist match the files that the
earlier runs judged. Of the 92 figures that the bank's report gives and the
100 of the top's, only the RTL simulation's run time differs from B5 and T6.

Sign-off
--------

The release bars add the record check, which compares each main figure with
``runs/signoff.csv`` within 2%, and allow nothing on the pending list, which
was empty.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rov_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 1755 s
   PASS  exceptions   3 of 3 items passed, 14334 s
   PASS  constrained  19 of 19 items passed, 14334 s
   PASS  clocks       16 of 16 items passed, 14334 s
   PASS  sdc          21 of 21 items passed, 14335 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rov_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The bank's run took 8 minutes and the top's 3 hours 59 minutes. The top's
timing audit began about 9 minutes into its run and took some 3 hours 50
minutes, 72% of the 320 minutes that patience 16 allows. Its levels check
read the bank's run R2 of the same clone.

Own checks
----------

.. code-block:: text

   SCAN PASS: 4 chains, 1762 shift cycles            bank
   RESET PASS                                        four-state reset
   BENCH PASS                                        memory BIST, bank netlist
   SCAN PASS: 28 chains, 6477 shift cycles           top
   BENCH PASS                                        memory BIST, top netlist, 54 macros
   flat func SS: setup 45.4 ps, hold 22.8 ps         PASS
   flat func FF: setup 276.4 ps, hold 6.1 ps         PASS
   flat shift SS: setup 494.3 ps, hold 22.8 ps       PASS
   flat shift FF: setup 818.2 ps, hold 8.1 ps        PASS
   SLVT share 1.2% of 24761 cells (limit 35%)        bank
   SLVT share 20.4% of 69237 cells (limit 35%)       top
   check_floorplan: PASS                             bank, floorplan and placed stages

The same run passed the equivalence of the bank's placed and stitched
netlist with its RTL, and wrote the IR reports and hot spots of both levels
with the unit's figure per rail. The hot-spot report was seen to fail on its
two bad inputs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - B5 and T6
     - R2 and R3
   * - setup, func SS: bank / top
     - +29.7 / +46.6 ps
     - +29.7 / +46.6 ps
   * - hold at FF: bank / top
     - +6.2 / +8.1 ps
     - +6.2 / +8.1 ps
   * - static drop VDD / VSS at 1.25 times the virus power, bank (limit 1.0%)
     - 0.23% / 0.20%
     - 0.23% / 0.20%
   * - the same, top (limit 2.0%)
     - 1.23% / 1.45%
     - 1.23% / 1.45%
   * - the unit's figure per rail (limit 3%)
     - 1.456% / 1.650%
     - 1.456% / 1.650%
   * - power over the throughput window: bank / unit
     - 17.12 / 122.7 mW
     - 17.12 / 122.7 mW
   * - cells synthesized: bank / top
     - 20,636 / 51,414
     - 20,636 / 51,414
   * - die area: bank / top
     - 11,317 / 98,504 um2
     - 11,317 / 98,504 um2
   * - verdict
     - SIGNOFF PASS, B5 with its release run R1
     - SIGNOFF PASS with the release bars at both levels

Hand-off
--------

``make handoff HANDOFF_BANK_RUN=R2 HANDOFF_TOP_RUN=R3`` then ran in the
same clone in 37 seconds and gathered 32 files with ``MANIFEST.rst`` and
``SHA256SUMS``, whose sums check. Its flat timing repeats the table above.

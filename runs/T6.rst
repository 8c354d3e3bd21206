T6: the top's whole run with the audit's time: SIGNOFF PASS
============================================================

``signoff run signoff/rov_top.toml --record`` at commit fdf4b8f, on the top
that the flow of commit 4baea5c builds (the same layout as T5: no file that
a top or bank stage reads changed in between), with the bank of B5, the
pending list empty and patience 16. Nothing else ran on the machine but a
clean-clone CI run of about five minutes. The run took 3 hours 51 minutes
and passed every check:

.. code-block:: text

   PASS  size         2 of 2 items passed, 41 s
   PASS  gatesim      24 of 24 items passed, 557 s
   PASS  slack        45 of 45 items passed, 637 s
   PASS  lvs          7 of 7 items passed, 747 s
   PASS  power        4 of 4 items passed, 906 s
   PASS  ir           2 of 2 items passed, 1389 s
   PASS  mutants      2 of 2 items passed, 1683 s
   PASS  drc          3 of 3 items passed, 1750 s
   PASS  exceptions   3 of 3 items passed, 13469 s
   PASS  constrained  19 of 19 items passed, 13470 s
   PASS  clocks       16 of 16 items passed, 13470 s
   PASS  sdc          21 of 21 items passed, 13471 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS rov_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The other checks (lock, structure, placement, design, bench, crossings,
equiv, coverage, grid, macros, parasitics, electrical, corners, routing,
rtl) passed within the first 24 minutes, as in T5.

The timing audit
----------------

The audit ran at SS in each mode, one core each, from 16:06 to 19:47. Its
census before the exceptions took about 100 minutes for the 996 port
entries it traces one by one (about 7 s for each input bit, next to
nothing for an output), and the census after them as long again. At
3 hours 45 minutes it used 70% of the 320 minutes that patience 16 gives.
The four checks that share it, clocks, sdc, constrained and exceptions,
left the pending list with this run.

Figures
-------

The layout is T5's, so its figures repeat T5's. The drops are sign-off's
at the virus power, and at 1.25 times it as the requirements state them.

.. list-table::
   :header-rows: 1

   * - figure
     - T5
     - T6
   * - setup, func SS
     - +46.6 ps
     - +46.6 ps
   * - hold, worst over modes and corners (FF)
     - +8.1 ps
     - +8.1 ps
   * - static drop VDD / VSS at the virus power (sign-off's limit 1.6%)
     - 0.98% / 1.16%
     - 0.98% / 1.16%
   * - the same at 1.25 times the virus power (limit 2.0%)
     - 1.23% / 1.45%
     - 1.23% / 1.45%
   * - power over the throughput window: the unit / its six banks, each
       with the 17.12 mW of B5 / the top's own cells
     - 122.7 / 102.7 / 19.98 mW
     - 122.7 / 102.7 / 19.98 mW
   * - cells, buffers and ties aside (at most 78,000)
     -
     - 51,299
   * - die area (at most 98,505 um2)
     - 98,504 um2
     - 98,504 um2
   * - DRC markers judged
     - 0
     - 0
   * - timing audit
     - stopped after 80 minutes
     - finished in 3 hours 45 minutes
   * - verdict
     - stopped, four checks pending
     - SIGNOFF PASS

The top's release run compares its figures with the ones that this run
wrote to ``runs/signoff.csv``, so it could start only after T6 had landed.
It was made as R3, within one ``make signoff`` from a clean checkout
(``R2.rst``).

After T6
--------

``make ir-hotspots`` on T6 and B5 gave the unit's figure per rail at 1.25
times the virus power: VDD 1.456% (bank 4's pins, 7.73 mV at the top and
1.44 mV in the bank) and VSS 1.650% (bank 5, 9.11 and 1.29 mV), against 3%,
as on T5. ``make handoff HANDOFF_BANK_RUN=B5 HANDOFF_TOP_RUN=T6`` built the
hand-off SDCs, reran flat timing on T6's folder and gathered 32 files with
their manifest:

.. code-block:: text

   flat timing of the top with the six routed banks (ps)
     mode   corner      setup       hold
     func   SS          +45.4      +22.8  PASS
     func   FF         +276.4       +6.1  PASS
     shift  SS         +494.3      +22.8  PASS
     shift  FF         +818.2       +8.1  PASS

R12 and R13: release 1.2 signed off at both levels
==================================================

R12 (bank) and R13 (top) are sign-off's release runs of release 1.2, at
commit 26b4248, in a clone of that commit. Both ran side by side, the bank's
on 6 cores and the top's on 8, on the layouts that ``make views`` and
``make top-layout`` had built from the same commit in the working build and
that the clone's build folder took as hard links. The two runs read the
committed configuration, so the bench list is the twelve runs of that
commit; the three runs of the mended defects joined the sign-off's list
afterwards (commit 1cbd538), where ``signoff --only design,bench`` passed
with them.

An earlier release run of the top, on T8's layout, failed sign-off's
electrical check and was stopped 25 minutes in:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1213 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n

Setup repair at placement had left the second reset synchronizer's bypass
gate on the pin beside the pin's buffer. The placement stage now gives every
such load a buffer of its own, and the top was laid out again (+30.2 ps of
setup at func SS and +10.1 ps of hold at FF after the ECO stage, against
+35.5 and +10.1 in T8). The bank's layout stayed byte for byte the same.

.. code-block:: text

   SIGNOFF PASS rov_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

R13 passed every check but record and the timing audit's four (clocks, sdc,
constrained, exceptions). R13 was stopped after 3 hours 54 minutes, with the
audit through shift mode and at 704 of 998 ports in functional mode, so
those four checks have not judged release 1.2's top:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 430 s
   PASS  bench        16 of 16 items passed, 468 s
   PASS  electrical   13 of 13 items passed, 1285 s
   PASS  slack        45 of 45 items passed, 1304 s
   PASS  lvs          7 of 7 items passed, 1475 s
   PASS  rtl          7 of 7 items passed, 2573 s
   PASS  routing      6 of 6 items passed, 3070 s
   PASS  power        4 of 4 items passed, 3554 s
   PASS  ir           2 of 2 items passed, 4149 s
   PASS  drc          3 of 3 items passed, 5204 s
   PASS  mutants      2 of 2 items passed, 5385 s

R13 was started beside R12, and its power check read the bank's power
before R12 had written it: it counted each bank at zero (20.7 mW for the
unit), so record fails on power, and its IR check judged the top without the
banks' currents. R14 ran power, IR, levels and record again once R12 was in
place:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1492 s
         note: each rov_bank counts with the 17.12 mW of its own run
   PASS  ir           2 of 2 items passed, 2361 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       2 of 2 items passed, 0 s
   figures: power_mw=123.36

The IR reports on R14 give the top's share as VDD 1.23% and VSS 1.45%, and
the unit's figure as VDD 1.46% and VSS 1.66%, as in R5. The hot-spot report
failed on R13's folder, whose banks draw no current, and passes on R14's.

The bank's mutation draw leaves 5, 22, 28 and 94, as in R4 to R9. The top's
draw on the new RTL leaves four:

- 15, equivalent: it inverts the low bit of a release's bank field that is
  compared with 6, as in X1;
- 96, in bank 2's grant queue, as in R5 to R9;
- 103, in the ticket crossbar's queue for bank 3: one age bit of slot 2 is
  cleared in every cycle without a write to slot 2. The bench does not catch
  it (analysed in ``M5.rst``);
- 106, in bank 5's park queue for engine 0: the first entry loads at every
  push. The bench does not catch it (analysed, and caught by a new phase of
  ``+test=spread``, in ``M5.rst``).

Sign-off's rtl check leaves 90 of the top's 54,906 compare points to random
cycles, all in the ingress hash (1,141 of 55,161 in R5, most of them in the
crossbars). Its DRC draw judged 198 of the top's 989 windows and 36 of the
bank's 126, with no judged marker.

The own checks ran beside the two runs. On the layouts: scan shift through
all 28 chains (6,446 shift cycles) and the bank's 4 chains, the four-state
reset with ``ERROR`` read after it and its two spoiled copies caught, BIST on
the final netlists, the placed bank and the top's final netlist proved equal
to their RTL (the top in 70 s), the clear-wins copy of the register block
caught by the bench's checker, and SLVT shares of 1.2% (bank) and 15.8% (top).
On R13's parasitics, flat timing of the top with the six routed banks:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
   * - func SS
     - +26.2 ps
     - +19.4 ps
   * - func FF
     - +254.6 ps
     - +9.4 ps
   * - shift SS
     - +574.3 ps
     - +19.4 ps
   * - shift FF
     - +845.3 ps
     - +9.4 ps

Every endpoint was timed, and ``flat-timing-fails`` saw its three spoiled
inputs fail.

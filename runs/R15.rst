R15 and R16: one whole release sign-off of release 1.2
======================================================

R15 (bank) and R16 (top) are the two runs of one
``make signoff SIGNOFF_FLAGS=--release`` at commit fff675f, in a clone of
that commit. Verilator builds and runs of scratch copies of the bench, and
R17 (``M5.rst``), ran beside it on up to six cores. The clone's build folder held the layouts of commit 26b4248,
whose layout inputs are those of fff675f, so the stages' content stamps
kept them and the run began with the sign-off runs. The bank's run ran
beside the top's layout step, and the top's run started once the bank's had
written its report, so the top's power and IR counted the banks' own runs.
The whole command took 4 hours 14 minutes: R15 20 minutes and R16 3 hours
54 minutes, whose timing audit ran from 17 minutes in to the end.

.. code-block:: text

   SIGNOFF PASS rov_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  bench        16 of 16 items passed, 1445 s
   PASS  mutants      2 of 2 items passed, 4951 s
   PASS  exceptions   3 of 3 items passed, 14018 s
   PASS  constrained  19 of 19 items passed, 14019 s
   PASS  clocks       16 of 16 items passed, 14019 s
   PASS  sdc          21 of 21 items passed, 14020 s
   FAIL  record       18 of 19 items passed, 0 s
         fail excepted_endpoints: 346, recorded as 332 (within 0.02)
   SIGNOFF FAIL rov_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every check of the top passed but record, the four of the timing audit
among them, which no earlier run had finished on release 1.2. Record failed
on one figure: the endpoints that the timing exceptions cover, 346, against
the 332 that ``runs/signoff.csv`` holds from the top of release 1.0.1 (run
T6). Release 1.2's RTL changed the logic that the exceptions cover: the
register port has its own synchronizer of ``rst_core_n`` on ``clk_reg``,
whose stages the reset's exceptions reach, and the register block gates its
accesses and clears its acknowledge and read data on the core reset, on the
paths of the register port's crossing exceptions. The 14 added endpoints
have not been listed one by one. No run before R16 counted the figure on
release 1.2's layout, since R13's audit did not finish and R14 left the
audit out. The recorded figure is renewed from R16
in the next commit. A release run of the top that judges it against the
renewed record takes about four hours and has not been made, so release 1.2
is not signed off.

Figures of the two runs:

.. list-table::
   :header-rows: 1

   * - figure
     - rov_bank (R15)
     - rov_top (R16)
   * - setup slack, func SS
     - +27.3 ps
     - +32.0 ps
   * - hold slack, FF
     - +9.5 ps
     - +9.4 ps
   * - synthesized cells
     - 20,636
     - 58,856
   * - cell area
     - 3,760 um2
     - 13,735 um2
   * - power of the workload
     - 17.12 mW
     - 123.36 mW for the unit
   * - timed endpoints
     - 21,856
     - 75,171
   * - exceptions, excepted endpoints
     - 2, 0
     - 16, 346

The mutation draw of R15 leaves 5, 22, 28 and 94, as in R4 to R12, and that
of R16 leaves 15, 96, 103 and 106, as in R13: the bench of fff675f is the
one before the spread phases of ``M5.rst``. Sign-off's rtl check leaves 90
of the top's 54,906 compare points and 1 of the bank's 16,449 to random
cycles. Its DRC draw judged 198 of the top's 989 windows and 36 of the
bank's 126, with no judged marker.

The own checks ran beside R16 and passed, with the figures of R12 to R14:
scan shift through the top's 28 chains (6,446 shift cycles) and the bank's
4, the reset checks with their spoiled copies caught, BIST on the final
netlists, equivalence of the placed bank and of the top's final netlist
with their RTL, SLVT shares of 1.2% and 15.8%, and flat timing of the top
with the six routed banks on R16's parasitics:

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

The IR reports give the top's share as VDD 1.23% and VSS 1.45% and the
unit's figure as VDD 1.46% and VSS 1.66% (``make ir-hotspots``), and the
top's registers' clock latency is in the integration notes
(``make clock-latency``).

B4 and B5: the bank signed off again
====================================

Both were whole runs of ``signoff run signoff/rov_bank.toml --record`` on the
bank as the committed flow now builds it: signals routed from M2, the ECO
stage after routing, the macro clock buffers in the rows over the macros,
M5 pairs in the pin-facing channels and over the whole tag macro, power
over the workload's throughput window, and the bench's wait-table fill.

B4 failed one item of the clock check:

.. code-block:: text

   FAIL  clocks  fail port_skew/func/SS/clk_core: 0.05714 ns (at most 0.05555),
                 u_lane3.forward_row[6]$_DFF_P_/CLK at 0.2766, mean 0.2195;
                 1 of 1548 port registers over

That flop ends scan chain 3, so it launches ``scan_out[3]``, which keeps a
functional budget. Its leaf at the east end of the bank hung on a BUFx4
branch 57 ps behind the mean, because the tree builder had spent skew on
data paths with no bound. The bank's tree now has the 40 ps bound that the
top's already had. B5 then passed every check:

.. code-block:: text

   PASS  clocks   10 of 10 items passed
         port_skew/func/SS/clk_core 0.028865 ns (at most 0.05555); 0 of 1548 port registers over
   PASS  mutants  2 of 2 items passed
   SIGNOFF PASS rov_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant "one shared wait-table entry lost" no longer survives. Four
survivors remain, with their reasons in B3: the take-turns flag's reset
(5), the grant queue's store on a bypass (22), a BIST start in the first
idle cycle (28) and a lookup in the cycle after a one-cycle reset (94).

.. list-table::
   :header-rows: 1

   * - figure
     - B3
     - B4
     - B5
   * - setup, func SS
     - +24.1 ps
     - +22.3 ps
     - +29.7 ps
   * - hold, FF
     - +8.6 ps
     - +8.7 ps
     - +6.2 ps
   * - clock skew
     -
     - 
     - 42.4 ps
   * - port skew, func SS
     -
     - 57.1 ps
     - 28.9 ps
   * - power, workload
     - 16.92 mW, whole run
     - 17.14 mW, window
     - 17.12 mW, window
   * - static IR drop VDD / VSS at the virus power
     - 0.47% / 0.50%
     - 
     - 0.18% / 0.16%
   * - cells placed
     - 24,980
     - 
     - 20,636 synthesized
   * - run time
     - 
     - 12.9 min
     - 12.6 min

The IR figures of B4 were not read before the next build replaced its run
folder. Hold at FF came down by 2.4 ps with the bounded tree; flat timing
at the top reads a block's hold a few ps lower than the block alone, which
the top's flat run checks.

R1: the bank's release run
--------------------------

``signoff run signoff/rov_bank.toml --release`` on the layout of B5, with
nothing pending for the bank, passed with the release bars, its figures
compared against the ones B5 recorded:

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF PASS rov_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run needed the top's whole run to pass first. Both
levels' release runs were later made again in one ``make signoff`` from a
clean checkout (R2 and R3, in ``R2.rst``).

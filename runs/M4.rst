M4: BIST's macro accesses counted against two mutant survivors
==============================================================

Two of the top's four survivors changed only how often BIST touches a
macro: survivor 19 holds the read enable of bank 1's serve macro 2 at 1,
and survivor 98 holds bank 4's counter write enables at 1 while BIST is
busy, so every read of the March test also writes the value it expects.
Neither changes what a read returns, so the fail map and the pass flag
stayed right.

March C- reads and writes each row five times, and the clearing after it
writes each counter row once. The specification now states the counts that
follow, and the bench's clean BIST run counts every macro's reads and writes
in the macro models from 56 cycles after the engines are idle to the done
flag: 640 reads for each of the 54 macros, 640 writes for each tag array and
768 for each counter macro. A first version started counting as soon as the
engines were idle and saw one read and one write more in some banks' serve
macro 0, the last release's update; the start of BIST allows the pipelines
56 cycles to drain, and the count now waits as long.

Each survivor was applied by hand to a copy of the RTL and run with
``+test=bist``:

.. code-block:: text

   survivor 98, macro_write_enable[m] = 1'b1 while busy
   MISMATCH cycle 1981: BIST wrote rov_tb.dut.u_bank0.u_issue_counter0.u_macro 1409 times, not 768
   BENCH FAIL

   survivor 19, ren_in tied to 1 in the counter wrapper
   MISMATCH cycle 1981: BIST read rov_tb.dut.u_bank0.u_issue_counter0.u_macro 1677 times, not 640
   BENCH FAIL

Both were applied in every bank, where sign-off mutates one instance. The
clean RTL passes all twelve runs (``make bench``), and the count also passes
on the final netlists of both levels, the ones that R4 and R5 judge
(``make check-bist check-bist-top``). Sign-off's mutation check was then run alone on each level
(``--only mutants``):

.. code-block:: text

   rov_top   all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   rov_top   control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   rov_bank  PASS  mutants      2 of 2 items passed, 176 s

.. list-table::
   :header-rows: 1

   * - level
     - survivors before (R2, R3)
     - survivors after (M4)
   * - rov_bank
     - 5, 22, 28, 94
     - 5, 22, 28, 94
   * - rov_top
     - 0, 19, 96, 98
     - 0, 96

The survivors left keep the reasons given in B3 and M1: the ticket
crossbar's head fallback, which never acts because the ticket outputs are
always ready (0), the grant queue's store on a bypass, which is overwritten
before it is read (22, 96), the take-turns flag's reset value, which the
clean design also reaches (5), a BIST start in the first idle cycle, which
the top never issues (28), and a lookup in the cycle after a one-cycle
reset, which the reset synchronizer never gives (94). The count covers only
the clean BIST run, not the runs with planted faults or the refused starts.

R18 and R19: release 1.2 signed off
===================================

R18 (bank) and R19 (top) are the two runs of one
``make signoff SIGNOFF_FLAGS=--release`` at commit ff13e69, in a clone of
that commit. Its RTL, constraints and layout scripts are those of fff675f,
and its record holds the excepted-endpoint figure that R16 counted
(``R15.rst``). The clone's build folder held the layouts of R15 and R16,
whose inputs are unchanged, so the stages' content stamps kept them and the
command began with the bank's run. Two Verilator builds of a scratch bench,
on two cores, and short simulations ran beside R18 and the first 40
minutes of R19. The whole command took 4 hours 16 minutes: R18 26 minutes, and R19 3
hours 50 minutes, whose timing audit ran from 17 minutes in to the end.

.. code-block:: text

   SIGNOFF PASS rov_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  bench        16 of 16 items passed, 1299 s
   PASS  mutants      2 of 2 items passed, 5452 s
   PASS  exceptions   3 of 3 items passed, 13754 s
   PASS  constrained  19 of 19 items passed, 13755 s
   PASS  clocks       16 of 16 items passed, 13755 s
   PASS  sdc          21 of 21 items passed, 13756 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rov_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels of release 1.2 pass with the release bars. The figures repeat
those of R15 and R16, since the layouts and the checks' inputs are the
same:

.. list-table::
   :header-rows: 1

   * - figure
     - rov_bank (R18)
     - rov_top (R19)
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

The timing audit ran one core a mode. It traced about 9 s an input bit
before the exceptions, while the other checks ran beside it, and about 6.5 s
after them, on a quiet machine. Both passes of both modes took 3 hours 33
minutes, 67% of the 320 minutes that patience 16 gives. The mutation draw of R18 leaves 5, 22, 28 and 94, as in R4 to R15,
and that of R19 leaves 15, 96 and 103, as R17 did with the same bench.
Sign-off's rtl check leaves 90 of the top's 54,906 compare points and 1 of
the bank's 16,449 to random cycles. Its DRC draw judged 198 of the top's
989 windows and 36 of the bank's 126, with no judged marker.

The own checks ran beside R19 and passed with the figures of R15 and R16:
scan shift through the top's 28 chains and the bank's 4, the reset checks
with their spoiled copies caught, BIST on the final netlists, equivalence of
the placed bank and of the top's final netlist with their RTL, SLVT shares
of 1.2% and 15.8%, flat timing of the top with the six routed banks
(setup +26.2 ps at func SS, hold +9.4 ps at func FF, shift mode +574.3 and
+9.4 ps), and the unit's IR drop of VDD 1.46% and VSS 1.66%
(``make ir-hotspots``). ``make clock-latency`` on R19 and R18 gives the
table of the integration notes unchanged.

``make handoff HANDOFF_BANK_RUN=R18 HANDOFF_TOP_RUN=R19`` then ran in the
same clone in 35 minutes, most of them spent timing the flat design again
for its reports, with the same figures. It gathered 32 files into
``build/handoff``, with ``MANIFEST.rst`` naming commit ff13e69 and the run
of each file, and ``SHA256SUMS``.

R20 and R21: the bench of commit f6ab05d
----------------------------------------

Commit f6ab05d adds a phase to ``+test=spread`` (``M6.rst``) and changes
nothing else. Sign-off's design, bench and mutation checks ran on it at both
levels (``--only design,bench,mutants``), side by side after R19:

.. code-block:: text

   R20 rov_bank
   PASS  design       14 of 14 items passed, 29 s
   PASS  bench        15 of 15 items passed, 161 s
   PASS  mutants      2 of 2 items passed, 330 s
   R21 rov_top
   PASS  design       14 of 14 items passed, 45 s
   PASS  bench        16 of 16 items passed, 183 s
   PASS  mutants      2 of 2 items passed, 802 s
         note: survivor 15 (all): rtl/top/rov_top.sv:259: release_pin_data[79] inverted ...
         note: survivor 96 (control): rtl/bank/rov_grant_queue.sv:122: 'count[s] == 2'd0' stuck at 0 ...

Sign-off's own draw now catches 103. The top's draw catches 29 of 30
mutants over all modules and 19 of 20 in control logic (18 of 20 in R19);
the survivors are 15 (equivalent) and 96 (an extra store that is overwritten
before it is read). The bank's draw leaves 5, 22, 28 and 94 as before. The
top's bench runs took 54 s in all, against the 40 s that sign-off advises
for gate-level and mutant runs. These are partial runs: the release runs of
release 1.2 are R18 and R19, with the bench of ff13e69.

X1: release 1.1, the ERROR change as a functional ECO on the released top
=========================================================================

Release 1.1 sets ``ERROR[17]`` for a release and ``ERROR[18]`` for an entry
request whose bank field is 6 or 7. The RTL change, the bench's new runs and
the specification's new rows are ``eco/rov_1_1.patch``, which make applies to
a copy of the repository in ``build/eco/source``. The released RTL, bench and
scripts are unchanged, and ``make layouts`` still builds release 1.0.1.

Release 1.0.1's files
---------------------

R4 compared SHA-256 sums with those of B6 and H2 but did not keep them. The
sums below are those of this session's ``make layouts`` at commit 882011f and
of the clean runs C1 (commit d0c5ce6) and R8 and R9 (commit 1d32d42), which
agree byte for byte. Their sign-off figures equal R4's and R5's (``R8.rst``),
so these are release 1.0.1's layouts.

.. code-block:: text

   37f74c328c81efb026a0690afc1e77cc988b0736c19c851edd3a0c45d7a0990c  build/bank/final.gds
   6872d699efc98a87c2e73ef4410a1072459685d6e710426eae986ac50718680b  build/bank/final.def
   5d4efc801a0ecc65f244037c9021d787686be7514076143df87dc2d77bb6096b  build/bank/final.v
   36604326124ec700f5d4794781608da0774dc4ebc7e22d407faca2fa3e7855f6  build/bank/synth.v
   104a4cc7e33b9946eae0ff134c35ed448ab45444cf0afa293b1710d4da1823a1  build/top/final.gds
   962a66983c6f017dff7354cecf76cce9dfdd76c39cfaecc83feffe5ef7edee11  build/top/final.def
   250961954a2eaa6c13a233d41245bbe77376de843fba51316c88f055fcfc915b  build/top/final.v
   0f3dd1104dd445a830c29c0bb1041346b94ba212d29cb6fa54b03ab27c87cc57  build/top/synth.v

The ECO
-------

``make eco-layout`` synthesizes the patched top as the release's top was
synthesized, and then works on ``build/top/final.odb``, the released top
after its timing ECO stage and fill, in ``build/eco``:

1. The changed registers are found by comparing each register's input cone
   in the released and the patched synthesis: 24,561 of 39,253 endpoints
   have the same structure, 14,678 are proved equal, and two differ
   (``u_regs.access_rdata[17]`` and ``[18]``). The six new registers are
   ``u_regs.error_no_bank_entry`` and ``error_no_bank_release`` on
   ``clk_core``, and ``u_cfg_port.wdata_pin[18:17]`` and
   ``access_wdata[18:17]`` on ``clk_reg``.
2. Their cones come from the patched netlist, 40 gates, and reuse 26
   released gate outputs that were proved equal first, except on paths
   within 20 ps of either mode's worst slack. The new flops are scan flops
   on existing leaf clock nets, stitched into chain 24 (core clock) and
   chain 27 (register clock). Four gates of the old read-multiplexer cone
   are left driving nothing and are removed.
3. The released fillers are lifted, the new cells are placed in free sites
   with every start cell locked, and the fillers return under their own
   names wherever no new cell took their sites.
4. The new nets alone are repaired, with every start cell and net held:
   10 repeaters on the two nets that cross the spine from the detect logic
   at the east pins to the register block in the west, 34 buffers that keep
   new loads off released nets, and 7 hold buffers on the new scan links.
5. The nets whose pins changed are routed again, and the router reports no
   violation. The release's timing ECO stage then runs on the result and
   makes no change, and fill, the GDS with the banks and the views follow
   as in the release flow.

The layouts carry no spare cells, so a metal-only change was not possible.
The ECO changes the placement of cells and fillers and the wires of the
changed nets below M8, and keeps the grid.

.. list-table::
   :header-rows: 1

   * - cells and nets
     - count
   * - cells added (sign-off's ``cells_added``)
     - 97: 6 flops, 40 logic cells, 51 buffers
   * - fillers added and removed
     - 75 and 390, of 410,767; the other 410,377 keep their names and places
   * - cells removed (``cells_removed``)
     - 4
   * - cells resized, cells moved
     - 0, 0
   * - nets rerouted (``nets_rerouted``)
     - 206

.. image:: ../doc/pictures/rov_top_eco.png
   :alt: the ECO's cells and rerouted nets over the released top

Timing before and after
-----------------------

The timing ECO stage's reports from extracted wires, ps:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup, release
     - setup, ECO
     - hold, release
     - hold, ECO
   * - func SS
     - +22.8
     - +22.8
     - +23.4
     - +23.4
   * - func FF
     - +246.6
     - +246.6
     - +10.2
     - +10.2
   * - shift SS
     - +514.1
     - +513.2
     - +23.4
     - +23.4
   * - shift FF
     - +827.8
     - +828.1
     - +10.2
     - +10.2

The detect path into ``error_no_bank_entry`` keeps +113 ps of setup at SS,
and the tightest new hold is ``wdata_pin[17]`` at +14.9 ps at FF.

What failed on the way
----------------------

- In a session that both edited the netlist and repaired it, the timer
  showed a false hold miss of -176 ps at a new flop, and the repair added 29
  hold buffers. A fresh session on the same database showed none, so the
  stage runs one session a step.
- The new nets' parasitics reached the timer only through a written and
  re-read SPEF.
- The four clock leaves that take the new flops gain up to 24 um of wire.

Own checks on the ECO's database
--------------------------------

.. code-block:: text

   SCAN PASS: 28 chains, 6479 shift cycles                     chains 24 and 27: 5,979 and 93 flops
   RESET PASS                                                  ERROR read known and clear after the reset
   FAIL  reset_bad ... ERROR after reset: ack 1, read 000X0000  ERROR[18] without its reset
   BENCH PASS                                                  BIST, ECO netlist with the banks' netlists
   Verdict: EQUIVALENT (exit 0)                                final netlist against the patched RTL, 44.5 s
   SLVT share 17.6% of 68235 cells (limit 35%)
   FAIL  test=no_bank  MISMATCH ... were set and not cleared   the bench's checker on a clear-wins copy

Flat timing of the ECO's top with the six routed banks, on the parasitics
of its sign-off run in parts (below), with release 1.0.1's figures less 5 ps
as floors:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS, ECO (R9)
     - hold at FF, ECO (R9)
     - endpoints untimed
   * - func
     - +33.7 ps (+33.8)
     - +9.5 ps (+9.5)
     - 0
   * - shift
     - +530.9 ps (+528.4)
     - +9.5 ps (+9.5)
     - 0

Sign-off in parts
-----------------

The ECO's configuration ``signoff/rov_top_eco.toml`` includes the locked
limits of the top through ``rov_top.common.toml``, reads the ECO's files and
the patched copy's design description, and passes ``signoff lock``. Its
checks were run in parts with ``--only``, each with its own ``--out``,
while the clean run R9 had the machine: size, structure, design,
placement, crossings and frozen; grid; then bench, gatesim, coverage,
equiv, rtl, macros, routing, power, ir, electrical, corners, parasitics,
slack, mutants and faults. All passed. The second part was stopped by the kernel for memory
beside R9 and was run again at two cores.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 220 s
         note: placement: frozen.except allows 4 changes
         note: clock_tree: frozen.except allows 6 changes
   PASS  bench        16 of 16 items passed, 2170 s
   PASS  gatesim      24 of 24 items passed, 2777 s
   PASS  equiv        6 of 6 items passed, 419 s
   PASS  rtl          7 of 7 items passed, 2142 s
         note: not a full proof: 1110 of 55179 compare points rest on 20000 random cycles
   PASS  slack        45 of 45 items passed, 2402 s
   PASS  routing      6 of 6 items passed, 2537 s

Static drop at 1.25 times the virus power, before and after:

.. list-table::
   :header-rows: 1

   * - rail
     - top's share, R9
     - top's share, ECO
     - unit, R9
     - unit, ECO
   * - VDD
     - 1.227%
     - 1.227%
     - 1.455%
     - 1.455%
   * - VSS
     - 1.445%
     - 1.445%
     - 1.649%
     - 1.649%

The first ir run of the ECO drew no current at the banks, because this
working folder held no run of the bank, whose power the top's analysis
takes from the bank's own run; it read 0.35% and 0.33%, and the unit's
figure was void. It was run again with R8's bank run in place, on the same
bank GDS.

The mutation check on the patched RTL caught 28 of 30 mutants and 19 of 20
control mutants. Two survivors, 0 and 96, are those of release 1.0.1 (M4).
The third, 15, is in the new logic: it inverts bit 15 of engine 2's release,
the low bit of its bank field, in the comparison with 6. A 3-bit field is 6
or more exactly when its two high bits are set, so the mutant is equivalent
and no test can catch it. The planted fault of the configuration, release
1.0.1's ``ERROR`` without bits 17 and 18 in the ECO's copy, fails the bench
(``faults`` passes).

The goals, run with bench, size, placement, frozen, slack and lvs
(``--only lvs,placement,size,frozen,bench,slack,goals``), all 12 pass, and
lvs passes 7 of 7 items:

.. code-block:: text

   pass cells_moved 0 (at most 0)
   pass cells_added 97 (at most 200)
   pass setup_slack_func_SS_ns 0.031139 (at least 0.028185)
   pass setup_slack_func_FF_ns 0.26659 (at least 0.26062)
   pass setup_slack_shift_SS_ns 0.53093 (at least 0.52336)
   pass setup_slack_shift_FF_ns 0.83201 (at least 0.82897)
   pass hold_slack_func_SS_ns 0.02144 (at least 0.016442)
   pass hold_slack_func_FF_ns 0.009785 (at least 0.004785)
   pass hold_slack_shift_SS_ns 0.02144 (at least 0.016442)
   pass hold_slack_shift_FF_ns 0.009785 (at least 0.004785)
   pass die_area_um2, pass bench_pixels_per_clock 24
   figures: cells_removed 4, cells_resized 0, nets_rerouted 206

Sign-off's setup is +31.1 ps at func SS against R9's +33.2 ps, and +832.0 ps
at shift FF against +834.0 ps; every other slack at SS and FF equals R9's or
is above it.

Sign-off's DRC with four seeds saw 345 of the top's 989 windows, with every
window that holds an ECO cell, and judged no marker (``D2.rst``).

Not run yet
-----------

The ECO's whole sign-off run has not been made: its timing audit (clocks,
sdc, constrained, exceptions), the DRC draw without a seed, record, and every
check in one run. ``make signoff`` makes it,
with the own checks beside it, from a clean checkout. The hand-off of release
1.1 has not been gathered.

Runs
====

One row per run that reached a stage worth comparing. Slacks are at SS for
setup and at FF for hold, after the stage named. Overflow is global-routing
overflow, DRC the router's violations after detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - B1
     - rov_bank
     - sign-off, whole
     - +24.1 ps
     - 0
     - +8.6 ps
     - 0
     - 0
     - 11,317 um2 die
     - ``B1.rst``
   * - W1
     - rov_bank
     - placement, 24 and 28 entries
     - 0
     - 0
     -
     -
     -
     - 6,008 and 6,161 um2 cells
     - ``W1.rst``
   * - T1
     - rov_top
     - placement, stand-in bank
     - -125.4 ps
     - -73.0 ns
     - +7.5 ps
     -
     -
     - 418 x 220 um die
     - ``T1.rst``
   * - T2
     - rov_top
     - placement, stand-in bank
     - +37.6 ps
     - 0
     - +7.5 ps
     -
     -
     - 418 x 220 um die
     - ``T1.rst``
   * - M1, M2
     - rov_top
     - mutants and coverage
     -
     -
     -
     -
     -
     -
     - ``M1.rst``
   * - B2
     - rov_bank
     - sign-off, whole
     - +24.1 ps
     - 0
     - +8.6 ps
     - 0
     - 0
     - 11,317 um2 die
     - ``B2.rst``
   * - B3
     - rov_bank
     - sign-off, whole: PASS
     - +24.1 ps
     - 0
     - +8.6 ps
     - 0
     - 0
     - 11,317 um2 die
     - ``B3.rst``
   * - T3
     - rov_top
     - sign-off, timing and layout
     - +36.5 ps
     - 0
     - +3.2 ps
     - 0
     - 0
     - 98,504 um2 die
     - ``T4.rst``
   * - T4
     - rov_top
     - sign-off, whole
     - +43.0 ps
     - 0
     - +7.7 ps
     - 0
     - 0
     - 98,504 um2 die
     - ``T4.rst``
   * - E1
     - both levels
     - ECO stage, on the routed databases and on a tightened copy of the bank
     -
     -
     -
     -
     - 0
     -
     - ``E1.rst``
   * - D1
     - rov_top
     - sign-off DRC alone, signals routed from M1
     -
     -
     -
     -
     - 2 V0.M1.AUX.3
     - 98,504 um2 die
     - ``D1.rst``
   * - S1
     - rov_top
     - sign-off size alone: pass, 51,099 cells
     -
     -
     -
     -
     -
     -
     - ``A1.rst``
   * - A1, A2
     - rov_top
     - timing audit alone, stopped once its rate was known
     -
     -
     -
     -
     -
     -
     - ``A1.rst``
   * - P1
     - both levels
     - power and IR before the grid work, signals routed from M1
     - +24.1 ps bank, +6.9 ps top
     - 0
     - +8.6 ps bank, +5.2 ps top
     -
     -
     -
     - ``P1.rst``
   * - B4
     - rov_bank
     - sign-off, whole: FAIL on port skew
     - +22.3 ps
     - 0
     - +8.7 ps
     - 0
     - 0
     - 11,317 um2 die
     - ``B5.rst``
   * - B5
     - rov_bank
     - sign-off, whole: PASS
     - +29.7 ps
     - 0
     - +6.2 ps
     - 0
     - 0
     - 11,317 um2 die
     - ``B5.rst``
   * - M3
     - both levels
     - bench: wait-table fill against two mutant survivors
     -
     -
     -
     -
     -
     -
     - ``M3.rst``
   * - V1
     - both levels
     - workload activity and the power window
     -
     -
     -
     -
     -
     -
     - ``V1.rst``
   * - T5
     - rov_top
     - sign-off, whole, stopped in the timing audit; 23 checks passed
     - +46.6 ps
     - 0
     - +8.1 ps
     - 0
     - 0
     - 98,504 um2 die
     - ``T5.rst``
   * - G1
     - both levels
     - grid work, before and after
     -
     -
     -
     -
     -
     -
     - ``G1.rst``
   * - R1
     - rov_bank
     - sign-off, release: PASS
     - +29.7 ps
     - 0
     - +6.2 ps
     - 0
     - 0
     - 11,317 um2 die
     - ``B5.rst``
   * - T6
     - rov_top
     - sign-off, whole: PASS
     - +46.6 ps
     - 0
     - +8.1 ps
     - 0
     - 0
     - 98,504 um2 die
     - ``T6.rst``
   * - R2
     - rov_bank
     - sign-off, release, in one clean ``make signoff``: PASS
     - +29.7 ps
     - 0
     - +6.2 ps
     - 0
     - 0
     - 11,317 um2 die
     - ``R2.rst``
   * - R3
     - rov_top
     - sign-off, release, in one clean ``make signoff``: PASS
     - +46.6 ps
     - 0
     - +8.1 ps
     - 0
     - 0
     - 98,504 um2 die
     - ``R2.rst``
   * - H1
     - both levels
     - ECO stage hold margin, on copies of B5 and T6
     - +28.0 / +22.2 ps (flow)
     - 0
     - +10.1 / +10.1 ps (flow)
     -
     - 0
     -
     - ``B6.rst``
   * - B6
     - rov_bank
     - sign-off, whole: PASS
     - +27.3 ps
     - 0
     - +9.5 ps
     - 0
     - 0
     - 11,317 um2 die
     - ``B6.rst``
   * - H2
     - rov_top
     - sign-off parasitics and slack alone, with flat timing
     - +33.2 ps
     - 0
     - +9.8 ps
     -
     -
     - 98,504 um2 die
     - ``B6.rst``
   * - T7
     - rov_top
     - sign-off size, placement and routing alone, recorded
     -
     -
     -
     -
     - 0
     - 98,504 um2 die
     - ``B6.rst``
   * - M4
     - both levels
     - mutants alone, with BIST's macro accesses counted
     -
     -
     -
     -
     -
     -
     - ``M4.rst``
   * - R4
     - rov_bank
     - sign-off, release, in one clean ``make signoff``: PASS
     - +27.3 ps
     - 0
     - +9.5 ps
     - 0
     - 0
     - 11,317 um2 die
     - ``R4.rst``
   * - R5
     - rov_top
     - sign-off, release, in one clean ``make signoff``: PASS
     - +33.2 ps
     - 0
     - +9.8 ps
     - 0
     - 0
     - 98,504 um2 die
     - ``R4.rst``
   * - F1
     - both levels
     - flat timing of R4 and R5, registers behind clock gates timed in shift
     - +33.8 ps
     - 0
     - +9.5 ps
     -
     -
     -
     - ``F1.rst``
   * - F2
     - both levels
     - flat timing of R6 and R7 on three spoiled inputs: each fails
     -
     -
     -
     -
     -
     -
     - ``F2.rst``
   * - R6
     - rov_bank
     - sign-off, release, in a second clean ``make signoff``: PASS
     - +27.3 ps
     - 0
     - +9.5 ps
     - 0
     - 0
     - 11,317 um2 die
     - ``R6.rst``
   * - R7
     - rov_top
     - sign-off, release, in a second clean ``make signoff``: PASS
     - +33.2 ps
     - 0
     - +9.8 ps
     - 0
     - 0
     - 98,504 um2 die
     - ``R6.rst``
   * - E2
     - rov_top
     - equivalence of the final netlist with its RTL, banks at their pins: proved
     -
     -
     -
     -
     -
     -
     - ``E2.rst``
   * - A3
     - rov_top
     - timing audit's port trace, measured and changed
     -
     -
     -
     -
     -
     -
     - ``A3.rst``
   * - C1
     - both
     - clean ``make signoff``: bank PASS, top stopped in its audit
     - +27.3 ps (bank)
     - 0
     - +9.5 ps (bank)
     - 0
     - 0
     -
     - ``R8.rst``
   * - R8
     - rov_bank
     - sign-off, release, in a clean ``make signoff`` of 2 hours 46 minutes: PASS
     - +27.3 ps
     - 0
     - +9.5 ps
     - 0
     - 0
     - 11,317 um2 die
     - ``R8.rst``
   * - R9
     - rov_top
     - sign-off, release, in the same run: PASS
     - +33.2 ps
     - 0
     - +9.8 ps
     - 0
     - 0
     - 98,504 um2 die
     - ``R8.rst``
   * - D2
     - both
     - sign-off's DRC with four more seeds: no judged marker
     -
     -
     -
     -
     - 0
     -
     - ``D2.rst``
   * - X1
     - rov_top
     - release 1.1's functional ECO, own checks and partial sign-off
     - +22.8 ps
     - 0
     - +10.2 ps
     - 0
     - 0
     - 98,504 um2 die
     - ``X1.rst``
   * - T8
     - rov_top
     - release 1.2's layout from the mended RTL, ECO stage; size, placement, routing and slack recorded
     - +35.5 ps
     - 0
     - +10.1 ps
     - 227 tracks over adjusted capacity, all with free tracks
     - 0
     - 13,729 um2 cells
     - ``T8.rst``
   * - R12
     - rov_bank
     - sign-off, release, release 1.2: PASS
     - +27.3 ps
     - 0
     - +9.5 ps
     - 0
     - 0
     - 11,317 um2 die
     - ``R12.rst``
   * - R13
     - rov_top
     - sign-off, release, release 1.2: every check but record and the audit passed; stopped in the audit
     - +30.2 ps (ECO stage)
     - 0
     - +10.1 ps (ECO stage)
     - 0
     - 0
     - 98,504 um2 die
     - ``R12.rst``
   * - R14
     - rov_top
     - power, IR, levels and record with R12 in place: all pass
     -
     -
     -
     -
     -
     - 123.4 mW unit power
     - ``R12.rst``
   * - R15
     - rov_bank
     - sign-off, release, one whole make signoff of release 1.2: PASS
     - +27.3 ps
     - 0
     - +9.5 ps
     - 0
     - 0
     - 11,317 um2 die
     - ``R15.rst``
   * - R16
     - rov_top
     - sign-off, release, the same make signoff: every check but record passed, the timing audit's four among them; record failed on excepted endpoints (346 against 332 recorded)
     - +32.0 ps
     - 0
     - +9.4 ps
     - 0
     - 0
     - 98,504 um2 die
     - ``R15.rst``
   * - M5
     - rov_top
     - the top's survivors 103 and 106 applied by hand; 106 caught by the new spread phases
     -
     -
     -
     -
     -
     -
     - ``M5.rst``
   * - R17
     - rov_top
     - design, bench and mutants on the new bench: all pass; survivors 15, 96 and 103
     -
     -
     -
     -
     -
     -
     - ``M5.rst``
   * - M6
     - rov_top
     - a bench phase for survivor 103 on scratch copies: the mutant fails spread, the clean RTL passes
     -
     -
     -
     -
     -
     -
     - ``M6.rst``
   * - R18
     - rov_bank
     - sign-off, release, one whole make signoff of release 1.2 at ff13e69: PASS
     - +27.3 ps
     - 0
     - +9.5 ps
     - 0
     - 0
     - 11,317 um2 die
     - ``R18.rst``
   * - R19
     - rov_top
     - sign-off, release, the same make signoff: PASS
     - +32.0 ps
     - 0
     - +9.4 ps
     - 0
     - 0
     - 98,504 um2 die
     - ``R18.rst``
   * - R20
     - rov_bank
     - design, bench and mutants on the bench of f6ab05d: all pass; survivors 5, 22, 28 and 94
     -
     -
     -
     -
     -
     -
     - ``R18.rst``
   * - R21
     - rov_top
     - design, bench and mutants on the bench of f6ab05d: all pass; survivors 15 and 96
     -
     -
     -
     -
     -
     -
     - ``R18.rst``

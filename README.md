# Bigeye-ROV

Bigeye-ROV is the rasterizer-ordered view unit of a desktop GPU. It orders
pixel accesses between six shader engines: a fragment quad takes a 4-bit
ticket per covered pixel, a wave enters its critical section when every
covered pixel's serve count has reached its ticket, and a release advances the
counts and wakes the next waiter. The unit is six hardened bank partitions
(`rov_bank`) and a top level (`rov_top`) with the crossbars, the wave-gather
table, memory BIST control and the register port, in ASAP7 at 900 MHz with 54
SRAM macros.

![rov_top, routed, with the six banks and the monitor's keep-out](doc/pictures/rov_top_routed.png)

**Status: release 1.0.1 is signed off at both levels. Release 1.1 is built
and passes its own checks and the parts of its sign-off run so far, but its
whole sign-off run has not been made, so it is not signed off.**

Release 1.0.1 is marked by commit b313777. One
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit
db7f3ae gave SIGNOFF PASS with the release bars at `rov_bank` (run R4) and
`rov_top` (run R5), with `signoff/pending` empty and every own check passing,
and `make handoff` gathered their views and reports. Release 1.0.1 differs
from db7f3ae in the bench's count of BIST's macro accesses (`runs/M4.rst`),
which the release runs did not include, and in documents and run records.
Two more clean runs built the same layouts byte for byte and gave SIGNOFF
PASS again at both levels: R6 and R7 at commit d633409, whose flat check
times the registers behind clock gates (`runs/F1.rst`), and R8 and R9 at
commit 1d32d42 (`runs/R8.rst`). R8 and R9 are the first runs of the
three-step `make signoff` and of the top's crossings named by their launching
registers, and the whole command took 2 hours 46 minutes. Their own checks
passed but the top's IR hot-spot report, which failed on a fault of its own
(it no longer found the top's macros after the sign-off configuration was
split) and passes on the runs' folders since commit 3ffd2af, with the unit's
figure of R5.

Release 1.1 sets `ERROR[17]` and `ERROR[18]` for a release or an entry
request that names bank 6 or 7 (`doc/integration.rst`, Release 1.1). It is a
functional ECO on release 1.0.1's routed top (`runs/X1.rst`): the RTL, the
bench's new runs and the specification's new rows are the patch
`eco/rov_1_1.patch`, applied to a copy of the repository, and
`make eco-layout` makes the change on the released database. It adds 97
cells and moves none, and the six banks, the grid, the clock tree and the
pins stay as they are. `make signoff` now signs off release 1.1, and
`make signoff-release` release 1.0.1. What release 1.1 has passed so far:

- sign-off's checks of its configuration `signoff/rov_top_eco.toml` in
  parts, with `--only`: lock, design, bench (with the new runs), coverage,
  mutants, gate simulation, size, equivalence with the patched synthesis,
  rtl, structure, crossings, frozen (no start cell moved, four swept gates
  and the six new flops excepted), placement, macros, grid, routing, lvs, power,
  IR (the same drop as R9), electrical, corners, parasitics, slack (+31.1 ps
  of setup at func SS, +9.8 ps of hold at FF), levels, faults, and the goals
  of 97 cells added, none moved, and each mode's slack within 5 ps of R9's;
- sign-off's DRC with four seeds (`runs/D2.rst`);
- the own checks on the ECO's database: scan shift through all 28 chains
  (chains 24 and 27 now 5,979 and 93 flops), the four-state reset with
  `ERROR` read after it, BIST on the final netlist with the banks' netlists,
  the final netlist proved equal to the patched RTL, SLVT share 17.6%, and
  the bench's checker caught on a clear-wins copy of the register block;
- flat timing with the six routed banks within 5 ps of release 1.0.1's
  figures (+33.7 ps of setup at func SS, +9.5 ps of hold at FF), and the
  unit's drop, VDD 1.455% and VSS 1.649%, on the parasitics and drop of
  those parts.

Not yet run for release 1.1: its whole sign-off run (the timing audit,
record, the DRC draw without a seed, and every check in one run) and the own
checks on that run, and the hand-off. Release 1.1 is therefore not marked.

Release 1.0.1 replaces release 1.0 (commit 817a375, runs R2 and R3), whose
layouts held less hold at FF than before the grid work, 2.4 ps less in the
bank and 2.5 ps less in flat timing. The ECO stage now restores the clock tree's hold margin
(`runs/B6.rst`), and every slack is at or above its figure before the grid
work.

What is not signed off:

- Figures that involve the SRAMs rest on the kit's typical-only placeholder
  memory views, read at every corner, and are estimates: the slack of paths
  through a memory, and the power and IR drop, which count each macro at its
  fixed figure.
- Flat timing of the top with the banks is the project's own check, because
  sign-off's levels check times the top against the bank's Liberty and does
  not judge paths inside the bank. In the release run its shift mode left
  the scan inputs of the registers behind clock gates untimed (27,036
  endpoints). The check now times them and fails on any untimed endpoint,
  and on the layouts of R4 and R5 it passes (`runs/F1.rst`).
  `make flat-timing-fails` shows it failing on three spoiled inputs
  (`runs/F2.rst`).
- Six mutants survive sign-off's mutation check, four in the bank (5, 22,
  28, 94) and two at the top (0, 96), with the bench of commit d633409
  (M4). The bench does not catch them, and the run records give each one's
  reason. The release run R5, with the earlier bench, also left 19 and 98, and R6 to R9 leave the same six.
  On release 1.1's patched RTL the top's draw leaves 0 and 96 again, and 15
  in the new logic, which is equivalent: it inverts the low bit of a bank
  field that is compared with 6 (`runs/X1.rst`).
- Sign-off's rtl check compares the top's final netlist with its RTL but
  leaves 1,141 of its 55,161 compare points (1,110 of 55,179 for release
  1.1), behind the crossbars and the ingress hash, to 20,000 random cycles.
  `make check-equiv-top` proves the whole final netlist equal to the RTL in
  functional mode, with the banks compared at their pins (`runs/E2.rst`),
  for both releases. What rests on simulation alone is the shift mode (the
  scan shift check), glitches on clocks and resets and the crossings between
  the two clocks (sign-off's crossing check and the bench), and the values
  that the RTL leaves unknown, at a crossbar destination or pointer of 6 or 7.
- Sign-off's DRC of ASAP7 judges a sample of about 10 um windows, and a run
  without a seed draws the same ones. Over five draws it has seen 82 of the
  bank's 126 windows and, on release 1.1's top, 345 of 989 with four seeds
  (371 with R9's draw on release 1.0.1's top), with no judged marker
  (`runs/D2.rst`). The rest of each die has not been checked by the deck.

The top's timing audit, which sign-off's clocks, sdc, constrained and
exceptions checks share, traces each of the top's 828 input bits alone in
each mode, before and after the exceptions, at about 5 s a trace on this
machine (`runs/A3.rst`). In R9 it took 2 hours 24 minutes of the top's run of
2 hours 33 minutes, and the whole `make signoff` 2 hours 46 minutes. The cost
of a trace follows the paths that the timer holds at every endpoint, one for
each launching register, since each register's clock pin is its own
reconvergence point with the extracted clock wires and the 5% net derate
that the specification fixes. Fillers, the bank's views and the form of the
port budgets do not change it; naming the crossings by their launching
registers took away what the exceptions added. The audit runs on one core a
mode, so it grows with the single core's speed: a slower machine of this
kind traced about 12 s a bit, which would make the audit about 5.5 hours,
over the 320 minutes that patience 16 allows. Start a release run early in a
session, with little else on the machine.

Weak points of the released layouts:

- The top's routing stage repairs hold with the router's default padding,
  which pads every end near the margin and not only those under it. In the
  release run it inserted 1,655 hold buffers and resized 530 cells for 133
  ends, at global-routing parasitics. The ECO stage already repairs only the
  ends under its margin. The released layouts stay as they are.

## Targets and results

Figures come from the layouts that commit db7f3ae builds, and name the run
that made them (`runs/runs.rst`). R4 and R5 built both layouts from a clean
checkout byte for byte equal to those that B6 and H2 judged. Drops are at
1.25 times the virus power, of the 0.63 V supply at SS. Figures that involve
the SRAMs rest on the kit's typical-only placeholder views and are
estimates.

| target (the Bigeye-ROV requirements, Targets) | limit | rov_bank | rov_top |
|---|---|---|---|
| setup at SS 0.63 V 100 C, 900 MHz | 0 ps | +27.3 ps (R4) | +33.2 ps (R5) |
| hold at SS and FF | 0 ps | +9.5 ps at FF (R4) | +9.8 ps at FF (R5) |
| flat timing of the top with the six routed banks | 0 ps | | setup +33.8 ps at func SS, hold +9.5 ps at func FF; shift mode +528.4 and +9.5 ps, every endpoint timed (own check on R5 and R4, run F1, and in the run of R7) |
| static IR drop per rail, each level's share | 1.0% bank, 2.0% top | VDD 0.23%, VSS 0.20% (R4) | VDD 1.23%, VSS 1.45% (R5) |
| static IR drop per rail of the unit: the top at the worst bank's pins plus that bank's own | 3% | | VDD 1.46%, VSS 1.65% (R5 and R4, `make ir-hotspots`) |
| SLVT share of cells | at most 35% | 1.2% (own check in the run of R4) | 17.7% (own check in the run of R5) |
| workload throughput | 24 pixels per clock | 24.00 (bench) | 24.00 (bench) |
| release to wave grant, uncontended | at most 12 cycles | | 10 cycles (bench) |
| ticket latency | exactly L = 48 cycles | | every ticket of a quad that did not park (bench) |
| memory BIST on the final netlists | passes | passes, with a planted fault (own check) | all 54 macros, planted faults in bank 2 and bank 5 found (own check) |
| scan shift through every chain | passes | 4 chains (own check) | 28 chains through the six banks (own check) |
| cells | planned 24,000 and 52,000 | 20,636 synthesized (R4) | 50,915 synthesized, 50,806 without buffers and ties, at most 78,000 (R5) |
| die area | 11,318 and 98,505 um2 | 11,317 um2 (R4) | 98,504 um2 (R5) |
| power of the workload over its throughput window | | 17.12 mW (R4) | 18.52 mW of the top's own cells; 121.2 mW for the unit with six banks and 54 macros, which the top's IR analysis draws (R5) |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, protocol models, design review, test plan |
| `rtl/` | SystemVerilog: `bank/`, `top/`, and `lib/` with the macro, clock-gate and synchronizer wrappers |
| `tb/` | the top-level testbench, its reference model, engine agents and the macro simulation models |
| `model/` | Murphi models of the ordering protocol and of the bank's pipeline |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | the layout stages in OpenROAD Tcl, with `flow.mk` (bank) and `top.mk` (top) |
| `tools/` | the tool-specific make includes, synthesis scripts and `tools/README.rst`, which names the tools and the step each runs |
| `scripts/`, `tests/` | the project's own checks and their inputs, bad inputs in `tests/cases/` |
| `signoff/` | sign-off configuration of each level and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The build needs the machine image's tools: the synthesis, layout, simulation
and equivalence tools named with their versions in `tools/README.rst`,
OpenROAD with its ASAP7 platform, Verilator, Yosys, KLayout, and the sign-off
command `signoff`, which is the project's sign-off. `make model` also needs the
Debian package `rumur`. CI (`.ci/run`) installs nothing else.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command, as CI runs it: sign-off's lock, design and bench checks, the bank through global placement with its placement and floorplan checks, equivalence of the placed bank with its RTL, the early sign-off run of both levels, and the own report scripts on their bad inputs |
| `make bench` | every testbench run on the RTL |
| `make model` | both protocol models with every rule, and each dropped rule's counterexample |
| `make layouts` | both levels from RTL to GDS, with the hand-off views (LEF, Liberty per corner, netlist, SDC) |
| `make signoff` | release 1.1: both levels to GDS, the ECO stage after routing, the functional ECO on the released top, the whole sign-off of the bank and of the ECO's top, and the own checks on the ECO's database |
| `make signoff-release` | release 1.0.1: the same with the released top in place of the ECO's |
| `make signoff SIGNOFF_FLAGS=--release` | either of them with the release bars on both levels' runs: nothing may be open, and the figures must lie within 2% of `runs/signoff.csv` |
| `make eco-layout` | the ECO's database, GDS and views in `build/eco`, from the released top in `build/top` |
| `make ir-hotspots` | the static drop's hot spots of each level with their causes, and the unit's figure per rail |
| `make virus-report` | the workload's activity per bank against the power virus |
| `make handoff` | the hand-off views and reports of both levels in `build/handoff`, with a manifest |

`build/` holds every result and may be a link to a scratch folder.

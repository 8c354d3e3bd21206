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

**Status: release 1.2 is signed off at both levels. One whole `make signoff
SIGNOFF_FLAGS=--release` at commit ff13e69 gave SIGNOFF PASS for `rov_bank`
(run R18) and for `rov_top` (run R19), and its hand-off package was made
from those runs (`runs/R18.rst`).**

Release 1.2 differs from release 1.0.1 in the top's RTL alone:

- Every crossbar queue offers its oldest entry for each destination in
  every cycle, so a waiting quad is taken after at most five quads of other
  engines, whatever a bank's ready does from cycle to cycle, and its ticket
  keeps L = 48 cycles (`+test=hot_bank`).
- A register access whose acknowledge a core reset cuts short is performed
  again after the clearing, and a read then returns the values after the
  reset (`+test=reset_access`).
- Register accesses are served while BIST runs, a second start is refused
  with `ERROR[16]`, and `STATUS[8]` is clear while BIST runs
  (`+test=bist_access`).
- `ERROR[17]` and `ERROR[18]` are set by a release and by an entry
  request that names bank 6 or 7 (`+test=no_bank`).

The bank's RTL and layout are those of release 1.0.1. The top is laid out
from its RTL (`runs/T8.rst`). The RTL, constraints and layout scripts of
ff13e69 are those of fff675f.

Since ff13e69 the bench's `+test=spread` has gained one phase (commit
f6ab05d, `runs/M6.rst`), which catches the top's mutant 103. The RTL,
constraints and layout scripts are unchanged. Sign-off's design, bench and
mutation checks passed on it at both levels (runs R20 and R21); the release
runs above used the bench of ff13e69.

Earlier releases, each named by its commit:

| release | commit | what it is |
|---|---|---|
| 1.1 | aee01b4 | `ERROR[18:17]` by a functional ECO on release 1.0.1's routed top (`runs/X1.rst`); its own checks and its sign-off in parts passed, its whole sign-off run was not made. `eco/eco.mk`, `eco/rov_1_1.patch`, the `flow/function_eco*` scripts and `signoff/rov_top_eco.toml` run at that commit and are outside the build and CI. |
| 1.0.1 | b313777 | signed off at both levels, runs R4 and R5, and again R6 to R9 |
| 1.0 | 817a375 | runs R2 and R3, replaced by 1.0.1 for its hold at FF (`runs/B6.rst`) |

What is not signed off:

- Figures that involve the SRAMs rest on the kit's typical-only placeholder
  memory views, read at every corner, and are estimates: the slack of paths
  through a memory, and the power and IR drop, which count each macro at its
  fixed figure.
- Flat timing of the top with the banks is the project's own check, because
  sign-off's levels check times the top against the bank's Liberty and does
  not judge paths inside the bank. It times every endpoint, the scan inputs
  of the registers behind clock gates too, and fails on any untimed one
  (`runs/F1.rst`). `make flat-timing-fails` shows it failing on three
  spoiled inputs (`runs/F2.rst`).
- Mutants that sign-off's mutation check leaves: 5, 22, 28 and 94 in the
  bank, as in every release run since R4 and in R20, and 15 and 96 in the
  top's draw with the bench of commit f6ab05d (R21). 15 is equivalent, and
  96 an extra store into an empty grant queue that is overwritten before it
  is read. The release run R19, with the bench of ff13e69, also left 103, an
  age bit of the ticket crossbar's queue for bank 3, which the phase of
  f6ab05d catches (`runs/M6.rst`).
- Sign-off's rtl check compares the top's final netlist with its RTL but
  leaves 90 of its 54,906 compare points, in the ingress hash, to 20,000
  random cycles. `make check-equiv-top` proves the whole final netlist equal
  to the RTL in functional mode, with the banks compared at their pins
  (`runs/E2.rst`, and in the own checks beside R19). What rests on simulation
  alone is the shift mode (the scan shift check), glitches on clocks and
  resets and the crossings between the two clocks (sign-off's crossing check
  and the bench), and the values that the RTL leaves unknown, at a crossbar
  destination or pointer of 6 or 7.
- Sign-off's DRC of ASAP7 judges a sample of about 10 um windows, and a run
  without a seed draws the same ones. On release 1.2's top, R19's draw saw
  198 of 989 windows with no judged marker. Over five draws the deck has
  seen 82 of the bank's 126 windows (`runs/D2.rst`). The rest of each die
  has not been checked by the deck.
- The bench's model of ticket latency does not allow for the third
  exception of the specification (a quad that waits at the top behind its
  engine's quad for a bank that holds a parked quad of that engine), so an
  RTL that made use of it would fail `+test=hot_bank` wrongly.
- `+test=bist_access` reads `STATUS` at 11 offsets from 17 to 63 core cycles
  after the readies fall for a BIST start, since `cfg_req` rises only at
  `clk_reg` edges and an access takes at least four of them. Offsets 0 to 16
  are not reached.

The top's timing audit, which sign-off's clocks, sdc, constrained and
exceptions checks share, traces each of the top's 828 input bits alone in
each mode, before and after the exceptions, at about 5 s a trace on this
machine (`runs/A3.rst`). In R9 it took 2 hours 24 minutes of the top's run of
2 hours 33 minutes, and the whole `make signoff` 2 hours 46 minutes. In R19,
on release 1.2's top, it ran from 17 minutes into the run to its end at 3
hours 50 minutes, at about 9 s an input bit while the other checks ran
beside it and 6.5 s once they had ended (`runs/R18.rst`). The cost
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
  which pads every end near the margin and not only those under it. In
  release 1.2's layout the routing stage inserted 2,509 hold buffers and
  resized 690 cells, and the clock-tree stage 5,741 hold buffers. The ECO
  stage already repairs only the ends under its margin.
- The register port's view of the core reset, and the request and
  acknowledge synchronizers, are judged by sign-off's crossing check and by
  the bench. A core reset that falls within a few hundred picoseconds of a
  `clk_reg` edge can reach the handshake's registers as a metastable value,
  as any asynchronous reset assertion can.

## Targets and results

Figures are those of release 1.2's release runs at commit ff13e69 and name
the run that made them (`runs/runs.rst`). Drops are at 1.25 times the virus power, of the
0.63 V supply at SS. Figures that involve the SRAMs rest on the kit's
typical-only placeholder views and are estimates.

| target (the Bigeye-ROV requirements, Targets) | limit | rov_bank | rov_top |
|---|---|---|---|
| setup at SS 0.63 V 100 C, 900 MHz | 0 ps | +27.3 ps (R18) | +32.0 ps at func SS (R19) |
| hold at SS and FF | 0 ps | +9.5 ps at FF (R18) | +9.4 ps at FF (R19) |
| flat timing of the top with the six routed banks | 0 ps | | setup +26.2 ps at func SS, hold +9.4 ps at func FF; shift mode +574.3 and +9.4 ps, every endpoint timed (own check on R19 and R18) |
| static IR drop per rail, each level's share | 1.0% bank, 2.0% top | VDD 0.23%, VSS 0.20% (R18) | VDD 1.23%, VSS 1.45% (R19) |
| static IR drop per rail of the unit: the top at the worst bank's pins plus that bank's own | 3% | | VDD 1.46%, VSS 1.66% (R19 and R18, `make ir-hotspots`) |
| SLVT share of cells | at most 35% | 1.2% (own check) | 15.8% (own check) |
| workload throughput | 24 pixels per clock | 24.00 (bench) | 24.00 (bench) |
| release to wave grant, uncontended | at most 12 cycles | | 10 cycles (bench) |
| ticket latency | exactly L = 48 cycles | | every ticket of a quad that did not park (bench) |
| memory BIST on the final netlists | passes | passes, with a planted fault (own check) | all 54 macros, planted faults in bank 2 and bank 5 found (own check) |
| scan shift through every chain | passes | 4 chains (own check) | 28 chains through the six banks (own check) |
| cells | planned 24,000 and 52,000 | 20,636 synthesized (R18) | 58,856 synthesized, at most 78,000 (R19) |
| die area | 11,318 and 98,505 um2 | 11,317 um2 (R18) | 98,504 um2 (R19) |
| power of the workload over its throughput window | | 17.12 mW (R18) | 123.4 mW for the unit with six banks and 54 macros, which the top's IR analysis draws (R19); 20.7 mW of the top's own cells (R13, which counted the banks at zero) |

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
| `make signoff` | both levels from RTL to GDS, the whole sign-off of each, and the own checks |
| `make signoff SIGNOFF_FLAGS=--release` | the same with the release bars on both levels' runs: nothing may be open, and the figures must lie within 2% of `runs/signoff.csv` |
| `make ir-hotspots` | the static drop's hot spots of each level with their causes, and the unit's figure per rail |
| `make virus-report` | the workload's activity per bank against the power virus |
| `make clock-latency` | the clock latency of each clock's registers at SS and FF, from both levels' sign-off runs, as the integration notes give it |
| `make handoff` | the hand-off views and reports of both levels in `build/handoff`, with a manifest |

`build/` holds every result and may be a link to a scratch folder.

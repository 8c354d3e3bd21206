A3: what a port trace of the top's timing audit costs
=====================================================

The timing audit that the clocks, sdc, constrained and exceptions checks
share took 3 hours 45 minutes in T6, and most of that time goes on tracing
the top's port bits one by one. The audit was run alone on the routed top
built from commit 882011f (``signoff run signoff/rov_top.toml --only
constrained -j 2``) to learn what one trace is. The trace was then timed in
timer sessions of the same kind, one thread each, on the same layout and
parasitics.

The trace
---------

The audit opens one timer session per mode at SS. It reads the slow
Liberty of the cells, the bank and the memories, the layout, the extracted
parasitics and the mode's constraints, with the clocks propagated, OCV and
the recovery, removal and clock gating checks on. The path exceptions are
held back at first, while the case analysis stays. The audit finds the
worst setup and hold path of each clock pair, and then traces each port
bit on its own: from an input with ``find_timing_paths -path_delay min_max
-from`` the port, and to an output with ``-to``. The exceptions are then
applied, what each one covers is found, and every bit is traced again. On
a routed layout the bits of a bus are not grouped (the command groups them
only in an early run), so each pass makes 828 traces from inputs and 355 to
outputs in each mode.

A trace from an input takes 4.4 to 5.2 s on this machine with the
exceptions held back, and a trace to an output less than 60 ms. These are
user times, which matched the wall times, and they move by about 10% with
the load of other runs (6.4 s at a load of 18 to 20 on 15 cores). The
audit of a whole run from a clean checkout traced 5.0 s a bit in
functional mode and 4.9 s in shift mode before the exceptions. With the
crossing exceptions as they were written, a trace after the exceptions
took 13% longer on average in functional mode (6% to 21% from round to
round) and 28% longer in shift mode (15% to 30%). Each pass of one mode
thus takes about 70 minutes, and the pass after the exceptions took about 9
minutes more in functional mode and 20 minutes more in shift mode.

Cause
-----

A search from a pin is filtered, and the timer then visits every endpoint
of the design and every path held there, to pick out the ones that start
at the pin. A trace to an output visits that one endpoint. Of the 828
inputs, 671 reach a single endpoint and 143 reach none, so the search
itself is short, and the visit of the 37,769 endpoints and their 5.32
million paths is the cost. An input that reaches nothing costs as much as
any other. A profile of the census shows the time in the path end checks, the
exception lookup and the clock gating test, and in the database lookups
under them. Without parasitics the endpoints hold 0.97 million paths and a
trace takes 0.86 s, the same ratio of 0.18.

The endpoints hold so many paths because the clock reconvergence
pessimism removal keeps one path for each launching register. With the
extracted clock wires and the 5% net derate, the clock pin of each register
is its own reconvergence point (36,074 clock infos). Without parasitics the
point is the leaf clock buffer (4,734 clock infos). Three quarters of the
paths held at endpoints are at the ticket stores, whose 9,216 entry flops
are written straight from the ticket crossbar's select. Each entry's data
pin holds about 430 paths, one for each register behind the select, edge
and side.

.. code-block:: text

   endpoint paths by module (functional mode, exceptions applied)
     g_ingress[*].u_ingress.g_store[*]          3,931,008
     u_gather.g_engine[*].g_row[*]                260,320
     g_ingress[*].u_ingress                       224,913
     g_ingress[*].u_ingress.g_store[*].u_gate     198,851
     u_gather.g_engine[*].g_row[*].u_gate         138,293
     bank pins (756)                              245,317
     all 37,769 endpoints                       5,317,739

The crossing exceptions were written from one clock to the other. An
exception ``-from`` a clock puts its state on every path that the clock
launches, so every path of the core clock carried the state of
``set_max_delay -from clk_core -to clk_reg``, though only 33 registers
launch into the register clock, and every endpoint visit tested it. The
number of tags stays the same (75,452 held back, 75,456 after), so the cost
lies in the test and not in a split of the tags:

.. code-block:: text

   a tag at u_gather.g_engine[0].g_row[0].u_gate.u_icg/ENA, exceptions as written
     default ^max clk_core ^ clk_src clk_core crpr_pin u_grant_xbar.g_input\[0\].u_queue.g_slot\[0\].dest\[0\]$_DFF_P_/CLK
       max PathDelay 1.111ns -max -from {clk_core} -to {clk_reg}

.. list-table:: exception states, functional mode
   :header-rows: 1

   * - exceptions
     - tags with a state
     - endpoint paths with a state
   * - held back
     - 0
     - 0
   * - as written, crossings by clock
     - 37,728 of 75,457
     - 3,556,701 of 5,317,739
   * - core crossings by their launching registers
     - 354
     - 1,035

The ``-ignore_clock_latency`` option, the reset exceptions, the case
analysis and the reference pins of the port budgets changed the cost by
less than the drift between rounds.

Attempts
--------

The register port's crossings are now named by their 58 launching
registers once the clock tree is built (commit 1d32d42, its comment corrected
in be9782a), and by their clocks before it, where synthesis has no register
names. Compared with the
constraints before that commit, every endpoint's worst setup and hold path
(75,584 in functional mode, 75,586 in shift mode), every crossing path
found from one clock to the other (602,684 and 213,124), the worst path of
each group and the total negative slack are the same, and no endpoint is
unconstrained. A trace after the exceptions then costs what it costs with
them held back, within the drift between rounds (functional mode 4.87 s
against 4.86 s held back and 5.49 s as written, shift mode 4.66 s against
4.39 s and 5.64 s, each from rounds in one session). The change is to both
modes' constraints, which the layout flow reads, so the top's layout runs
again from the floorplan. Synthesis still reads the clock form and gives
the same netlist, and the top rebuilt with the change (at 1d32d42 and again
at be9782a) gave its synthesized and final netlists, DEF, GDS, LEF and the
three Liberty views byte for byte equal to release 1.0.1's. A trial that named both
sides by pattern in synthesis too gave a different netlist (51,151 cells
against 50,921).

The filler and tap cells (413,084 instances) were taken out of a copy of
the database, and the bank was read as a black box and as a view without
its setup and hold checks. None of these changed the cost, so neither the
layout database nor the bank's views hold anything that the trace pays
for.

.. list-table:: a trace from an input, functional mode at SS, user time
   :header-rows: 1

   * - variant
     - input trace
     - tags
     - clock infos
     - paths
   * - exceptions held back
     - 4.5 to 5.2 s
     - 75,452
     - 36,074
     - 24.26 M
   * - exceptions as written
     - 5.4 to 5.9 s
     - 75,456
     - 36,074
     - 24.26 M
   * - crossings by launching registers
     - 4.7 to 4.9 s
     - 75,456
     - 36,074
     - 24.26 M
   * - reset exceptions only
     - 5.39 s, against 5.03 s held back
     - 75,456
     - 36,074
     - 24.26 M
   * - bank as a black box
     - 4.76 to 4.88 s
     - 75,428
     - 36,062
     - 25.60 M
   * - bank without setup and hold checks
     - 4.63 to 4.79 s
     - 75,452
     - 36,074
     - 24.26 M
   * - no filler or tap cells
     - 4.74 s
     - 75,452
     - 36,074
     - 24.26 M
   * - port budgets by clock, without reference pins
     - 4.68 to 4.78 s
     - 75,452
     - 36,074
     - 24.26 M
   * - without case analysis
     - 5.31 s, against 5.77 s held back
     - 75,452
     - 36,074
     - 24.40 M
   * - without parasitics
     - 0.84 to 0.88 s
     - 17,496
     - 4,734
     - 5.68 M
   * - reconvergence pessimism removal off
     - 0.15 to 0.19 s
     - 3,328
     - 10
     - 1.06 M

The last two rows only show where the cost lies, since the specification
fixes the parasitics and the 5% OCV on nets. The paths held at the ticket
stores would shrink with a register between the crossbar's select and the
stores, to about a quarter of the endpoint paths by their counts, but that
moves every ticket by a cycle and was not tried.

In place
--------

The whole run R9 (commit 1d32d42, ``R8.rst``) ran the audit with the
register form. Its census traced 823 input bits in 72 minutes in functional
mode (5.2 s a bit) and 779 in 63 minutes in shift mode (4.8 s a bit) before
the exceptions, and 5.2 s and 4.35 s a bit after them, so the pass after
the exceptions no longer costs more than the one before. The top rebuilt
with the change, at 1d32d42 and again after each comment edit, gave its
netlists, DEF, GDS, LEF and Liberty views byte for byte equal to release
1.0.1's.

Not checked
-----------

The first audit run was stopped from outside after 136 of the 1,185 ports
of its functional census, and a second one was stopped for memory before
its audit began. The per-trace figures of the scratch sessions were taken
beside other runs, and figures from different sessions differ by up to 10%
for that reason: the rounds within one session are the figures to compare.

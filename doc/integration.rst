Bigeye-ROV integration
======================

Bigeye-ROV is handed to the chip as one hard block, the top level
``rov_top`` with six placed copies of the bank partition ``rov_bank`` inside
it. The chip connects to its pins on the west and east edges and to its power
bumps, and places the GPU's process and droop monitor in a keep-out in the
block's spine.
The ports, registers and their behaviour are given in the Bigeye-ROV
interface, and the function in the Bigeye-ROV specification.

Hand-off views
--------------

``make handoff`` builds both levels from a clean checkout, runs each level's
sign-off where its report is missing, and gathers the views and reports into
``build/handoff``. The run names are given in ``HANDOFF_BANK_RUN`` and
``HANDOFF_TOP_RUN``. The folder's ``MANIFEST.rst`` lists every file with the
run that made it and the commit, and ``SHA256SUMS`` holds their checksums. A
sign-off report is taken only if its run read the DEF of the layout that is
handed off.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - folder
     - contents
   * - ``rov_bank/``
     - abstract LEF, Liberty at SS, TT and FF, GDS, routed netlist, SPEF,
       and SDC of the ``func`` and ``shift`` modes
   * - ``rov_top/``
     - GDS with the six bank layouts merged in, routed netlist with the banks
       as instances of ``rov_bank``, SPEF, SDC of both modes, and the abstract
       LEF and Liberty at SS, TT and FF of the unit as one block
   * - ``reports/``
     - static IR drop report of both levels with a map of each, summary of
       both levels' sign-off timing, flat timing logs of the top with the six
       routed banks, and the scan chain lists of both levels

The Liberty views model the functional mode. Each SDC is the committed
constraints of its mode as the router reads them on the final layout, with
every port budget counted from a named reference register, so it needs no
other file. Its times are in ps. The PDK has one set of extraction rules,
without corners, so a level's three SPEF files carry the same parasitics. The
top's SPEF ends at the banks' pins, and a flat analysis reads the bank's SPEF
at each of the six instances.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - functional mode
     - scan shift
     - note
   * - ``clk_core``
     - 900 MHz (1.111 ns)
     - 100 MHz
     - drives everything but the register port
   * - ``clk_reg``
     - 200 MHz (5.0 ns)
     - 100 MHz
     - asynchronous to ``clk_core``, and the clock of the register-port master
   * - ``rst_core_n``
     - active low
     -
     - core domain
   * - ``rst_reg_n``
     - active low
     -
     - register-port domain

The frequencies are those of the Bigeye-ROV requirements, Clocks and modes,
and the block is closed with the clock uncertainty given in its Targets
section.

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain, which holds the block in reset for two more
rising edges after the pin rises. Any pulse long enough to clear the
synchronizer's flops therefore resets the domain, but the clock must run for
the release and for the clearing that follows a core reset. The two domains may
be reset alone or together, in any order. Each domain takes its reset at its
clock's edges, so ``clk_reg`` must run while ``rst_reg_n`` is low before
``rst_core_n`` is released. Once the register port has been reset,
``clk_reg`` may stop between accesses, and the core runs on without it.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

Every port is registered directly behind its pin in the top, so the chip's
clock tree must deliver ``clk_core`` to the engines' port registers balanced
with the top's registers, which the clock reaches 429 ps after the block's pin
at SS and 246 ps after it at FF. The table gives the clock latency of each
register as sign-off's timing in the release runs R19 (top) and R18 (bank)
read it, from extracted parasitics with the specification's drive on the
clock pin, as the mean over the registers with the range in parentheses
(``make clock-latency`` prints it from the runs' folders).

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - SS (ps)
     - FF (ps)
   * - ``clk_core``
     - 17,841 registers of the top
     - 429 (415 to 443)
     - 246 (238 to 253)
   * - ``clk_core``
     - 5,046 registers of one bank, from the bank's clock pin
     - 220 (206 to 248)
     - 117 (110 to 129)
   * - ``clk_reg``
     - 100 registers of the top
     - 83 (82 to 84)
     - 43 (43 to 44)

A bank's registers are clocked through its own tree after the bank's clock
pin, which the top's tree reaches ahead of its own registers. That matters
only to the crossbar loop between the banks and the top, which is closed
inside the block and met in flat timing. The Liberty views carry
these delays as clock tree tables against the input slew, with the sign-off
derates and without the external drive.

Reset sequence and first access
-------------------------------

1. With both clocks running and ``scan_mode`` and ``scan_en`` low, assert
   ``rst_core_n`` and ``rst_reg_n``.
2. Release them in either order. The engines must be reset with the core, or
   must discard their state as engine rule E7 requires.
3. The register-port master may raise ``cfg_req`` in the first ``clk_reg``
   cycle after ``rst_reg_n`` rises. An access that arrives while the core is
   in reset or clearing is held until the clearing is done, so the first read
   of ``STATUS`` returns with ``STATUS[8]`` set and serves as the chip's wait
   for the core.
4. The engines may offer traffic at any time. The first transfer happens in
   the first cycle in which a ``ready`` is high, after the clearing that the
   Bigeye-ROV specification, Resets, describes, and each engine's first quad
   takes sequence tag 0.

Register-port timing
--------------------

Every ``cfg_`` pin is registered on ``clk_reg`` directly behind the pin. The
master runs on ``clk_reg`` or a clock of the same phase, and its launch and
capture paths to these pins each fit in the 2.0 ns budget of the Bigeye-ROV
specification, Interfaces.

.. list-table::
   :header-rows: 1

   * - phase
     - master
     - block
   * - 1
     - drives ``cfg_addr``, ``cfg_we`` and ``cfg_wdata``, then raises
       ``cfg_req``
     - synchronizes the request into the core and performs the access
   * - 2
     -
     - raises ``cfg_ack``, with ``cfg_rdata`` valid after a read
   * - 3
     - captures ``cfg_rdata`` and lowers ``cfg_req``
     -
   * - 4
     -
     - lowers ``cfg_ack``, after which the next access may start

The time from phase 1 to phase 2 is not a fixed number of cycles, because the
request and the acknowledge each cross between the two clocks. It is at least
four ``clk_reg`` cycles, from the edge that first samples ``cfg_req`` high to
the edge that raises ``cfg_ack`` (the port register and two synchronizer stages on the
way back, with the core's own synchronizer and access in between), and longer by the core's clearing time
for an access that meets a core reset. The master waits on the level of
``cfg_ack`` and sets no time-out shorter than that.

Port budgets, drive and load
----------------------------

The port budget of each interface, its reference point and the external drive
and load are given in the Bigeye-ROV specification, Interfaces. The budget is
the part of the clock period that the chip's own logic may use on its side of
the pin, for inputs and outputs alike. The chip must drive every input at
least as strongly as the stated drive cell and load no output with more than
the stated load, which in practice means a register or buffer next to each
pin. No path runs combinationally from an input to an output, so the
block closes no loop with the chip.

Pins
----

Every signal pin lies on the west or east edge between y = 85.8 and 144.0 um,
within the spine, on M4 or M6 at two tracks a pin. The LEF gives each
position.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
   * - west
     - quad ingress (``qin_valid``, ``qin_ready``, ``qin_data``)
     - 300
   * - west
     - ticket return (``tkt_valid``, ``tkt_ready``, ``tkt_data``)
     - 204
   * - west
     - register port (``cfg_``)
     - 79
   * - west
     - ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``
     - 4
   * - west
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 58
   * - east
     - entry request (``ent_valid``, ``ent_ready``, ``ent_data``)
     - 252
   * - east
     - release (``rel_valid``, ``rel_ready``, ``rel_data``)
     - 204
   * - east
     - wave grant (``gnt_valid``, ``gnt_ready``, ``gnt_data``)
     - 84

The west edge holds 645 pins and the east edge 540.

Floorplan
---------

Coordinates are in um from the lower left corner of the outline.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - what the chip must keep
   * - outline
     - 428.706 x 229.770 um, with two rows of three banks either side of a
       horizontal spine from y = 84.78 to 144.99 um, as the Bigeye-ROV
       specification, Floorplan, derives
   * - keep-out
     - 12 x 12 um from (269, 119) to (281, 131), under the bump site nearest
       two thirds of the die width. It blocks cells and M1 to M7. The chip
       places the process and droop monitor in it.
   * - monitor opening
     - M8 and M9 are left open from (265, 115) to (285, 135), a 20 um square
       above the keep-out, for the monitor's own supply from its bump
   * - layers
     - ``rov_bank`` routes signals on M1 to M6 and ``rov_top`` on M1 to M7.
       M8 and M9 carry power only, so the chip routes no signal over the
       block.

The abstract LEF obstructs every layer from M1 to M9 over the whole outline,
and so does not show the opening. The monitor's supply must be brought down
through it from the coordinates above or from the GDS.

Power bumps
-----------

Bumps sit on a 50 um grid from (25, 25) um, VDD and VSS in a checkerboard,
16 VDD and 15 VSS. Each lands on a 16 um pad over two M9 straps of its rail
and feeds them at five points each. These points, listed in
``signoff/rov_top.sources.toml`` by the top's grid script, are the ideal
sources of the block's static IR analysis. The site at (275, 125) belongs to
the VSS pattern but is the monitor's own supply bump, and the block does not
connect to it.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - y / x (um)
     - 25
     - 75
     - 125
     - 175
     - 225
     - 275
     - 325
     - 375
   * - 175
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 125
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - monitor
     - VDD
     - VSS
   * - 75
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 25
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

The block's static IR drop is signed off with its bumps as ideal sources. The
drop in the package and the bumps is the chip's own.

Scan
----

The block has full scan with clock gating, in 28 chains.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - contents
   * - ``scan_in[4b+3:4b]``, ``scan_out[4b+3:4b]``
     - ``clk_core``
     - the four chains of bank ``b`` (0 to 5)
   * - ``scan_in[26:24]``, ``scan_out[26:24]``
     - ``clk_core``
     - the top's own registers, in the west, middle and east thirds of the
       spine
   * - ``scan_in[27]``, ``scan_out[27]``
     - ``clk_reg``
     - the top's register-port registers

``scan_mode`` is held high for the whole test. It makes both resets act
straight from their pins, so that the tester controls them in capture cycles.
``scan_en`` selects shift and also enables every clock gate, and both clocks
shift at 100 MHz, as the ``shift`` mode SDC states. The synchronizers' first
stages are not in any chain. Each bank's four chains hold 1,262, 1,262,
1,262 and 1,260 flops. The top's chains 24 to 26 hold 5,946 flops each on
``clk_core`` and chain 27 holds 95 on ``clk_reg``, as the layout's chain
lists give them. Each scan flop passes its inverted output to
the next, so a bit is inverted at every stage. The hand-off's chain lists give
every chain's flops in order from ``scan_in`` to ``scan_out``.

Software of release 1.0.1
-------------------------

``ERROR[17]`` and ``ERROR[18]`` are set by a release and by an entry request
whose bank field is 6 or 7. Such a request is still taken at its port and
dropped. Software that masked ``ERROR`` with 0x00013F3F, the bits of release
1.0.1, should widen the mask to 0x00073F3F. Register accesses are served
while BIST runs, so ``STATUS[9]`` can be read set and a second start during
BIST is refused with ``ERROR[16]``.

Memory BIST
-----------

Memory BIST tests all 54 macros from the register port. It overwrites every
counter and tag, so it is run only while the engines are idle.

1. Stop the engines and let every accepted quad be released. Any quad, ticket,
   entry request or grant in flight makes the block refuse the start, and a
   read of ``STATUS`` shows whether every bank is idle.
2. Write 1 to ``BIST_CTRL[0]``.
3. Read ``ERROR`` and ``STATUS`` in turn until ``ERROR[16]`` or
   ``STATUS[10]`` is set. The decision can come after the write is
   acknowledged, so a single read of ``ERROR`` is not enough.
4. If ``ERROR[16]`` is set, the start was refused and the block went on as
   before. Clear the bit by writing 1 to it, and try again later.
5. Otherwise ``STATUS[11]`` gives the result, and ``BIST_FAIL_LO`` and
   ``BIST_FAIL_HI`` the failing macros, as the Bigeye-ROV specification,
   Register port, tables them.
6. The block has cleared its counters and tags by the time its readies rise,
   and traffic may resume.

Engine rules
------------

The GPU must keep engine rules E1 to E7 of the Bigeye-ROV specification,
Engine rules. The block does not check them, apart from dropping a release or
entry request that names a slot with no outstanding quad (the
specification's Errors section). The GPU's
screen-space partition must assign whole 8x8 tiles to engines, to keep E1.
Each engine builds its waves with the bank and slot hashes of the
specification's Hashes section, to keep E4. After a core reset of the block,
the engines are reset with it or discard their outstanding work, to keep E7.

Estimates
---------

The tag and counter memories are the PDK's placeholder macros
(``fakeram7_128x64``, ``fakeregfile_128x64``). Each has one typical timing
view, which is read at every corner with a 10% derate, and its power is the
specification's fixed figure per macro. These figures are therefore
estimates until real memories replace them:

* every setup and hold slack of a path into or out of a memory, in the bank's
  sign-off and in the flat timing of the top;
* the power of both levels and their static IR drop, since the memories take
  most of a bank's power.

The Liberty views of both levels are not among them, because every path
that they model starts or ends at a register. The clock insertion delays
above depend on the memories only through the capacitance of their clock
pins.

Bigeye-ROV test plan
====================

The unit is verified by one self-checking testbench at the top level
(``rov_tb``, with ``rov_top`` as ``dut``). The bank is tested where it stands,
so every bank instance, ``dut.u_bank0`` included, is covered by the same runs.
The bench was written from the specification and the port list alone.

Testbench
---------

The bench drives ``clk_core`` at the period given by ``+period_ns`` (1.111 ns
by default) and ``clk_reg`` at 5.0 ns, and holds the scan inputs at zero. Its
parts are the following.

.. list-table::
   :header-rows: 1

   * - part
     - file
     - function
   * - top module
     - ``tb/rov_tb.sv``
     - clocks, resets, port monitor, reset and X checks, the runs
   * - reference model
     - ``tb/rov_ref_model.sv``
     - issue and serve counters per bank, slot and pixel, outstanding counts
       and holders per slot, sequence tags, park prediction, gather of entries
       per wave, expected error bits
   * - engine agents
     - ``tb/rov_engine.sv``
     - six agents that build waves, send quads, match tickets by tag, send
       entries and releases, and assert engine rules E1 to E6 on their own
       traffic
   * - register-port driver
     - ``tb/rov_cfg_driver.sv``
     - four-phase handshake on ``clk_reg``, with an abandoned access for the
       register-port reset
   * - register-block checker
     - ``tb/rov_error_check.sv``
     - bound into ``rov_regs`` in the RTL runs, checks that an ``ERROR`` bit
       set in the cycle of a write that clears it stays set

The model works at transaction level on port transfers. Because each engine
owns its slots, the tickets of a slot follow the engine's order of quads to
that bank, so the model predicts every ticket when its quad is accepted. It
checks the tickets, bank and slot of every ticket, that every wave grant comes
after eight entries and while each covered pixel's serve count equals its
ticket, that no release or entry is lost, that every dropped release or
entry sets the bank's error bit, and that every release or entry request
whose bank field is 6 or 7 sets ``ERROR[17]`` or ``ERROR[18]``. A quad is
known not to have parked when its slot is held by its own tile below 15 quads
(or has been free for 8 cycles) and its engine has no possibly parked quad in
that bank. Each such ticket must
arrive exactly 48 cycles after its quad, counted from the edge that takes the
quad to the edge that raises ``tkt_valid``, if ``tkt_ready`` stayed high. Any
other ticket must not be early.

After every reset each control output (the valid, ready and ack outputs) must
be 0 or 1. Every ready must be low from the second edge after ``rst_core_n``
falls until at least 128 cycles after it rises, and no ticket or grant may be
offered in that time. ``cfg_ack`` must be low from the second ``clk_reg`` edge of every
register-port reset after power-on, and in the cycle after it. The power-on
reset is left out, because it has no falling edge and the synchronizer clears
only at the first clock edge. At the end of every run the traffic must drain, and
``STATUS`` must show all banks idle and the core ready, and ``ERROR`` must hold
exactly the expected bits under the mask of its defined bits (0x00073F3F). A
watchdog stops a run that exceeds 200,000 core cycles.

The bench prints ``BENCH PASS`` as its last line when every check held. The
plusarg ``+inject_error`` corrupts one expected ticket, and the run must then
print ``BENCH FAIL``. ``scripts/run_bench.sh`` builds the bench with Verilator
and runs every entry below. A comma-separated ``+test`` list runs its tests in
turn in one simulation, each followed by the end-of-run checks. The
``latency`` and ``interleave`` tests share one run in this way, because the
sign-off takes at most twelve runs. For the same reason the sign-off's list
runs ``hot_bank`` and ``bist_access`` after ``spread``, and ``reset_access``
after ``no_bank``, in one simulation each.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - plusargs
     - checks
   * - ``+test=workload``
     - Power virus. Every engine sends one fully covered quad per clock and
       every bank takes one quad, one entry and one release per clock, with
       engines spread over the banks by a rotation. Three held waves per engine
       keep 24 entries waiting in every bank's wait table, so every entry
       compares on every release. Prints ``FIGURE pixels_per_clock`` over a
       2,000-cycle steady window (at least 24) and ``FIGURE cycles``.
   * - ``+test=reset_core``
     - Two core resets in mid-traffic at different phases. Quads, releases and
       entries are dropped and engines flush. A quad, a release with nothing
       outstanding and an entry for an empty slot wait during the clearing and
       must be taken at the first ready edge. The release and entry are dropped
       with their error bits, the bits clear by W1C, and a normal wave is then
       granted on the same slot. A register read that meets the reset waits for
       the clearing.
   * - ``+test=reset_reg``
     - Register-port resets during random core traffic: while a request waits
       for its acknowledge, while the acknowledge is high and during a write of
       ``ERROR``. The first access after each reset must return ``ID``, and the
       core traffic is unaffected.
   * - ``+test=bist``
     - BIST passing, with every macro's reads and writes counted while it runs
       (640 reads, and 640 writes or 768 with the clearing), then traffic on
       a tile seen before BIST. Planted stuck-at
       faults in the serve macro of quadrant 1 of bank 2 and in the tag array
       of bank 5, each reported in exactly its fail-map bit (23 and 53). BIST
       refused with a granted wave holding tickets (``ERROR[16]``), with
       traffic going on. A quad sent at each cycle around the start request,
       from refusal to a clean run: either refused with the ticket returned,
       or run with the quad taken only after BIST ends.
   * - ``+test=stall``
     - Sixteen waves each with one quad on one pixel of one tile. The
       sixteenth quad finds 15 outstanding and must not return a ticket until
       a release; its ticket is late and correct, and the ticket values wrap
       past 15. Another engine streaming into the same bank loses at most 6
       cycles in 150. The same bound holds while each engine in turn has a
       quad parked on the first of its slots in its own bank, once behind 15
       outstanding quads of its tile and once behind another tile. Last,
       every engine holds fourteen waves in bank 3, which puts five or six
       outstanding quads on every slot of that bank, and the bank must drain
       to idle once they are released.
   * - ``+test=park``
     - A three-quad burst into a held slot (a new tile's quad, a quad of the
       next wave on the same pixel, a quad on another slot) with the holder's
       release at offsets -2 to +4 from the burst. The holder's last release at
       every offset from -6 to +6 around a lookup on the same slot. Two quads
       of one tile queued behind another tile's last quad, the second
       following the first within 3 cycles. Another engine streaming into the
       bank keeps one quad per clock in the 60 cycles after each burst; its
       stream is drained and restarted between offsets, because its own
       slots would otherwise fill to 15 outstanding quads and park.
   * - ``+test=wait_full``
     - One engine queues 48 waiting entries in one bank behind a held wave, so
       its entries stall, while another engine's passing entries in the same
       bank are granted within 40 cycles of their last entry. Then three waves
       of single-pixel quads wait behind a held wave in bank 4, placed so that
       one release satisfies up to four entries of one wave at once. The held
       quads are released one at a time, and every waiting wave must be
       granted. Last, the wait table of every bank ``b`` is filled to all 32
       entries, which ``+test=wait_fill`` also runs alone. Every engine holds
       a wave in the bank. Engine ``b`` sends 26 requests that wait behind
       it, a passing probe that needs the last shared entry and a 27th
       waiting request. Each other engine in turn sends a passing probe,
       which needs its reserved entry, and one waiting request, so the sixth
       engine's request fills the table. Every engine then offers eight spare
       requests. No release is sent meanwhile and few checks pass, so every
       lane takes a check in every cycle and the lane queues stay clear. While
       one engine sends, the others send no entry request. In every cycle in
       which an engine offers a request and the bank has a free entry for
       it, ``ent_ready`` of that engine must be high, with each request
       counted as held from the edge at which ``ent_`` takes it and a passing
       one until its wave's grant. Each probe must be granted within 40
       cycles of its request, no spare request may get in, and every
       ``ent_ready`` must be low once the table is full. The held waves are
       then released, and every wave must be granted.
   * - ``+test=latency,interleave``
     - ``latency``: release to wave grant at most 12 cycles for eight
       uncontended cases over all banks and quadrants. All six engines offer a
       quad to one bank in the same cycle, 32 times, and every ticket returns
       at exactly 48. A fully covered tile parks its sixteenth quad while
       quads to other banks keep exact latency. Two engines run waves over two
       banks on the same pixels. ``interleave``: two engines alternate new
       tiles on reused slots of one bank, and one engine sends a new tile's
       quads back to back. The bank takes one quad per clock and every ticket
       returns at exactly 48.
   * - ``+test=random +seed=1``
     - Random waves from all engines with gaps, grant backpressure, release
       delays and slot conflicts in one bank, then a phase with heavy ticket
       and grant backpressure.
   * - ``+test=random +seed=2``
     - As above, with slot conflicts in four banks.
   * - ``+test=spread``
     - Directed stress spread over every bank, engine and crossbar input.
       The engines take turns, in order, to park a quad of a new tile in
       every bank, and no such quad may return its ticket before the holding
       tile's release. Every engine holds ``gnt_ready`` low while five of its
       waves complete, must offer a grant meanwhile, and has every wave
       granted once ``gnt_ready`` rises. In every bank and quadrant, 32 entry
       requests and 32 releases want one lane at once, and at least 16
       releases must be taken while the entries go in, since the two take
       turns. In eight rounds, each engine in turn sends four quads of a new
       tile to a held slot in every bank and frees them together while the
       other engines stream quads over all banks. Then, in 24 rounds, two
       neighbouring engines or three engines two apart each hold a quad in
       every bank, park two quads of another tile behind it in every bank,
       sent back to back so that two park-queue entries of each engine fill,
       and release the holders together or two cycles apart, so that every
       bank returns tickets for several engines at once and every engine's
       output is offered tickets by all six banks. No parked quad may return
       its ticket before its holder's release. Then, in 66 rounds, one
       engine parks two quads in each bank but bank 3 and releases their
       holders together, so that five banks return a burst of its tickets,
       and from -2 to 8 cycles after the release it sends eight quads to
       bank 3 while another engine sends one quad there from a further -1
       to 4 cycles. Bank 3's ticket queue then holds tickets for a busy
       output on both sides of the other engine's ticket, and every ticket
       must come back with its own tag and, unless it parked, at exactly
       48. Then for 3,000 cycles every engine offers a quad in every cycle,
       each to a bank and slot drawn at random, and every ticket that the
       model knows did not park must arrive at exactly 48. Last, three tiles
       in turn take every slot of every engine in every bank, each after the
       previous tile's last release.
   * - ``+test=no_bank``
     - Releases and entry requests whose bank field is 6 or 7, in the parts
       that the next section lists.
   * - ``+test=hot_bank``
     - Sustained load on one bank. For 4,000 cycles every engine offers a quad
       in every cycle, with ``tkt_ready`` and ``gnt_ready`` high. Even waves
       send their first four quads to bank 3 and odd waves their last four,
       so every engine sends runs of eight quads to bank 3 and eight to the
       other five banks, and bank 3 must take a quad in at least 85% of the
       cycles after the first 200. Engines 4 and 5 keep their bank 3 quads on
       one slot, which fills to 15 outstanding quads, and engine 5 moves that
       slot to another tile every eight waves, so their quads park and their
       heads retry. Every ticket that the model knows did not park must
       arrive at exactly 48 cycles, and at least 4,000 tickets are checked
       so.
   * - ``+test=reset_access``
     - A core reset against a register access. The reset falls 0 to 40 core
       cycles after ``cfg_req`` rises and lasts four core cycles or 1.5 ns.
       The access is a read of ``STATUS`` while a granted wave keeps bank 3
       busy, or a write of 1 to ``BIST_CTRL[0]`` on the idle unit. An access
       acknowledged before the reset falls must return the value from before
       it (``STATUS`` 0x137). Any other must be acknowledged after the
       clearing, at least 128 cycles after the reset ends and after the
       readies rise where they rise before BIST, and a read must return
       0x13F. The start must then run, with ``STATUS[9]`` seen and
       ``ERROR[16]`` clear. At every fourth offset BIST is followed until it
       passes, and at the others it is abandoned by another core reset. Each
       sweep must reach both sides of the acknowledge. The parts
       ``reset_access_read`` and ``reset_access_bist`` can also be run
       alone, and pass alone only if they check a grant.
   * - ``+test=bist_access``
     - Register access while BIST runs. A read of ``STATUS`` 300 cycles into
       BIST must return ``STATUS[9]`` set and ``STATUS[8]`` clear, and take at
       most one register and one core period longer than a read of the idle
       unit. A second start 300 cycles into BIST must set ``ERROR[16]`` while
       ``STATUS[9]`` stays set, and the macros must see the reads and writes
       of one BIST. In 16 more BIST runs, ``STATUS`` is read repeatedly until
       a ``cfg_req`` rises 64 core cycles after the readies fall, and no read
       may return ``STATUS[9]`` with ``STATUS[8]``. The first six runs reset
       the register port once the readies have fallen, so that the first read
       can follow them by 17 core cycles instead of 30. Because
       ``cfg_req`` rises only at register clock edges, 4.5 core cycles apart,
       the reads reach 11 of the offsets from 17 to 63. The parts
       ``bist_access_read``, ``bist_access_start`` and ``bist_access_sweep``
       can also be run alone, and pass alone only if they check a grant.

Requests that name no bank
--------------------------

A release or an entry request whose bank field is 6 or 7 is taken at its
port and dropped, and sets ``ERROR[17]`` or ``ERROR[18]`` (the Bigeye-ROV
specification, Errors). The model sets its expected bit at the port transfer,
so such a request in any run is checked at the end of the run.
``+test=no_bank`` runs the parts below in turn. A part can also be run alone
by its name, and passes alone only if it checks a grant, as every run must.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - part
     - checks
   * - ``no_bank_ports``
     - Every engine sends a release and an entry request naming bank 6 and
       bank 7, once with the reserved bits clear and once with them set
       (entry bit 39, release bits 31:18). Each must set exactly its own bit,
       and a W1C write of that bit must clear it. A release and an entry
       request of every engine for empty slots in banks 0 to 5 must set
       exactly ``ERROR[5:0]`` and ``ERROR[13:8]``, and a wave in bank 5 must
       set nothing.
   * - ``no_bank_writes``
     - Both bits and ``ERROR[3]`` are set in one cycle by three engines. A
       write of 0 leaves all three, and a write of 1 to ``ERROR[17]`` or
       ``ERROR[18]`` clears only that bit. Both bits are set again by one
       engine in one cycle, a write of 1 to every other bit leaves them, and a
       write of 1 to both clears them.
   * - ``no_bank_read``
     - For each bit, eight reads whose ``cfg_req`` rises 2 to 3 core cycles
       after the transfer, the phase stepped through the core period, must
       return the bit set. The closest must be within 2.03 core cycles of the
       transfer.
   * - ``no_bank_sweep``
     - A release and an entry request at every offset from 6 cycles before to
       10 cycles after R, the first core edge that samples ``cfg_req`` of a
       write of 1 to both bits, and at the acknowledge (the first core edge
       that samples ``cfg_ack``) and 2 cycles after it. Every trial starts at
       one phase of the two clocks, so the write is performed at one offset
       from R. A bit of a transfer 4 or more cycles before R must be cleared,
       a bit of a transfer at or after the acknowledge must stay set, and no
       bit may be cleared for a transfer later than one whose bit stayed set.
       With the checker bound, at least one trial of each bit must fall in
       the cycle of the write.
   * - ``no_bank_resets``
     - Both bits survive a register-port reset, read in the first register
       cycle after it. A read that meets a core reset returns them cleared. A
       release and an entry request queued during the clearing are taken at
       the first ready edge and set both bits.
   * - ``no_bank_traffic``
     - Every engine mixes requests naming bank 6 or 7 into 2,000 cycles of
       random traffic. Each copies the slot, position, coverage and tickets of
       one of the engine's own quads, with reserved bits set at random. The
       model's checks run throughout, and at least 500 tickets must be
       checked at exactly 48. Both bits survive a register-port reset in
       mid-traffic. Release to wave grant stays within 12 cycles in eight
       uncontended cases while the other engines send such a request on every
       cycle and the releasing engine sends one just before its release. A
       core reset in mid-traffic clears both bits.

The register-block checker sees only the ports of ``rov_regs``. It keeps the
bits that the bank, BIST and no-bank events set, and applies a clearing write
at the edge before ``access_acknowledge`` is first sampled high, where a bit
set in the same cycle stays. Every read of ``ERROR`` must return each bit
kept from its request to its acknowledge. A block raises its acknowledge no
earlier than it performs the access, so a correct block never fails the
check. A bit set between an earlier write edge and that one is not required,
which weakens the check for a block that acknowledges later. The checker is
compiled only by ``scripts/run_bench.sh``, because the sign-off also runs the
design file's bench list on netlists. It failed on a copy of ``rov_regs``
wrapped to drop a no-bank event in the cycle of a write of its bit, two
cycles after the request first reaches the block, where the sweep's trial in
that cycle read the bit cleared.

Design review cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - case
     - covered by
   * - R1
     - Rule E1 asserted by the agents on every tile; ``latency`` (two engines,
       waves over two banks on shared pixels) and both ``random`` runs.
   * - R2
     - Rule E3 asserted; ``wait_full``.
   * - R3
     - Ticket latency checked on every ticket the model knows did not park;
       ``latency`` (fully covered tile, then other banks) and ``stall``.
   * - R4
     - ``interleave``.
   * - R5
     - ``workload`` (``FIGURE pixels_per_clock`` at least 24 with quadrants
       spread over all four lanes).
   * - R6
     - Rule E4 asserted by the agents on every wave.
   * - R7
     - ``park`` (holder's last release at offsets -6 to +6 around the lookup).
   * - R8
     - ``park`` (three-quad burst with a release between decisions, ticket
       order, no loss, another engine's rate).
   * - R9
     - ``reset_core``.
   * - R10
     - ``bist`` (refusal with tickets held, traffic on a tile seen before
       BIST).
   * - R11
     - ``workload`` (24 waiting entries per bank compare on every release).
   * - R12
     - Not a bench case: the floorplan check and the pin placement run.
   * - C1, two quads of one wave on one pixel
     - Rule E5 asserted by the agents on every wave.
   * - C2, one engine interleaving two waves' quads
     - Rule E2 asserted by the agents on every quad.
   * - C3, BIST start with a quad on its way to a bank
     - ``bist`` (quad at every cycle around the start request).
   * - C4, quads queued behind a parked quad of their own tile
     - ``park`` (two queued quads of one tile, the second within 3 cycles of
       the first).
   * - C5, the monitor's supply opening in the power mesh
     - Not a bench case: covered by the layout flow.
   * - C6, crossbar contention and ticket latency
     - ``latency`` (six engines to one bank in one cycle, every ticket exactly
       48); ``spread`` (ticket bursts from every bank to one engine).

Netlist and reset checks
------------------------

Four checks of their own cover what the testbench does not. Each has a make
target in ``scripts/checks.mk`` and a companion target ending in ``-fails``
that runs it on a spoiled input from ``tests/cases`` and must see it fail. A
check that cannot run (a missing file or tool, a crash or a time-out) fails.
Results go to ``build/checks``.

.. list-table::
   :header-rows: 1

   * - target
     - what is checked
     - spoiled input
   * - ``check-scan-bank``, ``check-scan-top``, ``check-scan-top-placed``
     - With ``scan_en`` high (and ``scan_mode`` at the top), a pseudo-random
       pattern is shifted through every chain of the final (or placed)
       netlist in the four-state simulator, with the kit's RVT cell models.
       Each chain must return the pattern after exactly as many cycles as the
       chain list of scan stitching names flops, inverted when that number is
       odd, since SDFH drives only QN. The top's chains 0 to 23 run through
       the banks' netlists. On a failure the bench measures length and
       polarity.
     - one flop of bank chain 1 bypassed
   * - ``check-reset``
     - ``rov_top``'s RTL starts with every register, memory and both resets
       unknown. Both resets are asserted for 12 register clocks and released,
       and for 400 core cycles with all inputs at rest every ``*_valid``,
       ``*_ready`` and ``cfg_ack`` must be 0 or 1.
     - ``cfg_ack`` without its reset
   * - ``check-bist``, ``check-bist-top``
     - The testbench's ``+test=bist`` run on the bank's final netlist inside
       the top's RTL, or on the top's final netlist with the banks' netlists,
       with the kit's cell models and the macro models.
     - bit 13 of the write data of bank macro ``u_serve_counter1`` tied low
   * - ``check-equiv-bank``, ``check-equiv-top``
     - The bank's netlist after global placement and scan stitching, written
       from ``5_placed.odb``, and the top's final netlist are each proved
       equal to their RTL with ``scan_en`` held low and ``scan_out`` left out.
       The top's proof takes both clocks and both resets, and compares the six
       banks at their pins. Synthesis is run again to write its inner stages
       as hints for the proof, and its netlist must match the flow's byte for
       byte. An undecided proof fails.
     - one AND gate turned into an OR gate

Flat timing
-----------

``make flat-timing`` times the top's final netlist with the six banks'
netlists, each with its own extracted parasitics, in both modes at SS and FF,
with the top's SDC of the mode (``scripts/flat_timing.tcl``). It fails on a
negative setup slack at SS, a negative hold slack at either corner, and any
endpoint that the timer leaves unconstrained. In shift mode the case on
``scan_en`` is moved from the port to the scan flops' SE pins, because the
timer passes no clock edge through an ICG whose SE is held at 1. The clock
gates' own SE pins are then the only endpoints allowed to stay untimed.

``make flat-timing-fails`` runs the check in functional mode at SS on three
spoiled inputs, and each must fail for its own reason: a bank folder without
its netlist, constraints from ``tests/cases`` with 40 ps more setup and 30 ps
more hold uncertainty on the core clock, which the unit misses in both
slacks, and the committed constraints with the grant outputs' delays deleted
by a script from ``tests/cases``, which leaves those ports unconstrained while
both slacks stay positive. The timer does not list an output whose delay was
set and then removed by ``unset_output_delay``, so the check would miss one
removed in that way. ``make signoff`` runs the target after the check
itself. The check's failure on the shift mode without the move of the case,
which left 27,036 scan inputs untimed, is recorded in run F1.

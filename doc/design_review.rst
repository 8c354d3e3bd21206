Design review
=============

The plan was reviewed before design work, from the Bigeye-ROV requirements
and the plan alone, by working concrete cases through it. A second reading of the plan later raised cases 1 to 6. Every row below
records the failing case, its severity, the fix that the specification now
carries (or the reason for none) and the test or run that covers it. Test
names are runs of the top-level testbench (``+test=NAME``) and are described in
the test plan.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two engines take tickets on two pixels in opposite orders, and each
       wave waits for the other's release.
     - high
     - Engine rule E1: a tile is rasterized by one engine only.
     - message model with E1 dropped; bench asserts E1; ``+test=latency``
   * - R2
     - Younger waves fill the wait table, and the next failing entry blocks
       the bank's entry input while older passing entries wait behind it.
     - high
     - Engine rule E3 (entries in wave order) and one reserved wait-table
       entry per engine; an engine's entry is taken only while an entry is
       free for it.
     - message model with E3 or the reserved entry dropped;
       ``+test=wait_full``
   * - R3
     - An in-order ticket buffer holds a free quad's ticket behind a parked
       quad for hundreds of cycles.
     - high
     - No reorder buffer: tickets carry a 6-bit sequence tag and return after
       exactly L = 48 cycles unless their quad parked.
     - latency assertion on every ticket; ``+test=latency``, ``+test=stall``
   * - R4
     - Two engines interleave new tiles on reused slots of one bank, and a tag
       write plus a tag read cost two port cycles per tile.
     - high
     - Each quad uses the tag port once: a free slot is written without a
       read, a valid slot is read and never written, and a lookup behind an
       in-flight write takes the new tag.
     - ``+test=interleave``
   * - R5
     - A release and an entry that want one quadrant block the bank's entry
       input, and acquisition settles near 20 pixels per clock.
     - medium
     - A two-entry queue per lane; a release and an entry on one lane take
       turns.
     - ``+test=workload`` (``FIGURE pixels_per_clock`` at least 24);
       pipeline model
   * - R6
     - A wave's last quad lands on a tile that shares bank and slot with the
       wave's other tile, and parks behind its own wave.
     - high
     - Both hashes are published, engine rule E4 forbids such a wave, and
       each engine owns 21 slots in every bank.
     - message model with E4 dropped; bench asserts E4
   * - R7
     - A quad parks in the cycle in which the holder's last release takes the
       count to zero, and then waits for a fall that never comes.
     - high
     - The park-queue head retries on a level judged every cycle after that
       cycle's release.
     - ``+test=park`` (releases at offsets -6 to +6 around the lookup);
       pipeline model
   * - R8
     - Quads that pass the select before a park decision is known overflow a
       one-entry park register, or take tickets out of order.
     - high
     - A three-entry park queue per engine per bank; the select skips an
       engine with a parked quad.
     - ``+test=park`` (three-quad burst with a release between decisions)
   * - R9
     - A core reset alone in mid-traffic leaves stale releases and entries
       that corrupt counts or hold a table entry.
     - high
     - A core reset drops every ticket (engine rule E7); a bank drops a
       release or entry for an invalid or empty slot and sets a sticky error
       bit.
     - ``+test=reset_core``
   * - R10
     - BIST started with tickets held zeroes the counters under a non-zero
       count, and leaves pattern data in the tag array.
     - high
     - BIST starts only with the unit empty, else it is refused with an error
       bit; it ends with the core-reset clearing.
     - ``+test=bist``; BIST on the final netlist
   * - R11
     - The release crossbar moves one release per bank per clock, and a
       release compares only entries of its own slot.
     - medium
     - Partly taken: every wait-table entry has its own comparator and
       compares on every release. Per-lane release inputs were not taken,
       because the requirements fix a 6 x 6 crossbar per interface.
     - ``+test=workload``; the power run's per-instance report
   * - R12
     - About 645 west-edge pins do not fit in the spine's 60 um on M4 alone.
     - medium
     - Top pins on M4 and M6 within the spine's span; the spine height is the
       larger of the pin and the track counts.
     - floorplan check in CI
   * - 1
     - Two quads of one wave cover one pixel; the second waits for the
       first's release, which needs the wave's grant.
     - high
     - Engine rule E5.
     - message model with E5 dropped; bench asserts E5
   * - 2
     - One engine interleaves the quads of two waves and gives them opposite
       ticket orders on two pixels.
     - high
     - Engine rule E2, and entry order defined by ingress order (E3).
     - message model with E2 dropped; bench asserts E2
   * - 3
     - BIST starts while an accepted quad is still on its way to a bank, and
       the quad is lost.
     - high
     - A start request first lowers every ready, waits for the pipelines to
       drain, and also requires every engine to have no quad without a
       returned ticket and an empty ticket store.
     - ``+test=bist`` (a quad at every cycle around the start request)
   * - 4
     - A quad queued behind a parked quad of its own tile keeps a stale "held
       by another tile" result after the parked quad takes the slot.
     - high
     - When a queued quad allocates a slot, every queued quad of that slot is
       compared with the new tile; the retry's tag write takes a port cycle
       from new lookups.
     - ``+test=park``; pipeline model
   * - 5
     - The unit's M8 and M9 meshes cover the monitor's bump and leave its
       supply no way down.
     - high
     - The M8/M9 meshes are opened under the monitor's bump site and the
       straps end around it; IR analysis runs with the opening.
     - top power-grid script; IR report of the top
   * - 6
     - Crossbar contention makes tickets of quads that did not park return
       after L to L+5 cycles.
     - high
     - Each engine's ticket store offers a ticket at exactly L after
       acceptance, with on-time tickets ahead of late ones; L is sized for
       the worst crossbar wait. Each crossbar queue offers its oldest entry
       for every destination in every cycle, whatever the readies did, so a
       destination's rotating select never passes over a waiting entry.
     - ``+test=latency`` (six engines to one bank in one cycle);
       ``+test=hot_bank`` (every engine at full rate, half of each wave to
       one bank); latency assertion on every ticket
   * - 7
     - A core reset arrives after the core performed a register access and
       before ``cfg_ack``. The acknowledge, cut short by the reset, still
       reaches the register port, which takes read data that the reset has
       cleared and ends the handshake, so the access is never performed
       after the clearing.
     - high
     - The register port sees the core reset through its own synchronizer on
       ``clk_reg`` and takes an acknowledge only if that copy was released
       at that edge and the two before it. The request stays up and the core
       performs the access again after its clearing.
     - ``+test=reset_access`` (a core reset at every core cycle around the
       perform of a ``STATUS`` read and of a BIST start)
   * - 8
     - Register accesses wait for the end of BIST, so ``STATUS[9]`` is never
       read set and a second start runs a second BIST instead of being
       refused. ``STATUS[8]`` reads set in the first cycles of BIST.
     - medium
     - An access waits only for the clearing after a core reset, and
       ``STATUS[8]`` is clear while BIST runs.
     - ``+test=bist_access`` (a read and a second start during BIST, and
       reads around its start)

Requests that name no bank
--------------------------

``ERROR[17]`` is set by a release and ``ERROR[18]`` by an entry request whose
bank field is 6 or 7. The bench run ``+test=no_bank`` runs the parts
``no_bank_ports``, ``no_bank_writes``, ``no_bank_read``, ``no_bank_sweep``,
``no_bank_resets`` and ``no_bank_traffic``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - A request naming bank 6 or 7 is taken in the cycle in which a write
       clears its bit, and the clearing write wins.
     - medium
     - The set is written after the clear, so a bit set in the cycle of a
       write that clears it stays set, as for every ``ERROR`` bit.
     - the checker bound into ``rov_regs`` in every RTL run;
       ``no_bank_sweep``; ``make check-bench-checker-fails`` (clear-wins
       copy caught)
   * - N2
     - A request naming bank 6 or 7 meets a BIST start or a core reset, and
       sets a bit after the reset or while BIST runs.
     - low
     - The bit is set only by a transfer, which needs ``ent_ready`` or
       ``rel_ready`` high; the readies are low from the first edge of a
       core reset and throughout BIST, and the core reset clears the bits.
     - ``no_bank_resets``; ``no_bank_traffic`` (core reset in mid-traffic).
       No run holds such a request at the port across a BIST start.
   * - N3
     - A bank field of 6 or 7 with reserved bits set (entry bit 39, release
       bits 31:18) is not recognised.
     - low
     - Only the bank field is decoded; the reserved bits are not read.
     - ``no_bank_ports`` (with and without reserved bits)
   * - N4
     - Synthesis removes the register port's write-data registers for bits
       that no register reads, so a write of 1 to ``ERROR[18:17]`` would not
       reach the register block if nothing read those bits.
     - high
     - The W1C of ``ERROR[18:17]`` reads write-data bits 17 and 18, which
       keeps both stages of the register port for them, as scan flops in
       the register clock's chain.
     - ``no_bank_writes`` on the RTL and in sign-off's gate-level runs;
       equivalence of the final netlist with the RTL; scan shift through the
       register clock's chain

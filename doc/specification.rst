Bigeye-ROV specification
========================

Bigeye-ROV is the rasterizer-ordered view unit of a desktop GPU. It orders
pixel accesses between the GPU's six shader engines. A fragment quad takes a
4-bit ticket for each covered pixel when it is rasterized, and its wave enters
its critical section only when the serve count of every covered pixel has
reached that pixel's ticket. A release advances the serve counts and wakes the
next waiter.

The unit is six identical bank partitions (``rov_bank``, hardened once and
placed six times) and a top level (``rov_top``) that holds the crossbars, the
wave-gather table, memory BIST control and the register port. It is built in
ASAP7 and signed off at the SS corner (0.63 V, 100 C), with hold also checked
at FF.

Requirements are cited from the Bigeye-ROV requirements by section.

Operation
---------

Screen tiles are 8x8 pixels. A tile is split into four 4x4 quadrants, and a
quadrant into four 2x2 quads. Each bank owns the tiles that hash to it, and
holds them in 128 tile slots. For every slot and quadrant, a bank keeps sixteen
4-bit issue counters and sixteen 4-bit serve counters, one of each per pixel.

1. An engine sends a quad on quad ingress. The unit computes the quad's bank and
   slot, and the bank looks the slot up. The ticket of each covered pixel is
   the pixel's issue count before this quad, and the issue count of each
   covered pixel is incremented. The ticket return port gives the four
   tickets, the bank and the slot back to the engine.
2. Before a wave's critical section, the engine sends one entry request per
   quad, with the tickets it was given. The bank compares each covered pixel's
   serve count with its ticket. A quad whose every covered pixel is equal holds
   a grant at once. Any other quad waits in the bank's wait table.
3. The wave-gather table counts the grants of each wave. When all eight quads
   of a wave hold grants, the wave is granted on the wave grant port.
4. After its critical section, the engine releases each of the wave's eight
   quads. A release increments the serve count of each covered pixel. Every
   waiting entry compares its tickets with the new counts, and one satisfied
   entry is woken in the same cycle.

A slot with 15 outstanding quads (accepted and not yet released) takes no new
quad, so no pixel has more than 15 tickets outstanding and the 4-bit
comparison is never ambiguous.

Peak rate is one quad acquired per bank per clock, which is 6 quads or 24
pixels per clock for the unit, and at the same time one release and one entry
check per bank per clock (the Bigeye-ROV requirements, Function). A release
and an entry check that meet in one quadrant take turns, so with quadrants
drawn at random a bank sustains about 7/8 of a release per clock while it also
takes an entry every clock. A stream of one quad per clock into one bank then
keeps pace only until its slots reach 15 outstanding quads, after which its
quads park in turn.

Engine rules
------------

The unit orders the quads of one pixel by their acceptance into the pixel's
bank. That order is the API order, and no deadlock can arise, only if every
engine keeps these rules. The message model shows a deadlock or a lost order
for each rule that is dropped.

.. list-table::
   :header-rows: 1
   :widths: 5 60 35

   * - rule
     - the engine must
     - reason
   * - E1
     - rasterize every screen tile on one engine only (the GPU's screen-space
       partition)
     - all quads of a pixel then arrive in one engine's order; since the slot
       hash contains the engine, a pixel sent by two engines would get two
       slots and no order at all
   * - E2
     - send all eight quads of a wave on quad ingress before any quad of its
       next wave
     - two waves with interleaved quads could otherwise take tickets in
       opposite orders on two pixels
   * - E3
     - send the entry requests of its waves in the order in which the waves
       were sent on quad ingress
     - the oldest waiter of a pixel then always reaches its bank first
   * - E4
     - put no two tiles that share a bank and a slot into one wave
     - a quad could otherwise park behind a slot that only its own wave's
       release frees
   * - E5
     - put no two quads that cover the same pixel into one wave
     - the second quad would wait for the first quad's release, which comes
       only after the wave is granted
   * - E6
     - send exactly eight quads per wave, one entry request for each once all
       eight tickets have returned, and one release for each quad after the
       wave's grant
     - the gather table reports a wave at its eighth grant
   * - E7
     - after a core reset, discard every quad without a returned ticket and
       every ticket returned before the reset, and send no entry or release
       for them
     - a core reset clears every count

The unit itself keeps three more rules. Each engine owns a disjoint set of 21
slots in every bank, so a slot wait never involves another engine's waves. One
engine's full share of the wait table never stops another engine's entry
requests, because each engine has one reserved wait-table entry; this bounds
how long one engine's entries wait behind another's, since deadlock freedom
already follows from E1 to E3 and the disjoint slots. The unit keeps each engine's quads, and each engine's entry requests, in
order toward each bank. An item for one bank may pass a waiting item of the
same engine for another bank. Rule E3 needs only the order within a bank,
because all quads of a pixel lie in one bank and an engine always has its
reserved wait-table entry there.

Hashes
------

The bank and the slot of a tile follow from the tile coordinates ``x`` and
``y`` and the engine ``e`` that sent the quad:

.. list-table::
   :header-rows: 1

   * - field
     - hash
   * - bank
     - ``(x + y) mod 6``
   * - slot
     - ``21 * e + ((x + 17 * y) mod 21)``

Slots 126 and 127 are never used. Because 64 mod 21 = 1 and 64 mod 3 = 1, both
hashes can be taken from the sum's 6-bit digits, without a divider.

Fields
------

Each interface has six copies, one per engine, packed into vectors: engine
``e`` owns bits ``[e*W +: W]``. Reserved input bits must be zero and are
ignored. Reserved output bits are zero.

Quad ingress, ``qin_data`` (48 bits per engine):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 4:0
     - wave slot, not used by the unit (the entry request carries it)
   * - 8:5
     - coverage, bit ``j`` for pixel ``j`` of the quad. Coverage 0 is
       allowed: the quad takes no ticket and counts as outstanding in its
       slot until it is released.
   * - 12:9
     - position in the tile: ``[12:11]`` quadrant, ``[10:9]`` quad in the quadrant
   * - 29:13
     - tile y (17 bits)
   * - 47:30
     - tile x (18 bits)

Ticket return, ``tkt_data`` (32 bits per engine):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - tickets, pixel ``j`` in ``[4j+3:4j]``; zero for an uncovered pixel
   * - 18:16
     - bank
   * - 25:19
     - slot
   * - 31:26
     - sequence tag of the quad

Entry request, ``ent_data`` (40 bits per engine):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - tickets, as returned
   * - 19:16
     - coverage
   * - 23:20
     - position
   * - 30:24
     - slot
   * - 33:31
     - bank
   * - 38:34
     - wave slot
   * - 39
     - reserved

Release, ``rel_data`` (32 bits per engine):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - coverage
   * - 7:4
     - position
   * - 14:8
     - slot
   * - 17:15
     - bank
   * - 31:18
     - reserved

Wave grant, ``gnt_data`` (12 bits per engine): ``[4:0]`` wave slot,
``[11:5]`` reserved. An engine may reuse a wave slot once it has taken that
slot's wave grant.

Pixel numbering. A quadrant index ``q`` has ``q[0]`` for the x half (0 for
columns 0 to 3) and ``q[1]`` for the y half. A quad index ``p`` in its quadrant
has ``p[0]`` for x and ``p[1]`` for y. Pixel ``j = 2*dy + dx`` of the quad lies
at column ``px = 2*p[0] + dx`` and row ``py = 2*p[1] + dy`` of the quadrant,
and its counter is counter ``c = 4*py + px``, bits ``[4c+3:4c]`` of the
quadrant's 64-bit row.

Sequence tags and ticket latency
--------------------------------

Each engine's accepted quads are numbered 0, 1, 2 and so on modulo 64, the
first after a core reset being 0. Numbering goes on across BIST. A ticket carries its quad's number, so the
engine matches tickets to quads by tag.

Every ticket is offered on ``tkt_valid`` exactly L = 48 core cycles after its
quad was accepted on ``qin_`` (counted from the edge that takes the quad to the
edge that raises ``tkt_valid``), and never earlier, provided ``tkt_ready`` was
high at every edge after the one that took the quad, up to the one that raises
``tkt_valid``. Waiting for other engines' quads at a bank never makes a
ticket late, because L covers the longest such wait. The exceptions are:

* a quad that parks in its bank;
* a quad that reaches a bank while its engine has a parked quad there (it
  queues behind the parked quad);
* a quad that waits in its engine's ingress queue behind a quad of the same
  engine for a bank that holds a parked quad of that engine.

Their tickets are offered when they are ready, as soon as the ticket port is
free. A ticket due at L always takes the port before a late one, and a ticket
held back only by ``tkt_ready`` is late. The order among late tickets of one
engine is free.

A quad that looks up its slot in the cycle in which a release clears the
slot's condition may park or not. Its tickets are the same either way.

While ``tkt_ready`` is low, tickets wait in a per-engine store indexed by the
sequence tag. ``qin_ready`` of an engine falls while that engine has 63
accepted quads whose tickets have not left the port, so the store never
overflows. Because late tickets leave out of order, it also falls while the
ticket of the next sequence tag has not left, so that no tag is reused while
it is outstanding, and while the engine's ingress queue is full.

Interfaces
----------

All interfaces but the register port are valid/ready on ``clk_core``. A
transfer happens at a rising edge where ``valid`` and ``ready`` are both high.
Every ``ready`` is driven by a register and never depends on ``valid`` in the
same cycle. Once ``valid`` is raised, it stays high and data holds until the
transfer, on inputs (the engine's duty) and on ``tkt_valid`` and
``gnt_valid`` alike.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - direction
     - bits per engine
     - die edge
     - port budget
   * - quad ingress
     - ``qin_valid[5:0]``, ``qin_ready[5:0]``, ``qin_data[287:0]``
     - in
     - 48
     - west
     - 610 ps
   * - ticket return
     - ``tkt_valid[5:0]``, ``tkt_ready[5:0]``, ``tkt_data[191:0]``
     - out
     - 32
     - west
     - 500 ps
   * - entry request
     - ``ent_valid[5:0]``, ``ent_ready[5:0]``, ``ent_data[239:0]``
     - in
     - 40
     - east
     - 555 ps
   * - release
     - ``rel_valid[5:0]``, ``rel_ready[5:0]``, ``rel_data[191:0]``
     - in
     - 32
     - east
     - 555 ps
   * - wave grant
     - ``gnt_valid[5:0]``, ``gnt_ready[5:0]``, ``gnt_data[71:0]``
     - out
     - 12
     - east
     - 445 ps
   * - register port
     - ``cfg_req``, ``cfg_ack``, ``cfg_we``, ``cfg_addr[11:0]``,
       ``cfg_wdata[31:0]``, ``cfg_rdata[31:0]``
     - both
     -
     - west
     - 2.0 ns on ``clk_reg``

Clocks, resets and scan pins (``clk_core``, ``clk_reg``, ``rst_core_n``,
``rst_reg_n``, ``scan_en``, ``scan_mode``, ``scan_in[27:0]``,
``scan_out[27:0]``) are on the west edge. The port budget is the external
input and output delay of every signal of the interface, its ``ready``
included, counted from the mean clock arrival at the port registers. Every
port is registered directly behind its pin, and no path runs combinationally
from an input to an output. External drive is ``BUFx2_ASAP7_75t_R`` and
external load 4 fF on every port.

Register port
~~~~~~~~~~~~~

The register port is a four-phase handshake on ``clk_reg``. The master drives
``cfg_addr``, ``cfg_we`` and ``cfg_wdata`` and then raises ``cfg_req``. The
unit performs the access in the core domain and raises ``cfg_ack``, with
``cfg_rdata`` valid for a read. The master then lowers ``cfg_req``, and the
unit lowers ``cfg_ack``. Address, write enable and write data must hold while
``cfg_req`` is high, and ``cfg_rdata`` holds while ``cfg_ack`` is high. A new
request may start once ``cfg_ack`` is low. Addresses are byte addresses of
32-bit registers; the two low bits are ignored. An unmapped address reads zero
and ignores writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x000
     - ``ID``
     - R
     - 0x524F5601
   * - 0x004
     - ``STATUS``
     - R
     - ``[5:0]`` bank idle, free from a BIST start request until the readies
       rise again; ``[8]`` core ready (every bank has finished clearing and
       BIST is not running); ``[9]`` BIST running, which rises when the start
       is accepted, after the drain and the check; ``[10]`` BIST done;
       ``[11]`` BIST passed
   * - 0x008
     - ``ERROR``
     - R/W1C
     - ``[5:0]`` a release dropped in bank ``b``; ``[13:8]`` an entry dropped
       in bank ``b``; ``[16]`` BIST start refused; ``[17]`` a release that
       named bank 6 or 7; ``[18]`` an entry request that named bank 6 or 7
   * - 0x010
     - ``BIST_CTRL``
     - W
     - writing 1 to ``[0]`` requests a BIST start
   * - 0x014
     - ``BIST_FAIL_LO``
     - R
     - fail map bits 31:0
   * - 0x018
     - ``BIST_FAIL_HI``
     - R
     - ``[21:0]`` fail map bits 53:32

Registers are in the core domain and are reset by the core reset only. After
it, ``STATUS`` reads 0x13F and every other register but ``ID`` reads zero.
Writes to read-only registers are ignored, and ``BIST_CTRL`` reads zero. An
``ERROR`` bit that is set in the cycle of a write that clears it stays set.

Fail map bit ``9*b + m`` belongs to macro ``m`` of bank ``b``: ``m`` 0 to 3 are
the issue-counter macros of quadrants 0 to 3, 4 to 7 the serve-counter macros
of quadrants 0 to 3, and 8 the tag array.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low. Each is asserted
asynchronously and released through a reset synchronizer of its own clock
domain. Functional registers use the synchronizer's output as a synchronous
reset. The register port also sees ``rst_core_n`` through a synchronizer on
``clk_reg``, and takes no acknowledge from the core until that copy has been
released for two ``clk_reg`` edges.

A core reset clears the banks, the crossbars, the ingress and the gather table.
Every outstanding ticket and every accepted quad without a returned ticket is
dropped (engine rule E7). Every ``*_ready`` stays low until each bank has
written zeros to all 128 rows of its eight counter macros and cleared its tag
valid bits. The ready signals rise together, with ``STATUS[8]``, between 130
and 144 core cycles after ``rst_core_n`` rises. From the first rising edge of
``clk_core`` at which ``rst_core_n`` is low, every ``*_ready``, ``tkt_valid``
and ``gnt_valid`` is low, and a transfer at that edge is dropped with
everything else.

A register-port reset abandons a pending access. An access that the core has
already taken is finished there and its acknowledge is discarded, and one that
the core has not yet taken is not performed. Either way the first request
after the reset starts a fresh handshake. From the first rising edge of
``clk_reg`` at which ``rst_reg_n`` is low, ``cfg_ack`` is low.

A register access that meets a core reset is held until the core has left
reset and finished clearing, and is then performed on the cleared registers.
If the core reset arrives after the core performed the access but before the
acknowledge, the access is performed a second time after the reset. Every
register write is idempotent, and a BIST start request repeated in this way is
refused or accepted by the rules below. A master that holds ``cfg_req`` high
across a register-port reset has made a new request, which is performed after
the reset. A register-port reset alone changes no register.

Errors
------

A bank drops a release or an entry request that names a slot whose valid bit
is clear or that has no outstanding quad, and sets its bit in ``ERROR``. A
read whose ``cfg_req`` rises at least 2 core cycles after the bank takes the
request returns the bit set. Once the request is its engine's oldest of its
kind for that bank, the bank takes it after at most five requests of the same
kind from other engines, in cycles in which its ready for the engine is high. An entry request can wait longer while its engine's share of
the bank's wait table is full, so no bound is given from the port. A
dropped entry request frees the wait-table entry that it reserved. A
count never falls below zero.

An entry request or a release whose bank field is 6 or 7 names no bank. It is
taken at the port and dropped, and sets ``ERROR[18]`` (an entry request) or
``ERROR[17]`` (a release), whatever the engine and the reserved bits. A bank
field of 0 to 5 sets neither bit. A read whose ``cfg_req`` rises at least 2
core cycles after the transfer returns the bit set.

A release or an entry request that names a slot
holding another engine's quads is not detected, and corrupts that engine's
order, so an engine must name only slots that were returned to it in tickets.

Memory BIST
-----------

Writing 1 to ``BIST_CTRL[0]`` requests a start. The top first lowers every
``*_ready`` for 56 core cycles of drain, which lets every accepted quad's
ticket leave (L = 48) and every pipeline drain, and then checks in the 57th
that every bank's outstanding counts are zero, its wait
table and park queues are empty, its pipelines are empty, the gather table is
empty, every engine has no accepted quad without a returned ticket and an empty
ticket store, and the crossbars are empty. If all hold, BIST runs. Otherwise
the start is refused, ``ERROR[16]`` is set, and the ready signals rise again.

BIST runs a March C- test on all 54 macros at once: ascending and descending
elements over the 128 rows with all-zero and all-one words, ending with a read
of zeros. Every ``*_ready`` stays low while it runs. At its end each bank runs
the core-reset clearing (counter rows, tag valid bits) before any ready rises.
Once the start is accepted, a macro is accessed only by the test and by the
clearing after it, so each macro is read 640 times, the tag array is written
640 times and each counter macro 768 times.
``STATUS[10]`` then holds the done flag, ``STATUS[11]`` the pass flag and the
fail map one bit per macro, until the next start request. A start request
while BIST runs is refused and sets ``ERROR[16]``, and BIST goes on. A core reset during BIST
abandons it, clears its status bits and the fail map, and runs the normal
clearing.

Bank partition
--------------

A bank takes at most one quad, one entry request and one release per clock.
Its inputs are registered at its pins and its outputs are driven by registers,
with two exceptions: ``ticket_ready`` and ``grant_ready`` enable the output
registers directly, so that a ticket and a grant can leave in every cycle, and
the next values of ``entry_ready`` and ``release_ready`` take the transfer at
the pins into account, so that entries keep their full rate. Its ports face
the spine.

.. list-table::
   :header-rows: 1

   * - path, no contention
     - cycles from the pin register to the output register
   * - quad to ticket
     - 4
   * - entry request to its grant, for a passing check
     - 3
   * - release to the grant of the entry it wakes
     - 4

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - meaning
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - synchronous reset from the top's synchronizer, active low
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``quad_valid``, ``quad_engine``, ``quad_seq``, ``quad_tile``,
       ``quad_slot``, ``quad_pos``, ``quad_cov``
     - in
     - 1, 3, 6, 35, 7, 4, 4
     - a quad (``quad_tile`` is ``{x, y}``)
   * - ``quad_ready``
     - out
     - 6
     - the bank takes a quad of engine ``e`` when ``quad_ready[e]``
   * - ``ticket_valid``, ``ticket_engine``, ``ticket_seq``, ``ticket_slot``,
       ``ticket_tickets``
     - out
     - 1, 3, 6, 7, 16
     - a ticket
   * - ``ticket_ready``
     - in
     - 1
     - the top takes the ticket
   * - ``entry_valid``, ``entry_engine``, ``entry_slot``, ``entry_pos``,
       ``entry_cov``, ``entry_tickets``, ``entry_wave``
     - in
     - 1, 3, 7, 4, 4, 16, 5
     - an entry request
   * - ``entry_ready``
     - out
     - 6
     - the bank takes an entry of engine ``e`` when ``entry_ready[e]``
   * - ``release_valid``, ``release_slot``, ``release_pos``, ``release_cov``
     - in
     - 1, 7, 4, 4
     - a release
   * - ``release_ready``
     - out
     - 1
     - the bank takes a release
   * - ``grant_valid``, ``grant_engine``, ``grant_wave``
     - out
     - 1, 3, 5
     - one quad grant
   * - ``grant_ready``
     - in
     - 1
     - the top takes the grant
   * - ``idle``
     - out
     - 1
     - outstanding counts zero, wait table, park queues and pipelines empty;
       free from a BIST start request until the readies rise again
   * - ``ready``
     - out
     - 1
     - clearing is done and BIST is not running. ``quad_ready``,
       ``entry_ready`` and ``release_ready`` are low while ``ready`` is low.
       ``ready`` rises 129 cycles after ``rst_core_n`` rises.
   * - ``error_release``, ``error_entry``
     - out
     - 1, 1
     - one-cycle pulse for each dropped release or entry request
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 9
     - done level until the next start, and the fail map

Tile-slot allocator
~~~~~~~~~~~~~~~~~~~

The tag array is one single-port ``fakeram7_128x64`` macro, one row per slot,
holding the tile ``{x, y}`` in bits 34:0. Per slot, a valid bit and a 4-bit
outstanding count are kept in registers. Lookup is direct-mapped, and each
quad uses the tag port exactly once:

* a slot whose valid bit is clear (count zero) is allocated by writing the
  quad's tile, without a read;
* a valid slot's tag is read and compared, and never written;
* a lookup of a slot whose tag write is still in flight takes the new tag.

A quad that finds its slot valid with another tile, or with 15 outstanding
quads, is parked in its engine's park queue in the bank (three entries per
engine). Once an engine has a parked quad, every later quad of that engine to
that bank joins the queue behind it, whatever its slot, and ``quad_ready`` of
that engine stays low until the queue is empty. The queue holds one entry for
the parked quad and one for each quad between the select and the park
decision. The head retries whenever its condition clears, judged every cycle
on the registered count, which includes every earlier cycle's release: a
count of zero for a slot held by another tile, below 15 for its own. Only the head keeps a condition. Every other queued quad makes its
lookup afresh when it becomes the head, so a quad queued behind one that has
just allocated its slot sees the new tile. A retry that allocates writes its tag through the tag port, which
then takes no new quad in that cycle.

A lookup or an allocation by the head takes the tag port, which then takes no
new quad in that cycle (``quad_ready`` is low for every engine). A quad that reaches the tag stage in the cycle
in which an older quad of its engine parks joins the queue, and neither its
tag write nor its count update takes effect. The outstanding count of a slot
falls in the cycle in which the bank takes the release, before the serve row is
written.

A slot whose count is zero has equal issue and serve counts in every pixel, so
it can be given to a new tile without touching the counter macros. There is no
last-tile register.

Issue and release pipelines
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four ``fakeregfile_128x64`` macros hold the issue counters and four more the
serve counters, one macro per quadrant, addressed by slot. The issue pipeline
reads, increments and writes one row per quad, and the release lane of a
quadrant reads, increments and writes one row per release. Both forward a row
that is still being written to a read of the same row. A release broadcasts its
new serve row to the wait table in the cycle after its increment.

Entry check and wait table
~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry request takes a wait-table entry when the bank takes it, its
engine's reserved entry if that is free and otherwise a shared one. The
request waits in a two-entry queue for its quadrant's lane, reads the serve
row there and compares each covered pixel. A passing check is granted and
frees its entry. A failing check keeps its entry, which then waits.

Every waiting entry compares its slot, quadrant, position and tickets with
every broadcast row, and one satisfied entry is woken per cycle by a rotating
priority. Other satisfied entries keep a ready bit and are woken in later
cycles. An entry check that reads a row that a release in flight will change
takes the forwarded value, and an entry that becomes waiting in the cycle of a
broadcast is compared with that broadcast too, so no wake-up is lost. A
release and an entry check that want one lane take turns. Releases to
different lanes may complete out of order, because releases commute.

The wait table has ``WAIT_ENTRIES`` entries, a parameter that may lie between
24 and 48; the banks are built with 32. Six entries are reserved, one per
engine, and the other 26 are shared, so one engine can hold at most 27
entries of a bank. The power virus keeps 24 entries of every bank waiting and
needs free entries beside them for passing checks, which 24 entries would not
leave; at 32 a bank is 24,980 cells as placed, against the planned 24,000.

``entry_ready`` is registered. A request holds its entry from the edge that
takes it until its check passes, it is woken or it is dropped, and the entry
is free from the edge that ends that cycle. Outside reset, clearing and BIST,
``entry_ready[e]`` is high in the cycle after an edge exactly when both of
these hold at that edge:

* engine ``e``'s reserved entry or a shared entry is free, with every request
  taken at that edge or before counted as holding its entry, an entry freed
  at that edge counted as still held, and a shared entry freed by a wake-up
  counted as held at the next edge too;
* no lane queue would hold more than one entry after the edge, counting the
  request taken at that edge in the queue of its quadrant.

A bank therefore never keeps a free entry back, and never takes a request
without one. The second condition lowers ``entry_ready`` for every engine
while one lane is backed up, so that no lane queue overflows.

Latency
~~~~~~~

Release to wave grant is at most 12 core cycles without contention, counted
from the rising edge that takes the release on ``rel_`` to the edge that
presents ``gnt_valid``, for a release that satisfies the last waiting quad of
a wave.

Clocks and constraints
----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period
     - uncertainty (setup, hold)
   * - ``clk_core``
     - ``func``
     - 1.111 ns
     - 33 ps, 8 ps
   * - ``clk_reg``
     - ``func``
     - 5.0 ns, asynchronous to ``clk_core``
     - 33 ps, 8 ps
   * - both
     - ``shift``
     - 10.0 ns
     - 33 ps, 8 ps

Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for
hold, with derates of 5% early and late on cells and nets, and 10% on the
memory macros, whose views are typical only. ``scan_en`` and ``scan_mode``
are held low by case analysis in ``func`` and high in ``shift``. The register
port's crossings are bounded by a maximum delay with the clock latency
ignored.

A bank's ports are budgeted from the crossbar loop at its pins: a bank output
register drives the top's select, which drives a bank input register in the
same cycle. Of the 1.078 ns after setup uncertainty, the bank keeps 378 ps
from an input pin to its register and 278 ps from a register to an output
pin, and the top's select gets the remaining 422 ps. The bank's SDC therefore
sets an input delay of 700 ps and an output delay of 800 ps on every port
(350 ps on ``rst_core_n``), counted from the mean clock arrival.

The top's clock tree ends at each bank's clock pin. The pin is aimed at the
mean arrival at the top's registers, less the bank's shortest internal clock
path (170 ps at SS), plus 40 ps, so that the registers at both ends of the
crossbar loop are clocked close together. Hold is repaired with a margin of
10 ps at SS and FF.

Floorplan
---------

The bank's outline follows from its macro row and from 54% starting
utilization of cells, taps and macros. The row along the south edge, away
from the spine, holds the tag array at the west end, the four issue macros
in the west half and the four serve macros in the east half, each pair
facing its neighbour, with 5.184 um channels. Its width sets the core width,
and the core height is the least that gives 54%.

.. list-table::
   :header-rows: 1

   * - item
     - rov_bank
     - rov_top
   * - die
     - 133.488 x 84.780 um
     - 428.706 x 229.770 um
   * - core
     - 131.760 x 80.460 um
     - the spine, 60.21 um high
   * - starting utilization
     - 53.9%
     -
   * - signal pins
     - north edge, M5; quad and ticket ports in the west part, entry,
       release and grant ports in the east part
     - west and east edges within the spine, M4 and M6
   * - signal layers
     - M1 to M6
     - M1 to M7
   * - supply pins or sources
     - M6 straps, 0.288 um every 5.4 um
     - bumps every 50 um from (25, 25) um

The top places the banks in two rows of three, banks 0 to 2 below the spine
and 3 to 5 above it, mirrored about x so that every bank's pins face the
spine. Bank ``b`` stands in column ``b mod 3``. Channels between banks are
11.95 um wide. The spine's height follows from its horizontal tracks: at two
tracks a pin, 58 um of edge gives 604 slots on M4 and 453 on M6, 1,057 per
side, for 645 pins on the west edge and 540 on the east. The die is 2.16 um
wider than the core on each side, which keeps the spine's M6 straps clear of
the edge pins.

The 12 x 12 um keep-out for the process and droop monitor is centred at
(275, 125) um, under the bump site in the spine nearest two thirds of the die
width. It blocks cells and M1 to M7. The monitor's own bump takes that site,
and the M8 and M9 meshes are opened over a 20 um square above it, so that the
monitor's supply has a reserved way down and the unit's straps end around it.

Power grid and IR drop
----------------------

The bank has M1 and M2 rails, M5 straps, and M6 straps that are its supply
pins, with straps over each macro down to its M4 supply pins. Each
pin-facing channel between macros has an M5 pair of its own, 1.7 um clear of
the pin edges, and the tag macro has six pairs across its width. Each
macro's clock buffer stands in the first full row over its macro, not on the
channel's row stubs. The top has M1 and M2 rails and M5 and M6 straps in the
spine, M7 straps over the whole die down to the banks' M6 pins, and M8 and M9
meshes of 2 um straps. The M7 straps stand in VDD/VSS pairs at 0.64 um, the
widest the deck allows, pitched so that a pair straddles the centre line of
every bank. The M8 and M9 straps that the monitor's opening cuts are joined
into a ring of each rail round it, and M5 pairs stand against the sides of
the keep-out. Bumps sit
every 50 um from (25, 25) um, VDD where the column and row indices add up to
an even number. The monitor's site is a VSS site, so the unit has 16 VDD and
15 VSS bumps. Each bump feeds the M9 straps of its rail under its 16 um pad
at five points a strap, and these points are the sources of the top's
analysis. That analysis draws each bank's current, at the power of the
bank's own sign-off run, at the centres of the bank's M6 supply pins.

Static drop in a resistive grid with fixed sources is linear in the load
current, so 3% at 1.25 times the virus power is 2.4% at the virus power. The
drops of the two levels add at a bank's cells, and the limit is shared as
0.8% for the bank, from its own M6 pins, and 1.6% for the top, from the bumps
to the bank pins. The top takes the larger share because all six banks'
current crosses its thin M9 and M8 from bumps 50 um apart. The percentages
are of 0.63 V, the supply at SS, which is the power corner. The power virus
is the testbench's workload run; each 1R1W macro counts 1.4 mW and the tag
macro 0.9 mW, from run-time copies of their views without their own
internal power. Power is taken over the same 2,000 cycles in which the
workload measures throughput (604.372 to 2828.372 ns, which the run prints as
``window_from_ns`` and ``window_to_ns``). In that window every bank issues a
quad, takes a release and makes an entry check on every clock, and 24 of its
32 wait-table entries wait and compare with every release; the start-up and
drain around it are left out.

RTL freeze
----------

The RTL is frozen from the commit that records this section. Later changes to
``rtl/`` need a reason from a report, a review or a failing test. The outline
that the 54% starting utilization gives is frozen with it: the bank's die is
133.488 x 84.780 um (11,317 um2) and the top's 428.706 x 229.770 um
(98,504 um2), and the locked sign-off limits of each level hold its die area
to that figure.

Protocol models
---------------

The ordering rules and the bank's pipeline were model-checked before the RTL
was written. The Bigeye-ROV protocol models document gives the models, their
sizes, every run and what each leaves out. The message model passes with every
rule and gives a counterexample with each of E1 to E5, the disjoint slots and
the stall at 15 dropped. Dropping the reserved wait-table entry gives no
counterexample, which is why its reason above is latency and not deadlock. The
pipeline model deadlocks without the level-triggered retry or without the
re-evaluation of queued quads, loses data without forwarding, and loses a
wake-up only when both forwarding and the same-cycle compare of a newly waiting
entry are dropped. The RTL keeps both. Each counterexample is a directed test
of the testbench.

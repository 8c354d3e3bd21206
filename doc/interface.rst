Bigeye-ROV interface
====================

Bigeye-ROV meets the GPU through five valid/ready interfaces on ``clk_core``,
each in six copies, one per shader engine, and a register port on ``clk_reg``.
This document states what is observed at those pins and registers. The field
packing, the hashes, the ticket latency, the register contents and the engine
rules are in the Bigeye-ROV specification and are cited here by section.

Ports
-----

Every per-engine vector is packed as the Bigeye-ROV specification, Fields,
states, so bit ``e`` of a ``valid`` or ``ready`` belongs to engine ``e``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 20 42

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock
   * - ``clk_reg``
     - in
     - 1
     -
     - register-port clock, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - asserted asynchronously, released on ``clk_core``
     - core reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - asserted asynchronously, released on ``clk_reg``
     - register-port reset, active low
   * - ``qin_valid``
     - in
     - 6
     - ``clk_core``
     - engine ``e`` offers a quad
   * - ``qin_ready``
     - out
     - 6
     - ``clk_core``
     - the unit takes engine ``e``'s quad
   * - ``qin_data``
     - in
     - 288
     - ``clk_core``
     - quad, 48 bits per engine
   * - ``tkt_valid``
     - out
     - 6
     - ``clk_core``
     - the unit offers a ticket to engine ``e``
   * - ``tkt_ready``
     - in
     - 6
     - ``clk_core``
     - engine ``e`` takes the ticket
   * - ``tkt_data``
     - out
     - 192
     - ``clk_core``
     - ticket, 32 bits per engine
   * - ``ent_valid``
     - in
     - 6
     - ``clk_core``
     - engine ``e`` offers an entry request
   * - ``ent_ready``
     - out
     - 6
     - ``clk_core``
     - the unit takes engine ``e``'s entry request
   * - ``ent_data``
     - in
     - 240
     - ``clk_core``
     - entry request, 40 bits per engine
   * - ``rel_valid``
     - in
     - 6
     - ``clk_core``
     - engine ``e`` offers a release
   * - ``rel_ready``
     - out
     - 6
     - ``clk_core``
     - the unit takes engine ``e``'s release
   * - ``rel_data``
     - in
     - 192
     - ``clk_core``
     - release, 32 bits per engine
   * - ``gnt_valid``
     - out
     - 6
     - ``clk_core``
     - the unit offers a wave grant to engine ``e``
   * - ``gnt_ready``
     - in
     - 6
     - ``clk_core``
     - engine ``e`` takes the wave grant
   * - ``gnt_data``
     - out
     - 72
     - ``clk_core``
     - wave grant, 12 bits per engine
   * - ``cfg_req``
     - in
     - 1
     - ``clk_reg``
     - access request, four-phase
   * - ``cfg_ack``
     - out
     - 1
     - ``clk_reg``
     - access acknowledge, four-phase
   * - ``cfg_we``
     - in
     - 1
     - ``clk_reg``
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 12
     - ``clk_reg``
     - byte address
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data
   * - ``cfg_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - ``clk_core``, ``clk_reg``
     - shift enable of every chain and test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 during test, when both resets act straight from their pins
   * - ``scan_in``
     - in
     - 28
     - chain's clock
     - scan chain inputs
   * - ``scan_out``
     - out
     - 28
     - chain's clock
     - scan chain outputs

In functional operation ``scan_en`` and ``scan_mode`` are held low.

Transfers
---------

The transfer rule of the valid/ready interfaces and the four-phase sequence of
the register port are given in the Bigeye-ROV specification, Interfaces and
Register port. Once raised, a ``valid`` stays high until its transfer, on the
engines' inputs and on ``tkt_valid`` and ``gnt_valid`` alike.

A ``ready`` of the unit is low while the logic behind it is in reset or
clearing, and from a BIST start request until BIST ends or is refused.
``qin_ready`` also falls as the Bigeye-ROV specification, Sequence tags and
ticket latency, states. ``ent_ready`` can fall while no wait-table entry is
free for the engine in the bank that its waiting request names, by the rule
that the Bigeye-ROV specification, Entry check and wait table, gives for the
bank's ``entry_ready``. A bank never holds back a request for which it has a
free entry and lane room, so such a bank is not a full path. Any ``ready``
can also fall in a cycle in which the path behind its port is full, for example
while a release and an entry request share a lane. The testbench therefore does
not predict the cycle of each stall. It checks that no transfer is lost, that
tickets keep the latency that the specification states, and that the
release-to-grant bound of the specification's Latency section holds where no
other request contends.

Fields
------

The packing of every interface, the pixel numbering and the reserved bits are
tabled in the Bigeye-ROV specification, Fields, and the bank and slot of a
tile follow from its Hashes section. No field is tabled again here.

An entry request and a release carry the bank and slot of their quad's ticket
as returned, and the position and coverage of the quad as sent on quad
ingress. An entry request also carries the tickets as returned.

Registers
---------

The register map, with addresses, access types and bit contents, is given in
the Bigeye-ROV specification, Register port. The registers are in the core
domain and are reset by ``rst_core_n``. A reset of ``rst_reg_n`` alone changes
no register.

.. list-table::
   :header-rows: 1

   * - access
     - read
     - write
   * - R
     - returns the contents
     - ignored
   * - W
     - returns zero
     - acts as the specification states
   * - R/W1C
     - returns the contents
     - a 1 clears its bit, a 0 leaves it

.. list-table::
   :header-rows: 1

   * - register
     - value after a core reset
   * - ``ID``
     - its fixed value
   * - ``STATUS``
     - 0x0000013F, every bank idle and the core ready
   * - ``ERROR``
     - 0x00000000
   * - ``BIST_CTRL``
     - reads 0x00000000
   * - ``BIST_FAIL_LO``, ``BIST_FAIL_HI``
     - 0x00000000

An access is held while the core is in reset or in the clearing that follows
a core reset, so 0x0000013F is the first value that a read of ``STATUS`` can
return after a core reset. An access is served while BIST runs and during the
clearing after BIST.

Requests that meet
------------------

The tables below give the outcome wherever two requests can meet on one
address or resource. Where the order is free, the testbench accepts every
order and checks only that neither request is lost or changed.

In a bank
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - a release and an entry request for one quadrant lane of one bank, in
       one cycle
     - Both are performed, one after the other on the lane, and which goes
       first is free. ``rel_ready`` or ``ent_ready`` of the sending engines may
       fall while the lane is shared. The release-to-grant bound does not
       apply, because it holds only without contention.
   * - a release and an entry request for one row (same slot and quadrant),
       together
     - The entry request is granted exactly when its tickets equal the serve
       counts after the release, whichever request uses the lane first, since
       an entry check takes the forwarded row and an entry that starts to wait
       in the cycle of a broadcast is compared with it. Only the cycle of the
       grant depends on the order, which is free. Under engine rule E6 no
       entry request can match the counts before the release and not after
       it.
   * - quads of two engines for one bank, in one cycle
     - The quad crossbar takes one, and the other waits at the top and is
       taken in a later cycle. Which engine goes first is free, because the
       engines own disjoint slots in every bank and neither quad's tickets
       depend on the order. A waiting quad is taken after at most five quads
       of other engines and any tag writes of retried quads at that bank. The waiting engine sees its ``qin_ready`` fall only if its
       ingress queue fills, and its ticket is still offered exactly
       L cycles after acceptance.
   * - a quad for a bank in which the same engine has a parked quad
     - The quad joins the engine's park queue in that bank behind the parked
       quad, whatever its slot, as the Bigeye-ROV specification, Tile-slot
       allocator, states. The queue keeps acceptance order, so the engine's
       tickets from that bank are issued in acceptance order. These tickets
       are late. A quad of the same engine for another bank that waited in the
       ingress behind such a quad is late too. Other engines are
       not held.
   * - a quad whose slot holds another tile or 15 outstanding quads, in the
       cycle in which a release clears that condition
     - The quad takes the slot, either at once or after parking, and its
       tickets are the same either way. Whether its ticket is on time or late
       is free.
   * - quads of two engines for one tile
     - Cannot happen under engine rule E1. If it did, the slot hash would put
       the two in different slots, and the unit would not order them against
       each other. The testbench sends no such traffic.
   * - releases, or entry requests, of two engines for one bank, in one
       cycle
     - The crossbar takes one per cycle, and the order is free. The two name
       different slots, so no count or ticket depends on it.
   * - two satisfied wait-table entries, in one cycle
     - One is woken in that cycle by a rotating priority. The other keeps its
       ready bit and is woken in a later cycle, so both quads are granted.
       Which is first is free for the engines.
   * - quad grants from several banks for one engine, in one cycle
     - They may reach the wave-gather table in any order, which is free. The
       order changes at most the cycle of a wave grant.

At the ports
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - an on-time and a late ticket of one engine, in one cycle
     - The on-time ticket is offered first, as the Bigeye-ROV specification,
       Sequence tags and ticket latency, states. At most one ticket of an
       engine is due in any cycle, since at most one quad of an engine is
       accepted per cycle. Late tickets follow in any order, and the engine
       matches them by tag. A ticket that missed its cycle only because
       ``tkt_ready`` was low counts as late.
   * - tickets of different engines
     - Independent. Each engine has its own port, and tickets held for one
       engine's low ``tkt_ready`` wait in that engine's store and delay no
       other engine.
   * - several waves of one engine completing in one cycle
     - One wave grant per cycle is offered on that engine's port, and the
       order is free. While ``gnt_ready`` is low the grants are held, and none
       is lost. Grants held for one engine's low ``gnt_ready`` delay no other
       engine.

Errors
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - request
     - outcome
   * - a release for a slot with no outstanding quad or a clear valid bit
       (slots 126 and 127 included)
     - Taken at the port as usual and dropped in its bank, as the Bigeye-ROV
       specification, Errors, states. ``ERROR[b]`` is set for bank ``b``. No
       count changes and no entry is woken.
   * - an entry request for such a slot
     - Taken and dropped in its bank, and ``ERROR[8+b]`` is set. It is never
       granted, and the wait-table entry that it reserved is freed.
   * - a release or entry request whose bank field is 6 or 7
     - Taken at the port and dropped. ``ERROR[17]`` is set for a release and
       ``ERROR[18]`` for an entry request, from any engine. No bank sees it.
   * - a release or entry request of engine ``e`` for a slot of another
       engine
     - Not detected. It changes the other engine's counts, as the Bigeye-ROV
       specification, Errors, states.
   * - a second entry request or release for one quad, or a release before
       the wave's grant
     - Not defined, since engine rule E6 forbids it. The testbench sends no
       such traffic.

Resets, BIST and the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - a core reset in mid-traffic
     - From the first rising edge of ``clk_core`` at which ``rst_core_n`` is
       low, every ``qin_ready``, ``ent_ready``, ``rel_ready``, ``tkt_valid``
       and ``gnt_valid`` is low, and a transfer at that edge is dropped. Everything in flight is dropped as the Bigeye-ROV
       specification, Resets, states, and that includes wait-table entries,
       quad grants and waves not yet granted. The readies rise together, in
       the cycle in which ``STATUS[8]`` rises, no earlier than 130 and no
       later than 144 core cycles after ``rst_core_n`` rises. A
       transfer in the first cycle of high ready is served normally, and each
       engine's first quad takes sequence tag 0.
   * - a register access against a core reset
     - The register port keeps running. The access is held and performed as
       the Bigeye-ROV specification, Resets, states, so ``cfg_ack`` rises only
       after the clearing, and a read returns the values after the reset.
   * - a register access against a register-port reset
     - The valid/ready ports are not affected. The access is abandoned as
       the Bigeye-ROV specification, Resets, states, so an abandoned write
       takes effect if the core had taken it, and not otherwise. A ``cfg_req`` raised in the first ``clk_reg``
       cycle after the reset is served with a fresh handshake, and a
       ``cfg_req`` held high across the reset counts as a new request.
   * - a BIST start request against traffic
     - All readies fall together and stay low for 57 core cycles (57
       consecutive core edges at which every ready is low), 56 of drain and
       one for the check. Tickets and wave grants already in
       flight still leave on their ports. The start is refused unless every
       condition of the Bigeye-ROV specification, Memory BIST, holds, which
       in terms of traffic means that every quad accepted on quad ingress has
       been released and nothing is in flight. A refused start sets
       ``ERROR[16]`` and the readies rise together again, with no transfer
       lost. An accepted start sets ``STATUS[9]`` and keeps the readies low
       through BIST and its clearing.
   * - a BIST start request while BIST runs
     - Refused: ``ERROR[16]`` is set and BIST goes on.
   * - a core reset while BIST runs
     - BIST is abandoned. ``STATUS[9]``, ``STATUS[10]``, ``STATUS[11]`` and
       the fail map are cleared, and the normal reset clearing runs.
   * - ``STATUS[8]`` while BIST runs
     - Low while BIST runs and during its clearing, so that it rises with the
       readies.
   * - a read of ``STATUS`` or ``ERROR`` in the cycle in which a bit changes
     - Either value is returned, and the order is free.
   * - a write of 1 to an ``ERROR`` bit in the cycle in which its event sets
       it
     - The bit stays set.

M6: a bench phase for the top's mutant 103
==========================================

Mutant 103 clears the age bit ``older[1*DEPTH+2]`` of the ticket crossbar's
queue for bank 3 in every cycle in which slot 2 is not written (``M5.rst``).
It acts only when slot 1 is written while slot 2 holds an older ticket for
the same engine and no other older ticket for that engine is queued. Because
the queue writes its lowest free slot, slot 1 is written behind slot 2 only
when slot 0 is still full, and slot 0 can only be older than slot 1 for the
same engine if it leaves first. So the state needs a ticket for a second
engine that takes slot 1 and leaves early, between tickets for an engine
whose output is busy.

The new phase of ``+test=spread`` builds that case. One engine parks two
quads in each bank but bank 3 and frees their holders in one release burst,
so its output in the ticket crossbar is offered ten tickets by five banks
within a few cycles. It sends eight quads to bank 3 at an offset of -2 to 8
cycles from the release, and a second engine sends one quad to bank 3 at a
further -1 to 4 cycles, 66 rounds in all with the engines rotated. The phase
checks nothing of its own: the reference model checks every ticket's tag and
latency, and every wave must be granted and the unit drained after each
round.

The phase was written in a scratch copy of the bench, and a scratch copy of
the RTL applied the mutant to that one bit of that one queue, switched on by
a plusarg, with a counter of the cycles in which the state holds. Neither
copy is committed.

.. list-table::
   :header-rows: 1

   * - run, on the scratch copies
     - cycles in the state
     - result
   * - ``+test=spread`` before the new phase (``M5.rst``)
     - 1
     - mutant passes
   * - ``+test=spread`` with the new phase, clean RTL
     - 55
     - BENCH PASS, 47,952 cycles, 44,988 tickets at exactly 48
   * - ``+test=spread`` with the new phase, mutant 103
     -
     - fails from cycle 29,258, a wave not granted
   * - the new phase alone, clean RTL
     - 54
     - BENCH PASS, 18,064 cycles, 1,980 tickets at exactly 48
   * - the new phase alone, mutant 103
     -
     - fails from cycle 3,636, a wave not granted

A sweep of one round at each offset and delay, with engines 0 and 1 only,
caught the mutant at 15 of 175 settings, so the phase keeps the whole sweep
and rotates the engines. Sign-off's own mutation check on the committed bench
is the judge of the mutant.

M5: the top's mutant survivors 103 and 106 against the bench
==============================================================

Sign-off's mutation draw on release 1.2's top leaves 15, 96, 103 and 106, in
R13 (with the bench of commit 26b4248) and in R16 (with that of fff675f).
15 is equivalent (``X1.rst``) and 96 is the extra store into an empty grant
queue that is overwritten before it is read (``M4.rst``). This record is of
103 and 106.

Each survivor was read from sign-off's mutated netlist of R13 and applied by
hand to a scratch copy of the RTL, switched on by a plusarg and limited by
the instance path to the instance that sign-off mutates; a second scratch
copy applied each to every instance of its module. Counters of the queue
states in which 103 acts were added to the same scratch copies. None of
these copies is committed.

106: park queue of engine 0 in bank 5
-------------------------------------

The first entry of engine 0's park queue in bank 5 loads at every push, not
only when the tail points at it. A park episode that pushes two quads then
overwrites the head with the second quad, so one quad's ticket is lost and
the other's returned twice. A quad that parks stops the bank's select for
its engine, so only the quads that passed the select before the park
decision join the queue behind it. ``+test=spread`` sent its parked quads in
bank order, one to a bank, and so pushed one quad per episode, and no other
run pushed two quads of engine 0 in one episode in bank 5: the R13 mutant
bench passes every run with 106 on.

``+test=spread`` now parks two quads of each of two or three engines in
every bank, sent back to back, and frees the holders together or two cycles
apart (commit dbdbecb). With 106 applied by hand to bank 5 alone:

.. code-block:: text

   MISMATCH cycle 19854: engine 0 tag 63 ticket 1111 bank 5 slot 20, expected 0000 bank 5 slot 20
   BENCH FAIL

The clean RTL passes every run, and R17 (below) judges the new bench.

103: an age bit of the ticket crossbar's queue for bank 3
---------------------------------------------------------

Sign-off's mutated netlist shows that 103 acts on one bit of the queue's age
matrix, ``older[1*DEPTH+2]``, which records that slot 2 holds an older entry
than slot 1: it is cleared in every cycle in which slot 2 is not written. Slot
1 then no longer waits for slot 2. The two are offered together, and their
data merged, only when both hold tickets for one engine and slot 2 is slot
1's only older entry for it, which needs at least three tickets in bank 3's
queue with more than one engine among them. Applied to every age bit of
slot 2 the mutant fails ``+test=spread`` at cycle 6,472; applied to this one
bit it passes every run, the new phases included.

The ticket crossbar's outputs take a ticket in every cycle in which they are
offered one, so a bank's ticket queue fills only while several banks return
tickets to one engine at once. The scratch counters over ``+test=spread``
found bank 3's queue holding three or more tickets in 53 of its 30,250
cycles, and the state in which 103 acts in one cycle. A run of tickets from
bank 3 to two or three engines during the drain of their parked quads in the
five other banks (tried in scratch copies of the bench and not kept) did not
reach it either, because an engine's parked quads drain at about one ticket
a cycle in all, which its output takes as they come. 103 remained a
survivor with no test that catches it; ``M6.rst`` gives the phase that
catches it since.

R17: sign-off's bench and mutation checks on the new bench
----------------------------------------------------------

``signoff run signoff/rov_top.toml --only design,bench,mutants`` at commit
dbdbecb:

.. code-block:: text

   PASS  design       14 of 14 items passed, 53 s
   PASS  bench        16 of 16 items passed, 236 s
   PASS  mutants      2 of 2 items passed, 1072 s
         note: survivor 15 (all): rtl/top/rov_top.sv:259: release_pin_data[79] inverted ...
         note: survivor 96 (control): rtl/bank/rov_grant_queue.sv:122: 'count[s] == 2'd0' stuck at 0 ...
         note: survivor 103 (control): rtl/top/rov_xbar_queue.sv:132: u_ticket_xbar.g_input[3].u_queue.g_slot[2].u_gate.enable inverted ...
   SIGNOFF PARTIAL rov_top (not signed off): 3 passed

Sign-off's own draw now catches 106 in ``test=spread,hot_bank,bist_access``.
Of the 30 mutants drawn over all modules 29 are caught (four of them by a
hang), and of the 20 in control logic 18, with 109 replaced as equivalent.
The survivors are 15, 96 and 103. The bench's runs took 60 s in all, against
the 40 s that sign-off advises for gate-level and mutant runs.

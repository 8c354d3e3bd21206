E2: the top's final netlist proved equal to its RTL
====================================================

Sign-off's rtl check compares the top's final netlist with its RTL and
passes, but it is not a full proof. Run alone on the released layouts
(``signoff run signoff/rov_top.toml --only rtl -j 4``), it took 1,062 s and
printed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1062 s
           note: compared only with scan_en = 0
           note: not a full proof: 1141 of 55161 compare points rest on 20000 random cycles
                 (u_bank5/entry_cov[0], u_bank5/entry_cov[1], u_bank5/entry_cov[2] and 1138 more)

Points left to simulation
-------------------------

The check's ``points.txt`` lists the 1,141 points as undecided. All of them
lie behind the crossbars or the ingress hash:

.. list-table::
   :header-rows: 1

   * - points
     - count
     - driven by
   * - bank inputs of the quad (``quad_valid``, ``quad_engine`` and the data
       fields), ``entry_cov`` and ``release_cov``
     - 142
     - the quad, entry and release crossbars' outputs
   * - crossbar queue state (``older``, ``slot_valid``, ``pointer``,
       ``ready``, ``taken``)
     - 138
     - the queues' own picks and the output select
   * - ingress ticket store (``g_store[].entry``, ``present``)
     - 651
     - the ticket crossbar's outputs
   * - wave-gather counts and pending bits
     - 119
     - the grant crossbar's outputs
   * - ingress hash digit sums (``hash_bank_digits``, ``hash_slot_digits``)
     - 91
     - six-term sums of the quad's tile coordinates

Sign-off proves every other bank input, the other entry and release fields
among them.

The check proves each point as a combinational problem between paired
registers, with a fixed effort per point. Its log in the run's folder shows
the limit of 3,000 solver conflicts (``&fraig -x -C 3000; &sat -a -z -C 3000``
in ``rtl/abc.log.cmd``), and the points left over, 435 kB of the 1.45 MB
miter, go to the random runs. A crossbar output is two selects in one cycle:
each input queue picks its oldest eligible slot from an age matrix, and each
output then takes one of six queues by rotating priority, with the data an
AND-OR of slot data under both picks. Synthesis flattens both picks into
trees of OA332 and AO332 gates. For example, ``u_bank5/entry_cov[0]`` is a
NAND2 of such trees over ``u_entry_xbar.g_output[5].pointer[0]`` and the
slot data flops ``u_entry_xbar.g_input[*].u_queue.g_slot[*].data[21]``. A
register loaded from a crossbar output has the same cone before its D pin.
The hash sums are six-term additions, whose adder tree synthesis arranges in
its own order. These two kinds are what the solver leaves within its limit.
The crossbar cones also hold the RTL's two reads past the end of a six-entry
vector (``dest_ready`` in ``rov_xbar_queue`` and ``request`` in
``rov_xbar``), which give x for a destination or pointer of 6 or 7.

The proof
---------

``make check-equiv-top`` proves ``build/top/final.v`` equal to the top's RTL
as the bank's check does: synthesis is run again for its inner stages, which
guide the proof, and its netlist must equal ``build/top/synth.v`` byte for
byte. The six banks are boxes compared at their pins, and the top holds no
SRAM of its own. ``scan_en`` is held at 0 and the 28 ``scan_out`` bits are
taken off both sides. Both clocks and both resets are named. The control
rule is off, and an x of the RTL may take any value, as the RTL's findings
name the two reads above. The fill and tap cells, which have no pins, are
dropped. ``CHECK_TOP`` and ``CHECK_TOP_FILES`` point the check at another
results folder and file list. With 4 threads and a budget of 900 s, the proof
took 33.5 s of the target's 60 s, at a peak of 2.4 GB, and 20.9 s of 37 s
when run again:

.. code-block:: text

   PASS  run.log  33.5 s  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the
         certificate of mode replace, with registers free (not paired one to one), assuming
         inputs held at constants: scan_en=0; the run starts from a reset, no tick of any
         clock counted: rst_core_n=0, rst_reg_n=0, all at once; ... golden_x: dont_care;
         control_rule: off; boxes, compared at their pins alone: 6; instances dropped:
         0 in the golden, 413084 in the candidate

It compared 327 output bits and 756 bank pins (126 inputs per bank), with
19,050 state bits in the RTL and 18,716 in the netlist. The 334 RTL registers
without a partner are those that nothing reads, such as the reserved bits of
the entry and release requests.

``make check-equiv-top-fails`` turns the 41st ``AND2x2_ASAP7_75t_R`` of the
final netlist (``_055358_``) into an ``OR2x2_ASAP7_75t_R``. The proof found
the difference in 331.7 s, at bank 0's quad pins:

.. code-block:: text

   Found difference for PO: u_bank0.quad_cov[2] (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)

Trials
------

The proof closed as first set up. Each setting was also tried without the
change that it needs, on the same inputs:

.. list-table::
   :header-rows: 1

   * - job
     - verdict
     - wall time
   * - as in the target
     - equivalent (exit 0)
     - 21 to 34 s
   * - without the synthesis stages
     - undecided (exit 2), no relation between the registers found
     - 1,359 s of 1,800
   * - the netlist made to agree whatever value an x of the RTL takes
     - undecided (exit 2), a difference may rest on an x of the RTL
     - 1,402 s of 1,800
   * - control rule on
     - undecided (exit 2), no relation between the registers found
     - 543 s of 600
   * - spoiled copy
     - not equivalent (exit 1)
     - 332 s of 900

.. list-table::
   :header-rows: 1

   * - top's final netlist against its RTL
     - sign-off's rtl check
     - ``check-equiv-top``
   * - compare points left to random cycles
     - 1,141 of 55,161
     - 0
   * - bank input pins
     - 142 left to random cycles
     - all 756 proved
   * - wall time
     - 1,062 s
     - 37 to 60 s, the proof 20.9 to 33.5 s

Still open
----------

The proof covers the functional mode only. Shift through the chains is
covered by the scan shift simulation (``check-scan-top``). With the control
rule off, glitches on clocks and resets and the crossings between
``clk_core`` and ``clk_reg`` are not looked at, and rest on sign-off's
crossing check and the testbench. Where the RTL gives x, the netlist's value
is accepted either way. A destination of 6 or 7 can reach the queues only
from a bank's ticket or grant engine number, and a pointer of 6 or 7 only
before its reset, so no simulation of the unit meets one. The banks are
proved apart, and ``check-equiv-bank`` proves the bank's placed netlist, not
its final one. The same job proved ``build/bank/final.v`` in 4 s in a trial,
which no target runs yet. The top's proof is not in CI, because it needs the
routed top. It runs with ``make signoff`` among the top's own checks.

For the README: the top's final netlist is proved equal to its RTL with the
banks compared at their pins (``make check-equiv-top``, about a minute), so
none of the 1,141 points that sign-off's rtl check leaves to random cycles
rests on simulation alone. The shift mode and the pulses and crossings
between the two clock domains are not proved, and rest on the scan shift
simulation, the crossing check and the testbench.

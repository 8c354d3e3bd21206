F1: flat timing in shift mode with the registers behind clock gates timed
=========================================================================

The shift mode holds ``scan_en`` at 1 by case analysis, and ``scan_en`` is
also the SE pin of every ICG. The timer passes no rising edge through an ICG
whose SE is held at 1, so in the flat check's shift mode the registers behind
the 990 clock gates of the unit had no clock edge. Their scan inputs were
neither launched nor captured, and the check passed without them. Asked for
its unconstrained endpoints on the release layouts of R4 and R5, the timer
listed 27,036 in shift mode and none in func mode:

.. code-block:: text

   Warning: There are 27036 unconstrained endpoints.
     g_ingress[0].u_ingress.g_store[0].entry[0]$_DFF_P_/SI
     g_ingress[0].u_ingress.g_store[0].entry[10]$_DFF_P_/SI

Sign-off times these registers at each level, so R4 and R5 are not affected.
The flat check and the ECO stage's shift reports were. Both now take the
case off ``scan_en`` in shift mode and hold the SE pins of the scan flops at
1 instead, which leaves the clock gates passing the clock as they do on the
tester. The flat check also lists the unconstrained endpoints and fails on
any, except the ICGs' own SE pins in shift mode, which the tester holds at 1
and which carry no transition. It fails when the timer's count and its list
disagree.

The check as changed was run on the layouts of R4 and R5. It was first run
with the new section on shift mode removed, as a bad input, and failed:

.. code-block:: text

   flat shift FF: setup 834.0 ps, hold 9.8 ps
   unconstrained endpoints: 27036
   FAIL: flat shift FF

With it, every mode and corner passes with no endpoint left untimed. The
worst hold in shift mode is now a scan input behind a wait-table entry's gate
in bank 4 (``u_bank4/u_wait_table.g_entry[26].fields[3]``), at 9.5 ps, the
same figure as that path's functional hold.

.. list-table::
   :header-rows: 1

   * - flat timing, R4 and R5 layouts
     - before (release run)
     - after (F1)
   * - func SS setup, hold
     - +33.8, +21.4 ps
     - +33.8, +21.4 ps
   * - func FF hold
     - +9.5 ps
     - +9.5 ps
   * - shift SS setup, hold
     - +528.4, +25.4 ps
     - +528.4, +21.4 ps
   * - shift FF hold
     - +9.8 ps
     - +9.5 ps
   * - unconstrained endpoints in shift mode
     - 27,036, not checked
     - 0

The ECO stage was run again on both levels with the new shift reports. Its
decisions and changes were the same as before (11 cells added in the bank, 5
at the top), and the final layouts were not rebuilt, since the databases
that it wrote were byte for byte the same. The bank's shift setup slack in
its reports fell from +8,661.0 to +8,338.0 ps at SS, the paths behind the
gates now counted. Sign-off was not run again, because the layouts did not
change.

One step still reads shift mode with the case on ``scan_en``: the top's hold
repair for the reset pins after the clock tree (``flow/rov_top/hold_shift.tcl``).
It does not see the registers behind clock gates. Their scan inputs get hold
repair in the functional sessions of every stage, where ``scan_en`` is left
free, and sign-off and the flat check time them. The step was left as it is,
because changing it would change the top's layout for no path that fails.

D2: how much of each die sign-off's DRC has seen
================================================

Sign-off's DRC of ASAP7 runs the kit's deck on a sample of windows of about
10 um: 36 of the bank's 126 and 198 of the top's 989. The drc check was run
alone with four other seeds on the bank and on release 1.1's top, each with
its own ``--out``:

.. code-block:: text

   signoff run signoff/rov_bank.toml --only drc --seed 11 -j 3 --out build/drc_seeds/bank_11   (12, 13, 14 alike)
   signoff run signoff/rov_top_eco.toml --only drc --seed 21 -j 3 --out build/drc_seeds/eco_21  (22, 23, 24 alike)

A window is named here by the cell of a 14 by 9 grid (bank) or 43 by 23
grid (top) that holds the centre of its cut-out. A run without a seed draws
the same windows every time: the bank's draws in the clean runs C1 and R8
share all 36, and the top's draws in C1 and R9 share all 198.

.. list-table::
   :header-rows: 1

   * - die
     - draws
     - windows seen
     - judged markers
     - markers of stock rules, not judged
   * - rov_bank
     - R8 (no seed) and seeds 11 to 14
     - 82 of 126 (65%)
     - 0 in each draw
     - 17,048 to 17,837 a draw, in 11 or 12 rules
   * - rov_top, release 1.1
     - seeds 21 to 24
     - 345 of 989 (35%); 371 (38%) with R9's draw on release 1.0.1's top
     - 0 in each seed
     - 898,861 to 910,732 a draw, in 17 rules

The seeds do not draw evenly: two seeds of the top share 126 to 130 of
their 198 windows, and the spine with the top's cells is drawn more often
than the banks' area. Every one of the 30 windows that hold a cell of
release 1.1's ECO was seen by at least one of the four seeds. Each seed took 38 to 40 minutes on
the top at three cores and 9 to 15 minutes on the bank.

What was not checked: 44 of the bank's windows and 618 of the top's have not
been seen by any draw. The top's whole run of release 1.1 has not been
made, so its own draw without a seed has not been run on the ECO's GDS.

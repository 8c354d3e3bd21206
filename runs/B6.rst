B6: hold restored after the grid work
=====================================

The before-and-after table of G1 showed hold lower after the grid work than
before it, where the Bigeye-ROV requirements (Power) ask for no loss of
timing:

.. list-table::
   :header-rows: 1

   * - hold at FF
     - before the grid work
     - after (B5, T6)
   * - bank
     - +8.6 ps (B3)
     - +6.2 ps
   * - flat, func mode
     - +8.6 ps (T4)
     - +6.1 ps
   * - flat, shift mode
     - +9.2 ps (T4)
     - +8.1 ps

The worst end in the bank, and in flat timing in func mode, is a scan input
of the wait table, ``u_wait_table.address_match[1]`` to
``g_entry[26].fields[1]``'s SI. Its capture clock passes the entry's clock
gate and, in flat timing at FF, arrives 45 ps after the launch clock, 19 ps
after the common path's pessimism is removed. The bank's hold came down by
2.4 ps when its tree was given the 40 ps skew bound in B5. In shift mode flat timing ends at the top's own
register port, ``cfg_wdata[9]`` to ``u_cfg_port.wdata_pin[9]``. The clock
tree's repair aims for 10 ps of hold on estimated wires, and routing took
these ends below that. The ECO stage repaired only under 5 ps, so it made no
change.

Fix
---

The ECO stage now restores the tree's margin of 10 ps. The trials ran on
copies of the routed bank and top of B5 and T6 (run H1):

.. list-table::
   :header-rows: 1

   * - ECO hold margin
     - bank: cells added, resized
     - bank hold after, flow
     - top: cells added, resized
     - top hold after, flow
   * - 12 ps
     - 570, 94
     - +13.9 ps
     - 5,742, 264
     - +13.4 ps
   * - 10 ps
     - 494, 112
     - +13.7 ps
     - 5,765, 272
     - +11.7 ps
   * - 9.5 ps
     -
     -
     - 5,117, 269
     - +11.5 ps
   * - 9 ps
     -
     -
     - 4,393, 265
     - +11.1 ps
   * - 10 ps, only ends under it
     - 11, 2
     - +10.1 ps
     - 3, 7
     - +10.1 ps

At the top only 9 ends lay under 10 ps and 2 under 9 ps, yet the repair
added thousands of buffers: the router's hold repair also pads ends that
already meet the margin. With its option to repair only the ends under the
margin (``tools/README.rst``) the change is a handful of cells. The flow
sets ``ECO_HOLD_MARGIN = 10`` and passes that option from ``tools/tools.mk``.

Results
-------

``make layouts`` rebuilt both levels. In the bank the ECO stage added 11
buffers and resized 2 cells. The bank's timing views then differed in their
last digits, so the top was synthesized and laid out again (50,915 cells
against 51,414 before), and its ECO stage added 5 buffers and resized 2
cells. B6 was the bank's whole run with ``--record``; H2 ran the top's
parasitics and slack checks alone (``--only parasitics,slack``), and flat
timing on H2 and B6.

.. code-block:: text

   B6   hold/func/FF 0.009504 ns (at least 0), u_wait_table.address_match[11]$_DFF_P_/QN
        to u_wait_table.g_entry[26].fields[3]$_DFF_P_/SI
   B6   SIGNOFF PASS rov_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   H2   setup/func/SS 0.033185 ns (at least 0), u_bank0/release_ready to u_bank0/release_slot[1]
   H2   hold/func/FF 0.009785 ns (at least 0), u_entry_xbar.g_input[5].dest_ready[5]$_SDFF_PP0_/QN
        to u_entry_xbar.g_input[5].dest_ready[4]$_SDFF_PP0_/SI

   flat func SS: setup 33.8 ps, hold 21.4 ps      PASS
   flat func FF: setup 278.5 ps, hold 9.5 ps      PASS
   flat shift SS: setup 528.4 ps, hold 25.4 ps    PASS
   flat shift FF: setup 834.0 ps, hold 9.8 ps     PASS

.. list-table::
   :header-rows: 1

   * - figure
     - before the grid work
     - B5, T6
     - B6, H2
   * - bank setup at SS
     - +24.1 ps (B3)
     - +29.7 ps
     - +27.3 ps
   * - bank hold at FF
     - +8.6 ps (B3)
     - +6.2 ps
     - +9.5 ps
   * - top setup at SS
     - +6.9 ps (P1)
     - +46.6 ps
     - +33.2 ps
   * - top hold at FF
     - +5.2 ps (P1)
     - +8.1 ps
     - +9.8 ps
   * - flat setup, func SS
     - +24.1 ps (T4)
     - +45.4 ps
     - +33.8 ps
   * - flat hold, func FF
     - +8.6 ps (T4)
     - +6.1 ps
     - +9.5 ps
   * - flat hold, shift SS
     - +18.9 ps (T4)
     - +22.8 ps
     - +25.4 ps
   * - flat hold, shift FF
     - +9.2 ps (T4)
     - +8.1 ps
     - +9.8 ps
   * - bank static drop VDD / VSS, virus power
     - 0.47% / 0.50% (P1)
     - 0.18% / 0.16%
     - 0.18% / 0.16%
   * - bank cell area
     -
     - 3,759.3 um2
     - 3,760.1 um2

Every slack is now at or above its figure before the grid work. The top's
setup fell from +46.6 to +33.2 ps with the new synthesis. Its worst path
runs from bank 0's ``release_ready`` through the release crossbar's
selection back to the same bank's ``release_slot[1]``, one of the crossbar
paths that the requirements name as critical. The top's cell area also
changed with the new synthesis, by more than the release bars allow against
the figures that T6 recorded. T7 therefore ran the top's size, placement and
routing checks alone with ``--record``, which renews those checks' figures
in ``runs/signoff.csv``:

.. code-block:: text

   PASS  size         2 of 2 items passed, 32 s
   PASS  placement    4 of 4 items passed, 41 s
   PASS  routing      6 of 6 items passed, 614 s
   N/A   record       5 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=50915 die_area_um2=98504 core_area_um2=25552 cell_area_um2=11904 wire_length_um=5.9801e+05

.. list-table::
   :header-rows: 1

   * - top figure
     - T6
     - T7
   * - synthesized cells
     - 51,414
     - 50,915
   * - cell area
     - 12,293.5 um2
     - 11,904.5 um2
   * - wire length
     - 595,567 um
     - 598,012 um

The top's other recorded figures (slack, power, the timing audit's counts,
the workload's window) stay as T6 recorded them; the release run compares
each with them within 2%.

The repair path with the new margin and option was run again on a copy of
the routed bank under constraints with 20 ps more uncertainty
(``make check-eco-repair``, as in E1). It ended with nothing failing:

.. code-block:: text

   func   FF               +144.3 0.0 0           +144.3 0.0 0     -13.5 -6026.6 1366             +9.2 0.0 0
   ECO on 7_route: setup failing at 0 endpoints and hold failing or under 10 ps at 1368 before; 4829 cells
   added, 64 resized, 91 moved, 0 removed, 9375 nets routed again
   router DRC violations after the ECO: 0

Hold there ends at +9.2 ps, under the 10 ps aimed for, and setup at SS at
+4.7 ps, under the stage's 5 ps setup margin; neither fails.

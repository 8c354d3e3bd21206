G1: static drop hot spots cleared at both levels
================================================

The hot spots of P1 were read from sign-off's IR analyses with
``make ir-hotspots``, which gives for each place the drop at 1.25 times the
virus power, the current drawn there by kind, the straps and cuts on M5 to
M7, and the distance to the nearest feed. Each change was first judged in
the layout flow's own builds with the analysis set up as sign-off's (same
resistances, sources and instance powers), then in the whole runs B5 and T5.

Bank
----

The four pin-facing channels between the counter macros were the worst
places. Each macro's clock buffer and its hold buffers sat on 3 um row stubs
in the channel, tied to M5 by one via stack, because the macro straps keep
clear of the pin edges and the bank's 5.4 um M5 pitch puts one pair in a
5.2 um channel. The tag macro's three strap pairs covered 7 of its 16.7 um.

* The macro clock buffers stand FIRM in the first full row over their macro
  (``flow/cts.tcl``). This alone brought the counter channels to about 1 mV.
* Each pin-facing channel has an M5 pair of its own, 1.7 um clear of its
  edges, and the tag has six pairs across its width
  (``flow/rov_bank/power_grid.tcl``).

Top
---

Sign-off's analysis of the top gives each bank the power of its own whole
run (17.12 mW from B5; 0 W when no such run is in ``build/signoff``, see P1)
and draws it at the centres of the bank's 15 VDD and 15 VSS M6 pin shapes,
which it ties to one terminal; the grid's resistance sets how the current
splits between them. The drop "at a bank's pins" below is that terminal's.

The worst drops were at the supply pins of banks 4 (VDD) and 5 (VSS),
34 to 43 um from the nearest bump of their rail, where the current spreads
through M9 and M8; the monitor's site takes what would be a VSS bump near
bank 5. Via cuts at the bank pins were not short (about 17,500 M6 to M7 per
rail and bank, at most 1.5 mA a cut), and the ticket stores' clock-gate
groups showed no local excess, so neither got more cuts or spreading.

* The M7 straps stand in VDD/VSS pairs 0.08 um apart at 0.64 um, the
  widest the deck allows, covering 63% of M7 against 47%. The top routes no
  signal on M7 over the banks. The pair pitch divides the bank pitch so that
  a pair straddles each bank's centre line, where sign-off draws the bank's
  current at its M6 pins.
* M8 to M9 cuts at a 0.1 um pitch against 0.114.
* A ring of M8 and M9 of each rail round the monitor's opening, and M5
  pairs against the keep-out's sides. The ring alone moved the bank pins by
  at most 0.01 mV; the M5 pairs took the cells beside the keep-out from
  1.83/2.85 to 1.71/2.25 mV in the flow's analysis.

Rejected after trial: an M7 pitch of 1.818 um (0.1 mV more, but the router
nearly left M7 and hold at FF fell to 4.3 ps, costing 695 ECO cells), dense
M7 over the banks only (VSS worse), and an M8 pitch of 6.0 um (mixed). The
spine's east end stays 50 um from the last bump column, which the bump plan
sets.

Before and after
----------------

Drops are in mV at 1.25 times the virus power, VDD / VSS, from sign-off's
analyses: P1 before (power over the whole run, each bank at 16.92 mW) and
B5 and T5 after (power over the throughput window, each bank at 17.12 mW).

.. list-table::
   :header-rows: 1

   * - place
     - before
     - after
   * - bank, worst
     - 3.70 / 3.94
     - 1.44 / 1.29
   * - bank, channel issue 0/1
     - 3.14 / 2.53
     - 0.60 / 0.54
   * - bank, channel issue 2/3
     - 3.70 / 3.94
     - 1.07 / 0.86
   * - bank, channel serve 0/1
     - 3.42 / 3.51
     - 0.33 / 0.37
   * - bank, channel serve 2/3
     - 3.61 / 3.78
     - 0.38 / 0.43
   * - bank, channel tag/issue 0
     - 1.49 / 1.73
     - 0.61 / 0.69
   * - bank, tag macro
     - 1.37 / 1.73
     - 0.61 / 0.56
   * - bank, pin edge west / east
     - 1.02 / 1.12, 1.11 / 1.10
     - 0.89 / 1.03, 1.00 / 0.91
   * - top, worst
     - 9.07 / 10.80
     - 7.73 / 9.11
   * - top, pins of banks 0 to 5, VDD
     - 6.82 6.08 7.35 6.18 9.07 7.16
     - 5.55 5.03 6.93 4.92 7.73 6.82
   * - top, pins of banks 0 to 5, VSS
     - 3.34 6.63 6.91 8.84 6.34 10.80
     - 2.92 5.21 5.70 8.09 4.98 9.11
   * - top, spine round the keep-out
     - 2.31 / 2.82
     - 2.10 / 2.71
   * - top, spine east third
     - 4.01 / 4.59
     - 3.93 / 4.49
   * - unit, top at the worst bank's pins plus that bank's worst
     - 2.03% / 2.34%
     - 1.46% / 1.65%
   * - global-routing overflow, top (flow)
     - 209 tracks
     - 104 tracks
   * - router DRC, both levels
     - 0
     - 0
   * - sign-off DRC, top
     - 2 V0.M1.AUX.3 (D1)
     - none (T5)
   * - setup, bank at SS / top at SS
     - +24.1 / +6.9 ps
     - +29.7 / +46.6 ps
   * - hold at FF, bank / top
     - +8.6 / +5.2 ps
     - +6.2 / +8.1 ps
   * - flat timing, func SS setup / FF hold
     - +24.1 / +8.6 ps (T4)
     - +45.4 / +6.1 ps
   * - flat timing, shift SS hold / FF hold
     - +18.9 / +9.2 ps (T4)
     - +22.8 / +8.1 ps

TNS is zero at both levels, before and after. The bank's hold at FF came
down by 2.4 ps, and flat hold with it, when its clock tree got the 40 ps
skew bound that fixed B4's port skew; the grid change alone raised the
flow's extracted hold from +8.6 to +9.3 ps. Both stay positive, but hold
at FF in the bank and in flat timing ended below its figure before the grid
work. The ECO stage now restores the tree's hold margin, which brings every
slack back to its figure before the grid work or above it (``B6.rst``).

T8: the top laid out again with the mended crossbars and register port
======================================================================

Release 1.2 changes the top's RTL in three places: every crossbar queue
offers its oldest entry for each destination in every cycle, the register
port takes the core's acknowledge only while its own copy of the core reset
has been released for three edges, and the register block serves accesses
while BIST runs. The crossbar change touches all five crossbars, so the top
was laid out again from its RTL with ``make top-layout``, on the bank of
release 1.0.1, whose RTL and layout are unchanged. The top's floorplan, grid,
pins and flow settings are those of R5.

Each queue now drives one offer per destination instead of one candidate, so
the crossbars' select logic grew, and with it the cells and the wire in the
spine. The registered copies of the destinations' readies are gone.

.. list-table::
   :header-rows: 1

   * - figure
     - R5 (release 1.0.1)
     - T8
   * - cells after synthesis
     - 50,915
     - 58,856
   * - cell area after routing
     - 11,904 um2
     - 13,729 um2
   * - wire length
     - 598,012 um
     - 702,312 um
   * - setup at func SS after the ECO stage
     - +33.2 ps
     - +35.5 ps
   * - hold at func FF after the ECO stage
     - +9.8 ps
     - +10.1 ps
   * - scan chains 24 to 26, chain 27
     - 5,977 flops each, 89
     - 5,946 flops each, 95

The whole layout took 8 minutes at 8 threads. After the clock tree the worst
path was -17.0 ps, from bank 0's clock through the entry crossbar back to
the same bank's ``entry_engine[2]``, and repair at global route reached
+18.5 ps. Global routing ended with 227 tracks over the adjusted capacity on
221 gcell edges, all with free tracks, and detailed routing with no
violation. The ECO stage found two hold ends under its 10 ps margin, added
one buffer and resized two:

.. code-block:: text

   mode   corner    setup before   setup after    hold before    hold after
   func   SS        +35.5 0.0 0    +35.5 0.0 0    +18.4 0.0 0    +18.4 0.0 0
   func   FF       +236.5 0.0 0   +236.5 0.0 0     +8.5 0.0 0    +10.1 0.0 0
   shift  SS       +546.4 0.0 0   +546.4 0.0 0    +15.5 0.0 0    +15.5 0.0 0
   shift  FF       +839.1 0.0 0   +839.1 0.0 0     +8.5 0.0 0    +10.1 0.0 0

Sign-off's size, placement, routing, slack and power checks passed on this
layout with ``--record``, which renewed the top's figures in
``runs/signoff.csv`` for the release bars:

.. code-block:: text

   PASS  size         2 of 2 items passed, 97 s
   PASS  placement    4 of 4 items passed, 129 s
   PASS  slack        45 of 45 items passed, 841 s
   PASS  routing      6 of 6 items passed
   figures: synth_cells=58856 cell_area_um2=13729 wire_length_um=7.0231e+05
            setup_slack_ns=0.039216 hold_slack_ns=0.009451

The power check run alone counts the top's own cells only (20.7 mW, 18.5 mW
in R5), even with the bank's power check in ``build/signoff/rov_bank``; a
whole run adds the six banks and their macros (121.2 mW in R5). Its figure
was therefore not recorded, and the unit's power stays at the recorded
122.68 mW. With the top's own cells 2.2 mW higher, a whole run is expected
within 1% of it.

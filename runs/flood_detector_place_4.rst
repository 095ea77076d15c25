flood_detector_place_4
======================

The top of release 2.0, from synthesis of the folded RTL to a routed layout at commit 8527176, on the views of
lane_tile_place_4. The outline script takes the spine from the 1.3 rule with a floor of 40 um, and the new
tile gives 40.01 um, so the floor does not bind.

===============================  ====================  =========================
Figure                           Release 1.0           This run
===============================  ====================  =========================
Tile                             91.69 x 105.84 um     106.65 x 90.99 um
Die                              296.30 x 227.88 um    257.63 x 198.18 um
Die area                         67,520 um2            51,058 um2
Width to height                  1.30                  1.30
Spine column                     108.59 um             40.01 um
Channels                         11.90 um              11.92 um
Global placement overflow        0.0958                0.0959
Spine scan chains                16 to 21: 580 flops   16 to 21: 580, 22: 575
===============================  ====================  =========================

The stream's 594 pins take every other free track of M5 and M7 over the spine, merged in x, and the 159
south pins every other free M5 track:

.. code-block:: text

   Outline 257.63 x 198.18 um (1.30 wide to tall) from a tile of 106.65 x 90.99 um
   Spine column 40.01 um, channels 11.92 um (west) and 11.92 um (east)
   Station region holds 2176 cells
   Stream pins: 594 on 367 M5 and 259 M7 tracks over the spine

Global routing's tightest spot was at 96% of what detailed routing can fill, with nothing over 100%, and the
layout routed with no violation on the first try. After the repair on extracted wires the flow read
+67.6 ps of setup at SS and +10.1 ps of hold at FF. In the final DEF of
flood_detector_signoff_8 the spine's cells (2,157 um2) fill 27.8% of the spine column, and with the stations
(624 um2) the cells outside the tiles fill 27.0% of the core outside them, where release 1.0's filled 9.7%.
The top carried 4,670 hold cells, more than release 1.1's 3,538; flood_detector_hold_2 reads them by cause.

The bump sites were generated again from this layout's M9 straps (scripts/bump_sites.py): 30 pads a rail,
where the larger die had 39.

Unchecked here: sign-off, which flood_detector_signoff_8 gives on the layout after the hold work.

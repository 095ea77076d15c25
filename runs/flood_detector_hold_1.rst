flood_detector_hold_1
=====================

The top holds 4,433 hold cells (``hold*`` instances in the final DEF of the layout rebuilt for the M9 width
rule), more than the 2,094 counted after its clock tree in flood_detector_cts_1, since repair after global and
detailed routing added 1,994 and 379. We read where they sit and why; no run changed the top for it.

What was read
-------------

By the path that each cell sits on, in the routed database:

==================================  ======
Path                                Cells
==================================  ======
input port to a register's D        3,112
scan hop (QN to SI)                 905
other                               416
==================================  ======

The input-port cells sit mostly on the pass-through bus into the first station, and on the stream inputs.
Sign-off's constraints give each input a minimum delay of 0 from a reference register near the mean clock
arrival. For ``ptb_in_*`` that register is itself a first-station flop (``u_ptb_station1.data_out[156]``), so
the path and its reference share the same tree, but the two clock paths are taken apart: the reference's
with the early derate and the capturing flop's with the late one, with no common-path credit. At FF that
costs about 24 ps, to which the flop's hold time (6.5 ps) and the hold uncertainty (10 ps) add, and the
repair meets it with two or three delay cells a bit. Setup on the same paths keeps about 310 ps, so the cells
cost area and power, not timing. This follows from the port budget and the derates, not from the stitch or
the tree, and clocking the first station later to trade setup for hold would move the worst register path
of the bus instead; we left it.

The 905 scan-hop cells come from the top's repair margin of 12 ps, as in the tile (lane_tile_hold_2). The
worst flat hold is a port path into the first station (+7.4 ps at FF after the tile's rebuild), so the top's
margin was not lowered: the port paths would lose it first.

Flat hold, in every mode at FF, on the layouts of lane_tile_hold_2 and flood_detector_grid_1 (rebuilt on the
tile's new views):

.. code-block:: text

   PASS flat func fast: setup WNS 271.1 ps TNS 0.0 ps, hold WNS 7.4 ps TNS 0.0 ps, hold through the tiles' scan pins 32.0 ps
   PASS flat shift fast: setup WNS 550.3 ps TNS 0.0 ps, hold WNS 7.4 ps TNS 0.0 ps, hold through the tiles' scan pins 32.0 ps

The release layout, built from a clean checkout (flood_detector_signoff_6), holds 3,538 hold cells, with
the same causes; it was not broken down path by path.

Unchecked: a trial of a lower top margin or of a later first-station clock.

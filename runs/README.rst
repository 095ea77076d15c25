Runs
====

runs.csv has one row for each run that decided something, and most rows have a record of the same name in this folder.
signoff.csv holds the figures that the release run holds each level to.
power_read_3_0.json holds the figures of run power_read_1, written by ``make power-read`` on release 3.0, which later releases are compared with.

Area
----

The ``area_um2`` column is the standard-cell area of the row's level in um2, which the sign-off report gives as cell area.
It leaves out the macros, which are the 14 register files of ``lane_tile`` (3,745.3 um2) and the four tiles of ``flood_detector`` (38,818.7 um2).
It also leaves out tap and fill cells.
For a synthesis run it is the synthesized cell area, before any taps are placed.
An empty cell means that the run gave no such figure.

The column keeps this meaning for release 2.0, whose tile has the same 14 register files.
Its tiles are 106.650 x 90.990 um, so the four that the top's rows leave out come to 38,816.3 um2 from release 2.0 on.

The tile's rows from lane_tile_synth_1 to lane_tile_signoff_3 first held the area of cells and macros as the flow reports it, with the taps once they are placed.
We replaced every figure that a record or a sign-off report of the same database gives:

=====================  ================  =========  =====================================================
Run                    Cells and macros  Cell area  Source
=====================  ================  =========  =====================================================
lane_tile_synth_1      4,242.9           1,059.4    its record
lane_tile_route_1      5,424.8           1,602.1    the first run of lane_tile_signoff_1, on this database
lane_tile_signoff_1    5,424.8           1,602.1    its record and sign-off report
lane_tile_signoff_2    5,424.8           1,602.1    the second run in the record of lane_tile_signoff_1
lane_tile_power_1      5,424.8           1,602.1    the same sign-off run, which its record reads
lane_tile_hold_1       5,476.0           1,653.3    its record and sign-off report
lane_tile_signoff_3    5,476.0           1,653.3    its sign-off report
=====================  ================  =========  =====================================================

The record of lane_tile_route_1 agrees: its 5,424.8 um2 less the register files and 2,654 taps of 0.029 um2 leaves 1,602.1 um2.

Three tile rows are left empty, because their cell area cannot be established:

- lane_tile_place_2 (4,537.0 um2 of cells and macros, with four sketch rows);
- lane_tile_place_3 (5,267.3 um2);
- lane_tile_cts_1 (5,371.3 um2).

Their records give only the figure with macros and taps, and the number of taps in their floorplans was not recorded.
The register-file bands moved after them (lane_tile_route_1), so the 2,654 taps of the routed tile cannot be assumed.

The top's rows held the cell area from the start, and its records, sign-off reports and the records of the same databases confirm all but four of them.
The rows of flood_detector_place_4, flood_detector_cts_1, flood_detector_signoff_1 and flood_detector_signoff_2 stand as entered, since no record or report of theirs gives the figure.
The top's taps come to about 100 um2, so a figure that included them would be that much high.

lane_tile_route_1
=================

First routing of the tile on M2 to M6, after the tree of lane_tile_cts_1. Two faults at the register
files' pin edges stopped it.

Pin access
----------

The router found no way into 2,100 pins of the ten sketch register files:

.. code-block:: text

   [ERROR DRT-0073] No access point for rows\[3\].u_row.macros\[1\].u_ram.u_macro/rdata_out[0]
   (fakeregfile_128x64). 2100 pins have none ... 2100 pins of blocks lie on no track of their layer

Their pins are M4 bars on the 48 nm pitch of the M4 tracks, and the north and south bands stood at
71.010 um and 1.080 um, which are on the row grid but put every pin between two tracks. The drop-table
band at 38.880 um happened to be on the grid. ``floorplan.tcl`` now moves each band to the nearest height
that puts the pins on the tracks: 70.992 um (down) in the north and 1.104 um (up) in the south.

Detailed routing
----------------

The next run routed every net but ended with 2,205 violations after 21 rounds, all within 0.1 um of the
pin edges of the register files:

.. code-block:: text

   Violations left: 1082 Metal Spacing on M4, 452 Lef58SpacingEndOfLine on M4, 235 Lef58EolKeepOut on M4,
   217 Corner Spacing on M4, 76 Lef58EolKeepOut on M5, 39 Cut Spacing on V5, 28 Short on M5, ...
   violation type: Corner Spacing
     srcs: net:_02556_ net:VDD
     bbox = (14.9060, 73.7760) - (14.9170, 73.7760) on Layer M4

The register files' own M4 supply bars end 24 nm from the signal pins, on the same tracks. Where the
router dropped a V4 onto a pin, the via's M4 enclosure broke the spacing to the bar. Nets with pins
spread along the edge (write data fanned out to the four counter lanes of both macros of a row) also ran
up and down the one M5 track over the pin column. Pins that the router left along M4 into the channel had
no violation.

``macro_access.tcl`` (before global routing) now blocks V4 along each pin edge, 0.15 um inside and
0.12 um outside the macro. With V4 alone 14 violations were left, at the write-data nets on the M5 track
just outside the R0 macros of column 1. With V4 and M5 blocked the route ends clean.

==============================  =============  ===========  ============
Figure                          First route    V4 blocked   V4, M5 blocked
==============================  =============  ===========  ============
Detailed route violations       2205           14           0
Detailed route rounds           21             7            5
Wire length (um)                73,033         73,197       73,289
==============================  =============  ===========  ============

Global routing leaves 5 gcell edges one track over the derated capacity (the platform's 0.25 adjustment),
over the drop-table macros near their pin edges:

The global router reported 5 gcell edges over the adjusted capacity by 5 tracks, all with free real
tracks, and the tightest area at (53.6, 46.7) to (55.9, 49.0) um at 96% of what detailed routing can fill.

No edge is short of real tracks. An adjustment of 0.15 on M5 and M6 left 2 such edges but raised the
tightest area to 110%, and 100 congestion rounds left the same 5, so the stock adjustment stays.

Timing after the route, on the flow's extracted parasitics, func mode:

===========================  ==========  ==========
Figure                       SS          FF
===========================  ==========  ==========
Setup WNS (ps)               +183.4      +387.0
Setup TNS (ps)               0           0
Worst hold (ps)              +25.0       +7.4
===========================  ==========  ==========

The tile has 9,928 cells besides taps and 2,654 taps, 5,424.8 um2 of cells and macros, and 58.4% of
the core. Detailed routing takes 16 s on eight threads.

Unchecked: the first route's violations were read from the router's report only; sign-off checked the
clean route (lane_tile_signoff_1).

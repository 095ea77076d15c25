layout_1_0
==========

The layout of releases 1.0 and 1.1, as *Flood detector specification* described it in its implementation
sections until release 2.1. Release 2.0 replaced it with a lower, wider tile and a smaller outline
(lane_tile_place_4, flood_detector_place_4), and the specification now describes that layout. Release 1.1
changed this layout only by its ECO on the routed top (flood_detector_eco_1). Both releases stay buildable
from commit ``6f1875f``. Every figure below is release 1.0's unless a line says otherwise.

Floorplan
---------

The tile was 91.692 x 105.840 um and started from 54% utilization (lane_tile_place_3). Its macros stood in
three bands along the east side, each sketch row's two macros and each pair of drop-table ways facing each
other across a channel of 10 um that held their logic:

- the north band held rows 0 and 1 in two columns against the east edge, and row 4 in a third column west
  of them;
- the middle band held drop-table ways 0 and 1 and ways 2 and 3, nearest the compare logic;
- the south band held rows 2 and 3.

The west macro of a pair was placed MY and the east one R0, and each band moved to the height that put the
macro pins on the M4 tracks, with V4 and M5 blocked along the pin edges (lane_tile_route_1). The input
register, fold and hash logic sat in the strip between the spine edge and the macros, 34 um wide in the
middle and south bands and 5.8 um beside the third column. The tiles' pins lay on M4 on the spine edge, then
the longer edge. The tile was 58.4% full after routing (lane_tile_signoff_5).

The top was 296.30 x 227.88 um (flood_detector_place_3), with a spine 108.6 um wide and channels of 11.90 um
between the north and the south tiles. The tiles, the spine's order and the west channel's stations were
placed as in release 2.0. The stream pins stood over the spine on M5 alone, and the pass-through bus spanned
x 2.19 to 93.84 um over the NW and SW tiles on M7.

Clocking
--------

The clock structure was that of release 2.0: 68 station leaves built by our own hook
(flood_detector_cts_1), the tile fed early by its insertion delay, and in the tile a macro branch and a
delayed register branch. The figures differed:

======================================================  ==============================================
Figure                                                  Release 1.0
======================================================  ==============================================
Mean clock arrival at the tile's registers, SS/TT/FF    229 / 170 / 136 ps (lane_tile_cts_1)
Tile registers against the spine's, routed top          5 to 7 ps after at SS, 1 to 4 ps before at FF
                                                        (flood_detector_route_1)
Register-file clock pins' lead at FF                    38.7 ps worst, 47.0 ps mean after routing,
                                                        36.7 ps worst after the last hold repair
Register-file clock pins' lead at SS                    76.8 ps worst
Hold at the register-file inputs, FF                    +26.6 ps, with no hold cell at any of the 1,752
Setup at the register-file inputs, SS                   +249.0 ps
Tile hold cells                                         632 at a margin of 8 ps, 116 on scan hops
                                                        (lane_tile_hold_2)
``reg_clk`` latency at SS                               about 85 ps
======================================================  ==============================================

Hold was repaired after the tree and at global route, on estimated wires, and the top's hook repaired it
again on extracted wires after routing (flood_detector_hold_2 tells why release 2.0 changed this).

Power grid
----------

The tile's grid had the layers of release 2.0, with M6 straps 0.288 um wide. At the top, M7 straps 0.544 um
wide ran every 10.8 um, and every 5.4 um over the east tiles. M8 straps were 2.0 um wide every 6.0 um. The
M9 straps were first 6.0 um wide every 21.6 um, and became 2.0 um every 7.2 um with 39 bump pads a rail
when the deck refused the wider straps (flood_detector_grid_1).

Scan
----

The 24 chains had the ports, clocks and flop groups of release 2.0. They were stitched by location after
global placement and kept that order, so they crossed clock leaves wherever a band of rows did. The text of
the time said that a lockup latch would be added where a chain joined flops of one clock whose arrivals
differed by more than the shift hold margin, but the flow never added one. Chain 22 held 574 flops and no chain inverted.
Release 1.1 put the ``MODE`` flop into chain 16 (581 flops) with an inverter on its hop (flood_detector_eco_1).

Sizes
-----

Figures of lane_tile_synth_1, lane_tile_place_3, lane_tile_signoff_5, flood_detector_place_3 and
flood_detector_signoff_6, with release 2.0's from flood_detector_signoff_8 beside them:

================================  ================================  ================================
Figure                            Releases 1.0 and 1.1              Release 2.0
================================  ================================  ================================
``lane_tile`` cells               8,171 synthesized, 9,928 placed   8,157 synthesized, 9,685 placed
                                  after routing                     after routing
Spine cells, stations included    13,532 synthesized, 20,116        13,427 synthesized, 18,846
                                  placed after routing              placed after routing
Whole design cells                46,216 synthesized, 59,828        46,055 synthesized, 57,586
                                  placed after routing              placed after routing
Tile outline                      91.692 x 105.840 um               106.650 x 90.990 um
Tile utilization                  54% at the floorplan, 58.4%       54% at the floorplan, 58.0%
                                  after routing                     after routing
Die outline                       296.30 x 227.88 um                257.634 x 198.180 um
Spine column                      108.6 um                          40.01 um
Channels                          11.90 um                          11.92 um
Flops per chain                   586 in every tile chain, 580 in   586 in every tile chain, 580 in
                                  chains 16 to 21 (581 in chain 16  chains 16 to 21, 575 in chain 22,
                                  of release 1.1), 574 in chain     70 in chain 23
                                  22, 70 in chain 23
Spine's ``clk`` flops             4,054                             4,055
Hold cells, tile / spine          632 / 3,538 (lane_tile_hold_2,    329 / 2,637 (flood_detector_hold_2)
                                  flood_detector_hold_1)
SLVT share                        2.1% of the tile, 1.7% of the     2.1% of the whole design
                                  spine (own_checks_2)              (own_checks_4)
Worst setup after routing, SS     tile +188.6 ps (sketch loop),     tile +167.6 ps, top +76.0 ps
                                  top +71.1 ps (statistics
                                  counter)
Tile power                        52.4 mW (lane_tile_signoff_5)     52.3 mW (lane_tile_signoff_7)
Register files of a tile          44.1 mW                           44.1 mW
Block power                       225.5 mW, tiles 209.7 mW          223.8 mW, tiles 209.1 mW
Static drop in the tile           0.53% and 0.77% (5.4 mV)          0.62% and 0.73% (5.1 mV)
Static drop at the top            1.68% and 1.70%, 39 bump pads a   1.80% and 1.72%, 30 pads a rail
                                  rail (flood_detector_signoff_6)
Drop of both levels               2.20% and 2.47% (own_checks_2)    2.42% and 2.45% (own_checks_4)
================================  ================================  ================================

The spine's cells of release 1.1 filled 9.0% of its column (*Flood detector specification*, section
Floorplan study of release 2.0), and those of release 2.0 fill 27.8%. release_3 compares the two releases
from their release runs.

flood_detector_cts_1
====================

First clock trees of the top, on the placement of flood_detector_place_4 and the views of the routed tile.
The tile's view puts its register clock 231 ps (SS) and 137 ps (FF) behind its clock pin, so every spine
register must be clocked that much after the tile pins for the two levels to meet.

The tree builder alone, from the port at the south end of the spine, already fed the tile pins early by
that delay. Its one fault was the station channel. The builder does not place into the stations' region,
so every one of its station leaf buffers stood at the channel mouth and drove wires up to 90 um long into
the channel: the station registers spread over 61 ps, with 205 ps of slew at one of them.

We tried three structures, each timed at SS with placement parasitics:

====================================  ==============  ==============  ===============  ===========
Structure                             Spine latency   Spread          Tile clock pins  Hold cells
====================================  ==============  ==============  ===============  ===========
Builder from the port                 352 to 413 ps   61 ps           144 to 148 ps    not run
Own trunk to the die centre, three    south and       150 ps between  35 to 37 ps      not run
taps of equal depth                   north 275 ps,   the taps
                                      channel 115 ps
Own trunk to the die centre, one tap  422 to 451 ps   29 ps           189 to 193 ps    3062
Station leaves, builder from the port 358 to 392 ps   34 ps           139 to 152 ps    2268
====================================  ==============  ==============  ===============  ===========

- The builder balances each net that it is given on its own, so three taps at equal depth left the
  channel tap, which has no tile on it, 150 ps ahead of the other two.
- With one tap at the die centre, the trunk's 113 ps up the spine came on top of a tree of the same
  depth as before, and the tiles were fed late. The port budgets count from the mean arrival, and their
  hold checks get no credit for the clock path that the reference register shares with the others, so
  every 10 ps of latency costs about 1 ps of hold at each of the 1,700 clocked ports. That run needed
  800 more hold buffers.
- The last structure was kept. The hook cuts the 1,088 station registers into 68 groups of 16 neighbours
  along the channel and puts a BUFx4f inside the region at the centre of each. The builder then builds
  the rest from the port, with the leaf buffers, the spine registers and the four tile pins as sinks, so
  the trunk from the south end up the spine is the builder's own.

The POST_CTS hook reads the constraints again, now that the mean arrival exists, and repairs. With the
settings of flood_detector_route_1 the repair inserted 2,094 hold buffers at a hold margin of 12 ps, nearly
all on port paths. After the repair, with placement parasitics:

=================================  ===============  ===============
Figure                             SS               FF
=================================  ===============  ===============
Setup WNS, TNS                     +96.8 ps, 0      +260.1 ps, 0
Hold WNS                           +11.8 ps         +11.3 ps
Core clock latency                 385 to 400 ps    233 to 252 ps
Tile clock pins                    145 to 148 ps    91 to 94 ps
Register clock latency             89 ps            52 ps
=================================  ===============  ===============

Unchecked here: routed clock wires and flat timing (flood_detector_route_1). The placement estimate reads
the latency about 20 ps higher than extraction does.

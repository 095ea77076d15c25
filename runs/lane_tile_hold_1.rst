lane_tile_hold_1
================

The hold margin of the tile's repairs goes from 8 ps to 15 ps. With 8 ps, sign-off read 7.4 ps of hold
slack at FF (lane_tile_signoff_1), on a scan hop. Hold inside a hardened block reads a few ps worse in
flat timing of the whole chip than in the block alone, and the tile's margin is the only reserve for
that, so the flow now aims at 15 ps (``HOLD_SLACK_MARGIN``).

The extra buffers went almost all to scan hops, where a flop's QN drives the next flop's SI directly and
the clock skew between them is all there is:

==============================  ==============  ==============
Figure                          Margin 8 ps     Margin 15 ps
==============================  ==============  ==============
Hold buffers                    632             1,383
of which at scan inputs (SI)    117             812
of which at data inputs (D)     186             188
at register-file inputs         0               0
Placed cells (taps aside)       9,928           10,679
Cell area (um2)                 1,602.1         1,653.3
Utilization                     58.4%           59.0%
Hold slack, FF (ps)             +7.4            +10.3
Hold slack, TT (ps)             +13.2           +16.2
Hold slack, SS (ps)             +23.7           +30.6
Setup slack, SS (ps)            +188.6          +183.0
Lead at FF, worst (ps)          38.7            36.7
Global route edges over share   5               9
Router violations               0               0
==============================  ==============  ==============

Slacks are sign-off's (``build/signoff/lane_tile_layout_3``, all 21 checks of timing, layout, decks and
logic pass, verdict PARTIAL). The worst hold at FF is now an input port, ``mbist_start`` to the flop
``start``, whose minimum delay of 0 counts from the register nearest the mean clock arrival. The flow
repairs it against the register that it picked after the tree, and sign-off picks its own on the routed
wires, which is why the port paths keep less than 15 ps. The scan hops keep at least 14.4 ps.

Unchecked: flat timing of the tile inside the top level.

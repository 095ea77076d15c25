flood_detector_synth_1
======================

First synthesis of the spine at 889 ps on the slow corner (LVT and SLVT), with the four tiles as black boxes
timed by the slow view of the placed tile.

================================  ==============================
Figure                            Value
================================  ==============================
Cells of the spine                13,489
Registers                         4,120
Cell area                         2,022 um2
SLVT cells                        288 (2.1%)
Slack by the synthesis estimate   +4 ps
================================  ==============================

The plan expects about 15,000 cells in the spine with the stations, so the count is 90% of it. The
registers divide as follows: ``u_csr_block`` 875, ``u_stream_input`` 596, each pass-through station 544,
``u_window_cutter`` 534, ``u_pkt_parser`` 239, ``u_verdict_merge`` 161, the four window stations 129 each,
``u_reg_bridge`` 121 and the two reset synchronizers 4 each. About 4,100 of the cells are inverters behind
QN outputs, since every register keeps its polarity.

The synthesis estimate names the 48-bit statistics counters in ``u_csr_block`` as the latest paths.

The reset synchronizers need the flop with asynchronous clear, which the tile's synthesis script bars, so
the top has a script of its own that also reads the tile's view.

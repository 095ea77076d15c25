timing_750_read_1
=================

The first read of both levels at 750 ps, before any RTL change: release 2.2's routed layout timed flat at
the new period, and both levels synthesized and placed again at 750 ps on the fixed outlines (commit
``216a46e``), with scan flops, clock gates, 5% OCV and 25 ps of setup uncertainty. All figures are at SS in
``func``.

Release 2.2's layout, flat timing with its extracted parasitics and the 750 ps constraints, confirms the
plan's read. The statistics counters fail by up to 103 ps on the carry into bits 44 to 47, and nothing else
fails.

.. code-block:: text

   FAIL flat func slow: setup WNS -103.3 ps TNS -4139.7 ps, hold WNS 16.4 ps TNS 0.0 ps, clock arrival:
     spine 350.6 ps, u_tile_nw 352.8 ps, ...
   u_csr_block.g_counter[11].u_counter.count[46]$_SDFFE_PP0P_/D  1051.26 1154.52 -103.26 (VIOLATED)
   u_csr_block.g_counter[2].u_counter.count[44]$_SDFFE_PP0P_/D   1038.77 1138.08  -99.31 (VIOLATED)

The new tile synthesized to 4,934.1 um2 (4,935.7 at 889 ps), 53.98% of its fixed core at the floorplan.
Placed with ideal clocks its worst path is the sketch loop of row 2 (+65.6 ps, macro read data through the
forward mux and the saturating increment into ``result``), then the drop-table hit (+81.3 ps). After the
tree and the setup repair the flow reads +79.6 ps, and the routed tile gives +88.5 ps setup and +7.8 ps hold
in the sign-off command's slack check (run tile_try1, ``--only slack,electrical``, both passed).

The new top, placed with release 2.2's tile views and ideal clocks:

================================================  ==========  ==========================
Path class                                        slack       2.2 layout at 750 ps (plan)
================================================  ==========  ==========================
Statistics counter carry into bits 38 to 47        +17.7 ps    -103 ps
Station 2 to ``ptb_out_data``                      +32.9 ps    +6.5 ps
Parser ``window_start`` to ``cut_examined``         +55.6 ps    +27.4 ps
Parser ``window_start``                            +63.6 ps
Register crossing into ``read_held[0]``            +107.0 ps   +58.9 ps (flat, above)
================================================  ==========  ==========================

After the tree the flow's setup repair starts at -44.6 ps on ``ptb_out_data[161]`` and ends at +20.4 ps on its
estimated wires, with the counters as the worst endpoints again. The placement's figures carry no clock skew
and only estimated wires, while the routed 2.2 layout misses by 103 ps on the same class. So the counter
carry is split in the RTL, and the other classes are left to placement, sizing and the tree.

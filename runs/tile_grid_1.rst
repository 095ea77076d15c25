tile_grid_1
===========

The tile's static drop at 750 ps, on the first routed tile of release 3.0 (commit ``216a46e``, run tile_ir1
of the sign-off command's ``power`` and ``ir`` checks), and again with a denser grid (run tile_ir2).

At 750 ps the tile draws 61.7 mW on the workload, against 52.3 mW at 889 ps, and its VSS drop rose past
its 1% share:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 99 s
           fail drop/VSS: 1.012 % (at most 1), 7.08 mV at clkbuf_3_6__f_clock_register (88.83, 58.32)

The worst nodes lie on the M1 rails of the rows in the channel between ``rows[1].macros[0]`` and
``rows[1].macros[1]`` (x 88.2 to 96.2 um), next to a clock buffer and the read data registers of row 1.
The M5 straps stood 5.4 um apart and the macro keep-out cut the pair at x = 87.8 um short at the band's
edge, so that channel was fed by the single pair at x = 93.2 um, up to 5 um along the 18 nm rails. Other
rows saw at most 4.4 mV.

The fix puts the M5 straps 2.7 um apart, so that no row lies more than about 1.4 um from a strap, and for
the top's drop (design review row G2) the M6 straps, which are the supply pins, also 2.7 um apart at the
same 0.576 um width, so that each of the 33 pins a rail carries half the current that each of the 17 did.
Global routing of the first tile had used 14% of M5 and 12% of M6 for signals.

=================  ===================  ===================
Figure             5.4 um straps        2.7 um straps
=================  ===================  ===================
VDD drop           0.996%               0.42%
VSS drop           1.012%               0.39%
Power, workload    61.7 mW              61.7 mW
Setup at SS        +88.5 ps             +86.4 ps
Hold at FF         +7.8 ps              +9.7 ps
=================  ===================  ===================

The slack figures are those of the same runs' ``slack`` check. The register files' power is the
estimate of the specification, so both drops are estimates.

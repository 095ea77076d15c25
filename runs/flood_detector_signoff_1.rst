flood_detector_signoff_1
========================

Three runs of the sign-off command on the routed top of flood_detector_route_1, with the timing, layout
and logic groups only (decks and the function checks wait for a whole run). The tile is timed by its
routed views and counted in the power by its own run's 51.5 mW a copy.

Name clash
----------

The first run stopped every check that reads the final netlist:

.. code-block:: text

   ERROR: Cannot add cell `\clock_station_leaf_0' because a signal with the same name was already created

The clock tree hook had given each station leaf buffer and the net that it drives the same name, which
Verilog does not allow. The nets are now ``clock_station_group_N``. Timing and layout had passed.

Supply grid
-----------

The second run failed the static drop at 4.97% (VDD) and 5.03% (VSS) against the top's 2%, with the
supplies fed at 42 bump sites a rail on M9. The M8 and M9 straps were 1.6 um wide every 21.6 um, and the
tiles draw 206 of the 222 mW. We read the solver's currents in a scratch copy of the same analysis:

- With M8 at its widest (2.0 um) every 6 um and M9 straps 6.0 um wide, the drop fell to 2.43%. The rest
  sat at the east tiles, where the two short M6 pins of each tile (33.7 um to 90.6 um in the tile) carry
  6.5 mA through a single crossing with an M7 strap.
- M7 is at its widest (0.544 um) already, and over the west tiles it carries the pass-through bus. The
  east tiles carry nothing on M7, so a grid of their own doubles the M7 straps over them.

==============================  ============  ============  ============
Drop (scratch analysis)         Before        M8 and M9     And M7 east
==============================  ============  ============  ============
VDD                             4.97%         2.43%         1.72%
VSS                             5.03%                       1.81%
==============================  ============  ============  ============

The bump sites moved with the straps, and the configuration lists them again.

Result
------

=============  ==========  ==========  =================================================
Check          Run 2       Run 3       Note
=============  ==========  ==========  =================================================
slack          pass        pass        run 3: setup +117.0 ps, hold +11.8 ps
clocks         pass        pass
ir             fail        pass        1.65% VDD, 1.75% VSS (limit 2%)
power          pass        pass        221.8 mW, of which 206 mW in the tiles
structure      fail        fail        18 unread register-port inputs need ``[[allow]]``
crossings      fail        fail        no ``[[crossing]]`` entries in the configuration
=============  ==========  ==========  =================================================

Every other check of the three groups passed in both runs: placement, grid, macros, routing,
parasitics, electrical, corners, sdc, constrained, exceptions, equiv, rtl and size.

The two failures that remain are not layout faults. The unread inputs are ``reg_addr[1:0]`` and the upper
bits of ``reg_wdata`` that no register takes, which the specification leaves unused. The crossings
draft lists the register bridge's synchronizers, the two reset synchronizers and the held data of the
bridge, each needing an entry with its scheme.

Unchecked: DRC and LVS decks, the function checks and the levels check.

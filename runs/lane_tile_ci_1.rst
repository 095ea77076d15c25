lane_tile_ci_1
==============

First run of the landing check on the tile after global placement. It failed twice in the layout
setting:

.. code-block:: text

   FAIL: layout: 65 unconstrained endpoints of 7929 rebuffer807/Y rebuffer809/Y ...
   FAIL: layout: grid of VDD is in one piece PSM-0069

Global placement had buffered ``scan_en`` (it is free in the layout setting), and the stitching script
took the net at the first SE pin as the root of its own tree. The other branches of the placement's
tree kept no load, and their outputs counted as endpoints without a timed path. The stitching script
now moves every SE pin off, removes the repeaters left without load, and builds its tree from the port:
one root buffer, 16 trunk and 128 leaf buffers.

The grid check ran on cells that global placement leaves off the rows, so every cell's supply pin read
as unconnected. It now checks the grid alone (``-floorplanning``), and a separate check finds supply
pins that are on no net.

=============================  ==========  ===========
Check                          Before      After
=============================  ==========  ===========
Unconstrained endpoints        65          0
Grid in one piece              fail        pass
Equivalence with the RTL       not run     EQUIVALENT
Time from a clean build        n/a         41 s
=============================  ==========  ===========

Each check was also seen to fail on a bad input: a constraint naming ``res_inserted`` (STA-0366, and
``res_insert`` left unconstrained), a macro moved onto its neighbour and a flop's VDD pin disconnected,
and one XOR2 of the placed netlist turned into an XNOR2 (the equivalence proof failed, exit 1).

Unchecked: in shift mode the timer stops the clock at the clock gates, whose test enable is held high,
so the register-file pins are left out of the unconstrained-endpoint count there.

flood_detector_eco_2
====================

The metal-only change of release 2.2 (``make eco-flood_detector``, ``flow/flood_detector/eco_exempt.tcl``) on
the routed and filled 2.1 top. Before it runs, make holds the start's final DEF to the fingerprint of release
2.1's clean build (``eco/start_def.sha256``, SHA-256 ``454e1bdd...``), and the working build matched it. The
figures below are from the stage's report (``build/flood_detector_eco/reports/eco.txt``) and from the runs
named with them. The stage gives the same database on every run: a second run wrote a byte-identical DEF.

What the stage found and chose
------------------------------

.. code-block:: text

   verdict_drop D: _12878_
   delay_tag[111] QN: _02889_
   read_held[0] D: _04870_
   read_held[1] D: _04913_
   NOT word 7: _04845_
   NOT load: _04800_
   group 4 for u_verdict_merge.verdict_drop$_SDFF_PP0_, 4.1 um away
   group 13 for u_reg_bridge.read_held[0]$_DFFE_PP_, 1.9 um away
   group 14 for u_reg_bridge.read_held[1]$_DFFE_PP_, 3.1 um away

The four registers are found by their RTL names. The word decode and the load enable's inverse have no
names of their own, so eco/named_nets.txt names them, and the stage checks that each is driven by an OR2.
We found ``_04845_`` by evaluating every net of the 2.1 netlist whose cone reaches only the 14 address
registers over all 16,384 addresses: it is the only net equal to NOT(word == 0x07). ``_04800_`` is
OR2(NOT access, ``access_write``), whose inverter drives the load enable. That reading ran outside the
project's checks; what makes the result sure is the equivalence of the changed netlist with the patched RTL. Before changing anything the stage
checks that none of the six nets has wire on M7 or above, or a V6 via.

Each group is the nearest to the register that its last cell drives, among the groups with the kinds free.
The six cells it took are those of eco/spares_used.txt, which ``make check-eco-spare-list`` holds it to.

Routing
-------

The stage disconnected the spares' inputs from their tie nets, connected the six cells, took the wires off
the 15 nets whose pins changed and routed them again, with ``M2-M6`` as their layers. The detailed route
ended with no violation and no wiring fault. The changed top's final DEF equals the start's outside the
NETS section, and in it exactly these 15 nets differ:

==================  =================  ===================
Net                 Layers in 2.1      Layers in 2.2
==================  =================  ===================
``_02889_``         M1 to M3           M1 to M6
``_04800_``         M1 to M3           M1 to M5
``_04845_``         M1 to M3           M1 to M6
``_04870_``         M1 to M3           M1 to M3
``_04913_``         M1 to M3           M1 to M3
``_12878_``         M1 to M6           M1 to M6
``spare_4_low``     M1 to M4           M1 to M4
``spare_13_low``    M1 to M4           M1 to M4
``spare_14_low``    M1 to M4           M1 to M4
``eco_drop_nand``   (new)              M1, M2
``eco_drop_d``      (new)              M1 to M5
``eco_version0_*``  (new)              M1 to M3
``eco_version1_*``  (new)              M1 to M4
==================  =================  ===================

The mask list (``make mask-list``, build/handoff/flood_detector_masks.txt) finds shapes changed on M2 to
M6 and V1 to V5, all within x 111.1 to 131.9 um and y 22.7 to 72.8 um, and none on M1 or from V6 up.

Slack
-----

@SLACK@

DRC windows
-----------

@DRC@

Not done
--------

- No repair was run, and none was needed: every path through the touched nets keeps over 200 ps of setup
  and 41 ps of hold slack on global-route estimates.
- The stage's own figures for the whole design after the change (setup 33.9 ps, hold -1.3 ps) come from
  global-route estimates on every net, which replace the extracted parasitics of the start; they are no
  sign-off figures, and the extracted runs above hold the result.

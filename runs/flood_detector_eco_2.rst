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

=========================================  ===============  ===============
                                           2.1 top          2.2 top
=========================================  ===============  ===============
Sign-off, setup at SS                      +43.3 ps         +43.3 ps
Sign-off, hold at FF                       +4.3 ps          +4.3 ps
Flat timing, setup at SS (func and bist)   +35.8 ps         +35.7 ps
Flat timing, hold at FF                    +5.0 ps          +5.0 ps
Flat timing, setup at SS (shift)           +209.5 ps        +197.9 ps
Static drop, VDD / VSS                     1.80% / 1.72%    1.80% / 1.72%
Power, workload at TT                      223.6 mW         223.6 mW
=========================================  ===============  ===============

The 2.1 figures are those of flood_detector_signoff_11 and own_checks_7, the 2.2 figures those of
flood_detector_eco_signoff_2 and own_checks_8. The top's worst setup path is still the carry of a 48-bit
statistics counter, which the change does not touch; flat timing moved by 0.1 ps. In shift mode the worst
flat path is now the bridge's bounded path into ``read_held[0]`` (a ``set_max_delay`` of the register
crossing), which passes the new OAI22 and inverter: 197.9 ps to spare, 11.6 ps less than the 2.1 worst
(``read_held[8]``, 209.0 ps now). In the stage's own
session, on global-route estimates for the touched nets, the worst slack through them is:

.. code-block:: text

   _02889_                  setup   626.1  hold    41.8
   _04800_                  setup   440.9  hold    52.7
   _04845_                  setup   269.9  hold     inf
   _04870_                  setup   207.2  hold    43.5
   _04913_                  setup   218.9  hold    47.7
   _12878_                  setup   390.6  hold    68.4

The drop gate's path from ``delay_tag[111]`` (``_02889_``, about 52 um of new wire up to M6) keeps 626 ps
of setup slack, and the ``VERSION`` bits at ``read_held[0]`` keep 207 ps, the least of the change.

DRC windows
-----------

The sign-off drc judges 104 of the die's 520 windows, a draw that depends on the seed. The change's 15 nets
and six cells cross 13 windows (``make drc-windows``, from the window files of each run's drc folder):

==========  =======================================  ======================================
Window      Change in it                             Judged by
==========  =======================================  ======================================
c11_r02     group 4, the drop gate                   seed 3
c12_r02     ``read_held[0]``, group 13               seed 0, seed 3
c13_r02     group 13                                 seed 0, seed 3
c12_r03 ..  the tapped nets and ``read_held[1]``     seed 0 (all ten), seed 3 (some)
c13_r07     with group 14
==========  =======================================  ======================================

Seed 0 is the sign-off run of flood_detector_eco_signoff_2. It leaves out window c11_r02, which holds the
drop gate's two cells. We ran ``--only drc`` with seeds 1, 2 and 3, each in its own out folder
(build/signoff/flood_detector_eco_drc_seed1 to seed3), on the same DEF: seeds 1 and 2 also left c11_r02
out, and seed 3 judged it. Every run passed, with no marker outside the rules that stock blocks break.
``make signoff`` runs seed 3 after the top's sign-off (``DRC_SEEDS``), and the own checks hold every
window of the change to a judging run. Each run took 26 to 41 minutes on 2 to 4 cores.

Not done
--------

- No repair was run, and none was needed: every path through the touched nets keeps over 200 ps of setup
  and 41 ps of hold slack on global-route estimates.
- The stage's own figures for the whole design after the change (setup 33.9 ps, hold -1.3 ps) come from
  global-route estimates on every net, which replace the extracted parasitics of the start; they are no
  sign-off figures, and the extracted runs above hold the result.

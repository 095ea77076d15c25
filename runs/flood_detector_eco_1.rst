flood_detector_eco_1
====================

The detect-only ECO of release 1.1 (``make eco-flood_detector``, ``flow/flood_detector/eco_detect_only.tcl``)
on the routed and filled top of release 1.0. The start's final DEF has the fingerprint of the one built from
release 1.0's commit (``make check-eco-start``). The figures below are from the ECO's report
(``build/flood_detector_eco/reports/eco.txt``) in the fresh clone of release 1.1 (release_2); the working
build that preceded it gave the same report.

What the script found and chose
-------------------------------

.. code-block:: text

   access strobe _04798_, read strobe _04799_, core reset _04207_
   DROPPED counter gates on the drop register: 9
   scan: chain 16, after u_csr_block.g_counter\[4\].u_counter.count\[11\]$_SDFFE_PP0P_,
         before u_csr_block.g_counter\[11\].u_counter.count\[31\]$_SDFFE_PP0P_, leaf clknet_leaf_107_clk

The strobes and the core reset are found from the register names of ``reg_bridge`` and the reset
synchronizer, and the nine gates of the ``DROPPED`` counter from the fanout of the ``verdict_drop``
register, each checked against the counter's register names. ``clknet_leaf_107_clk`` is driven from ``clk``
through nine clock buffers and no gate (``clkbuf_0_clk`` to ``clkbuf_leaf_107_clk``), and all its other 24
sinks are ``csr_block`` registers; the new flop goes next to the chain 16 flop on it, and an inverter on the
hop out of it keeps the chain from inverting.

Cells
-----

22 cells were added and no cell of release 1.0 was moved, resized or removed:

- the ``MODE`` flop ``u_csr_block.detect_only$_SDFFE_PP0P_`` (SDFHx1), named like the registers that
  synthesis of the patched RTL gives, so that equivalence pairs it by name;
- the page decode of words 6 and 7 (two AND5, NOR2, AND4, INV), the read-back of ``MODE`` and ``VERSION``
  (AND2, AND3, AND2, OR3 on bit 0, OR2 on bit 8), the write and core-reset logic of the flop (INV, AND4,
  INV, AO22, NOR2);
- the gate on the input of the ``verdict_drop`` register (AND2) and the any-lane event of ``DROPPED``
  (AND4 and INV);
- the scan inverter (INV) and one delay cell (HB1xp67) that hold asked for: 7.8 ps, below the 8 ps
  margin, at ``u_reg_bridge.read_held[5]$_DFFE_PP_/SI``, the scan hop from the ``verdict_drop`` register,
  whose output net the ECO changed.

Each cell went into the nearest stretch of fill wide enough for it, in a row within 20 um of the centre of
the cells that it connects; 35 fill cells were removed (33 for the logic cells, 2 for the delay cell), and
the stretches were filled again afterwards. doc/flood_detector_eco_cells.png shows where they went: all but
one between y 30 and 77 um, around the ``csr_block`` registers (whose mean place is x 147, y 65 um), and
the decode of address bits 10 to 15 at y 4 um beside the bridge's registers of those bits.

Routing
-------

The script took the wires off the 53 nets whose pins it changed (31 of release 1.0, 22 new) and routed them
again; detailed routing ended with no violation and ``check_wiring`` found no fault. The sign-off command's
``frozen`` check counts 54 nets rerouted: the detailed router also moved two short M2 and M3 pieces of
``_00473_``, the scan hop into the flop next to the new one, whose M2 ran over the new flop's pins. That
net's connections are unchanged, and no other net of release 1.0 changed.

Slack before and after
----------------------

=====================================  ===============  ===============
                                       Before (1.0)     After (ECO)
=====================================  ===============  ===============
Sign-off, setup at SS                  +71.1 ps         +71.0 ps
Sign-off, hold at FF                   +9.1 ps          +8.6 ps
Flat timing, setup at SS (func)        +66.3 ps         +66.3 ps
Flat timing, hold at FF (func)         +7.4 ps          +7.4 ps
Flat timing, setup at SS (shift)       +257.0 ps        +218.1 ps
ECO session, setup at SS               +66.3 ps         +66.6 ps
ECO session, hold at FF                +4.8 ps          +7.6 ps
=====================================  ===============  ===============

The sign-off figures are those of flood_detector_signoff_6 and flood_detector_eco_signoff_1, flat timing
those of own_checks_2 and own_checks_3. The ECO session's figures are its own: both corners loaded in one
session, before on the start's extracted parasitics and after on global-route estimates for the new nets,
so they are not sign-off figures. Through the touched nets, the worst setup slack at SS was 155.5 ps and the
worst hold slack at FF 16.9 ps (both on ``_00474_``, the chain 16 hop out of the new flop's neighbour), the
new drop gate's net had 365.9 ps of setup slack, and the new shift-mode worst setup (218.1 ps, at 10 ns) is
far from a miss.

Not done
--------

- The fill removed is not listed under ``[frozen] except``: the check does not count fill, and names there
  that match no change fail it (flood_detector_eco_signoff_1). ``make check-eco-fill`` holds the list.
- No setup repair was run; none was needed on the new paths.

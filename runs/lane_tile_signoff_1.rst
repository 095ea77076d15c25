lane_tile_signoff_1
===================

First sign-off runs on the routed tile, with the groups timing, layout, decks and logic. The function
checks wait for the testbench, so the verdict can be PARTIAL at best.

First run
---------

Fourteen checks passed, timing, routing, DRC and LVS among them, and seven stopped at the same place:

.. code-block:: text

   ERROR equiv  error run: yosys exited with 1: final.v:34882: ERROR: Cannot add cell
   `\clock_register_delay_0' because a signal with the same name was already created at final.v:9397

The clock branch script named each delay buffer and the net behind it alike. OpenROAD keeps cells and
nets apart, but in Verilog they share one name space, so the final netlist could not be read for
equivalence, structure, crossings, power and IR drop, and the extraction left those five nets without
parasitics. The nets are now ``clock_register_delayed_N``. The rest of the layout came out the same.

Second run
----------

All 21 checks that ran passed (``build/signoff/lane_tile_layout_2``):

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   PASS  drc          3 of 3 items passed
         note: 10705 markers lie in 11 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL lane_tile (not signed off): 21 passed; not applicable: frozen, antenna; not run: lock,
   design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

==========================  ==========  ==========
Figure                      First run   Second run
==========================  ==========  ==========
Checks passed               14          21
Checks failed or stopped    7           0
Setup slack, SS (ps)        +188.6      +188.6
Hold slack, FF (ps)         +7.4        +7.4
Hold slack, SS (ps)                     +23.7
Clock skew (ps)                         7.9
Clock slew, TT (ps)                     22.8
Port skew (ps)                          3.9
Router violations           0           0
DRC violations              0           0
Placed cells                9928        9928
Cell area (um2)             1602.1      1602.1
Utilization                             58.4%
Power (mW)                              51.4
IR drop                                 0.77%
==========================  ==========  ==========

Hold slack is the same in the func, bist and shift modes. The worst hold path at FF is a scan hop,
``u_table.read_epoch[6]`` QN to the SI pin of ``rows[4].u_row.macros[0].u_ram.read_data[6]``, with 7.4 ps
of slack, just under the 8 ps that the flow's hold repair aims for. The shift mode has 5,750 ps of setup slack at SS at its
10 ns period. Power and IR drop are in lane_tile_power_1.

Unchecked: the function group (bench, gate simulation, coverage, mutants), lock, levels, goals, faults
and record were not run.

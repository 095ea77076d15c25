flood_detector_signoff_4
========================

The top rebuilt from synthesis after the reset synchronizer's test bypass became an AND with its last
plain stage, then run through the sign-off command's timing, layout and logic groups with crossing and
unread-input entries in its configuration. The tile is timed by its routed views.

Cause and fix
-------------

The crossing search of flood_detector_signoff_3 found the raw port reset on the reset path of every core
register in functional mode:

.. code-block:: text

   5181 crossings with no [[crossing]] entry: reg_rst_n (asynchronous) to u_register_reset.clear_stage2
   (reg_clk), rst_n (asynchronous) to u_window_cutter.cut_valid[3] (clk), ...

Synthesis had built the bypass multiplexer as an OA222 whose third term, ``rst_n & hold_stage2``, is
redundant and is not cut by holding ``test_mode`` low. The AND form has no such term. The bridge's
synchronizers and held words and the two resets now have entries, and the register port's unused address
and data bits are allowed as unread inputs.

Result
------

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    9 of 9 items passed
           note: listed with a reason, and not verified: other/rst_n
   PASS  slack        63 of 63 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PARTIAL flood_detector (not signed off): 19 passed; not applicable: frozen, antenna

=====================  ==============  ==============
Figure                 signoff_3       signoff_4
=====================  ==============  ==============
Setup, SS func         +117.0 ps       +94.4 ps
Hold, FF func          +11.8 ps        +11.8 ps
IR drop                1.75%           1.75%
Power                  221.8 mW        221.8 mW
Placed cells           20,735          21,103
Checks failing         2               0
=====================  ==============  ==============

Not run here: lock, the function checks (design, bench, coverage, mutants, gatesim), the DRC and LVS
decks, rebuilt, levels, goals, faults and record.

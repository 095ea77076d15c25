flood_detector_hold_3
=====================

The hold cells that the top's setup repair places after the clock tree, read to their cause. Release 2.0's
log gave 107 of them (flood_detector_hold_2 left their cause open). The step is
flow/flood_detector/clock_repair.tcl: the chains are reordered by clock leaf, the constraints are read
again, and the timing repair runs for setup alone with margins of 0. Hold is repaired once, after detailed
routing, on extracted wires.

What the repair does
--------------------

The setup repair ends with a hold step of its own. Its log names the endpoints that it found, 104 on the
2.0 layout, the worst an input of the stream register (``u_stream_input.beat_keep[11]``, -40.0 ps), and pads
them; the whole-design hold TNS hardly moves (-16,206 to -16,062 ps), because the many port paths that miss
hold before routing are left to the repair after routing. We varied one option of the repair at a time on a
clean rebuild of release 2.0 (commit ``e21adfe``, which gives the same 107 cells again) and counted the
hold cells of the step:

==========================================  ==============================  ====================
Setup repair after the tree                 Hold cells placed by the step   Cells resized
==========================================  ==============================  ====================
As built (release 2.0)                      107                             3,105
No threshold swaps                          109                             2,707
Hold margin of -100 ps                      107                             3,105
No cell sized down                          0                               2,052
No cell sized down, no threshold swaps      0                               1,925
==========================================  ==============================  ====================

The hold step runs only when the repair may size cells down. The repair sizes some 1,700 cells down on
paths with setup slack to spend, and it pads the endpoints that it then counts as missing hold. It does
not go by the hold margin: at -100 ps it placed the same cells. The tool's log does not say how the
endpoints are chosen.

Whether to remove them
----------------------

Forbidding down-sizing removes these cells, but the same down-sizing buys setup slack at the top, whose
worst path is the carry of a 48-bit statistics counter in the spine. Taken through routing and the hold
repair after it (slack as the router's last repair round reads it):

=====================================  ===========================  =====================  =================
Layout                                 Setup repair after the tree  Top setup after route  Top hold cells
=====================================  ===========================  =====================  =================
Release 2.0 (``e21adfe``)              as built                     +70.5 ps               2,637
Release 2.0 (``e21adfe``)              no cell sized down           +16.5 ps               2,021
First 2.1 layout (``5e85741``)         as built                     +28.9 ps               2,455
First 2.1 layout (``5e85741``)         no cell sized down           +13.9 ps               1,609
=====================================  ===========================  =====================  =================

Without down-sizing the top keeps a quarter fewer hold cells, but its setup margin falls to 14 to 17 ps at
route, and in release 2.0 the flat timing across both levels read 5.6 ps under the top's own sign-off. We keep the
down-sizing and its hold cells: setup margin is worth more to a base that later ECOs must close on than
600 to 850 buffers of about 0.08 um2 each. On the layout of release 2.1 the step places 73 cells (the
count follows the tree: 141 on the first 2.1 layout, 6 on a build between them).

Not done
--------

The experiments ran the flow to the router's last repair; none was signed off, and the flat timing of
the variants without down-sizing was not run. The 2.0 and 2.1 rows come from clean clones at the commits
named, built with the same thread count.

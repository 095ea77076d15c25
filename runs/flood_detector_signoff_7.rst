flood_detector_signoff_7
========================

``make signoff-1.0 SIGNOFF_JOBS=8`` in the same fresh clone of release 1.1 (commit ``6f1875f``) after
release_2: the same build, with release 1.0's top as the signed top (``SIGNED_TOP=base``). It shows that
release 1.0's top, the ECO's start, is still built and signed off by a make target.

.. code-block:: text

   SIGNOFF PASS lane_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS flood_detector: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup +71.1 ps at SS, hold +9.1 ps at FF, 225.5 mW, cell area 2,875.0 um2: the figures of
flood_detector_signoff_6, and the rows of runs/signoff.csv came out unchanged. Flat timing on the 1.0 top
gave +66.3 ps setup at SS and +7.4 ps hold at FF (shift setup +257.0 ps), and every own check of the 1.0
top passed (the ECO's own checks are not run in this mode). The lock was not compared in the clone, as in
release_2. The run took 33.7 minutes and left ``git status`` clean.
